// Code-block cutter

module rdm_front_cutter
  import rdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [LLR_BEAT_W-1:0]     llr_head,
  input  logic                      llr_avail,
  output logic                      llr_pop,

  input  logic                      rec_valid,
  input  logic                      rec_legal,
  input  logic [E_W-1:0]            rec_e,
  input  logic                      rec_tb_last,
  input  logic [1:0]                rec_qm_code,
  input  logic [7:0][$clog2(E_MAX)-1:0]     rec_start,
  input  logic [7:0]                rec_unaligned,
  input  logic [7:0]                rec_merge,
  input  logic [7:0]                rec_emit,
  output logic                      rec_take,

  input  logic [1:0]                buf_free,
  output logic                      alloc_valid,
  output logic                      alloc_buf,

  output logic [1:0][E_W-1:0]       par_e,
  output logic [1:0][7:0][$clog2(E_MAX)-1:0] par_start,
  output logic [1:0][7:0]           par_unaligned,
  output logic [1:0][7:0]           par_merge,
  output logic [1:0][7:0]           par_emit,

  output logic                      beat_valid,
  output logic [LLR_BEAT_W-1:0]     beat_data,
  output logic [7:0][3:0]           beat_count,
  output logic [7:0]                beat_row_end,
  output logic [5:0]                beat_mode,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic                      beat_buf,
  input  logic                      beat_pop,

  output logic                      busy
);

  localparam int BEAT_REC_W = LLR_BEAT_W + 32 + 8 + 6 + 3;
  localparam int POS_W      = $clog2(E_MAX);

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

  logic                  rst_q;
  logic                  active_q;
  logic                  legal_q;
  logic                  tb_last_q;
  logic                  first_q;
  logic                  buf_q;
  logic                  alloc_ptr_q;
  logic [E_W-1:0]        remain_q;
  logic                  full_q;
  logic                  last_q;
  logic [3:0]            pos_q;
  logic [LLR_BEAT_W-1:0] hold_q;
  logic [LLR_BEAT_W-1:0] next_q;
  logic                  next_valid_q;
  logic [15:0]           to_end_q;
  logic [1:0]            phase_q;
  logic [1:0]            qm_code_q;

  logic                  main_valid_q;
  logic                  spare_valid_q;
  logic [BEAT_REC_W-1:0] main_q;
  logic [BEAT_REC_W-1:0] spare_q;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Advance the current code block
  logic [4:0] need;
  logic [4:0] reach;
  logic       use_next;
  logic       out_ready;
  logic       step;
  logic       cb_end;
  logic [3:0] pos_step;
  logic [3:0] pos_after;

  always_comb begin
    need      = full_q ? 5'd16 : remain_q[4:0];
    reach     = {1'b0, remain_q[3:0]} + {1'b0, pos_q};
    use_next  = full_q || pos_q == 4'd0 || reach > 5'd16;
    out_ready = !legal_q || !spare_valid_q;
    step      = active_q && out_ready && (!use_next || next_valid_q);
    cb_end    = step && last_q;
    pos_step  = pos_q + need[3:0];
    if (cb_end && tb_last_q) begin
      pos_after = 4'd0;
    end else if (step) begin
      pos_after = pos_step;
    end else begin
      pos_after = pos_q;
    end
  end

  // Take the next record
  logic rec_zero;

  assign rec_take    = (!active_q || cb_end) && rec_valid && (!rec_legal || buf_free[alloc_ptr_q]);
  assign rec_zero    = rec_e == '0;
  assign alloc_valid = rec_take && rec_legal;
  assign alloc_buf   = alloc_ptr_q;

  // Prefetch the next beat
  logic next_used;

  assign next_used = step && use_next;
  assign llr_pop   = llr_avail && (!next_valid_q || next_used);

  // Update the cutter state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active_q     <= 1'b0;
      legal_q      <= 1'b0;
      tb_last_q    <= 1'b0;
      first_q      <= 1'b0;
      buf_q        <= 1'b0;
      alloc_ptr_q  <= 1'b0;
      remain_q     <= '0;
      full_q       <= 1'b0;
      last_q       <= 1'b0;
      pos_q        <= '0;
      next_valid_q <= 1'b0;
      to_end_q     <= '0;
      phase_q      <= '0;
      qm_code_q    <= '0;
    end else begin
      next_valid_q <= llr_pop || (next_valid_q && !next_used);

      if (rec_zero && rec_take && rec_tb_last) begin
        pos_q <= 4'd0;
      end else begin
        pos_q <= pos_after;
      end

      if (rec_take) begin
        active_q  <= !rec_zero;
        legal_q   <= rec_legal;
        tb_last_q <= rec_tb_last;
        first_q   <= 1'b1;
        remain_q  <= rec_e;
        full_q    <= rec_e >= E_W'(16);
        last_q    <= rec_e <= E_W'(16);
        to_end_q  <= 16'(rec_e) - 16'({1'b0, rec_qm_code, 1'b0} + 4'd2);
        phase_q   <= '0;
        qm_code_q <= rec_qm_code;
      end else if (step) begin
        active_q <= !cb_end;
        first_q  <= 1'b0;
        remain_q <= remain_q - E_W'(need);
        full_q   <= remain_q >= E_W'(32);
        last_q   <= remain_q <= E_W'(32);
        to_end_q <= to_end_q - 16'd16;
        phase_q  <= phase_q == 2'd2 ? 2'd0 : phase_q + 2'd1;
      end

      if (alloc_valid) begin
        buf_q       <= alloc_ptr_q;
        alloc_ptr_q <= !alloc_ptr_q;
      end
    end
  end

  // Hold the current beats
  logic next_clk;
  logic hold_clk;

  rdm_icg u_next_icg (
    .clk     (clk),
    .en      (llr_pop),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  rdm_icg u_hold_icg (
    .clk     (clk),
    .en      (next_used),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= llr_head;
  end

  always_ff @(posedge hold_clk) begin
    hold_q <= next_q;
  end

  // Align the code block to lane 0
  logic [LLR_BEAT_W-1:0]   window;
  logic [LLR_BEAT_W-1:0]   aligned;
  logic [LLR_BEAT_W-1:0]   out_data;

  always_comb begin
    window = LLR_BEAT_W'({next_q, hold_q} >> (LLR_W * int'(pos_q)));
    if (pos_q == 4'd0) begin
      aligned = next_q;
    end else begin
      aligned = window;
    end
    for (int i = 0; i < LLR_BEAT; i++) begin
      out_data[LLR_W*i +: LLR_W] = 5'(i) < need ? aligned[LLR_W*i +: LLR_W] : '0;
    end
  end

  // Count each row's LLRs
  logic [5:0]      out_mode;
  logic [7:0][3:0] out_count;
  logic [7:0]      out_row_end;
  logic [3:0]      qm_rows;
  logic            end_near;
  logic [5:0]      end_offset;

  always_comb begin
    case (qm_code_q)
      2'd0:    out_mode = 6'b000001;
      2'd1:    out_mode = 6'b000010;
      2'd3:    out_mode = 6'b000100;
      default: out_mode = 6'b001000 << phase_q;
    endcase
    qm_rows = {1'b0, qm_code_q, 1'b0} + 4'd2;

    for (int r = 0; r < 8; r++) begin
      out_count[r] = '0;
      for (int m = 0; m < 6; m++) begin
        for (int j = 0; j < 8; j++) begin
          if (out_mode[m] && source_lane(r, j, m) < 16 && 5'(source_lane(r, j, m)) < need) begin
            out_count[r] = out_count[r] + 4'd1;
          end
        end
      end
    end

    // Mark rows whose last LLR, E - Qm + r, falls in this beat
    end_near = to_end_q[15:4] == 12'h000 || to_end_q[15:3] == 13'h1fff;
    for (int r = 0; r < 8; r++) begin
      end_offset     = {to_end_q[4], to_end_q[4:0]} + 6'(r);
      out_row_end[r] = end_near && 4'(r) < qm_rows && !end_offset[5] && end_offset[4:0] < need;
    end
  end

  // Buffer beats for the row stage
  logic                  push;
  logic                  main_free;
  logic                  main_load;
  logic                  spare_load;
  logic [BEAT_REC_W-1:0] beat_rec;
  logic                  main_clk;
  logic                  spare_clk;

  assign push       = step && legal_q;
  assign main_free  = !main_valid_q || beat_pop;
  assign main_load  = main_free && (spare_valid_q || push);
  assign spare_load = !main_free && push;
  assign beat_rec   = {out_data, out_count, out_row_end, out_mode, first_q, last_q, buf_q};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= spare_valid_q || push;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (main_free) begin
        spare_valid_q <= 1'b0;
      end
    end
  end

  rdm_icg u_main_icg (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  rdm_icg u_spare_icg (
    .clk     (clk),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q : beat_rec;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= beat_rec;
  end

  assign beat_valid = main_valid_q;
  assign {beat_data, beat_count, beat_row_end, beat_mode, beat_first, beat_last, beat_buf} = main_q;

  // Store the parameters per buffer
  for (genvar x = 0; x < 2; x++) begin : g_param
    logic                 param_clk;
    logic [E_W-1:0]       e_q;
    logic [7:0][POS_W-1:0] start_q;
    logic [7:0]           unaligned_q;
    logic [7:0]           merge_q;
    logic [7:0]           emit_q;

    rdm_icg u_param_icg (
      .clk     (clk),
      .en      (alloc_valid && alloc_ptr_q == 1'(x)),
      .test_en (scan_en),
      .gclk    (param_clk)
    );

    always_ff @(posedge param_clk) begin
      e_q         <= rec_e;
      start_q     <= rec_start;
      unaligned_q <= rec_unaligned;
      merge_q     <= rec_merge;
      emit_q      <= rec_emit;
    end

    assign par_e[x]         = e_q;
    assign par_start[x]     = start_q;
    assign par_unaligned[x] = unaligned_q;
    assign par_merge[x]     = merge_q;
    assign par_emit[x]      = emit_q;
  end

  assign busy = active_q || next_valid_q || pos_q != 4'd0 || main_valid_q || spare_valid_q;

endmodule
