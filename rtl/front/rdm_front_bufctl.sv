// Ping-pong buffer states

module rdm_front_bufctl
  import rdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 alloc_valid,
  input  logic                 alloc_buf,
  input  logic [1:0][E_W-1:0]  par_e,
  input  logic [1:0][3:0]      written,
  input  logic                 free_valid,
  input  logic                 free_buf,

  output logic [1:0]           buf_free,
  output logic                 cmb_rdy,
  output logic                 busy
);

  logic            rst_q;
  logic [1:0]      free_q;
  logic [1:0]      filling_q;
  logic [1:0]      done_q;
  logic [1:0][11:0] count_q;
  logic            rdy_ptr_q;
  logic            rdy_q;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Count the written words
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      free_q    <= 2'b11;
      filling_q <= 2'b00;
      done_q    <= 2'b00;
      count_q   <= '0;
      rdy_ptr_q <= 1'b0;
      rdy_q     <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        logic [11:0] words;
        words = 12'((16'(par_e[x]) + 16'd7) >> 3);
        if (alloc_valid && alloc_buf == 1'(x)) begin
          free_q[x]    <= 1'b0;
          filling_q[x] <= 1'b1;
          count_q[x]   <= '0;
        end else begin
          count_q[x] <= count_q[x] + 12'(written[x]);
          if (filling_q[x] && count_q[x] == words) begin
            filling_q[x] <= 1'b0;
            done_q[x]    <= 1'b1;
          end
          if (free_valid && free_buf == 1'(x)) begin
            free_q[x] <= 1'b1;
          end
        end
      end

      // Announce completed code blocks in header order
      rdy_q <= done_q[rdy_ptr_q];
      if (done_q[rdy_ptr_q]) begin
        done_q[rdy_ptr_q] <= 1'b0;
        rdy_ptr_q         <= !rdy_ptr_q;
      end
    end
  end

  assign buf_free = free_q;
  assign cmb_rdy  = rdy_q;
  assign busy     = free_q != 2'b11;

endmodule
