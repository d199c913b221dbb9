// Decoder output chain, port registers and credit inputs

module rdm_top_dec_port
  import rdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  port_rst_n,
  input  logic                  hold,
  input  logic                  check_off,

  // Slice outputs, zero unless valid
  input  logic [NUM_SLICES-1:0] slice_dec_valid,
  input  logic [NUM_SLICES-1:0] slice_dec_first,
  input  logic [NUM_SLICES-1:0] slice_dec_last,
  input  logic [QUAD_W-1:0]     slice_dec_data [NUM_SLICES],

  // Decoder port
  output logic                  dec_valid,
  output logic [QUAD_W-1:0]     dec_data,
  output logic                  dec_first,
  output logic                  dec_last,
  output logic                  dec_sync,
  input  logic                  dec_credit_valid,
  input  logic [CREDIT_W-1:0]   dec_credit_count,
  input  logic                  dec_credit_init,

  // Credit events toward the drain scheduler
  output logic                  credit_set,
  output logic                  credit_add,
  output logic [CREDIT_W-1:0]   credit_value,

  output logic                  block_out
);

  localparam int BEAT_W = QUAD_W + 2;

  // OR chain running west from slice 3 to slice 0
  logic              chain_valid [NUM_SLICES+1];
  logic [BEAT_W-1:0] chain_data [NUM_SLICES+1];

  assign chain_valid[NUM_SLICES] = 1'b0;
  assign chain_data[NUM_SLICES]  = '0;

  for (genvar s = NUM_SLICES - 1; s >= 0; s--) begin : g_chain
    rdm_top_or_stage #(
      .WIDTH (BEAT_W)
    ) u_stage (
      .clk       (clk),
      .scan_en   (scan_en),
      .hold      (hold),
      .check_off (check_off),
      .up_valid  (chain_valid[s+1]),
      .up_data   (chain_data[s+1]),
      .tap_valid (slice_dec_valid[s]),
      .tap_data  ({slice_dec_first[s], slice_dec_last[s], slice_dec_data[s]}),
      .valid     (chain_valid[s]),
      .data      (chain_data[s])
    );
  end

  // Port registers
  always_ff @(posedge clk) begin
    dec_valid <= port_rst_n && !hold && chain_valid[0];
  end

  rdm_top_gated_reg #(
    .WIDTH (BEAT_W)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (chain_valid[0] || dec_valid || hold || !port_rst_n),
    .d       ((hold || !port_rst_n) ? '0 : chain_data[0]),
    .q       ({dec_first, dec_last, dec_data})
  );

  always_ff @(posedge clk) begin
    if (hold)
      block_out <= 1'b0;
    else
      block_out <= dec_valid && dec_last;
  end

  // Credit: the first advertisement after a reset sets the count, and a
  // cycle with dec_credit_init after it is ignored
  logic init_seen;
  logic return_seen;

  assign init_seen   = dec_credit_valid && dec_credit_init && dec_sync && !hold;
  assign return_seen = dec_credit_valid && !dec_credit_init && !dec_sync && !hold;

  always_ff @(posedge clk) begin
    dec_sync <= !port_rst_n || hold || (dec_sync && !init_seen);
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      credit_set <= 1'b0;
      credit_add <= 1'b0;
    end else begin
      credit_set <= init_seen;
      credit_add <= return_seen;
    end
    credit_value <= dec_credit_count;
  end

endmodule
