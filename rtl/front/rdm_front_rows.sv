// Deinterleaver row assembly

module rdm_front_rows
  import rdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic [LLR_BEAT_W-1:0]     beat_data,
  input  logic [7:0][3:0]           beat_count,
  input  logic [7:0]                beat_row_end,
  input  logic [5:0]                beat_mode,
  input  logic                      beat_first,
  input  logic                      beat_last,
  input  logic                      beat_buf,
  output logic                      beat_pop,

  input  logic [1:0][7:0][$clog2(E_MAX)-1:0] par_start,
  input  logic [1:0][7:0]           par_unaligned,
  input  logic [1:0][7:0]           par_merge,
  input  logic [1:0][7:0]           par_emit,

  input  logic [7:0][7:0]           slot_busy,
  input  logic [7:0]                flush_busy,
  output logic [7:0][7:0]           slot_grant,
  output logic [7:0]                slot_we,
  output logic                      slot_flush,
  output logic [7:0][2:0]           slot_bank,
  output logic [7:0][7:0]           slot_addr,
  output logic [7:0]                slot_buf,
  output logic [7:0][63:0]          slot_data,

  output logic                      busy
);

  localparam int WORD_W = 8 * LLR_W;
  localparam int POS_W  = $clog2(E_MAX);

  // Find the source lane of a row's LLR j, or 16 where there is none
  function automatic int source_lane(input int row, input int j, input int mode);
    int qm;
    int phase;
    int lane;
    qm    = mode == 0 ? 2 : mode == 1 ? 4 : mode == 2 ? 8 : 6;
    phase = mode == 4 ? 4 : mode == 5 ? 2 : 0;
    lane = (row - phase + qm) % qm + j * qm;
    if (row >= qm || lane > 15) begin
      lane = 16;
    end
    return lane;
  endfunction

  logic                   rst_q;
  logic [7:0][2:0]        lane_q;
  logic [7:0][10:0]       word_q;
  logic [7:0]             head_q;
  wire  [7:0][WORD_W-1:0] acc_q;
  wire  [7:0][WORD_W-1:0] bound_q;
  logic                   flush_q;
  logic                   flush_buf_q;
  logic                   ready_q;
  logic                   in_block_q;
  logic [7:0][7:0]        pend_q;
  logic [7:0]             fpend_q;
  logic [7:0][7:0]        grant_q;
  logic [7:0][7:0]        taken;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Assemble each row
  logic [7:0][POS_W-1:0] start;
  logic [7:0]             head_init;
  logic [7:0][WORD_W-1:0] merged;
  logic [7:0][WORD_W-1:0] acc_next;
  logic [7:0][3:0]        lane_sum;
  logic [7:0]             complete;
  logic [7:0]             emit;
  logic [7:0]             tail;
  logic [7:0]             conflict;
  logic                   advance;
  logic                   init;
  logic                   flush_go;

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [WORD_W-1:0]       gathered;
    logic [2*WORD_W-1:0]     placed;

    if (r == 0) begin : g_first_row
      assign start[r]     = '0;
      assign head_init[r] = 1'b0;
    end else begin : g_other_row
      assign start[r]     = par_start[beat_buf][r-1];
      assign head_init[r] = par_unaligned[beat_buf][r-1];
    end

    // Gather the row's LLRs of this beat
    always_comb begin
      gathered = '0;
      for (int j = 0; j < 8; j++) begin
        for (int m = 0; m < 6; m++) begin
          if (beat_mode[m] && source_lane(r, j, m) < 16) begin
            gathered[LLR_W*j +: LLR_W] = gathered[LLR_W*j +: LLR_W] | beat_data[LLR_W*source_lane(r, j, m) +: LLR_W];
          end
        end
      end
    end

    // Place them after the row's fill point
    always_comb begin
      placed      = {{WORD_W{1'b0}}, gathered} << (LLR_W * int'(lane_q[r]));
      merged[r]   = acc_q[r] | placed[WORD_W-1:0];
      lane_sum[r] = {1'b0, lane_q[r]} + beat_count[r];
      complete[r] = lane_sum[r][3];
      acc_next[r] = complete[r] ? placed[2*WORD_W-1:WORD_W] : merged[r];
      emit[r]     = complete[r] && !head_q[r];
      tail[r]     = beat_row_end[r] && par_unaligned[beat_buf][r];
      conflict[r] = emit[r] && taken[word_q[r][2:0]][r];
    end
  end

  // Choose each bank's write for the next cycle, and mark the queue entries that can't take a word in this
  // cycle. A word written now reaches its entry at the next edge but one, so the entry is free if at the next
  // edge it holds no word, or holds the word that the bank writes in the cycle after that edge. That is the
  // lowest busy row whose row now points at the bank past its head word, or else the lowest busy row. Where
  // one code block ends, a row can thus take back its entry in a bank that still holds other rows' last
  // words. A row in its head word is left out of the preference, since that word goes to a boundary word
  // and not to the bank.
  logic [7:0][7:0] held;
  logic [7:0][7:0] wanted;
  logic [7:0][7:0] next_grant;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      held[j] = (slot_busy[j] & ~grant_q[j]) | pend_q[j];
      for (int r = 0; r < 8; r++) begin
        wanted[j][r] = held[j][r] && !head_q[r] && word_q[r][2:0] == 3'(j);
      end
      if (wanted[j] != '0) begin
        next_grant[j] = wanted[j] & (~wanted[j] + 8'd1);
      end else begin
        next_grant[j] = held[j] & (~held[j] + 8'd1);
      end
      taken[j] = held[j] & ~next_grant[j];
    end
  end

  // Load the start points of a new code block in a cycle of its own, which may be the previous block's
  // flush cycle. This keeps the start values out of the row data path.
  assign init     = beat_valid && beat_first && !ready_q && (!flush_q || flush_go);
  assign advance  = beat_valid && !flush_q && (!beat_first || ready_q) && conflict == '0;
  assign beat_pop = advance;

  // Update the row state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lane_q  <= '0;
      word_q  <= '0;
      head_q  <= '0;
      ready_q <= 1'b0;
    end else begin
      if (init) begin
        for (int r = 0; r < 8; r++) begin
          lane_q[r] <= start[r][2:0];
          word_q[r] <= start[r][POS_W-1:3];
          head_q[r] <= head_init[r];
        end
      end else if (advance) begin
        for (int r = 0; r < 8; r++) begin
          lane_q[r] <= lane_sum[r][2:0];
          word_q[r] <= word_q[r] + 11'(complete[r]);
          head_q[r] <= head_q[r] && !complete[r];
        end
      end
      if (init) begin
        ready_q <= 1'b1;
      end else if (advance) begin
        ready_q <= 1'b0;
      end
    end
  end

  // Keep the partial words
  for (genvar r = 0; r < 8; r++) begin : g_acc
    logic              acc_clk;
    logic [WORD_W-1:0] part_q;

    rdm_icg u_acc_icg (
      .clk     (clk),
      .en      (advance || init),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      part_q <= init ? '0 : acc_next[r];
    end

    assign acc_q[r] = part_q;
  end

  // Collect words across row boundaries. Word b takes the tail of row b and the head of row b + 1.
  for (genvar b = 0; b < 8; b++) begin : g_bound
    logic              head_in;
    logic              tail_in;
    logic [WORD_W-1:0] head_word;
    logic [WORD_W-1:0] bound_next;
    logic              bound_clk;
    logic [WORD_W-1:0] shared_q;

    if (b < 7) begin : g_head
      assign head_in   = complete[b+1] && head_q[b+1];
      assign head_word = merged[b+1];
    end else begin : g_no_head
      assign head_in   = 1'b0;
      assign head_word = '0;
    end
    assign tail_in = tail[b];

    always_comb begin
      bound_next = bound_q[b];
      if (head_in) begin
        bound_next = bound_next | head_word;
      end
      if (tail_in) begin
        bound_next = bound_next | acc_next[b];
      end
      if (init) begin
        bound_next = '0;
      end
    end

    rdm_icg u_bound_icg (
      .clk     (clk),
      .en      (init || (advance && (head_in || tail_in))),
      .test_en (scan_en),
      .gclk    (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      shared_q <= bound_next;
    end

    assign bound_q[b] = shared_q;
  end

  // Flush the boundary words into their own queue entries. Rows shorter than a word share one, so their
  // parts are merged first.
  logic [7:0][WORD_W-1:0] flush_word;
  logic [7:0][POS_W-1:0]  flush_start;
  logic [7:0]             flush_emit;
  logic [7:0]             flush_conflict;

  always_comb begin
    flush_start = par_start[flush_buf_q];
    flush_emit  = par_emit[flush_buf_q];
    for (int b = 0; b < 8; b++) begin
      flush_word[b] = bound_q[b];
      if (b > 0 && par_merge[flush_buf_q][b]) begin
        flush_word[b] = flush_word[b] | flush_word[b-1];
      end
      flush_conflict[b] = flush_emit[b] && (flush_busy[b] || fpend_q[b]);
    end
  end

  assign flush_go = flush_q && flush_conflict == '0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flush_q     <= 1'b0;
      flush_buf_q <= 1'b0;
      in_block_q  <= 1'b0;
    end else begin
      if (advance && beat_last) begin
        flush_q     <= 1'b1;
        flush_buf_q <= beat_buf;
      end else if (flush_go) begin
        flush_q <= 1'b0;
      end
      if (init) begin
        in_block_q <= 1'b1;
      end else if (flush_go) begin
        in_block_q <= 1'b0;
      end
    end
  end

  // Register the queue writes, which keeps the queue wiring out of the row stage
  logic [7:0]             write_we;
  logic [7:0][2:0]        write_bank;
  logic [7:0][7:0]        write_addr;
  logic [7:0]             write_buf;
  logic [7:0][WORD_W-1:0] write_data;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (flush_q) begin
        write_we[r]   = flush_go && flush_emit[r];
        write_bank[r] = flush_start[r][5:3];
        write_addr[r] = flush_start[r][13:6];
        write_buf[r]  = flush_buf_q;
        write_data[r] = flush_word[r];
      end else begin
        write_we[r]   = advance && emit[r];
        write_bank[r] = word_q[r][2:0];
        write_addr[r] = word_q[r][10:3];
        write_buf[r]  = beat_buf;
        write_data[r] = merged[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_we <= '0;
      pend_q  <= '0;
      fpend_q <= '0;
      grant_q <= '0;
    end else begin
      slot_we <= write_we;
      grant_q <= next_grant;
      fpend_q <= flush_q ? write_we : '0;
      for (int j = 0; j < 8; j++) begin
        for (int r = 0; r < 8; r++) begin
          pend_q[j][r] <= write_we[r] && !flush_q && write_bank[r] == 3'(j);
        end
      end
    end
    slot_flush <= flush_q;
    slot_bank  <= write_bank;
    slot_addr  <= write_addr;
    slot_buf   <= write_buf;
  end

  for (genvar r = 0; r < 8; r++) begin : g_write
    logic              write_clk;
    logic [WORD_W-1:0] data_q;

    rdm_icg u_write_icg (
      .clk     (clk),
      .en      (write_we[r]),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data_q <= write_data[r];
    end

    assign slot_data[r] = data_q;
  end

  assign slot_grant = grant_q;

  assign busy = in_block_q || flush_q || slot_we != '0;

endmodule
