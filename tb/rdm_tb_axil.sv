// AXI4-Lite master

`timescale 1ns / 1ps

module rdm_tb_axil
  import rdm_ref_pkg::*;
  import rdm_tb_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  int           reg_high_edges,
  input  logic         reg_reset_acted,
  input  int           reg_resets,
  output logic [7:0]   awaddr,
  output logic         awvalid,
  input  logic         awready,
  output logic [31:0]  wdata,
  output logic [3:0]   wstrb,
  output logic         wvalid,
  input  logic         wready,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   araddr,
  output logic         arvalid,
  input  logic         arready,
  input  logic [31:0]  rdata,
  input  logic [1:0]   rresp,
  input  logic         rvalid,
  output logic         rready
);

  // Slave outputs and reset state as sampled at each reg_clk edge
  logic        awready_s;
  logic        wready_s;
  logic        arready_s;
  logic [1:0]  bresp_s;
  logic        bvalid_s;
  logic [31:0] rdata_s;
  logic [1:0]  rresp_s;
  logic        rvalid_s;
  int          high_edges_s;

  always @(posedge reg_clk) begin
    awready_s    <= awready;
    wready_s     <= wready;
    arready_s    <= arready;
    bresp_s      <= bresp;
    bvalid_s     <= bvalid;
    rdata_s      <= rdata;
    rresp_s      <= rresp;
    rvalid_s     <= rvalid;
    high_edges_s <= reg_high_edges;
  end

  // Act a little after each edge, when the samples above have settled
  task automatic next_edge();
    @(posedge reg_clk);
    #0.05;
  endtask

  // Handshake edges of the last access, counted from its start
  int aw_edge;
  int w_edge;
  int b_edge;
  int ar_edge;
  int r_edge;
  int release_edge;

  initial begin
    awaddr  = 0;
    awvalid = 0;
    wdata   = 0;
    awready_s = 0;
    wready_s  = 0;
    arready_s = 0;
    bresp_s   = 0;
    bvalid_s  = 0;
    rdata_s   = 0;
    rresp_s   = 0;
    rvalid_s  = 0;
    high_edges_s = 0;
    wstrb   = 0;
    wvalid  = 0;
    bready  = 0;
    araddr  = 0;
    arvalid = 0;
    rready  = 0;
  end

  // One write, one read or both, each valid raised after its own delay
  task automatic access(input bit do_write, input bit do_read, input logic [7:0] write_address,
                        input logic [31:0] write_data, input logic [3:0] strobe, input logic [7:0] read_address,
                        input int aw_delay, input int w_delay, input int ar_delay, input int response_delay,
                        output logic [1:0] write_response, output logic [31:0] read_data,
                        output logic [1:0] read_response, output bit completed);
    int index;
    int resets_at_start;
    int write_done_edge;
    int limit;
    logic [1:0] held_bresp;
    logic [31:0] held_rdata;
    logic [1:0] held_rresp;
    bit b_waiting;
    bit r_waiting;

    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    ar_edge = -1;
    r_edge = -1;
    release_edge = -1;
    write_done_edge = -1;
    completed = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    b_waiting = 0;
    r_waiting = 0;
    held_bresp = 0;
    held_rdata = 0;
    held_rresp = 0;
    limit = 2000;
    index = 0;
    next_edge();
    resets_at_start = reg_resets;
    awaddr <= write_address;
    wdata  <= write_data;
    wstrb  <= strobe;
    araddr <= read_address;
    awvalid <= do_write && aw_delay == 0;
    wvalid  <= do_write && w_delay == 0;
    arvalid <= do_read && ar_delay == 0;
    bready  <= do_write && response_delay == 0;
    rready  <= do_read && response_delay == 0;

    forever begin
      next_edge();
      index++;

      // A register reset drops the access without a response
      if (reg_resets != resets_at_start) begin
        awvalid <= 0;
        wvalid  <= 0;
        arvalid <= 0;
        bready  <= 0;
        rready  <= 0;
        return;
      end
      if (release_edge < 0 && high_edges_s > REG_RST_RELEASE)
        release_edge = index;

      // Address and data handshakes
      if (awvalid && awready_s === 1'b1) begin
        aw_edge = index;
        awvalid <= 0;
      end
      if (wvalid && wready_s === 1'b1) begin
        w_edge = index;
        wvalid <= 0;
      end
      if (arvalid && arready_s === 1'b1) begin
        ar_edge = index;
        arvalid <= 0;
      end
      if (do_write && write_done_edge < 0 && aw_edge >= 0 && w_edge >= 0)
        write_done_edge = index;

      // Responses come in the cycle after the request completes and stay until taken
      if (do_write && b_edge < 0 && bvalid_s === 1'b1) begin
        if (write_done_edge < 0 || index <= write_done_edge)
          fail("s_axil_bvalid before the write was accepted");
        else if (!b_waiting && index != write_done_edge + 1)
          fail($sformatf("s_axil_bvalid %0d cycles after the write was accepted", index - write_done_edge));
        if (b_waiting && bresp_s !== held_bresp)
          fail("s_axil_bresp changed while s_axil_bvalid waited");
        held_bresp = bresp_s;
        b_waiting = 1;
        if (bready) begin
          b_edge = index;
          write_response = bresp_s;
          bready <= 0;
        end
      end else if (do_write && b_waiting && b_edge < 0) begin
        fail("s_axil_bvalid fell before it was taken");
      end else if (do_write && write_done_edge >= 0 && b_edge < 0 && index == write_done_edge + 1) begin
        fail("s_axil_bvalid not high in the cycle after the write was accepted");
      end
      if (do_read && r_edge < 0 && rvalid_s === 1'b1) begin
        if (ar_edge < 0 || index <= ar_edge)
          fail("s_axil_rvalid before the read was accepted");
        else if (!r_waiting && index != ar_edge + 1)
          fail($sformatf("s_axil_rvalid %0d cycles after the read was accepted", index - ar_edge));
        if (r_waiting && (rdata_s !== held_rdata || rresp_s !== held_rresp))
          fail("s_axil_rdata or s_axil_rresp changed while s_axil_rvalid waited");
        held_rdata = rdata_s;
        held_rresp = rresp_s;
        r_waiting = 1;
        if (rready) begin
          r_edge = index;
          read_data = rdata_s;
          read_response = rresp_s;
          rready <= 0;
        end
      end else if (do_read && r_waiting && r_edge < 0) begin
        fail("s_axil_rvalid fell before it was taken");
      end else if (do_read && ar_edge >= 0 && r_edge < 0 && index == ar_edge + 1) begin
        fail("s_axil_rvalid not high in the cycle after the read was accepted");
      end

      // Raise each valid after its delay
      if (do_write && aw_edge < 0 && index == aw_delay)
        awvalid <= 1;
      if (do_write && w_edge < 0 && index == w_delay)
        wvalid <= 1;
      if (do_read && ar_edge < 0 && index == ar_delay)
        arvalid <= 1;
      if (do_write && b_edge < 0 && write_done_edge >= 0 && index >= write_done_edge + response_delay)
        bready <= 1;
      if (do_read && r_edge < 0 && ar_edge >= 0 && index >= ar_edge + response_delay)
        rready <= 1;

      if ((!do_write || b_edge >= 0) && (!do_read || r_edge >= 0)) begin
        completed = 1;
        return;
      end
      if (index > limit) begin
        fail($sformatf("AXI4-Lite access to 0x%02h/0x%02h got no response", write_address, read_address));
        awvalid <= 0;
        wvalid  <= 0;
        arvalid <= 0;
        return;
      end
    end
  endtask

  // Offer a second address while the first response waits, which the slave must not accept
  task automatic second_before_response(input bit is_write, input logic [7:0] address, input logic [31:0] data);
    int index;
    int first_done;
    int response_edge;
    int second_edge;
    int responses;
    int hold;
    index = 0;
    first_done = -1;
    response_edge = -1;
    second_edge = -1;
    responses = 0;
    hold = 6;
    next_edge();
    awaddr  <= address;
    araddr  <= address;
    wdata   <= data;
    wstrb   <= 4'hf;
    awvalid <= is_write;
    wvalid  <= is_write;
    arvalid <= !is_write;
    bready  <= 0;
    rready  <= 0;
    while (responses < 2 && index < 200) begin
      next_edge();
      index++;

      // Address and data handshakes of both accesses
      if (is_write && awvalid && awready_s === 1'b1) begin
        awvalid <= 0;
        if (first_done >= 0 && second_edge < 0)
          second_edge = index;
      end
      if (is_write && wvalid && wready_s === 1'b1)
        wvalid <= 0;
      if (!is_write && arvalid && arready_s === 1'b1) begin
        arvalid <= 0;
        if (first_done >= 0 && second_edge < 0)
          second_edge = index;
      end

      // Responses, the first one held for a while
      if ((is_write && bready && bvalid_s === 1'b1) || (!is_write && rready && rvalid_s === 1'b1)) begin
        responses++;
        if (responses == 1)
          response_edge = index;
        bready <= 0;
        rready <= 0;
      end
      if (first_done < 0 && ((is_write && !awvalid && !wvalid && index > 1) || (!is_write && !arvalid && index > 1))) begin
        first_done = index;
        awvalid <= is_write;
        wvalid  <= is_write;
        arvalid <= !is_write;
      end
      if (first_done >= 0 && ((is_write && bvalid_s === 1'b1) || (!is_write && rvalid_s === 1'b1))) begin
        if (responses == 0 && hold > 0)
          hold--;
        else
          begin
            bready <= is_write;
            rready <= !is_write;
          end
      end
    end
    awvalid <= 0;
    wvalid  <= 0;
    arvalid <= 0;
    bready  <= 0;
    rready  <= 0;
    if (responses < 2 || second_edge < 0)
      fail($sformatf("%s pair at 0x%02h did not complete", is_write ? "write" : "read", address));
    else if (second_edge <= response_edge)
      fail($sformatf("second %s address accepted at edge %0d, the first response was taken at edge %0d",
                     is_write ? "write" : "read", second_edge, response_edge));
    else
      $display("axil: second %s address accepted %0d edges after the first response", is_write ? "write" : "read",
               second_edge - response_edge);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    bit completed;
    access(1, 0, address, data, 4'hf, 0, 0, 0, 0, pick(0, axil_ready_delay_max), response, unused_data,
           unused_response, completed);
    if (!completed)
      fail($sformatf("write to 0x%02h did not complete", address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    bit completed;
    access(0, 1, 0, 0, 0, address, 0, 0, 0, pick(0, axil_ready_delay_max), unused_response, data, response,
           completed);
    if (!completed)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

endmodule
