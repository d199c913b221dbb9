// Drain scheduler and decoder credit

module rdm_top_drain
  import rdm_pkg::*;
#(
  parameter int HWB_DEPTH = 18
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  check_off,

  // Dispatched code blocks, in descriptor order
  input  logic                  push_valid,
  input  logic [TAG_W-1:0]      push_slice,
  input  logic [BEATS_W-1:0]    push_dec_beats,
  input  logic [BEATS_W-1:0]    push_hld_beats,
  input  logic [4:0]            push_zero_beats,
  input  logic [SBUF_W-1:0]     push_sbuf,

  input  logic [NUM_SLICES-1:0] drain_rdy,

  // Decoder credit events
  input  logic                  credit_set,
  input  logic                  credit_add,
  input  logic [CREDIT_W-1:0]   credit_value,

  // Writeback FIFO slots
  input  logic                  slot_free,
  output logic                  reserve_valid,
  output logic [SBUF_W-1:0]     reserve_sbuf,

  // Drain grants, one register per slice tap
  output logic [NUM_SLICES-1:0] dec_grant,

  output logic [CREDIT_W-1:0]   credit
);

  localparam int Q_DEPTH = NUM_SLICES;
  localparam int Q_PTR_W = $clog2(Q_DEPTH);
  localparam int SLOT_W  = $clog2(HWB_DEPTH + 1);
  localparam int ENTRY_W = TAG_W + 2 * BEATS_W + 5 + SBUF_W;

  // Queued drains with their beat counts
  logic [ENTRY_W-1:0] entry [Q_DEPTH];
  logic [Q_PTR_W-1:0] wptr;
  logic [Q_PTR_W-1:0] rptr;
  logic [Q_PTR_W:0]   count;
  logic               start;
  logic [Q_PTR_W:0]   count_keep;
  logic [Q_PTR_W:0]   count_less;

  logic [TAG_W-1:0]   head_slice;
  logic [BEATS_W-1:0] head_dec_beats;
  logic [BEATS_W-1:0] head_hld_beats;
  logic [4:0]         head_zero_beats;
  logic [SBUF_W-1:0]  head_sbuf;

  for (genvar i = 0; i < Q_DEPTH; i++) begin : g_entry
    rdm_top_gated_reg #(
      .WIDTH (ENTRY_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (push_valid && (wptr == Q_PTR_W'(i))),
      .d       ({push_slice, push_dec_beats, push_hld_beats, push_zero_beats, push_sbuf}),
      .q       (entry[i])
    );
  end

  assign count_keep = count + (Q_PTR_W+1)'(push_valid);
  assign count_less = count_keep - 1'b1;

  assign {head_slice, head_dec_beats, head_hld_beats, head_zero_beats, head_sbuf} = entry[rptr];

  // Take the oldest queued drain into the next-drain registers once its slice
  // is ready to drain, also in the cycle in which the previous one starts
  logic [NUM_SLICES-1:0] rdy_seen;
  logic                  next_valid;
  logic                  next_load;
  logic [TAG_W-1:0]      next_slice;
  logic [BEATS_W-1:0]    next_dec_beats;
  logic                  next_one;
  logic [BEATS_W-1:0]    next_hld_beats;
  logic [4:0]            next_zero_beats;
  logic [SBUF_W-1:0]     next_sbuf;

  assign next_load = (!next_valid || start) && (count != '0) && rdy_seen[head_slice];

  always_ff @(posedge clk) begin
    if (hold) begin
      wptr  <= '0;
      rptr  <= '0;
      count <= '0;
    end else begin
      if (push_valid)
        wptr <= wptr + 1'b1;
      if (next_load)
        rptr <= rptr + 1'b1;
      count <= next_load ? count_less : count_keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (hold)
        rdy_seen[s] <= 1'b0;
      else if (drain_rdy[s])
        rdy_seen[s] <= 1'b1;
      else if (next_load && (head_slice == TAG_W'(s)))
        rdy_seen[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold)
      next_valid <= 1'b0;
    else if (next_load)
      next_valid <= 1'b1;
    else if (start)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_slice      <= head_slice;
      next_dec_beats  <= head_dec_beats;
      next_one        <= head_dec_beats == BEATS_W'(1);
      next_hld_beats  <= head_hld_beats;
      next_zero_beats <= head_zero_beats;
      next_sbuf       <= head_sbuf;
    end
  end

  // Current drain
  logic               active;
  logic [TAG_W-1:0]   cur_slice;
  logic [BEATS_W-1:0] owed;
  logic               owed_one;
  logic [4:0]         zero_left;
  logic [BEATS_W-1:0] quad_left;
  logic [SBUF_W-1:0]  cur_sbuf;
  logic               grant;
  logic               finish;
  logic               reserve;
  logic [SLOT_W-1:0]  slots;

  // Grant one beat per cycle against decoder credit and a free writeback slot
  assign grant  = active && (credit != '0) && (slots != '0);
  assign finish = grant && owed_one;

  // Drain start condition, the only place that compares credit with a need.
  // The compare sees the credit left after this cycle's grant, so that a
  // drain can start in the cycle of the previous drain's last grant.
  logic [CREDIT_W-1:0] start_need;
  logic                start_credit;

  assign start_need   = CREDIT_W'(1);
  assign start_credit = grant ? (credit > start_need) : (credit >= start_need);

  assign start = (!active || finish) && next_valid && start_credit;

  always_ff @(posedge clk) begin
    if (hold) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_slice <= next_slice;
      owed      <= next_dec_beats;
      owed_one  <= next_one;
      zero_left <= next_zero_beats;
      quad_left <= next_hld_beats;
      cur_sbuf  <= next_sbuf;
    end else if (grant) begin
      owed     <= owed - 1'b1;
      owed_one <= owed == BEATS_W'(2);
      if (zero_left != '0)
        zero_left <= zero_left - 1'b1;
      else if (quad_left != '0)
        quad_left <= quad_left - 1'b1;
    end
  end

  // Grants z to z + hld_beats - 1 read a quad and give a writeback beat
  logic [SLOT_W-1:0] slots_keep;
  logic [SLOT_W-1:0] slots_less;

  assign reserve    = grant && (zero_left == '0) && (quad_left != '0);
  assign slots_keep = slots + SLOT_W'(slot_free);
  assign slots_less = slots_keep - 1'b1;

  always_ff @(posedge clk) begin
    if (hold) begin
      reserve_valid <= 1'b0;
      slots         <= SLOT_W'(HWB_DEPTH);
    end else begin
      reserve_valid <= reserve;
      slots         <= reserve ? slots_less : slots_keep;
    end
    reserve_sbuf <= cur_sbuf;
  end

  // Decoder credit. The returned amount is registered with its value less
  // one, so that both sums take one carry chain and the grant only selects.
  logic                      return_set;
  logic [CREDIT_W-1:0]       return_value;
  logic signed [CREDIT_W+1:0] return_plain;
  logic signed [CREDIT_W+1:0] return_less;
  logic signed [CREDIT_W+1:0] credit_keep_sum;
  logic signed [CREDIT_W+1:0] credit_spend_sum;
  logic [CREDIT_W-1:0]       credit_keep;
  logic [CREDIT_W-1:0]       credit_spend;

  always_ff @(posedge clk) begin
    if (hold) begin
      return_set   <= 1'b0;
      return_plain <= '0;
      return_less  <= '0;
    end else begin
      return_set   <= credit_set;
      return_plain <= credit_add ? $signed({2'b00, credit_value}) : '0;
      return_less  <= credit_add ? $signed({2'b00, credit_value}) - 1 : -1;
    end
    return_value <= credit_value;
  end

  assign credit_keep_sum  = $signed({2'b00, credit}) + return_plain;
  assign credit_spend_sum = $signed({2'b00, credit}) + return_less;
  assign credit_keep      = credit_keep_sum[CREDIT_W] ? '1 : credit_keep_sum[CREDIT_W-1:0];
  assign credit_spend     = credit_spend_sum[CREDIT_W] ? '1 : credit_spend_sum[CREDIT_W-1:0];

  always_ff @(posedge clk) begin
    if (hold)
      credit <= '0;
    else if (return_set)
      credit <= return_value;
    else if (grant)
      credit <= credit_spend;
    else
      credit <= credit_keep;
  end

  // Grant chain running west, one register per slice tap
  logic [NUM_SLICES-1:0] grant_q;
  logic [2:0]            tap2;
  logic [1:0]            tap1;
  logic                  tap0;

  always_ff @(posedge clk) begin
    if (hold) begin
      grant_q <= '0;
      tap2    <= '0;
      tap1    <= '0;
      tap0    <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++)
        grant_q[s] <= grant && (cur_slice == TAG_W'(s));
      tap2 <= grant_q[2:0];
      tap1 <= tap2[1:0];
      tap0 <= tap1[0];
    end
  end

  assign dec_grant = {grant_q[3], tap2[2], tap1[1], tap0};

  // Judge the checks only after the unit has been held once, since a
  // simulation may start from any register state.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_off === 1'b1)
      check_armed <= 1'b1;
  end

  // Check the writeback slot count and the drain queue
  slots_in_range: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) slots <= SLOT_W'(HWB_DEPTH));
  queue_no_overflow: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(push_valid && (count == (Q_PTR_W+1)'(Q_DEPTH))));

endmodule
