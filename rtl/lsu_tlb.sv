// Micro-TLB with sixteen fully associative entries and two lookup ports.
module lsu_tlb (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic [1:0]       lookup_valid,
  input  logic [2*36-1:0]  lookup_vpn,
  output logic [1:0]       lookup_hit,
  output logic [2*28-1:0]  lookup_ppn,
  output logic [1:0]       lookup_read_ok,
  output logic [1:0]       lookup_write_ok,

  input  logic             refill_valid,
  input  logic             refill_invalidate,
  input  logic [35:0]      refill_vpn,
  input  logic [27:0]      refill_ppn,
  input  logic             refill_read_ok,
  input  logic             refill_write_ok
);

  localparam int ENTRIES = 16;

  // ENTRY STATE
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][35:0]  entry_vpn;
  logic [ENTRIES-1:0][27:0]  entry_ppn;
  logic [ENTRIES-1:0]        entry_read_ok;
  logic [ENTRIES-1:0]        entry_write_ok;
  logic [3:0]                replace_pointer;

  // LOOKUP
  logic [1:0][35:0]          lookup_vpn_pipe;
  logic [1:0][27:0]          lookup_ppn_pipe;

  assign lookup_vpn_pipe = lookup_vpn;
  assign lookup_ppn      = lookup_ppn_pipe;

  for (genvar p = 0; p < 2; p++) begin : g_lookup
    logic [ENTRIES-1:0] match;
    logic [27:0]        ppn_hit;
    logic               read_ok_hit;
    logic               write_ok_hit;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_match
      assign match[i] = entry_valid[i] & (entry_vpn[i] == lookup_vpn_pipe[p]);
    end

    assign lookup_hit[p] = lookup_valid[p] & (match != '0);

    always_comb begin
      ppn_hit      = '0;
      read_ok_hit  = 1'b0;
      write_ok_hit = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        ppn_hit      = ppn_hit | ({28{match[i]}} & entry_ppn[i]);
        read_ok_hit  = read_ok_hit | (match[i] & entry_read_ok[i]);
        write_ok_hit = write_ok_hit | (match[i] & entry_write_ok[i]);
      end
    end

    assign lookup_ppn_pipe[p] = ppn_hit;
    assign lookup_read_ok[p]  = read_ok_hit;
    assign lookup_write_ok[p] = write_ok_hit;
  end

  // REFILL REGISTER
  // The refill port arrives late in the cycle, so the request is registered before the VPN compare.
  // A refill becomes visible to lookups two cycles after it is taken.
  logic                      request_valid;
  logic                      request_invalidate;
  logic [35:0]               request_vpn;
  logic [27:0]               request_ppn;
  logic                      request_read_ok;
  logic                      request_write_ok;

  always_ff @(posedge clk) begin
    request_invalidate <= refill_invalidate;
    request_vpn        <= refill_vpn;
    request_ppn        <= refill_ppn;
    request_read_ok    <= refill_read_ok;
    request_write_ok   <= refill_write_ok;
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= refill_valid;
    end
  end

  // REFILL TARGET
  // A VPN already present is overwritten in place so that no two entries can hit together.
  logic [ENTRIES-1:0]        refill_match;
  logic                      refill_present;
  logic [ENTRIES-1:0]        refill_target;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_refill
    assign refill_match[i] = entry_valid[i] & (entry_vpn[i] == request_vpn);
  end

  assign refill_present = refill_match != '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_target
    assign refill_target[i] = refill_present ? refill_match[i] : (replace_pointer == i);
  end

  // ENTRY BANK
  logic gate_enable;
  logic bank_clk;

  assign gate_enable = request_valid | rst;

  lsu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      entry_valid     <= '0;
      replace_pointer <= '0;
    end else if (request_valid & request_invalidate) begin
      entry_valid <= '0;
    end else if (request_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (refill_target[i]) begin
          entry_valid[i]    <= 1'b1;
          entry_vpn[i]      <= request_vpn;
          entry_ppn[i]      <= request_ppn;
          entry_read_ok[i]  <= request_read_ok;
          entry_write_ok[i] <= request_write_ok;
        end
      end
      if (~refill_present) begin
        replace_pointer <= replace_pointer + 4'd1;
      end
    end
  end

endmodule
