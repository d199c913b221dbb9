// HARQ load requests, flush handshake and load router

module rdm_top_hld
  import rdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  port_rst_n,
  input  logic                  hold,
  input  logic                  check_off,
  input  logic                  open,

  // Requests from the dispatcher
  input  logic                  request_valid,
  input  logic [SBUF_W-1:0]     request_sbuf,
  input  logic [BEATS_W-1:0]    request_beats,
  input  logic [TAG_W-1:0]      request_tag,
  output logic                  request_taken,

  // HARQ store ports
  output logic                  hld_req_valid,
  input  logic                  hld_req_ready,
  output logic [SBUF_W-1:0]     hld_req_sbuf,
  output logic [BEATS_W-1:0]    hld_req_beats,
  output logic [TAG_W-1:0]      hld_req_tag,
  input  logic                  hld_valid,
  output logic                  hld_ready,
  input  logic [QUAD_W-1:0]     hld_data,
  input  logic [TAG_W-1:0]      hld_tag,
  input  logic                  hld_last,
  output logic                  hld_flush,
  input  logic                  hld_flush_done,

  // Load beats per slice
  output logic [NUM_SLICES-1:0] slice_hld_valid,
  output logic [NUM_SLICES-1:0] slice_hld_last,
  output logic [QUAD_W-1:0]     slice_hld_data [NUM_SLICES],

  output logic                  load_error
);

  // Request port register, held until the store takes it
  logic request_accept;

  assign request_accept = hld_req_valid && hld_req_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n || hold)
      hld_req_valid <= 1'b0;
    else if (request_valid)
      hld_req_valid <= 1'b1;
    else if (hld_req_ready)
      hld_req_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      hld_req_sbuf  <= '0;
      hld_req_beats <= '0;
      hld_req_tag   <= '0;
      request_taken <= 1'b0;
    end else begin
      if (request_valid) begin
        hld_req_sbuf  <= request_sbuf;
        hld_req_beats <= request_beats;
        hld_req_tag   <= request_tag;
      end
      request_taken <= request_accept;
    end
  end

  // Flush handshake and load ready
  always_ff @(posedge clk) begin
    hld_flush <= !port_rst_n || hold || (hld_flush && !hld_flush_done);
    hld_ready <= port_rst_n && open;
  end

  // Port stage
  logic                  port_valid;
  logic                  port_flush;
  logic [TAG_W-1:0]      port_tag;
  logic                  port_last;
  logic [QUAD_W-1:0]     port_data;

  always_ff @(posedge clk) begin
    if (hold)
      port_valid <= 1'b0;
    else
      port_valid <= hld_valid && hld_ready;
    port_flush <= hld_flush;
    port_tag   <= hld_tag;
    port_last  <= hld_last;
  end

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_port_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (hld_valid && hld_ready),
    .d       (hld_data),
    .q       (port_data)
  );

  // Outstanding requests by tag, with the beats still expected. A request
  // opens one cycle after its transfer, before its first beat can arrive.
  logic [NUM_SLICES-1:0] outstanding;
  logic [NUM_SLICES-1:0] left_one;
  logic [BEATS_W-1:0]    left [NUM_SLICES];
  logic                  port_open;
  logic                  beat_accept;
  logic                  beat_close;
  logic                  beat_discard;

  assign port_open    = outstanding[port_tag] && !port_flush;
  assign beat_accept  = port_valid && port_open && (port_last == left_one[port_tag]);
  assign beat_discard = port_valid && !port_open;

  // A last flag off the requested count closes the request. The slice ends
  // its load only on a valid beat, so the closing beat is passed on with last.
  assign beat_close   = port_valid && port_open && (port_last != left_one[port_tag]);

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_SLICES; t++) begin
      if (hold) begin
        outstanding[t] <= 1'b0;
      end else if (request_taken && (hld_req_tag == TAG_W'(t))) begin
        outstanding[t] <= 1'b1;
        left[t]        <= hld_req_beats;
        left_one[t]    <= hld_req_beats == BEATS_W'(1);
      end else if ((beat_accept || beat_close) && (port_tag == TAG_W'(t))) begin
        outstanding[t] <= !(port_last || beat_close);
        left[t]        <= left[t] - 1'b1;
        left_one[t]    <= left[t] == BEATS_W'(2);
      end
    end
  end

  // Route stage
  logic [NUM_SLICES-1:0] route_valid;
  logic [NUM_SLICES-1:0] route_last;
  logic [QUAD_W-1:0]     route_data;

  always_ff @(posedge clk) begin
    if (hold) begin
      route_valid <= '0;
      route_last  <= '0;
      load_error  <= 1'b0;
    end else begin
      for (int t = 0; t < NUM_SLICES; t++) begin
        route_valid[t] <= (beat_accept || beat_close) && (port_tag == TAG_W'(t));
        route_last[t]  <= ((beat_accept && port_last) || beat_close) && (port_tag == TAG_W'(t));
      end
      load_error <= beat_discard || beat_close;
    end
  end

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_route_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (beat_accept || beat_close),
    .d       (port_data),
    .q       (route_data)
  );

  // Broadcast taps, west to slices 1 and 0, east to slices 2 and 3
  logic [1:0]        west1_valid;
  logic [1:0]        west1_last;
  logic [QUAD_W-1:0] west1_data;
  logic              west0_valid;
  logic              west0_last;
  logic [QUAD_W-1:0] west0_data;
  logic [1:0]        east2_valid;
  logic [1:0]        east2_last;
  logic [QUAD_W-1:0] east2_data;
  logic              east3_valid;
  logic              east3_last;
  logic [QUAD_W-1:0] east3_data;

  always_ff @(posedge clk) begin
    if (hold) begin
      west1_valid <= '0;
      west1_last  <= '0;
      west0_valid <= 1'b0;
      west0_last  <= 1'b0;
      east2_valid <= '0;
      east2_last  <= '0;
      east3_valid <= 1'b0;
      east3_last  <= 1'b0;
    end else begin
      west1_valid <= route_valid[1:0];
      west1_last  <= route_last[1:0];
      west0_valid <= west1_valid[0];
      west0_last  <= west1_last[0];
      east2_valid <= route_valid[3:2];
      east2_last  <= route_last[3:2];
      east3_valid <= east2_valid[1];
      east3_last  <= east2_last[1];
    end
  end

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_west1_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (route_valid[1:0] != '0),
    .d       (route_data),
    .q       (west1_data)
  );

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_west0_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (west1_valid[0]),
    .d       (west1_data),
    .q       (west0_data)
  );

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_east2_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (route_valid[3:2] != '0),
    .d       (route_data),
    .q       (east2_data)
  );

  rdm_top_gated_reg #(
    .WIDTH (QUAD_W)
  ) u_east3_data (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (east2_valid[1]),
    .d       (east2_data),
    .q       (east3_data)
  );

  assign slice_hld_valid   = {east3_valid, east2_valid[0], west1_valid[1], west0_valid};
  assign slice_hld_last    = {east3_last, east2_last[0], west1_last[1], west0_last};
  assign slice_hld_data[0] = west0_data;
  assign slice_hld_data[1] = west1_data;
  assign slice_hld_data[2] = east2_data;
  assign slice_hld_data[3] = east3_data;

  // Judge the checks only after the unit has been held once, since a
  // simulation may start from any register state.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_off === 1'b1)
      check_armed <= 1'b1;
  end

  // Check that a new request never meets an outstanding one of its tag
  request_tag_free: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(request_taken && outstanding[hld_req_tag]));
  request_slot_free: assert property (@(posedge clk) disable iff (!check_armed || (check_off !== 1'b0)) !(request_valid && hld_req_valid));

endmodule
