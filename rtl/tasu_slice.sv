// ============================================================================
// tasu_slice.sv : slice partition, two samples of every quad
// ============================================================================

module tasu_slice (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   slice_id,
  output logic                         pass_found,
  input  logic                         scan_en,
  // The scan chains are stitched after placement, so scan_in has no load
  // here and scan_out is tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [tasu_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [tasu_pkg::SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic [tasu_pkg::FRAG_W-1:0]  frag_in_word,
  output logic [tasu_pkg::FRAG_W-1:0]  frag_out_word,
  input  logic [tasu_pkg::SHD_W-1:0]   shd_in_word,
  output logic [tasu_pkg::SHD_W-1:0]   shd_out_word,
  input  logic [tasu_pkg::DRN_W-1:0]   drn_in_word,
  output logic [tasu_pkg::DRN_W-1:0]   drn_out_word,
  input  logic [tasu_pkg::TAG_W-1:0]   tag_in_word,
  output logic [tasu_pkg::TAG_W-1:0]   tag_out_word,

  output logic                         kd0_ren,
  output logic [6:0]                   kd0_raddr,
  input  logic [63:0]                  kd0_rdata,
  output logic                         kd0_wen,
  output logic [6:0]                   kd0_waddr,
  output logic [63:0]                  kd0_wdata,
  output logic [1:0]                   kd0_wmask,

  output logic                         kd1_ren,
  output logic [6:0]                   kd1_raddr,
  input  logic [63:0]                  kd1_rdata,
  output logic                         kd1_wen,
  output logic [6:0]                   kd1_waddr,
  output logic [63:0]                  kd1_wdata,
  output logic [1:0]                   kd1_wmask,

  output logic                         kt_ren,
  output logic [6:0]                   kt_raddr,
  input  logic [63:0]                  kt_rdata,
  output logic                         kt_wen,
  output logic [6:0]                   kt_waddr,
  output logic [63:0]                  kt_wdata,
  output logic [3:0]                   kt_wmask,

  output logic                         col0_ren,
  output logic [6:0]                   col0_raddr,
  input  logic [63:0]                  col0_rdata,
  output logic                         col0_wen,
  output logic [6:0]                   col0_waddr,
  output logic [63:0]                  col0_wdata,

  output logic                         col1_ren,
  output logic [6:0]                   col1_raddr,
  input  logic [63:0]                  col1_rdata,
  output logic                         col1_wen,
  output logic [6:0]                   col1_waddr,
  output logic [63:0]                  col1_wdata
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // ==========================================================================
  // Fragment chain and peel
  // ==========================================================================
  // Fields tile_start and last serve the top only.
  /* verilator lint_off UNUSEDSIGNAL */
  tasu_pkg::frag_word_t frag_hop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 push_valid;
  logic [33:0]          push_entry;

  tasu_chain_stage #(.WIDTH(tasu_pkg::FRAG_W)) u_frag_stage (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_word     (frag_in_word),
    .fill        ('0),
    .out_word    (frag_out_word)
  );

  assign frag_hop = tasu_pkg::frag_word_t'(frag_out_word);

  tasu_peel u_peel (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .slice_id       (slice_id),
    .hop_valid      (frag_hop.valid),
    .hop_sweep      (frag_hop.sweep),
    .hop_tile       (frag_hop.tile),
    .hop_parity     (frag_hop.parity),
    .hop_first_pass (frag_hop.first_pass),
    .hop_pass_start (frag_hop.pass_start),
    .hop_mark       (frag_hop.mark),
    .hop_quad       (frag_hop.quad),
    .hop_coverage   (frag_hop.cov),
    .hop_tag        (frag_hop.tag),
    .hop_depth      (frag_hop.depth),
    .kd0_ren        (kd0_ren),
    .kd0_raddr      (kd0_raddr),
    .kd0_rdata      (kd0_rdata),
    .kd0_wen        (kd0_wen),
    .kd0_waddr      (kd0_waddr),
    .kd0_wdata      (kd0_wdata),
    .kd0_wmask      (kd0_wmask),
    .kd1_ren        (kd1_ren),
    .kd1_raddr      (kd1_raddr),
    .kd1_rdata      (kd1_rdata),
    .kd1_wen        (kd1_wen),
    .kd1_waddr      (kd1_waddr),
    .kd1_wdata      (kd1_wdata),
    .kd1_wmask      (kd1_wmask),
    .kt_ren         (kt_ren),
    .kt_raddr       (kt_raddr),
    .kt_rdata       (kt_rdata),
    .kt_wen         (kt_wen),
    .kt_waddr       (kt_waddr),
    .kt_wdata       (kt_wdata),
    .kt_wmask       (kt_wmask),
    .pass_found     (pass_found),
    .push_valid     (push_valid),
    .push_entry     (push_entry)
  );

  // ==========================================================================
  // Tag chain
  // ==========================================================================
  logic [tasu_pkg::TAG_W-2:0] tag_fill;

  tasu_tag_queue u_tag_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .slice_id    (slice_id),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .word_valid  (tag_in_word[tasu_pkg::TAG_W-1]),
    .fill        (tag_fill)
  );

  tasu_chain_stage #(.WIDTH(tasu_pkg::TAG_W)) u_tag_stage (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_word     (tag_in_word),
    .fill        (tag_fill),
    .out_word    (tag_out_word)
  );

  // ==========================================================================
  // Shaded chain, blend and drain
  // ==========================================================================
  tasu_pkg::shd_word_t        shd_hop;
  logic [1:0]                 color_valid;
  logic [1:0]                 blend_read;
  logic                       drain_read;
  logic [1:0]                 color_set_mask;
  logic [6:0]                 color_set_address;
  logic                       color_clear_valid;
  logic [6:0]                 color_clear_address;
  logic [tasu_pkg::DRN_W-2:0] drain_fill;

  tasu_chain_stage #(.WIDTH(tasu_pkg::SHD_W)) u_shd_stage (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_word     (shd_in_word),
    .fill        ('0),
    .out_word    (shd_out_word)
  );

  assign shd_hop = tasu_pkg::shd_word_t'(shd_out_word);

  // --------------------------------------------------------------------------
  // Color array reads
  // --------------------------------------------------------------------------
  assign col0_ren = blend_read[0] || drain_read;
  assign col0_raddr = {shd_hop.tile, shd_hop.quad};
  assign col1_ren = blend_read[1] || drain_read;
  assign col1_raddr = {shd_hop.tile, shd_hop.quad};

  // --------------------------------------------------------------------------
  // Color valid flags
  // --------------------------------------------------------------------------
  tasu_color_flags u_color_flags (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .set_mask      (color_set_mask),
    .set_address   (color_set_address),
    .clear_valid   (color_clear_valid),
    .clear_address (color_clear_address),
    .read_address  ({shd_hop.tile, shd_hop.quad}),
    .read_flags    (color_valid)
  );

  // --------------------------------------------------------------------------
  // Blend
  // --------------------------------------------------------------------------
  tasu_blend u_blend (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .slice_id          (slice_id),
    .hop_word          (shd_hop),
    .color_valid       (color_valid),
    .read_enable       (blend_read),
    .col0_rdata        (col0_rdata),
    .col1_rdata        (col1_rdata),
    .col0_wen          (col0_wen),
    .col0_waddr        (col0_waddr),
    .col0_wdata        (col0_wdata),
    .col1_wen          (col1_wen),
    .col1_waddr        (col1_waddr),
    .col1_wdata        (col1_wdata),
    .color_set_mask    (color_set_mask),
    .color_set_address (color_set_address)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  tasu_drain_hold u_drain_hold (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .slice_id            (slice_id),
    .hop_valid           (shd_hop.valid),
    .hop_drain           (shd_hop.drain),
    .hop_address         ({shd_hop.tile, shd_hop.quad}),
    .color_valid         (color_valid),
    .read_enable         (drain_read),
    .col0_rdata          (col0_rdata),
    .col1_rdata          (col1_rdata),
    .color_clear_valid   (color_clear_valid),
    .color_clear_address (color_clear_address),
    .fill                (drain_fill)
  );

  tasu_chain_stage #(.WIDTH(tasu_pkg::DRN_W)) u_drn_stage (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_word     (drn_in_word),
    .fill        (drain_fill),
    .out_word    (drn_out_word)
  );

endmodule
