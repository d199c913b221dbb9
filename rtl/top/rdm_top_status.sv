// Counters, error flags and status on the core clock

module rdm_top_status
  import rdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  hold,

  input  logic                  block_in,
  input  logic                  block_out,
  input  logic                  desc_error,
  input  logic [3:0]            desc_cause,
  input  logic                  load_error,

  input  logic                  dec_sync,
  input  logic                  hld_flush,
  input  logic [NUM_SLICES-1:0] slice_busy,
  input  logic                  front_busy,
  input  logic [CREDIT_W-1:0]   credit,

  // Register clock requests, each high for one reg_clk cycle
  input  logic                  clear_counts,
  input  logic [1:0]            error_clear,

  output logic [31:0]           status_word,
  output logic [31:0]           error_word,
  output logic [31:0]           blocks_in,
  output logic [31:0]           blocks_out,
  output logic [31:0]           error_count,
  output logic [31:0]           credit_word
);

  // Apply a W1C in the first clk cycle of its reg_clk cycle only, so that
  // an error in the second cycle is kept.
  logic [1:0] clear_seen;
  logic [1:0] clear_now;

  assign clear_now = error_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (hold)
      clear_seen <= '0;
    else
      clear_seen <= error_clear;
  end

  // Sticky errors; a new error wins over its clear
  logic       error_desc;
  logic       error_load;
  logic [3:0] error_cause;

  always_ff @(posedge clk) begin
    if (hold) begin
      error_desc  <= 1'b0;
      error_load  <= 1'b0;
      error_cause <= '0;
    end else begin
      error_desc <= desc_error || (error_desc && !clear_now[0]);
      error_load <= load_error || (error_load && !clear_now[1]);
      if (desc_error && !error_desc)
        error_cause <= desc_cause;
    end
  end

  // Register the clear on clk beside the counters
  //
  // The path from the register file across the die to the 96 counter flops
  // did not fit in one clk cycle, so the clear takes effect one clk cycle
  // later: in the second clk cycle of its reg_clk cycle and the first of the
  // next.
  logic clear_counts_q;

  always_ff @(posedge clk) begin
    if (hold)
      clear_counts_q <= 1'b0;
    else
      clear_counts_q <= clear_counts;
  end

  // Counters; a clear is applied in two clk cycles
  rdm_top_counter u_blocks_in (
    .clk   (clk),
    .clear (hold || clear_counts_q),
    .count (block_in),
    .value (blocks_in)
  );

  rdm_top_counter u_blocks_out (
    .clk   (clk),
    .clear (hold || clear_counts_q),
    .count (block_out),
    .value (blocks_out)
  );

  rdm_top_counter u_error_count (
    .clk   (clk),
    .clear (hold || clear_counts_q),
    .count (desc_error),
    .value (error_count)
  );

  assign status_word = {23'd0, front_busy, slice_busy, 2'd0, hld_flush, dec_sync};
  assign error_word  = {20'd0, error_cause, 6'd0, error_load, error_desc};
  assign credit_word = {20'd0, credit};

endmodule
