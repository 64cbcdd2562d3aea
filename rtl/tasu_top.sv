// ============================================================================
// tasu_top.sv : translucency auto-sort unit, top level
// ============================================================================

module tasu_top
  import tasu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   frag_valid,
  input  logic                   frag_cfg,
  input  logic                   frag_last,
  input  logic [5:0]             frag_quad,
  input  logic [15:0]            frag_cov,
  input  logic [15:0]            frag_tag,
  input  logic [511:0]           frag_depth,
  output logic                   frag_ready,
  output logic                   frag_pass_valid,
  output logic                   frag_pass_again,

  input  logic                   shd_valid,
  input  logic                   shd_tile,
  input  logic [5:0]             shd_quad,
  input  logic [15:0]            shd_mask,
  input  logic [255:0]           shd_rgba,
  output logic                   shd_credit,

  output logic                   tag_valid,
  output logic                   tag_tile,
  output logic                   tag_last,
  output logic [5:0]             tag_quad,
  output logic [15:0]            tag_mask,
  output logic [255:0]           tag_id,
  input  logic                   tag_credit,

  output logic                   drn_valid,
  output logic                   drn_last,
  output logic [7:0]             drn_pixel,
  output logic [255:0]           drn_rgba,

  input  logic                   scan_en,
  // The top's own chains (bits 89 to 80) are stitched after placement, so
  // those scan_in bits have no load here and their scan_out bits are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic              reset;
  logic              slice_rst_n;

  logic              in_valid;
  logic              in_cfg;
  logic              in_last;
  logic [5:0]        in_quad;
  logic [15:0]       in_cov;
  logic [15:0]       in_tag;
  logic [511:0]      in_depth;
  logic [3:0]        pass_limit;
  logic              tile_start;

  logic [SLICES-1:0] pass_found;
  logic              credit_available;
  logic              credit_take;
  logic              request_issue;
  logic              close_reserve;
  logic              peel_tile;
  logic              closing_counted;
  logic              closing_tile;
  logic              samples_valid;
  logic              samples_tile;
  logic [4:0]        samples_count;

  logic [1:0]        blend_settled;
  logic              drain_start;
  logic              drain_tile;
  logic              drain_done;

  logic              head_valid;
  logic              head_tile;
  logic [5:0]        head_quad;
  logic [15:0]       head_mask;
  logic [255:0]      head_rgba;
  logic              head_take;

  // Chains, index n at the west edge of slice n
  frag_word_t        frag_chain [SLICES+1];
  shd_word_t         shd_chain  [SLICES+1];
  drn_word_t         drn_chain  [SLICES+1];
  tag_word_t         tag_chain  [SLICES+1];

  // Array ports
  logic              kd0_ren    [SLICES];
  logic [6:0]        kd0_raddr  [SLICES];
  logic [63:0]       kd0_rdata  [SLICES];
  logic              kd0_wen    [SLICES];
  logic [6:0]        kd0_waddr  [SLICES];
  logic [63:0]       kd0_wdata  [SLICES];
  logic [1:0]        kd0_wmask  [SLICES];

  logic              kd1_ren    [SLICES];
  logic [6:0]        kd1_raddr  [SLICES];
  logic [63:0]       kd1_rdata  [SLICES];
  logic              kd1_wen    [SLICES];
  logic [6:0]        kd1_waddr  [SLICES];
  logic [63:0]       kd1_wdata  [SLICES];
  logic [1:0]        kd1_wmask  [SLICES];

  logic              kt_ren     [SLICES];
  logic [6:0]        kt_raddr   [SLICES];
  logic [63:0]       kt_rdata   [SLICES];
  logic              kt_wen     [SLICES];
  logic [6:0]        kt_waddr   [SLICES];
  logic [63:0]       kt_wdata   [SLICES];
  logic [3:0]        kt_wmask   [SLICES];

  logic              col0_ren   [SLICES];
  logic [6:0]        col0_raddr [SLICES];
  logic [63:0]       col0_rdata [SLICES];
  logic              col0_wen   [SLICES];
  logic [6:0]        col0_waddr [SLICES];
  logic [63:0]       col0_wdata [SLICES];

  logic              col1_ren   [SLICES];
  logic [6:0]        col1_raddr [SLICES];
  logic [63:0]       col1_rdata [SLICES];
  logic              col1_wen   [SLICES];
  logic [6:0]        col1_waddr [SLICES];
  logic [63:0]       col1_wdata [SLICES];

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  tasu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .reset       (reset)
  );

  // --------------------------------------------------------------------------
  // Fragment input and pass control
  // --------------------------------------------------------------------------
  tasu_frag_input u_frag_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_cfg   (frag_cfg),
    .frag_last  (frag_last),
    .frag_quad  (frag_quad),
    .frag_cov   (frag_cov),
    .frag_tag   (frag_tag),
    .frag_depth (frag_depth),
    .tile_start (tile_start),
    .in_valid   (in_valid),
    .in_cfg     (in_cfg),
    .in_last    (in_last),
    .in_quad    (in_quad),
    .in_cov     (in_cov),
    .in_tag     (in_tag),
    .in_depth   (in_depth),
    .pass_limit (pass_limit)
  );

  tasu_pass_control u_pass_control (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frag_valid       (frag_valid),
    .frag_cfg         (frag_cfg),
    .frag_last        (frag_last),
    .frag_ready       (frag_ready),
    .frag_pass_valid  (frag_pass_valid),
    .frag_pass_again  (frag_pass_again),
    .in_valid         (in_valid),
    .in_cfg           (in_cfg),
    .in_last          (in_last),
    .in_quad          (in_quad),
    .in_cov           (in_cov),
    .in_tag           (in_tag),
    .in_depth         (in_depth),
    .pass_limit       (pass_limit),
    .tile_start       (tile_start),
    .issue_word       (frag_chain[0]),
    .pass_found       (pass_found),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .request_issue    (request_issue),
    .close_reserve    (close_reserve),
    .peel_tile        (peel_tile),
    .closing_counted  (closing_counted),
    .closing_tile     (closing_tile),
    .blend_settled    (blend_settled),
    .drain_start      (drain_start),
    .drain_tile       (drain_tile),
    .drain_done       (drain_done)
  );

  // --------------------------------------------------------------------------
  // Tag output
  // --------------------------------------------------------------------------
  tasu_tag_output u_tag_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .tag_credit       (tag_credit),
    .tag_valid        (tag_valid),
    .tag_tile         (tag_tile),
    .tag_last         (tag_last),
    .tag_quad         (tag_quad),
    .tag_mask         (tag_mask),
    .tag_id           (tag_id),
    .credit_take      (credit_take),
    .request_issue    (request_issue),
    .close_reserve    (close_reserve),
    .peel_tile        (peel_tile),
    .credit_available (credit_available),
    .west_word        (tag_chain[0]),
    .closing_counted  (closing_counted),
    .closing_tile     (closing_tile),
    .samples_valid    (samples_valid),
    .samples_tile     (samples_tile),
    .samples_count    (samples_count)
  );

  // --------------------------------------------------------------------------
  // Shaded return, blend and drain issue
  // --------------------------------------------------------------------------
  tasu_return_buffer u_return_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .shd_valid  (shd_valid),
    .shd_tile   (shd_tile),
    .shd_quad   (shd_quad),
    .shd_mask   (shd_mask),
    .shd_rgba   (shd_rgba),
    .shd_credit (shd_credit),
    .head_valid (head_valid),
    .head_tile  (head_tile),
    .head_quad  (head_quad),
    .head_mask  (head_mask),
    .head_rgba  (head_rgba),
    .head_take  (head_take)
  );

  tasu_blend_issue u_blend_issue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_quad     (head_quad),
    .head_mask     (head_mask),
    .head_rgba     (head_rgba),
    .head_take     (head_take),
    .issue_word    (shd_chain[0]),
    .slot_word     (drn_chain[0]),
    .drain_start   (drain_start),
    .drain_tile    (drain_tile),
    .drain_done    (drain_done),
    .samples_valid (samples_valid),
    .samples_tile  (samples_tile),
    .samples_count (samples_count),
    .blend_settled (blend_settled)
  );

  // --------------------------------------------------------------------------
  // East column
  // --------------------------------------------------------------------------
  tasu_east u_east (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request_valid (frag_chain[SLICES].valid && (frag_chain[SLICES].mark || frag_chain[SLICES].sweep)),
    .request_tile  (frag_chain[SLICES].tile),
    .request_quad  (frag_chain[SLICES].quad),
    .turn_word     (tag_chain[SLICES]),
    .east_word     (drn_chain[SLICES]),
    .drn_valid     (drn_valid),
    .drn_last      (drn_last),
    .drn_pixel     (drn_pixel),
    .drn_rgba      (drn_rgba)
  );

  // Top scan outputs
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Slice 0
  // --------------------------------------------------------------------------
  tasu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd0),
    .pass_found    (pass_found[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[0]),
    .frag_out_word (frag_chain[1]),
    .shd_in_word   (shd_chain[0]),
    .shd_out_word  (shd_chain[1]),
    .drn_in_word   (drn_chain[0]),
    .drn_out_word  (drn_chain[1]),
    .tag_in_word   (tag_chain[1]),
    .tag_out_word  (tag_chain[0]),
    .kd0_ren       (kd0_ren[0]),
    .kd0_raddr     (kd0_raddr[0]),
    .kd0_rdata     (kd0_rdata[0]),
    .kd0_wen       (kd0_wen[0]),
    .kd0_waddr     (kd0_waddr[0]),
    .kd0_wdata     (kd0_wdata[0]),
    .kd0_wmask     (kd0_wmask[0]),
    .kd1_ren       (kd1_ren[0]),
    .kd1_raddr     (kd1_raddr[0]),
    .kd1_rdata     (kd1_rdata[0]),
    .kd1_wen       (kd1_wen[0]),
    .kd1_waddr     (kd1_waddr[0]),
    .kd1_wdata     (kd1_wdata[0]),
    .kd1_wmask     (kd1_wmask[0]),
    .kt_ren        (kt_ren[0]),
    .kt_raddr      (kt_raddr[0]),
    .kt_rdata      (kt_rdata[0]),
    .kt_wen        (kt_wen[0]),
    .kt_waddr      (kt_waddr[0]),
    .kt_wdata      (kt_wdata[0]),
    .kt_wmask      (kt_wmask[0]),
    .col0_ren      (col0_ren[0]),
    .col0_raddr    (col0_raddr[0]),
    .col0_rdata    (col0_rdata[0]),
    .col0_wen      (col0_wen[0]),
    .col0_waddr    (col0_waddr[0]),
    .col0_wdata    (col0_wdata[0]),
    .col1_ren      (col1_ren[0]),
    .col1_raddr    (col1_raddr[0]),
    .col1_rdata    (col1_rdata[0]),
    .col1_wen      (col1_wen[0]),
    .col1_waddr    (col1_waddr[0]),
    .col1_wdata    (col1_wdata[0])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_0 (
    .clk   (clk),
    .ren   (kd0_ren[0]),
    .raddr (kd0_raddr[0]),
    .rdata (kd0_rdata[0]),
    .wen   (kd0_wen[0]),
    .waddr (kd0_waddr[0]),
    .wdata (kd0_wdata[0]),
    .wmask (kd0_wmask[0])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_0 (
    .clk   (clk),
    .ren   (kd1_ren[0]),
    .raddr (kd1_raddr[0]),
    .rdata (kd1_rdata[0]),
    .wen   (kd1_wen[0]),
    .waddr (kd1_waddr[0]),
    .wdata (kd1_wdata[0]),
    .wmask (kd1_wmask[0])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_0 (
    .clk   (clk),
    .ren   (kt_ren[0]),
    .raddr (kt_raddr[0]),
    .rdata (kt_rdata[0]),
    .wen   (kt_wen[0]),
    .waddr (kt_waddr[0]),
    .wdata (kt_wdata[0]),
    .wmask (kt_wmask[0])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_0 (
    .clk   (clk),
    .ren   (col0_ren[0]),
    .raddr (col0_raddr[0]),
    .rdata (col0_rdata[0]),
    .wen   (col0_wen[0]),
    .waddr (col0_waddr[0]),
    .wdata (col0_wdata[0]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_0 (
    .clk   (clk),
    .ren   (col1_ren[0]),
    .raddr (col1_raddr[0]),
    .rdata (col1_rdata[0]),
    .wen   (col1_wen[0]),
    .waddr (col1_waddr[0]),
    .wdata (col1_wdata[0]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 1
  // --------------------------------------------------------------------------
  tasu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd1),
    .pass_found    (pass_found[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[1]),
    .frag_out_word (frag_chain[2]),
    .shd_in_word   (shd_chain[1]),
    .shd_out_word  (shd_chain[2]),
    .drn_in_word   (drn_chain[1]),
    .drn_out_word  (drn_chain[2]),
    .tag_in_word   (tag_chain[2]),
    .tag_out_word  (tag_chain[1]),
    .kd0_ren       (kd0_ren[1]),
    .kd0_raddr     (kd0_raddr[1]),
    .kd0_rdata     (kd0_rdata[1]),
    .kd0_wen       (kd0_wen[1]),
    .kd0_waddr     (kd0_waddr[1]),
    .kd0_wdata     (kd0_wdata[1]),
    .kd0_wmask     (kd0_wmask[1]),
    .kd1_ren       (kd1_ren[1]),
    .kd1_raddr     (kd1_raddr[1]),
    .kd1_rdata     (kd1_rdata[1]),
    .kd1_wen       (kd1_wen[1]),
    .kd1_waddr     (kd1_waddr[1]),
    .kd1_wdata     (kd1_wdata[1]),
    .kd1_wmask     (kd1_wmask[1]),
    .kt_ren        (kt_ren[1]),
    .kt_raddr      (kt_raddr[1]),
    .kt_rdata      (kt_rdata[1]),
    .kt_wen        (kt_wen[1]),
    .kt_waddr      (kt_waddr[1]),
    .kt_wdata      (kt_wdata[1]),
    .kt_wmask      (kt_wmask[1]),
    .col0_ren      (col0_ren[1]),
    .col0_raddr    (col0_raddr[1]),
    .col0_rdata    (col0_rdata[1]),
    .col0_wen      (col0_wen[1]),
    .col0_waddr    (col0_waddr[1]),
    .col0_wdata    (col0_wdata[1]),
    .col1_ren      (col1_ren[1]),
    .col1_raddr    (col1_raddr[1]),
    .col1_rdata    (col1_rdata[1]),
    .col1_wen      (col1_wen[1]),
    .col1_waddr    (col1_waddr[1]),
    .col1_wdata    (col1_wdata[1])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_1 (
    .clk   (clk),
    .ren   (kd0_ren[1]),
    .raddr (kd0_raddr[1]),
    .rdata (kd0_rdata[1]),
    .wen   (kd0_wen[1]),
    .waddr (kd0_waddr[1]),
    .wdata (kd0_wdata[1]),
    .wmask (kd0_wmask[1])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_1 (
    .clk   (clk),
    .ren   (kd1_ren[1]),
    .raddr (kd1_raddr[1]),
    .rdata (kd1_rdata[1]),
    .wen   (kd1_wen[1]),
    .waddr (kd1_waddr[1]),
    .wdata (kd1_wdata[1]),
    .wmask (kd1_wmask[1])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_1 (
    .clk   (clk),
    .ren   (kt_ren[1]),
    .raddr (kt_raddr[1]),
    .rdata (kt_rdata[1]),
    .wen   (kt_wen[1]),
    .waddr (kt_waddr[1]),
    .wdata (kt_wdata[1]),
    .wmask (kt_wmask[1])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_1 (
    .clk   (clk),
    .ren   (col0_ren[1]),
    .raddr (col0_raddr[1]),
    .rdata (col0_rdata[1]),
    .wen   (col0_wen[1]),
    .waddr (col0_waddr[1]),
    .wdata (col0_wdata[1]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_1 (
    .clk   (clk),
    .ren   (col1_ren[1]),
    .raddr (col1_raddr[1]),
    .rdata (col1_rdata[1]),
    .wen   (col1_wen[1]),
    .waddr (col1_waddr[1]),
    .wdata (col1_wdata[1]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 2
  // --------------------------------------------------------------------------
  tasu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd2),
    .pass_found    (pass_found[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[2]),
    .frag_out_word (frag_chain[3]),
    .shd_in_word   (shd_chain[2]),
    .shd_out_word  (shd_chain[3]),
    .drn_in_word   (drn_chain[2]),
    .drn_out_word  (drn_chain[3]),
    .tag_in_word   (tag_chain[3]),
    .tag_out_word  (tag_chain[2]),
    .kd0_ren       (kd0_ren[2]),
    .kd0_raddr     (kd0_raddr[2]),
    .kd0_rdata     (kd0_rdata[2]),
    .kd0_wen       (kd0_wen[2]),
    .kd0_waddr     (kd0_waddr[2]),
    .kd0_wdata     (kd0_wdata[2]),
    .kd0_wmask     (kd0_wmask[2]),
    .kd1_ren       (kd1_ren[2]),
    .kd1_raddr     (kd1_raddr[2]),
    .kd1_rdata     (kd1_rdata[2]),
    .kd1_wen       (kd1_wen[2]),
    .kd1_waddr     (kd1_waddr[2]),
    .kd1_wdata     (kd1_wdata[2]),
    .kd1_wmask     (kd1_wmask[2]),
    .kt_ren        (kt_ren[2]),
    .kt_raddr      (kt_raddr[2]),
    .kt_rdata      (kt_rdata[2]),
    .kt_wen        (kt_wen[2]),
    .kt_waddr      (kt_waddr[2]),
    .kt_wdata      (kt_wdata[2]),
    .kt_wmask      (kt_wmask[2]),
    .col0_ren      (col0_ren[2]),
    .col0_raddr    (col0_raddr[2]),
    .col0_rdata    (col0_rdata[2]),
    .col0_wen      (col0_wen[2]),
    .col0_waddr    (col0_waddr[2]),
    .col0_wdata    (col0_wdata[2]),
    .col1_ren      (col1_ren[2]),
    .col1_raddr    (col1_raddr[2]),
    .col1_rdata    (col1_rdata[2]),
    .col1_wen      (col1_wen[2]),
    .col1_waddr    (col1_waddr[2]),
    .col1_wdata    (col1_wdata[2])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_2 (
    .clk   (clk),
    .ren   (kd0_ren[2]),
    .raddr (kd0_raddr[2]),
    .rdata (kd0_rdata[2]),
    .wen   (kd0_wen[2]),
    .waddr (kd0_waddr[2]),
    .wdata (kd0_wdata[2]),
    .wmask (kd0_wmask[2])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_2 (
    .clk   (clk),
    .ren   (kd1_ren[2]),
    .raddr (kd1_raddr[2]),
    .rdata (kd1_rdata[2]),
    .wen   (kd1_wen[2]),
    .waddr (kd1_waddr[2]),
    .wdata (kd1_wdata[2]),
    .wmask (kd1_wmask[2])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_2 (
    .clk   (clk),
    .ren   (kt_ren[2]),
    .raddr (kt_raddr[2]),
    .rdata (kt_rdata[2]),
    .wen   (kt_wen[2]),
    .waddr (kt_waddr[2]),
    .wdata (kt_wdata[2]),
    .wmask (kt_wmask[2])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_2 (
    .clk   (clk),
    .ren   (col0_ren[2]),
    .raddr (col0_raddr[2]),
    .rdata (col0_rdata[2]),
    .wen   (col0_wen[2]),
    .waddr (col0_waddr[2]),
    .wdata (col0_wdata[2]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_2 (
    .clk   (clk),
    .ren   (col1_ren[2]),
    .raddr (col1_raddr[2]),
    .rdata (col1_rdata[2]),
    .wen   (col1_wen[2]),
    .waddr (col1_waddr[2]),
    .wdata (col1_wdata[2]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 3
  // --------------------------------------------------------------------------
  tasu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd3),
    .pass_found    (pass_found[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[3]),
    .frag_out_word (frag_chain[4]),
    .shd_in_word   (shd_chain[3]),
    .shd_out_word  (shd_chain[4]),
    .drn_in_word   (drn_chain[3]),
    .drn_out_word  (drn_chain[4]),
    .tag_in_word   (tag_chain[4]),
    .tag_out_word  (tag_chain[3]),
    .kd0_ren       (kd0_ren[3]),
    .kd0_raddr     (kd0_raddr[3]),
    .kd0_rdata     (kd0_rdata[3]),
    .kd0_wen       (kd0_wen[3]),
    .kd0_waddr     (kd0_waddr[3]),
    .kd0_wdata     (kd0_wdata[3]),
    .kd0_wmask     (kd0_wmask[3]),
    .kd1_ren       (kd1_ren[3]),
    .kd1_raddr     (kd1_raddr[3]),
    .kd1_rdata     (kd1_rdata[3]),
    .kd1_wen       (kd1_wen[3]),
    .kd1_waddr     (kd1_waddr[3]),
    .kd1_wdata     (kd1_wdata[3]),
    .kd1_wmask     (kd1_wmask[3]),
    .kt_ren        (kt_ren[3]),
    .kt_raddr      (kt_raddr[3]),
    .kt_rdata      (kt_rdata[3]),
    .kt_wen        (kt_wen[3]),
    .kt_waddr      (kt_waddr[3]),
    .kt_wdata      (kt_wdata[3]),
    .kt_wmask      (kt_wmask[3]),
    .col0_ren      (col0_ren[3]),
    .col0_raddr    (col0_raddr[3]),
    .col0_rdata    (col0_rdata[3]),
    .col0_wen      (col0_wen[3]),
    .col0_waddr    (col0_waddr[3]),
    .col0_wdata    (col0_wdata[3]),
    .col1_ren      (col1_ren[3]),
    .col1_raddr    (col1_raddr[3]),
    .col1_rdata    (col1_rdata[3]),
    .col1_wen      (col1_wen[3]),
    .col1_waddr    (col1_waddr[3]),
    .col1_wdata    (col1_wdata[3])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_3 (
    .clk   (clk),
    .ren   (kd0_ren[3]),
    .raddr (kd0_raddr[3]),
    .rdata (kd0_rdata[3]),
    .wen   (kd0_wen[3]),
    .waddr (kd0_waddr[3]),
    .wdata (kd0_wdata[3]),
    .wmask (kd0_wmask[3])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_3 (
    .clk   (clk),
    .ren   (kd1_ren[3]),
    .raddr (kd1_raddr[3]),
    .rdata (kd1_rdata[3]),
    .wen   (kd1_wen[3]),
    .waddr (kd1_waddr[3]),
    .wdata (kd1_wdata[3]),
    .wmask (kd1_wmask[3])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_3 (
    .clk   (clk),
    .ren   (kt_ren[3]),
    .raddr (kt_raddr[3]),
    .rdata (kt_rdata[3]),
    .wen   (kt_wen[3]),
    .waddr (kt_waddr[3]),
    .wdata (kt_wdata[3]),
    .wmask (kt_wmask[3])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_3 (
    .clk   (clk),
    .ren   (col0_ren[3]),
    .raddr (col0_raddr[3]),
    .rdata (col0_rdata[3]),
    .wen   (col0_wen[3]),
    .waddr (col0_waddr[3]),
    .wdata (col0_wdata[3]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_3 (
    .clk   (clk),
    .ren   (col1_ren[3]),
    .raddr (col1_raddr[3]),
    .rdata (col1_rdata[3]),
    .wen   (col1_wen[3]),
    .waddr (col1_waddr[3]),
    .wdata (col1_wdata[3]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 4
  // --------------------------------------------------------------------------
  tasu_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd4),
    .pass_found    (pass_found[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[4]),
    .frag_out_word (frag_chain[5]),
    .shd_in_word   (shd_chain[4]),
    .shd_out_word  (shd_chain[5]),
    .drn_in_word   (drn_chain[4]),
    .drn_out_word  (drn_chain[5]),
    .tag_in_word   (tag_chain[5]),
    .tag_out_word  (tag_chain[4]),
    .kd0_ren       (kd0_ren[4]),
    .kd0_raddr     (kd0_raddr[4]),
    .kd0_rdata     (kd0_rdata[4]),
    .kd0_wen       (kd0_wen[4]),
    .kd0_waddr     (kd0_waddr[4]),
    .kd0_wdata     (kd0_wdata[4]),
    .kd0_wmask     (kd0_wmask[4]),
    .kd1_ren       (kd1_ren[4]),
    .kd1_raddr     (kd1_raddr[4]),
    .kd1_rdata     (kd1_rdata[4]),
    .kd1_wen       (kd1_wen[4]),
    .kd1_waddr     (kd1_waddr[4]),
    .kd1_wdata     (kd1_wdata[4]),
    .kd1_wmask     (kd1_wmask[4]),
    .kt_ren        (kt_ren[4]),
    .kt_raddr      (kt_raddr[4]),
    .kt_rdata      (kt_rdata[4]),
    .kt_wen        (kt_wen[4]),
    .kt_waddr      (kt_waddr[4]),
    .kt_wdata      (kt_wdata[4]),
    .kt_wmask      (kt_wmask[4]),
    .col0_ren      (col0_ren[4]),
    .col0_raddr    (col0_raddr[4]),
    .col0_rdata    (col0_rdata[4]),
    .col0_wen      (col0_wen[4]),
    .col0_waddr    (col0_waddr[4]),
    .col0_wdata    (col0_wdata[4]),
    .col1_ren      (col1_ren[4]),
    .col1_raddr    (col1_raddr[4]),
    .col1_rdata    (col1_rdata[4]),
    .col1_wen      (col1_wen[4]),
    .col1_waddr    (col1_waddr[4]),
    .col1_wdata    (col1_wdata[4])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_4 (
    .clk   (clk),
    .ren   (kd0_ren[4]),
    .raddr (kd0_raddr[4]),
    .rdata (kd0_rdata[4]),
    .wen   (kd0_wen[4]),
    .waddr (kd0_waddr[4]),
    .wdata (kd0_wdata[4]),
    .wmask (kd0_wmask[4])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_4 (
    .clk   (clk),
    .ren   (kd1_ren[4]),
    .raddr (kd1_raddr[4]),
    .rdata (kd1_rdata[4]),
    .wen   (kd1_wen[4]),
    .waddr (kd1_waddr[4]),
    .wdata (kd1_wdata[4]),
    .wmask (kd1_wmask[4])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_4 (
    .clk   (clk),
    .ren   (kt_ren[4]),
    .raddr (kt_raddr[4]),
    .rdata (kt_rdata[4]),
    .wen   (kt_wen[4]),
    .waddr (kt_waddr[4]),
    .wdata (kt_wdata[4]),
    .wmask (kt_wmask[4])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_4 (
    .clk   (clk),
    .ren   (col0_ren[4]),
    .raddr (col0_raddr[4]),
    .rdata (col0_rdata[4]),
    .wen   (col0_wen[4]),
    .waddr (col0_waddr[4]),
    .wdata (col0_wdata[4]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_4 (
    .clk   (clk),
    .ren   (col1_ren[4]),
    .raddr (col1_raddr[4]),
    .rdata (col1_rdata[4]),
    .wen   (col1_wen[4]),
    .waddr (col1_waddr[4]),
    .wdata (col1_wdata[4]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 5
  // --------------------------------------------------------------------------
  tasu_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd5),
    .pass_found    (pass_found[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[5]),
    .frag_out_word (frag_chain[6]),
    .shd_in_word   (shd_chain[5]),
    .shd_out_word  (shd_chain[6]),
    .drn_in_word   (drn_chain[5]),
    .drn_out_word  (drn_chain[6]),
    .tag_in_word   (tag_chain[6]),
    .tag_out_word  (tag_chain[5]),
    .kd0_ren       (kd0_ren[5]),
    .kd0_raddr     (kd0_raddr[5]),
    .kd0_rdata     (kd0_rdata[5]),
    .kd0_wen       (kd0_wen[5]),
    .kd0_waddr     (kd0_waddr[5]),
    .kd0_wdata     (kd0_wdata[5]),
    .kd0_wmask     (kd0_wmask[5]),
    .kd1_ren       (kd1_ren[5]),
    .kd1_raddr     (kd1_raddr[5]),
    .kd1_rdata     (kd1_rdata[5]),
    .kd1_wen       (kd1_wen[5]),
    .kd1_waddr     (kd1_waddr[5]),
    .kd1_wdata     (kd1_wdata[5]),
    .kd1_wmask     (kd1_wmask[5]),
    .kt_ren        (kt_ren[5]),
    .kt_raddr      (kt_raddr[5]),
    .kt_rdata      (kt_rdata[5]),
    .kt_wen        (kt_wen[5]),
    .kt_waddr      (kt_waddr[5]),
    .kt_wdata      (kt_wdata[5]),
    .kt_wmask      (kt_wmask[5]),
    .col0_ren      (col0_ren[5]),
    .col0_raddr    (col0_raddr[5]),
    .col0_rdata    (col0_rdata[5]),
    .col0_wen      (col0_wen[5]),
    .col0_waddr    (col0_waddr[5]),
    .col0_wdata    (col0_wdata[5]),
    .col1_ren      (col1_ren[5]),
    .col1_raddr    (col1_raddr[5]),
    .col1_rdata    (col1_rdata[5]),
    .col1_wen      (col1_wen[5]),
    .col1_waddr    (col1_waddr[5]),
    .col1_wdata    (col1_wdata[5])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_5 (
    .clk   (clk),
    .ren   (kd0_ren[5]),
    .raddr (kd0_raddr[5]),
    .rdata (kd0_rdata[5]),
    .wen   (kd0_wen[5]),
    .waddr (kd0_waddr[5]),
    .wdata (kd0_wdata[5]),
    .wmask (kd0_wmask[5])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_5 (
    .clk   (clk),
    .ren   (kd1_ren[5]),
    .raddr (kd1_raddr[5]),
    .rdata (kd1_rdata[5]),
    .wen   (kd1_wen[5]),
    .waddr (kd1_waddr[5]),
    .wdata (kd1_wdata[5]),
    .wmask (kd1_wmask[5])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_5 (
    .clk   (clk),
    .ren   (kt_ren[5]),
    .raddr (kt_raddr[5]),
    .rdata (kt_rdata[5]),
    .wen   (kt_wen[5]),
    .waddr (kt_waddr[5]),
    .wdata (kt_wdata[5]),
    .wmask (kt_wmask[5])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_5 (
    .clk   (clk),
    .ren   (col0_ren[5]),
    .raddr (col0_raddr[5]),
    .rdata (col0_rdata[5]),
    .wen   (col0_wen[5]),
    .waddr (col0_waddr[5]),
    .wdata (col0_wdata[5]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_5 (
    .clk   (clk),
    .ren   (col1_ren[5]),
    .raddr (col1_raddr[5]),
    .rdata (col1_rdata[5]),
    .wen   (col1_wen[5]),
    .waddr (col1_waddr[5]),
    .wdata (col1_wdata[5]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 6
  // --------------------------------------------------------------------------
  tasu_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd6),
    .pass_found    (pass_found[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[6]),
    .frag_out_word (frag_chain[7]),
    .shd_in_word   (shd_chain[6]),
    .shd_out_word  (shd_chain[7]),
    .drn_in_word   (drn_chain[6]),
    .drn_out_word  (drn_chain[7]),
    .tag_in_word   (tag_chain[7]),
    .tag_out_word  (tag_chain[6]),
    .kd0_ren       (kd0_ren[6]),
    .kd0_raddr     (kd0_raddr[6]),
    .kd0_rdata     (kd0_rdata[6]),
    .kd0_wen       (kd0_wen[6]),
    .kd0_waddr     (kd0_waddr[6]),
    .kd0_wdata     (kd0_wdata[6]),
    .kd0_wmask     (kd0_wmask[6]),
    .kd1_ren       (kd1_ren[6]),
    .kd1_raddr     (kd1_raddr[6]),
    .kd1_rdata     (kd1_rdata[6]),
    .kd1_wen       (kd1_wen[6]),
    .kd1_waddr     (kd1_waddr[6]),
    .kd1_wdata     (kd1_wdata[6]),
    .kd1_wmask     (kd1_wmask[6]),
    .kt_ren        (kt_ren[6]),
    .kt_raddr      (kt_raddr[6]),
    .kt_rdata      (kt_rdata[6]),
    .kt_wen        (kt_wen[6]),
    .kt_waddr      (kt_waddr[6]),
    .kt_wdata      (kt_wdata[6]),
    .kt_wmask      (kt_wmask[6]),
    .col0_ren      (col0_ren[6]),
    .col0_raddr    (col0_raddr[6]),
    .col0_rdata    (col0_rdata[6]),
    .col0_wen      (col0_wen[6]),
    .col0_waddr    (col0_waddr[6]),
    .col0_wdata    (col0_wdata[6]),
    .col1_ren      (col1_ren[6]),
    .col1_raddr    (col1_raddr[6]),
    .col1_rdata    (col1_rdata[6]),
    .col1_wen      (col1_wen[6]),
    .col1_waddr    (col1_waddr[6]),
    .col1_wdata    (col1_wdata[6])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_6 (
    .clk   (clk),
    .ren   (kd0_ren[6]),
    .raddr (kd0_raddr[6]),
    .rdata (kd0_rdata[6]),
    .wen   (kd0_wen[6]),
    .waddr (kd0_waddr[6]),
    .wdata (kd0_wdata[6]),
    .wmask (kd0_wmask[6])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_6 (
    .clk   (clk),
    .ren   (kd1_ren[6]),
    .raddr (kd1_raddr[6]),
    .rdata (kd1_rdata[6]),
    .wen   (kd1_wen[6]),
    .waddr (kd1_waddr[6]),
    .wdata (kd1_wdata[6]),
    .wmask (kd1_wmask[6])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_6 (
    .clk   (clk),
    .ren   (kt_ren[6]),
    .raddr (kt_raddr[6]),
    .rdata (kt_rdata[6]),
    .wen   (kt_wen[6]),
    .waddr (kt_waddr[6]),
    .wdata (kt_wdata[6]),
    .wmask (kt_wmask[6])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_6 (
    .clk   (clk),
    .ren   (col0_ren[6]),
    .raddr (col0_raddr[6]),
    .rdata (col0_rdata[6]),
    .wen   (col0_wen[6]),
    .waddr (col0_waddr[6]),
    .wdata (col0_wdata[6]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_6 (
    .clk   (clk),
    .ren   (col1_ren[6]),
    .raddr (col1_raddr[6]),
    .rdata (col1_rdata[6]),
    .wen   (col1_wen[6]),
    .waddr (col1_waddr[6]),
    .wdata (col1_wdata[6]),
    .wmask (1'b1)
  );

  // --------------------------------------------------------------------------
  // Slice 7
  // --------------------------------------------------------------------------
  tasu_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd7),
    .pass_found    (pass_found[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .frag_in_word  (frag_chain[7]),
    .frag_out_word (frag_chain[8]),
    .shd_in_word   (shd_chain[7]),
    .shd_out_word  (shd_chain[8]),
    .drn_in_word   (drn_chain[7]),
    .drn_out_word  (drn_chain[8]),
    .tag_in_word   (tag_chain[8]),
    .tag_out_word  (tag_chain[7]),
    .kd0_ren       (kd0_ren[7]),
    .kd0_raddr     (kd0_raddr[7]),
    .kd0_rdata     (kd0_rdata[7]),
    .kd0_wen       (kd0_wen[7]),
    .kd0_waddr     (kd0_waddr[7]),
    .kd0_wdata     (kd0_wdata[7]),
    .kd0_wmask     (kd0_wmask[7]),
    .kd1_ren       (kd1_ren[7]),
    .kd1_raddr     (kd1_raddr[7]),
    .kd1_rdata     (kd1_rdata[7]),
    .kd1_wen       (kd1_wen[7]),
    .kd1_waddr     (kd1_waddr[7]),
    .kd1_wdata     (kd1_wdata[7]),
    .kd1_wmask     (kd1_wmask[7]),
    .kt_ren        (kt_ren[7]),
    .kt_raddr      (kt_raddr[7]),
    .kt_rdata      (kt_rdata[7]),
    .kt_wen        (kt_wen[7]),
    .kt_waddr      (kt_waddr[7]),
    .kt_wdata      (kt_wdata[7]),
    .kt_wmask      (kt_wmask[7]),
    .col0_ren      (col0_ren[7]),
    .col0_raddr    (col0_raddr[7]),
    .col0_rdata    (col0_rdata[7]),
    .col0_wen      (col0_wen[7]),
    .col0_waddr    (col0_waddr[7]),
    .col0_wdata    (col0_wdata[7]),
    .col1_ren      (col1_ren[7]),
    .col1_raddr    (col1_raddr[7]),
    .col1_rdata    (col1_rdata[7]),
    .col1_wen      (col1_wen[7]),
    .col1_waddr    (col1_waddr[7]),
    .col1_wdata    (col1_wdata[7])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd0_7 (
    .clk   (clk),
    .ren   (kd0_ren[7]),
    .raddr (kd0_raddr[7]),
    .rdata (kd0_rdata[7]),
    .wen   (kd0_wen[7]),
    .waddr (kd0_waddr[7]),
    .wdata (kd0_wdata[7]),
    .wmask (kd0_wmask[7])
  );

  tasu_sram_128x64 #(.GROUPS(2)) u_kd1_7 (
    .clk   (clk),
    .ren   (kd1_ren[7]),
    .raddr (kd1_raddr[7]),
    .rdata (kd1_rdata[7]),
    .wen   (kd1_wen[7]),
    .waddr (kd1_waddr[7]),
    .wdata (kd1_wdata[7]),
    .wmask (kd1_wmask[7])
  );

  tasu_sram_128x64 #(.GROUPS(4)) u_kt_7 (
    .clk   (clk),
    .ren   (kt_ren[7]),
    .raddr (kt_raddr[7]),
    .rdata (kt_rdata[7]),
    .wen   (kt_wen[7]),
    .waddr (kt_waddr[7]),
    .wdata (kt_wdata[7]),
    .wmask (kt_wmask[7])
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col0_7 (
    .clk   (clk),
    .ren   (col0_ren[7]),
    .raddr (col0_raddr[7]),
    .rdata (col0_rdata[7]),
    .wen   (col0_wen[7]),
    .waddr (col0_waddr[7]),
    .wdata (col0_wdata[7]),
    .wmask (1'b1)
  );

  tasu_sram_128x64 #(.GROUPS(1)) u_col1_7 (
    .clk   (clk),
    .ren   (col1_ren[7]),
    .raddr (col1_raddr[7]),
    .rdata (col1_rdata[7]),
    .wen   (col1_wen[7]),
    .waddr (col1_waddr[7]),
    .wdata (col1_wdata[7]),
    .wmask (1'b1)
  );

endmodule
