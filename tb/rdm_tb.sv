// Juazeiro-RDM top-level testbench

`timescale 1ns / 1ps

module rdm_tb;

  import rdm_ref_pkg::*;
  import rdm_tb_pkg::*;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Descriptors
  logic         desc_valid;
  logic         desc_ready;
  logic [14:0]  desc_e;
  logic [3:0]   desc_qm;
  logic [1:0]   desc_rv;
  logic         desc_bg;
  logic [8:0]   desc_zc;
  logic [14:0]  desc_ncb;
  logic [10:0]  desc_filler;
  logic         desc_ndi;
  logic [7:0]   desc_sbuf;
  logic         desc_tb_last;

  // Demapper stream
  logic         llr_valid;
  logic         llr_ready;
  logic [127:0] llr_data;

  // HARQ load
  logic         hld_req_valid;
  logic         hld_req_ready;
  logic [7:0]   hld_req_sbuf;
  logic [9:0]   hld_req_beats;
  logic [1:0]   hld_req_tag;
  logic         hld_valid;
  logic         hld_ready;
  logic [255:0] hld_data;
  logic [1:0]   hld_tag;
  logic         hld_last;
  logic         hld_flush;
  logic         hld_flush_done;

  // Decoder
  logic         dec_valid;
  logic [255:0] dec_data;
  logic         dec_first;
  logic         dec_last;
  logic         dec_sync;
  logic         dec_credit_valid;
  logic [11:0]  dec_credit_count;
  logic         dec_credit_init;

  // HARQ writeback
  logic         hwb_valid;
  logic         hwb_ready;
  logic [255:0] hwb_data;
  logic         hwb_first;
  logic         hwb_last;
  logic [7:0]   hwb_sbuf;

  // Registers
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  // Scan
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  // Reset state as the bench sees it
  longint cycle;
  int     core_high_edges;
  int     core_low_edges;
  logic   core_reset_acted;
  int     reg_high_edges;
  logic   reg_reset_acted;
  int     reg_resets;
  bit     core_active;
  bit     core_window;
  bit     reg_active;
  bit     reg_window;

  // Register map
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_ERR       = 8'h0C;
  localparam logic [7:0] ADDR_CB_IN     = 8'h10;
  localparam logic [7:0] ADDR_CB_OUT    = 8'h14;
  localparam logic [7:0] ADDR_ERR_COUNT = 8'h18;
  localparam logic [7:0] ADDR_CREDIT    = 8'h1C;
  localparam logic [31:0] ID_VALUE      = 32'h52444D01;
  localparam logic [1:0] OKAY           = 2'd0;
  localparam logic [1:0] SLVERR         = 2'd2;

  // The resets change a little after the edge that the run waited for, as the
  // AXI4-Lite driver's signals do. A change at the edge itself is seen at that
  // edge by some simulators and at the next one by others.
  localparam real DRIVE_DELAY_NS = 0.05;

  real    half_period_ns;
  string  test_name;
  int     enable_expected;
  longint enable_changed_cycle;
  longint run_cycle_limit;

  rdm_top dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_e           (desc_e),
    .desc_qm          (desc_qm),
    .desc_rv          (desc_rv),
    .desc_bg          (desc_bg),
    .desc_zc          (desc_zc),
    .desc_ncb         (desc_ncb),
    .desc_filler      (desc_filler),
    .desc_ndi         (desc_ndi),
    .desc_sbuf        (desc_sbuf),
    .desc_tb_last     (desc_tb_last),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .hld_req_valid    (hld_req_valid),
    .hld_req_ready    (hld_req_ready),
    .hld_req_sbuf     (hld_req_sbuf),
    .hld_req_beats    (hld_req_beats),
    .hld_req_tag      (hld_req_tag),
    .hld_valid        (hld_valid),
    .hld_ready        (hld_ready),
    .hld_data         (hld_data),
    .hld_tag          (hld_tag),
    .hld_last         (hld_last),
    .hld_flush        (hld_flush),
    .hld_flush_done   (hld_flush_done),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_sync         (dec_sync),
    .dec_credit_valid (dec_credit_valid),
    .dec_credit_count (dec_credit_count),
    .dec_credit_init  (dec_credit_init),
    .hwb_valid        (hwb_valid),
    .hwb_ready        (hwb_ready),
    .hwb_data         (hwb_data),
    .hwb_first        (hwb_first),
    .hwb_last         (hwb_last),
    .hwb_sbuf         (hwb_sbuf),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  rdm_tb_descriptors u_descriptors (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .core_high_edges  (core_high_edges),
    .core_reset_acted (core_reset_acted),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_e           (desc_e),
    .desc_qm          (desc_qm),
    .desc_rv          (desc_rv),
    .desc_bg          (desc_bg),
    .desc_zc          (desc_zc),
    .desc_ncb         (desc_ncb),
    .desc_filler      (desc_filler),
    .desc_ndi         (desc_ndi),
    .desc_sbuf        (desc_sbuf),
    .desc_tb_last     (desc_tb_last)
  );

  rdm_tb_demapper u_demapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .core_high_edges  (core_high_edges),
    .core_reset_acted (core_reset_acted),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data)
  );

  rdm_tb_harq_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .core_high_edges  (core_high_edges),
    .core_reset_acted (core_reset_acted),
    .hld_req_valid    (hld_req_valid),
    .hld_req_ready    (hld_req_ready),
    .hld_req_sbuf     (hld_req_sbuf),
    .hld_req_beats    (hld_req_beats),
    .hld_req_tag      (hld_req_tag),
    .hld_valid        (hld_valid),
    .hld_ready        (hld_ready),
    .hld_data         (hld_data),
    .hld_tag          (hld_tag),
    .hld_last         (hld_last),
    .hld_flush        (hld_flush),
    .hld_flush_done   (hld_flush_done),
    .hwb_valid        (hwb_valid),
    .hwb_ready        (hwb_ready),
    .hwb_data         (hwb_data),
    .hwb_first        (hwb_first),
    .hwb_last         (hwb_last),
    .hwb_sbuf         (hwb_sbuf)
  );

  rdm_tb_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .core_high_edges  (core_high_edges),
    .core_reset_acted (core_reset_acted),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_sync         (dec_sync),
    .dec_credit_valid (dec_credit_valid),
    .dec_credit_count (dec_credit_count),
    .dec_credit_init  (dec_credit_init)
  );

  rdm_tb_axil u_axil (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_high_edges   (reg_high_edges),
    .reg_reset_acted  (reg_reset_acted),
    .reg_resets       (reg_resets),
    .awaddr           (s_axil_awaddr),
    .awvalid          (s_axil_awvalid),
    .awready          (s_axil_awready),
    .wdata            (s_axil_wdata),
    .wstrb            (s_axil_wstrb),
    .wvalid           (s_axil_wvalid),
    .wready           (s_axil_wready),
    .bresp            (s_axil_bresp),
    .bvalid           (s_axil_bvalid),
    .bready           (s_axil_bready),
    .araddr           (s_axil_araddr),
    .arvalid          (s_axil_arvalid),
    .arready          (s_axil_arready),
    .rdata            (s_axil_rdata),
    .rresp            (s_axil_rresp),
    .rvalid           (s_axil_rvalid),
    .rready           (s_axil_rready)
  );

  // Generate clk and the edge-aligned half-rate reg_clk in one process
  initial begin
    real period_ns;
    clk     = 0;
    reg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    half_period_ns = $floor(period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
    forever begin
      #(half_period_ns);
      clk     = 1;
      reg_clk = ~reg_clk;
      #(half_period_ns);
      clk     = 0;
    end
  end

  initial begin
    rst_n     = 0;
    reg_rst_n = 0;
    scan_en   = 0;
    scan_in   = '0;
    cycle            = 0;
    core_high_edges  = 0;
    core_low_edges   = 0;
    core_reset_acted = 0;
    reg_high_edges   = 0;
    reg_reset_acted  = 0;
    reg_resets       = 0;
  end

  // Count the edges since each reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_high_edges  <= 0;
      core_low_edges   <= (core_reset_acted && core_high_edges == 0) ? core_low_edges + 1 : 1;
      core_reset_acted <= 1;
    end else if (core_high_edges < 1000000) begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_high_edges  <= 0;
      reg_reset_acted <= 1;
      if (reg_high_edges != 0 || !reg_reset_acted)
        reg_resets <= reg_resets + 1;
    end else if (reg_high_edges < 1000000) begin
      reg_high_edges <= reg_high_edges + 1;
    end
  end

  // rst_n passes two registers, so the outputs are judged from the third edge of the low run
  assign core_window = core_reset_acted && core_high_edges <= RST_RELEASE && core_low_edges >= RST_DELAY + 1;
  assign core_active = core_reset_acted && rst_n && core_high_edges >= RST_RELEASE + 1;
  assign reg_window  = reg_reset_acted && reg_high_edges <= REG_RST_RELEASE;
  assign reg_active  = reg_reset_acted && reg_rst_n && reg_high_edges >= REG_RST_RELEASE + 1;

  // Core port protocol
  logic         hld_req_wait;
  logic [19:0]  hld_req_held;
  logic         hwb_wait;
  logic [266:0] hwb_held;

  initial begin
    hld_req_wait = 0;
    hld_req_held = 0;
    hwb_wait     = 0;
    hwb_held     = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_clear();
      hld_req_wait <= 0;
      hwb_wait     <= 0;
    end

    // Nothing passes while the core is in reset
    if (core_window) begin
      assert (llr_ready === 1'b0 && desc_ready === 1'b0 && hld_ready === 1'b0)
        else fail($sformatf("ready high in core reset (llr %b desc %b hld %b)", llr_ready, desc_ready, hld_ready));
      assert (hld_req_valid === 1'b0 && dec_valid === 1'b0 && hwb_valid === 1'b0)
        else fail($sformatf("valid high in core reset (hld_req %b dec %b hwb %b)", hld_req_valid, dec_valid, hwb_valid));
      assert (dec_sync === 1'b1 && hld_flush === 1'b1)
        else fail($sformatf("dec_sync %b hld_flush %b in core reset", dec_sync, hld_flush));
    end

    if (core_active) begin
      assert (!$isunknown({llr_ready, desc_ready, hld_req_valid, dec_valid, dec_sync, hwb_valid, hld_flush}))
        else fail("core control output unknown after reset");
      assert (hld_ready === 1'b1)
        else fail("hld_ready low outside reset");

      // Valid and its item stay until the transfer
      assert (!hld_req_wait || (hld_req_valid === 1'b1 && {hld_req_sbuf, hld_req_beats, hld_req_tag} === hld_req_held))
        else fail("hld_req_valid or its request changed before hld_req_ready");
      assert (!hwb_wait || (hwb_valid === 1'b1 && {hwb_data, hwb_first, hwb_last, hwb_sbuf} === hwb_held))
        else fail("hwb_valid or its beat changed before hwb_ready");
      hld_req_wait <= hld_req_valid === 1'b1 && hld_req_ready !== 1'b1;
      hld_req_held <= {hld_req_sbuf, hld_req_beats, hld_req_tag};
      hwb_wait     <= hwb_valid === 1'b1 && hwb_ready !== 1'b1;
      hwb_held     <= {hwb_data, hwb_first, hwb_last, hwb_sbuf};

      // No load request while the flush is pending, no descriptor while CTRL.ENABLE is low
      assert (!(hld_req_valid === 1'b1 && hld_flush !== 1'b0))
        else fail("hld_req_valid while hld_flush is high");
      assert (!(enable_expected == 0 && cycle > enable_changed_cycle + REG_LAG && desc_ready === 1'b1))
        else fail("desc_ready high while CTRL.ENABLE is low");
    end
  end

  // Register port protocol
  always @(posedge reg_clk) begin
    if (reg_window) begin
      assert (s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0
              && s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0)
        else fail("AXI4-Lite ready or valid high in register reset");
    end
    if (reg_active) begin
      assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        else fail("AXI4-Lite control output unknown after reset");
    end
    if (!reg_rst_n) begin
      enable_expected      = 1;
      enable_changed_cycle = cycle;
    end
  end

  // Edges of the register port's transfers and of the decoder stream, counted on clk
  longint axil_aw_cycle;
  longint axil_w_cycle;
  longint axil_ar_cycle;
  longint reg_edge_cycle;
  longint dec_first_cycles[$];
  longint dec_last_cycles[$];
  int     dec_pauses;
  bit     dec_open;
  int     write_offset;

  initial begin
    write_offset   = 0;
    axil_aw_cycle  = -1;
    axil_w_cycle   = -1;
    axil_ar_cycle  = -1;
    reg_edge_cycle = 0;
    dec_pauses     = 0;
    dec_open       = 0;
  end

  always @(posedge reg_clk) begin
    reg_edge_cycle = cycle;
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      axil_aw_cycle = cycle;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      axil_w_cycle = cycle;
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
      axil_ar_cycle = cycle;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_open = 0;
    end else if (core_active && dec_valid === 1'b1) begin
      if (dec_first === 1'b1)
        dec_first_cycles.push_back(cycle);
      if (dec_last === 1'b1)
        dec_last_cycles.push_back(cycle);
      dec_open = (dec_last !== 1'b1);
    end else if (core_active && dec_open) begin
      dec_pauses++;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > run_cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", run_cycle_limit));
      $finish;
    end
    if (core_active && cycle > last_progress_cycle + 40000 && !outputs_idle()) begin
      fail($sformatf("watchdog: no traffic for 40000 cycles: %s", pending_summary()));
      $finish;
    end
  end

  // Run steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold rst_n low for the given number of clk samples
  task automatic core_reset(int cycles);
    $display("rdm_tb: core reset for %0d cycles at cycle %0d", cycles, cycle);
    rst_n <= #(DRIVE_DELAY_NS) 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= #(DRIVE_DELAY_NS) 1'b1;
  endtask

  // Hold reg_rst_n low for the given number of reg_clk samples
  task automatic reg_reset(int cycles);
    int low_samples;
    $display("rdm_tb: register reset for %0d reg_clk cycles at cycle %0d (reg_clk %b)", cycles, cycle, reg_clk);
    reg_rst_n <= #(DRIVE_DELAY_NS) 1'b0;
    low_samples = 0;
    while (low_samples < cycles) begin
      @(posedge clk);
      if (reg_clk)
        low_samples++;
    end
    reg_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
  endtask

  // Drop the stimulus that the drivers have not sent
  task automatic drop_stimulus();
    llr_tx.delete();
    desc_tx.delete();
    llr_offered  = 0;
    desc_offered = 0;
  endtask

  task automatic wait_handshakes();
    longint start;
    start = cycle;
    while (!(dec_synced && flush_done_seen && core_active)) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        fail("dec_sync and hld_flush handshakes did not complete");
        return;
      end
    end
  endtask

  // Wait until every code block has left on both ports
  task automatic wait_idle(longint limit);
    longint start;
    start = cycle;
    while (!outputs_idle()) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("not idle after %0d cycles: %s", limit, pending_summary()));
        return;
      end
    end
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %s gave response %0d", name, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, logic [1:0] expected_response, string name);
    logic [1:0] response;
    u_axil.write(address, data, response);
    if (response !== expected_response)
      fail($sformatf("write of %s gave response %0d, expected %0d", name, response, expected_response));
  endtask

  // Descriptors are not judged while a write to CTRL is under way
  task automatic set_enable(int enable);
    enable_expected = -1;
    write_expect(ADDR_CTRL, enable, OKAY, "CTRL");
    @(posedge clk);
    enable_expected      = enable;
    enable_changed_cycle = cycle;
  endtask

  function automatic logic [31:0] err_value();
    return {20'd0, 4'(exp_err_cause), 6'd0, 1'(exp_err_hld), 1'(exp_err_desc)};
  endfunction

  // Counters, errors and credit once the block is idle
  task automatic check_registers(string where);
    logic [31:0] mask;
    longint short_step;
    $display("rdm_tb: register check %s", where);
    wait_cycles(40);
    for (int i = 0; i < 5000 && dec_credit_given - dec_beats_since_sync != dec_pool_synced; i++)
      @(posedge clk);
    void'(model_credit(cycle, 1, short_step));
    if (short_step >= 0)
      fail($sformatf("a decoder beat took its credit at edge %0d, when the count was 0", short_step));
    read_expect(ADDR_CB_IN, exp_cb_in, '1, "CB_IN");
    read_expect(ADDR_CB_OUT, exp_cb_out, '1, "CB_OUT");
    read_expect(ADDR_ERR_COUNT, exp_err_count, '1, "ERR_COUNT");
    mask = (exp_err_desc != 0) ? 32'h0000_0f03 : 32'h0000_0003;
    read_expect(ADDR_ERR, err_value(), mask, "ERR");
    read_expect(ADDR_STATUS, 0, 32'h0000_01f3, "STATUS");
    if (dec_credit_given - dec_beats_since_sync == dec_pool_synced)
      read_expect(ADDR_CREDIT, dec_pool_synced, 32'h0000_0fff, "CREDIT");
    else
      fail($sformatf("decoder still holds credit in the register check: %0d given, %0d beats, pool %0d",
                     dec_credit_given, dec_beats_since_sync, dec_pool_synced));
  endtask

  // Clear the sticky errors that the run caused on purpose
  task automatic clear_errors();
    write_expect(ADDR_ERR, 32'h3, OKAY, "ERR");
    exp_err_desc = 0;
    exp_err_hld  = 0;
    exp_err_cause = 0;
  endtask

  // Advertise a new decoder pool through a core reset
  task automatic restart_with_pool(int pool);
    $display("rdm_tb: decoder pool of %0d beats", pool);
    dec_pool = pool;
    core_reset(RST_CYCLES);
    wait_handshakes();
  endtask

  // Every LLR is in, and the code blocks have had time to become ready to drain
  task automatic wait_combined();
    while (llr_tx.size() > 0 || llr_offered || cutter.waiting.size() > 0)
      @(posedge clk);
    wait_cycles(600);
  endtask

  // Code block of 98 decoder beats
  function automatic rdm_desc_t drain_block(int sbuf, int rv);
    return make_desc(1024, 4, rv, 1, 64, 3000, 0, 1, sbuf, 1);
  endfunction

  // Register write taken at a chosen reg_clk edge, counted on clk. The write starts
  // write_offset cycles ahead, as measured on a first write from a reg_clk edge.
  function automatic bit on_reg_edge(longint write_edge);
    return ((write_edge - reg_edge_cycle) % 2) == 0;
  endfunction

  function automatic longint write_cycle();
    return (axil_aw_cycle > axil_w_cycle) ? axil_aw_cycle : axil_w_cycle;
  endfunction

  task automatic measure_write_offset();
    longint start;
    @(posedge reg_clk);
    start = cycle;
    write_expect(ADDR_ERR, 32'h0, OKAY, "ERR with no bit set");
    write_offset = int'(write_cycle() - start);
    $display("rdm_tb: a write started at a reg_clk edge is taken %0d clk cycles later", write_offset);
  endtask

  // First reg_clk edge at least the given number of cycles ahead
  function automatic longint reg_edge_after(int cycles);
    longint write_edge;
    write_edge = cycle + cycles;
    if (!on_reg_edge(write_edge))
      write_edge++;
    return write_edge;
  endfunction

  task automatic write_at(logic [7:0] address, logic [31:0] data, longint write_edge, string name);
    while (cycle < write_edge - write_offset)
      @(posedge reg_clk);
    if (cycle != write_edge - write_offset)
      fail($sformatf("%s cannot start at edge %0d (now %0d)", name, write_edge - write_offset, cycle));
    write_expect(address, data, OKAY, name);
    if (write_cycle() != write_edge)
      fail($sformatf("%s taken at edge %0d, not at the chosen edge %0d", name, write_cycle(), write_edge));
  endtask

  function automatic real intake_rate(int first_beat, int last_beat);
    longint cycles;
    if (last_beat >= llr_accept_cycle.size() || first_beat > last_beat)
      return 0.0;
    cycles = llr_accept_cycle[last_beat] - llr_accept_cycle[first_beat] + 1;
    return real'(last_beat - first_beat + 1) * 16.0 / real'(cycles);
  endfunction

  task automatic start_stimulus(rdm_stimulus stimulus);
    $display("rdm_tb: %0d descriptors, %0d demapper beats", stimulus.descs.size(), stimulus.beats.size());
    stimulus.commit();
  endtask

  // Full-size workload
  task automatic run_workload();
    rdm_stimulus stimulus;
    int rv_order[4] = '{0, 2, 3, 1};
    real rate;
    stimulus = new();
    for (int i = 0; i < 12; i++)
      stimulus.add(make_desc(16384, 8, rv_order[i % 4], 0, 384, 25344, 0, (i < 6) ? 1 : 0, i % 6, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(60000);
    rate = intake_rate(stimulus.cb_first_beat[3], stimulus.beats.size() - 1);
    $display("FIGURE llr_in_per_cycle %0.3f", rate);
    if (rate < 15.84)
      $display("rdm_tb: llr_in_per_cycle %0.3f is below the goal of 15.84", rate);
    check_registers("after the workload");
  endtask

  // Every Qm, rows that are not whole words, both base graphs
  task automatic run_qm_sweep();
    rdm_stimulus stimulus;
    stimulus = new();
    stimulus.add(make_desc(16384, 2, 0, 0, 384, 25344, 0, 1, 10, 0));
    stimulus.add(make_desc(16380, 4, 0, 0, 384, 25344, 200, 1, 11, 1));
    stimulus.add(make_desc(16380, 6, 1, 0, 384, 25344, 0, 1, 12, 0));
    stimulus.add(make_desc(16384, 8, 2, 0, 384, 25344, 0, 0, 10, 0));
    stimulus.add(make_desc(16320, 8, 3, 0, 384, 25344, 200, 0, 11, 0));
    stimulus.add(make_desc(9998, 2, 1, 1, 384, 19200, 100, 1, 13, 1));
    stimulus.add(make_desc(4092, 4, 2, 1, 208, 10400, 0, 1, 14, 0));
    stimulus.add(make_desc(3006, 6, 3, 1, 96, 4800, 31, 1, 15, 0));
    stimulus.add(make_desc(2952, 8, 1, 0, 64, 4224, 12, 1, 16, 1));
    stimulus.add(make_desc(1506, 6, 0, 0, 64, 4224, 12, 0, 16, 0));
    stimulus.add(make_desc(1224, 8, 2, 1, 15, 750, 7, 0, 13, 0));
    stimulus.add(make_desc(6, 6, 0, 1, 2, 100, 0, 1, 17, 0));
    stimulus.add(make_desc(8, 8, 1, 0, 2, 132, 3, 1, 18, 0));
    stimulus.add(make_desc(2, 2, 3, 1, 7, 350, 0, 1, 19, 1));
    stimulus.add(make_desc(1002, 2, 2, 0, 36, 2376, 40, 0, 14, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(60000);
    check_registers("after the Qm sweep");
  endtask

  // Smallest buffers, filler inside one quad, wrap and revisits
  task automatic run_small_buffers();
    rdm_stimulus stimulus;
    stimulus = new();
    stimulus.add(make_desc(64, 2, 1, 1, 2, 16, 3, 1, 20, 0));
    stimulus.add(make_desc(200, 4, 1, 1, 2, 16, 3, 0, 20, 0));
    stimulus.add(make_desc(200, 2, 2, 1, 2, 20, 3, 1, 21, 1));
    stimulus.add(make_desc(198, 6, 3, 1, 2, 20, 3, 0, 21, 0));
    stimulus.add(make_desc(400, 4, 3, 1, 5, 40, 10, 1, 23, 0));
    stimulus.add(make_desc(320, 8, 2, 1, 3, 33, 2, 1, 24, 1));
    stimulus.add(make_desc(1000, 2, 1, 1, 4, 32, 1, 0, 25, 0));
    stimulus.add(make_desc(2048, 8, 2, 1, 2, 16, 0, 1, 26, 0));
    stimulus.add(make_desc(16384, 2, 0, 1, 2, 16, 5, 0, 26, 0));
    stimulus.add(make_desc(1000, 8, 3, 0, 2, 132, 7, 0, 26, 0));
    stimulus.add(make_desc(96, 4, 3, 1, 3, 24, 5, 0, 24, 0));
    stimulus.add(make_desc(512, 2, 1, 0, 4, 80, 3, 1, 27, 1));
    stimulus.add(make_desc(64, 2, 1, 0, 2, 41, 39, 1, 22, 0));
    stimulus.add(make_desc(66, 6, 2, 0, 2, 42, 40, 0, 22, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    check_registers("after the small buffers");

    // Buffers of filler alone (F = fill_end = Ncb) among ordinary code blocks
    stimulus = new();
    stimulus.add(make_desc(64, 2, 1, 1, 2, 16, 16, 1, 28, 0));
    stimulus.add(make_desc(100, 4, 0, 1, 2, 16, 0, 1, 29, 0));
    stimulus.add(make_desc(48, 6, 3, 1, 2, 16, 16, 0, 29, 1));
    stimulus.add(make_desc(3000, 6, 2, 0, 96, 1920, 1920, 0, 30, 0));
    stimulus.add(make_desc(16384, 8, 0, 1, 240, 1920, 1920, 1, 31, 0));
    stimulus.add(make_desc(520, 8, 2, 1, 240, 1920, 0, 0, 31, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    check_registers("after buffers of filler alone");

    // Filler ranges that start at every lane of a quad, each position visited once, on two rotations
    stimulus = new();
    for (int filler = 1; filler <= 32; filler++) begin
      stimulus.add(make_desc(2 * ((100 - filler) / 2), 2, 0, 1, 8, 100, filler, 1, 32, 0));
      stimulus.add(make_desc(2 * ((90 - filler) / 2), 2, 0, 1, 7, 90, filler, 1, 33, 0));
    end
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    check_registers("after filler ranges at every lane");
  endtask

  // Limited-buffer rate matching at the keep-pace bound
  task automatic run_lbrm();
    rdm_stimulus stimulus;
    int rv_order[4] = '{0, 2, 3, 1};
    int e_bound;
    real rate;
    e_bound = pace_bound(384, 16896);
    stimulus = new();
    for (int i = 0; i < 10; i++)
      stimulus.add(make_desc(e_bound, 8, rv_order[i % 4], 0, 384, 16896, 0, (i < 5) ? 1 : 0, 30 + i % 5, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(60000);
    rate = intake_rate(stimulus.cb_first_beat[3], stimulus.beats.size() - 1);
    $display("rdm_tb: lbrm E %0d, intake %0.3f LLRs per cycle from the fourth code block", e_bound, rate);
    if (rate < 15.84)
      fail($sformatf("intake of %0.3f LLRs per cycle at the keep-pace bound, below 99%% of 16", rate));
    check_registers("after limited-buffer rate matching");
  endtask

  // Qm 6 code blocks well above the front's limit at full rate. Rows of 381 LLRs end inside a
  // buffer word, so each code block ends with a flush of boundary words while the next one starts.
  task automatic run_front_pace();
    rdm_stimulus stimulus;
    int e;
    int base;
    real rate;
    e = 2286;
    base = llr_accept_cycle.size();
    stimulus = new();
    for (int i = 0; i < 16; i++)
      stimulus.add(make_desc(e, 6, i % 4, 1, 36, 1800, 0, 1, 60 + i % 8, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    rate = intake_rate(base + stimulus.cb_first_beat[3], base + stimulus.beats.size() - 1);
    $display("rdm_tb: Qm 6 code blocks of E %0d, intake %0.3f LLRs per cycle from the fourth code block", e, rate);
    if (rate < 15.84)
      fail($sformatf("intake of %0.3f LLRs per cycle for Qm 6 code blocks of E %0d, below 99%% of 16", rate, e));
    check_registers("after Qm 6 code blocks at full rate");
  endtask

  // Sixteen Qm 2 code blocks of one E at full rate, measured from the fourth code block
  task automatic measure_front_rate(int e, output real rate);
    rdm_stimulus stimulus;
    int base;
    int first;
    int last;
    longint llrs;
    longint cycles;
    base = llr_accept_cycle.size();
    stimulus = new();
    for (int i = 0; i < 16; i++)
      stimulus.add(make_desc(e, 2, i % 4, 1, 64, 3200, 0, 1, 120 + i % 8, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);

    // Count the edges from the one that takes f(0) of the fourth code block to the one that takes
    // f(E - 1) of the sixteenth, both included, and the LLRs of those 13 code blocks alone. Where a
    // code block starts inside a beat, the lanes of the one before it in that beat are left out.
    first  = base + stimulus.cb_first_beat[3];
    last   = base + (16 * e - 1) / LLR_BEAT;
    llrs   = 13 * longint'(e);
    cycles = llr_accept_cycle[last] - llr_accept_cycle[first] + 1;
    rate   = real'(llrs) / real'(cycles);
    $display("front_rate: Qm 2 E %0d llrs %0d cycles %0d llr_in_per_cycle %0.3f cycles_per_cb %0.2f beyond_e16 %0.3f",
             e, llrs, cycles, rate, real'(cycles) / 13.0, real'(cycles) / 13.0 - real'(e) / 16.0);
    $display("FIGURE front_rate_qm2_e%0d %0.3f", e, rate);
    check_registers($sformatf("after Qm 2 code blocks of E %0d", e));
  endtask

  // Twelve code blocks at full rate, costed from the fourth code block. The odd code blocks take the second
  // Qm and E, which are usually the same as the first.
  task automatic measure_front_cost(int qm, int e, int qm_odd, int e_odd, output longint cycles, output longint limit);
    rdm_stimulus stimulus;
    int base;
    int first;
    int last;
    base = llr_accept_cycle.size();
    stimulus = new();
    for (int i = 0; i < 12; i++)
      stimulus.add(make_desc((i % 2 == 0) ? e : e_odd, (i % 2 == 0) ? qm : qm_odd, i % 4, 1, 64, 3200, 0, 1,
                             120 + i % 8, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);

    // Count the edges from the one that takes f(0) of the fourth code block to the one that takes f(0)
    // of the twelfth, both included. That is the cost of the eight code blocks between, a whole period
    // of the start lane for every E (for two sizes in turn, where their sum is a multiple of 4), plus
    // the one closing edge.
    first  = base + stimulus.cb_first_beat[3];
    last   = base + stimulus.cb_first_beat[11];
    cycles = llr_accept_cycle[last] - llr_accept_cycle[first] + 1;
    limit  = 4 * (ceil_div(e, LLR_BEAT) + 1) + 4 * (ceil_div(e_odd, LLR_BEAT) + 1) + 1;
    if (qm_odd == qm && e_odd == e) begin
      $display("front_cost: Qm %0d E %0d e_mod_16 %0d cycles %0d limit %0d cycles_per_cb %0.3f limit_per_cb %0d",
               qm, e, e % LLR_BEAT, cycles, limit, real'(cycles - 1) / 8.0, ceil_div(e, LLR_BEAT) + 1);
      check_registers($sformatf("after Qm %0d code blocks of E %0d", qm, e));
    end else begin
      $display("front_cost: Qm %0d E %0d then Qm %0d E %0d cycles %0d limit %0d cycles_per_pair %0.3f limit_per_pair %0d",
               qm, e, qm_odd, e_odd, cycles, limit, real'(cycles - 1) / 4.0, (limit - 1) / 4);
      check_registers($sformatf("after Qm %0d code blocks of E %0d and Qm %0d of E %0d in turn", qm, e, qm_odd, e_odd));
    end
  endtask

  // Qm 2 code blocks that end on a beat boundary, then code blocks that start inside a beat, then
  // the cost per code block at every Qm and for two sizes in turn. All parts run in one session with
  // no reset between them.
  task automatic run_front_rate();
    int sizes[2] = '{2704, 3202};
    real rates[2];
    int cost_sizes[$];
    int cost_qm[$];
    int cost_e[$];
    int cost_qm_odd[$];
    int cost_e_odd[$];
    longint cost_cycles[$];
    longint cost_limit[$];
    longint cycles;
    longint limit;
    dec_latency_min = 0;
    dec_latency_max = 0;
    hld_latency_min = 0;
    hld_latency_max = 0;
    foreach (sizes[part])
      measure_front_rate(sizes[part], rates[part]);

    // Cost E near 2,700 at each Qm, with E mod 16 of 0 and nonzero
    for (int qm = 2; qm <= 8; qm += 2) begin
      case (qm)
        2: cost_sizes = '{2688, 2690, 2692, 2694, 2696, 2698, 2700, 2704, 2706, 2718};
        4: cost_sizes = '{2688, 2692, 2696, 2700, 2704};
        6: cost_sizes = '{2682, 2688, 2694, 2700, 2706, 2712, 2718, 2724};
        default: cost_sizes = '{2688, 2696, 2704, 2712};
      endcase
      foreach (cost_sizes[point]) begin
        measure_front_cost(qm, cost_sizes[point], qm, cost_sizes[point], cycles, limit);
        cost_qm.push_back(qm);
        cost_e.push_back(cost_sizes[point]);
        cost_qm_odd.push_back(qm);
        cost_e_odd.push_back(cost_sizes[point]);
        cost_cycles.push_back(cycles);
        cost_limit.push_back(limit);
      end
    end

    // Cost two sizes in turn. Qm 4 and E 2,424 end with the boundary words of rows 0 and 2 both in bank 3.
    // E 2,352 then completes row 2's first word, also in bank 3, in its second beat, the cycle in which
    // the bank writes row 0's word and row 2's old word is next.
    measure_front_cost(4, 2424, 4, 2352, cycles, limit);
    cost_qm.push_back(4);
    cost_e.push_back(2424);
    cost_qm_odd.push_back(4);
    cost_e_odd.push_back(2352);
    cost_cycles.push_back(cycles);
    cost_limit.push_back(limit);

    // Qm 8 and E 2,048 end all eight rows in bank 7 in one beat. E 2,112 then starts row 7 in bank 7, so the
    // bank must write row 7's old word first, not in row order, to free the entry for the new one.
    measure_front_cost(8, 2048, 8, 2112, cycles, limit);
    cost_qm.push_back(8);
    cost_e.push_back(2048);
    cost_qm_odd.push_back(8);
    cost_e_odd.push_back(2112);
    cost_cycles.push_back(cycles);
    cost_limit.push_back(limit);

    // Qm 8 and E 2,056 leave seven boundary words, all in bank 0, for the flush. E 2,048 then starts every
    // row in bank 0, where the boundary words must not hold the rows' own entries.
    measure_front_cost(8, 2056, 8, 2048, cycles, limit);
    cost_qm.push_back(8);
    cost_e.push_back(2056);
    cost_qm_odd.push_back(8);
    cost_e_odd.push_back(2048);
    cost_cycles.push_back(cycles);
    cost_limit.push_back(limit);

    // Qm 6 and E 2,688 end all six rows in bank 7, and E 3,060 then starts rows 1 to 3 inside words of that bank
    measure_front_cost(6, 2688, 6, 3060, cycles, limit);
    cost_qm.push_back(6);
    cost_e.push_back(2688);
    cost_qm_odd.push_back(6);
    cost_e_odd.push_back(3060);
    cost_cycles.push_back(cycles);
    cost_limit.push_back(limit);

    // Judge the rates and costs once all are printed
    foreach (sizes[part]) begin
      if (rates[part] < 15.84)
        fail($sformatf("intake of %0.3f LLRs per cycle for Qm 2 code blocks of E %0d, below 99%% of 16",
                       rates[part], sizes[part]));
    end
    foreach (cost_qm[point]) begin
      if (cost_cycles[point] <= cost_limit[point])
        continue;
      if (cost_qm_odd[point] == cost_qm[point] && cost_e_odd[point] == cost_e[point])
        fail($sformatf("Qm %0d code blocks of E %0d cost %0.3f cycles each, above ceil(E / 16) + 1 = %0d",
                       cost_qm[point], cost_e[point], real'(cost_cycles[point] - 1) / 8.0,
                       ceil_div(cost_e[point], LLR_BEAT) + 1));
      else
        fail($sformatf("Qm %0d E %0d and Qm %0d E %0d in turn cost %0.3f cycles a pair, above %0d",
                       cost_qm[point], cost_e[point], cost_qm_odd[point], cost_e_odd[point],
                       real'(cost_cycles[point] - 1) / 4.0, (cost_limit[point] - 1) / 4));
    end
  endtask

  // Small code blocks back to back on adjacent slices
  task automatic run_back_to_back();
    rdm_stimulus stimulus;
    int qm_order[4] = '{2, 4, 8, 6};
    int zc;
    int e;
    real rate;
    stimulus = new();
    for (int i = 0; i < 32; i++) begin
      zc = (i % 2 == 0) ? 15 : 16;
      e  = pace_bound(zc, 50 * zc);
      if (qm_order[i % 4] == 6)
        e = 6 * ceil_div(e, 6);
      stimulus.add(make_desc(e, qm_order[i % 4], pick(0, 3), 1, zc, 50 * zc, 0, (i < 8) ? 1 : chance(50),
                             40 + i % 8, 0));
    end
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    rate = intake_rate(stimulus.cb_first_beat[3], stimulus.beats.size() - 1);
    $display("rdm_tb: back_to_back intake %0.3f LLRs per cycle from the fourth code block", rate);
    check_registers("after back-to-back blocks");
  endtask

  // Writeback stalls and a decoder pool of one largest block
  task automatic run_backpressure();
    rdm_stimulus stimulus;
    stimulus = new();
    hwb_stall_pct   = 4;
    hwb_burst_min   = 20;
    hwb_burst_max   = 60;
    dec_per_block   = 1;
    dec_latency_min = 100;
    dec_latency_max = 400;
    hld_interleave  = 1;
    hld_gap_pct     = 20;
    hld_latency_max = 20;
    stimulus.add(make_desc(16384, 8, 0, 0, 384, 25344, 0, 1, 50, 0));
    stimulus.add(make_desc(16384, 8, 2, 0, 384, 25344, 0, 1, 51, 0));
    stimulus.add(make_desc(4096, 4, 1, 0, 64, 4224, 0, 1, 52, 0));
    stimulus.add(make_desc(16384, 8, 3, 0, 384, 25344, 0, 0, 50, 0));
    stimulus.add(make_desc(4096, 4, 2, 0, 64, 4224, 0, 0, 52, 0));
    stimulus.add(make_desc(8448, 6, 1, 0, 384, 25344, 96, 0, 51, 0));
    stimulus.add(make_desc(2048, 2, 0, 1, 128, 6400, 0, 1, 53, 0));
    for (int i = 0; i < 6; i++)
      stimulus.add(make_desc(1024, 8, i % 4, 1, 64, 3200, 0, i % 2, 54 + i % 3, 0));
    stimulus.close();
    start_stimulus(stimulus);

    // Hold the writeback long enough to fill every slice and the front
    while (cb_drained < 7)
      @(posedge clk);
    $display("rdm_tb: writeback held for 4000 cycles with %s", pending_summary());
    hwb_hold = 1;
    wait_cycles(4000);
    hwb_hold = 0;
    stimulus = new();
    for (int i = 0; i < 6; i++)
      stimulus.add(make_desc(2048, 4, i % 4, 0, 64, 4224, 0, 0, 50 + i % 4, 0));
    stimulus.close();
    start_stimulus(stimulus);
    $display("rdm_tb: load requests held for 3000 cycles");
    hld_req_hold = 1;
    wait_cycles(3000);
    hld_req_hold = 0;
    wait_idle(80000);
    check_registers("after backpressure");
  endtask

  // rst_n alone in mid-drain and in mid-load
  task automatic run_core_reset();
    rdm_stimulus stimulus;
    longint start;
    longint ready_cycle;

    // Start traffic and reset it in mid-drain
    stimulus = new();
    for (int i = 0; i < 6; i++)
      stimulus.add(make_desc(8192, 8, i % 4, 0, 128, 8448, 0, (i < 3) ? 1 : 0, 60 + i % 3, 0));
    stimulus.close();
    start_stimulus(stimulus);
    start = cycle;
    while (!(cb_drained >= 1 && dec_expect.size() > 0 && dec_expect[0].dec_sent >= dec_expect[0].dec_beats / 2)) begin
      @(posedge clk);
      if (cycle > start + 40000) begin
        fail("no drain to interrupt");
        break;
      end
    end
    init_in_reset   = 1;
    flush_in_reset  = 1;
    $display("rdm_tb: reset in mid-drain, beat %0d of %s", dec_expect[0].dec_sent, dec_expect[0].describe());
    rst_n <= #(DRIVE_DELAY_NS) 1'b0;
    @(posedge clk);
    drop_stimulus();
    stimulus = new();
    for (int i = 0; i < 6; i++)
      stimulus.add(make_desc(4096, 4, (i + 1) % 4, 0, 128, 8448, 0, (i % 2 == 0) ? 0 : 1, 60 + i % 4, 0));
    stimulus.close();
    start_stimulus(stimulus);
    repeat (RST_CYCLES - 1) @(posedge clk);
    rst_n <= #(DRIVE_DELAY_NS) 1'b1;

    // The first accesses after the release
    while (!core_active)
      @(posedge clk);
    ready_cycle = cycle;
    start = cycle;
    while ((llr_accept_cycle.size() == 0 || desc_seen == 0) && cycle < start + 200)
      @(posedge clk);
    if (llr_accept_cycle.size() == 0 || desc_seen == 0)
      fail("no transfer in the first 200 cycles after the core reset");
    else
      $display("rdm_tb: after the core reset, first LLR beat taken %0d and first descriptor %0d cycles into the release",
               llr_accept_cycle[0] - ready_cycle, first_desc_cycle - ready_cycle);
    wait_handshakes();
    init_in_reset  = 0;
    flush_in_reset = 0;
    wait_idle(60000);
    check_registers("after the reset in mid-drain");

    // Reset in mid-load, with stale beats during the flush
    hld_latency_min = 10;
    hld_latency_max = 20;
    hld_gap_pct     = 70;
    stimulus = new();
    stimulus.add(make_desc(16384, 8, 1, 0, 384, 25344, 0, 0, 62, 0));
    stimulus.add(make_desc(16384, 8, 3, 0, 384, 25344, 0, 0, 63, 0));
    stimulus.close();
    start_stimulus(stimulus);
    start = cycle;
    while (!(load_expect.size() == 0 && dec_expect.size() > 0 && dec_expect[dec_expect.size() - 1].prior_done)) begin
      @(posedge clk);
      if (cycle > start + 40000) begin
        fail("no load to interrupt");
        break;
      end
    end
    wait_cycles(200);
    hld_stale_beats = 3;
    stale_returns   = 4;
    init_delay_min  = 40;
    init_delay_max  = 40;
    flush_delay_min = 60;
    flush_delay_max = 60;
    $display("rdm_tb: reset in mid-load");
    rst_n <= #(DRIVE_DELAY_NS) 1'b0;
    @(posedge clk);
    drop_stimulus();
    repeat (RST_CYCLES - 1) @(posedge clk);
    rst_n <= #(DRIVE_DELAY_NS) 1'b1;
    while (!core_active)
      @(posedge clk);

    // STATUS shows both handshakes pending
    read_expect(ADDR_STATUS, 32'h3, '1, "STATUS during the handshakes");
    wait_handshakes();
    hld_stale_beats = 0;
    hld_latency_min = 1;
    hld_latency_max = 4;
    hld_gap_pct     = 0;
    wait_cycles(REG_LAG);
    read_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after the handshakes");
    read_expect(ADDR_ERR, 32'h2, 32'h3, "ERR after stale load beats");
    stimulus = new();
    for (int i = 0; i < 4; i++)
      stimulus.add(make_desc(4096, 8, i, 0, 64, 4224, 0, 0, 61 + i, 0));
    stimulus.add(make_desc(16384, 8, 2, 0, 384, 25344, 0, 0, 62, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(60000);
    check_registers("after the reset in mid-load");
    clear_errors();

    // A second reset while the handshakes are still pending
    core_reset(RST_CYCLES);
    wait_cycles(RST_RELEASE + 20);
    core_reset(RST_CYCLES + 3);
    wait_handshakes();
    stimulus = new();
    stimulus.add(make_desc(2048, 4, 3, 1, 32, 1600, 20, 0, 61, 0));
    stimulus.add(make_desc(1024, 8, 0, 0, 32, 2112, 20, 1, 60, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    check_registers("after a reset during the handshakes");

    // A core reset alone leaves CTRL
    set_enable(0);
    core_reset(RST_CYCLES);
    wait_handshakes();
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a core reset");
    set_enable(1);
    stimulus = new();
    stimulus.add(make_desc(2048, 2, 1, 1, 32, 1600, 20, 0, 62, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    check_registers("after the third core reset");
  endtask

  // Register reset alone and both resets together
  task automatic run_reg_reset();
    rdm_stimulus stimulus;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    int resets_before;

    hwb_stall_pct = 2;
    hwb_burst_min = 1;
    hwb_burst_max = 30;
    stimulus = new();
    for (int i = 0; i < 10; i++)
      stimulus.add(make_desc(4096, 8, i % 4, 0, 128, 8448, 0, (i < 4) ? 1 : 0, 70 + i % 4, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_cycles(600);

    // Register reset while a read waits for its response
    fork
      begin
        u_axil.access(0, 1, 0, 0, 0, ADDR_ID, 0, 0, 0, 40, response, data, read_response, completed);
        if (completed)
          fail("read completed across a register reset");
      end
      begin
        wait_cycles(10);
        reg_reset(REG_RST_CYCLES);
      end
    join

    // Access in the first cycle after the register reset
    wait_cycles(20);
    begin
      resets_before = reg_resets;
      reg_rst_n <= #(DRIVE_DELAY_NS) 1'b0;
      while (reg_resets == resets_before)
        @(posedge clk);
      fork
        u_axil.access(0, 1, 0, 0, 0, ADDR_ID, 0, 0, 0, 0, response, data, read_response, completed);
        begin
          repeat (REG_RST_CYCLES - 1) @(posedge reg_clk);
          reg_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
        end
      join
    end
    if (!completed || data !== ID_VALUE || read_response !== OKAY)
      fail($sformatf("first read after the register reset gave 0x%08h, response %0d", data, read_response));
    else
      $display("rdm_tb: first read after the register reset accepted %0d reg_clk cycles into the release",
               u_axil.ar_edge - u_axil.release_edge);

    // Register reset while a write has its address accepted but not its data
    fork
      begin
        enable_expected = -1;
        u_axil.access(1, 0, ADDR_CTRL, 32'h0, 4'hf, 0, 0, 30, 0, 0, response, data, read_response, completed);
        if (completed)
          fail("write completed across a register reset");
      end
      begin
        wait_cycles(12);
        reg_reset(REG_RST_CYCLES);
      end
    join
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a register reset in mid-write");
    wait_idle(60000);
    check_registers("after the register resets in mid-traffic");

    // CTRL returns to its reset value
    set_enable(0);
    reg_reset(REG_RST_CYCLES);
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a register reset");

    // Both resets together, started in each clk cycle of a reg_clk cycle
    for (int phase = 0; phase < 2; phase++) begin
      stimulus = new();
      for (int i = 0; i < 4; i++)
        stimulus.add(make_desc(4096, 8, i % 4, 0, 128, 8448, 0, i % 2, 70 + i, 0));
      stimulus.close();
      start_stimulus(stimulus);
      wait_cycles(1500 + 37 * phase);
      while (reg_clk != (phase == 0))
        @(posedge clk);
      $display("rdm_tb: both resets, started with reg_clk %b", reg_clk);
      resets_before = reg_resets;
      rst_n     <= #(DRIVE_DELAY_NS) 1'b0;
      reg_rst_n <= #(DRIVE_DELAY_NS) 1'b0;
      fork
        begin
          @(posedge clk);
          drop_stimulus();
          stimulus = new();
          for (int i = 0; i < 4; i++)
            stimulus.add(make_desc(2048, 4, (i + phase) % 4, 1, 64, 3200, 16, (i == 0) ? 1 : 0, 70 + i, 0));
          stimulus.close();
          start_stimulus(stimulus);
          repeat (RST_CYCLES - 1) @(posedge clk);
          rst_n <= #(DRIVE_DELAY_NS) 1'b1;
        end
        begin
          int low_samples;
          low_samples = 0;
          while (low_samples < REG_RST_CYCLES) begin
            @(posedge clk);
            if (reg_clk)
              low_samples++;
          end
          reg_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
        end
        begin
          while (reg_resets == resets_before)
            @(posedge clk);
          u_axil.access(0, 1, 0, 0, 0, ADDR_CB_IN, 0, 0, 0, 0, response, data, read_response, completed);
          if (!completed || data !== 0)
            fail($sformatf("first read of CB_IN after both resets gave 0x%08h", data));
          else
            $display("rdm_tb: first read after both resets accepted %0d reg_clk cycles into the release",
                     u_axil.ar_edge - u_axil.release_edge);
        end
      join
      wait_handshakes();
      if (llr_accept_cycle.size() == 0 || desc_seen == 0)
        fail("no core transfer after both resets");
      read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after both resets");
      wait_idle(40000);
      check_registers($sformatf("after both resets, phase %0d", phase));
    end
  endtask

  // Illegal descriptors of every cause among legal ones
  task automatic run_illegal();
    rdm_stimulus stimulus;
    stimulus = new();
    stimulus.add(make_desc(264, 2, 0, 1, 16, 800, 0, 1, 80, 1));
    stimulus.add(make_desc(300, 3, 0, 1, 16, 800, 0, 1, 81, 0));
    stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 82, 1));
    stimulus.add(make_desc(264, 2, 1, 1, 16, 800, 0, 0, 80, 1));
    stimulus.add(make_desc(302, 4, 0, 1, 16, 800, 0, 1, 83, 0));
    stimulus.add(make_desc(520, 8, 2, 0, 24, 1584, 10, 1, 84, 0));
    stimulus.add(make_desc(400, 2, 0, 0, 17, 1122, 0, 1, 85, 0));
    stimulus.add(make_desc(400, 2, 0, 1, 16, 801, 0, 1, 86, 1));
    stimulus.add(make_desc(400, 4, 0, 1, 16, 127, 0, 1, 87, 0));
    stimulus.add(make_desc(400, 8, 0, 1, 16, 800, 129, 1, 88, 0));
    stimulus.add(make_desc(16385, 8, 0, 0, 384, 25344, 0, 1, 89, 0));
    stimulus.add(make_desc(264, 2, 3, 1, 16, 800, 0, 0, 80, 1));
    stimulus.add(make_desc(600, 6, 3, 0, 24, 1584, 10, 0, 84, 0));
    stimulus.add(make_desc(16, 8, 0, 1, 16, 800, 0, 1, 90, 0));
    stimulus.add(make_desc(264, 2, 2, 1, 16, 800, 0, 0, 80, 1));
    stimulus.add(make_desc(10, 2, 0, 1, 16, 800, 0, 1, 91, 0));
    stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 82, 1));
    stimulus.add(make_desc(32, 8, 1, 1, 16, 800, 0, 1, 92, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    check_registers("after illegal descriptors");

    // Clear ERR.DESC, then a new cause is recorded
    write_expect(ADDR_ERR, 32'h0, OKAY, "ERR with no bit set");
    wait_cycles(REG_LAG);
    read_expect(ADDR_ERR, err_value(), 32'h0f03, "ERR after a write of zero");
    write_expect(ADDR_ERR, 32'h1, OKAY, "ERR.DESC");
    exp_err_desc = 0;
    wait_cycles(REG_LAG);
    read_expect(ADDR_ERR, 32'h0, 32'h3, "ERR after W1C");
    stimulus = new();
    stimulus.add(make_desc(400, 8, 0, 1, 16, 800, 129, 1, 88, 1));
    stimulus.add(make_desc(264, 2, 0, 1, 16, 800, 0, 0, 80, 1));
    stimulus.add(make_desc(300, 4, 0, 1, 16, 800, 0, 1, 81, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    check_registers("after a second illegal descriptor");

    // Empty descriptor with tb_last waiting behind a code block that starts mid-beat
    stimulus = new();
    stimulus.add(make_desc(264, 2, 0, 1, 16, 800, 0, 1, 95, 0));
    stimulus.add(make_desc(1000, 8, 0, 1, 16, 800, 0, 1, 96, 0));
    stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 97, 1));
    stimulus.add(make_desc(264, 2, 0, 1, 16, 800, 0, 1, 98, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    check_registers("after an empty descriptor behind a code block that starts mid-beat");

    // A load beat with no request sets ERR.HLD
    hld_bad_tag = 1;
    while (hld_bad_tag != 0 || exp_err_hld == 0)
      @(posedge clk);
    check_registers("after a load beat with no request");
    write_expect(ADDR_ERR, 32'h2, OKAY, "ERR.HLD");
    exp_err_hld = 0;
    wait_cycles(REG_LAG);
    read_expect(ADDR_ERR, err_value(), 32'h0f03, "ERR after W1C of HLD");

    // Loads whose hld_last comes early, then not at all
    for (int mode = 1; mode <= 2; mode++) begin
      hld_bad_last = mode;
      stimulus = new();
      stimulus.add(make_desc(1024, 4, mode, 0, 16, 1056, 8, 0, 93, 0));
      stimulus.add(make_desc(512, 2, 0, 1, 16, 800, 0, 0, 94, 1));
      stimulus.close();
      start_stimulus(stimulus);
      wait_idle(20000);
      check_registers((mode == 1) ? string'("after a load with an early hld_last") : string'("after a load with no hld_last"));
      write_expect(ADDR_ERR, 32'h2, OKAY, "ERR.HLD");
      exp_err_hld = 0;
    end

    run_front_queue();
  endtask

  // Queue descriptors of cause 1 ahead of a code block whose LLRs are held back, so that the front
  // holds a descriptor from the first transfer on and FRONT_BUSY must read 1 from 10 cycles after
  // it. Reads follow each other and start one cycle later in each trial, so that together they
  // sample every cycle, also those in which the descriptor unit passes from one descriptor to the next.
  task automatic run_front_queue();
    rdm_stimulus stimulus;
    logic [31:0] data;
    logic [1:0] response;
    longint first;
    longint sampled;
    int seen;
    int reads;
    int llr_pct;

    llr_pct = llr_valid_pct;
    for (int trial = 0; trial < 12; trial++) begin
      llr_valid_pct = 0;
      stimulus = new();
      for (int i = 0; i < 6; i++)
        stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 102, 0));
      stimulus.add(make_desc(264, 2, trial % 4, 1, 16, 800, 0, 1, 103, 1));
      stimulus.close();
      seen = desc_seen;
      desc_release_cycle = cycle + 4;
      start_stimulus(stimulus);
      while (desc_seen == seen)
        @(posedge clk);
      first = last_desc_cycle;
      reads = 0;
      wait_cycles(trial);
      while (cycle < first + 100) begin
        u_axil.read(ADDR_STATUS, data, response);
        sampled = axil_ar_cycle - 1;
        if (sampled >= first + 10) begin
          reads++;
          if (data[8] !== 1'b1)
            fail($sformatf("STATUS reads 0x%08h at edge %0d, %0d cycles after the first of %0d queued descriptors, with FRONT_BUSY clear",
                           data, sampled, sampled - first, desc_seen - seen));
        end
      end
      desc_release_cycle = 0;
      $display("rdm_tb: FRONT_BUSY checked in %0d reads with descriptors queued (trial %0d)", reads, trial);
      llr_valid_pct = llr_pct;
      wait_idle(10000);
    end
    check_registers("after descriptors queued ahead of a code block without LLRs");
  endtask

  // Burst of small code blocks
  task automatic run_small_burst();
    rdm_stimulus stimulus;
    int qm_order[3] = '{2, 4, 8};
    real rate;
    longint cycles;
    int first;
    int last;
    stimulus = new();
    for (int i = 0; i < 40; i++)
      stimulus.add(make_desc(176, qm_order[i % 3], i % 4, 1, 7, 350, 0, (i < 8) ? 1 : (i % 2), 100 + i % 8, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(30000);
    first = stimulus.cb_first_beat[3];
    last  = stimulus.beats.size() - 1;
    rate  = intake_rate(first, last);
    cycles = llr_accept_cycle[last] - llr_accept_cycle[first] + 1;
    $display("rdm_tb: small_burst E 176, intake %0.3f LLRs per cycle, %0.1f cycles per code block, %0.1f beyond E/16",
             rate, real'(cycles) / 37.0, real'(cycles) / 37.0 - 11.0);
    check_registers("after the small burst");
  endtask

  // Register map
  task automatic run_registers();
    rdm_stimulus stimulus;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    logic [7:0] unlisted[7] = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h06};
    logic [7:0] read_only[6] = '{ADDR_ID, ADDR_STATUS, ADDR_CB_IN, ADDR_CB_OUT, ADDR_ERR_COUNT, ADDR_CREDIT};

    // Reset values
    read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL");
    read_expect(ADDR_STATUS, 32'h0, 32'h1f3, "STATUS");
    read_expect(ADDR_CREDIT, dec_pool_synced, 32'hfff, "CREDIT");
    check_registers("after reset");

    // Unlisted addresses
    foreach (unlisted[i]) begin
      u_axil.read(unlisted[i], data, response);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("read of unlisted 0x%02h gave 0x%08h, response %0d", unlisted[i], data, response));
      write_expect(unlisted[i], 32'h0, SLVERR, $sformatf("unlisted 0x%02h", unlisted[i]));
    end
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after writes to unlisted addresses");

    // Read-only registers ignore writes
    foreach (read_only[i])
      write_expect(read_only[i], 32'hffff_ffff, OKAY, $sformatf("read-only 0x%02h", read_only[i]));
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    check_registers("after writes to read-only registers");

    // CTRL.ENABLE holds descriptors, and the front holds early LLRs
    set_enable(0);
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL");
    stimulus = new();
    stimulus.add(make_desc(1024, 4, 0, 1, 32, 1600, 0, 1, 1, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_cycles(100);
    if (desc_seen != 0)
      fail("descriptor taken while CTRL.ENABLE was low");
    read_expect(ADDR_STATUS, 32'h100, 32'h1f3, "STATUS with LLRs waiting");
    set_enable(1);
    wait_idle(10000);
    check_registers("after one code block");

    // A code block waiting for its LLRs holds its slice
    llr_valid_pct = 0;
    stimulus = new();
    stimulus.add(make_desc(1024, 4, 1, 1, 32, 1600, 0, 0, 1, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_cycles(200);
    read_expect(ADDR_STATUS, 32'h100 | (32'h10 << ((legal_seen - 1) % 4)), 32'h1f3, "STATUS with a slice waiting");
    llr_valid_pct = 100;
    wait_idle(10000);
    check_registers("after a second code block");

    // wstrb is ignored
    enable_expected = -1;
    u_axil.access(1, 0, ADDR_CTRL, 32'h0, 4'h0, 0, 0, 0, 0, 0, response, data, read_response, completed);
    if (!completed || response !== OKAY)
      fail("write of CTRL with no strobe failed");
    enable_expected = 0;
    enable_changed_cycle = cycle;
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a write with no strobe");
    set_enable(1);

    // Address before data and data before address
    enable_expected = -1;
    u_axil.access(1, 0, ADDR_CTRL, 32'h0, 4'hf, 0, 0, 3, 0, 0, response, data, read_response, completed);
    if (!completed || response !== OKAY)
      fail("write with address before data failed");
    enable_expected = 0;
    enable_changed_cycle = cycle;
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after address before data");
    enable_expected = -1;
    u_axil.access(1, 0, ADDR_CTRL, 32'h1, 4'hf, 0, 5, 0, 0, 0, response, data, read_response, completed);
    if (!completed || response !== OKAY)
      fail("write with data before address failed");
    enable_expected = 1;
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after data before address");

    // Write and read of one register together
    for (int value = 0; value < 2; value++) begin
      old_value = 1 - value;
      enable_expected = -1;
      u_axil.access(1, 1, ADDR_CTRL, value, 4'hf, ADDR_CTRL, 0, 0, 0, 0, response, data, read_response, completed);
      enable_expected = value;
      enable_changed_cycle = cycle;
      if (!completed || response !== OKAY || read_response !== OKAY)
        fail("write and read of CTRL together failed");
      else if (u_axil.ar_edge <= u_axil.w_edge && u_axil.ar_edge <= u_axil.aw_edge && data[0] !== old_value[0])
        fail($sformatf("read accepted with the write returned CTRL 0x%08h, expected the old value", data));
      else if (u_axil.ar_edge > u_axil.w_edge && u_axil.ar_edge > u_axil.aw_edge && data[0] !== value[0])
        fail($sformatf("read accepted after the write returned CTRL 0x%08h, expected the new value", data));
      else
        $display("rdm_tb: write and read together, AW %0d W %0d AR %0d, read 0x%08h",
                 u_axil.aw_edge, u_axil.w_edge, u_axil.ar_edge, data);
    end

    // A second access waits until the first response is taken
    u_axil.second_before_response(1, ADDR_ERR, 32'h0);
    u_axil.second_before_response(0, ADDR_ID, 32'h0);

    // Responses wait for a slow master
    u_axil.access(0, 1, 0, 0, 0, ADDR_ID, 0, 0, 0, 6, response, data, read_response, completed);
    if (!completed || data !== ID_VALUE)
      fail("read with a late rready failed");
    u_axil.access(1, 0, ADDR_ERR, 32'h0, 4'hf, 0, 2, 0, 0, 6, response, data, read_response, completed);
    if (!completed || response !== OKAY)
      fail("write with a late bready failed");

    // CB_IN follows the descriptor port while the slices are busy
    hwb_hold = 1;
    stimulus = new();
    for (int i = 0; i < 14; i++)
      stimulus.add(make_desc(256, 4, i % 4, 1, 8, 400, 0, 1, 3, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_cycles(600);
    u_axil.read(ADDR_CB_IN, data, response);
    if (cycle < legal_cycles[legal_cycles.size() - 1] + REG_LAG)
      fail("descriptors still accepted while the writeback was held");
    else if (data !== exp_cb_in)
      fail($sformatf("CB_IN reads %0d with the slices busy, %0d legal descriptors accepted by cycle %0d",
                     data, exp_cb_in, legal_cycles[legal_cycles.size() - 1]));
    hwb_hold = 0;
    wait_idle(20000);
    check_registers("after descriptors waited behind busy slices");

    // CLR_COUNTS in mid-traffic: events well after the clear count, those well before do not
    begin
      longint clear_cycle;
      int sure;
      int maybe;
      stimulus = new();
      for (int i = 0; i < 24; i++)
        stimulus.add(make_desc(256, 4, i % 4, 1, 8, 400, 0, i % 2, 3 + i % 4, 0));
      stimulus.close();
      start_stimulus(stimulus);
      while (cb_drained < 6 + 4)
        @(posedge clk);
      enable_expected = -1;
      write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL.CLR_COUNTS in mid-traffic");
      enable_expected = 1;
      clear_cycle = cycle;
      wait_idle(20000);
      wait_cycles(40);
      sure = 0;
      maybe = 0;
      foreach (legal_cycles[i]) begin
        sure  += (legal_cycles[i] > clear_cycle + 2);
        maybe += (legal_cycles[i] + REG_LAG >= clear_cycle - 8);
      end
      u_axil.read(ADDR_CB_IN, data, response);
      if (data < sure || data > maybe)
        fail($sformatf("CB_IN reads %0d after CLR_COUNTS in mid-traffic, expected %0d to %0d", data, sure, maybe));
      sure = 0;
      maybe = 0;
      foreach (drained_cycles[i]) begin
        sure  += (drained_cycles[i] > clear_cycle + 2);
        maybe += (drained_cycles[i] + REG_LAG >= clear_cycle - 8);
      end
      u_axil.read(ADDR_CB_OUT, data, response);
      if (data < sure || data > maybe)
        fail($sformatf("CB_OUT reads %0d after CLR_COUNTS in mid-traffic, expected %0d to %0d", data, sure, maybe));
      else
        $display("rdm_tb: CB_OUT %0d after CLR_COUNTS in mid-traffic (%0d to %0d)", data, sure, maybe);
      write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL.CLR_COUNTS");
      exp_cb_in = 0;
      exp_cb_out = 0;
      exp_err_count = 0;
    end

    // Counters and CLR_COUNTS
    stimulus = new();
    stimulus.add(make_desc(512, 8, 2, 0, 16, 1056, 8, 1, 2, 0));
    stimulus.add(make_desc(512, 3, 2, 0, 16, 1056, 8, 1, 2, 0));
    stimulus.add(make_desc(512, 8, 3, 0, 16, 1056, 8, 0, 2, 1));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(10000);
    check_registers("before CLR_COUNTS");
    enable_expected = -1;
    write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL.CLR_COUNTS");
    enable_expected = 1;
    exp_cb_in = 0;
    exp_cb_out = 0;
    exp_err_count = 0;
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after CLR_COUNTS");
    check_registers("after CLR_COUNTS");
    read_expect(ADDR_ERR, 32'h201, 32'hf03, "ERR keeps its cause after CLR_COUNTS");
    clear_errors();
    wait_cycles(REG_LAG);
    read_expect(ADDR_ERR, 32'h0, 32'h3, "ERR after W1C");
    run_meetings();
  endtask

  // Signed edge offset as text, with its sign
  function automatic string signed_text(longint value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic expect_counters(string where);
    wait_cycles(REG_LAG);
    read_expect(ADDR_CB_IN, exp_cb_in, '1, $sformatf("CB_IN %s", where));
    read_expect(ADDR_CB_OUT, exp_cb_out, '1, $sformatf("CB_OUT %s", where));
    read_expect(ADDR_ERR_COUNT, exp_err_count, '1, $sformatf("ERR_COUNT %s", where));
  endtask

  // CREDIT against the count that the interface's timing gives, once the events have settled
  task automatic expect_model_credit(string where, output int expected);
    longint short_step;
    wait_cycles(REG_LAG);
    expected = model_credit(cycle, 1, short_step);
    read_expect(ADDR_CREDIT, expected, 32'h0fff, $sformatf("CREDIT %s", where));
  endtask

  // Requests that meet in one clk cycle, lined up from the ports by the register timing of the interface
  task automatic run_meetings();
    rdm_stimulus stimulus;
    int offsets[5] = '{-2, -1, 0, 1, 2};
    int done[5] = '{0, 0, 0, 0, 0};
    longint write_edge;
    longint last;
    longint last_llr;
    int beats;
    int first;
    int accepted;
    int pick_index;
    int latency;
    int expected;
    int pool;

    // Start with the counters and errors clear
    clear_errors();
    write_expect(ADDR_CTRL, 32'h3, OKAY, "CTRL.CLR_COUNTS");
    exp_cb_in     = 0;
    exp_cb_out    = 0;
    exp_err_count = 0;
    measure_write_offset();

    // CLR_COUNTS at W and a legal descriptor at W + d, counted only from W + 1
    foreach (offsets[i]) begin
      stimulus = new();
      stimulus.add(make_desc(64, 2, i % 4, 1, 2, 16, 0, 1, 150, 1));
      stimulus.close();
      write_edge = reg_edge_after(write_offset + 8);
      desc_release_cycle = write_edge + offsets[i];
      start_stimulus(stimulus);
      write_at(ADDR_CTRL, 32'h3, write_edge,
               $sformatf("CLR_COUNTS with a legal descriptor at W%s", signed_text(offsets[i])));
      if (last_desc_cycle != write_edge + offsets[i])
        fail($sformatf("descriptor taken at W%s, not W%s", signed_text(last_desc_cycle - write_edge),
                       signed_text(offsets[i])));
      wait_idle(5000);
      exp_cb_in  = (offsets[i] >= 1);
      exp_cb_out = 1;
      expect_counters($sformatf("after CLR_COUNTS with a legal descriptor at W%s", signed_text(offsets[i])));
    end

    // CLR_COUNTS and an illegal descriptor, in ERR_COUNT
    foreach (offsets[i]) begin
      stimulus = new();
      stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 151, 0));
      stimulus.close();
      write_edge = reg_edge_after(write_offset + 8);
      desc_release_cycle = write_edge + offsets[i];
      start_stimulus(stimulus);
      write_at(ADDR_CTRL, 32'h3, write_edge,
               $sformatf("CLR_COUNTS with an illegal descriptor at W%s", signed_text(offsets[i])));
      if (last_desc_cycle != write_edge + offsets[i])
        fail($sformatf("descriptor taken at W%s, not W%s", signed_text(last_desc_cycle - write_edge),
                       signed_text(offsets[i])));
      wait_idle(5000);
      exp_cb_in     = 0;
      exp_cb_out    = 0;
      exp_err_count = (offsets[i] >= 1);
      expect_counters($sformatf("after CLR_COUNTS with an illegal descriptor at W%s", signed_text(offsets[i])));
    end
    desc_release_cycle = 0;
    clear_errors();

    // CLR_COUNTS and the last decoder beat, in CB_OUT. Each drain waits for credit, which is
    // returned at an edge of alternating parity, so that its dec_last falls on both kinds of edge.
    pool  = dec_pool;
    beats = ceil_div(2 * 64 + 3000, QUAD);
    restart_with_pool(beats);
    dec_credit_cap = dec_credit_given;
    stimulus = new();
    stimulus.add(drain_block(152, 0));
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(20000);
    for (int trial = 0; trial < 12 && (done[0] + done[1] + done[2] + done[3] + done[4]) < 5; trial++) begin
      stimulus = new();
      stimulus.add(drain_block(153 + trial % 4, trial % 4));
      stimulus.close();
      start_stimulus(stimulus);
      wait_combined();
      first = dec_first_cycles.size();
      dec_force_cycle = cycle + 4 + trial % 2;
      dec_force_count = beats;
      while (dec_first_cycles.size() == first && cycle < dec_force_cycle + 200)
        @(posedge clk);
      if (dec_first_cycles.size() == first) begin
        fail("no drain after its credit");
        break;
      end
      last = dec_first_cycles[first] + beats - 1;
      pick_index = -1;
      foreach (offsets[i]) begin
        if (pick_index < 0 && done[i] == 0 && on_reg_edge(last - offsets[i])
            && last - offsets[i] - write_offset > cycle + 2)
          pick_index = i;
      end
      if (pick_index >= 0) begin
        write_at(ADDR_CTRL, 32'h3, last - offsets[pick_index],
                 $sformatf("CLR_COUNTS with dec_last at W%s", signed_text(offsets[pick_index])));
        done[pick_index] = 1;
      end
      wait_idle(20000);
      if (drained_cycles[drained_cycles.size() - 1] != last)
        fail($sformatf("dec_last at edge %0d, not at %0d as a drain with no pause gives",
                       drained_cycles[drained_cycles.size() - 1], last));
      if (pick_index >= 0) begin
        exp_cb_in  = 0;
        exp_cb_out = (offsets[pick_index] >= 1);
        expect_counters($sformatf("after CLR_COUNTS with dec_last at W%s", signed_text(offsets[pick_index])));
      end
    end
    foreach (done[i]) begin
      if (done[i] == 0)
        fail($sformatf("CLR_COUNTS with dec_last at W%s was not lined up", signed_text(offsets[i])));
    end
    dec_credit_cap = -1;
    check_registers("after CLR_COUNTS met counted events");

    // W1C of ERR.DESC at W and an illegal descriptor at W + d, whose error is set at W + d + 3,
    // with DESC clear and then set by an earlier descriptor of cause 2
    for (int set_before = 0; set_before < 2; set_before++) begin
      for (int offset = -3; offset <= -1; offset++) begin
        clear_errors();
        wait_cycles(REG_LAG);
        if (set_before != 0) begin
          stimulus = new();
          stimulus.add(make_desc(300, 3, 0, 1, 16, 800, 0, 1, 81, 1));
          stimulus.close();
          start_stimulus(stimulus);
          wait_idle(5000);
        end
        stimulus = new();
        stimulus.add(make_desc(0, 2, 0, 1, 16, 800, 0, 1, 82, 0));
        stimulus.close();
        write_edge = reg_edge_after(write_offset + 8);
        desc_release_cycle = write_edge + offset;
        start_stimulus(stimulus);
        write_at(ADDR_ERR, 32'h1, write_edge,
                 $sformatf("W1C of ERR.DESC with an illegal descriptor at W%s", signed_text(offset)));
        if (last_desc_cycle != write_edge + offset)
          fail($sformatf("descriptor taken at W%s, not W%s", signed_text(last_desc_cycle - write_edge),
                         signed_text(offset)));
        wait_idle(5000);
        desc_release_cycle = 0;
        exp_err_desc  = (offset >= -2);
        exp_err_cause = (set_before != 0 && offset <= -2) ? 2 : 1;
        wait_cycles(REG_LAG);
        read_expect(ADDR_ERR, err_value(), 32'h0f03,
                    $sformatf("ERR after W1C of DESC with an illegal descriptor at W%s, DESC %0s before",
                              signed_text(offset), (set_before != 0) ? "set" : "clear"));
      end
    end

    // W1C of ERR.HLD at W and a load beat with no request at W + d, whose error is set at W + d + 5
    for (int set_before = 0; set_before < 2; set_before++) begin
      for (int offset = -5; offset <= -3; offset++) begin
        clear_errors();
        wait_cycles(REG_LAG);
        if (set_before != 0) begin
          hld_bad_tag = 1;
          while (hld_bad_tag != 0)
            @(posedge clk);
          wait_cycles(REG_LAG);
        end
        write_edge = reg_edge_after(write_offset + 8);
        hld_bad_cycle = write_edge + offset;
        hld_bad_tag   = 1;
        write_at(ADDR_ERR, 32'h2, write_edge,
                 $sformatf("W1C of ERR.HLD with a load error at W%s", signed_text(offset)));
        while (hld_bad_tag != 0)
          @(posedge clk);
        wait_cycles(2);
        if (hld_bad_taken_cycle != write_edge + offset)
          fail($sformatf("load beat taken at W%s, not W%s", signed_text(hld_bad_taken_cycle - write_edge),
                         signed_text(offset)));
        hld_bad_cycle = 0;
        exp_err_hld = (offset >= -4);
        wait_cycles(REG_LAG);
        read_expect(ADDR_ERR, err_value(), 32'h0003,
                    $sformatf("ERR after W1C of HLD with a load error at W%s, HLD %0s before",
                              signed_text(offset), (set_before != 0) ? "set" : "clear"));
      end
    end
    clear_errors();

    // A return beyond 4,095 is lost
    restart_with_pool(CREDIT_MAX);
    dec_credit_cap = dec_credit_given;
    wait_cycles(20);
    dec_force_cycle = cycle + 3;
    dec_force_count = 100;
    wait_cycles(10);
    if (dec_force_count != 0)
      fail("credit return beyond the pool was not sent");
    expect_model_credit("after a return beyond 4,095", expected);
    if (expected != CREDIT_MAX)
      fail($sformatf("credit model gives %0d after a return beyond 4,095", expected));

    // With the count at 4,095, returns of 1 at B - 20 and B - 19 and of 2 at B - 18 before the
    // first beat B of a drain. The drain follows its last LLR beat by a time that is measured on
    // the first code block and taken again from each later one, and a case whose return missed
    // its edge is repeated.
    begin
      int return_offsets[3] = '{-20, -19, -18};
      int return_counts[3]  = '{1, 1, 2};
      int lined_up[3]       = '{0, 0, 0};
      int target;
      int achieved;
      latency = 0;
      target  = -1;
      for (int attempt = 0; attempt < 10 && (lined_up[0] + lined_up[1] + lined_up[2]) < 3; attempt++) begin
        restart_with_pool(CREDIT_MAX);
        dec_credit_cap = dec_credit_given;
        stimulus = new();
        stimulus.add(drain_block(160 + attempt % 4, 0));
        stimulus.close();
        desc_tx.push_back(stimulus.descs[0]);
        for (int b = 0; b < stimulus.beats.size() - 1; b++)
          llr_tx.push_back(stimulus.beats[b]);
        while (llr_tx.size() > 0 || llr_offered)
          @(posedge clk);
        wait_cycles(200 + attempt % 2);
        first    = dec_first_cycles.size();
        accepted = llr_accept_cycle.size();
        llr_tx.push_back(stimulus.beats[stimulus.beats.size() - 1]);
        while (llr_accept_cycle.size() == accepted)
          @(posedge clk);
        last_llr = llr_accept_cycle[accepted];
        target = -1;
        foreach (lined_up[i]) begin
          if (target < 0 && lined_up[i] == 0 && latency > 0)
            target = i;
        end
        if (target >= 0) begin
          dec_force_cycle = last_llr + latency + return_offsets[target];
          dec_force_count = return_counts[target];
          if (dec_force_cycle <= cycle + 1)
            fail($sformatf("the first beat follows the last LLR beat by %0d cycles, too few to return credit before it",
                           latency));
        end
        while (dec_first_cycles.size() == first && cycle < last_llr + 2000)
          @(posedge clk);
        if (dec_first_cycles.size() == first) begin
          fail("no drain after the last LLR beat");
          break;
        end
        latency = int'(dec_first_cycles[first] - last_llr);
        wait_idle(20000);
        if (target < 0) begin
          $display("rdm_tb: first decoder beat %0d cycles after the last LLR beat", latency);
          continue;
        end
        if (dec_force_count != 0)
          fail("credit return before the first beat was not sent");
        achieved = int'(dec_force_cycle - dec_first_cycles[first]);
        expect_model_credit($sformatf("after a return of %0d at B%s with the count at 4,095",
                                      return_counts[target], signed_text(achieved)), expected);
        if (achieved == return_offsets[target]) begin
          lined_up[target] = 1;
          $display("rdm_tb: return of %0d at B%s leaves CREDIT %0d after a drain of %0d beats",
                   return_counts[target], signed_text(achieved), expected, beats);
          if (achieved == -20 && expected != CREDIT_MAX - beats)
            fail($sformatf("credit model gives %0d for a return at B-20", expected));
          if (achieved == -19 && expected != CREDIT_MAX - beats + 1)
            fail($sformatf("credit model gives %0d for a return at B-19", expected));
        end else begin
          $display("rdm_tb: return meant for B%s came at B%s, first beat %0d cycles after the last LLR beat",
                   signed_text(return_offsets[target]), signed_text(achieved), latency);
        end
      end
      foreach (lined_up[i]) begin
        if (lined_up[i] == 0)
          fail($sformatf("credit return at B%s was not lined up", signed_text(return_offsets[i])));
      end
    end
    dec_credit_cap = -1;
    restart_with_pool(pool);
    check_registers("after the requests that meet");
  endtask

  // Every ordered pair of (Qm, E / Qm mod 64) back to back at full rate, in parts for the front's boundary
  // sweep (tb/sweep). The sequence is the least de Bruijn sequence of order 2 over the 256 settings, with a
  // code block of the first setting at the end of each part, so that the row stage's counts of the part's
  // last code block are printed.
  task automatic run_pair_sweep();
    int bases[4] = '{1152, 576, 384, 256};
    int symbols[$];
    int first;
    int count;
    rdm_stimulus stimulus;
    for (int a = 0; a < 256; a++) begin
      symbols.push_back(a);
      for (int b = a + 1; b < 256; b++) begin
        symbols.push_back(a);
        symbols.push_back(b);
      end
    end
    symbols.push_back(0);
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 64;
    if (first < 0 || count < 1 || first + count >= symbols.size()) begin
      fail($sformatf("sweep part from %0d of %0d code blocks lies outside the sequence", first, count));
      return;
    end
    dec_latency_min = 0;
    dec_latency_max = 0;
    hld_latency_min = 0;
    hld_latency_max = 0;
    run_cycle_limit = 64'd1 << 40;
    $display("SWEEP part first %0d count %0d", first, count);
    stimulus = new();
    for (int i = 0; i <= count + 1; i++) begin
      int symbol;
      int qm;
      int e;
      symbol = i <= count ? symbols[first + i] : symbols[0];
      qm = 2 * (symbol / 64 + 1);
      e = qm * (bases[symbol / 64] + symbol % 64);
      if (i <= count)
        $display("SWEEP block %0d qm %0d e %0d", i, qm, e);
      stimulus.add(make_desc(e, qm, i % 4, 1, 64, 3200, 0, 1, 120 + i % 8, 0));
    end
    stimulus.close();
    start_stimulus(stimulus);
    wait_idle(64'd1 << 40);
    check_registers("after the boundary sweep");
  endtask

  // Random legal traffic with retransmissions and stalls
  task automatic run_random();
    rdm_stimulus stimulus;
    rdm_desc_t desc;
    int count;
    int resets;
    string mix;
    llr_valid_pct     = pick(60, 100);
    desc_valid_pct    = pick(30, 100);
    hld_req_ready_pct = pick(40, 100);
    hld_latency_min   = pick(0, 4);
    hld_latency_max   = hld_latency_min + pick(0, 40);
    hld_gap_pct       = pick(0, 40);
    hld_interleave    = 1;
    hwb_stall_pct     = pick(0, 6);
    hwb_burst_min     = 1;
    hwb_burst_max     = pick(1, 50);
    dec_per_block     = (dec_pool >= 816) ? chance(50) : 0;
    dec_latency_min   = pick(0, 10);
    dec_latency_max   = dec_latency_min + pick(0, (dec_pool < 100) ? 10 : 200);
    dec_return_pct    = pick(20, 100);
    $display("rdm_tb: random peers: llr %0d%% desc %0d%% req %0d%% load %0d..%0d gap %0d%% hwb stall %0d%% up to %0d, pool %0d per block %0d latency %0d..%0d",
             llr_valid_pct, desc_valid_pct, hld_req_ready_pct, hld_latency_min, hld_latency_max, hld_gap_pct,
             hwb_stall_pct, hwb_burst_max, dec_pool, dec_per_block, dec_latency_min, dec_latency_max);
    if (!$value$plusargs("cbs=%d", count))
      count = 40;
    if (!$value$plusargs("resets=%d", resets))
      resets = 0;
    if (!$value$plusargs("mix=%s", mix))
      mix = "default";
    for (int segment = 0; segment <= resets; segment++) begin
      stimulus = new();
      for (int i = 0; i < count / (resets + 1); i++) begin
        case (mix)
          "tiny":  desc = random_desc(chance(10) ? 16384 : 512, 64);
          "large": desc = random_desc(16384, 25344);
          default: desc = random_desc(chance(10) ? 16384 : 2048, 25344);
        endcase
        desc.sbuf = pick(0, 11);
        if (chance(5))
          desc = break_rule(desc, pick(1, 6));
        stimulus.add(desc);
      end
      stimulus.close();
      start_stimulus(stimulus);
      if (segment < resets) begin
        wait_cycles(pick(100, 3000));
        $display("rdm_tb: random core reset with %s", pending_summary());
        rst_n <= #(DRIVE_DELAY_NS) 1'b0;
        @(posedge clk);
        drop_stimulus();
        repeat (RST_CYCLES - 1 + pick(0, 4)) @(posedge clk);
        rst_n <= #(DRIVE_DELAY_NS) 1'b1;
        wait_handshakes();
      end
    end
    wait_idle(150000);
    check_registers("after random traffic");
  endtask

  // Run selection
  initial begin
    int seed;
    errors      = 0;
    enable_expected = 1;
    enable_changed_cycle = 0;
    run_cycle_limit = 400000;
    last_progress_cycle = 0;
    dec_beats_seen = 0;
    hwb_beats_seen = 0;
    cb_drained = 0;
    dec_credit_given = 0;
    dec_beats_since_sync = 0;
    set_default_peers();
    core_reset_clear();
    drop_stimulus();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("error_limit=%d", error_limit))
      $display("rdm_tb: stopping at %0d failures", error_limit);
    $display("rdm_tb: run %s", test_name);

    // Decoder pools take effect at the advertisement after reset
    case (test_name)
      "backpressure": dec_pool = 816;
      "registers":    dec_pool = 1000;
`ifdef RDM_ECO
      "random":       dec_pool = pick(816, 4095);
