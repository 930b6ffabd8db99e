// M3 of one pipe: forwarding mux, alignment, extension and the result registers.
module lsu_result
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // FROM M2
  input  logic         r_valid,
  input  logic         r_store,
  input  logic [4:0]   r_lq_id,
  input  logic [5:0]   r_sq_id,
  input  logic [2:0]   r_status,
  input  logic         r_fill_id,
  input  logic         r_forward,
  input  logic [63:0]  r_cache_data,
  input  logic [2:0]   r_offset,
  input  logic [1:0]   r_size,
  input  logic         r_signed,
  input  logic         r_first,
  input  logic         r_second,
  input  logic [2:0]   r_first_offset,

  // M3 FORWARD DATA FROM THE STORE QUEUE
  input  logic [63:0]  forward_data,

  // FLUSH, registered: a result in the cycle after a flush may belong to a killed operation
  input  logic         flush_valid,
  input  logic [4:0]   flush_lq_id,
  input  logic [5:0]   flush_sq_id,

  // RESULT PORT
  output logic         res_valid,
  output logic         res_store,
  output logic [4:0]   res_lq_id,
  output logic [5:0]   res_sq_id,
  output logic [2:0]   res_status,
  output logic         res_fill_id,
  output logic [63:0]  res_data
);

  logic         m3_valid;
  logic         m3_store;
  logic [4:0]   m3_lq_id;
  logic [5:0]   m3_sq_id;
  logic [2:0]   m3_status;
  logic         m3_fill_id;
  logic         m3_forward;
  logic [63:0]  m3_cache_data;
  logic [2:0]   m3_offset;
  logic [1:0]   m3_size;
  logic         m3_signed;
  logic         m3_first;
  logic         m3_second;
  logic [2:0]   m3_first_offset;
  logic         m3_kill;
  logic [63:0]  m3_dw;
  logic [63:0]  m3_shifted;
  logic [63:0]  m3_joined;
  logic [63:0]  m3_extended;
  logic [2:0]   m3_final_status;
  logic         m3_final_fill_id;
  logic [63:0]  first_data;         // first pass of a crossing load, already aligned
  logic [2:0]   first_status;
  logic         first_fill_id;

  // M2 TO M3
  always_ff @(posedge clk) begin
    if (rst) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    m3_store <= r_store;
    m3_lq_id <= r_lq_id;
    m3_sq_id <= r_sq_id;
    m3_status <= r_status;
    m3_fill_id <= r_fill_id;
    m3_forward <= r_forward;
    m3_cache_data <= r_cache_data;
    m3_offset <= r_offset;
    m3_size <= r_size;
    m3_signed <= r_signed;
    m3_first <= r_first;
    m3_second <= r_second;
    m3_first_offset <= r_first_offset;
  end

  // M3 FLUSH
  always_comb begin
    if (m3_store) begin
      m3_kill = flush_valid & ~sq_older(m3_sq_id, flush_sq_id);
    end else begin
      m3_kill = flush_valid & ~lq_older(m3_lq_id, flush_lq_id);
    end
  end

  // FORWARD AND ALIGN
  assign m3_dw = m3_forward ? forward_data : m3_cache_data;
  assign m3_shifted = m3_dw >> {m3_offset, 3'b000};

  // JOIN THE TWO PASSES
  always_comb begin
    m3_joined = m3_shifted;
    m3_final_status = m3_status;
    m3_final_fill_id = m3_fill_id;
    if (m3_second) begin
      m3_joined = first_data | (m3_dw << {~m3_first_offset + 3'd1, 3'b000});
      if (first_status != STATUS_DONE) begin
        m3_final_status = first_status;
        m3_final_fill_id = first_fill_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid & m3_first) begin
      first_data <= m3_shifted;
      first_status <= m3_status;
      first_fill_id <= m3_fill_id;
    end
  end

  // EXTEND
  always_comb begin
    case (m3_size)
      2'd0: m3_extended = {{56{m3_signed & m3_joined[7]}}, m3_joined[7:0]};
      2'd1: m3_extended = {{48{m3_signed & m3_joined[15]}}, m3_joined[15:0]};
      2'd2: m3_extended = {{32{m3_signed & m3_joined[31]}}, m3_joined[31:0]};
      default: m3_extended = m3_joined;
    endcase
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= m3_valid & ~m3_kill & ~m3_first;
    end
  end

  // Fields are zero without a result, so no output is unknown after reset.
  always_ff @(posedge clk) begin
    if (~m3_valid | m3_first) begin
      res_store <= 1'b0;
      res_lq_id <= 5'd0;
      res_sq_id <= 6'd0;
      res_status <= STATUS_DONE;
      res_fill_id <= 1'b0;
    end else begin
      res_store <= m3_store;
      res_lq_id <= m3_lq_id;
      res_sq_id <= m3_sq_id;
      res_status <= m3_final_status;
      res_fill_id <= m3_final_fill_id;
    end
    if (~m3_valid | m3_store | (m3_final_status != STATUS_DONE)) begin
      res_data <= 64'd0;
    end else begin
      res_data <= m3_extended;
    end
  end

endmodule
