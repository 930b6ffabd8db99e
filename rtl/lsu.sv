// Top of the load-store unit: pipes, queues, cache macros, L2 channels and periphery.
module lsu
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = SQ_DEPTH_DEFAULT
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         clk_l2,
  input  logic         pclk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         presetn,

  // ISSUE
  input  logic [1:0]   iss_valid,
  output logic         iss_ready,
  input  logic [1:0]   iss_store,
  input  logic [3:0]   iss_size,
  input  logic [1:0]   iss_signed,
  input  logic [95:0]  iss_base,
  input  logic [23:0]  iss_offset,
  input  logic [9:0]   iss_lq_id,
  input  logic [11:0]  iss_sq_id,
  input  logic [127:0] iss_data,

  // RESULTS
  output logic [1:0]   res_valid,
  output logic [1:0]   res_store,
  output logic [9:0]   res_lq_id,
  output logic [11:0]  res_sq_id,
  output logic [5:0]   res_status,
  output logic [1:0]   res_fill_id,
  output logic [127:0] res_data,
  output logic         res_fill_done,
  output logic         res_fill_done_id,
  output logic [1:0]   res_drain_valid,
  output logic [9:0]   res_drain_sq_index,
  output logic         res_violation,
  output logic [4:0]   res_violation_lq_id,
  output logic         res_reissue,
  output logic [5:0]   res_reissue_sq_id,

  // COMMIT AND FLUSH
  input  logic [1:0]   cmt_valid,
  output logic         cmt_ready,
  input  logic [1:0]   cmt_store,
  input  logic [9:0]   cmt_lq_id,
  input  logic [11:0]  cmt_sq_id,
  input  logic         cmt_flush,
  input  logic [4:0]   cmt_flush_lq_id,
  input  logic [5:0]   cmt_flush_sq_id,

  // MICRO-TLB REFILL
  input  logic         tlb_valid,
  output logic         tlb_ready,
  input  logic         tlb_invalidate,
  input  logic [35:0]  tlb_vpn,
  input  logic [27:0]  tlb_ppn,
  input  logic         tlb_read_ok,
  input  logic         tlb_write_ok,

  // L2 REQUESTS
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [2:0]   l2_req_type,
  output logic [1:0]   l2_req_id,
  output logic [33:0]  l2_req_addr,
  output logic         l2_req_last,
  output logic [255:0] l2_req_data,

  // L2 RESPONSES
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [1:0]   l2_rsp_type,
  input  logic [1:0]   l2_rsp_id,
  input  logic [33:0]  l2_rsp_addr,
  input  logic         l2_rsp_last,
  input  logic [255:0] l2_rsp_data,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TEST
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // CLOCKS AND RESETS
  logic [3:0]   group_clock;
  logic [3:0]   scan_en_group;
  logic         macro_hold;
  logic         clk_g0;
  (* keep *) logic [3:1] clk_spare;
  logic         clk_l2_g0;
  (* keep *) logic [3:1] clk_l2_spare;
  logic         pclk_g;
  logic         clk_reset_n;
  logic         clk_rst;
  logic         l2_reset_n;
  logic         l2_rst;
  logic         pclk_rst;
  logic         test_enable;

  // PERIPHERY
  logic         apb_req;
  logic         apb_req_sync;
  logic         apb_write;
  logic [5:0]   apb_word_address;
  logic [31:0]  apb_write_data;
  logic         ctrl_ack;
  logic [31:0]  ctrl_read_data;
  logic         maint_start;
  logic [1:0]   maint_op;
  logic         maint_busy;
  logic         maint_block;
  logic         bist_request;
  logic         bist_start;
  logic         bist_waiting;
  logic         bist_running;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic         data_bist_active;
  logic         data_bist_enable;
  logic         data_bist_write;
  logic [7:0]   data_bist_address;
  logic [63:0]  data_bist_write_data;
  logic         tag_bist_active;
  logic         tag_bist_read_enable;
  logic [5:0]   tag_bist_read_address;
  logic         tag_bist_write_enable;
  logic [5:0]   tag_bist_write_address;
  logic [63:0]  tag_bist_write_data;

  // MACROS
  logic [7:0]   data_enable;
  logic [7:0]   data_write;
  logic [15:0]  data_address;
  logic [127:0] data_write_data;
  logic [511:0] data_read;
  logic [1:0]   tag_read_enable;
  logic [11:0]  tag_read_address;
  logic [255:0] tag_read;
  logic [1:0]   tag_write_enable;
  logic [5:0]   tag_write_address;
  logic [63:0]  tag_write_data;
  logic [127:0] tag_write_mask;

  // ISSUE AND A
  logic         issue_ready;
  logic         issue_block;
  logic         issue_idle;
  logic         hold;
  logic [1:0]   a_valid;
  logic [1:0]   a_alive;
  logic [1:0]   a_store;
  logic [3:0]   a_size;
  logic [1:0]   a_signed;
  logic [9:0]   a_lq_id;
  logic [11:0]  a_sq_id;
  logic [127:0] a_data;
  logic [1:0]   a_second;
  logic [5:0]   a_first_offset;
  logic         a_pipe0_older;
  logic [23:0]  a_va_low;
  logic [95:0]  a_va;
  logic [1:0]   a_advance;
  logic [1:0]   a_split;
  logic [1:0]   a_cross;

  // M1 AND M2
  logic [1:0]   lookup_valid;
  logic [71:0]  lookup_vpn;
  logic [1:0]   lookup_hit;
  logic [55:0]  lookup_ppn;
  logic [55:0]  m1_ppn;
  logic [1:0]   lookup_read_ok;
  logic [1:0]   lookup_write_ok;
  logic [1:0]   m1_tag_valid;
  logic [11:0]  m1_set;
  logic [7:0]   m1_way_hit;
  logic [1:0]   m1_hit;
  logic [3:0]   m1_state;
  logic [1:0]   m1_dirty;
  logic [1:0]   sq_m1_valid;
  logic [1:0]   sq_m1_load;
  logic [17:0]  sq_m1_dw_offset;
  logic [15:0]  sq_m1_bytes;
  logic [11:0]  sq_m1_sq_id;
  logic [1:0]   sq_m2_valid;
  logic [1:0]   sq_m2_load;
  logic [55:0]  sq_m2_ppn;
  logic [1:0]   sq_m2_store_commit_ok;
  logic [3:0]   sq_m2_way;
  logic [1:0]   sq_m2_line_dirty;
  logic [127:0] sq_m2_store_data;
  logic [127:0] sq_m2_cache_data;
  logic [1:0]   sq_m2_forward;
  logic [1:0]   sq_m2_partial;
  logic [127:0] sq_m3_forward_data;
  logic [1:0]   lq_load_done;
  logic [9:0]   lq_load_lq_id;
  logic [73:0]  lq_load_dw;
  logic [15:0]  lq_load_bytes;
  logic [1:0]   lq_store_check;
  logic [9:0]   lq_store_lq_id;
  logic [73:0]  lq_store_dw;
  logic [15:0]  lq_store_bytes;
  logic [1:0]   cross_record;
  logic [1:0]   cross_release;
  logic [9:0]   cross_lq_id;
  logic [73:0]  cross_dw;
  logic [15:0]  cross_bytes;
  logic         cross_violation_valid;
  logic [4:0]   cross_violation_lq_id;
  logic         any_violation;
  logic [4:0]   oldest_violation;
  logic [1:0]   miss_valid;
  logic [67:0]  miss_line;
  logic [1:0]   miss_modified;
  logic [1:0]   miss_accept;
  logic [1:0]   miss_id;
  logic [1:0]   miss_oldest;
  logic [1:0]   touch_valid;
  logic [11:0]  touch_set;
  logic [3:0]   touch_way;

  // M2 TO RESULT
  logic         m2_overlap;
  logic [1:0]   pipe_overlap;
  logic [1:0]   pipe_drain_block;
  logic [1:0]   pipe_release_block;
  logic [1:0]   r_valid;
  logic [1:0]   r_store;
  logic [9:0]   r_lq_id;
  logic [11:0]  r_sq_id;
  logic [5:0]   r_status;
  logic [1:0]   r_fill_id;
  logic [1:0]   r_forward;
  logic [127:0] r_cache_data;
  logic [5:0]   r_offset;
  logic [3:0]   r_size;
  logic [1:0]   r_signed;
  logic [1:0]   r_first;
  logic [1:0]   r_second;
  logic [5:0]   r_first_offset;

  // FLUSH AND REFILL
  logic         flush_seen;
  logic [4:0]   flush_seen_lq_id;
  logic [5:0]   flush_seen_sq_id;
  logic         tlb_wait;

  // COMMIT
  logic [1:0]   sq_commit_valid;
  logic [1:0]   lq_commit_valid;
  logic         commit_hold;
  logic         commit_ready;
  logic         cmt_ready_q;
  logic         commit_taken;       // a commit was taken last cycle
  logic [4:0]   oldest_lq_id;       // ids that follow the last commits
  logic [5:0]   oldest_sq_id;
  logic [4:0]   last_lq_id;
  logic [5:0]   last_sq_id;
  logic         tlb_refill_ready;
  logic         reissue_valid;
  logic [5:0]   reissue_sq_id;
  logic         violation_valid;
  logic [4:0]   violation_lq_id;

  // DRAIN
  logic [1:0]   drain_request;
  logic [1:0]   drain_urgent;
  logic [15:0]  drain_address;
  logic [3:0]   drain_way;
  logic [127:0] drain_data;
  logic [1:0]   drain_set_dirty;
  logic [67:0]  drain_line;
  logic [9:0]   drain_index;
  logic [1:0]   drain_grant;
  logic         drain_tag_write;
  logic [5:0]   drain_tag_set;
  logic [1:0]   drain_tag_way;
  logic [27:0]  drain_tag_ppn;

  // TAGS AND ENGINE
  logic         walk_active;
  logic         walk_done;
  logic         tag_error;
  logic [33:0]  tag_error_line;
  logic         engine_macro;
  logic         engine_write;
  logic [1:0]   engine_way;
  logic [7:0]   engine_address;
  logic [127:0] engine_write_data;
  logic         engine_tag_read;
  logic [5:0]   engine_tag_read_set;
  logic         tag_write_now;
  logic [5:0]   tag_write_set;
  logic         engine_tag_write;
  logic [5:0]   engine_tag_set;
  logic [1:0]   engine_tag_way;
  logic [31:0]  engine_tag_entry;
  logic         engine_row_check;
  logic [5:0]   engine_row_set;
  logic [3:0]   row_valid;
  logic [111:0] row_ppn;
  logic [7:0]   row_state;
  logic [3:0]   row_dirty;
  logic         fill_touch;
  logic [5:0]   fill_set;
  logic [1:0]   fill_way;
  logic [5:0]   victim_set;
  logic [3:0]   victim_committed;
  logic [3:0]   victim_uncommitted;
  logic [1:0]   victim_lru_way;
  logic         surrender_valid;
  logic [33:0]  surrender_line;
  logic [1:0]   surrender_way;
  logic         surrender_committed;
  logic         surrender_flag;
  logic         urgent_line_valid;
  logic [5:0]   urgent_set;
  logic [1:0]   urgent_way;

  // L2 CROSSING
  logic         l2_toggle;
  logic         l2_req_valid_q;
  logic         l2_rsp_ready_q;
  logic         cmd_valid;
  logic         cmd_entry;
  logic         cmd_writeback;
  logic         cmd_read;
  logic         cmd_read_modified;
  logic [33:0]  cmd_read_line;
  logic [33:0]  cmd_writeback_line;
  logic [1:0]   release_valid;
  logic         read_hold;
  logic         buffer_write_valid;
  logic [1:0]   buffer_write_target;
  logic         buffer_write_beat;
  logic [255:0] buffer_write_data;
  logic         probe_answer_valid;
  logic         probe_answer_data;
  logic [1:0]   fill_received;
  logic [1:0]   fill_modified;
  logic [1:0]   writeback_acked;
  logic         probe_valid;
  logic [33:0]  probe_line;
  logic [1023:0] line_buffer;

  // TEST CLOCKS
  assign scan_out = 8'd0;
  assign test_enable = scan_en_group[0];

  lsu_test_clock u_test_clock (
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clock(group_clock),
    .scan_en_group(scan_en_group),
    .macro_hold(macro_hold)
  );

  // GROUP CLOCK MUXES
  // Every flop hangs on group 0 here. Placement moves flops to the mux of their group, so the spares stay.
  lsu_clock_mux u_clk_mux_g0 (
    .clk_functional(clk),
    .clk_test(group_clock[0]),
    .select_test(test_mode),
    .clk_out(clk_g0)
  );

  (* keep *) lsu_clock_mux u_clk_mux_g1 (
    .clk_functional(clk),
    .clk_test(group_clock[1]),
    .select_test(test_mode),
    .clk_out(clk_spare[1])
  );

  (* keep *) lsu_clock_mux u_clk_mux_g2 (
    .clk_functional(clk),
    .clk_test(group_clock[2]),
    .select_test(test_mode),
    .clk_out(clk_spare[2])
  );

  (* keep *) lsu_clock_mux u_clk_mux_g3 (
    .clk_functional(clk),
    .clk_test(group_clock[3]),
    .select_test(test_mode),
    .clk_out(clk_spare[3])
  );

  lsu_clock_mux u_clk_l2_mux_g0 (
    .clk_functional(clk_l2),
    .clk_test(group_clock[0]),
    .select_test(test_mode),
    .clk_out(clk_l2_g0)
  );

  (* keep *) lsu_clock_mux u_clk_l2_mux_g1 (
    .clk_functional(clk_l2),
    .clk_test(group_clock[1]),
    .select_test(test_mode),
    .clk_out(clk_l2_spare[1])
  );

  (* keep *) lsu_clock_mux u_clk_l2_mux_g2 (
    .clk_functional(clk_l2),
    .clk_test(group_clock[2]),
    .select_test(test_mode),
    .clk_out(clk_l2_spare[2])
  );

  (* keep *) lsu_clock_mux u_clk_l2_mux_g3 (
    .clk_functional(clk_l2),
    .clk_test(group_clock[3]),
    .select_test(test_mode),
    .clk_out(clk_l2_spare[3])
  );

  lsu_clock_mux u_pclk_mux (
    .clk_functional(pclk),
    .clk_test(group_clock[3]),
    .select_test(test_mode),
    .clk_out(pclk_g)
  );

  // RESET SYNCHRONIZERS
  lsu_reset_sync u_clk_reset_sync (
    .clk(clk_g0),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n(clk_reset_n),
    .reset(clk_rst)
  );

  lsu_reset_sync u_l2_reset_sync (
    .clk(clk_l2_g0),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n(l2_reset_n),
    .reset(l2_rst)
  );

  lsu_reset_sync u_pclk_reset_sync (
    .clk(pclk_g),
    .async_reset_n(presetn),
    .test_mode(test_mode),
    .reset_n(),
    .reset(pclk_rst)
  );

  // APB AND CONTROL REGISTERS
  lsu_apb u_apb (
    .pclk(pclk_g),
    .rst(pclk_rst),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(apb_req),
    .write(apb_write),
    .word_address(apb_word_address),
    .write_data(apb_write_data),
    .ack(ctrl_ack),
    .read_data(ctrl_read_data)
  );

  lsu_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk_g0),
    .data_in(apb_req),
    .data_out(apb_req_sync)
  );

  lsu_ctrl_regs u_ctrl_regs (
    .clk(clk_g0),
    .rst(clk_rst),
    .req_sync(apb_req_sync),
    .write(apb_write),
    .word_address(apb_word_address),
    .write_data(apb_write_data),
    .ack(ctrl_ack),
    .read_data(ctrl_read_data),
    .maint_start(maint_start),
    .maint_op(maint_op),
    .maint_busy(maint_busy),
    .tag_walk_done(walk_done),
    .tag_error(tag_error),
    .tag_error_line(tag_error_line),
    .bist_start(bist_request),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // MEMORY BIST
  lsu_bist u_bist (
    .clk(clk_g0),
    .rst(clk_rst),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .data_bist_active(data_bist_active),
    .data_bist_enable(data_bist_enable),
    .data_bist_write(data_bist_write),
    .data_bist_address(data_bist_address),
    .data_bist_write_data(data_bist_write_data),
    .data_read_data(data_read),
    .tag_bist_active(tag_bist_active),
    .tag_bist_read_enable(tag_bist_read_enable),
    .tag_bist_read_address(tag_bist_read_address),
    .tag_bist_write_enable(tag_bist_write_enable),
    .tag_bist_write_address(tag_bist_write_address),
    .tag_bist_write_data(tag_bist_write_data),
    .tag_read_data(tag_read)
  );

  // DATA MACROS
  lsu_sram_data u_data_w0_h0 (
    .clk(clk_g0),
    .enable(data_enable[0]),
    .write(data_write[0]),
    .address(data_address[7:0]),
    .write_data(data_write_data[63:0]),
    .read_data(data_read[63:0]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w0_h1 (
    .clk(clk_g0),
    .enable(data_enable[1]),
    .write(data_write[1]),
    .address(data_address[15:8]),
    .write_data(data_write_data[127:64]),
    .read_data(data_read[127:64]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w1_h0 (
    .clk(clk_g0),
    .enable(data_enable[2]),
    .write(data_write[2]),
    .address(data_address[7:0]),
    .write_data(data_write_data[63:0]),
    .read_data(data_read[191:128]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w1_h1 (
    .clk(clk_g0),
    .enable(data_enable[3]),
    .write(data_write[3]),
    .address(data_address[15:8]),
    .write_data(data_write_data[127:64]),
    .read_data(data_read[255:192]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w2_h0 (
    .clk(clk_g0),
    .enable(data_enable[4]),
    .write(data_write[4]),
    .address(data_address[7:0]),
    .write_data(data_write_data[63:0]),
    .read_data(data_read[319:256]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w2_h1 (
    .clk(clk_g0),
    .enable(data_enable[5]),
    .write(data_write[5]),
    .address(data_address[15:8]),
    .write_data(data_write_data[127:64]),
    .read_data(data_read[383:320]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w3_h0 (
    .clk(clk_g0),
    .enable(data_enable[6]),
    .write(data_write[6]),
    .address(data_address[7:0]),
    .write_data(data_write_data[63:0]),
    .read_data(data_read[447:384]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_data u_data_w3_h1 (
    .clk(clk_g0),
    .enable(data_enable[7]),
    .write(data_write[7]),
    .address(data_address[15:8]),
    .write_data(data_write_data[127:64]),
    .read_data(data_read[511:448]),
    .bist_active(data_bist_active),
    .bist_enable(data_bist_enable),
    .bist_write(data_bist_write),
    .bist_address(data_bist_address),
    .bist_write_data(data_bist_write_data),
    .macro_hold(macro_hold)
  );

  // TAG MACROS
  // Both copies take every write, so the two pipes always see the same tags.
  lsu_sram_tag u_tag_p0_k0 (
    .clk(clk_g0),
    .read_enable(tag_read_enable[0]),
    .read_address(tag_read_address[5:0]),
    .read_data(tag_read[63:0]),
    .write_enable(tag_write_enable[0]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask[63:0]),
    .bist_active(tag_bist_active),
    .bist_read_enable(tag_bist_read_enable),
    .bist_read_address(tag_bist_read_address),
    .bist_write_enable(tag_bist_write_enable),
    .bist_write_address(tag_bist_write_address),
    .bist_write_data(tag_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_tag u_tag_p0_k1 (
    .clk(clk_g0),
    .read_enable(tag_read_enable[0]),
    .read_address(tag_read_address[5:0]),
    .read_data(tag_read[127:64]),
    .write_enable(tag_write_enable[1]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask[127:64]),
    .bist_active(tag_bist_active),
    .bist_read_enable(tag_bist_read_enable),
    .bist_read_address(tag_bist_read_address),
    .bist_write_enable(tag_bist_write_enable),
    .bist_write_address(tag_bist_write_address),
    .bist_write_data(tag_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_tag u_tag_p1_k0 (
    .clk(clk_g0),
    .read_enable(tag_read_enable[1]),
    .read_address(tag_read_address[11:6]),
    .read_data(tag_read[191:128]),
    .write_enable(tag_write_enable[0]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask[63:0]),
    .bist_active(tag_bist_active),
    .bist_read_enable(tag_bist_read_enable),
    .bist_read_address(tag_bist_read_address),
    .bist_write_enable(tag_bist_write_enable),
    .bist_write_address(tag_bist_write_address),
    .bist_write_data(tag_bist_write_data),
    .macro_hold(macro_hold)
  );

  lsu_sram_tag u_tag_p1_k1 (
    .clk(clk_g0),
    .read_enable(tag_read_enable[1]),
    .read_address(tag_read_address[11:6]),
    .read_data(tag_read[255:192]),
    .write_enable(tag_write_enable[1]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask[127:64]),
    .bist_active(tag_bist_active),
    .bist_read_enable(tag_bist_read_enable),
    .bist_read_address(tag_bist_read_address),
    .bist_write_enable(tag_bist_write_enable),
    .bist_write_address(tag_bist_write_address),
    .bist_write_data(tag_bist_write_data),
    .macro_hold(macro_hold)
  );

  // FLUSH AND REFILL REGISTERS
  // The pipes and the result stage take the flush one cycle late. Operations taken up to the flush cycle are
  // then still in A, the skid or later stages, and a result in the cycle after the flush may belong to a killed
  // operation. The store and load queues take the flush at once.
  always_ff @(posedge clk_g0) begin
    if (clk_rst) begin
      flush_seen <= 1'b0;
      tlb_wait <= 1'b0;
    end else begin
      flush_seen <= cmt_flush;
      tlb_wait <= tlb_valid & tlb_ready;
    end
  end

  always_ff @(posedge clk_g0) begin
    flush_seen_lq_id <= cmt_flush_lq_id;
    flush_seen_sq_id <= cmt_flush_sq_id;
  end

  // ISSUE
  assign hold = walk_active | bist_running;
  assign issue_block = hold | maint_block | bist_waiting;

  lsu_issue u_issue (
    .clk(clk_g0),
    .rst(clk_rst),
    .iss_valid(iss_valid),
    .iss_store(iss_store),
    .iss_size(iss_size),
    .iss_signed(iss_signed),
    .iss_base(iss_base),
    .iss_offset(iss_offset),
    .iss_lq_id(iss_lq_id),
    .iss_sq_id(iss_sq_id),
    .iss_data(iss_data),
    .ready(issue_ready),
    .block(issue_block),
    .a_advance(a_advance),
    .a_split(a_split),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .flush_sq_id(flush_seen_sq_id),
    .a_valid(a_valid),
    .a_alive(a_alive),
    .a_store(a_store),
    .a_size(a_size),
    .a_signed(a_signed),
    .a_va(a_va),
    .a_lq_id(a_lq_id),
    .a_sq_id(a_sq_id),
    .a_data(a_data),
    .a_second(a_second),
    .a_first_offset(a_first_offset),
    .a_pipe0_older(a_pipe0_older),
    .idle(issue_idle)
  );

  assign iss_ready = issue_ready & clk_reset_n;

  assign a_va_low = {a_va[59:48], a_va[11:0]};

  // BANK ARBITRATION
  lsu_bank_arb u_bank_arb (
    .clk(clk_g0),
    .rst(clk_rst),
    .hold(hold),
    .tlb_wait(tlb_wait),
    .a_valid(a_valid),
    .a_store(a_store),
    .a_size(a_size),
    .a_second(a_second),
    .a_va_low(a_va_low),
    .a_pipe0_older(a_pipe0_older),
    .a_advance(a_advance),
    .a_split(a_split),
    .a_cross(a_cross),
    .engine_macro(engine_macro),
    .engine_write(engine_write),
    .engine_way(engine_way),
    .engine_address(engine_address),
    .engine_write_data(engine_write_data),
    .engine_tag_read(engine_tag_read),
    .engine_tag_set(engine_tag_read_set),
    .tag_write_now(tag_write_now),
    .tag_write_set(tag_write_set),
    .drain_request(drain_request),
    .drain_urgent(drain_urgent),
    .drain_address(drain_address),
    .drain_way(drain_way),
    .drain_data(drain_data),
    .drain_set_dirty(drain_set_dirty),
    .drain_line(drain_line),
    .drain_index(drain_index),
    .drain_grant(drain_grant),
    .drain_tag_write(drain_tag_write),
    .drain_tag_set(drain_tag_set),
    .drain_tag_way(drain_tag_way),
    .drain_tag_ppn(drain_tag_ppn),
    .drain_done_valid(res_drain_valid),
    .drain_done_index(res_drain_sq_index),
    .m1_load_valid(sq_m1_valid & sq_m1_load),
    .m1_load_dw(sq_m1_dw_offset),
    .m2_overlap(m2_overlap),
    .drain_block(|pipe_drain_block),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .data_write_data(data_write_data),
    .tag_read_enable(tag_read_enable),
    .tag_read_address(tag_read_address)
  );

  // MICRO-TLB
  assign tlb_ready = tlb_refill_ready & clk_reset_n;

  lsu_tlb u_tlb (
    .clk(clk_g0),
    .rst(clk_rst),
    .test_enable(test_enable),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_vpn),
    .lookup_hit(lookup_hit),
    .lookup_ppn(lookup_ppn),
    .lookup_read_ok(lookup_read_ok),
    .lookup_write_ok(lookup_write_ok),
    .refill_valid(tlb_valid & tlb_ready),
    .refill_invalidate(tlb_invalidate),
    .refill_vpn(tlb_vpn),
    .refill_ppn(tlb_ppn),
    .refill_read_ok(tlb_read_ok),
    .refill_write_ok(tlb_write_ok)
  );

  // TAGS
  lsu_tag_ctrl u_tag_ctrl (
    .clk(clk_g0),
    .rst(clk_rst),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .walk_active(walk_active),
    .walk_done(walk_done),
    .tag_row({tag_read[255:192], tag_read[191:128], tag_read[127:64], tag_read[63:0]}),
    .m1_valid(m1_tag_valid),
    .m1_ppn(m1_ppn),
    .m1_set(m1_set),
    .m1_way_hit(m1_way_hit),
    .m1_hit(m1_hit),
    .m1_state(m1_state),
    .m1_dirty(m1_dirty),
    .engine_row_check(engine_row_check),
    .engine_row_set(engine_row_set),
    .row_valid(row_valid),
    .row_ppn(row_ppn),
    .row_state(row_state),
    .row_dirty(row_dirty),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .fill_touch(fill_touch),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .victim_set(victim_set),
    .victim_lru_way(victim_lru_way),
    .engine_tag_write(engine_tag_write),
    .engine_tag_set(engine_tag_set),
    .engine_tag_way(engine_tag_way),
    .engine_tag_entry(engine_tag_entry),
    .drain_tag_write(drain_tag_write),
    .drain_tag_set(drain_tag_set),
    .drain_tag_way(drain_tag_way),
    .drain_tag_ppn(drain_tag_ppn),
    .tag_write_now(tag_write_now),
    .tag_write_set(tag_write_set),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .tag_write_mask(tag_write_mask),
    .tag_error(tag_error),
    .tag_error_line(tag_error_line)
  );

  // PIPES
  lsu_pipe u_pipe0 (
    .clk(clk_g0),
    .rst(clk_rst),
    .a_advance(a_advance[0]),
    .a_alive(a_alive[0]),
    .a_store(a_store[0]),
    .a_size(a_size[1:0]),
    .a_signed(a_signed[0]),
    .a_lq_id(a_lq_id[4:0]),
    .a_sq_id(a_sq_id[5:0]),
    .a_data(a_data[63:0]),
    .a_va(a_va[47:0]),
    .a_split(a_split[0]),
    .a_second(a_second[0]),
    .a_first_offset(a_first_offset[2:0]),
    .a_cross(a_cross[0]),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .flush_sq_id(flush_seen_sq_id),
    .flush_now_valid(cmt_flush),
    .flush_now_lq_id(cmt_flush_lq_id),
    .flush_now_sq_id(cmt_flush_sq_id),
    .oldest_lq_id(oldest_lq_id),
    .oldest_sq_id(oldest_sq_id),
    .lookup_valid(lookup_valid[0]),
    .lookup_vpn(lookup_vpn[35:0]),
    .lookup_hit(lookup_hit[0]),
    .lookup_ppn(lookup_ppn[27:0]),
    .lookup_read_ok(lookup_read_ok[0]),
    .lookup_write_ok(lookup_write_ok[0]),
    .m1_tag_valid(m1_tag_valid[0]),
    .m1_set(m1_set[5:0]),
    .m1_ppn(m1_ppn[27:0]),
    .m1_way_hit(m1_way_hit[3:0]),
    .m1_hit(m1_hit[0]),
    .m1_state(m1_state[1:0]),
    .m1_dirty(m1_dirty[0]),
    .data_read(data_read),
    .sq_m1_valid(sq_m1_valid[0]),
    .sq_m1_load(sq_m1_load[0]),
    .sq_m1_dw_offset(sq_m1_dw_offset[8:0]),
    .sq_m1_bytes(sq_m1_bytes[7:0]),
    .sq_m1_sq_id(sq_m1_sq_id[5:0]),
    .sq_m2_valid(sq_m2_valid[0]),
    .sq_m2_load(sq_m2_load[0]),
    .sq_m2_ppn(sq_m2_ppn[27:0]),
    .sq_m2_store_commit_ok(sq_m2_store_commit_ok[0]),
    .sq_m2_way(sq_m2_way[1:0]),
    .sq_m2_line_dirty(sq_m2_line_dirty[0]),
    .sq_m2_store_data(sq_m2_store_data[63:0]),
    .sq_m2_cache_data(sq_m2_cache_data[63:0]),
    .sq_m2_forward(sq_m2_forward[0]),
    .sq_m2_partial(sq_m2_partial[0]),
    .lq_load_done(lq_load_done[0]),
    .lq_load_lq_id(lq_load_lq_id[4:0]),
    .lq_load_dw(lq_load_dw[36:0]),
    .lq_load_bytes(lq_load_bytes[7:0]),
    .overlap(pipe_overlap[0]),
    .drain_block(pipe_drain_block[0]),
    .release_block(pipe_release_block[0]),
    .cross_record(cross_record[0]),
    .cross_release(cross_release[0]),
    .cross_lq_id(cross_lq_id[4:0]),
    .cross_dw(cross_dw[36:0]),
    .cross_bytes(cross_bytes[7:0]),
    .lq_store_check(lq_store_check[0]),
    .lq_store_lq_id(lq_store_lq_id[4:0]),
    .lq_store_dw(lq_store_dw[36:0]),
    .lq_store_bytes(lq_store_bytes[7:0]),
    .miss_valid(miss_valid[0]),
    .miss_line(miss_line[33:0]),
    .miss_modified(miss_modified[0]),
    .miss_accept(miss_accept[0]),
    .miss_id(miss_id[0]),
    .miss_oldest(miss_oldest[0]),
    .touch_valid(touch_valid[0]),
    .touch_set(touch_set[5:0]),
    .touch_way(touch_way[1:0]),
    .r_valid(r_valid[0]),
    .r_store(r_store[0]),
    .r_lq_id(r_lq_id[4:0]),
    .r_sq_id(r_sq_id[5:0]),
    .r_status(r_status[2:0]),
    .r_fill_id(r_fill_id[0]),
    .r_forward(r_forward[0]),
    .r_cache_data(r_cache_data[63:0]),
    .r_offset(r_offset[2:0]),
    .r_size(r_size[1:0]),
    .r_signed(r_signed[0]),
    .r_first(r_first[0]),
    .r_second(r_second[0]),
    .r_first_offset(r_first_offset[2:0])
  );

  lsu_pipe u_pipe1 (
    .clk(clk_g0),
    .rst(clk_rst),
    .a_advance(a_advance[1]),
    .a_alive(a_alive[1]),
    .a_store(a_store[1]),
    .a_size(a_size[3:2]),
    .a_signed(a_signed[1]),
    .a_lq_id(a_lq_id[9:5]),
    .a_sq_id(a_sq_id[11:6]),
    .a_data(a_data[127:64]),
    .a_va(a_va[95:48]),
    .a_split(a_split[1]),
    .a_second(a_second[1]),
    .a_first_offset(a_first_offset[5:3]),
    .a_cross(a_cross[1]),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .flush_sq_id(flush_seen_sq_id),
    .flush_now_valid(cmt_flush),
    .flush_now_lq_id(cmt_flush_lq_id),
    .flush_now_sq_id(cmt_flush_sq_id),
    .oldest_lq_id(oldest_lq_id),
    .oldest_sq_id(oldest_sq_id),
    .lookup_valid(lookup_valid[1]),
    .lookup_vpn(lookup_vpn[71:36]),
    .lookup_hit(lookup_hit[1]),
    .lookup_ppn(lookup_ppn[55:28]),
    .lookup_read_ok(lookup_read_ok[1]),
    .lookup_write_ok(lookup_write_ok[1]),
    .m1_tag_valid(m1_tag_valid[1]),
    .m1_set(m1_set[11:6]),
    .m1_ppn(m1_ppn[55:28]),
    .m1_way_hit(m1_way_hit[7:4]),
    .m1_hit(m1_hit[1]),
    .m1_state(m1_state[3:2]),
    .m1_dirty(m1_dirty[1]),
    .data_read(data_read),
    .sq_m1_valid(sq_m1_valid[1]),
    .sq_m1_load(sq_m1_load[1]),
    .sq_m1_dw_offset(sq_m1_dw_offset[17:9]),
    .sq_m1_bytes(sq_m1_bytes[15:8]),
    .sq_m1_sq_id(sq_m1_sq_id[11:6]),
    .sq_m2_valid(sq_m2_valid[1]),
    .sq_m2_load(sq_m2_load[1]),
    .sq_m2_ppn(sq_m2_ppn[55:28]),
    .sq_m2_store_commit_ok(sq_m2_store_commit_ok[1]),
    .sq_m2_way(sq_m2_way[3:2]),
    .sq_m2_line_dirty(sq_m2_line_dirty[1]),
    .sq_m2_store_data(sq_m2_store_data[127:64]),
    .sq_m2_cache_data(sq_m2_cache_data[127:64]),
    .sq_m2_forward(sq_m2_forward[1]),
    .sq_m2_partial(sq_m2_partial[1]),
    .lq_load_done(lq_load_done[1]),
    .lq_load_lq_id(lq_load_lq_id[9:5]),
    .lq_load_dw(lq_load_dw[73:37]),
    .lq_load_bytes(lq_load_bytes[15:8]),
    .overlap(pipe_overlap[1]),
    .drain_block(pipe_drain_block[1]),
    .release_block(pipe_release_block[1]),
    .cross_record(cross_record[1]),
    .cross_release(cross_release[1]),
    .cross_lq_id(cross_lq_id[9:5]),
    .cross_dw(cross_dw[73:37]),
    .cross_bytes(cross_bytes[15:8]),
    .lq_store_check(lq_store_check[1]),
    .lq_store_lq_id(lq_store_lq_id[9:5]),
    .lq_store_dw(lq_store_dw[73:37]),
    .lq_store_bytes(lq_store_bytes[15:8]),
    .miss_valid(miss_valid[1]),
    .miss_line(miss_line[67:34]),
    .miss_modified(miss_modified[1]),
    .miss_accept(miss_accept[1]),
    .miss_id(miss_id[1]),
    .miss_oldest(miss_oldest[1]),
    .touch_valid(touch_valid[1]),
    .touch_set(touch_set[11:6]),
    .touch_way(touch_way[3:2]),
    .r_valid(r_valid[1]),
    .r_store(r_store[1]),
    .r_lq_id(r_lq_id[9:5]),
    .r_sq_id(r_sq_id[11:6]),
    .r_status(r_status[5:3]),
    .r_fill_id(r_fill_id[1]),
    .r_forward(r_forward[1]),
    .r_cache_data(r_cache_data[127:64]),
    .r_offset(r_offset[5:3]),
    .r_size(r_size[3:2]),
    .r_signed(r_signed[1]),
    .r_first(r_first[1]),
    .r_second(r_second[1]),
    .r_first_offset(r_first_offset[5:3])
  );

  assign m2_overlap = |pipe_overlap;

  // STORE QUEUE
  assign commit_ready = cmt_ready;
  assign sq_commit_valid = cmt_valid & cmt_store & {2{commit_ready}};
  assign lq_commit_valid = cmt_valid & ~cmt_store & {2{commit_ready}};

  // OLDEST OPERATION
  // Commits come in program order, so the ids after the last committed load and store name the oldest
  // uncommitted operation. The core starts both at 0 after reset.
  assign last_lq_id = lq_commit_valid[1] ? cmt_lq_id[9:5] : cmt_lq_id[4:0];
  assign last_sq_id = sq_commit_valid[1] ? cmt_sq_id[11:6] : cmt_sq_id[5:0];

  always_ff @(posedge clk_g0) begin
    if (clk_rst) begin
      commit_taken <= 1'b0;
      oldest_lq_id <= 5'd0;
      oldest_sq_id <= 6'd0;
    end else begin
      commit_taken <= |(lq_commit_valid | sq_commit_valid);
      if (|lq_commit_valid) begin
        oldest_lq_id <= last_lq_id + 5'd1;
      end
      if (|sq_commit_valid) begin
        oldest_sq_id <= (last_sq_id[4:0] == 5'(SQ_DEPTH - 1)) ? {~last_sq_id[5], 5'd0} : last_sq_id + 6'd1;
      end
    end
  end

  lsu_stq #(
    .DEPTH(SQ_DEPTH)
  ) u_stq (
    .clk(clk_g0),
    .rst(clk_rst),
    .test_enable(test_enable),
    .m1_valid(sq_m1_valid),
    .m1_load(sq_m1_load),
    .m1_dw_offset(sq_m1_dw_offset),
    .m1_bytes(sq_m1_bytes),
    .m1_sq_id(sq_m1_sq_id),
    .m1_ppn(m1_ppn),
    .m2_valid(sq_m2_valid),
    .m2_load(sq_m2_load),
    .m2_ppn(sq_m2_ppn),
    .m2_store_commit_ok(sq_m2_store_commit_ok),
    .m2_way(sq_m2_way),
    .m2_line_dirty(sq_m2_line_dirty),
    .m2_store_data(sq_m2_store_data),
    .m2_cache_data(sq_m2_cache_data),
    .m2_forward(sq_m2_forward),
    .m2_partial(sq_m2_partial),
    .m3_forward_data(sq_m3_forward_data),
    .commit_valid(sq_commit_valid),
    .commit_sq_id(cmt_sq_id),
    .flush_valid(cmt_flush),
    .flush_sq_id(cmt_flush_sq_id),
    .drain_request(drain_request),
    .drain_urgent(drain_urgent),
    .drain_address(drain_address),
    .drain_way(drain_way),
    .drain_data(drain_data),
    .drain_set_dirty(drain_set_dirty),
    .drain_line(drain_line),
    .drain_index(drain_index),
    .drain_grant(drain_grant),
    .victim_set(victim_set),
    .victim_committed(victim_committed),
    .victim_uncommitted(victim_uncommitted),
    .surrender_valid(surrender_valid),
    .surrender_line(surrender_line),
    .surrender_way(surrender_way),
    .surrender_committed(surrender_committed),
    .surrender_flag(surrender_flag),
    .urgent_line_valid(urgent_line_valid),
    .urgent_set(urgent_set),
    .urgent_way(urgent_way),
    .reissue_valid(reissue_valid),
    .reissue_sq_id(reissue_sq_id),
    .occupied()
  );

  // LOAD QUEUE
  lsu_ldq u_ldq (
    .clk(clk_g0),
    .rst(clk_rst),
    .test_enable(test_enable),
    .m2_load_done(lq_load_done),
    .m2_load_lq_id(lq_load_lq_id),
    .m2_load_dw(lq_load_dw),
    .m2_load_bytes(lq_load_bytes),
    .m2_store_check(lq_store_check),
    .m2_store_lq_id(lq_store_lq_id),
    .m2_store_dw(lq_store_dw),
    .m2_store_bytes(lq_store_bytes),
    .surrender_flag(surrender_flag),
    .surrender_line(surrender_line),
    .commit_valid(lq_commit_valid),
    .commit_lq_id(cmt_lq_id),
    .flush_valid(cmt_flush),
    .flush_lq_id(cmt_flush_lq_id),
    .violation_valid(violation_valid),
    .violation_lq_id(violation_lq_id)
  );

  // FIRST DOUBLEWORD OF TWO-PASS LOADS
  lsu_cross_check u_cross_check (
    .clk(clk_g0),
    .rst(clk_rst),
    .record_valid(cross_record),
    .release_valid(cross_release),
    .record_lq_id(cross_lq_id),
    .record_dw(cross_dw),
    .record_bytes(cross_bytes),
    .store_check(lq_store_check),
    .store_lq_id(lq_store_lq_id),
    .store_dw(lq_store_dw),
    .store_bytes(lq_store_bytes),
    .surrender_flag(surrender_flag),
    .surrender_line(surrender_line),
    .commit_valid(lq_commit_valid),
    .commit_lq_id(cmt_lq_id),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .violation_valid(cross_violation_valid),
    .violation_lq_id(cross_violation_lq_id)
  );

  assign any_violation = violation_valid | cross_violation_valid;

  always_comb begin
    oldest_violation = violation_lq_id;
    if (cross_violation_valid & (~violation_valid | lq_older(cross_violation_lq_id, violation_lq_id))) begin
      oldest_violation = cross_violation_lq_id;
    end
  end

  // RESULTS
  lsu_result u_result0 (
    .clk(clk_g0),
    .rst(clk_rst),
    .r_valid(r_valid[0]),
    .r_store(r_store[0]),
    .r_lq_id(r_lq_id[4:0]),
    .r_sq_id(r_sq_id[5:0]),
    .r_status(r_status[2:0]),
    .r_fill_id(r_fill_id[0]),
    .r_forward(r_forward[0]),
    .r_cache_data(r_cache_data[63:0]),
    .r_offset(r_offset[2:0]),
    .r_size(r_size[1:0]),
    .r_signed(r_signed[0]),
    .r_first(r_first[0]),
    .r_second(r_second[0]),
    .r_first_offset(r_first_offset[2:0]),
    .forward_data(sq_m3_forward_data[63:0]),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .flush_sq_id(flush_seen_sq_id),
    .res_valid(res_valid[0]),
    .res_store(res_store[0]),
    .res_lq_id(res_lq_id[4:0]),
    .res_sq_id(res_sq_id[5:0]),
    .res_status(res_status[2:0]),
    .res_fill_id(res_fill_id[0]),
    .res_data(res_data[63:0])
  );

  lsu_result u_result1 (
    .clk(clk_g0),
    .rst(clk_rst),
    .r_valid(r_valid[1]),
    .r_store(r_store[1]),
    .r_lq_id(r_lq_id[9:5]),
    .r_sq_id(r_sq_id[11:6]),
    .r_status(r_status[5:3]),
    .r_fill_id(r_fill_id[1]),
    .r_forward(r_forward[1]),
    .r_cache_data(r_cache_data[127:64]),
    .r_offset(r_offset[5:3]),
    .r_size(r_size[3:2]),
    .r_signed(r_signed[1]),
    .r_first(r_first[1]),
    .r_second(r_second[1]),
    .r_first_offset(r_first_offset[5:3]),
    .forward_data(sq_m3_forward_data[127:64]),
    .flush_valid(flush_seen),
    .flush_lq_id(flush_seen_lq_id),
    .flush_sq_id(flush_seen_sq_id),
    .res_valid(res_valid[1]),
    .res_store(res_store[1]),
    .res_lq_id(res_lq_id[9:5]),
    .res_sq_id(res_sq_id[11:6]),
    .res_status(res_status[5:3]),
    .res_fill_id(res_fill_id[1]),
    .res_data(res_data[127:64])
  );

  // ORDERING FLAGS AND READY REGISTERS
  always_ff @(posedge clk_g0) begin
    if (clk_rst) begin
      res_violation <= 1'b0;
      res_reissue <= 1'b0;
      cmt_ready_q <= 1'b0;
      tlb_refill_ready <= 1'b0;
    end else begin
      res_violation <= any_violation;
      res_reissue <= reissue_valid;
      cmt_ready_q <= ~commit_hold;
      tlb_refill_ready <= ~bist_running;
    end
  end

  always_ff @(posedge clk_g0) begin
    res_violation_lq_id <= oldest_violation & {5{any_violation}};
    res_reissue_sq_id <= reissue_sq_id & {6{reissue_valid}};
  end

  assign cmt_ready = cmt_ready_q & clk_reset_n;

  // MISSES, FILLS, EVICTIONS, PROBES
  lsu_miss_ctrl u_miss_ctrl (
    .clk(clk_g0),
    .rst(clk_rst),
    .hold(hold),
    .l2_toggle(l2_toggle),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_modified(miss_modified),
    .miss_accept(miss_accept),
    .miss_id(miss_id),
    .miss_oldest(miss_oldest),
    .commit_taken(commit_taken),
    .engine_macro(engine_macro),
    .engine_write(engine_write),
    .engine_way(engine_way),
    .engine_address(engine_address),
    .engine_write_data(engine_write_data),
    .engine_tag_read(engine_tag_read),
    .engine_tag_read_set(engine_tag_read_set),
    .data_read(data_read),
    .engine_tag_write(engine_tag_write),
    .engine_tag_set(engine_tag_set),
    .engine_tag_way(engine_tag_way),
    .engine_tag_entry(engine_tag_entry),
    .engine_row_check(engine_row_check),
    .engine_row_set(engine_row_set),
    .row_valid(row_valid),
    .row_ppn(row_ppn),
    .row_state(row_state),
    .row_dirty(row_dirty),
    .fill_touch(fill_touch),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .victim_set(victim_set),
    .victim_committed(victim_committed),
    .victim_uncommitted(victim_uncommitted),
    .victim_lru_way(victim_lru_way),
    .surrender_valid(surrender_valid),
    .surrender_line(surrender_line),
    .surrender_way(surrender_way),
    .surrender_committed(surrender_committed),
    .surrender_flag(surrender_flag),
    .urgent_line_valid(urgent_line_valid),
    .urgent_set(urgent_set),
    .urgent_way(urgent_way),
    .committed_stores(drain_request),
    .commit_hold(commit_hold),
    .maint_start(maint_start),
    .maint_op(maint_op),
    .maint_busy(maint_busy),
    .maint_block(maint_block),
    .pipes_idle(issue_idle),
    .release_block(|pipe_release_block),
    .tag_port_busy(drain_tag_write),
    .tag_write_now(tag_write_now),
    .bist_request(bist_request),
    .bist_start(bist_start),
    .bist_waiting(bist_waiting),
    .cmd_valid(cmd_valid),
    .cmd_entry(cmd_entry),
    .cmd_writeback(cmd_writeback),
    .cmd_read(cmd_read),
    .cmd_read_modified(cmd_read_modified),
    .cmd_read_line(cmd_read_line),
    .cmd_writeback_line(cmd_writeback_line),
    .release_valid(release_valid),
    .read_hold(read_hold),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_target(buffer_write_target),
    .buffer_write_beat(buffer_write_beat),
    .buffer_write_data(buffer_write_data),
    .probe_answer_valid(probe_answer_valid),
    .probe_answer_data(probe_answer_data),
    .fill_received(fill_received),
    .fill_modified(fill_modified),
    .writeback_acked(writeback_acked),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .line_buffer(line_buffer),
    .fill_done(res_fill_done),
    .fill_done_id(res_fill_done_id)
  );

  // L2 CHANNELS
  lsu_l2_if u_l2_if (
    .clk_l2(clk_l2_g0),
    .rst(l2_rst),
    .test_enable(test_enable),
    .block(hold),
    .l2_toggle(l2_toggle),
    .req_valid(l2_req_valid_q),
    .req_ready(l2_req_ready),
    .req_type(l2_req_type),
    .req_id(l2_req_id),
    .req_addr(l2_req_addr),
    .req_last(l2_req_last),
    .req_data(l2_req_data),
    .rsp_valid(l2_rsp_valid),
    .rsp_ready(l2_rsp_ready_q),
    .rsp_type(l2_rsp_type),
    .rsp_id(l2_rsp_id),
    .rsp_addr(l2_rsp_addr),
    .rsp_last(l2_rsp_last),
    .rsp_data(l2_rsp_data),
    .cmd_valid(cmd_valid),
    .cmd_entry(cmd_entry),
    .cmd_writeback(cmd_writeback),
    .cmd_read(cmd_read),
    .cmd_read_modified(cmd_read_modified),
    .cmd_read_line(cmd_read_line),
    .cmd_writeback_line(cmd_writeback_line),
    .release_valid(release_valid),
    .read_hold(read_hold),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_target(buffer_write_target),
    .buffer_write_beat(buffer_write_beat),
    .buffer_write_data(buffer_write_data),
    .probe_answer_valid(probe_answer_valid),
    .probe_answer_data(probe_answer_data),
    .fill_received(fill_received),
    .fill_modified(fill_modified),
    .writeback_acked(writeback_acked),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .line_buffer(line_buffer)
  );

  assign l2_req_valid = l2_req_valid_q & l2_reset_n;
  assign l2_rsp_ready = l2_rsp_ready_q & l2_reset_n;

endmodule
