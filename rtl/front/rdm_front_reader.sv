// Combine-stream reader

module rdm_front_reader
  import rdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   grant,
  input  logic [1:0][E_W-1:0]    par_e,

  output logic                   rd_req,
  output logic                   rd_buf,
  output logic                   rd_half,
  output logic [7:0]             rd_addr,

  output logic                   free_valid,
  output logic                   free_buf,

  input  logic [1:0][3:0][63:0]  cap_data,
  output logic                   beat_valid,
  output logic [QUAD_W-1:0]      beat_data,

  output logic                   busy
);

  logic                 rst_q;
  logic                 buf_q;
  logic [BEATS_W-1:0]   beat_q;
  logic                 free_valid_q;
  logic                 free_buf_q;

  logic [2:0]           valid_q;
  logic [2:0]           buf_pipe_q;
  logic [5:0]           lanes_q;
  logic [31:0]          mask_q;
  logic [31:0]          mask_late_q;
  logic                 out_valid_q;
  logic [QUAD_W-1:0]    out_data_q;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Step through the current buffer
  logic [BEATS_W-1:0] beats;
  logic               last;
  logic [5:0]         lanes;

  always_comb begin
    beats = BEATS_W'((16'(par_e[buf_q]) + 16'd31) >> 5);
    last  = beat_q == beats - BEATS_W'(1);
    if (last && par_e[buf_q][4:0] != 5'd0) begin
      lanes = {1'b0, par_e[buf_q][4:0]};
    end else begin
      lanes = 6'd32;
    end
  end

  assign rd_req  = grant;
  assign rd_buf  = buf_q;
  assign rd_half = beat_q[0];
  assign rd_addr = beat_q[8:1];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      buf_q        <= 1'b0;
      beat_q       <= '0;
      free_valid_q <= 1'b0;
      free_buf_q   <= 1'b0;
    end else begin
      free_valid_q <= grant && last;
      free_buf_q   <= buf_q;
      if (grant) begin
        if (last) begin
          beat_q <= '0;
          buf_q  <= !buf_q;
        end else begin
          beat_q <= beat_q + BEATS_W'(1);
        end
      end
    end
  end

  assign free_valid = free_valid_q;
  assign free_buf   = free_buf_q;

  // Track each read to the capture registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], grant};
    end
    buf_pipe_q <= {buf_pipe_q[1:0], buf_q};
    lanes_q    <= lanes;
    for (int i = 0; i < 32; i++) begin
      mask_q[i] <= 6'(i) < lanes_q;
    end
    mask_late_q <= mask_q;
  end

  // Select the buffer and clear lanes beyond E
  logic [QUAD_W-1:0] selected;
  logic              out_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      selected[64*i +: 64] = cap_data[buf_pipe_q[2]][i];
    end
    for (int i = 0; i < 32; i++) begin
      if (!mask_late_q[i]) begin
        selected[LLR_W*i +: LLR_W] = '0;
      end
    end
  end

  rdm_icg u_out_icg (
    .clk     (clk),
    .en      (valid_q[2]),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q[2];
    end
  end

  assign beat_valid = out_valid_q;
  assign beat_data  = out_data_q;

  assign busy = valid_q != '0 || out_valid_q || free_valid_q;

endmodule