`else
      "random":       dec_pool = chance(50) ? pick(1, 64) : pick(65, 4095);
`endif
      default:        dec_pool = 4095;
    endcase

    // Check the model against hand-computed cases
    if (self_test() != 0)
      fail("reference model self-test");

    // Both resets from power-up, then the two handshakes
    repeat (RST_CYCLES + 2) @(posedge clk);
    rst_n     <= #(DRIVE_DELAY_NS) 1'b1;
    reg_rst_n <= #(DRIVE_DELAY_NS) 1'b1;
    wait_handshakes();
    $display("rdm_tb: out of reset at cycle %0d", cycle);

    case (test_name)
      "workload":      run_workload();
      "qm_sweep":      begin run_qm_sweep(); run_front_rate(); end
      "small_buffers": run_small_buffers();
      "lbrm":          begin run_lbrm(); run_front_pace(); end
      "back_to_back":  run_back_to_back();
      "backpressure":  run_backpressure();
      "core_reset":    run_core_reset();
      "reg_reset":     run_reg_reset();
      "illegal":       run_illegal();
      "small_burst":   run_small_burst();
      "registers":     run_registers();
      "random":        run_random();
      "pair_sweep":    run_pair_sweep();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    $display("rdm_tb: %s done at cycle %0d: %0d code blocks drained, %0d decoder and %0d writeback beats",
             test_name, cycle, cb_drained, dec_beats_seen, hwb_beats_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
