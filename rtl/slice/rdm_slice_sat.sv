// Saturating LLR add

module rdm_slice_sat
  import rdm_pkg::*;
(
  input  logic [LLR_W-1:0] stored,
  input  logic [LLR_W-1:0] addend,
  output logic [LLR_W-1:0] sum
);

  // Clamp range of the combined soft bit
  localparam logic signed [LLR_W:0] SAT_MAX = 9'sd127;
  localparam logic signed [LLR_W:0] SAT_MIN = -9'sd128;

  logic signed [LLR_W:0] full_sum;

  assign full_sum = $signed({stored[LLR_W-1], stored}) + $signed({addend[LLR_W-1], addend});

  // Clamp
  always_comb begin
    if (full_sum > SAT_MAX)
      sum = SAT_MAX[LLR_W-1:0];
    else if (full_sum < SAT_MIN)
      sum = SAT_MIN[LLR_W-1:0];
    else
      sum = full_sum[LLR_W-1:0];
  end

endmodule
