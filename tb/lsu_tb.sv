// Self-checking top-level testbench of the load-store unit.
module lsu_tb;
  import lsu_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic clk_l2 = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real  period_ns = 1.111;
  realtime clk_rise_time = 0;

  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    #1;
    // clk_l2 toggles on every clk rising edge, so its rising edges land on every second one.
    // The functional clocks stop in test mode.
    forever begin
      if (!test_mode) begin
        cycle++;
        clk_rise_time = $realtime;
        clk = 1;
        clk_l2 = ~clk_l2;
      end
      #(high);
      clk = 0;
      #(low);
    end
  end

  initial begin
    #3.7;
    forever #5 pclk = ~pclk & ~test_mode;
  end

  // test_clk gives the divider a few edges to settle its hold state, then runs only in test mode.
  initial begin
    #0.9;
    forever begin
      #1.25;
      if (test_mode || $realtime < 20.0) test_clk = ~test_clk;
    end
  end

  // TEST MODE CLOCK
  // Phase 0 of the test clock divider rises on the first test_clk edge that samples test_mode high
  // and every 10 ns after it. In capture every group clock is phase 0, so the bench models step on
  // a copy of it 0.1 ns early, where the outputs of the last cycle are still stable. Test mode is
  // entered once a run and never left.
  localparam realtime MODEL_LEAD = 0.1;
  logic    test_group_clock = 0;
  realtime test_origin;

  initial begin
    wait (test_mode);
    @(posedge test_clk);
    test_origin = $realtime;
    #(10.0 - MODEL_LEAD);
    forever begin
      cycle++;
      test_group_clock = 1;
      #5;
      test_group_clock = 0;
      #5;
    end
  end

  // DESIGN
  logic [1:0]    iss_valid;
  logic          iss_ready;
  logic [1:0]    iss_store;
  logic [3:0]    iss_size;
  logic [1:0]    iss_signed;
  logic [95:0]   iss_base;
  logic [23:0]   iss_offset;
  logic [9:0]    iss_lq_id;
  logic [11:0]   iss_sq_id;
  logic [127:0]  iss_data;
  logic [1:0]    res_valid;
  logic [1:0]    res_store;
  logic [9:0]    res_lq_id;
  logic [11:0]   res_sq_id;
  logic [5:0]    res_status;
  logic [1:0]    res_fill_id;
  logic [127:0]  res_data;
  logic          res_fill_done;
  logic          res_fill_done_id;
  logic [1:0]    res_drain_valid;
  logic [9:0]    res_drain_sq_index;
  logic          res_violation;
  logic [4:0]    res_violation_lq_id;
  logic          res_reissue;
  logic [5:0]    res_reissue_sq_id;
  logic [1:0]    cmt_valid;
  logic          cmt_ready;
  logic [1:0]    cmt_store;
  logic [9:0]    cmt_lq_id;
  logic [11:0]   cmt_sq_id;
  logic          cmt_flush;
  logic [4:0]    cmt_flush_lq_id;
  logic [5:0]    cmt_flush_sq_id;
  logic          tlb_valid;
  logic          tlb_ready;
  logic          tlb_invalidate;
  logic [35:0]   tlb_vpn;
  logic [27:0]   tlb_ppn;
  logic          tlb_read_ok;
  logic          tlb_write_ok;
  logic          l2_req_valid;
  logic          l2_req_ready;
  logic [2:0]    l2_req_type;
  logic [1:0]    l2_req_id;
  logic [33:0]   l2_req_addr;
  logic          l2_req_last;
  logic [255:0]  l2_req_data;
  logic          l2_rsp_valid;
  logic          l2_rsp_ready;
  logic [1:0]    l2_rsp_type;
  logic [1:0]    l2_rsp_id;
  logic [33:0]   l2_rsp_addr;
  logic          l2_rsp_last;
  logic [255:0]  l2_rsp_data;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          scan_en = 0;
  logic          test_mode = 0;

  // In capture the outputs change on phase 0 edges only. The test clears the check around reset and scan_en
  // changes, because the resets act at once in test mode.
  logic phase_check = 0;

  always @(iss_ready, cmt_ready, tlb_ready, res_valid, res_drain_valid, res_fill_done, l2_req_valid, l2_rsp_ready,
           pready, prdata)
    if (phase_check && longint'(($realtime - test_origin) * 1000.0) % 10000 != 0)
      fail($sformatf("an output changed at %0t, off the phase 0 edges of the test clock", $realtime));

  // In shift the APB outputs change on the group 3 edges alone, 7.5 ns after phase 0.
  logic shift_check = 0;
  int   shift_changes;

  always @(pready, pslverr, prdata)
    if (shift_check) begin
      shift_changes++;
      if (longint'(($realtime - test_origin) * 1000.0) % 10000 != 7500)
        fail($sformatf("an APB output changed at %0t in shift, off the group 3 edges", $realtime));
    end

  logic core_clk;
  logic l2_clk;
  logic apb_clk;
  assign core_clk = test_mode ? test_group_clock : clk;
  assign l2_clk = test_mode ? test_group_clock : clk_l2;
  assign apb_clk = test_mode ? test_group_clock : pclk;

  // TEST MODE DRIVES
  // In test mode the bench models step 0.1 ns ahead of the group clock edge, so their drives are held
  // until the next falling edge of test_clk, as a tester drives the functional pins.
  logic [1:0]      pin_iss_valid;
  logic [1:0]      pin_iss_store;
  logic [3:0]      pin_iss_size;
  logic [1:0]      pin_iss_signed;
  logic [95:0]     pin_iss_base;
  logic [23:0]     pin_iss_offset;
  logic [9:0]      pin_iss_lq_id;
  logic [11:0]     pin_iss_sq_id;
  logic [127:0]    pin_iss_data;
  logic [1:0]      pin_cmt_valid;
  logic [1:0]      pin_cmt_store;
  logic [9:0]      pin_cmt_lq_id;
  logic [11:0]     pin_cmt_sq_id;
  logic            pin_cmt_flush;
  logic [4:0]      pin_cmt_flush_lq_id;
  logic [5:0]      pin_cmt_flush_sq_id;
  logic            pin_tlb_valid;
  logic            pin_tlb_invalidate;
  logic [35:0]     pin_tlb_vpn;
  logic [27:0]     pin_tlb_ppn;
  logic            pin_tlb_read_ok;
  logic            pin_tlb_write_ok;
  logic            pin_l2_req_ready;
  logic            pin_l2_rsp_valid;
  logic [1:0]      pin_l2_rsp_type;
  logic [1:0]      pin_l2_rsp_id;
  logic [33:0]     pin_l2_rsp_addr;
  logic            pin_l2_rsp_last;
  logic [255:0]    pin_l2_rsp_data;
  logic [$bits({iss_valid, iss_store, iss_size, iss_signed, iss_base, iss_offset, iss_lq_id, iss_sq_id, iss_data,
          cmt_valid, cmt_store, cmt_lq_id, cmt_sq_id, cmt_flush, cmt_flush_lq_id, cmt_flush_sq_id, tlb_valid,
          tlb_invalidate, tlb_vpn, tlb_ppn, tlb_read_ok, tlb_write_ok, l2_req_ready, l2_rsp_valid, l2_rsp_type,
          l2_rsp_id, l2_rsp_addr, l2_rsp_last, l2_rsp_data})-1:0] model_drive;
  logic [$bits(model_drive)-1:0] held_drive;

  assign model_drive = {iss_valid, iss_store, iss_size, iss_signed, iss_base, iss_offset, iss_lq_id, iss_sq_id,
          iss_data, cmt_valid, cmt_store, cmt_lq_id, cmt_sq_id, cmt_flush, cmt_flush_lq_id, cmt_flush_sq_id,
          tlb_valid, tlb_invalidate, tlb_vpn, tlb_ppn, tlb_read_ok, tlb_write_ok, l2_req_ready, l2_rsp_valid,
          l2_rsp_type, l2_rsp_id, l2_rsp_addr, l2_rsp_last, l2_rsp_data};
  always @(negedge test_clk) held_drive <= model_drive;
  assign {pin_iss_valid, pin_iss_store, pin_iss_size, pin_iss_signed, pin_iss_base, pin_iss_offset, pin_iss_lq_id,
          pin_iss_sq_id, pin_iss_data, pin_cmt_valid, pin_cmt_store, pin_cmt_lq_id, pin_cmt_sq_id, pin_cmt_flush,
          pin_cmt_flush_lq_id, pin_cmt_flush_sq_id, pin_tlb_valid, pin_tlb_invalidate, pin_tlb_vpn, pin_tlb_ppn,
          pin_tlb_read_ok, pin_tlb_write_ok, pin_l2_req_ready, pin_l2_rsp_valid, pin_l2_rsp_type, pin_l2_rsp_id,
          pin_l2_rsp_addr, pin_l2_rsp_last, pin_l2_rsp_data} = test_mode ? held_drive : model_drive;

  lsu dut (
    .clk                 (clk),
    .clk_l2              (clk_l2),
    .pclk                (pclk),
    .test_clk            (test_clk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .iss_valid           (pin_iss_valid),
    .iss_ready           (iss_ready),
    .iss_store           (pin_iss_store),
    .iss_size            (pin_iss_size),
    .iss_signed          (pin_iss_signed),
    .iss_base            (pin_iss_base),
    .iss_offset          (pin_iss_offset),
    .iss_lq_id           (pin_iss_lq_id),
    .iss_sq_id           (pin_iss_sq_id),
    .iss_data            (pin_iss_data),
    .res_valid           (res_valid),
    .res_store           (res_store),
    .res_lq_id           (res_lq_id),
    .res_sq_id           (res_sq_id),
    .res_status          (res_status),
    .res_fill_id         (res_fill_id),
    .res_data            (res_data),
    .res_fill_done       (res_fill_done),
    .res_fill_done_id    (res_fill_done_id),
    .res_drain_valid     (res_drain_valid),
    .res_drain_sq_index  (res_drain_sq_index),
    .res_violation       (res_violation),
    .res_violation_lq_id (res_violation_lq_id),
    .res_reissue         (res_reissue),
    .res_reissue_sq_id   (res_reissue_sq_id),
    .cmt_valid           (pin_cmt_valid),
    .cmt_ready           (cmt_ready),
    .cmt_store           (pin_cmt_store),
    .cmt_lq_id           (pin_cmt_lq_id),
    .cmt_sq_id           (pin_cmt_sq_id),
    .cmt_flush           (pin_cmt_flush),
    .cmt_flush_lq_id     (pin_cmt_flush_lq_id),
    .cmt_flush_sq_id     (pin_cmt_flush_sq_id),
    .tlb_valid           (pin_tlb_valid),
    .tlb_ready           (tlb_ready),
    .tlb_invalidate      (pin_tlb_invalidate),
    .tlb_vpn             (pin_tlb_vpn),
    .tlb_ppn             (pin_tlb_ppn),
    .tlb_read_ok         (pin_tlb_read_ok),
    .tlb_write_ok        (pin_tlb_write_ok),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (pin_l2_req_ready),
    .l2_req_type         (l2_req_type),
    .l2_req_id           (l2_req_id),
    .l2_req_addr         (l2_req_addr),
    .l2_req_last         (l2_req_last),
    .l2_req_data         (l2_req_data),
    .l2_rsp_valid        (pin_l2_rsp_valid),
    .l2_rsp_ready        (l2_rsp_ready),
    .l2_rsp_type         (pin_l2_rsp_type),
    .l2_rsp_id           (pin_l2_rsp_id),
    .l2_rsp_addr         (pin_l2_rsp_addr),
    .l2_rsp_last         (pin_l2_rsp_last),
    .l2_rsp_data         (pin_l2_rsp_data),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  // BENCH MODELS
  lsu_tb_core core (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_store           (iss_store),
    .iss_size            (iss_size),
    .iss_signed          (iss_signed),
    .iss_base            (iss_base),
    .iss_offset          (iss_offset),
    .iss_lq_id           (iss_lq_id),
    .iss_sq_id           (iss_sq_id),
    .iss_data            (iss_data),
    .res_valid           (res_valid),
    .res_store           (res_store),
    .res_lq_id           (res_lq_id),
    .res_sq_id           (res_sq_id),
    .res_status          (res_status),
    .res_fill_id         (res_fill_id),
    .res_data            (res_data),
    .res_fill_done       (res_fill_done),
    .res_fill_done_id    (res_fill_done_id),
    .res_drain_valid     (res_drain_valid),
    .res_drain_sq_index  (res_drain_sq_index),
    .res_violation       (res_violation),
    .res_violation_lq_id (res_violation_lq_id),
    .res_reissue         (res_reissue),
    .res_reissue_sq_id   (res_reissue_sq_id),
    .cmt_valid           (cmt_valid),
    .cmt_ready           (cmt_ready),
    .cmt_store           (cmt_store),
    .cmt_lq_id           (cmt_lq_id),
    .cmt_sq_id           (cmt_sq_id),
    .cmt_flush           (cmt_flush),
    .cmt_flush_lq_id     (cmt_flush_lq_id),
    .cmt_flush_sq_id     (cmt_flush_sq_id),
    .tlb_valid           (tlb_valid),
    .tlb_ready           (tlb_ready),
    .tlb_invalidate      (tlb_invalidate),
    .tlb_vpn             (tlb_vpn),
    .tlb_ppn             (tlb_ppn),
    .tlb_read_ok         (tlb_read_ok),
    .tlb_write_ok        (tlb_write_ok)
  );

  lsu_tb_l2 l2 (
    .clk_l2        (l2_clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_type   (l2_req_type),
    .l2_req_id     (l2_req_id),
    .l2_req_addr   (l2_req_addr),
    .l2_req_last   (l2_req_last),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_type   (l2_rsp_type),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_addr   (l2_rsp_addr),
    .l2_rsp_last   (l2_rsp_last),
    .l2_rsp_data   (l2_rsp_data)
  );

  lsu_tb_apb apb (
    .pclk     (apb_clk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr)
  );

  // ADDRESS MAP
  // Virtual pages sit high in the 48-bit space and physical pages high in the 40-bit one, so
  // every address bit is exercised.
  localparam logic [35:0] VPN_BASE = 36'hF_ACE0_0000;
  localparam logic [27:0] PPN_BASE = 28'h8A0_0000;
  localparam int PAGES = 24;

  function automatic logic [47:0] va_of(int page, int offset);
    return {VPN_BASE + 36'(page), 12'h0} + 48'(offset);
  endfunction

  function automatic logic [33:0] line_of(int page, int offset);
    logic [39:0] pa = translate(va_of(page, offset));
    return pa[39:6];
  endfunction

  // One page more than the tests use, for loads that cross the end of the last one
  function automatic void map_pages();
    for (int page = 0; page <= PAGES; page++)
      map_page(VPN_BASE + 36'(page), PPN_BASE + 28'(page * 3));
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb.read_ok(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 50);
    if (!status[1]) fail("STATUS[1] tag reset walk done never rose");
  endtask

  task automatic start_up();
    logic [31:0] value;
    logic error;
    map_pages();
    // Both resets are plain inputs in test mode, so they act on group clock edges and change between them.
    if (test_mode) @(negedge test_clk);
    rst_n = 0;
    presetn = 0;
    if (test_mode) begin
      cycles(6);
      @(negedge test_clk);
      presetn = 1;

      // the clk-domain reset reaches the APB side at once in test mode
      apb.read(REG_STATUS, value, error);
      if (!error || value != 0 || apb.last_waits != 0)
        fail($sformatf("STATUS with rst_n low in test mode: pslverr %0d data %h waits %0d", error, value,
                       apb.last_waits));
      @(negedge test_clk);
      rst_n = 1;
    end else begin
      #23.3;
      presetn = 1;
      #7.1;
      rst_n = 1;
    end
    cycles(4);
    check_id();
    wait_walk();
  endtask

  task automatic check_id();
    logic [31:0] value;
    logic error;
    apb.read(REG_ID, value, error);
    if (error || value != ID_VALUE)
      fail($sformatf("ID reads %h with pslverr %0d", value, error));
    if (apb.last_waits != apb.release_waits())
      fail($sformatf("ID read with its setup phase on edge %0d after presetn rose took %0d wait cycles, not %0d",
                     apb.setup_edge, apb.last_waits, apb.release_waits()));
  endtask

  task automatic maintenance(int operation);
    logic [31:0] status;
    int polls = 0;
    apb.write_ok(REG_MAINT, 32'(operation));
    do begin
      apb.read_ok(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail($sformatf("maintenance %0d still busy after %0d polls", operation, polls));
      abort_run();
    end
    while (!l2.quiet()) @(posedge l2_clk);
  endtask

  // Every byte the L2 holds or the model has written must agree.
  task automatic compare_image(string label);
    int mismatches = 0;
    foreach (program_memory[pa]) begin
      logic [511:0] line = l2.line_data(pa[39:6]);
      if (line[8*pa[5:0] +: 8] !== program_memory[pa]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: memory byte %h is %h, program order gives %h", label, pa,
                         line[8*pa[5:0] +: 8], program_memory[pa]));
      end
    end
    foreach (l2.memory[line])
      for (int b = 0; b < 64; b++)
        if (l2.memory[line][8*b +: 8] !== model_byte({line, 6'(b)})) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("%s: memory byte %h is %h, program order gives %h", label, {line, 6'(b)},
                           l2.memory[line][8*b +: 8], model_byte({line, 6'(b)})));
        end
    $display("%s: memory image compared, %0d bytes written, %0d mismatches", label, program_memory.size(), mismatches);
  endtask

  task automatic drain_and_compare(string label);
    core.wait_idle();
    maintenance(2);
    compare_image(label);
  endtask

  task automatic finish_run();
    core.report();
    l2.report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  // Random operations over a range of pages, naturally aligned unless unaligned is set.
  task automatic random_traffic(int count, int first_page, int pages, int store_pct, int phase = 0,
                                logic unaligned = 0);
    for (int i = 0; i < count; i++) begin
      int page = first_page + $urandom_range(pages - 1);
      logic [1:0] size = 2'($urandom_range(3));
      int offset = $urandom_range(4095);
      if (!unaligned) offset = offset & ~(size_bytes(size) - 1);
      else if ($urandom_range(99) < 50) offset = offset & ~(size_bytes(size) - 1);
      if ($urandom_range(99) < store_pct) begin
        // stores stay inside their doubleword
        if (crosses_doubleword(va_of(page, offset), size)) offset = offset & ~7;
        void'(core.store(va_of(page, offset), size, random64(), phase));
      end else begin
        void'(core.load(va_of(page, offset), size, 1'($urandom), phase));
      end
    end
  endtask

  // TESTS
  task automatic wait_probes();
    int waited = 0;
    while ((l2.probe_requests.size() != 0 || l2.probe_busy) && waited < 5000) begin
      @(posedge l2_clk);
      waited++;
    end
    if (waited == 5000) begin
      fail("a probe got no acknowledge within 5000 cycles");
      abort_run();
    end
  endtask

  function automatic void count_reads(logic [33:0] lines[$], ref int counts[$]);
    counts.delete();
    foreach (lines[i]) counts.push_back(l2.reads_of(lines[i]));
  endfunction

  // Loads of whole lines must each cause a read at the L2, since the cache was emptied. The read
  // counts are taken when the cache was emptied, or now when none are given.
  task automatic reload_must_miss(logic [33:0] lines[$], string label, int counts[$] = {});
    int earlier[$];
    if (counts.size() == lines.size()) earlier = counts;
    else count_reads(lines, earlier);
    foreach (lines[i]) begin
      logic [47:0] va = '0;
      for (int page = 0; page < PAGES; page++)
        if (line_of(page, 0) == {lines[i][33:6], 6'h0}) va = va_of(page, int'(lines[i][5:0]) * 64);
      for (int dw = 0; dw < 8; dw++) void'(core.load(va + 48'(dw * 8), 3));
    end
    core.wait_idle();
    foreach (lines[i])
      if (l2.reads_of(lines[i]) == earlier[i])
        fail($sformatf("%s: line %h hit without a read at the L2", label, lines[i]));
  endtask

  function automatic void pick_lines(ref logic [33:0] lines[$], input int first_page, input int pages, input int count);
    for (int i = 0; i < count; i++)
      lines.push_back(line_of(first_page + $urandom_range(pages - 1), $urandom_range(63) * 64));
  endfunction

  function automatic logic [47:0] dw_va(int page, int dw, int half);
    return va_of(page, (dw * 2 + half) * 8);
  endfunction

  // Dual loads that keep both halves busy, on lines away from the set under test.
  function automatic void busy_loads(int pairs, int page, int phase = 0);
    for (int pair = 0; pair < pairs; pair++) begin
      int half = $urandom_range(1);
      operation op;
      op = core.load(dw_va(page, 128 + $urandom_range(127), half), 3, 0, phase);
      op.pipe = 0;
      op = core.load(dw_va(page, 128 + $urandom_range(127), 1 - half), 3, 0, phase);
      op.pipe = 1;
    end
  endfunction

  // DUAL LOADS WITH DRAINS AND REFILLS
  localparam int DUAL_DRAIN_PAIRS = 5000;
  localparam int DUAL_DRAIN_EDGE = 300;       // operations left out of the window at each end
  localparam int COLD_PAGE = 4;               // first of eight pages that phases 1 and 2 leave out of the cache
  localparam int COLD_SPACING = 1000;         // pairs from one cold pair to the next

  logic dual_drain_window = 0;
  int   window_cycles;
  int   window_loads;
  int   window_drains;
  int   window_misses;

  always @(posedge core_clk)
    if (dual_drain_window) begin
      window_cycles++;
      for (int p = 0; p < 2; p++)
        if (res_valid[p] && !res_store[p] && res_status[3*p +: 3] == 3'(STATUS_DONE)) window_loads++;
        else if (res_valid[p] && res_status[3*p +: 3] == 3'(STATUS_MISS)) window_misses++;
      window_drains += int'(res_drain_valid[0]) + int'(res_drain_valid[1]);
    end

  // Phases 1 and 2 leave pages 0 to 3 in the cache, with pages 2 and 3 modified. Loads go to pages 0 to 2 and
  // stores to page 2, so they hit and page 3 ages in every set. One pair in COLD_SPACING goes to cold lines, whose
  // fills take the least used way (at first the dirty line of page 3) and hold retirement for about 80 cycles.
  // Misses are kept that rare so that the window stays mostly at two loads a cycle, and both operations of a cold
  // pair miss together so that the two fill entries share one wait.
  function automatic void dual_drain_program(int pairs, int phase);
    for (int pair = 0; pair < pairs; pair++) begin
      int half = $urandom_range(1);
      logic cold = pair % COLD_SPACING == COLD_SPACING / 2;
      for (int pipe = 0; pipe < 2; pipe++) begin
        int lane = pipe == 0 ? half : 1 - half;
        logic store = $urandom_range(7) == 0;
        logic [1:0] size = $urandom_range(99) < 75 ? 2'd3 : 2'($urandom_range(2));
        int page = cold ? COLD_PAGE + $urandom_range(7) : store ? 2 : $urandom_range(2);
        logic [47:0] va = dw_va(page, $urandom_range(255), lane);
        operation op;
        va += 48'($urandom_range(7) & ~(size_bytes(size) - 1));
        if (store) op = core.store(va, size, random64(), phase);
        else op = core.load(va, size, 1'($urandom), phase);
        op.pipe = pipe;
      end
    end
  endfunction

  task automatic test_workload();
    real dual_load;
    real load_store;
    int first_retired;
    int fills_before;
    int writebacks_before;
    realtime window_start;
    realtime window_end;
    start_up();
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 6;

    // warm up: pages 0 and 1 shared, pages 2 and 3 modified, 16 KB in all
    for (int line = 0; line < 64; line++) begin
      void'(core.load(va_of(0, line * 64), 3));
      void'(core.load(va_of(1, line * 64), 3));
      void'(core.store(va_of(2, line * 64), 3, random64()));
      void'(core.store(va_of(3, line * 64), 3, random64()));
    end
    core.wait_idle(40000);

    // two loads a cycle, halves drawn at random for each pair
    for (int pair = 0; pair < 1500; pair++) begin
      int half = $urandom_range(1);
      for (int pipe = 0; pipe < 2; pipe++) begin
        logic [1:0] size = $urandom_range(99) < 70 ? 2'd3 : 2'($urandom_range(2));
        int offset = (($urandom_range(255) * 2 + (pipe == 0 ? half : 1 - half)) * 8)
                     + ($urandom_range(7) & ~(size_bytes(size) - 1));
        operation op = core.load(va_of($urandom_range(3), offset), size, 1'($urandom), 1);
        op.pipe = pipe;
      end
    end
    core.wait_idle();

    // one load and one whole-doubleword store a cycle, in random halves and order
    for (int pair = 0; pair < 1500; pair++) begin
      int half = $urandom_range(1);
      logic load_slot = 1'($urandom);
      for (int slot = 0; slot < 2; slot++) begin
        operation op;
        if (logic'(slot) == load_slot)
          op = core.load(dw_va($urandom_range(3), $urandom_range(255), half), 3, 0, 2);
        else
          op = core.store(dw_va(2 + $urandom_range(1), $urandom_range(255), 1 - half), 3, random64(), 2);
        op.pipe = slot;
      end
    end
    core.wait_idle();

    // two loads a cycle beside store drains, refills and writebacks
    first_retired = core.retired;
    dual_drain_program(DUAL_DRAIN_PAIRS, 4);
    while (core.retired < first_retired + DUAL_DRAIN_EDGE) @(posedge core_clk);
    window_start = $realtime;
    fills_before = l2.fills;
    writebacks_before = l2.writebacks;
    dual_drain_window = 1;
    while (core.retired < first_retired + 2 * DUAL_DRAIN_PAIRS - DUAL_DRAIN_EDGE) @(posedge core_clk);
    dual_drain_window = 0;
    window_end = $realtime;
    $display("workload phase 4: %0.2f loads and %0.2f drains a cycle over %0d cycles",
             real'(window_loads) / window_cycles, real'(window_drains) / window_cycles, window_cycles);
    $display("workload phase 4: %0d misses, %0d refills, %0d writebacks", window_misses, l2.fills - fills_before,
             l2.writebacks - writebacks_before);
    $display("FIGURE dual_drain_start_ns %0d", longint'(window_start));
    $display("FIGURE dual_drain_end_ns %0d", longint'(window_end));
    if (window_drains == 0 || l2.fills == fills_before || l2.writebacks == writebacks_before)
      fail($sformatf("workload phase 4 had %0d drains, %0d refills and %0d writebacks in its window", window_drains,
                     l2.fills - fills_before, l2.writebacks - writebacks_before));
    core.wait_idle();

    // store drain and refills over more lines than the cache holds
    l2.request_ready_pct = 80;
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 12;
    l2.grant_modified_pct = 30;
    random_traffic(1500, 0, 20, 40, 3);
    core.wait_idle(60000);

    dual_load = 100.0 * core.results_done[1] / (2.0 * (core.last_result[1] - core.first_result[1] + 1));
    load_store = 100.0 * core.results_done[2] / (2.0 * (core.last_result[2] - core.first_result[2] + 1));
    $display("workload: dual loads %0d results in %0d cycles, load and store %0d results in %0d cycles",
             core.results_done[1], core.last_result[1] - core.first_result[1] + 1,
             core.results_done[2], core.last_result[2] - core.first_result[2] + 1);
    for (int phase = 1; phase < 4; phase++)
      $display("workload phase %0d: %0d cycles iss_ready low, %0d cycles waiting for a queue index, %0d waiting otherwise",
               phase, core.cycles_not_ready[phase], core.cycles_starved[phase], core.cycles_replaying[phase]);
    $display("FIGURE dual_load_pct %0.1f", dual_load);
    $display("FIGURE load_store_pct %0.1f", load_store);
    $display("FIGURE hit_latency_cycles %0d", core.max_hit_latency[1]);
    if (core.max_hit_latency[1] < 5)
      fail($sformatf("load hit latency %0d is below the five cycles of the pipeline", core.max_hit_latency[1]));
    drain_and_compare("workload");
  endtask

  // BIST
  localparam logic [11:0] unused_offsets [7] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'hFFC};
  localparam logic [27:0] bist_residue [4] = '{28'h555_5555, 28'hAAA_AAAA, 28'hFFF_FFFF, 28'h333_3333};
  logic   bist_watch = 0;
  realtime ready_seen[$];

  always @(posedge core_clk)
    if (bist_watch && (iss_ready || tlb_ready || l2_rsp_ready)) ready_seen.push_back($realtime);

  task automatic test_bist();
    logic [31:0] value;
    logic error;
    logic [33:0] lines[$];
    realtime first_running_end = 0;
    realtime last_running_start = 0;
    realtime poll_start;
    int polls = 0;
    start_up();

    // register map: offsets past ERR_ADDR_HI end at once with pslverr, in the clk window and beyond it
    foreach (unused_offsets[i]) begin
      apb.read(unused_offsets[i], value, error);
      if (!error || value != 0 || apb.last_waits != 0)
        fail($sformatf("read of unused offset %h: pslverr %0d data %h after %0d waits", unused_offsets[i], error,
                       value, apb.last_waits));
      apb.write(unused_offsets[i], 32'hFFFF_FFFF, error);
      if (!error || apb.last_waits != 0)
        fail($sformatf("write to unused offset %h: pslverr %0d after %0d waits", unused_offsets[i], error,
                       apb.last_waits));
    end
    apb.write_ok(REG_ID, 32'h0);
    check_id();

    // paddr[1:0] is ignored
    apb.read(REG_ID | 12'h3, value, error);
    if (error || value != ID_VALUE || apb.last_waits != 0)
      fail($sformatf("ID at offset 003 reads %h with pslverr %0d after %0d waits", value, error, apb.last_waits));
    apb.read_ok(REG_STATUS | 12'h2, value);
    if (value[1] != 1 || value[0] != 0) fail($sformatf("STATUS at offset 00A reads %h", value));
    apb.read_ok(REG_ERR_ADDR_HI, value);
    if (value != 0) fail($sformatf("ERR_ADDR_HI reads %h without a parity error", value));
    apb.write_ok(REG_ERR_ADDR_HI, 32'hFFFF_FFFF);
    apb.write_ok(REG_ERR_ADDR, 32'hFFFF_FFFF);
    apb.write_ok(REG_STATUS, 32'hFFFF_FFFF);
    apb.write_ok(REG_BIST_STATUS, 32'hFFFF_FFFF);
    apb.read_ok(REG_ERR_ADDR_HI, value);
    if (value != 0) fail($sformatf("ERR_ADDR_HI reads %h after a write to it", value));
    apb.read_ok(REG_ERR_ADDR, value);
    if (value != 0) fail($sformatf("ERR_ADDR reads %h after a write to it", value));
    apb.read_ok(REG_STATUS, value);
    if (value != 32'h2) fail($sformatf("STATUS reads %h after a write to it", value));
    apb.read_ok(REG_MAINT, value);
    if (value != 0) fail($sformatf("MAINT reads %h", value));
    apb.read_ok(REG_BIST_CTRL, value);
    if (value != 0) fail($sformatf("BIST_CTRL reads %h", value));
    apb.read_ok(REG_ERR_STATUS, value);
    if (value != 0) fail($sformatf("ERR_STATUS reads %h without a parity error", value));
    apb.read_ok(REG_BIST_STATUS, value);
    if (value[17:16] != 0 || value[11:0] != 0) fail($sformatf("BIST_STATUS reads %h before any BIST", value));

    // traffic, then a clean cache
    random_traffic(400, 0, 8, 40);
    core.wait_idle();
    maintenance(2);
    compare_image("before BIST");
    pick_lines(lines, 0, 8, 24);

    // BIST with the core quiet
    l2.ready_exempt_until = 64'h7FFF_FFFF_FFFF;
    apb.write_ok(REG_BIST_CTRL, 1);
    do begin
      poll_start = $realtime;
      apb.read_ok(REG_BIST_STATUS, value);
      polls++;
      if (value[17] && !value[16]) begin
        if (first_running_end == 0) begin
          first_running_end = $realtime;
          bist_watch = 1;
        end
        last_running_start = poll_start;
      end
    end while (!value[16] && polls < 2000);
    bist_watch = 0;
    if (!value[16]) fail("BIST_STATUS[16] done never rose");
    if (first_running_end == 0) fail("BIST_STATUS[17] running was never seen");
    if (value[11:0] != 0) fail($sformatf("BIST failed on macros %b", value[11:0]));
    foreach (ready_seen[i])
      if (ready_seen[i] > first_running_end && ready_seen[i] < last_running_start)
        fail($sformatf("a ready output was high at %0t while BIST ran", ready_seen[i]));
    apb.read_ok(REG_STATUS, value);
    if (!value[3] || value[2]) fail($sformatf("STATUS reads %h after BIST", value));
    wait_walk();
    l2.ready_exempt_until = l2.l2_cycle + 40;
    $display("bist: done after %0d polls, BIST_STATUS %h", polls, value);

    // The last March C- background leaves 0x5555_5555 in every tag word, which reads as a valid line of
    // PPN 555_5555, so a page there must miss in every set after the walk. Three other regular patterns
    // are tried as well.
    foreach (bist_residue[i]) begin
      int earlier[64];
      map_page(VPN_BASE + 36'(PAGES + 2 + i), bist_residue[i]);
      for (int set = 0; set < 64; set++) earlier[set] = l2.reads_of(line_of(PAGES + 2 + i, set * 64));
      for (int set = 0; set < 64; set++) void'(core.load(va_of(PAGES + 2 + i, set * 64 + 8 * (set % 8)), 3));
      core.wait_idle();
      for (int set = 0; set < 64; set++)
        if (l2.reads_of(line_of(PAGES + 2 + i, set * 64)) == earlier[set])
          fail($sformatf("after BIST, set %0d hit on PPN %h without a read at the L2", set, bist_residue[i]));
    end

    // the cache is empty afterwards and works
    reload_must_miss(lines, "after BIST");
    random_traffic(400, 0, 8, 40);
    drain_and_compare("bist");
  endtask

  // RESETS
  // In test mode the resets act at once, so the two release edges apply in functional mode only.
  always @(posedge apb_clk)
    if (!presetn && !models_parked && pready === 1'b1) fail("pready high while presetn is low");
    else if (!test_mode && apb.release_edges < 2 && pready === 1'b1)
      fail($sformatf("pready high on edge %0d after presetn rose", apb.release_edges + 1));

  // pready is judged on every change of pready or presetn, from time 0 and between pclk edges, and in every
  // mode. Each judgement waits 1 ps, so a gate may settle within the time step in which presetn falls.
  initial begin
    #0.001;
    forever begin
      if (!presetn && pready !== 1'b0)
        fail($sformatf("pready is %b at %0.3f ns with presetn low", pready, $realtime));
      @(pready, presetn);
      #0.001;
    end
  end

  task automatic check_rise_after_reset();
    int edges = 0;
    logic tlb_seen = 0;
    logic issue_seen = 0;
    while (edges < 80 && !issue_seen) begin
      @(posedge core_clk);
      edges++;
      if (!tlb_seen && tlb_ready && cmt_ready) begin
        tlb_seen = 1;
        if (edges > 4) fail($sformatf("tlb_ready and cmt_ready rose %0d edges after rst_n", edges));
      end
      if (iss_ready) begin
        issue_seen = 1;
        if (edges > 73) fail($sformatf("iss_ready rose %0d edges after rst_n", edges));
      end
    end
    if (!tlb_seen) fail("tlb_ready or cmt_ready did not rise after rst_n");
    if (!issue_seen) fail("iss_ready did not rise within 80 cycles of rst_n");
  endtask

  // RST_N AWAY FROM CLOCK EDGES
  // An rst_n change due within EDGE_GUARD of a clk rising edge is made EDGE_NUDGE later. In zero-delay gate
  // simulation a change in the time step of the edge races the ready checks made there, because the ready outputs
  // fall through a gate on the asynchronous reset. clk_l2 rises only with clk.
  localparam realtime EDGE_GUARD = 0.05;
  localparam realtime EDGE_NUDGE = 0.1;

  task automatic clear_clock_edge();
    realtime since_rise;
    since_rise = $realtime - clk_rise_time;
    if (since_rise < EDGE_GUARD || since_rise > period_ns - EDGE_GUARD) #(EDGE_NUDGE);
  endtask

  // CLK REGISTER READS CUT BY RST_N
  // One read of address with rst_n falling offset ns after the edge that samples its setup phase, low for
  // the shortest pulse allowed. Returns once the walk after the reset has ended.
  task automatic read_cut_by_reset(input logic [11:0] address, input realtime offset, input logic [31:0] held_value,
                                   inout int errors_seen, inout int completed);
    logic [31:0] value;
    logic error;
    realtime start;
    realtime setup_edge;
    realtime fall;
    realtime ended;
    int waited = 0;
    start = $realtime;
    fork
      apb.read(address, value, error);
      begin
        repeat (2) @(posedge apb_clk);
        setup_edge = $realtime;
        #(offset);
        clear_clock_edge();
        rst_n = 0;
        fall = $realtime;
        #(8 * period_ns + 0.1);
        clear_clock_edge();
        rst_n = 1;
      end
    join
    ended = apb.last_end;

    if (ended < start) begin
      fail($sformatf("read of %h with rst_n falling %0.1f ns after its setup edge got no pready", address, fall - setup_edge));
    end else if (error) begin
      errors_seen++;
      if (ended <= fall)
        fail($sformatf("read of %h ended with pslverr %0.1f ns before rst_n fell", address, fall - ended));
    end else begin
      completed++;
      if (value != held_value)
        fail($sformatf("read of %h with rst_n falling %0.1f ns after its setup edge ended OKAY %0.1f ns after the fall with %h, not %h from before the reset",
                       address, fall - setup_edge, ended - fall, value, held_value));
    end
    if (ended - fall > 40.0)
      fail($sformatf("read of %h with rst_n falling %0.1f ns after its setup edge ended %0.1f ns after the fall, not within four pclk cycles",
                     address, fall - setup_edge, ended - fall));

    // the walk after the reset, then one more pclk cycle
    while (!iss_ready && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (!iss_ready) begin
      fail("iss_ready did not rise within 100 cycles of a short rst_n pulse");
      abort_run();
    end
    @(posedge apb_clk);
  endtask

  // Starts BIST and returns once it runs, or once it is done when finish is set.
  task automatic bist_start(input logic finish, output logic [31:0] value);
    int polls = 0;
    l2.ready_exempt_until = 64'h7FFF_FFFF_FFFF;
    apb.write_ok(REG_BIST_CTRL, 1);
    do begin
      apb.read_ok(REG_BIST_STATUS, value);
      polls++;
    end while (!(finish ? value[16] : value[17]) && polls < 2000);
    if (!(finish ? value[16] : value[17]))
      fail($sformatf("BIST_STATUS reads %h after %0d polls, BIST %s", value, polls, finish ? "not done" : "not running"));
  endtask

  // The fall is swept in 0.5 ns steps from the edge that samples the setup phase of a STATUS read to the edge
  // that ends an uncut one, and is also placed 0.2 ns after each pclk rising edge in that span. BIST_STATUS is
  // read while BIST runs, at fewer offsets because each needs a BIST start, and once after BIST is done, with the
  // fall 15.3 ns before the end of an uncut read.
  task automatic reads_cut_by_reset();
    logic [31:0] status;
    logic [31:0] bist_status;
    realtime span;
    int errors_seen = 0;
    int completed = 0;
    int trials = 0;

    // Every pulse loses the dirty lines, so they are written back first.
    maintenance(2);

    apb.read_ok(REG_STATUS, status);
    span = 10.0 * (apb.last_waits + 1);
    for (int step = 0; step * 0.5 < span; step++) begin
      read_cut_by_reset(REG_STATUS, step * 0.5, status, errors_seen, completed);
      trials++;
    end
    for (int edge_index = 0; edge_index * 10.0 < span; edge_index++) begin
      read_cut_by_reset(REG_STATUS, edge_index * 10.0 + 0.2, status, errors_seen, completed);
      trials++;
    end

    for (int step = 0; step * 2.5 < span; step++) begin
      bist_start(0, bist_status);
      read_cut_by_reset(REG_BIST_STATUS, step * 2.5, bist_status, errors_seen, completed);
      trials++;
    end
    bist_start(1, bist_status);
    read_cut_by_reset(REG_BIST_STATUS, span - 15.3, bist_status, errors_seen, completed);
    trials++;

    $display("resets: %0d reads cut by rst_n, %0d ended with pslverr, %0d completed", trials, errors_seen, completed);
    if (errors_seen == 0) fail("no read cut by rst_n ended with pslverr, so the sweep missed the handshake");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic error;
    logic [33:0] lines[$];
    int counts[$];
    realtime asserted;
    realtime ended;
    start_up();

    // dirty lines in the cache, then rst_n alone in mid-traffic
    random_traffic(500, 0, 8, 60);
    void'(core.store(va_of(0, 8), 3, random64()));
    core.wait_idle();
    pick_lines(lines, 0, 8, 24);
    random_traffic(800, 0, 8, 50);
    cycles(200 + $urandom_range(100));

    // an APB access in its handshake when rst_n falls
    fork
      apb.read(REG_STATUS, value, error);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2.3;
        clear_clock_edge();
        rst_n = 0;
        asserted = $realtime;
      end
    join
    ended = apb.last_end;
    if (!error || value != 0) fail($sformatf("STATUS read cut by rst_n ended with pslverr %0d data %h", error, value));
    if (ended - asserted > 40.0)
      fail($sformatf("STATUS read cut by rst_n ended %0.1f ns after the reset, not within four pclk cycles", ended - asserted));

    // APB while rst_n is low: clk registers end at once with pslverr, pclk registers work
    repeat (4) @(posedge apb_clk);
    l2.load_model();
    apb.read(REG_STATUS, value, error);
    if (!error || value != 0 || apb.last_waits != 0)
      fail($sformatf("STATUS in reset: pslverr %0d data %h waits %0d", error, value, apb.last_waits));
    apb.write(REG_MAINT, 2, error);
    if (!error || apb.last_waits != 0) fail($sformatf("MAINT in reset: pslverr %0d waits %0d", error, apb.last_waits));
    check_id();
    apb.read(REG_ERR_ADDR_HI, value, error);
    if (!error || value != 0 || apb.last_waits != 0)
      fail($sformatf("ERR_ADDR_HI in reset: pslverr %0d data %h waits %0d", error, value, apb.last_waits));
    apb.read(12'h020, value, error);
    if (!error || value != 0 || apb.last_waits != 0)
      fail($sformatf("offset 020 in reset: pslverr %0d data %h waits %0d", error, value, apb.last_waits));

    // the first cycle after the reset: a refill and a load to a line that was dirty
    count_reads(lines, counts);
    core.prefill(va_of(0, 0));
    void'(core.load(va_of(0, 8), 3));
    cycles(10);
    #0.61;
    rst_n = 1;
    check_rise_after_reset();
    wait_walk();
    core.wait_idle();
    reload_must_miss(lines, "after rst_n", counts);

    // presetn alone in mid-traffic, with an access abandoned
    random_traffic(800, 0, 8, 50);
    cycles(100);
    fork
      apb.read(REG_STATUS, value, error);
      begin
        repeat (3) @(posedge apb_clk);
        #1.9;
        presetn = 0;
        apb.abort = 1;
      end
    join
    apb.abort = 0;

    // An access attempted during presetn is not answered. The next one has its setup phase on the
    // second edge after the release and takes one wait cycle more.
    apb.attempt_in_reset(REG_ID, 5);
    #3.3;
    presetn = 1;
    check_id();
    if (apb.setup_edge != 2)
      fail($sformatf("bench: ID setup phase on edge %0d after presetn rose, not 2", apb.setup_edge));
    apb.read_ok(REG_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS reads %h after presetn", value));

    // presetn again, with the first setup phase on the third edge after the release
    @(posedge apb_clk);
    #2.1;
    presetn = 0;
    repeat (2) @(posedge apb_clk);
    #3.3;
    presetn = 1;
    @(posedge apb_clk);
    check_id();
    if (apb.setup_edge != 3)
      fail($sformatf("bench: ID setup phase on edge %0d after presetn rose, not 3", apb.setup_edge));
    apb.read_ok(REG_STATUS, value);
    if (!value[1]) fail($sformatf("STATUS reads %h after the second presetn", value));

    // presetn in the cycle in which pready is high: pready falls with it, not at the next pclk edge
    fork
      apb.read(REG_ID, value, error);
      begin
        @(posedge pready);
        #1.7;
        presetn = 0;
        apb.abort = 1;
      end
    join
    apb.abort = 0;
    repeat (2) @(posedge apb_clk);
    #3.3;
    presetn = 1;
    check_id();
    core.wait_idle();
    reads_cut_by_reset();
    drain_and_compare("resets");
  endtask

  // PROBES
  // The L2 holds the acknowledge of one entry's writeback while the other entry, which reads that line back, evicts
  // another dirty line of the set. The ports do not show which line, so the three candidates are all probed, the
  // first one cycle later in each trial.
  localparam int HELD_ACK_TRIALS = 24;
  localparam int HELD_ACK_PROBE_LIMIT = 2000;   // clk cycles for the three probes to be answered
  localparam int HELD_ACK_TAKE_LIMIT = 200;     // clk cycles for the released acknowledge to be taken

  task automatic probe_behind_held_ack(int trial, output logic met);
    int set = 8 + trial;
    logic [33:0] dirty[4];
    int earlier[4];
    int fills;
    int evicted = -1;
    int waited = 0;
    logic [33:0] held_line;
    logic [1:0] held_id;
    met = 0;

    // four dirty lines
    for (int k = 0; k < 4; k++) dirty[k] = line_of(13 + k, set * 64);
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic read_seen = 0;
      foreach (dirty[k]) earlier[k] = l2.reads_of(dirty[k]);
      for (int k = 0; k < 4; k++) void'(core.store(va_of(13 + k, set * 64 + 8 * k), 3, random64()));
      core.wait_idle();
      foreach (dirty[k]) if (l2.reads_of(dirty[k]) != earlier[k]) read_seen = 1;
      if (!read_seen) break;
      if (attempt == 7) fail($sformatf("bench: the four lines of set %0d did not stay in the cache together", set));
    end
    while (!l2.quiet()) @(posedge l2_clk);

    // a fifth line, with the acknowledge of its writeback held
    foreach (dirty[k]) earlier[k] = l2.writebacks_of(dirty[k]);
    fills = l2.fills;
    l2.hold_acks = 1;
    void'(core.load(va_of(17, set * 64), 3));
    while ((l2.held_acks.size() == 0 || l2.fills == fills) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (l2.held_acks.size() == 0 || l2.fills == fills) begin
      fail($sformatf("bench: the miss of line %h in set %0d gave no fill and held writeback in 1000 cycles",
                     line_of(17, set * 64), set));
      abort_run();
    end
    held_line = l2.held_acks[0].line;
    held_id = l2.held_acks[0].id;
    foreach (dirty[k]) if (dirty[k] == held_line) evicted = k;
    if (evicted < 0) begin
      fail($sformatf("bench: the miss in set %0d wrote back line %h, none of its four dirty lines", set, held_line));
      abort_run();
    end
    cycles(10);

    // the evicted line again, in the other entry
    void'(core.load(va_of(13 + evicted, set * 64 + 8), 3));
    waited = 0;
    while (cmt_ready && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(trial);

    // probes of the other three, in turn
    l2.probe_answers.delete();
    for (int i = 0; i < 3; i++) l2.probe(dirty[(evicted + 1 + (i + trial) % 3) % 4], -1, 1);
    waited = 0;
    while (l2.probe_answers.size() < 3 && waited < HELD_ACK_PROBE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (l2.probe_answers.size() < 3) begin
      fail($sformatf("set %0d: probe of line %h not answered within %0d cycles while the writeback acknowledge of line %h waits at the L2, l2_rsp_ready %0d",
                     set, l2.probe_line, HELD_ACK_PROBE_LIMIT, held_line, l2_rsp_ready));
      abort_run();
    end
    foreach (l2.probe_answers[i])
      foreach (dirty[k])
        if (l2.probe_answers[i].line == dirty[k] && !l2.probe_answers[i].data) begin
          if (l2.probe_answers[i].writebacks == earlier[k])
            fail($sformatf("set %0d: probe of dirty line %h answered without data and with no writeback before it",
                           set, dirty[k]));
          else
            met = 1;
        end

    // acknowledge and waiting loads
    l2.release_acks();
    waited = 0;
    while (l2.entry_ack_due[held_id] && waited < HELD_ACK_TAKE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (l2.entry_ack_due[held_id]) begin
      fail($sformatf("set %0d: the writeback acknowledge of line %h for entry %0d was not taken within %0d cycles of its offer, l2_rsp_ready %0d",
                     set, held_line, held_id, HELD_ACK_TAKE_LIMIT, l2_rsp_ready));
      abort_run();
    end
    core.wait_idle(3000);
  endtask

  task automatic probes_behind_held_acks();
    int met = 0;
    for (int trial = 0; trial < HELD_ACK_TRIALS; trial++) begin
      logic trial_met;
      probe_behind_held_ack(trial, trial_met);
      if (trial_met) met++;
    end
    $display("probes: %0d of %0d trials probed a victim under writeback behind a held acknowledge", met,
             HELD_ACK_TRIALS);
    if (met == 0) fail("bench: no probe met the writeback of a victim while the other entry's acknowledge was held");
  endtask

  task automatic test_probes();
    logic [47:0] va;
    int earlier;
    start_up();
    l2.remote_write_bytes = 4;

    // executed loads, not committed, on a shared line
    va = va_of(0, 'h340);
    void'(core.load(va, 3));
    core.wait_idle();
    core.stop_commit = 1;
    for (int i = 0; i < 8; i++) void'(core.load(va + 48'(i * 8), 3));
    cycles(40);
    earlier = core.violations;
    l2.probe(line_of(0, 'h340));
    wait_probes();
    cycles(10);
    core.stop_commit = 0;
    core.wait_idle();
    if (core.violations == earlier) fail("probe of a line with executed loads raised no violation");

    // committed stores queued on a dirty line while both halves are busy
    va = va_of(2, 'h580);
    void'(core.store(va, 3, random64()));
    core.wait_idle();
    for (int i = 0; i < 6; i++) void'(core.store(va + 48'(i * 8 + 2), 1, random64()));
    busy_loads(200, 5);
    cycles(25);
    earlier = l2.probe_acks_data;
    l2.probe(line_of(2, 'h580));
    wait_probes();
    core.wait_idle();
    if (l2.probe_acks_data == earlier) fail("probe of a dirty line was answered without data");

    // executed stores, not committed
    va = va_of(3, 'h9C0);
    void'(core.store(va, 3, random64()));
    core.wait_idle();
    core.stop_commit = 1;
    for (int i = 0; i < 4; i++) void'(core.store(va + 48'(i * 16 + 4), 2, random64()));
    void'(core.load(va, 3));
    cycles(40);
    earlier = core.reissues;
    l2.probe(line_of(3, 'h9C0));
    wait_probes();
    cycles(10);
    core.stop_commit = 0;
    core.wait_idle();
    if (core.reissues == earlier) fail("probe of a line with executed stores raised no reissue");

    // a probe for a dirty line while both fill entries wait for their reads
    va = va_of(4, 'h700);
    void'(core.store(va, 3, random64()));
    core.wait_idle();
    l2.fills_wait_for_probe = 1;
    l2.fill_latency_min = 30;
    l2.fill_latency_max = 30;
    void'(core.load(va_of(5, 'h100), 3));
    void'(core.load(va_of(5, 'h200), 3));
    void'(core.load(va_of(5, 'h300), 3));
    cycles(12);
    earlier = l2.probe_acks_data;
    l2.probe(line_of(4, 'h700));
    wait_probes();
    if (l2.probe_acks_data == earlier) fail("probe of a dirty line with both entries busy was answered without data");
    l2.fills_wait_for_probe = 0;
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 10;
    core.wait_idle();

    // probes that cross the read of their line
    l2.probes_on_read = 20;
    random_traffic(60, 6, 2, 40);
    core.wait_idle();
    if (l2.probes_on_read != 0) fail("fewer than 20 reads in the probe crossing case");

    // probes right behind the fill
    l2.probes_after_fill = 20;
    random_traffic(60, 8, 2, 40);
    core.wait_idle();
    if (l2.probes_after_fill != 0) fail("fewer than 20 fills in the probe after fill case");

    // probes while a writeback waits for its acknowledge
    l2.ack_latency = 12;
    l2.probes_on_writeback = 6;
    for (int page = 0; page < 12; page++)
      for (int i = 0; i < 3; i++) void'(core.store(va_of(page, 'hC40 + i * 8), 3, random64()));
    core.wait_idle();
    if (l2.probes_on_writeback != 0) fail("fewer than 6 writebacks in the probe on writeback case");
    l2.ack_latency = 2;

    // a victim probed while the other entry's writeback acknowledge is held
    probes_behind_held_acks();

    // random probes in mixed traffic
    l2.random_probe_pct = 4;
    l2.remote_write_bytes = 2;
    l2.request_ready_pct = 70;
    core.random_commit = 1;
    random_traffic(1200, 0, 6, 45, 0, 1);
    core.wait_idle(40000);
    l2.random_probe_pct = 0;
    core.random_commit = 0;
    drain_and_compare("probes");
  endtask

  // TWO-PASS LOADS BETWEEN THEIR PASSES
  longint cmt_ready_fall = -1;          // first fall since the test cleared it
  longint cmt_ready_rise = -1;          // first rise after that fall
  logic   cmt_ready_before = 0;

  always @(posedge core_clk) begin
    if (cmt_ready_before && !cmt_ready && cmt_ready_fall < 0) cmt_ready_fall = cycle;
    if (!cmt_ready_before && cmt_ready && cmt_ready_fall >= 0 && cmt_ready_rise < 0) cmt_ready_rise = cycle;
    cmt_ready_before = cmt_ready;
  end

  typedef struct {
    longint      issue;
    longint      cycle;
    logic [63:0] value;
    int          replays;
  } first_result_t;

  // The first result is kept, because a violation flush issues the load again and overwrites it. The tests
  // hold that flush until the result, so the timing of the flagged pass shows as well.
  task automatic retire_watch(operation op, output first_result_t first);
    first.cycle = -1;
    for (int waited = 0; op.state != OP_RETIRED; waited++) begin
      @(posedge core_clk);
      if (first.cycle < 0 && op.result_cycle >= 0) begin
        first.issue = op.issue_cycle;
        first.cycle = op.result_cycle;
        first.value = op.result;
        first.replays = op.replays;
      end
      if (waited == 2000) begin
        fail($sformatf("%s did not retire within 2000 cycles", core.describe(op)));
        abort_run();
      end
    end
  endtask

  function automatic logic flagged_since(int mark, operation op);
    for (int i = mark; i < core.violation_serials.size(); i++)
      if (core.violation_serials[i] == op.serial) return 1;
    return 0;
  endfunction

  // A crossing load on one pipe and an older whole doubleword store to its first doubleword on the other,
  // one cycle later. The line write of an unrelated fill holds both halves, which the store does not need,
  // and its start is swept across the load one cycle at a time, so that in some trials the load's second
  // pass waits in A while the store passes M2.
  task automatic crossing_load_behind_fill();
    int held = 0;
    int stale = 0;
    int flagged = 0;
    int trial = 0;
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 3;
    core.flush_after_result = 1;

    // The cache is emptied first, so no miss waits for a writeback and its line write keeps its time from
    // trial to trial. Loaded lines are then modified in sets 0 to 31, and the misses go to sets 32 to 63.
    maintenance(2);
    for (int line = 0; line < 40; line++)
      void'(core.store(va_of(6 + line / 32, (line % 32) * 64 + 'h30), 3, random64()));
    core.wait_idle();

    for (int delay = 16; delay < 36; delay++)
      for (int pipe = 0; pipe < 2; pipe++) begin
        logic [47:0] line = va_of(6 + trial / 32, (trial % 32) * 64);
        logic [1:0]  size = trial % 3 == 0 ? 2'd2 : 2'd3;
        logic [47:0] va = line + 'h10 + 48'(size == 2 ? 5 + trial % 3 : 1 + trial % 7);
        logic [63:0] old_value = expected_load(va, size, 0);
        int          mark = core.violation_serials.size();
        operation    miss;
        operation    store_op;
        operation    load_op;
        first_result_t first;

        miss = core.load(va_of(10 + trial / 32, 'h800 + (trial % 32) * 64), 3);
        miss.solo = 1;
        cycles(delay);
        store_op = core.store(line + 'h10, 3, ~expected_load(line + 'h10, 3, 0));
        load_op = core.load(va, size);
        store_op.solo = 1;
        load_op.solo = 1;
        load_op.rank = store_op.rank - 1;
        load_op.pipe = pipe;
        store_op.pipe = 1 - pipe;
        retire_watch(load_op, first);
        core.wait_idle();

        // store M2 after the earliest first-pass M2 and before the second-pass M2
        if (first.replays == 0 && first.cycle - first.issue > 6 && store_op.result_cycle > first.issue + 5 &&
            store_op.result_cycle < first.cycle) begin
          held++;
          if (first.value == old_value) stale++;
        end
        if (flagged_since(mark, load_op)) flagged++;
        else if (first.replays == 0 && first.value == old_value)
          fail($sformatf("%s returned its first doubleword from before the older store #%0d (M2 in cycle %0d, load result in cycle %0d) and was not flagged",
                         core.describe(load_op), store_op.serial, store_op.result_cycle - 2, first.cycle));
        trial++;
      end
    $display("misaligned: %0d of %0d crossing loads had their second pass after the M2 of the older store, %0d of them with their first doubleword read before it, %0d flagged",
             held, trial, stale, flagged);
    if (held == 0) fail("no crossing load had its second pass held in A across the M2 of the older store");
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 10;
    core.flush_after_result = 0;
  endtask

  // A crossing load whose first pass hits a line shortly before a probe takes it, with its second pass held
  // in A by older loads of that pass's half on the other pipe. The L2 rewrites the line when it takes the
  // acknowledge. Commits are held until then, so a load that keeps the old bytes unflagged would commit
  // them after the remote write.
  task automatic crossing_load_across_probe();
    int held = 0;
    int stale = 0;
    int flagged = 0;
    int trial = 0;
    core.flush_after_result = 1;
    for (int holders = 4; holders <= 7; holders++)
      for (int lead = 2; lead < 12; lead++) begin
        int          page = 12 + trial % 10;
        logic [47:0] va = va_of(page, 'hFF9 + trial % 7);
        logic [63:0] old_value;
        logic [63:0] new_value;
        int          mark;
        operation    load_op;
        operation    older[$];
        first_result_t first;

        // both lines of the load and the line of the older loads cached
        void'(core.load(va_of(page, 'hFC0), 3));
        void'(core.load(va_of(page + 1, 0), 3));
        void'(core.load(va_of(9, 'h100), 3));
        core.wait_idle();
        old_value = expected_load(va, 3, 0);
        mark = core.violation_serials.size();
        cmt_ready_fall = -1;
        cmt_ready_rise = -1;

        core.stop_commit = 1;
        l2.probe(line_of(page, 'hFC0), 256);
        cycles(lead);
        for (int i = 0; i < holders; i++) begin
          older.push_back(core.load(va_of(9, 'h100 + 16 * i), 3));
          older[i].pipe = 1 - trial % 2;
        end
        load_op = core.load(va, 3);
        load_op.pipe = trial % 2;
        load_op.rank = older[0].rank - 1;
        fork
          retire_watch(load_op, first);
          begin
            wait_probes();
            new_value = expected_load(va, 3, 0);
            cycles(4);
            core.stop_commit = 0;
          end
        join
        core.wait_idle();

        // A done result means that the first pass hit the old tag. The second pass was then in M2 no
        // earlier than the cycle in which the probe's flags were shown.
        if (first.replays == 0 && cmt_ready_rise > 0 && first.cycle - 2 >= cmt_ready_rise - 1) begin
          held++;
          if (first.value == old_value) stale++;
        end
        if (flagged_since(mark, load_op)) flagged++;
        else if (first.replays == 0 && first.value == old_value && old_value != new_value)
          fail($sformatf("%s returned the bytes of line %h from before its probe (flags shown in cycle %0d, load result in cycle %0d) and was not flagged",
                         core.describe(load_op), line_of(page, 'hFC0), cmt_ready_rise - 1, first.cycle));
        trial++;
      end
    $display("misaligned: %0d of %0d crossing loads hit the probed line and had their second pass after the flags were shown, %0d of them with the old bytes, %0d flagged",
             held, trial, stale, flagged);
    if (held == 0) fail("no crossing load had its second pass held in A across the probe of its first line");
    core.flush_after_result = 0;
  endtask

  // MISALIGNED ACCESSES
  task automatic test_misaligned();
    int delay = 0;
    start_up();
    if ($value$plusargs("start_delay=%d", delay)) cycles(delay);

    // loads at every offset of a line and across into the next line
    for (int size = 1; size < 4; size++)
      for (int offset = 0; offset < 64; offset++)
        void'(core.load(va_of(0, 'h400 + offset), 2'(size), 1'($urandom)));
    core.wait_idle();

    // across a page
    for (int offset = 1; offset < 8; offset++) begin
      void'(core.load(va_of(0, 4096 - offset), 3, 0));
      void'(core.load(va_of(1, 4096 - offset), 2, 1));
    end
    core.wait_idle();

    // crossing loads behind older stores to either doubleword or both, first to missing lines
    // and then again at four start phases, since the pairing depends on the fill timing
    for (int round = 0; round < 5; round++)
    for (int offset = 1; offset < 8; offset++)
      for (int which = 0; which < 4; which++) begin
        logic [47:0] low = va_of(2, 'h800 + offset * 64);
        if (round > 0 && offset == 1 && which == 0) begin
          core.wait_idle();
          cycles(round);
        end
        case (which)
          0: void'(core.store(low, 3, random64()));
          1: void'(core.store(low + 8, 3, random64()));
          2: void'(core.store(low + 48'(offset), 0, random64()));
          default: begin
            void'(core.store(low, 2, random64()));
            void'(core.store(low + 12, 2, random64()));
          end
        endcase
        void'(core.load(low + 48'(offset), 3, 0));
        void'(core.load(low + 48'(offset + 4), 2, 1));
      end
    core.wait_idle();

    // dense mix of narrow stores and crossing loads on four lines
    for (int i = 0; i < 800; i++) begin
      logic [1:0] size = 2'($urandom_range(3));
      int offset = $urandom_range(255);
      if ($urandom_range(99) < 40) begin
        if (crosses_doubleword(va_of(2, 'h800 + offset), size)) offset = offset & ~7;
        void'(core.store(va_of(2, 'h800 + offset), size, random64()));
      end else begin
        void'(core.load(va_of(2, 'h800 + offset), size, 1'($urandom)));
      end
    end
    core.wait_idle();

    // an older narrow store and a younger crossing load in one pair, both hitting, behind
    // full stores to both doublewords
    for (int offset = 1; offset < 8; offset++) begin
      logic [47:0] low = va_of(2, 'hC00 + offset * 64);
      void'(core.store(low, 3, random64()));
      void'(core.store(low + 8, 3, random64()));
    end
    core.wait_idle();
    for (int offset = 1; offset < 8; offset++)
      for (int which = 0; which < 18; which++) begin
        logic [47:0] low = va_of(2, 'hC00 + offset * 64);
        operation store_op;
        operation load_op;
        logic [47:0] target = which % 3 == 0 ? low + 48'(offset) : which % 3 == 1 ? low + 8 : low;
        void'(core.store(low, 3, random64()));
        void'(core.store(low + 8, 3, random64()));
        store_op = core.store(target, which % 3 == 2 ? 2'd3 : 2'd0, random64());
        load_op = core.load(low + 48'(offset), 3, 0);
        store_op.pipe = which % 3 == 1 ? 1 : 0;
        load_op.pipe = which % 3 == 1 ? 0 : 1;
        store_op.gap = which / 3 % 3 * 2;

        // the older stores stay uncommitted in half of the cases
        core.stop_commit = which >= 9;
        cycles(30);
        core.stop_commit = 0;
        core.wait_idle();
      end

    // A load older than a flush and in M2 in the flush's cycle stays in the load queue, so an older
    // store that executes after it still flags it. The store finds its line shared and executes
    // after its read for modified, and the flush comes from a younger misaligned store.
    for (int trial = 0; trial < 12; trial++) begin
      logic [47:0] line = va_of(4, 'h400 + trial * 64);
      operation older_store;
      operation load_op;
      operation split;
      void'(core.load(line, 3));
      core.wait_idle();
      older_store = core.store(line + 8, 3, random64());
      load_op = core.load(line + 8, 3);
      split = core.store(va_of(3, 'h3C0 + trial * 8 + 4), 3, random64());
      older_store.solo = 1;
      split.solo = 1;
      load_op.solo = 1;
      split.rank = older_store.rank + 1;
      load_op.rank = older_store.rank + 2;
      load_op.gap = 1 + trial / 2;
      load_op.pipe = trial % 2;
      core.wait_idle();
    end

    // Two crossing loads flagged by one older store in the same cycle: the older is named first,
    // also when the load queue ids wrap between the two.
    for (int trial = 0; trial < 4; trial++) begin
      logic [47:0] line = va_of(5, 'h100 + trial * 64);
      int first_index = trial % 2 == 0 ? 15 : 6;
      operation older_store;
      operation older_load;
      operation younger_load;
      void'(core.load(line, 3));
      core.wait_idle();
      repeat ((first_index - int'(core.lq_allocate[3:0]) + 16) % 16) void'(core.load(va_of(5, 'hC00), 3));
      older_store = core.store(line, 3, random64());
      older_load = core.load(line + 48'(1 + trial / 2), 3);
      younger_load = core.load(line + 48'(2 + trial / 2), 3);
      core.violation_serials.delete();
      core.wait_idle();
      if (core.violation_serials.size() == 0 || core.violation_serials[0] != older_load.serial)
        fail($sformatf("two loads flagged by one store: the first violation named #%0d, the older load is #%0d",
                       core.violation_serials.size() ? core.violation_serials[0] : -1, older_load.serial));
    end

    // stores that cross a doubleword, a line and a page are split by the core
    for (int offset = 1; offset < 8; offset++) begin
      void'(core.store(va_of(3, 'h200 + offset), 3, random64()));
      void'(core.store(va_of(3, 'h23C + offset), 2, random64()));
      void'(core.store(va_of(3, 'h2F8 + offset), 1, random64()));
    end
    void'(core.store(va_of(3, 4095), 1, random64()));
    void'(core.store(va_of(3, 4093), 3, random64()));

    // unaligned stores inside a doubleword need no split
    for (int offset = 1; offset < 7; offset++) begin
      void'(core.store(va_of(3, 'h300 + offset), 1, random64()));
      if (offset < 5) void'(core.store(va_of(3, 'h340 + offset), 2, random64()));
    end
    core.wait_idle();
    if (core.replays[STATUS_MISALIGNED] < 13)
      fail($sformatf("%0d stores reported misaligned, 13 cross a doubleword", core.replays[STATUS_MISALIGNED]));

    // read the lines back at every offset
    for (int offset = 0; offset < 'h380; offset += 3)
      void'(core.load(va_of(3, 'h1F8 + offset), 2'(offset % 4), 1'(offset % 2)));
    void'(core.load(va_of(3, 4093), 3));
    random_traffic(600, 0, 4, 40, 0, 1);
    core.wait_idle();

    // first doubleword of a two-pass load between its passes
    crossing_load_behind_fill();
    crossing_load_across_probe();
    drain_and_compare("misaligned");
  endtask

  // STORE MERGING
  task automatic test_store_merge();
    logic [47:0] dw;
    operation group[$];
    start_up();

    // narrow stores to one doubleword in program order, back to back and spaced
    for (int spacing = 0; spacing < 3; spacing++) begin
      dw = va_of(2, 'h100 + spacing * 64);
      for (int b = 0; b < 8; b++) begin
        operation op = core.store(dw + 48'(b), 0, random64());
        op.gap = spacing * 3;
      end
      void'(core.load(dw, 3));
      core.wait_idle();
      void'(core.load(dw, 3));
    end

    // the same in reversed issue order
    for (int spacing = 0; spacing < 3; spacing++) begin
      dw = va_of(2, 'h300 + spacing * 64);
      group.delete();
      for (int b = 0; b < 8; b++) group.push_back(core.store(dw + 48'(b / 2 * 2), b % 2 == 0 ? 1 : 0, random64()));
      for (int i = 0; i < 8; i++) begin
        group[i].rank = group[0].rank + (7 - i) * 2;
        group[i].gap = spacing * 3;
      end
      void'(core.load(dw, 3));
    end
    core.wait_idle();

    // a late older store must not overwrite bytes that a store between owns
    for (int round = 0; round < 8; round++) begin
      operation first;
      operation middle;
      operation last;
      dw = va_of(2, 'h600 + round * 8);
      first = core.store(dw + 2, 0, random64());
      middle = core.store(dw + 2, 0, random64());
      last = core.store(dw + 4, round % 2 == 0 ? 0 : 2, random64());
      middle.rank = first.rank;
      last.rank = first.rank + 1;
      first.rank = first.rank + 2;
      first.gap = round;
      void'(core.load(dw, 3));
      if (round % 2 == 1) void'(core.load(dw + 2, 0));
    end
    core.wait_idle();

    // random groups in random issue order, with loads among them
    for (int round = 0; round < 80; round++) begin
      int count = 2 + $urandom_range(4);
      int base_rank;
      dw = va_of(2 + $urandom_range(1), $urandom_range(511) * 8);
      group.delete();
      for (int i = 0; i < count; i++) begin
        logic [1:0] size = 2'($urandom_range(3));
        int offset = $urandom_range(8 - size_bytes(size));
        if ($urandom_range(3) == 0) group.push_back(core.load(dw + 48'(offset), size, 1'($urandom)));
        else group.push_back(core.store(dw + 48'(offset), size, random64()));
      end
      group.push_back(core.load(dw, 3));
      base_rank = group[0].rank;
      group.shuffle();
      foreach (group[i]) begin
        group[i].rank = base_rank + i;
        group[i].gap = $urandom_range(3) == 0 ? $urandom_range(4) : 0;
      end
    end
    core.wait_idle();

    // An older whole doubleword store that executes after a younger byte store to its doubleword writes
    // every other byte into it. The pair is placed at each SQ start index and at distances of one to
    // eight, with stores to other doublewords between, on both pipes.
    for (int line = 0; line < 20; line++) void'(core.store(va_of(3, 'h800 + line * 64), 3, random64()));
    core.wait_idle();
    for (int pipe = 0; pipe < 2; pipe++)
      for (int distance = 1; distance <= 8; distance++)
        for (int start = 0; start < SQ_DEPTH; start++) begin
          int group = (pipe * 8 + distance - 1) * SQ_DEPTH + start;
          operation older;
          operation younger;
          dw = va_of(3, 'h800 + group % 128 * 8);
          repeat ((start - int'(core.sq_allocate[4:0]) + SQ_DEPTH) % SQ_DEPTH)
            void'(core.store(va_of(3, 'hC00 + $urandom_range(63) * 4), 2, random64()));
          core.wait_idle();
          older = core.store(dw, 3, random64());
          for (int between = 1; between < distance; between++)
            void'(core.store(va_of(3, 'hC00 + $urandom_range(63) * 4), 2, random64()));
          younger = core.store(dw + 48'(group % 8), 0, random64());
          younger.rank = older.rank - 1;
          older.gap = 2;
          older.pipe = pipe;
          younger.pipe = 1 - pipe;
        end
    core.wait_idle();

    // A narrow store waits a cycle in A behind an older load to its half, and a younger load of the store's
    // bytes follows one cycle later on the pipe that went ahead. The store is the older of the new pair, so
    // the load waits and forwards from it in M1 without a violation. Both pipe assignments are tried.
    for (int round = 0; round < 8; round++) begin
      int pipe = round % 2;
      int half = round / 2 % 2;
      logic [47:0] line = va_of(4, 'h200 + round * 64);
      logic [47:0] target = line + 48'(half * 8 + 2 + round / 4 * 2);
      operation ahead;
      operation waiting;
      operation younger;
      int earlier;
      int waited = 0;
      void'(core.store(line + 48'(half * 8), 3, random64()));
      void'(core.load(line + 48'(half * 8 + 16), 3));
      core.wait_idle();

      // the pair, then the load
      earlier = core.violations;
      ahead = core.load(line + 48'(half * 8 + 16), 3);
      waiting = core.store(target, 1, random64());
      younger = core.load(target, 1);
      ahead.pipe = pipe;
      waiting.pipe = 1 - pipe;
      younger.pipe = pipe;
      while (younger.issue_cycle < 0 && waited < 50) begin
        @(posedge core_clk);
        waited++;
      end
      if (waiting.issue_cycle != ahead.issue_cycle || younger.issue_cycle != ahead.issue_cycle + 1)
        fail($sformatf("bench: issue cycles %0d, %0d and %0d, not a pair and then one load", ahead.issue_cycle,
                       waiting.issue_cycle, younger.issue_cycle));
      core.wait_idle();
      if (core.violations != earlier)
        fail($sformatf("%s, issued a cycle after the older %s waited in A, was flagged instead of forwarded",
                       core.describe(younger), core.describe(waiting)));
    end

    // A younger load finishes first, and the older store to its doubleword then passes M2 on the given pipe.
    // The store flags the load only when they share a byte, so each pair of byte ranges is run disjoint and
    // again with the load moved onto the store's last byte.
    for (int trial = 0; trial < 32; trial++) begin
      int store_pipe = trial % 2;
      int shape = trial / 2 % 8;
      logic share = trial >= 16;
      int store_offsets[8] = '{0, 7, 0, 4, 0, 6, 3, 2};
      logic [1:0] store_sizes[8] = '{0, 0, 1, 2, 2, 1, 0, 1};
      int load_offsets[8] = '{1, 3, 2, 0, 4, 4, 1, 4};
      logic [1:0] load_sizes[8] = '{0, 2, 2, 2, 1, 1, 1, 0};
      logic [47:0] dw = va_of(4, 'h800 + trial * 64);
      int load_offset = share ? store_offsets[shape] + size_bytes(store_sizes[shape]) - 1 : load_offsets[shape];
      int mark;
      operation store_op;
      operation load_op;
      first_result_t first;

      void'(core.store(dw + 32, 3, random64()));
      core.wait_idle();

      mark = core.violation_serials.size();
      store_op = core.store(dw + 48'(store_offsets[shape]), store_sizes[shape], random64());
      load_op = core.load(dw + 48'(load_offset), share ? 2'd0 : load_sizes[shape]);
      store_op.solo = 1;
      load_op.solo = 1;
      load_op.rank = store_op.rank - 1;
      store_op.gap = 1 + shape % 3;
      store_op.pipe = store_pipe;
      load_op.pipe = shape % 2 == 0 ? 1 - store_pipe : store_pipe;
      retire_watch(load_op, first);
      core.wait_idle();

      if (first.replays != 0 || store_op.issue_cycle <= first.issue)
        fail($sformatf("bench: %s replayed %0d times or issued after the older %s", core.describe(load_op),
                       first.replays, core.describe(store_op)));
      else if (!share && flagged_since(mark, load_op))
        fail($sformatf("%s was flagged by the older %s on pipe %0d, which writes none of its bytes",
                       core.describe(load_op), core.describe(store_op), store_pipe));
      else if (share && !flagged_since(mark, load_op))
        fail($sformatf("%s was not flagged by the older %s on pipe %0d, which writes its byte",
                       core.describe(load_op), core.describe(store_op), store_pipe));
    end

    // a second virtual page on the same physical page
    map_page(VPN_BASE + 36'(PAGES + 1), PPN_BASE + 28'(2 * 3));
    for (int i = 0; i < 64; i++) begin
      int offset = $urandom_range(511) * 8;
      void'(core.store(va_of(2, offset) + 48'($urandom_range(7)), 0, random64()));
      void'(core.load(va_of(PAGES + 1, offset), 3));
      void'(core.store(va_of(PAGES + 1, offset), 2, random64()));
      void'(core.load(va_of(2, offset), 3));
    end
    drain_and_compare("store_merge");
  endtask

  // EVICTION
  localparam int FULL_SET_ROUNDS = 64;
  logic [33:0] full_set_lines [4];      // lines of set 9 that each hold a committed store
  int          full_set_evictions = 0;

  // Stores to every line of the set until a pass needs no read, so all four are held modified.
  task automatic hold_set_modified();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int earlier[$];
      logic read_seen = 0;
      foreach (full_set_lines[i]) earlier.push_back(l2.reads_of(full_set_lines[i]));
      for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
      core.wait_idle();
      foreach (full_set_lines[i]) if (l2.reads_of(full_set_lines[i]) != earlier[i]) read_seen = 1;
      if (!read_seen) return;
    end
    fail("bench: the four lines of set 9 did not stay in the cache together");
  endtask

  // Judges the first fall of cmt_ready, one cycle later to allow for the drain report.
  task automatic watch_full_set();
    logic ready_before = 1;
    while (!core.idle()) begin
      @(posedge core_clk);
      if (ready_before && !cmt_ready) begin
        int drained_lines = 0;
        @(posedge core_clk);
        @(negedge core_clk);
        foreach (full_set_lines[i]) begin
          logic held = 0;
          for (int h = 0; h < 2; h++)
            foreach (core.committed_stores[h][j]) begin
              logic [39:0] pa = translate(core.committed_stores[h][j].va);
              if (pa[39:6] == full_set_lines[i]) held = 1;
            end
          if (!held) drained_lines++;
        end
        if (drained_lines == 0)
          fail("eviction in set 9 started while each of its four lines still held a committed store");
        full_set_evictions++;
        return;
      end
      ready_before = cmt_ready;
    end
  endtask

  // A load that replays with status 2 marks its store urgent, and the mark holds until the store drains, so
  // a store marked before its commit still drains ahead of the pipes once committed. The store takes every
  // SQ index, and a stream of loads and narrow stores to its half runs from before its commit to well after.
  localparam int URGENT_DRAIN_LIMIT = 10;    // grant two cycles after the commit, write, report up to four later

  task automatic urgent_after_commit();
    for (int line = 0; line < 16; line++) void'(core.store(va_of(13, 'hC00 + line * 64), 3, random64()));
    for (int round = 0; round < SQ_DEPTH; round++)
      void'(core.store(dw_va(13, 64 + round * 4, round % 2), 3, random64()));
    core.wait_idle();
    for (int round = 0; round < SQ_DEPTH; round++) begin
      int half = round % 2;
      logic [47:0] dw = dw_va(13, 64 + round * 4, half);
      operation marked;
      operation replayed;
      operation last_busy;
      longint commit_cycle;
      int waited = 0;
      repeat ((round - int'(core.sq_allocate[4:0]) + SQ_DEPTH) % SQ_DEPTH)
        void'(core.store(va_of(13, 'hC00), 3, random64()));
      core.wait_idle();

      core.stop_commit = 1;
      marked = core.store(dw + 48'(round % 8), 0, random64());
      replayed = core.load(dw, 3);
      for (int i = 0; i < 14; i++) begin
        void'(core.load(dw_va(12, 128 + round + i * 8, half), 3));
        last_busy = core.store(va_of(13, 'hC00 + i * 64 + half * 8 + 2), 1, random64());
      end
      while (replayed.state != OP_WAIT_DRAIN && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (replayed.state != OP_WAIT_DRAIN)
        fail($sformatf("bench: %s did not replay with status 2 on the byte store", core.describe(replayed)));

      core.stop_commit = 0;
      while (!marked.committed) @(posedge core_clk);
      commit_cycle = cycle;
      while (!marked.drained && cycle - commit_cycle <= URGENT_DRAIN_LIMIT) @(posedge core_clk);
      if (!marked.drained)
        fail($sformatf("%s, marked urgent by a status 2 replay before its commit, did not drain within %0d cycles of the commit while loads used its half",
                       core.describe(marked), URGENT_DRAIN_LIMIT));
      if (last_busy.issue_cycle >= 0 && last_busy.issue_cycle <= commit_cycle + URGENT_DRAIN_LIMIT)
        fail($sformatf("bench: the stream on half %0d ended in cycle %0d, within %0d cycles of the commit", half,
                       last_busy.issue_cycle, URGENT_DRAIN_LIMIT));
      core.wait_idle();
    end
  endtask

  // Four fills in a row with no hit between them must replace the four dirty lines of their set, one each,
  // since a pseudo-LRU choice does not take a line just brought in while older ones stay. Each fill comes from
  // the second pass of a crossing load whose first pass replays with status 2 on an uncommitted store, so no
  // operation hits the line after it is written. Every set is tried, because each has replacement bits of
  // its own.
  task automatic fills_without_hits(int set);
    logic [33:0] dirty_lines[$];
    int earlier[$];

    // dirty lines in the set, and modified lines in the set below for the first passes
    for (int page = 0; page < 4; page++) begin
      void'(core.store(va_of(page, set * 64), 3, random64()));
      dirty_lines.push_back(line_of(page, set * 64));
    end
    for (int page = 4; page < 8; page++) void'(core.store(va_of(page, set * 64 - 8), 3, random64()));
    core.wait_idle();
    foreach (dirty_lines[i]) earlier.push_back(l2.writebacks_of(dirty_lines[i]));

    // partial stores held uncommitted, then one crossing load at a time
    core.stop_commit = 1;
    for (int page = 4; page < 8; page++) void'(core.store(va_of(page, set * 64 - 2), 1, random64()));
    for (int page = 4; page < 8; page++) begin
      logic [33:0] filled = line_of(page, set * 64);
      int reads = l2.reads_of(filled);
      operation crossing = core.load(va_of(page, set * 64 - 4), 3);
      int waited = 0;
      while ((crossing.state != OP_WAIT_DRAIN || l2.reads_of(filled) == reads) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (crossing.state != OP_WAIT_DRAIN || crossing.replays != 1 || l2.reads_of(filled) != reads + 1)
        fail($sformatf("bench: %s did not replay once with status 2 and read line %h", core.describe(crossing),
                       filled));
      while (!l2.quiet()) @(posedge l2_clk);
    end
    foreach (dirty_lines[i])
      if (l2.writebacks_of(dirty_lines[i]) != earlier[i] + 1)
        fail($sformatf("line %h of set %0d was written back %0d times over four fills with no hit, not once",
                       dirty_lines[i], set, l2.writebacks_of(dirty_lines[i]) - earlier[i]));
    core.stop_commit = 0;
    core.wait_idle();
  endtask

  // Set 0 takes its first passes from set 63 of the pages below, so it runs alone on an empty cache. Each later
  // set then finds the lines of its first passes held from the set before, and its own set still empty. The
  // pages are refilled first, because a second pass that misses the micro-TLB gives status 3.
  task automatic replacement_in_every_set();
    for (int page = 0; page < 8; page++) core.prefill(va_of(page, 0));
    core.wait_idle();
    fills_without_hits(0);
    maintenance(2);
    for (int set = 1; set < 64; set++) fills_without_hits(set);
    maintenance(2);
  endtask

  // OLDEST OPERATION AT THE PORTS
  // A flush from the oldest operation reissues it without a wake-up, so it is not judged again until the next
  // commit.
  localparam int OLDEST_MISS_LIMIT = 4;         // status 1 and 4 results after the last older commit

  int          oldest_run = 0;                  // a watcher steps while its run is current
  logic [4:0]  oldest_lq = '0;
  logic [5:0]  oldest_sq = '0;
  longint      oldest_commit_cycle = 0;
  int          oldest_misses = 0;
  logic        oldest_flushed = 0;
  int          oldest_misses_max = 0;
  int          oldest_flushes = 0;

  // loads by LQ id, then stores by SQ id
  longint      id_issue_cycle [96];
  logic [47:0] id_issue_va [96];
  int          id_waiting [96];                 // status of a replay still to be woken, 0 none
  logic        id_wake_fill [96];
  longint      id_flush_cycle [96];

  function automatic int id_slot(logic store, logic [4:0] lq_id, logic [5:0] sq_id);
    return store ? 32 + int'(sq_id) : int'(lq_id);
  endfunction

  function automatic string kind(logic store);
    if (store) return "store";
    return "load";
  endfunction

  function automatic void oldest_step();
    longint now = cycle + 1;

    // issues
    for (int p = 0; p < 2; p++)
      if (iss_valid[p] && iss_ready) begin
        int slot = id_slot(iss_store[p], iss_lq_id[5*p +: 5], iss_sq_id[6*p +: 6]);
        logic [11:0] offset = iss_offset[12*p +: 12];
        if (id_waiting[slot] != STATUS_DONE)
          fail($sformatf("bench: %s lq %h sq %h issued again before the wake-up of its status %0d result",
                         kind(iss_store[p]), iss_lq_id[5*p +: 5], iss_sq_id[6*p +: 6],
                         id_waiting[slot]));
        id_waiting[slot] = STATUS_DONE;
        id_issue_cycle[slot] = now;
        id_issue_va[slot] = iss_base[48*p +: 48] + {{36{offset[11]}}, offset};
      end

    // wake-ups of earlier results
    if (res_fill_done || |res_drain_valid || tlb_valid && tlb_ready)
      for (int slot = 0; slot < 96; slot++)
        case (id_waiting[slot])
          STATUS_MISS: if (res_fill_done && res_fill_done_id == id_wake_fill[slot]) id_waiting[slot] = STATUS_DONE;
          STATUS_FILL_FULL: if (res_fill_done) id_waiting[slot] = STATUS_DONE;
          STATUS_OVERLAP: if (|res_drain_valid) id_waiting[slot] = STATUS_DONE;
          STATUS_TLB_MISS: if (tlb_valid && tlb_ready) id_waiting[slot] = STATUS_DONE;
          default: ;
        endcase

    // results, less those of operations killed by the flush of the last cycle
    for (int p = 0; p < 2; p++)
      if (res_valid[p]) begin
        logic [4:0] lq_id = res_lq_id[5*p +: 5];
        logic [5:0] sq_id = res_sq_id[6*p +: 6];
        int status = res_status[3*p +: 3];
        int slot = id_slot(res_store[p], lq_id, sq_id);
        if (id_flush_cycle[slot] == now - 1) continue;
        if (status inside {STATUS_MISS, STATUS_OVERLAP, STATUS_TLB_MISS, STATUS_FILL_FULL}) id_waiting[slot] = status;
        id_wake_fill[slot] = res_fill_id[p];
        if ((status == STATUS_MISS || status == STATUS_FILL_FULL) && lq_id == oldest_lq && sq_id == oldest_sq &&
            !oldest_flushed && id_issue_cycle[slot] > oldest_commit_cycle) begin
          oldest_misses++;
          if (oldest_misses > oldest_misses_max) oldest_misses_max = oldest_misses;
          if (oldest_misses == OLDEST_MISS_LIMIT + 1)
            fail($sformatf("L2 latency %0d: the oldest %s lq %h sq %h va %h got %0d results with status 1 or 4 from issues after the last older commit in cycle %0d, more than %0d",
                           l2.fill_latency_max, kind(res_store[p]), lq_id, sq_id, id_issue_va[slot],
                           oldest_misses, oldest_commit_cycle, OLDEST_MISS_LIMIT));
        end
      end

    // commits in slot order
    if (cmt_ready)
      for (int s = 0; s < 2; s++)
        if (cmt_valid[s]) begin
          if (cmt_store[s]) oldest_sq = sq_next(cmt_sq_id[6*s +: 6]);
          else oldest_lq = lq_next(cmt_lq_id[5*s +: 5]);
          oldest_commit_cycle = now;
          oldest_misses = 0;
          oldest_flushed = 0;
        end

    // flush of loads and uncommitted stores at or younger than its ids
    if (cmt_flush) begin
      for (int id = 0; id < 32; id++)
        if (!lq_older(5'(id), cmt_flush_lq_id)) begin
          id_waiting[id] = STATUS_DONE;
          id_flush_cycle[id] = now;
        end
      for (int id = 0; id < 64; id++)
        if (id % 32 < SQ_DEPTH && !sq_older(6'(id), cmt_flush_sq_id)) begin
          id_waiting[32 + id] = STATUS_DONE;
          id_flush_cycle[32 + id] = now;
        end
      if (!oldest_flushed && !lq_older(oldest_lq, cmt_flush_lq_id) && !sq_older(oldest_sq, cmt_flush_sq_id)) begin
        oldest_flushed = 1;
        oldest_flushes++;
      end
    end
  endfunction

  // Called with the core idle, so the ids it allocates next follow the last committed load and store.
  function automatic void oldest_start();
    oldest_lq = core.lq_allocate;
    oldest_sq = core.sq_allocate;
    oldest_commit_cycle = cycle;
    oldest_misses = 0;
    oldest_flushed = 0;
    oldest_misses_max = 0;
    oldest_flushes = 0;
    for (int slot = 0; slot < 96; slot++) begin
      id_waiting[slot] = STATUS_DONE;
      id_flush_cycle[slot] = -100;
    end
  endfunction

  // Steps run at the falling edge, which sees what the next rising edge takes, and leave the order of the
  // bench's processes at the rising edge, and with it the random stimulus, as it was.
  task automatic watch_oldest();
    int run = oldest_run;
    forever begin
      @(negedge core_clk);
      if (run != oldest_run) break;
      oldest_step();
    end
  endtask

  // Six lines share the four ways of one set, so younger misses keep evicting lines. Whether they starve the
  // oldest operation depends on the phase between the two fill entries, so the program runs once at each of
  // several L2 latencies (clk_l2 cycles for every read and writeback).
  localparam int CROWDED_SET = 27;
  localparam int CROWDED_PAGES = 6;
  localparam int CROWDED_OPERATIONS = 96;       // a run at each latency
  localparam int crowded_latencies [4] = '{16, 12, 10, 8};
  localparam int OLDEST_COMMIT_LIMIT = 4000;    // clk cycles the oldest operation may wait for its commit

  task automatic crowded_set(int latency);
    int first = core.ops.size();
    int retired;
    longint start;
    longint progress_cycle;
    l2.fill_latency_min = latency;
    l2.fill_latency_max = latency;
    l2.ack_latency = latency;
    oldest_start();
    for (int i = 0; i < CROWDED_OPERATIONS; i++) begin
      logic [47:0] va = va_of(18 + i % CROWDED_PAGES, CROWDED_SET * 64 + i / CROWDED_PAGES % 8 * 8);
      if (i % 5 == 4) void'(core.store(va, 3, random64()));
      else void'(core.load(va, 3));
    end

    retired = core.retired;
    start = cycle;
    progress_cycle = cycle;
    oldest_run++;
    fork
      watch_oldest();
    join_none
    while (core.commit_pointer < core.ops.size()) begin
      @(posedge core_clk);
      if (core.retired != retired) begin
        retired = core.retired;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > OLDEST_COMMIT_LIMIT) begin
        operation oldest = core.ops[core.commit_pointer];
        fail($sformatf("set %0d of %0d pages, L2 latency %0d: no commit for %0d cycles, %0d of %0d operations committed, the oldest %s after %0d replays",
                       CROWDED_SET, CROWDED_PAGES, latency, OLDEST_COMMIT_LIMIT, core.commit_pointer - first,
                       CROWDED_OPERATIONS, core.describe(oldest), oldest.replays));
        abort_run();
      end
    end
    oldest_run++;
    $display("eviction: %0d operations on set %0d of %0d pages, L2 latency %0d, committed in %0d cycles, the oldest got at most %0d results with status 1 or 4 after its last older commit",
             CROWDED_OPERATIONS, CROWDED_SET, CROWDED_PAGES, latency, cycle - start, oldest_misses_max);
    if (oldest_flushes > 0)
      $display("eviction: at L2 latency %0d the oldest was flushed %0d times and not judged until the next commit",
               latency, oldest_flushes);
    core.wait_idle();
  endtask

  task automatic test_eviction();
    int earlier;
    start_up();
    replacement_in_every_set();

    // four modified lines in set 9, then misses with a store queued on one of them
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
    core.wait_idle();
    core.stop_commit = 1;
    void'(core.store(va_of(0, 'h248), 3, random64()));
    for (int page = 4; page < 7; page++) void'(core.load(va_of(page, 'h240), 3));
    cycles(200);
    core.stop_commit = 0;
    core.wait_idle();

    // executed loads on every way when a load misses in the set
    for (int page = 0; page < 4; page++) void'(core.load(va_of(page, 'h240), 3));
    core.wait_idle();
    core.stop_commit = 1;
    for (int page = 0; page < 4; page++) void'(core.load(va_of(page, 'h268), 3));
    cycles(30);
    void'(core.load(va_of(10, 'h240), 3));
    earlier = core.violations;
    for (int wait_cycles = 0; wait_cycles < 3000 && core.violations == earlier; wait_cycles++) cycles(1);
    core.stop_commit = 0;
    if (core.violations == earlier) fail("eviction of a line with executed loads raised no violation");
    core.wait_idle();

    // all four ways hold uncommitted stores when a load misses in the set
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
    core.wait_idle();
    core.stop_commit = 1;
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h250), 1, random64()));
    void'(core.load(va_of(8, 'h240), 3));
    earlier = core.reissues;
    for (int wait_cycles = 0; wait_cycles < 3000 && core.reissues == earlier; wait_cycles++) cycles(1);
    core.stop_commit = 0;
    if (core.reissues == earlier) fail("eviction of a way with uncommitted stores raised no reissue");
    core.wait_idle();

    // all four ways hold committed stores while both halves stay busy
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
    core.wait_idle();
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h258), 0, random64()));
    busy_loads(20, 12);
    void'(core.load(va_of(9, 'h240), 3));
    busy_loads(200, 12);
    core.wait_idle();

    // The same with the queued stores moved through every SQ index. Each round takes nine indices,
    // which is prime to the depth, so over SQ_DEPTH rounds every way is seen by every entry.
    for (int round = 0; round < SQ_DEPTH; round++) begin
      for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
      void'(core.store(va_of(12, round * 8), 3, random64()));
      core.wait_idle();
      for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h258), 0, random64()));
      busy_loads(10, 12);
      void'(core.load(va_of(14 + round % 8, 'h240), 3));
      busy_loads(40, 12);
      core.wait_idle();
    end

    // All four ways hold one committed store each when a load misses in the set. The fill must wait
    // until one way has none left, so when cmt_ready falls for the eviction, one line of the set has
    // drained. The four stores take consecutive SQ indices, and the rounds move every index over every
    // line, because which way holds which line is not known.
    for (int page = 0; page < 4; page++) full_set_lines[page] = line_of(page, 'h240);
    for (int line = 0; line < 64; line++) void'(core.load(va_of(12, line * 64), 3));
    core.wait_idle();
    for (int round = 0; round < FULL_SET_ROUNDS; round++) begin
      int first_index = 4 * (round % 4);
      int rotation = round / 4 % 4;
      operation miss;
      operation partner;
      hold_set_modified();
      repeat ((first_index - int'(core.sq_allocate[4:0]) + SQ_DEPTH) % SQ_DEPTH)
        void'(core.store(va_of(12, 0), 3, random64()));
      core.wait_idle();
      for (int k = 0; k < 4; k++) void'(core.store(va_of((k + rotation) % 4, 'h258), 0, random64()));
      busy_loads(10, 12);
      miss = core.load(va_of(14 + round % 8, 'h240), 3);
      miss.pipe = 0;
      partner = core.load(dw_va(12, 128 + $urandom_range(127), 1), 3);
      partner.pipe = 1;
      busy_loads(40, 12);
      fork
        core.wait_idle();
        watch_full_set();
      join
    end
    $display("eviction: %0d of %0d evictions from a set of committed stores judged", full_set_evictions,
             FULL_SET_ROUNDS);

    // loads that replay on a partly overlapping committed store while the halves stay busy
    for (int round = 0; round < 16; round++) begin
      logic [47:0] dw = va_of(13, 'h80 + round * 8);
      void'(core.store(dw + 48'(round % 4), 2'(round % 3), random64()));
      void'(core.load(dw, 3));
      busy_loads(6, 12);
    end
    busy_loads(100, 12);
    core.wait_idle();
    urgent_after_commit();

    // random traffic on two sets of many pages
    core.random_commit = 1;
    for (int i = 0; i < 500; i++) begin
      int page = $urandom_range(7);
      int offset = ($urandom_range(1) ? 'h240 : 'hA00) + $urandom_range(7) * 8;
      if ($urandom_range(1)) void'(core.store(va_of(page, offset), 3, random64()));
      else void'(core.load(va_of(page, offset), 3));
    end
    core.wait_idle(40000);
    core.random_commit = 0;

    // six lines in use in one set
    foreach (crowded_latencies[i]) crowded_set(crowded_latencies[i]);
    l2.fill_latency_min = 3;
    l2.fill_latency_max = 10;
    l2.ack_latency = 2;
    drain_and_compare("eviction");
  endtask

  // RANDOM MIX
  task automatic test_random();
    start_up();
    l2.request_ready_pct = 60;
    l2.fill_latency_min = 2;
    l2.fill_latency_max = 20;
    l2.grant_modified_pct = 25;
    l2.random_probe_pct = 2;
    l2.remote_write_bytes = 3;
    l2.probes_after_fill = 30;
    l2.probes_on_read = 30;
    l2.probes_on_writeback = 30;
    core.random_commit = 1;
    core.random_flush_permille = 10;
    random_traffic(2500, 0, PAGES, 45, 0, 1);
    core.wait_idle(80000);
    core.random_flush_permille = 0;
    l2.random_probe_pct = 0;
    drain_and_compare("random");
  endtask

  // MAINTENANCE
  task automatic test_maintenance();
    logic [31:0] value;
    logic [33:0] lines[$];
    start_up();

    // invalidate all drops dirty data
    random_traffic(500, 0, 6, 60);
    core.wait_idle();
    maintenance(1);
    l2.load_model();
    pick_lines(lines, 0, 6, 24);
    reload_must_miss(lines, "after invalidate all");

    // clean and invalidate all keeps it
    random_traffic(500, 0, 6, 60);
    core.wait_idle();
    maintenance(2);
    compare_image("after clean and invalidate all");
    lines.delete();
    pick_lines(lines, 0, 6, 24);
    reload_must_miss(lines, "after clean and invalidate all");

    // BIST start is ignored while maintenance runs
    for (int i = 0; i < 256; i++) void'(core.store(va_of(i / 64, (i % 64) * 64), 3, random64()));
    core.wait_idle();
    apb.write_ok(REG_MAINT, 2);
    apb.write_ok(REG_BIST_CTRL, 1);
    apb.read_ok(REG_STATUS, value);
    if (!value[0]) fail("clean and invalidate all of 256 dirty lines ended within two APB accesses");
    maintenance(0);
    apb.read_ok(REG_BIST_STATUS, value);
    if (value[17:16] != 0) fail($sformatf("BIST started during maintenance, BIST_STATUS %h", value));
    compare_image("after the second clean");

    // error registers stay clear and clear on write
    apb.read_ok(REG_ERR_STATUS, value);
    if (value != 0) fail($sformatf("ERR_STATUS reads %h", value));
    apb.write_ok(REG_ERR_STATUS, 1);
    apb.read_ok(REG_ERR_ADDR, value);
    if (value != 0) fail($sformatf("ERR_ADDR reads %h", value));
    random_traffic(300, 0, 6, 40);
    drain_and_compare("maintenance");
  endtask

  // MICRO-TLB
  localparam int flush_pages [4] = '{7, 8, 9, 20};

  task automatic test_tlb();
    int earlier;
    operation op;
    start_up();

    // more pages than entries
    for (int round = 0; round < 3; round++)
      for (int page = 0; page < PAGES; page++) void'(core.load(va_of(page, page * 64 + round * 8), 3));
    core.wait_idle();
    if (core.replays[STATUS_TLB_MISS] < PAGES)
      fail($sformatf("%0d micro-TLB misses for %0d pages", core.replays[STATUS_TLB_MISS], PAGES));

    // sixteen pages fit
    core.tlb_flush_all();
    for (int page = 0; page < 16; page++) core.prefill(va_of(page, 0));
    core.wait_idle();
    earlier = core.replays[STATUS_TLB_MISS];
    for (int i = 0; i < 200; i++) void'(core.load(va_of($urandom_range(15), $urandom_range(511) * 8), 3));
    core.wait_idle();
    if (core.replays[STATUS_TLB_MISS] != earlier)
      fail($sformatf("%0d micro-TLB misses on sixteen refilled pages", core.replays[STATUS_TLB_MISS] - earlier));

    // invalidate all
    core.tlb_flush_all();
    core.wait_idle();
    earlier = core.replays[STATUS_TLB_MISS];
    void'(core.load(va_of(3, 0), 3));
    core.wait_idle();
    if (core.replays[STATUS_TLB_MISS] != earlier + 1) fail("a load after the micro-TLB invalidate did not miss it");

    // permissions
    map_page(VPN_BASE + 36'(20), PPN_BASE + 28'(20 * 3), 1, 0);
    map_page(VPN_BASE + 36'(21), PPN_BASE + 28'(21 * 3), 0, 1);
    // An operation that faults in the cycle of an older fault is flushed with it and faults again when reissued,
    // so the faults the core raises are counted, not the status 6 results.
    earlier = core.faults;
    for (int i = 0; i < 4; i++) begin
      op = core.store(va_of(20, i * 8), 3, random64());
      op.expect_fault = 1;
      void'(core.load(va_of(20, i * 8), 3));
      op = core.load(va_of(21, i * 8), 3);
      op.expect_fault = 1;
      void'(core.store(va_of(21, i * 8 + 64), 3, random64()));
    end
    core.wait_idle();
    if (core.faults != earlier + 8)
      fail($sformatf("%0d page faults, 8 expected", core.faults - earlier));
    map_page(VPN_BASE + 36'(20), PPN_BASE + 28'(20 * 3));
    map_page(VPN_BASE + 36'(21), PPN_BASE + 28'(21 * 3));
    core.tlb_flush_all();

    // A load older than a flush stays in the load queue when it is in the pipes, M2 included, in the
    // flush's cycle, so an older store that executes after it still flags it. The store finds its line
    // shared and executes after its read for modified, and the flush comes from a younger store to a
    // read-only page. The load takes every LQ index, so the flush id, one above it, lands on every
    // boundary and across the wrap.
    map_page(VPN_BASE + 36'(20), PPN_BASE + 28'(20 * 3), 1, 0);
    core.tlb_flush_all();
    foreach (flush_pages[i]) core.prefill(va_of(flush_pages[i], 0));
    earlier = core.violations;
    for (int trial = 0; trial < 6 * LQ_DEPTH; trial++) begin
      logic [47:0] line = va_of(7 + trial / 64, trial % 64 * 64);
      operation older_store;
      operation load_op;
      operation faulting;
      void'(core.load(line, 3));
      core.wait_idle();
      repeat ((trial % LQ_DEPTH - int'(core.lq_allocate[3:0]) + LQ_DEPTH) % LQ_DEPTH)
        void'(core.load(va_of(9, 0), 3));
      older_store = core.store(line + 8, 3, random64());
      load_op = core.load(line + 8, 3);
      faulting = core.store(va_of(20, trial % 64 * 64), 3, random64());
      faulting.expect_fault = 1;
      older_store.solo = 1;
      faulting.solo = 1;
      load_op.solo = 1;
      faulting.rank = older_store.rank + 1;
      load_op.rank = older_store.rank + 2;
      load_op.gap = 1 + trial / LQ_DEPTH;
      load_op.pipe = trial % 2;
      core.wait_idle();
    end
    if (core.violations - earlier < 6 * LQ_DEPTH)
      fail($sformatf("%0d violations for %0d loads passed by an older store", core.violations - earlier, 6 * LQ_DEPTH));
    map_page(VPN_BASE + 36'(20), PPN_BASE + 28'(20 * 3));
    core.tlb_flush_all();

    // a refill of a page already held replaces its entry
    map_page(VPN_BASE + 36'(5), PPN_BASE + 28'(40 * 3));
    core.prefill(va_of(5, 0));
    core.wait_idle();
    for (int i = 0; i < 16; i++) void'(core.load(va_of(5, i * 72), 3));
    core.wait_idle();

    // loads across a page whose second page is missing
    core.tlb_flush_all();
    core.prefill(va_of(6, 0));
    for (int offset = 1; offset < 8; offset++) void'(core.load(va_of(6, 4096 - offset), 3));
    core.wait_idle();
    random_traffic(400, 0, PAGES, 40);
    drain_and_compare("tlb");
  endtask

  // TEST MODE
  task automatic test_scan();
    logic [33:0] lines[$];

    // capture: every group on phase 0 of test_clk, with the functional clocks stopped
    @(posedge test_clk);
    @(negedge test_clk);
    test_mode = 1;
    macro_test_mode = 1;
    l2.walk_cycles = 80;
    start_up();
    phase_check = 1;
    l2.fill_latency_min = 1;
    l2.fill_latency_max = 6;
    l2.request_ready_pct = 70;
    l2.random_probe_pct = 2;
    l2.remote_write_bytes = 2;
    random_traffic(150, 0, 2, 45, 0, 1);
    core.wait_idle();
    l2.random_probe_pct = 0;
    for (int page = 0; page < 4; page++) void'(core.store(va_of(page, 'h240), 3, random64()));
    for (int page = 4; page < 8; page++) void'(core.load(va_of(page, 'h240), 3));
    drain_and_compare("scan capture");
    pick_lines(lines, 0, 8, 8);

    // Shift with the core quiet and the chains fed at random. Shift replaces every flop's state in a
    // stitched netlist, so the models ignore the ports, and both resets are asserted before the first
    // capture edge and held over the idle period.
    phase_check = 0;
    @(posedge core_clk);
    @(negedge test_clk);
    models_parked = 1;
    scan_en = 1;
    fork
      repeat (40) begin
        @(posedge core_clk);
        @(negedge test_clk);
        scan_in = 8'($urandom);
      end

      // The macro enables are held from the idle period after the registered scan_en rises, which starts
      // 0.1 ns after the second model clock edge, until the idle period after it falls.
      begin
        cycles(2);
        macros_held = 1;
      end

      // The APB flops are in group 3, which shifts on phase 3. A read gives them something to change in
      // the RTL, where they keep their function in shift, and only the times of the changes are judged.
      // The BIST start before it gives the RTL macro accesses to hold off.
      begin
        logic answered;
        logic [31:0] value;
        cycles(3);
        shift_changes = 0;
        shift_check = 1;
        apb.write_skewed(REG_BIST_CTRL, 32'h1, 7.5, 8, answered);
        apb.read_skewed(REG_ID, 7.5, 8, answered, value);
        cycles(14);
        shift_check = 0;
        if (shift_changes == 0) fail("no APB output changed in shift with a read offered");
      end
    join
    rst_n = 0;
    presetn = 0;
    @(posedge core_clk);
    @(negedge test_clk);
    scan_en = 0;
    scan_in = '0;
    cycles(2);
    macros_held = 0;
    cycles(2);
    models_parked = 0;

    // capture again
    start_up();
    phase_check = 1;
    reload_must_miss(lines, "after shift");
    random_traffic(100, 0, 2, 45, 0, 1);
    drain_and_compare("scan");
    phase_check = 0;

    // The macro enable checkers are bound only when tb/lsu_tb_macro_check.sv is compiled with the bench, because
    // the sign-off bench must not reach inside the design.
    if (macro_enable_pins == 0) begin
      $display("scan: no macro enable checker in this build, macro enables in shift not judged");
    end else begin
      if (macro_enable_pins != 24)
        fail($sformatf("%0d macro enable checkers bound, 24 expected", macro_enable_pins));
      if (macro_held_samples == 0) fail("no macro enable was sampled in shift");
      if (macro_free_enables == 0) fail("no macro enable was seen high in capture");
      $display("scan: %0d macro enable samples in shift, %0d enables high in capture", macro_held_samples,
               macro_free_enables);
    end
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns = 400_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d ns", limit_ns));
    finish_run();
  end

  initial begin
    string test = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test)
      "workload": test_workload();
      "bist": test_bist();
      "resets": test_resets();
      "probes": test_probes();
      "misaligned": test_misaligned();
      "store_merge": test_store_merge();
      "eviction": test_eviction();
      "random": test_random();
      "maintenance": test_maintenance();
      "tlb": test_tlb();
      "scan": test_scan();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
