// AXI4-Lite register slave on the register clock

module rdm_top_axil (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctrl_enable,
  output logic        clear_counts,
  output logic [1:0]  error_clear,

  input  logic [31:0] status_word,
  input  logic [31:0] error_word,
  input  logic [31:0] blocks_in,
  input  logic [31:0] blocks_out,
  input  logic [31:0] error_count,
  input  logic [31:0] credit_word
);

  localparam logic [31:0] ID_VALUE = 32'h52444D01;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_CTRL      = 6'h01;
  localparam logic [5:0] ADDR_STATUS    = 6'h02;
  localparam logic [5:0] ADDR_ERR       = 6'h03;
  localparam logic [5:0] ADDR_CB_IN     = 6'h04;
  localparam logic [5:0] ADDR_CB_OUT    = 6'h05;
  localparam logic [5:0] ADDR_ERR_COUNT = 6'h06;
  localparam logic [5:0] ADDR_CREDIT    = 6'h07;

  // Register domain release, two reg_clk edges after reg_rst_n rises
  logic [1:0] release_count;
  logic       open;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      release_count <= '0;
      open          <= 1'b0;
    end else begin
      if (release_count != 2'd2)
        release_count <= release_count + 2'd1;
      open <= open || (release_count == 2'd1);
    end
  end

  // Write channel
  logic       aw_fire;
  logic       w_fire;
  logic       aw_held;
  logic       w_held;
  logic [7:0] aw_addr;
  logic [31:0] w_data;
  logic       aw_have;
  logic       w_have;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic       write;
  logic       write_listed;
  logic       bvalid_next;

  assign aw_fire      = s_axil_awvalid && s_axil_awready;
  assign w_fire       = s_axil_wvalid && s_axil_wready;
  assign aw_have      = aw_held || aw_fire;
  assign w_have       = w_held || w_fire;
  assign write_addr   = aw_held ? aw_addr : s_axil_awaddr;
  assign write_data   = w_held ? w_data : s_axil_wdata;
  assign write        = aw_have && w_have;
  assign write_listed = (write_addr[1:0] == 2'd0) && (write_addr[7:5] == 3'd0);
  assign bvalid_next  = write || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= OKAY;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_held        <= aw_have && !write;
      w_held         <= w_have && !write;
      s_axil_bvalid  <= bvalid_next;
      if (write)
        s_axil_bresp <= write_listed ? OKAY : SLVERR;
      s_axil_awready <= open && !(aw_have && !write) && !bvalid_next;
      s_axil_wready  <= open && !(w_have && !write) && !bvalid_next;
    end
    if (aw_fire)
      aw_addr <= s_axil_awaddr;
    if (w_fire)
      w_data <= s_axil_wdata;
  end

  // CTRL and the one-cycle requests toward the core
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl_enable  <= 1'b1;
      clear_counts <= 1'b0;
      error_clear  <= '0;
    end else begin
      clear_counts <= 1'b0;
      error_clear  <= '0;
      if (write && write_listed && (write_addr[7:2] == ADDR_CTRL)) begin
        ctrl_enable  <= write_data[0];
        clear_counts <= write_data[1];
      end
      if (write && write_listed && (write_addr[7:2] == ADDR_ERR))
        error_clear <= write_data[1:0];
    end
  end

  // Read channel; the value is taken at the edge that accepts the address
  logic        ar_fire;
  logic        rvalid_next;
  logic        read_listed;
  logic [31:0] read_value;

  assign ar_fire     = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = ar_fire || (s_axil_rvalid && !s_axil_rready);
  assign read_listed = (s_axil_araddr[1:0] == 2'd0) && (s_axil_araddr[7:5] == 3'd0);

  always_comb begin
    case (s_axil_araddr[7:2])
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:    read_value = status_word;
      ADDR_ERR:       read_value = error_word;
      ADDR_CB_IN:     read_value = blocks_in;
      ADDR_CB_OUT:    read_value = blocks_out;
      ADDR_ERR_COUNT: read_value = error_count;
      ADDR_CREDIT:    read_value = credit_word;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_rdata   <= '0;
      s_axil_rresp   <= OKAY;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid  <= rvalid_next;
      s_axil_arready <= open && !rvalid_next;
      if (ar_fire) begin
        s_axil_rdata <= read_listed ? read_value : '0;
        s_axil_rresp <= read_listed ? OKAY : SLVERR;
      end
    end
  end

endmodule
