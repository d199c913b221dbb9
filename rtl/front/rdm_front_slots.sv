// Per-bank word queues

module rdm_front_slots (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       slot_we,
  input  logic             slot_flush,
  input  logic [7:0][2:0]  slot_bank,
  input  logic [7:0][7:0]  slot_addr,
  input  logic [7:0]       slot_buf,
  input  logic [7:0][63:0] slot_data,
  input  logic [7:0][7:0]  slot_grant,
  output logic [7:0][7:0]  slot_busy,
  output logic [7:0]       flush_busy,

  output logic [7:0]       wr_valid,
  output logic [7:0]       wr_buf,
  output logic [7:0][7:0]  wr_addr,
  output logic [7:0][63:0] wr_data,

  output logic [1:0][3:0]  written
);

  // Each bank queue has one entry per row, because within a code block a row sends a bank at most one word in
  // 4 Qm cycles. The boundary words that end a code block get eight entries of their own, one per boundary,
  // shared by the banks. They can all fall in one bank, which the next code block's rows may need at once.
  localparam int ENTRY_W = 64 + 8 + 1;

  logic                       rst_q;
  logic [7:0][7:0]            busy_q;
  wire  [7:0][7:0][ENTRY_W-1:0] entry_q;
  logic [7:0][7:0]            grant;
  logic [7:0][7:0]            fbusy_q;
  wire  [7:0][ENTRY_W-1:0]    fentry_q;
  logic [7:0][7:0]            fgrant;
  logic [1:0][3:0]            written_q;
  logic [7:0]                 wrote_q;
  logic [7:0]                 wrote_buf_q;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Store entries behind clock gates
  for (genvar j = 0; j < 8; j++) begin : g_bank
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic               entry_clk;
      logic [ENTRY_W-1:0] data_q;

      rdm_icg u_entry_icg (
        .clk     (clk),
        .en      (slot_we[r] && !slot_flush && slot_bank[r] == 3'(j)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= {slot_buf[r], slot_addr[r], slot_data[r]};
      end

      assign entry_q[j][r] = data_q;
    end
  end

  // Store boundary words
  for (genvar b = 0; b < 8; b++) begin : g_bound
    logic               bound_clk;
    logic [ENTRY_W-1:0] data_q;

    rdm_icg u_bound_icg (
      .clk     (clk),
      .en      (slot_we[b] && slot_flush),
      .test_en (scan_en),
      .gclk    (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      data_q <= {slot_buf[b], slot_addr[b], slot_data[b]};
    end

    assign fentry_q[b] = data_q;
  end

  // Write the row that the row stage granted a cycle ahead, and a boundary word only where no row is busy
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      grant[j]  = slot_grant[j];
      fgrant[j] = busy_q[j] == '0 ? fbusy_q[j] & (~fbusy_q[j] + 8'd1) : '0;
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q  <= '0;
      fbusy_q <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        for (int r = 0; r < 8; r++) begin
          if (slot_we[r] && !slot_flush && slot_bank[r] == 3'(j)) begin
            busy_q[j][r] <= 1'b1;
          end else if (grant[j][r]) begin
            busy_q[j][r] <= 1'b0;
          end
          if (slot_we[r] && slot_flush && slot_bank[r] == 3'(j)) begin
            fbusy_q[j][r] <= 1'b1;
          end else if (fgrant[j][r]) begin
            fbusy_q[j][r] <= 1'b0;
          end
        end
      end
    end
  end

  assign slot_busy = busy_q;

  always_comb begin
    flush_busy = '0;
    for (int j = 0; j < 8; j++) begin
      flush_busy = flush_busy | fbusy_q[j];
    end
  end

  // Select each bank's write
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [ENTRY_W-1:0] chosen;
      chosen = '0;
      for (int r = 0; r < 8; r++) begin
        if (grant[j][r]) begin
          chosen = chosen | entry_q[j][r];
        end
        if (fgrant[j][r]) begin
          chosen = chosen | fentry_q[r];
        end
      end
      wr_valid[j] = busy_q[j] != '0 || fbusy_q[j] != '0;
      {wr_buf[j], wr_addr[j], wr_data[j]} = chosen;
    end
  end

  // Count words per buffer
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wrote_q   <= '0;
      written_q <= '0;
    end else begin
      wrote_q <= wr_valid;
      for (int x = 0; x < 2; x++) begin
        logic [3:0] sum;
        sum = '0;
        for (int j = 0; j < 8; j++) begin
          sum = sum + 4'(wrote_q[j] && wrote_buf_q[j] == 1'(x));
        end
        written_q[x] <= sum;
      end
    end
    wrote_buf_q <= wr_buf;
  end

  assign written = written_q;

endmodule
