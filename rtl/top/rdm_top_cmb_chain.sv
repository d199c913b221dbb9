// Combine stream taps along the spine

module rdm_top_cmb_chain
  import rdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  hold,

  input  logic [NUM_SLICES-1:0] merge_valid,
  input  logic                  merge_head,
  input  logic [QUAD_W-1:0]     merge_data,

  output logic [NUM_SLICES-1:0] slice_cmb_valid,
  output logic [NUM_SLICES-1:0] slice_cmb_head,
  output logic [QUAD_W-1:0]     slice_cmb_data [NUM_SLICES]
);

  logic [NUM_SLICES-1:0] tap_valid [NUM_SLICES];
  logic                  tap_head [NUM_SLICES];
  logic [QUAD_W-1:0]     tap_data [NUM_SLICES];

  // One register per slice tap; each keeps only the valids of its own and later slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_tap
    logic [NUM_SLICES-1:0] in_valid;
    logic                  in_head;
    logic [QUAD_W-1:0]     in_data;
    logic [NUM_SLICES-1:0] keep;

    if (s == 0) begin : g_first
      assign in_valid = merge_valid;
      assign in_head  = merge_head;
      assign in_data  = merge_data;
    end else begin : g_next
      assign in_valid = tap_valid[s-1];
      assign in_head  = tap_head[s-1];
      assign in_data  = tap_data[s-1];
    end

    assign keep = ~((NUM_SLICES)'((1 << s) - 1));

    always_ff @(posedge clk) begin
      if (hold) begin
        tap_valid[s] <= '0;
        tap_head[s]  <= 1'b0;
      end else begin
        tap_valid[s] <= in_valid & keep;
        tap_head[s]  <= in_head;
      end
    end

    rdm_top_gated_reg #(
      .WIDTH (QUAD_W)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .en      ((in_valid & keep) != '0),
      .d       (in_data),
      .q       (tap_data[s])
    );

    assign slice_cmb_valid[s] = tap_valid[s][s];
    assign slice_cmb_head[s]  = tap_head[s];
    assign slice_cmb_data[s]  = tap_data[s];
  end

endmodule
