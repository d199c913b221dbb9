// Accumulate sum stage and forwarding history

module rdm_slice_accum
  import rdm_pkg::*;
#(
  localparam int OFS_W     = $clog2(LANES),
  localparam int UNIT_W    = NCB_W - OFS_W,
  localparam int UNIT_BITS = LANES * LLR_W,
  localparam int AGES      = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 active,

  // Issue stage
  input  logic                 iss_valid,
  input  logic [UNIT_W-1:0]    iss_unit,
  input  logic [AGES-1:0]      iss_age,

  // Sum stage operands
  input  logic [QUAD_W-1:0]    stored_quad,
  input  logic [UNIT_BITS-1:0] addend,
  input  logic [LANES-1:0]     addend_mask,

  // Write data stage
  output logic                 wr_valid,
  output logic [UNIT_W-1:0]    wr_unit,
  output logic [UNIT_BITS-1:0] wr_data
);

  localparam int UNITS_PER_QUAD = QUAD_LLRS / LANES;
  localparam int HISTORY        = AGES - 2;

  // Carry the chunk down the pipeline
  logic              read_valid;
  logic              select_valid;
  logic              sum_valid;
  logic [AGES-1:0]   read_age;
  logic [AGES-1:0]   select_age;
  logic [UNIT_W-1:0] read_unit;
  logic [UNIT_W-1:0] select_unit;
  logic [UNIT_W-1:0] sum_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      sum_valid    <= 1'b0;
      wr_valid     <= 1'b0;
    end else begin
      read_valid   <= iss_valid;
      select_valid <= read_valid;
      sum_valid    <= select_valid;
      wr_valid     <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_age    <= iss_age;
    read_unit   <= iss_unit;
    select_age  <= read_age;
    select_unit <= read_unit;
    sum_unit    <= select_unit;
    wr_unit     <= sum_unit;
  end

  // Keep the sums of the last chunks, one per cycle
  logic                 history_gclk;
  logic [UNIT_BITS-1:0] history [HISTORY];
  logic [UNIT_BITS-1:0] sum_q;

  rdm_icg u_icg_history (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (history_gclk)
  );

  always_ff @(posedge history_gclk) begin
    history[0] <= sum_q;
    for (int i = 1; i < HISTORY; i++)
      history[i] <= history[i-1];
  end

  // Select ages 2 to 6 a cycle ahead, so that only age 1 closes the loop.
  // The source selects are kept once per lane to keep their fanout off the loop.
  logic                 forward_gclk;
  logic [UNIT_BITS-1:0] forward_d;
  logic [UNIT_BITS-1:0] forward_q;
  logic [LANES-1:0]     take_sum;
  logic [LANES-1:0]     take_forward;
  logic [UNITS_PER_QUAD-1:0][LANES-1:0] take_stored;

  always_comb begin
    forward_d = select_age[1] ? sum_q : '0;
    for (int i = 0; i < HISTORY; i++)
      forward_d = forward_d | (history[i] & {UNIT_BITS{select_age[i+2]}});
  end

  rdm_icg u_icg_forward (
    .clk     (clk),
    .en      (select_valid),
    .test_en (scan_en),
    .gclk    (forward_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    forward_q    <= forward_d;
    take_sum     <= {LANES{select_age[0]}};
    take_forward <= {LANES{|select_age[AGES-1:1]}};
    for (int i = 0; i < UNITS_PER_QUAD; i++)
      take_stored[i] <= {LANES{~|select_age & (int'(select_unit) % UNITS_PER_QUAD == i)}};
  end

  // Pick the current value of the unit
  logic [UNIT_BITS-1:0] current;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      current[l*LLR_W +: LLR_W] = (sum_q[l*LLR_W +: LLR_W] & {LLR_W{take_sum[l]}})
                                | (forward_q[l*LLR_W +: LLR_W] & {LLR_W{take_forward[l]}});
      for (int i = 0; i < UNITS_PER_QUAD; i++)
        current[l*LLR_W +: LLR_W] = current[l*LLR_W +: LLR_W]
                                  | (stored_quad[(i*LANES + l)*LLR_W +: LLR_W] & {LLR_W{take_stored[i][l]}});
    end
  end

  // Add and saturate the lanes of the chunk
  logic                 sum_gclk;
  logic [UNIT_BITS-1:0] combined;
  logic [UNIT_BITS-1:0] sum_d;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rdm_slice_sat u_sat (
      .stored (current[l*LLR_W +: LLR_W]),
      .addend (addend[l*LLR_W +: LLR_W]),
      .sum    (combined[l*LLR_W +: LLR_W])
    );

    assign sum_d[l*LLR_W +: LLR_W] = addend_mask[l] ? combined[l*LLR_W +: LLR_W] : current[l*LLR_W +: LLR_W];
  end

  rdm_icg u_icg_sum (
    .clk     (clk),
    .en      (sum_valid),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_q <= sum_d;
  end

  assign wr_data = sum_q;

endmodule
