// Drain to the decoder and the HARQ store

module rdm_slice_drain
  import rdm_pkg::*;
#(
  localparam int QUAD_IW = NCB_W - 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Code block
  input  logic                 setup,
  input  logic [9:0]           zc2,
  input  logic [NCB_W-1:0]     ncb,
  input  logic [NCB_W-1:0]     fill_start,
  input  logic [NCB_W-1:0]     fill_end,
  input  logic [BEATS_W-1:0]   hld_beats,
  input  logic [BEATS_W-1:0]   dec_beats,

  // Grants and reads
  input  logic                 grant,
  output logic                 rd_valid,
  output logic [QUAD_IW-1:0]   rd_quad,
  input  logic [QUAD_W-1:0]    rd_data,

  // Beats for the output registers
  output logic                 dec_valid,
  output logic                 dec_first,
  output logic                 dec_last,
  output logic [QUAD_W-1:0]    dec_data,
  output logic                 hwb_valid,
  output logic                 hwb_first,
  output logic                 hwb_last,
  output logic [QUAD_W-1:0]    hwb_data,
  output logic                 done
);

  localparam int LANE_W = $clog2(QUAD_LLRS);
  localparam logic [LLR_W-1:0] FILLER_LLR = 8'sd127;

  // Per-block constants
  logic [4:0]           shift;
  logic [QUAD_LLRS-1:0] carry_lanes;
  logic [QUAD_IW-1:0]   fill_start_quad;
  logic [QUAD_IW-1:0]   fill_end_quad;
  logic [QUAD_IW-1:0]   ncb_quad;
  logic [QUAD_LLRS-1:0] fill_start_lanes;
  logic [QUAD_LLRS-1:0] fill_end_lanes;
  logic [QUAD_LLRS-1:0] ncb_lanes;

  always_ff @(posedge clk) begin
    if (setup) begin
      shift           <= zc2[LANE_W-1:0];
      fill_start_quad <= fill_start[NCB_W-1:LANE_W];
      fill_end_quad   <= fill_end[NCB_W-1:LANE_W];
      ncb_quad        <= ncb[NCB_W-1:LANE_W];
      for (int j = 0; j < QUAD_LLRS; j++) begin
        carry_lanes[j]      <= LANE_W'(j) < zc2[LANE_W-1:0];
        fill_start_lanes[j] <= LANE_W'(j) >= fill_start[LANE_W-1:0];
        fill_end_lanes[j]   <= LANE_W'(j) < fill_end[LANE_W-1:0];
        ncb_lanes[j]        <= LANE_W'(j) < ncb[LANE_W-1:0];
      end
    end
  end

  // Count the grants through the punctured beats, the quad reads and at most one carry beat
  logic [4:0]         zeros_left;
  logic [BEATS_W-1:0] quads_left;
  logic [BEATS_W-1:0] beats_left;
  logic [QUAD_IW-1:0] quad;
  logic               first;
  logic               is_zero;
  logic               is_read;

  assign is_zero = zeros_left != '0;
  assign is_read = !is_zero & (quads_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeros_left <= '0;
      quads_left <= '0;
      beats_left <= '0;
      quad       <= '0;
      first      <= 1'b0;
    end else if (setup) begin
      zeros_left <= zc2[9:LANE_W];
      quads_left <= hld_beats;
      beats_left <= dec_beats;
      quad       <= '0;
      first      <= 1'b1;
    end else if (grant) begin
      first      <= 1'b0;
      beats_left <= beats_left - 1'b1;
      if (is_zero)
        zeros_left <= zeros_left - 1'b1;
      else if (is_read) begin
        quads_left <= quads_left - 1'b1;
        quad       <= quad + 1'b1;
      end
    end
  end

  assign rd_valid = grant & is_read;
  assign rd_quad  = quad;

  // Carry the beat's flags down the pipeline
  typedef struct packed {
    logic valid;
    logic read;
    logic first;
    logic last;
    logic hwb_first;
    logic hwb_last;
  } beat_flags_t;

  localparam int STAGES = 6;

  beat_flags_t        flags [STAGES];
  beat_flags_t        flags_d;
  logic [QUAD_IW-1:0] flag_quad;

  assign flags_d = '{
    valid:     grant,
    read:      is_read,
    first:     first,
    last:      beats_left == BEATS_W'(1),
    hwb_first: is_read & (quad == '0),
    hwb_last:  is_read & (quads_left == BEATS_W'(1))
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        flags[i] <= '0;
    end else begin
      flags[0] <= grant ? flags_d : '0;
      for (int i = 1; i < STAGES; i++)
        flags[i] <= flags[i-1];
    end
  end

  always_ff @(posedge clk) begin
    flag_quad <= quad;
  end

  // Place the quad against the filler range and the buffer end
  logic after_fill_start;
  logic at_fill_start;
  logic before_fill_end;
  logic at_fill_end;
  logic before_ncb;
  logic at_ncb;

  always_ff @(posedge clk) begin
    after_fill_start <= flag_quad > fill_start_quad;
    at_fill_start    <= flag_quad == fill_start_quad;
    before_fill_end  <= flag_quad < fill_end_quad;
    at_fill_end      <= flag_quad == fill_end_quad;
    before_ncb       <= flag_quad < ncb_quad;
    at_ncb           <= flag_quad == ncb_quad;
  end

  // Build the lane masks, then wait for the read data
  logic [QUAD_LLRS-1:0] filler_mask;
  logic [QUAD_LLRS-1:0] inside_mask;
  logic [QUAD_LLRS-1:0] filler_mask_d1;
  logic [QUAD_LLRS-1:0] inside_mask_d1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUAD_LLRS; j++) begin
      filler_mask[j] <= (after_fill_start | (at_fill_start & fill_start_lanes[j]))
                      & (before_fill_end | (at_fill_end & fill_end_lanes[j]));
      inside_mask[j] <= before_ncb | (at_ncb & ncb_lanes[j]);
    end
    filler_mask_d1 <= filler_mask;
    inside_mask_d1 <= inside_mask;
  end

  // Substitute filler and beyond-Ncb lanes
  logic              subst_gclk;
  logic [QUAD_W-1:0] dec_quad_d;
  logic [QUAD_W-1:0] hwb_quad_d;
  logic [QUAD_W-1:0] dec_quad;
  logic [QUAD_W-1:0] hwb_quad;

  always_comb begin
    for (int j = 0; j < QUAD_LLRS; j++) begin
      if (!flags[3].read || !inside_mask_d1[j]) begin
        dec_quad_d[j*LLR_W +: LLR_W] = '0;
        hwb_quad_d[j*LLR_W +: LLR_W] = '0;
      end else begin
        dec_quad_d[j*LLR_W +: LLR_W] = filler_mask_d1[j] ? FILLER_LLR : rd_data[j*LLR_W +: LLR_W];
        hwb_quad_d[j*LLR_W +: LLR_W] = rd_data[j*LLR_W +: LLR_W];
      end
    end
  end

  rdm_icg u_icg_subst (
    .clk     (clk),
    .en      (flags[3].valid),
    .test_en (scan_en),
    .gclk    (subst_gclk)
  );

  always_ff @(posedge subst_gclk) begin
    dec_quad <= dec_quad_d;
    hwb_quad <= hwb_quad_d;
  end

  // Rotate by 2Zc mod 32 lanes
  logic                rotate_gclk;
  logic [QUAD_W-1:0]   rotated_d;
  logic [QUAD_W-1:0]   rotated;
  logic [QUAD_W-1:0]   hwb_held;

  always_comb begin
    for (int j = 0; j < QUAD_LLRS; j++) begin
      logic [4:0] source;
      source = 5'(j) - shift;
      rotated_d[j*LLR_W +: LLR_W] = dec_quad[{source, 3'b000} +: LLR_W];
    end
  end

  rdm_icg u_icg_rotate (
    .clk     (clk),
    .en      (flags[4].valid),
    .test_en (scan_en),
    .gclk    (rotate_gclk)
  );

  always_ff @(posedge rotate_gclk) begin
    rotated  <= rotated_d;
    hwb_held <= hwb_quad;
  end

  // Merge the carry of the previous quad
  logic              carry_gclk;
  logic [QUAD_W-1:0] carry;
  beat_flags_t       out_flags;

  assign out_flags = flags[5];

  rdm_icg u_icg_carry (
    .clk     (clk),
    .en      (out_flags.valid),
    .test_en (scan_en),
    .gclk    (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    carry <= rotated;
  end

  always_comb begin
    for (int j = 0; j < QUAD_LLRS; j++) begin
      if (!out_flags.valid)
        dec_data[j*LLR_W +: LLR_W] = '0;
      else if (carry_lanes[j])
        dec_data[j*LLR_W +: LLR_W] = out_flags.first ? '0 : carry[j*LLR_W +: LLR_W];
      else
        dec_data[j*LLR_W +: LLR_W] = rotated[j*LLR_W +: LLR_W];
    end
  end

  assign dec_valid = out_flags.valid;
  assign dec_first = out_flags.valid & out_flags.first;
  assign dec_last  = out_flags.valid & out_flags.last;
  assign hwb_valid = out_flags.valid & out_flags.read;
  assign hwb_first = out_flags.valid & out_flags.hwb_first;
  assign hwb_last  = out_flags.valid & out_flags.hwb_last;
  assign hwb_data  = hwb_valid ? hwb_held : '0;

  // Report the last beat once it is at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= dec_last;
  end

endmodule
