// Demapper stream driver

`timescale 1ns / 1ps

module rdm_tb_demapper
  import rdm_ref_pkg::*;
  import rdm_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,
  input  int            core_high_edges,
  input  logic          core_reset_acted,
  output logic          llr_valid,
  input  logic          llr_ready,
  output logic [127:0]  llr_data
);

  bit active;

  assign active = core_reset_acted && rst_n && core_high_edges >= RST_RELEASE + 1;

  initial begin
    llr_valid = 0;
    llr_data  = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin

      // Drop the beat on offer, since the new stream starts after the reset
      llr_valid <= 0;
      llr_offered = 0;
    end else begin

      // Hand the accepted beat to the cutter
      if (active && llr_valid && llr_ready === 1'b1) begin
        cutter.push_beat(llr_data);
        llr_accept_cycle.push_back(cycle);
        last_progress_cycle = cycle;
        llr_valid <= 0;
        llr_offered = 0;
      end

      // Offer the next beat and hold it until it is taken
      if (!(llr_valid && !(active && llr_ready === 1'b1))) begin
        if (llr_tx.size() > 0 && chance(llr_valid_pct)) begin
          llr_valid <= 1;
          llr_data  <= llr_tx.pop_front();
          llr_offered = 1;
        end
      end
    end
  end

endmodule
