// Juazeiro-RDM shared definitions

package rdm_pkg;

  // Sizing
  localparam int LANES      = 32;
  localparam int NUM_SLICES = 4;
  localparam int LLR_W      = 8;
  localparam int QUAD_LLRS  = 32;
  localparam int QUAD_W     = QUAD_LLRS * LLR_W;
  localparam int LLR_BEAT   = 16;
  localparam int LLR_BEAT_W = LLR_BEAT * LLR_W;

  // Descriptor field widths
  localparam int E_W      = 15;
  localparam int QM_W     = 4;
  localparam int ZC_W     = 9;
  localparam int NCB_W    = 15;
  localparam int FILLER_W = 11;
  localparam int SBUF_W   = 8;
  localparam int BEATS_W  = 10;
  localparam int CREDIT_W = 12;
  localparam int TAG_W    = 2;

  // Limits
  localparam int E_MAX   = 16384;
  localparam int NCB_MAX = 25344;

  // Buffer depths and credit loops
  localparam int LLR_FIFO_DEPTH  = 16;
  localparam int DESC_FIFO_DEPTH = 2;
  localparam int HDR_QUEUE_DEPTH = 4;
  localparam int CMB_FIFO_DEPTH  = 16;

  // Fixed latencies between partition pins, in clk cycles
  localparam int FRONT_CMB_LATENCY   = 6;
  localparam int SLICE_DRAIN_LATENCY = 8;

  // Scan chains per level
  localparam int TOP_SCAN_CHAINS   = 2;
  localparam int FRONT_SCAN_CHAINS = 2;
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + FRONT_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // Reset lengths and release
  localparam int RST_MIN_CYCLES     = 8;
  localparam int REG_RST_MIN_CYCLES = 4;
  localparam int RST_RELEASE        = 8;

  // Illegal descriptor causes
  typedef enum logic [3:0] {
    ERR_NONE   = 4'd0,
    ERR_E      = 4'd1,
    ERR_QM     = 4'd2,
    ERR_E_QM   = 4'd3,
    ERR_ZC     = 4'd4,
    ERR_NCB    = 4'd5,
    ERR_FILLER = 4'd6
  } desc_err_e;

  // Code-block header, as the front derives it and the slice reads it
  typedef struct packed {
    logic [BEATS_W-1:0] dec_beats;
    logic [BEATS_W-1:0] hld_beats;
    logic [BEATS_W-1:0] cmb_beats;
    logic [SBUF_W-1:0]  sbuf;
    logic               tb_last;
    logic               ndi;
    logic [9:0]         zc2;
    logic [NCB_W-1:0]   fill_end;
    logic [NCB_W-1:0]   fill_start;
    logic [NCB_W-1:0]   k0;
    logic [NCB_W-1:0]   ncb;
    logic [E_W-1:0]     e_len;
  } cb_hdr_t;

  localparam int HDR_W = $bits(cb_hdr_t);
  localparam int HDR_BUS_W = 128;

endpackage
