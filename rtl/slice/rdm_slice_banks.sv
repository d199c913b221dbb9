// Circular buffer banks

module rdm_slice_banks
  import rdm_pkg::*;
#(
  localparam int OFS_W     = $clog2(LANES),
  localparam int UNIT_W    = NCB_W - OFS_W,
  localparam int UNIT_BITS = LANES * LLR_W,
  localparam int QUAD_IW   = NCB_W - 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Accumulate read, one cycle before the issue stage
  input  logic                 acc_rd_valid,
  input  logic [UNIT_W-1:0]    acc_rd_unit,

  // Drain read
  input  logic                 drain_rd_valid,
  input  logic [QUAD_IW-1:0]   drain_rd_quad,

  // Accumulate write-back
  input  logic                 acc_wr_valid,
  input  logic [UNIT_W-1:0]    acc_wr_unit,
  input  logic [UNIT_BITS-1:0] acc_wr_data,

  // Load and clear
  input  logic                 load_valid,
  input  logic [QUAD_IW-1:0]   load_quad,
  input  logic [QUAD_W-1:0]    load_data,
  input  logic                 clear_valid,
  input  logic [7:0]           clear_row,

  // Issue stage, for the read-modify-write check
  input  logic                 iss_rmw,
  input  logic [UNIT_W-1:0]    iss_unit,

  // Quad read three cycles after its read request
  output logic [QUAD_W-1:0]    rd_quad
);

  localparam int BANKS          = 16;
  localparam int GROUPS         = 4;
  localparam int SLOTS          = 4;
  localparam int WORD_W         = 64;
  localparam int UNITS_PER_QUAD = QUAD_LLRS / LANES;
  localparam int WORDS_PER_UNIT = LANES / 8;
  localparam int RMW_CYCLES     = 6;

  // Banks and row of a unit or a quad
  function automatic logic [BANKS-1:0] unit_banks(input logic [UNIT_W-1:0] unit);
    int quad;
    int part;
    quad = int'(unit) / UNITS_PER_QUAD;
    part = int'(unit) % UNITS_PER_QUAD;
    unit_banks = '0;
    for (int w = 0; w < WORDS_PER_UNIT; w++)
      unit_banks[(quad % GROUPS) * SLOTS + part * WORDS_PER_UNIT + w] = 1'b1;
  endfunction

  function automatic logic [BANKS-1:0] quad_banks(input logic [1:0] group);
    quad_banks = '0;
    for (int s = 0; s < SLOTS; s++)
      quad_banks[int'(group) * SLOTS + s] = 1'b1;
  endfunction

  function automatic logic [7:0] unit_row(input logic [UNIT_W-1:0] unit);
    unit_row = 8'(int'(unit) / UNITS_PER_QUAD / GROUPS);
  endfunction

  // Merge the read requests
  logic [BANKS-1:0] rd_banks;
  logic [7:0]       rd_row;

  always_comb begin
    rd_banks = '0;
    rd_row   = '0;
    if (acc_rd_valid) begin
      rd_banks = unit_banks(acc_rd_unit);
      rd_row   = unit_row(acc_rd_unit);
    end
    if (drain_rd_valid) begin
      rd_banks = rd_banks | quad_banks(drain_rd_quad[1:0]);
      rd_row   = rd_row | drain_rd_quad[QUAD_IW-1:2];
    end
  end

  // Write data stage, beside the banks
  logic [BANKS-1:0]  wd_banks_d;
  logic [7:0]        wd_row_d;
  logic [QUAD_W-1:0] wd_data_d;
  logic [BANKS-1:0]  wd_banks;
  logic [7:0]        wd_row;
  logic [QUAD_W-1:0] wd_data;
  logic              wd_gclk;

  always_comb begin
    wd_banks_d = '0;
    wd_row_d   = '0;
    wd_data_d  = '0;
    if (acc_wr_valid) begin
      wd_banks_d = unit_banks(acc_wr_unit);
      wd_row_d   = unit_row(acc_wr_unit);
      for (int s = 0; s < SLOTS; s++)
        wd_data_d[s*WORD_W +: WORD_W] = acc_wr_data[(s % WORDS_PER_UNIT)*WORD_W +: WORD_W];
    end
    if (load_valid) begin
      wd_banks_d = wd_banks_d | quad_banks(load_quad[1:0]);
      wd_row_d   = wd_row_d | load_quad[QUAD_IW-1:2];
      wd_data_d  = wd_data_d | load_data;
    end
    if (clear_valid) begin
      wd_banks_d = '1;
      wd_row_d   = wd_row_d | clear_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wd_banks <= '0;
    else
      wd_banks <= wd_banks_d;
  end

  always_ff @(posedge clk) begin
    wd_row <= wd_row_d;
  end

  rdm_icg u_icg_wd (
    .clk     (clk),
    .en      (acc_wr_valid | load_valid | clear_valid),
    .test_en (scan_en),
    .gclk    (wd_gclk)
  );

  always_ff @(posedge wd_gclk) begin
    wd_data <= wd_data_d;
  end

  // Pin registers; a write takes the bank when a read asks for it in the same cycle
  logic [BANKS-1:0]  pin_ce;
  logic [BANKS-1:0]  pin_we;
  logic [7:0]        pin_addr [BANKS];
  logic [QUAD_W-1:0] pin_data;
  logic              pin_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= '0;
      pin_we <= '0;
    end else begin
      pin_ce <= wd_banks | rd_banks;
      pin_we <= wd_banks;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      pin_addr[b] <= wd_banks[b] ? wd_row : rd_row;
  end

  rdm_icg u_icg_pin (
    .clk     (clk),
    .en      (|wd_banks),
    .test_en (scan_en),
    .gclk    (pin_gclk)
  );

  always_ff @(posedge pin_gclk) begin
    pin_data <= wd_data;
  end

  // Track which group was read
  logic [BANKS-1:0]  pin_rd;
  logic [BANKS-1:0]  out_rd;
  logic [GROUPS-1:0] pin_group;
  logic [GROUPS-1:0] out_group;
  logic [GROUPS-1:0] sel_group;

  assign pin_rd = pin_ce & ~pin_we;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign pin_group[g] = |pin_rd[g*SLOTS +: SLOTS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rd    <= '0;
      out_group <= '0;
      sel_group <= '0;
    end else begin
      out_rd    <= pin_rd;
      out_group <= pin_group;
      sel_group <= out_group;
    end
  end

  // Banks with their read registers
  logic [BANKS-1:0][WORD_W-1:0] read_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WORD_W-1:0] rdata;
    logic              read_gclk;
    logic [WORD_W-1:0] read_q;

    rdm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (pin_ce[b]),
      .we    (pin_we[b]),
      .addr  (pin_addr[b]),
      .wdata (pin_data[(b % SLOTS)*WORD_W +: WORD_W]),
      .rdata (rdata)
    );

    rdm_icg u_icg_read (
      .clk     (clk),
      .en      (out_rd[b]),
      .test_en (scan_en),
      .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      read_q <= rdata;
    end

    assign read_word[b] = read_q;
  end

  // Select the read group for each word slot
  logic [QUAD_W-1:0] select_d;
  logic              select_gclk;

  always_comb begin
    select_d = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GROUPS; g++)
        select_d[s*WORD_W +: WORD_W] = select_d[s*WORD_W +: WORD_W] | (read_word[g*SLOTS + s] & {WORD_W{sel_group[g]}});
    end
  end

  rdm_icg u_icg_select (
    .clk     (clk),
    .en      (|sel_group),
    .test_en (scan_en),
    .gclk    (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    rd_quad <= select_d;
  end

  // Arm the checks after eight reset cycles. The key can start anywhere and reaches zero only by
  // shifting during reset, so a random start state before the first reset is never judged.
  logic [15:0] check_key;
  logic        checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[13:0], 2'b00};
  end

  assign checks_off = !rst_n || (check_key != '0);

  // Every word read for a read-modify-write is written back RMW_CYCLES later, within the specification's 7
  logic [BANKS-1:0] rmw_banks;

  assign rmw_banks = iss_rmw ? unit_banks(iss_unit) : '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_rmw_check
    a_rmw_read : assert property (
      @(posedge clk) disable iff (checks_off)
      rmw_banks[b] |-> (pin_ce[b] && !pin_we[b])
    );

    a_rmw_write_back : assert property (
      @(posedge clk) disable iff (checks_off)
      $past(rmw_banks[b], RMW_CYCLES) |-> (pin_ce[b] && pin_we[b] && pin_addr[b] == $past(pin_addr[b], RMW_CYCLES))
    );
  end

endmodule
