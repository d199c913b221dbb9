// Demapper and descriptor port registers with credit-based readies

module rdm_top_ingress
  import rdm_pkg::*;
#(
  parameter int DESC_W = 67
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  port_rst_n,
  input  logic                  hold,
  input  logic                  open,
  input  logic                  enable,

  input  logic                  llr_valid,
  output logic                  llr_ready,
  input  logic [LLR_BEAT_W-1:0] llr_data,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_W-1:0]     desc_fields,

  output logic                  front_llr_valid,
  output logic [LLR_BEAT_W-1:0] front_llr_data,
  input  logic                  front_llr_credit,
  output logic                  front_desc_valid,
  output logic [DESC_W-1:0]     front_desc_fields,
  input  logic                  front_desc_credit
);

  localparam int LLR_CREDIT_W  = $clog2(LLR_FIFO_DEPTH + 1);
  localparam int DESC_CREDIT_W = $clog2(DESC_FIFO_DEPTH + 1);

  // Demapper beats
  logic                    llr_accept;
  logic [LLR_CREDIT_W-1:0] llr_credit;
  logic                    llr_return;
  logic [LLR_CREDIT_W:0]   llr_credit_sum;

  assign llr_accept     = llr_valid && llr_ready;
  assign llr_credit_sum = {1'b0, llr_credit} + (LLR_CREDIT_W+1)'(llr_return);

  always_ff @(posedge clk) begin
    if (hold) begin
      llr_credit <= LLR_CREDIT_W'(LLR_FIFO_DEPTH);
      llr_return <= 1'b0;
    end else begin
      llr_credit <= LLR_CREDIT_W'(llr_credit_sum - (LLR_CREDIT_W+1)'(llr_accept));
      llr_return <= front_llr_credit;
    end
  end

  // Raise ready only if a beat taken now still leaves a credit for the next
  always_ff @(posedge clk) begin
    if (!port_rst_n || !open)
      llr_ready <= 1'b0;
    else if (llr_accept)
      llr_ready <= llr_credit_sum >= (LLR_CREDIT_W+1)'(2);
    else
      llr_ready <= llr_credit_sum != '0;
  end

  always_ff @(posedge clk) begin
    front_llr_valid <= llr_accept && port_rst_n;
  end

  rdm_top_gated_reg #(
    .WIDTH (LLR_BEAT_W)
  ) u_llr_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (llr_accept),
    .d       (llr_data),
    .q       (front_llr_data)
  );

  // Descriptors
  logic                     desc_accept;
  logic [DESC_CREDIT_W-1:0] desc_credit;
  logic                     desc_return;
  logic [DESC_CREDIT_W:0]   desc_credit_sum;

  assign desc_accept     = desc_valid && desc_ready;
  assign desc_credit_sum = {1'b0, desc_credit} + (DESC_CREDIT_W+1)'(desc_return);

  always_ff @(posedge clk) begin
    if (hold) begin
      desc_credit <= DESC_CREDIT_W'(DESC_FIFO_DEPTH);
      desc_return <= 1'b0;
    end else begin
      desc_credit <= DESC_CREDIT_W'(desc_credit_sum - (DESC_CREDIT_W+1)'(desc_accept));
      desc_return <= front_desc_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !open || !enable)
      desc_ready <= 1'b0;
    else if (desc_accept)
      desc_ready <= desc_credit_sum >= (DESC_CREDIT_W+1)'(2);
    else
      desc_ready <= desc_credit_sum != '0;
  end

  always_ff @(posedge clk) begin
    front_desc_valid <= desc_accept && port_rst_n;
  end

  rdm_top_gated_reg #(
    .WIDTH (DESC_W)
  ) u_desc_fields (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (desc_accept),
    .d       (desc_fields),
    .q       (front_desc_fields)
  );

endmodule
