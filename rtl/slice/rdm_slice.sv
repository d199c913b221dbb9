// Combining slice

module rdm_slice
  import rdm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         cmb_valid,
  input  logic                         cmb_head,
  input  logic [QUAD_W-1:0]            cmb_data,
  output logic                         cmb_credit,

  input  logic                         hld_valid,
  input  logic                         hld_last,
  input  logic [QUAD_W-1:0]            hld_data,

  input  logic                         dec_grant,
  output logic                         dec_valid,
  output logic                         dec_first,
  output logic                         dec_last,
  output logic [QUAD_W-1:0]            dec_data,
  output logic                         hwb_valid,
  output logic                         hwb_first,
  output logic                         hwb_last,
  output logic [QUAD_W-1:0]            hwb_data,

  output logic                         sts_drain_rdy,
  output logic                         sts_done
);

  localparam int OFS_W     = $clog2(LANES);
  localparam int UNIT_W    = NCB_W - OFS_W;
  localparam int UNIT_BITS = LANES * LLR_W;
  localparam int QUAD_IW   = NCB_W - 5;
  localparam int AGES      = 6;
  localparam int DEPTH     = CMB_FIFO_DEPTH;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the reset at the pin, then once more for each unit
  logic rst_pin_n;
  logic rst_port_n;
  logic rst_fifo_n;
  logic rst_ctrl_n;
  logic rst_chunk_n;
  logic rst_align_n;
  logic rst_accum_n;
  logic rst_banks_n;
  logic rst_drain_n;

  always_ff @(posedge clk) begin
    rst_pin_n   <= rst_n;
    rst_port_n  <= rst_pin_n;
    rst_fifo_n  <= rst_pin_n;
    rst_ctrl_n  <= rst_pin_n;
    rst_chunk_n <= rst_pin_n;
    rst_align_n <= rst_pin_n;
    rst_accum_n <= rst_pin_n;
    rst_banks_n <= rst_pin_n;
    rst_drain_n <= rst_pin_n;
  end

  // Input port registers
  logic              cmb_valid_q;
  logic              cmb_head_q;
  logic [QUAD_W-1:0] cmb_data_q;
  logic              hld_valid_q;
  logic              hld_last_q;
  logic [QUAD_W-1:0] hld_data_q;
  logic              dec_grant_q;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cmb_valid_q <= 1'b0;
      hld_valid_q <= 1'b0;
      hld_last_q  <= 1'b0;
      dec_grant_q <= 1'b0;
    end else begin
      cmb_valid_q <= cmb_valid;
      hld_valid_q <= hld_valid;
      hld_last_q  <= hld_last;
      dec_grant_q <= dec_grant;
    end
  end

  always_ff @(posedge clk) begin
    cmb_head_q <= cmb_head;
    cmb_data_q <= cmb_data;
    hld_data_q <= hld_data;
  end

  // Combine FIFO
  logic [DEPTH-1:0]  fifo_full;
  logic [DEPTH-1:0]  fifo_head;
  logic [DEPTH-1:0]  fifo_rd_sel;
  logic [DEPTH-1:0]  fifo_pop;
  logic [QUAD_W-1:0] fifo_data;

  rdm_slice_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_fifo_n),
    .scan_en  (scan_en),
    .wr_valid (cmb_valid_q),
    .wr_head  (cmb_head_q),
    .wr_data  (cmb_data_q),
    .rd_sel   (fifo_rd_sel),
    .pop      (fifo_pop),
    .full     (fifo_full),
    .head     (fifo_head),
    .rd_data  (fifo_data)
  );

  // Sequencer
  cb_hdr_t            hdr;
  logic [QUAD_W-1:0]  beat;
  logic               hdr_read;
  logic               acc_done;
  logic               drain_done;
  logic               setup;
  logic               acc_go;
  logic               acc_active;
  logic               rearm;
  logic               load_valid;
  logic [QUAD_IW-1:0] load_quad;
  logic               clear_valid;
  logic [7:0]         clear_row;
  logic               drain_rdy;
  logic               block_done;

  rdm_slice_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_ctrl_n),
    .scan_en     (scan_en),
    .hdr_read    (hdr_read),
    .hdr_word    (beat[HDR_W-1:0]),
    .hdr         (hdr),
    .hld_valid   (hld_valid_q),
    .hld_last    (hld_last_q),
    .acc_done    (acc_done),
    .drain_done  (drain_done),
    .setup       (setup),
    .acc_go      (acc_go),
    .acc_active  (acc_active),
    .rearm       (rearm),
    .load_valid  (load_valid),
    .load_quad   (load_quad),
    .clear_valid (clear_valid),
    .clear_row   (clear_row),
    .drain_rdy   (drain_rdy),
    .block_done  (block_done)
  );

  // Realigner control and issue
  logic              chunk_credit;
  logic              acc_rd_valid;
  logic [UNIT_W-1:0] acc_rd_unit;
  logic              iss_valid;
  logic [UNIT_W-1:0] iss_unit;
  logic [AGES-1:0]   iss_age;
  logic              iss_span;
  logic [4:0]        iss_offset;
  logic [OFS_W-1:0]  iss_start;
  logic [OFS_W-1:0]  iss_finish;

  rdm_slice_chunk u_chunk (
    .clk         (clk),
    .rst_n       (rst_chunk_n),
    .setup       (setup),
    .acc_go      (acc_go),
    .rearm       (rearm),
    .e_len       (hdr.e_len),
    .cmb_beats   (hdr.cmb_beats),
    .ncb         (hdr.ncb),
    .k0          (hdr.k0),
    .fill_start  (hdr.fill_start),
    .fill_end    (hdr.fill_end),
    .hdr_read    (hdr_read),
    .acc_done    (acc_done),
    .fifo_full   (fifo_full),
    .fifo_head   (fifo_head),
    .fifo_rd_sel (fifo_rd_sel),
    .fifo_pop    (fifo_pop),
    .cmb_credit  (chunk_credit),
    .rd_valid    (acc_rd_valid),
    .rd_unit     (acc_rd_unit),
    .iss_valid   (iss_valid),
    .iss_unit    (iss_unit),
    .iss_age     (iss_age),
    .iss_span    (iss_span),
    .iss_offset  (iss_offset),
    .iss_start   (iss_start),
    .iss_finish  (iss_finish)
  );

  // Realigner data path
  logic [UNIT_BITS-1:0] addend;
  logic [LANES-1:0]     addend_mask;

  rdm_slice_align u_align (
    .clk         (clk),
    .rst_n       (rst_align_n),
    .scan_en     (scan_en),
    .iss_valid   (iss_valid),
    .hdr_read    (hdr_read),
    .iss_span    (iss_span),
    .iss_offset  (iss_offset),
    .iss_start   (iss_start),
    .iss_finish  (iss_finish),
    .fifo_data   (fifo_data),
    .beat        (beat),
    .addend      (addend),
    .addend_mask (addend_mask)
  );

  // Sum stage
  logic [QUAD_W-1:0]    rd_quad;
  logic                 acc_wr_valid;
  logic [UNIT_W-1:0]    acc_wr_unit;
  logic [UNIT_BITS-1:0] acc_wr_data;

  rdm_slice_accum u_accum (
    .clk         (clk),
    .rst_n       (rst_accum_n),
    .scan_en     (scan_en),
    .active      (acc_active),
    .iss_valid   (iss_valid),
    .iss_unit    (iss_unit),
    .iss_age     (iss_age),
    .stored_quad (rd_quad),
    .addend      (addend),
    .addend_mask (addend_mask),
    .wr_valid    (acc_wr_valid),
    .wr_unit     (acc_wr_unit),
    .wr_data     (acc_wr_data)
  );

  // Circular buffer
  logic               drain_rd_valid;
  logic [QUAD_IW-1:0] drain_rd_quad;

  rdm_slice_banks u_banks (
    .clk            (clk),
    .rst_n          (rst_banks_n),
    .scan_en        (scan_en),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_unit    (acc_rd_unit),
    .drain_rd_valid (drain_rd_valid),
    .drain_rd_quad  (drain_rd_quad),
    .acc_wr_valid   (acc_wr_valid),
    .acc_wr_unit    (acc_wr_unit),
    .acc_wr_data    (acc_wr_data),
    .load_valid     (load_valid),
    .load_quad      (load_quad),
    .load_data      (hld_data_q),
    .clear_valid    (clear_valid),
    .clear_row      (clear_row),
    .iss_rmw        (iss_valid & ~|iss_age),
    .iss_unit       (iss_unit),
    .rd_quad        (rd_quad)
  );

  // Drain
  logic              dec_valid_d;
  logic              dec_first_d;
  logic              dec_last_d;
  logic [QUAD_W-1:0] dec_data_d;
  logic              hwb_valid_d;
  logic              hwb_first_d;
  logic              hwb_last_d;
  logic [QUAD_W-1:0] hwb_data_d;

  rdm_slice_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_drain_n),
    .scan_en    (scan_en),
    .setup      (setup),
    .zc2        (hdr.zc2),
    .ncb        (hdr.ncb),
    .fill_start (hdr.fill_start),
    .fill_end   (hdr.fill_end),
    .hld_beats  (hdr.hld_beats),
    .dec_beats  (hdr.dec_beats),
    .grant      (dec_grant_q),
    .rd_valid   (drain_rd_valid),
    .rd_quad    (drain_rd_quad),
    .rd_data    (rd_quad),
    .dec_valid  (dec_valid_d),
    .dec_first  (dec_first_d),
    .dec_last   (dec_last_d),
    .dec_data   (dec_data_d),
    .hwb_valid  (hwb_valid_d),
    .hwb_first  (hwb_first_d),
    .hwb_last   (hwb_last_d),
    .hwb_data   (hwb_data_d),
    .done       (drain_done)
  );

  // Output port registers; data is zero unless valid
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cmb_credit    <= 1'b0;
      dec_valid     <= 1'b0;
      dec_first     <= 1'b0;
      dec_last      <= 1'b0;
      hwb_valid     <= 1'b0;
      hwb_first     <= 1'b0;
      hwb_last      <= 1'b0;
      sts_drain_rdy <= 1'b0;
      sts_done      <= 1'b0;
    end else begin
      cmb_credit    <= chunk_credit;
      dec_valid     <= dec_valid_d;
      dec_first     <= dec_first_d;
      dec_last      <= dec_last_d;
      hwb_valid     <= hwb_valid_d;
      hwb_first     <= hwb_first_d;
      hwb_last      <= hwb_last_d;
      sts_drain_rdy <= drain_rdy;
      sts_done      <= block_done;
    end
  end

  always_ff @(posedge clk) begin
    dec_data <= dec_data_d;
    hwb_data <= hwb_data_d;
  end

endmodule
