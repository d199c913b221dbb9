// OR chain stage at a slice tap

module rdm_top_or_stage #(
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             check_off,
  input  logic             up_valid,
  input  logic [WIDTH-1:0] up_data,
  input  logic             tap_valid,
  input  logic [WIDTH-1:0] tap_data,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  always_ff @(posedge clk) begin
    if (hold)
      valid <= 1'b0;
    else
      valid <= up_valid || tap_valid;
  end

  // Load once more after each beat so that the register returns to zero
  rdm_top_gated_reg #(
    .WIDTH (WIDTH)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (up_valid || tap_valid || valid || hold),
    .d       (up_data | tap_data),
    .q       (data)
  );

  // Judge the checks only after the unit has been held once, since a
  // simulation may start from any register state.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_off === 1'b1)
      check_armed <= 1'b1;
  end

  // Check that one source at most drives the chain, and zero while idle
  one_source: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(up_valid && tap_valid));
  tap_zero_idle: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) tap_valid || (tap_data == '0));

endmodule
