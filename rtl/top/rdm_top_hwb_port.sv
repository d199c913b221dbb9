// Writeback output chain, port FIFO and port registers

module rdm_top_hwb_port
  import rdm_pkg::*;
#(
  parameter int DEPTH = 18
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  port_rst_n,
  input  logic                  hold,
  input  logic                  check_off,

  // Slice outputs, zero unless valid
  input  logic [NUM_SLICES-1:0] slice_hwb_valid,
  input  logic [NUM_SLICES-1:0] slice_hwb_first,
  input  logic [NUM_SLICES-1:0] slice_hwb_last,
  input  logic [QUAD_W-1:0]     slice_hwb_data [NUM_SLICES],

  // Slot reservations from the drain scheduler, in grant order
  input  logic                  reserve_valid,
  input  logic [SBUF_W-1:0]     reserve_sbuf,
  output logic                  slot_free,
  output logic                  written,

  // HARQ writeback port
  output logic                  hwb_valid,
  input  logic                  hwb_ready,
  output logic [QUAD_W-1:0]     hwb_data,
  output logic                  hwb_first,
  output logic                  hwb_last,
  output logic [SBUF_W-1:0]     hwb_sbuf
);

  localparam int BEAT_W        = QUAD_W + 2;
  localparam int COUNT_W       = $clog2(DEPTH + 1);
  localparam int RETURN_STAGES = 2;

  // OR chain running west from slice 3 to slice 0, as the decoder chain does
  logic              chain_valid [NUM_SLICES+1];
  logic [BEAT_W-1:0] chain_data [NUM_SLICES+1];

  assign chain_valid[NUM_SLICES] = 1'b0;
  assign chain_data[NUM_SLICES]  = '0;

  for (genvar s = NUM_SLICES - 1; s >= 0; s--) begin : g_chain
    rdm_top_or_stage #(
      .WIDTH (BEAT_W)
    ) u_stage (
      .clk       (clk),
      .scan_en   (scan_en),
      .hold      (hold),
      .check_off (check_off),
      .up_valid  (chain_valid[s+1]),
      .up_data   (chain_data[s+1]),
      .tap_valid (slice_hwb_valid[s]),
      .tap_data  ({slice_hwb_first[s], slice_hwb_last[s], slice_hwb_data[s]}),
      .valid     (chain_valid[s]),
      .data      (chain_data[s])
    );
  end

  // Return stages east to the port
  logic              back_valid [RETURN_STAGES+1];
  logic [BEAT_W-1:0] back_data [RETURN_STAGES+1];

  assign back_valid[0] = chain_valid[0];
  assign back_data[0]  = chain_data[0];

  for (genvar i = 1; i <= RETURN_STAGES; i++) begin : g_back
    always_ff @(posedge clk) begin
      if (hold)
        back_valid[i] <= 1'b0;
      else
        back_valid[i] <= back_valid[i-1];
    end

    rdm_top_gated_reg #(
      .WIDTH (BEAT_W)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (back_valid[i-1]),
      .d       (back_data[i-1]),
      .q       (back_data[i])
    );
  end

  // FIFO storage; every beat has a slot reserved at its grant. The pointers
  // are one-hot, so that the read is an AND-OR of the entries.
  logic                       write;
  logic [BEAT_W-1:0]          write_data;
  logic [BEAT_W-1:0]          store [DEPTH];
  logic [SBUF_W-1:0]          sbuf_store [DEPTH];
  logic [DEPTH-1:0]           write_select;
  logic [DEPTH-1:0]           read_select;
  logic [DEPTH-1:0]           reserve_select;
  logic [COUNT_W-1:0]         count;
  logic                       load;
  logic [BEAT_W+SBUF_W-1:0]   read_data;

  assign write      = back_valid[RETURN_STAGES];
  assign write_data = back_data[RETURN_STAGES];

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    rdm_top_gated_reg #(
      .WIDTH (BEAT_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (write && write_select[i]),
      .d       (write_data),
      .q       (store[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reserve_valid && reserve_select[i])
        sbuf_store[i] <= reserve_sbuf;
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i])
        read_data = read_data | {sbuf_store[i], store[i]};
    end
  end

  // Move the oldest beat to the port register whenever it is empty or taken.
  // Both next values of the count and the read pointer are formed from
  // registers, so that hwb_ready only selects between them.
  logic                 stored;
  logic [COUNT_W-1:0]   count_keep;
  logic [COUNT_W-1:0]   count_less;
  logic [DEPTH-1:0]     read_next;

  assign stored     = count != '0;
  assign load       = stored && (!hwb_valid || hwb_ready);
  assign count_keep = count + COUNT_W'(write);
  assign count_less = count_keep - 1'b1;
  assign read_next  = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (hold) begin
      write_select   <= DEPTH'(1);
      read_select    <= DEPTH'(1);
      reserve_select <= DEPTH'(1);
      count          <= '0;
      slot_free      <= 1'b0;
    end else begin
      if (write)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (reserve_valid)
        reserve_select <= {reserve_select[DEPTH-2:0], reserve_select[DEPTH-1]};
      read_select <= load ? read_next : read_select;
      count       <= load ? count_less : count_keep;
      slot_free   <= load;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n || hold)
      hwb_valid <= 1'b0;
    else
      hwb_valid <= load || (hwb_valid && !hwb_ready);
  end

  // Report each code block whose last writeback beat has been taken
  always_ff @(posedge clk) begin
    if (hold)
      written <= 1'b0;
    else
      written <= hwb_valid && hwb_ready && hwb_last;
  end

  rdm_top_gated_reg #(
    .WIDTH (BEAT_W + SBUF_W)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (load || hold || !port_rst_n),
    .d       ((hold || !port_rst_n) ? '0 : read_data),
    .q       ({hwb_sbuf, hwb_first, hwb_last, hwb_data})
  );

  // Judge the checks only after the unit has been held once, since a
  // simulation may start from any register state.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_off === 1'b1)
      check_armed <= 1'b1;
  end

  // Check that the reservations keep the FIFO from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(write && (count == COUNT_W'(DEPTH)) && !load));

endmodule
