// Code-block sequencer

module rdm_slice_ctrl
  import rdm_pkg::*;
#(
  localparam int QUAD_IW = NCB_W - 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Header from the combine FIFO
  input  logic                 hdr_read,
  input  logic [HDR_W-1:0]     hdr_word,
  output cb_hdr_t              hdr,

  // HARQ load beats at the port registers
  input  logic                 hld_valid,
  input  logic                 hld_last,

  // Unit handshakes
  input  logic                 acc_done,
  input  logic                 drain_done,
  output logic                 setup,
  output logic                 acc_go,
  output logic                 acc_active,
  output logic                 rearm,

  // Writes before accumulation
  output logic                 load_valid,
  output logic [QUAD_IW-1:0]   load_quad,
  output logic                 clear_valid,
  output logic [7:0]           clear_row,

  // Status pulses for the output registers
  output logic                 drain_rdy,
  output logic                 block_done
);

  // Cycles from the last write of a load or clear to the first accumulate read
  localparam int SETTLE_CYCLES = 3;

  // Cycles from the last accumulate issue to the drain, one more than the read-modify-write
  localparam int FLUSH_CYCLES = 7;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HEADER = 3'd1,
    SETUP  = 3'd2,
    FILL   = 3'd3,
    SETTLE = 3'd4,
    ACCUM  = 3'd5,
    FLUSH  = 3'd6,
    DRAIN  = 3'd7
  } state_e;

  state_e       state;
  logic         setup_second;
  logic [2:0]   wait_count;
  logic [7:0]   clear_left;
  logic [QUAD_IW-1:0] load_count;
  logic         load_done;

  // Capture the header
  logic hdr_gclk;

  rdm_icg u_icg_hdr (
    .clk     (clk),
    .en      (state == HEADER),
    .test_en (scan_en),
    .gclk    (hdr_gclk)
  );

  always_ff @(posedge hdr_gclk) begin
    hdr <= cb_hdr_t'(hdr_word);
  end

  // Step the state
  logic fill_complete;

  assign fill_complete = hdr.ndi ? (clear_left == 8'd1) : load_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      setup_second <= 1'b0;
      wait_count   <= '0;
    end else begin
      case (state)
        IDLE:
          if (hdr_read)
            state <= HEADER;
        HEADER:
          state <= SETUP;
        SETUP: begin
          setup_second <= !setup_second;
          if (setup_second)
            state <= FILL;
        end
        FILL:
          if (fill_complete) begin
            state      <= SETTLE;
            wait_count <= 3'(SETTLE_CYCLES - 1);
          end
        SETTLE:
          if (wait_count == '0)
            state <= ACCUM;
          else
            wait_count <= wait_count - 1'b1;
        ACCUM:
          if (acc_done) begin
            state      <= FLUSH;
            wait_count <= 3'(FLUSH_CYCLES - 2);
          end
        FLUSH:
          if (wait_count == '0)
            state <= DRAIN;
          else
            wait_count <= wait_count - 1'b1;
        DRAIN:
          if (drain_done)
            state <= IDLE;
      endcase
    end
  end

  // Register the setup pulse, since it enables every per-block constant
  always_ff @(posedge clk) begin
    if (!rst_n)
      setup <= 1'b0;
    else
      setup <= state == HEADER;
  end

  assign acc_go     = (state == SETTLE) & (wait_count == '0);
  assign acc_active = (state == ACCUM) | (state == FLUSH);
  assign drain_rdy  = (state == FLUSH) & (wait_count == '0);
  assign block_done = (state == DRAIN) & drain_done;
  assign rearm      = block_done;

  // Clear four quads per cycle over ceil(hld_beats / 4) rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_left <= '0;
      clear_row  <= '0;
    end else if (setup) begin
      clear_left <= 8'((hdr.hld_beats + BEATS_W'(3)) >> 2);
      clear_row  <= '0;
    end else if (clear_valid) begin
      clear_left <= clear_left - 1'b1;
      clear_row  <= clear_row + 1'b1;
    end
  end

  assign clear_valid = (state == FILL) & hdr.ndi & (clear_left != '0);

  // Take load beats while idle or loading; beats may come before the header
  logic load_open;

  always_comb begin
    case (state)
      IDLE, HEADER:
        load_open = !load_done;
      SETUP, FILL:
        load_open = !load_done & !hdr.ndi;
      default:
        load_open = 1'b0;
    endcase
  end

  assign load_valid = hld_valid & load_open;
  assign load_quad  = load_count;

  // End the load on hld_last, also without a beat, when the top closes a load that ended off its count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
      load_done  <= 1'b0;
    end else if (block_done) begin
      load_count <= '0;
      load_done  <= 1'b0;
    end else begin
      if (load_valid)
        load_count <= load_count + 1'b1;
      if (load_open & hld_last)
        load_done <= 1'b1;
    end
  end

endmodule
