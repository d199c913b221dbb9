// Realigner control and accumulate issue

module rdm_slice_chunk
  import rdm_pkg::*;
#(
  localparam int OFS_W  = $clog2(LANES),
  localparam int UNIT_W = NCB_W - OFS_W,
  localparam int AGES   = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Sequencing
  input  logic                      setup,
  input  logic                      acc_go,
  input  logic                      rearm,
  input  logic [E_W-1:0]            e_len,
  input  logic [BEATS_W-1:0]        cmb_beats,
  input  logic [NCB_W-1:0]          ncb,
  input  logic [NCB_W-1:0]          k0,
  input  logic [NCB_W-1:0]          fill_start,
  input  logic [NCB_W-1:0]          fill_end,
  output logic                      hdr_read,
  output logic                      acc_done,

  // Combine FIFO
  input  logic [CMB_FIFO_DEPTH-1:0] fifo_full,
  input  logic [CMB_FIFO_DEPTH-1:0] fifo_head,
  output logic [CMB_FIFO_DEPTH-1:0] fifo_rd_sel,
  output logic [CMB_FIFO_DEPTH-1:0] fifo_pop,
  output logic                      cmb_credit,

  // SRAM read of the next chunk
  output logic                      rd_valid,
  output logic [UNIT_W-1:0]         rd_unit,

  // Issue stage
  output logic                      iss_valid,
  output logic [UNIT_W-1:0]         iss_unit,
  output logic [AGES-1:0]           iss_age,
  output logic                      iss_span,
  output logic [4:0]                iss_offset,
  output logic [OFS_W-1:0]          iss_start,
  output logic [OFS_W-1:0]          iss_finish
);

  localparam int DEPTH = CMB_FIFO_DEPTH;
  localparam int KEY_W = 2 + $clog2(QUAD_LLRS / LANES);

  typedef enum logic [1:0] {
    SEEK = 2'd0,
    HOLD = 2'd1,
    ACC  = 2'd2
  } mode_e;

  typedef struct packed {
    logic [UNIT_W-1:0] unit;
    logic [OFS_W-1:0]  room;
    logic [NCB_W-1:0]  len_m1;
    logic              is_b;
  } seg_start_t;

  mode_e                mode;
  logic [DEPTH-1:0]     ptr;
  logic [4:0]           offset;
  logic [BEATS_W-1:0]   beats_left;
  logic [UNIT_W-1:0]    unit;
  logic [OFS_W-1:0]     room;
  logic [NCB_W-1:0]     seg_m1;
  logic                 seg_b;
  logic [E_W-1:0]       left_m1;

  // Per-block constants, first step
  logic                 setup_d1;
  logic                 empty_a;
  logic                 empty_b;
  logic                 k0_in_a;
  logic                 k0_before_b;
  logic [NCB_W-1:0]     len_a_m1;
  logic [NCB_W-1:0]     len_b_m1;
  logic [NCB_W-1:0]     k0_a_m1;
  logic [NCB_W-1:0]     k0_b_m1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      setup_d1 <= 1'b0;
    else
      setup_d1 <= setup;
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      empty_a     <= fill_start == '0;
      empty_b     <= fill_end == ncb;
      k0_in_a     <= k0 < fill_start;
      k0_before_b <= k0 < fill_end;
      len_a_m1    <= fill_start + '1;
      len_b_m1    <= ncb + ~fill_end;
      k0_a_m1     <= fill_start + ~k0;
      k0_b_m1     <= ncb + ~k0;
    end
  end

  // Per-block constants, second step
  seg_start_t seg_a;
  seg_start_t seg_b_start;
  seg_start_t seg_k0_a;
  seg_start_t seg_k0_b;
  seg_start_t after_a;
  seg_start_t after_b;
  seg_start_t first_seg;
  logic       discard;

  assign seg_a       = '{unit: '0, room: '1, len_m1: len_a_m1, is_b: 1'b0};
  assign seg_b_start = '{unit: fill_end[NCB_W-1:OFS_W], room: ~fill_end[OFS_W-1:0], len_m1: len_b_m1, is_b: 1'b1};
  assign seg_k0_a    = '{unit: k0[NCB_W-1:OFS_W], room: ~k0[OFS_W-1:0], len_m1: k0_a_m1, is_b: 1'b0};
  assign seg_k0_b    = '{unit: k0[NCB_W-1:OFS_W], room: ~k0[OFS_W-1:0], len_m1: k0_b_m1, is_b: 1'b1};

  always_ff @(posedge clk) begin
    if (setup_d1) begin
      discard <= empty_a & empty_b;
      after_a <= empty_b ? seg_a : seg_b_start;
      after_b <= empty_a ? seg_b_start : seg_a;
      if (empty_a & empty_b)
        first_seg <= '{unit: '0, room: '1, len_m1: '1, is_b: 1'b0};
      else if (k0_in_a)
        first_seg <= seg_k0_a;
      else if (k0_before_b)
        first_seg <= empty_b ? seg_a : seg_b_start;
      else
        first_seg <= seg_k0_b;
    end
  end

  // FIFO entries around the pointer
  logic [DEPTH-1:0] ptr_next;
  logic [DEPTH-1:0] ptr_next2;
  logic             cur_full;
  logic             cur_head;
  logic             next_full;
  logic             last_beat;
  logic             have_data;

  assign ptr_next  = {ptr[DEPTH-2:0], ptr[DEPTH-1]};
  assign ptr_next2 = {ptr[DEPTH-3:0], ptr[DEPTH-1:DEPTH-2]};
  assign cur_full  = |(fifo_full & ptr);
  assign cur_head  = |(fifo_full & fifo_head & ptr);
  assign next_full = |(fifo_full & ptr_next);
  assign last_beat = beats_left == BEATS_W'(1);

  // Take a chunk only with the following beat present, so that it may cross into it
  assign have_data = cur_full & (next_full | last_beat);

  // Compare the unit end, the segment end and the block end
  logic       seg_big;
  logic       left_big;
  logic [4:0] seg_lo;
  logic [4:0] left_lo;
  logic [4:0] room5;
  logic       room_le_seg;
  logic       room_le_left;
  logic       seg_le_room;
  logic       seg_le_left;
  logic       left_le_room;
  logic       left_le_seg;
  logic       end_unit;
  logic       end_seg;
  logic       end_blk;
  logic       take_seg;

  assign seg_big  = |seg_m1[NCB_W-1:5];
  assign left_big = |left_m1[E_W-1:5];
  assign seg_lo   = seg_m1[4:0];
  assign left_lo  = left_m1[4:0];
  assign room5    = 5'(room);

  assign room_le_seg  = seg_big | (room5 <= seg_lo);
  assign room_le_left = left_big | (room5 <= left_lo);
  assign seg_le_room  = !seg_big & (seg_lo <= room5);
  assign seg_le_left  = !seg_big & (left_big | (seg_lo <= left_lo));
  assign left_le_room = !left_big & (left_lo <= room5);
  assign left_le_seg  = !left_big & (seg_big | (left_lo <= seg_lo));

  assign end_unit  = room_le_seg & room_le_left;
  assign end_seg   = seg_le_room & seg_le_left;
  assign end_blk   = left_le_room & left_le_seg;
  assign take_seg  = !end_unit & seg_le_left;

  // Find whether the chunk reaches the end of its beat or crosses into the next one
  logic [4:0] offset_room;
  logic [4:0] offset_next;
  logic [4:0] reach_room;
  logic [4:0] reach_seg;
  logic [4:0] reach_left;
  logic       ends_beat;
  logic       crosses;

  assign offset_room = ~offset;
  assign reach_room  = offset + room5 + 5'd1;
  assign reach_seg   = offset + seg_lo + 5'd1;
  assign reach_left  = offset + left_lo + 5'd1;

  always_comb begin
    if (end_unit) begin
      offset_next = reach_room;
      ends_beat   = room5 >= offset_room;
      crosses     = room5 > offset_room;
    end else if (take_seg) begin
      offset_next = reach_seg;
      ends_beat   = seg_lo >= offset_room;
      crosses     = seg_lo > offset_room;
    end else begin
      offset_next = reach_left;
      ends_beat   = left_lo >= offset_room;
      crosses     = left_lo > offset_room;
    end
  end

  // Compute the next state of the loop
  seg_start_t        next_seg;
  logic [OFS_W-1:0]  room_next;
  logic [UNIT_W-1:0] unit_next;
  logic [NCB_W-1:0]  seg_m1_next;
  logic [E_W-1:0]    left_m1_next;
  logic [DEPTH-1:0]  ptr_after;

  assign next_seg = seg_b ? after_b : after_a;

  always_comb begin
    if (end_seg) begin
      room_next = next_seg.room;
      unit_next = next_seg.unit;
    end else if (end_unit) begin
      room_next = '1;
      unit_next = unit + 1'b1;
    end else if (take_seg) begin
      room_next = OFS_W'(room5 - seg_lo - 5'd1);
      unit_next = unit;
    end else begin
      room_next = OFS_W'(room5 - left_lo - 5'd1);
      unit_next = unit;
    end
  end

  always_comb begin
    if (end_seg)
      seg_m1_next = next_seg.len_m1;
    else if (end_unit)
      seg_m1_next = seg_m1 - NCB_W'(room5) - 1'b1;
    else
      seg_m1_next = seg_m1 - NCB_W'(left_lo) - 1'b1;
  end

  always_comb begin
    if (end_unit)
      left_m1_next = left_m1 - E_W'(room5) - 1'b1;
    else if (take_seg)
      left_m1_next = left_m1 - E_W'(seg_lo) - 1'b1;
    else
      left_m1_next = left_m1 - E_W'(left_lo) - 1'b1;
  end

  // Leave the pointer after the last beat of the block
  always_comb begin
    if (end_blk)
      ptr_after = crosses ? ptr_next2 : ptr_next;
    else if (ends_beat)
      ptr_after = ptr_next;
    else
      ptr_after = ptr;
  end

  // Describe the chunk for the issue queue
  typedef struct packed {
    logic [UNIT_W-1:0] unit;
    logic [DEPTH-1:0]  ptr_lo;
    logic [DEPTH-1:0]  ptr_hi;
    logic              span;
    logic [4:0]        offset;
    logic [OFS_W-1:0]  start;
    logic [OFS_W-1:0]  finish;
    logic              pop_lo;
    logic              pop_hi;
    logic              last;
    logic              rmw;
    logic              hdr;
  } chunk_t;

  // Find the chunk's last lane in the unit
  logic [OFS_W-1:0] finish_seg;
  logic [OFS_W-1:0] finish_left;
  logic [OFS_W-1:0] finish;

  assign finish_seg  = OFS_W'(~room + OFS_W'(seg_lo));
  assign finish_left = OFS_W'(~room + OFS_W'(left_lo));

  always_comb begin
    if (end_unit)
      finish = '1;
    else if (take_seg)
      finish = finish_seg;
    else
      finish = finish_left;
  end

  // Describe the next queue entry, a chunk or else a header or stray beat while seeking
  chunk_t new_chunk;
  chunk_t seek_entry;

  assign seek_entry = '{
    unit:   '0,
    ptr_lo: ptr,
    ptr_hi: ptr,
    span:   1'b0,
    offset: '0,
    start:  '0,
    finish: '0,
    pop_lo: 1'b1,
    pop_hi: 1'b0,
    last:   1'b0,
    rmw:    1'b0,
    hdr:    cur_head
  };

  assign new_chunk = (mode == SEEK) ? seek_entry : '{
    unit:   unit,
    ptr_lo: ptr,
    ptr_hi: crosses ? ptr_next : ptr,
    span:   crosses,
    offset: offset,
    start:  ~room,
    finish: finish,
    pop_lo: ends_beat | end_blk,
    pop_hi: crosses & end_blk,
    last:   end_blk,
    rmw:    !discard,
    hdr:    1'b0
  };

  // Step the loop while the issue queue has room; the queue takes the bank-conflict stalls
  logic [1:0] queue_count;
  logic       acc_step;
  logic       seek_take;
  logic       seek_hdr;
  logic       push;

  assign acc_step  = (mode == ACC) & have_data & (queue_count != 2'd2);
  assign seek_take = (mode == SEEK) & cur_full & (queue_count != 2'd2);
  assign seek_hdr  = seek_take & cur_head;
  assign push      = acc_step | seek_take;

  // Step the mode
  always_ff @(posedge clk) begin
    if (!rst_n)
      mode <= SEEK;
    else if (mode == SEEK) begin
      if (seek_hdr)
        mode <= HOLD;
    end else if (mode == HOLD) begin
      if (acc_go)
        mode <= ACC;
      else if (rearm)
        mode <= SEEK;
    end else if (acc_step & end_blk)
      mode <= HOLD;
  end

  // Step the FIFO pointer
  always_ff @(posedge clk) begin
    if (!rst_n)
      ptr <= DEPTH'(1);
    else if (seek_take)
      ptr <= ptr_next;
    else if (acc_step)
      ptr <= ptr_after;
  end

  // Step the position state
  always_ff @(posedge clk) begin
    if (acc_go) begin
      offset     <= '0;
      beats_left <= cmb_beats;
      unit       <= first_seg.unit;
      room       <= first_seg.room;
      seg_m1     <= first_seg.len_m1;
      seg_b      <= first_seg.is_b;
      left_m1    <= e_len - 1'b1;
    end else if (acc_step) begin
      offset     <= offset_next;
      beats_left <= ends_beat ? beats_left - 1'b1 : beats_left;
      unit       <= unit_next;
      room       <= room_next;
      seg_m1     <= seg_m1_next;
      seg_b      <= end_seg ? next_seg.is_b : seg_b;
      left_m1    <= left_m1_next;
    end
  end

  // Issue queue of two chunks
  chunk_t queue_head;
  chunk_t queue_tail;
  logic   head_valid;
  logic   issue;

  assign head_valid = queue_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else if (push & !issue)
      queue_count <= queue_count + 1'b1;
    else if (!push & issue)
      queue_count <= queue_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (push & (queue_count == 2'd0 || (queue_count == 2'd1 && issue)))
      queue_head <= new_chunk;
    else if (issue)
      queue_head <= queue_tail;
  end

  always_ff @(posedge clk) begin
    if (push)
      queue_tail <= new_chunk;
  end

  // Check the head chunk against the chunks in flight
  logic [AGES-1:0]   age_valid;
  logic [UNIT_W-1:0] age_unit [AGES];
  logic [AGES-1:0]   match;
  logic [AGES-1:0]   youngest;
  logic              hit;
  logic              conflict;

  for (genvar k = 0; k < AGES; k++) begin : g_match
    assign match[k] = age_valid[k] & (age_unit[k] == queue_head.unit);
  end

  always_comb begin
    youngest = '0;
    for (int k = AGES - 1; k >= 0; k--) begin
      if (match[k])
        youngest = AGES'(1) << k;
    end
  end

  assign hit = |match;

  // Leave a cycle empty when the read would meet the write-back of the same banks
  assign conflict = !hit & age_valid[AGES-1] & (age_unit[AGES-1][KEY_W-1:0] == queue_head.unit[KEY_W-1:0]);

  assign issue = head_valid & !(queue_head.rmw & conflict);

  // Read the head chunk's unit while it is being decided; a write-back to the same banks wins
  assign rd_valid = head_valid & queue_head.rmw;
  assign rd_unit  = queue_head.unit;

  // Issue stage
  logic             hdr_q;
  logic             pop_lo_q;
  logic             pop_hi_q;
  logic             pop_late_q;
  logic             last_q;
  logic [DEPTH-1:0] ptr_lo_q;
  logic [DEPTH-1:0] ptr_hi_q;
  logic [DEPTH-1:0] ptr_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid  <= '0;
      hdr_q      <= 1'b0;
      pop_lo_q   <= 1'b0;
      pop_hi_q   <= 1'b0;
      pop_late_q <= 1'b0;
      last_q     <= 1'b0;
    end else begin
      age_valid  <= {age_valid[AGES-2:0], issue & queue_head.rmw};
      hdr_q      <= issue & queue_head.hdr;
      pop_lo_q   <= issue & queue_head.pop_lo;
      pop_hi_q   <= issue & queue_head.pop_hi;
      pop_late_q <= pop_hi_q;
      last_q     <= issue & queue_head.last;
    end
  end

  always_ff @(posedge clk) begin
    age_unit[0] <= queue_head.unit;
    for (int k = 1; k < AGES; k++)
      age_unit[k] <= age_unit[k-1];
  end

  always_ff @(posedge clk) begin
    ptr_lo_q   <= queue_head.ptr_lo;
    ptr_hi_q   <= queue_head.ptr_hi;
    ptr_late_q <= ptr_hi_q;
    iss_age    <= youngest;
    iss_span   <= queue_head.span;
    iss_offset <= queue_head.offset;
    iss_start  <= queue_head.start;
    iss_finish <= queue_head.finish;
  end

  assign iss_valid   = age_valid[0];
  assign iss_unit    = age_unit[0];
  assign hdr_read    = hdr_q;
  assign acc_done    = last_q;
  assign fifo_rd_sel = ptr_hi_q;
  assign cmb_credit  = pop_lo_q | pop_late_q;

  // Free a beat once its last LLR has been read; a block that ends in a crossed beat frees two
  always_comb begin
    fifo_pop = '0;
    if (pop_lo_q)
      fifo_pop = fifo_pop | ptr_lo_q;
    if (pop_late_q)
      fifo_pop = fifo_pop | ptr_late_q;
  end

endmodule
