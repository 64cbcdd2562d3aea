// ============================================================================
// tasu_pkg.sv : shared sizes and chain word formats
// ============================================================================

package tasu_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  parameter int BLEND_LANES       = 2;
  parameter int SLICES            = 8;
  parameter int QUADS             = 64;
  parameter int SAMPLES           = 16;
  parameter int SLICE_SCAN_CHAINS = 10;
  parameter int TOP_SCAN_CHAINS   = 10;
  parameter int SCAN_CHAINS       = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Credits, queues and fixed latencies
  // --------------------------------------------------------------------------
  parameter int SHD_CREDITS       = 8;
  parameter int TAG_CREDITS_MAX   = 64;
  parameter int TAG_FIFO_DEPTH    = 20;
  parameter int EAST_TURN_CYCLES  = 4;
  parameter int DRAIN_SLOT_OFFSET = 2;
  parameter int DRAIN_SLOT_GAP    = 4;
  parameter int BLEND_LOOP        = (BLEND_LANES == 2) ? 6 : 7;
  parameter int PASS_FOUND_DELAY  = 4;
  parameter int PASS_LIMIT_RESET  = 8;

  // --------------------------------------------------------------------------
  // Fragment chain, west to east
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         sweep;
    logic         tile;
    logic         parity;
    logic         first_pass;
    logic         tile_start;
    logic         pass_start;
    logic         mark;
    logic         last;
    logic [5:0]   quad;
    logic [15:0]  cov;
    logic [15:0]  tag;
    logic [511:0] depth;
  } frag_word_t;

  // --------------------------------------------------------------------------
  // Shaded chain, west to east
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         drain;
    logic         tile;
    logic [5:0]   quad;
    logic [15:0]  mask;
    logic [255:0] rgba;
  } shd_word_t;

  // --------------------------------------------------------------------------
  // Drain chain, west to east
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         last;
    logic [7:0]   pixel;
    logic [255:0] rgba;
  } drn_word_t;

  // --------------------------------------------------------------------------
  // Tag chain, east to west
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         tile;
    logic [5:0]   quad;
    logic [15:0]  mask;
    logic [255:0] id;
  } tag_word_t;

  parameter int FRAG_W = $bits(frag_word_t);
  parameter int SHD_W  = $bits(shd_word_t);
  parameter int DRN_W  = $bits(drn_word_t);
  parameter int TAG_W  = $bits(tag_word_t);

endpackage
