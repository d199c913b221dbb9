// Ping-pong buffers

module rdm_front_buffers (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rd_req,
  input  logic                rd_buf,
  input  logic                rd_half,
  input  logic [7:0]          rd_addr,

  input  logic [7:0]          wr_valid,
  input  logic [7:0]          wr_buf,
  input  logic [7:0][7:0]     wr_addr,
  input  logic [7:0][63:0]    wr_data,

  output logic [1:0][3:0][63:0] cap_data
);

  logic                   rst_q;
  logic [1:0][7:0]        ce_q;
  logic [1:0][7:0]        we_q;
  logic [1:0][7:0][7:0]   addr_q;
  wire  [7:0][63:0]       wdata_q;
  logic [1:0][7:0][63:0]  rdata;
  logic                   rd_valid_q;
  logic                   rd_buf_q;
  logic                   rd_half_q;
  logic                   cap_valid_q;
  logic                   cap_buf_q;
  logic                   cap_half_q;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register requests beside each macro
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 8; j++) begin
        logic read_hit;
        logic write_hit;
        read_hit  = rd_req && rd_buf == 1'(x) && rd_half == (j >= 4);
        write_hit = wr_valid[j] && wr_buf[j] == 1'(x);
        if (!rst_q) begin
          ce_q[x][j] <= 1'b0;
          we_q[x][j] <= 1'b0;
        end else begin
          ce_q[x][j] <= read_hit || write_hit;
          we_q[x][j] <= write_hit && !read_hit;
        end
        addr_q[x][j] <= read_hit ? rd_addr : wr_addr[j];
      end
    end
  end

  // Register write data per bank
  for (genvar j = 0; j < 8; j++) begin : g_wdata
    logic        wdata_clk;
    logic [63:0] data_q;

    rdm_icg u_wdata_icg (
      .clk     (clk),
      .en      (wr_valid[j]),
      .test_en (scan_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      data_q <= wr_data[j];
    end

    assign wdata_q[j] = data_q;
  end

  // Instantiate the macros
  for (genvar x = 0; x < 2; x++) begin : g_buf
    for (genvar j = 0; j < 8; j++) begin : g_bank
      rdm_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce_q[x][j]),
        .we    (we_q[x][j]),
        .addr  (addr_q[x][j]),
        .wdata (wdata_q[j]),
        .rdata (rdata[x][j])
      );
    end
  end

  // Track reads to the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rd_valid_q  <= 1'b0;
      cap_valid_q <= 1'b0;
    end else begin
      rd_valid_q  <= rd_req;
      cap_valid_q <= rd_valid_q;
    end
    rd_buf_q   <= rd_buf;
    rd_half_q  <= rd_half;
    cap_buf_q  <= rd_buf_q;
    cap_half_q <= rd_half_q;
  end

  // Capture the read words beside the banks
  for (genvar x = 0; x < 2; x++) begin : g_cap
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic        cap_clk;
      logic [63:0] data_q;

      rdm_icg u_cap_icg (
        .clk     (clk),
        .en      (cap_valid_q && cap_buf_q == 1'(x)),
        .test_en (scan_en),
        .gclk    (cap_clk)
      );

      always_ff @(posedge cap_clk) begin
        data_q <= cap_half_q ? rdata[x][4+i] : rdata[x][i];
      end

      assign cap_data[x][i] = data_q;
    end
  end

endmodule
