// Front partition

module rdm_front
  import rdm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [FRONT_SCAN_CHAINS-1:0] scan_in,
  output logic [FRONT_SCAN_CHAINS-1:0] scan_out,

  input  logic                         llr_valid,
  input  logic [LLR_BEAT_W-1:0]        llr_data,
  output logic                         llr_credit,

  input  logic                         desc_valid,
  input  logic [E_W-1:0]               desc_e,
  input  logic [QM_W-1:0]              desc_qm,
  input  logic [1:0]                   desc_rv,
  input  logic                         desc_bg,
  input  logic [ZC_W-1:0]              desc_zc,
  input  logic [NCB_W-1:0]             desc_ncb,
  input  logic [FILLER_W-1:0]          desc_filler,
  input  logic                         desc_ndi,
  input  logic [SBUF_W-1:0]            desc_sbuf,
  input  logic                         desc_tb_last,
  output logic                         desc_credit,

  output logic                         desc_cb_valid,
  output logic [HDR_BUS_W-1:0]         desc_cb_hdr,
  input  logic                         desc_cb_credit,

  output logic                         cmb_rdy,
  input  logic                         cmb_grant,
  output logic                         cmb_valid,
  output logic [QUAD_W-1:0]            cmb_data,

  output logic                         sts_busy
);

  localparam int DESC_W = E_W + QM_W + 2 + 1 + ZC_W + NCB_W + FILLER_W + 1 + SBUF_W + 1;
  localparam int POS_W  = $clog2(E_MAX);

  // Tie off the scan outputs. The chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // Register the reset at the pin
  logic rst_pin_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_q     <= rst_pin_q;
  end

  // Register the input ports
  logic                  llr_valid_q;
  logic [LLR_BEAT_W-1:0] llr_data_q;
  logic                  desc_valid_q;
  logic [DESC_W-1:0]     desc_q;
  logic                  desc_cb_credit_q;
  logic                  cmb_grant_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      llr_valid_q      <= 1'b0;
      desc_valid_q     <= 1'b0;
      desc_cb_credit_q <= 1'b0;
      cmb_grant_q      <= 1'b0;
    end else begin
      llr_valid_q      <= llr_valid;
      desc_valid_q     <= desc_valid;
      desc_cb_credit_q <= desc_cb_credit;
      cmb_grant_q      <= cmb_grant;
    end
    llr_data_q <= llr_data;
    desc_q     <= {desc_e, desc_qm, desc_rv, desc_bg, desc_zc, desc_ncb, desc_filler, desc_ndi, desc_sbuf, desc_tb_last};
  end

  // Queue the descriptors
  logic              desc_avail;
  logic              desc_pop;
  logic [DESC_W-1:0] desc_head;

  rdm_front_fifo #(
    .WIDTH (DESC_W),
    .DEPTH (DESC_FIFO_DEPTH)
  ) u_desc_fifo (
    .clk       (clk),
    .rst_n     (rst_pin_q),
    .scan_en   (scan_en),
    .push      (desc_valid_q),
    .push_data (desc_q),
    .pop       (desc_pop),
    .head      (desc_head),
    .not_empty (desc_avail)
  );

  // Check and derive descriptors
  logic [E_W-1:0]      head_e;
  logic [QM_W-1:0]     head_qm;
  logic [1:0]          head_rv;
  logic                head_bg;
  logic [ZC_W-1:0]     head_zc;
  logic [NCB_W-1:0]    head_ncb;
  logic [FILLER_W-1:0] head_filler;
  logic                head_ndi;
  logic [SBUF_W-1:0]   head_sbuf;
  logic                head_tb_last;

  logic                hdr_valid;
  logic [HDR_W-1:0]    hdr;
  logic                rec_valid;
  logic                rec_legal;
  logic [E_W-1:0]      rec_e;
  logic                rec_tb_last;
  logic [1:0]          rec_qm_code;
  logic [7:0][POS_W-1:0] rec_start;
  logic [7:0]          rec_unaligned;
  logic [7:0]          rec_merge;
  logic [7:0]          rec_emit;
  logic                rec_take;
  logic                desc_busy;

  assign {head_e, head_qm, head_rv, head_bg, head_zc, head_ncb, head_filler, head_ndi, head_sbuf, head_tb_last} = desc_head;

  rdm_front_desc u_desc (
    .clk           (clk),
    .rst_n         (rst_pin_q),
    .scan_en       (scan_en),
    .desc_avail    (desc_avail),
    .desc_e        (head_e),
    .desc_qm       (head_qm),
    .desc_rv       (head_rv),
    .desc_bg       (head_bg),
    .desc_zc       (head_zc),
    .desc_ncb      (head_ncb),
    .desc_filler   (head_filler),
    .desc_ndi      (head_ndi),
    .desc_sbuf     (head_sbuf),
    .desc_tb_last  (head_tb_last),
    .desc_pop      (desc_pop),
    .hdr_credit    (desc_cb_credit_q),
    .hdr_valid     (hdr_valid),
    .hdr           (hdr),
    .rec_valid     (rec_valid),
    .rec_legal     (rec_legal),
    .rec_e         (rec_e),
    .rec_tb_last   (rec_tb_last),
    .rec_qm_code   (rec_qm_code),
    .rec_start     (rec_start),
    .rec_unaligned (rec_unaligned),
    .rec_merge     (rec_merge),
    .rec_emit      (rec_emit),
    .rec_take      (rec_take),
    .busy          (desc_busy)
  );

  // Queue the demapper beats
  logic                  llr_avail;
  logic                  llr_pop;
  logic [LLR_BEAT_W-1:0] llr_head;

  rdm_front_fifo #(
    .WIDTH (LLR_BEAT_W),
    .DEPTH (LLR_FIFO_DEPTH)
  ) u_llr_fifo (
    .clk       (clk),
    .rst_n     (rst_pin_q),
    .scan_en   (scan_en),
    .push      (llr_valid_q),
    .push_data (llr_data_q),
    .pop       (llr_pop),
    .head      (llr_head),
    .not_empty (llr_avail)
  );

  // Cut code blocks
  logic [1:0]                buf_free;
  logic                      alloc_valid;
  logic                      alloc_buf;
  logic [1:0][E_W-1:0]       par_e;
  logic [1:0][7:0][POS_W-1:0] par_start;
  logic [1:0][7:0]           par_unaligned;
  logic [1:0][7:0]           par_merge;
  logic [1:0][7:0]           par_emit;
  logic                      beat_valid;
  logic [LLR_BEAT_W-1:0]     beat_data;
  logic [7:0][3:0]           beat_count;
  logic [7:0]                beat_row_end;
  logic [5:0]                beat_mode;
  logic                      beat_first;
  logic                      beat_last;
  logic                      beat_buf;
  logic                      beat_pop;
  logic                      cutter_busy;

  rdm_front_cutter u_cutter (
    .clk           (clk),
    .rst_n         (rst_pin_q),
    .scan_en       (scan_en),
    .llr_head      (llr_head),
    .llr_avail     (llr_avail),
    .llr_pop       (llr_pop),
    .rec_valid     (rec_valid),
    .rec_legal     (rec_legal),
    .rec_e         (rec_e),
    .rec_tb_last   (rec_tb_last),
    .rec_qm_code   (rec_qm_code),
    .rec_start     (rec_start),
    .rec_unaligned (rec_unaligned),
    .rec_merge     (rec_merge),
    .rec_emit      (rec_emit),
    .rec_take      (rec_take),
    .buf_free      (buf_free),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .par_e         (par_e),
    .par_start     (par_start),
    .par_unaligned (par_unaligned),
    .par_merge     (par_merge),
    .par_emit      (par_emit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_row_end  (beat_row_end),
    .beat_mode     (beat_mode),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_buf      (beat_buf),
    .beat_pop      (beat_pop),
    .busy          (cutter_busy)
  );

  // Assemble the rows
  logic [7:0][7:0]  slot_busy;
  logic [7:0][7:0]  slot_grant;
  logic [7:0]       flush_busy;
  logic [7:0]       slot_we;
  logic             slot_flush;
  logic [7:0][2:0]  slot_bank;
  logic [7:0][7:0]  slot_addr;
  logic [7:0]       slot_buf;
  logic [7:0][63:0] slot_data;
  logic             rows_busy;

  rdm_front_rows u_rows (
    .clk           (clk),
    .rst_n         (rst_pin_q),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_row_end  (beat_row_end),
    .beat_mode     (beat_mode),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_buf      (beat_buf),
    .beat_pop      (beat_pop),
    .par_start     (par_start),
    .par_unaligned (par_unaligned),
    .par_merge     (par_merge),
    .par_emit      (par_emit),
    .slot_busy     (slot_busy),
    .flush_busy    (flush_busy),
    .slot_grant    (slot_grant),
    .slot_we       (slot_we),
    .slot_flush    (slot_flush),
    .slot_bank     (slot_bank),
    .slot_addr     (slot_addr),
    .slot_buf      (slot_buf),
    .slot_data     (slot_data),
    .busy          (rows_busy)
  );

  // Queue words per bank
  logic [7:0]       wr_valid;
  logic [7:0]       wr_buf;
  logic [7:0][7:0]  wr_addr;
  logic [7:0][63:0] wr_data;
  logic [1:0][3:0]  written;

  rdm_front_slots u_slots (
    .clk        (clk),
    .rst_n      (rst_pin_q),
    .scan_en    (scan_en),
    .slot_we    (slot_we),
    .slot_flush (slot_flush),
    .slot_bank  (slot_bank),
    .slot_addr  (slot_addr),
    .slot_buf   (slot_buf),
    .slot_data  (slot_data),
    .slot_grant (slot_grant),
    .slot_busy  (slot_busy),
    .flush_busy (flush_busy),
    .wr_valid   (wr_valid),
    .wr_buf     (wr_buf),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .written    (written)
  );

  // Track the buffer states
  logic free_valid;
  logic free_buf;
  logic rdy;
  logic bufctl_busy;

  rdm_front_bufctl u_bufctl (
    .clk         (clk),
    .rst_n       (rst_pin_q),
    .alloc_valid (alloc_valid),
    .alloc_buf   (alloc_buf),
    .par_e       (par_e),
    .written     (written),
    .free_valid  (free_valid),
    .free_buf    (free_buf),
    .buf_free    (buf_free),
    .cmb_rdy     (rdy),
    .busy        (bufctl_busy)
  );

  // Store the code blocks
  logic                     rd_req;
  logic                     rd_buf;
  logic                     rd_half;
  logic [7:0]               rd_addr;
  logic [1:0][3:0][63:0]    cap_data;

  rdm_front_buffers u_buffers (
    .clk      (clk),
    .rst_n    (rst_pin_q),
    .scan_en  (scan_en),
    .rd_req   (rd_req),
    .rd_buf   (rd_buf),
    .rd_half  (rd_half),
    .rd_addr  (rd_addr),
    .wr_valid (wr_valid),
    .wr_buf   (wr_buf),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .cap_data (cap_data)
  );

  // Read the combine stream
  logic              out_valid;
  logic [QUAD_W-1:0] out_data;
  logic              reader_busy;

  rdm_front_reader u_reader (
    .clk        (clk),
    .rst_n      (rst_pin_q),
    .scan_en    (scan_en),
    .grant      (cmb_grant_q),
    .par_e      (par_e),
    .rd_req     (rd_req),
    .rd_buf     (rd_buf),
    .rd_half    (rd_half),
    .rd_addr    (rd_addr),
    .free_valid (free_valid),
    .free_buf   (free_buf),
    .cap_data   (cap_data),
    .beat_valid (out_valid),
    .beat_data  (out_data),
    .busy       (reader_busy)
  );

  // Register the output ports
  logic busy;

  assign busy = llr_valid_q || desc_valid_q || llr_avail || desc_avail || desc_busy || cutter_busy ||
                rows_busy || bufctl_busy || reader_busy;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      llr_credit     <= 1'b0;
      desc_credit    <= 1'b0;
      desc_cb_valid  <= 1'b0;
      desc_cb_hdr    <= '0;
      cmb_rdy        <= 1'b0;
      cmb_valid      <= 1'b0;
      cmb_data       <= '0;
      sts_busy       <= 1'b0;
    end else begin
      llr_credit     <= llr_pop;
      desc_credit    <= desc_pop;
      desc_cb_valid  <= hdr_valid;
      desc_cb_hdr    <= hdr_valid ? HDR_BUS_W'(hdr) : '0;
      cmb_rdy        <= rdy;
      cmb_valid      <= out_valid;
      cmb_data       <= out_valid ? out_data : '0;
      sts_busy       <= busy;
    end
  end

endmodule
