// Realigner data path

module rdm_slice_align
  import rdm_pkg::*;
#(
  localparam int OFS_W     = $clog2(LANES),
  localparam int UNIT_BITS = LANES * LLR_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Issue stage
  input  logic                 iss_valid,
  input  logic                 hdr_read,
  input  logic                 iss_span,
  input  logic [4:0]           iss_offset,
  input  logic [OFS_W-1:0]     iss_start,
  input  logic [OFS_W-1:0]     iss_finish,
  input  logic [QUAD_W-1:0]    fifo_data,

  // Beat as read, for the header
  output logic [QUAD_W-1:0]    beat,

  // Sum stage
  output logic [UNIT_BITS-1:0] addend,
  output logic [LANES-1:0]     addend_mask
);

  logic read_valid;
  logic coarse_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      coarse_valid <= 1'b0;
    end else begin
      read_valid   <= iss_valid;
      coarse_valid <= read_valid;
    end
  end

  // Keep the beat that holds the chunk's last LLR and the beat read before it
  logic                  beat_gclk;
  logic [QUAD_W-1:0]     beat_q;
  logic [QUAD_W-1:0]     prior_q;

  rdm_icg u_icg_beat (
    .clk     (clk),
    .en      (iss_valid | hdr_read),
    .test_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_q  <= fifo_data;
    prior_q <= beat_q;
  end

  assign beat = beat_q;

  // Derive lane masks and the rotation
  logic [QUAD_LLRS-1:0] from_prior_d;
  logic [LANES-1:0]     lane_mask_d;
  logic [QUAD_LLRS-1:0] from_prior_q;
  logic [LANES-1:0]     read_mask_q;
  logic [4:0]           rotate_q;

  always_comb begin
    for (int x = 0; x < QUAD_LLRS; x++)
      from_prior_d[x] = iss_span & (5'(x) >= iss_offset);
    for (int j = 0; j < LANES; j++)
      lane_mask_d[j] = (OFS_W'(j) >= iss_start) & (OFS_W'(j) <= iss_finish);
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      from_prior_q <= from_prior_d;
      read_mask_q  <= lane_mask_d;
      rotate_q     <= iss_offset - 5'(iss_start);
    end
  end

  // Merge the two beats and rotate by whole words
  logic                  coarse_gclk;
  logic [QUAD_W-1:0]     merged;
  logic [QUAD_W-1:0]     coarse_d;
  logic [QUAD_W-1:0]     coarse_q;
  logic [LANES-1:0]      coarse_mask_q;
  logic [2:0]            fine_q;

  always_comb begin
    for (int x = 0; x < QUAD_LLRS; x++)
      merged[x*LLR_W +: LLR_W] = from_prior_q[x] ? prior_q[x*LLR_W +: LLR_W] : beat_q[x*LLR_W +: LLR_W];
  end

  always_comb begin
    coarse_d = '0;
    for (int step = 0; step < 4; step++) begin
      if (rotate_q[4:3] == 2'(step)) begin
        for (int j = 0; j < QUAD_LLRS; j++)
          coarse_d[j*LLR_W +: LLR_W] = merged[((j + 8 * step) % QUAD_LLRS)*LLR_W +: LLR_W];
      end
    end
  end

  rdm_icg u_icg_coarse (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (coarse_gclk)
  );

  always_ff @(posedge coarse_gclk) begin
    coarse_q      <= coarse_d;
    coarse_mask_q <= read_mask_q;
    fine_q        <= rotate_q[2:0];
  end

  // Rotate by single lanes
  logic                  fine_gclk;
  logic [UNIT_BITS-1:0]  fine_d;

  always_comb begin
    fine_d = '0;
    for (int step = 0; step < 8; step++) begin
      if (fine_q == 3'(step)) begin
        for (int j = 0; j < LANES; j++)
          fine_d[j*LLR_W +: LLR_W] = coarse_q[((j + step) % QUAD_LLRS)*LLR_W +: LLR_W];
      end
    end
  end

  rdm_icg u_icg_fine (
    .clk     (clk),
    .en      (coarse_valid),
    .test_en (scan_en),
    .gclk    (fine_gclk)
  );

  always_ff @(posedge fine_gclk) begin
    addend      <= fine_d;
    addend_mask <= coarse_mask_q;
  end

endmodule
