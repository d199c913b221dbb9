// Header queue, dispatcher and combine stream grants

module rdm_top_dispatch
  import rdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  check_off,

  // Front partition pins
  input  logic                  front_hdr_valid,
  input  logic [HDR_BUS_W-1:0]  front_hdr,
  output logic                  front_hdr_credit,
  input  logic                  front_cmb_rdy,
  output logic                  front_cmb_grant,
  input  logic                  front_cmb_valid,
  input  logic [QUAD_W-1:0]     front_cmb_data,

  // Slice returns, registered along the spine
  input  logic [NUM_SLICES-1:0] slice_done,
  input  logic [NUM_SLICES-1:0] slice_cmb_credit,

  // Pulse for each code block whose last writeback beat has left the port
  input  logic                  written,

  // Merged combine stream, start of the chain
  output logic [NUM_SLICES-1:0] merge_valid,
  output logic                  merge_head,
  output logic [QUAD_W-1:0]     merge_data,

  // HARQ load requests
  input  logic                  flush,
  output logic                  request_valid,
  output logic [SBUF_W-1:0]     request_sbuf,
  output logic [BEATS_W-1:0]    request_beats,
  output logic [TAG_W-1:0]      request_tag,
  input  logic                  request_taken,

  // Drain queue entries
  output logic                  drain_push,
  output logic [TAG_W-1:0]      drain_slice,
  output logic [BEATS_W-1:0]    drain_dec_beats,
  output logic [BEATS_W-1:0]    drain_hld_beats,
  output logic [4:0]            drain_zero_beats,
  output logic [SBUF_W-1:0]     drain_sbuf,

  output logic [NUM_SLICES-1:0] slice_busy
);

  localparam int HQ_PTR_W    = $clog2(HDR_QUEUE_DEPTH);
  localparam int BQ_DEPTH    = NUM_SLICES;
  localparam int BQ_PTR_W    = $clog2(BQ_DEPTH);
  localparam int CREDIT_CW   = $clog2(CMB_FIFO_DEPTH + 1);
  localparam int SLOT_STAGES = FRONT_CMB_LATENCY + 1;
  localparam int WB_DEPTH    = 8;
  localparam int WB_PTR_W    = $clog2(WB_DEPTH);

  // Header queue, written straight from the front's pins
  logic [HDR_W-1:0]    hdr_entry [HDR_QUEUE_DEPTH];
  logic [HQ_PTR_W-1:0] hdr_wptr;
  logic [HQ_PTR_W-1:0] hdr_rptr;
  logic [HQ_PTR_W:0]   hdr_count;
  logic                hdr_pop;
  cb_hdr_t             head;

  for (genvar i = 0; i < HDR_QUEUE_DEPTH; i++) begin : g_hdr_entry
    rdm_top_gated_reg #(
      .WIDTH (HDR_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (front_hdr_valid && (hdr_wptr == HQ_PTR_W'(i))),
      .d       (front_hdr[HDR_W-1:0]),
      .q       (hdr_entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      hdr_wptr  <= '0;
      hdr_rptr  <= '0;
      hdr_count <= '0;
    end else begin
      if (front_hdr_valid)
        hdr_wptr <= hdr_wptr + 1'b1;
      if (hdr_pop)
        hdr_rptr <= hdr_rptr + 1'b1;
      hdr_count <= hdr_count + (HQ_PTR_W+1)'(front_hdr_valid) - (HQ_PTR_W+1)'(hdr_pop);
    end
  end

  assign head = cb_hdr_t'(hdr_entry[hdr_rptr]);

  always_ff @(posedge clk) begin
    if (hold)
      front_hdr_credit <= 1'b0;
    else
      front_hdr_credit <= hdr_pop;
  end

  // Combine FIFO credits per slice
  logic [CREDIT_CW-1:0]  cmb_credit [NUM_SLICES];
  logic [NUM_SLICES-1:0] cmb_credit_ok;
  logic [NUM_SLICES-1:0] cmb_credit_use;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++)
      cmb_credit_ok[s] = cmb_credit[s] != '0;
  end

  // Form both next counts from registers; the grant only selects
  logic [CREDIT_CW-1:0] cmb_credit_keep [NUM_SLICES];
  logic [CREDIT_CW-1:0] cmb_credit_less [NUM_SLICES];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      cmb_credit_keep[s] = cmb_credit[s] + CREDIT_CW'(slice_cmb_credit[s]);
      cmb_credit_less[s] = cmb_credit_keep[s] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (hold)
        cmb_credit[s] <= CREDIT_CW'(CMB_FIFO_DEPTH);
      else
        cmb_credit[s] <= cmb_credit_use[s] ? cmb_credit_less[s] : cmb_credit_keep[s];
    end
  end

  // Dispatch to the next slice in turn once it is free
  logic [TAG_W-1:0]      next_slice;
  logic [NUM_SLICES-1:0] slice_free;
  logic                  hdr_busy;
  logic                  hdr_wait;
  logic [TAG_W-1:0]      hdr_slice;
  logic                  request_busy;
  logic                  dispatch_ready;
  logic                  dispatch;
  logic                  hdr_take;

  // Register the dispatch decision; a dispatch every few cycles is plenty
  assign dispatch_ready = (hdr_count != '0) && !hdr_busy && !dispatch && slice_free[next_slice] &&
                          !unwritten_full && (head.ndi || !request_busy);

  always_ff @(posedge clk) begin
    if (hold)
      dispatch <= 1'b0;
    else
      dispatch <= dispatch_ready;
  end

  // Take a slot for the header in any cycle in which its slice has credit
  assign hdr_take = hdr_wait && cmb_credit_ok[hdr_slice];

  always_ff @(posedge clk) begin
    if (hold) begin
      next_slice   <= '0;
      slice_free   <= '1;
      hdr_busy     <= 1'b0;
      hdr_wait     <= 1'b0;
      hdr_slice    <= '0;
      request_busy <= 1'b0;
    end else begin
      if (dispatch) begin
        next_slice <= next_slice + 1'b1;
        hdr_slice  <= next_slice;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (dispatch && (next_slice == TAG_W'(s)))
          slice_free[s] <= 1'b0;
        else if (slice_done[s])
          slice_free[s] <= 1'b1;
      end
      if (dispatch)
        hdr_busy <= 1'b1;
      else if (hdr_pop)
        hdr_busy <= 1'b0;
      if (dispatch)
        hdr_wait <= 1'b1;
      else if (hdr_take)
        hdr_wait <= 1'b0;
      if (dispatch && !head.ndi)
        request_busy <= 1'b1;
      else if (request_taken)
        request_busy <= 1'b0;
    end
  end

  assign slice_busy = ~slice_free;

  // Code blocks dispatched whose writeback has not ended, in dispatch order
  logic [SBUF_W-1:0]   unwritten_sbuf [WB_DEPTH];
  logic [WB_PTR_W-1:0] unwritten_wptr;
  logic [WB_PTR_W-1:0] unwritten_rptr;
  logic [WB_PTR_W:0]   unwritten_count;
  logic                unwritten_full;
  logic [WB_DEPTH-1:0] unwritten_valid;

  assign unwritten_full = unwritten_count == (WB_PTR_W+1)'(WB_DEPTH);

  always_ff @(posedge clk) begin
    if (hold) begin
      unwritten_wptr  <= '0;
      unwritten_rptr  <= '0;
      unwritten_count <= '0;
      unwritten_valid <= '0;
    end else begin
      if (dispatch)
        unwritten_wptr <= unwritten_wptr + 1'b1;
      if (written)
        unwritten_rptr <= unwritten_rptr + 1'b1;
      unwritten_count <= unwritten_count + (WB_PTR_W+1)'(dispatch) - (WB_PTR_W+1)'(written);
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (dispatch && (unwritten_wptr == WB_PTR_W'(i)))
          unwritten_valid[i] <= 1'b1;
        else if (written && (unwritten_rptr == WB_PTR_W'(i)))
          unwritten_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (dispatch && (unwritten_wptr == WB_PTR_W'(i)))
        unwritten_sbuf[i] <= head.sbuf;
    end
  end

  // A retransmission's load request waits for every earlier code block of its
  // soft buffer to end its writeback, so that the store answers with its
  // latest soft bits. The entries to wait for are marked at dispatch and
  // cleared as they leave the list.
  logic                request_wait;
  logic [WB_DEPTH-1:0] request_behind;

  always_ff @(posedge clk) begin
    if (hold) begin
      request_wait   <= 1'b0;
      request_behind <= '0;
    end else if (dispatch && !head.ndi) begin
      request_wait <= 1'b1;
      for (int i = 0; i < WB_DEPTH; i++)
        request_behind[i] <= unwritten_valid[i] && (unwritten_sbuf[i] == head.sbuf) &&
                             !(written && (unwritten_rptr == WB_PTR_W'(i)));
    end else begin
      if (request_wait && (request_behind == '0) && !flush)
        request_wait <= 1'b0;
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (written && (unwritten_rptr == WB_PTR_W'(i)))
          request_behind[i] <= 1'b0;
      end
    end
  end

  // Load request and drain queue entry of a dispatched code block
  always_ff @(posedge clk) begin
    if (hold) begin
      request_valid <= 1'b0;
      drain_push    <= 1'b0;
    end else begin
      request_valid <= request_wait && (request_behind == '0) && !flush;
      drain_push    <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && !head.ndi) begin
      request_sbuf  <= head.sbuf;
      request_beats <= head.hld_beats;
      request_tag   <= next_slice;
    end
    if (dispatch) begin
      drain_slice      <= next_slice;
      drain_dec_beats  <= head.dec_beats;
      drain_hld_beats  <= head.hld_beats;
      drain_zero_beats <= head.zc2[9:5];
      drain_sbuf       <= head.sbuf;
    end
  end

  // Blocks whose header has a slot, in header order, with the grants they still need
  logic [TAG_W-1:0]   block_slice [BQ_DEPTH];
  logic [BEATS_W-1:0] block_left [BQ_DEPTH];
  logic [BQ_DEPTH-1:0] block_one;
  logic [BQ_PTR_W-1:0] block_wptr;
  logic [BQ_PTR_W-1:0] block_rptr;
  logic [BQ_PTR_W:0]   block_count;
  logic [2:0]          rdy_count;
  logic                rdy_q;
  logic                grant;
  logic                grant_last;
  logic [TAG_W-1:0]    grant_slice;

  assign grant_slice = block_slice[block_rptr];
  assign grant_last  = block_one[block_rptr];

  // Skip a grant whenever a header takes the slot
  assign grant = (block_count != '0) && (rdy_count != '0) && cmb_credit_ok[grant_slice] && !hdr_take;

  always_ff @(posedge clk) begin
    if (hold) begin
      block_wptr  <= '0;
      block_rptr  <= '0;
      block_count <= '0;
      rdy_count   <= '0;
      rdy_q       <= 1'b0;
    end else begin
      rdy_q <= front_cmb_rdy;
      if (hdr_take)
        block_wptr <= block_wptr + 1'b1;
      if (grant && grant_last)
        block_rptr <= block_rptr + 1'b1;
      block_count <= block_count + (BQ_PTR_W+1)'(hdr_take) - (BQ_PTR_W+1)'(grant && grant_last);
      rdy_count   <= rdy_count + 3'(rdy_q) - 3'(grant && grant_last);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BQ_DEPTH; b++) begin
      if (hdr_take && (block_wptr == BQ_PTR_W'(b))) begin
        block_slice[b] <= hdr_slice;
        block_left[b]  <= head.cmb_beats;
        block_one[b]   <= head.cmb_beats == BEATS_W'(1);
      end else if (grant && (block_rptr == BQ_PTR_W'(b))) begin
        block_left[b] <= block_left[b] - 1'b1;
        block_one[b]  <= block_left[b] == BEATS_W'(2);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++)
      cmb_credit_use[s] = (grant && (grant_slice == TAG_W'(s))) || (hdr_take && (hdr_slice == TAG_W'(s)));
  end

  always_ff @(posedge clk) begin
    if (hold)
      front_cmb_grant <= 1'b0;
    else
      front_cmb_grant <= grant;
  end

  // Slot pipeline, aligned with the front's reply to a grant
  logic                slot_beat [SLOT_STAGES];
  logic                slot_head [SLOT_STAGES];
  logic [TAG_W-1:0]    slot_slice [SLOT_STAGES];
  logic                out_beat;
  logic                out_head;
  logic [TAG_W-1:0]    out_slice;

  always_ff @(posedge clk) begin
    if (hold) begin
      for (int i = 0; i < SLOT_STAGES; i++) begin
        slot_beat[i] <= 1'b0;
        slot_head[i] <= 1'b0;
      end
    end else begin
      slot_beat[0] <= grant;
      slot_head[0] <= hdr_take;
      for (int i = 1; i < SLOT_STAGES; i++) begin
        slot_beat[i] <= slot_beat[i-1];
        slot_head[i] <= slot_head[i-1];
      end
    end
    slot_slice[0] <= hdr_take ? hdr_slice : grant_slice;
    for (int i = 1; i < SLOT_STAGES; i++)
      slot_slice[i] <= slot_slice[i-1];
  end

  assign out_beat  = slot_beat[SLOT_STAGES-1];
  assign out_head  = slot_head[SLOT_STAGES-1];
  assign out_slice = slot_slice[SLOT_STAGES-1];
  assign hdr_pop   = out_head && !hold;

  // Merge register at the front's tap
  always_ff @(posedge clk) begin
    if (hold) begin
      merge_valid <= '0;
      merge_head  <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++)
        merge_valid[s] <= (out_beat || out_head) && (out_slice == TAG_W'(s));
      merge_head <= out_head;
    end
  end

  logic [QUAD_W-1:0] head_beat;

  assign head_beat = out_head ? QUAD_W'(hdr_entry[hdr_rptr]) : '0;

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_merge_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (out_beat || out_head),
    .d       (front_cmb_data | head_beat),
    .q       (merge_data)
  );

  // Judge the checks only after the unit has been held once, since a
  // simulation may start from any register state.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_off === 1'b1)
      check_armed <= 1'b1;
  end

  // Check the front's reply against the slot pipeline
  front_beat_in_slot: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) front_cmb_valid == out_beat);
  header_in_free_slot: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(front_cmb_valid && out_head));

endmodule
