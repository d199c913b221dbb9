// Core reset and its distribution

module rdm_top_reset
  import rdm_pkg::*;
#(
  parameter int UNITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  front_rst_n,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic [UNITS-1:0]      port_rst_n,
  output logic [UNITS-1:0]      unit_hold,
  output logic [UNITS-1:0]      unit_open
);

  localparam int HOLD_STAGES  = 5;
  localparam int SLICE_STAGES = NUM_SLICES;

  logic       rst_q;
  logic [3:0] release_count;
  logic       hold_source;

  // Register the reset and count the edges after its release
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    if (!rst_n)
      release_count <= '0;
    else if (release_count != 4'(RST_RELEASE))
      release_count <= release_count + 4'd1;
  end

  // Release the source early by the depth of the hold pipes, so that every
  // unit leaves its hold at the edge RST_RELEASE cycles after the release.
  always_ff @(posedge clk) begin
    hold_source <= !rst_n || (release_count < 4'(RST_RELEASE - HOLD_STAGES));
  end

  // Second reset register of each unit's port registers
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++)
      port_rst_n[u] <= rst_q;
  end

  // Hold pipes, one per unit
  logic [HOLD_STAGES-1:0] hold_stage [UNITS];

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      hold_stage[u][0] <= hold_source;
      for (int i = 1; i < HOLD_STAGES; i++)
        hold_stage[u][i] <= hold_stage[u][i-1];
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_hold[u] = hold_stage[u][HOLD_STAGES-1];
      unit_open[u] = !hold_stage[u][HOLD_STAGES-2];
    end
  end

  // Partition resets, one register per tap along the spine
  logic                    front_stage;
  logic [SLICE_STAGES-1:0] slice_stage;

  always_ff @(posedge clk) begin
    front_stage <= rst_q;
    slice_stage[0] <= front_stage;
    for (int i = 1; i < SLICE_STAGES; i++)
      slice_stage[i] <= slice_stage[i-1];
  end

  assign front_rst_n = front_stage;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++)
      slice_rst_n[s] = slice_stage[s];
  end

endmodule
