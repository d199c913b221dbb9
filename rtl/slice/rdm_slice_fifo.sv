// Combine FIFO

module rdm_slice_fifo
  import rdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      wr_valid,
  input  logic                      wr_head,
  input  logic [QUAD_W-1:0]         wr_data,
  input  logic [CMB_FIFO_DEPTH-1:0] rd_sel,
  input  logic [CMB_FIFO_DEPTH-1:0] pop,
  output logic [CMB_FIFO_DEPTH-1:0] full,
  output logic [CMB_FIFO_DEPTH-1:0] head,
  output logic [QUAD_W-1:0]         rd_data
);

  localparam int DEPTH = CMB_FIFO_DEPTH;

  logic [DEPTH-1:0]  wr_ptr;
  logic [DEPTH-1:0]  wr_en;
  logic [QUAD_W-1:0] term [DEPTH];

  // Advance the one-hot write pointer
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_ptr <= DEPTH'(1);
    else if (wr_valid)
      wr_ptr <= {wr_ptr[DEPTH-2:0], wr_ptr[DEPTH-1]};
  end

  assign wr_en = wr_valid ? wr_ptr : '0;

  // Track occupied entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      full <= '0;
    else
      full <= (full | wr_en) & ~pop;
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              gclk;
    logic              head_q;
    logic [QUAD_W-1:0] data_q;

    rdm_icg u_icg (
      .clk     (clk),
      .en      (wr_en[i]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      head_q <= wr_head;
      data_q <= wr_data;
    end

    assign head[i] = head_q;
    assign term[i] = data_q & {QUAD_W{rd_sel[i]}};
  end

  // Read the selected entry
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++)
      rd_data = rd_data | term[i];
  end

endmodule
