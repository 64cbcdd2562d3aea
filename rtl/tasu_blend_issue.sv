// ============================================================================
// tasu_blend_issue.sv : blend and drain command issue
// ============================================================================

module tasu_blend_issue
  import tasu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_tile,
  input  logic [5:0]   head_quad,
  input  logic [15:0]  head_mask,
  input  logic [255:0] head_rgba,
  output logic         head_take,

  output shd_word_t    issue_word,
  output drn_word_t    slot_word,

  input  logic         drain_start,
  input  logic         drain_tile,
  output logic         drain_done,

  input  logic         samples_valid,
  input  logic         samples_tile,
  input  logic [4:0]   samples_count,
  output logic [1:0]   blend_settled
);

  // The blends still in the read-modify-write loop are the one in the issue
  // register and the older ones behind it. A drain command gives way to
  // blends for at most DRAIN_SLOT_LIMIT cycles after the one before it.
  localparam int HISTORY          = BLEND_LOOP - 1;
  localparam int OLDER            = HISTORY - 1;
  localparam int DRAIN_SLOT_LIMIT = 8;

  logic                         issue_load;
  logic                         issue_clk;
  logic                         issue_valid;
  logic                         issue_drain;
  logic                         issue_tile;
  logic [5:0]                   issue_quad;
  logic [15:0]                  issue_mask;
  logic [255:0]                 issue_rgba;
  logic                         issue_blend;

  logic [OLDER-1:0]             older_valid;
  logic                         older_tile [OLDER];
  logic [5:0]                   older_quad [OLDER];
  logic [15:0]                  older_mask [OLDER];
  logic                         hazard;
  logic                         lane_free;
  logic                         blend_ready;
  logic                         blend_issue;

  logic                         draining;
  logic                         drain_buffer;
  logic [5:0]                   drain_position;
  logic [2:0]                   drain_gap;
  logic                         drain_due;
  logic                         drain_forced;
  logic                         drain_issue;

  logic                         spent_valid;
  logic                         spent_tile;
  logic [4:0]                   spent_count;
  logic [4:0]                   issue_samples;
  logic [1:0][5:0]              balance_change;
  logic [1:0][15:0]             balance;
  logic [1:0][2:0]              blend_age;

  logic [DRAIN_SLOT_OFFSET-1:0] slot_delay;
  logic                         slot_start;
  logic                         slot_valid;
  logic                         slot_valid_next;
  logic                         slot_last;
  logic [1:0]                   slot_pixel;
  logic [1:0]                   slot_pixel_next;
  logic [5:0]                   slot_quad;
  logic [5:0]                   slot_quad_next;

  // --------------------------------------------------------------------------
  // Hazard scoreboard
  // --------------------------------------------------------------------------
  assign issue_blend = issue_valid && !issue_drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      older_valid <= '0;
    end else begin
      older_valid <= {older_valid[OLDER-2:0], issue_blend};
    end
  end

  always_ff @(posedge clk) begin
    older_tile[0] <= issue_tile;
    older_quad[0] <= issue_quad;
    older_mask[0] <= issue_mask;
    for (int age = 1; age < OLDER; age++) begin
      older_tile[age] <= older_tile[age - 1];
      older_quad[age] <= older_quad[age - 1];
      older_mask[age] <= older_mask[age - 1];
    end
  end

  // Same tile, same position and a shared sample
  always_comb begin
    hazard = issue_blend
          && (issue_tile == head_tile)
          && (issue_quad == head_quad)
          && ((issue_mask & head_mask) != '0);
    for (int age = 0; age < OLDER; age++) begin
      if (older_valid[age]
          && (older_tile[age] == head_tile)
          && (older_quad[age] == head_quad)
          && ((older_mask[age] & head_mask) != '0)) begin
        hazard = 1'b1;
      end
    end
  end

  // One lane takes a command every second cycle
  assign lane_free = (BLEND_LANES == 2) || !issue_blend;
  assign blend_ready = head_valid && !hazard && lane_free;

  // --------------------------------------------------------------------------
  // Drain commands
  // --------------------------------------------------------------------------
  assign drain_due = draining && (drain_gap >= 3'(DRAIN_SLOT_GAP - 1));
  assign drain_forced = draining && (drain_gap == 3'(DRAIN_SLOT_LIMIT - 1));
  assign drain_issue = drain_due && (drain_forced || !blend_ready);
  assign drain_done = drain_issue && (drain_position == 6'(QUADS - 1));

  assign blend_issue = blend_ready && !drain_issue;
  assign head_take = blend_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if (drain_start) begin
      draining <= 1'b1;
    end else if (drain_done) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_buffer <= drain_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_position <= '0;
    end else if (drain_issue) begin
      drain_position <= drain_position + 6'd1;
    end
  end

  // Cycles since the last drain command
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_gap <= 3'(DRAIN_SLOT_LIMIT - 1);
    end else if (drain_issue) begin
      drain_gap <= '0;
    end else if (drain_gap != 3'(DRAIN_SLOT_LIMIT - 1)) begin
      drain_gap <= drain_gap + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  assign issue_load = blend_issue || drain_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_load;
    end
  end

  tasu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_drain <= drain_issue;
    issue_tile  <= drain_issue ? drain_buffer : head_tile;
    issue_quad  <= drain_issue ? drain_position : head_quad;
    issue_mask  <= drain_issue ? '0 : head_mask;
    issue_rgba  <= head_rgba;
  end

  always_comb begin
    issue_word.valid = issue_valid;
    issue_word.drain = issue_drain;
    issue_word.tile  = issue_tile;
    issue_word.quad  = issue_quad;
    issue_word.mask  = issue_mask;
    issue_word.rgba  = issue_rgba;
  end

  // --------------------------------------------------------------------------
  // Sample balance and blend age
  // --------------------------------------------------------------------------
  always_comb begin
    issue_samples = '0;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      issue_samples = issue_samples + 5'(issue_mask[sample]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spent_valid <= 1'b0;
    end else begin
      spent_valid <= issue_blend;
    end
  end

  always_ff @(posedge clk) begin
    spent_tile  <= issue_tile;
    spent_count <= issue_samples;
  end

  // Samples sent in tag words minus samples issued into the blend. The change
  // of each cycle is registered first to keep the sum short.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        balance_change[tile] <= '0;
      end else begin
        balance_change[tile] <= ((samples_valid && (samples_tile == tile[0])) ? 6'(samples_count) : 6'd0)
                              - ((spent_valid && (spent_tile == tile[0])) ? 6'(spent_count) : 6'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        balance[tile] <= '0;
      end else begin
        balance[tile] <= balance[tile] + {{10{balance_change[tile][5]}}, balance_change[tile]};
      end
    end
  end

  // Cycles since the tile's last blend command
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        blend_age[tile] <= 3'(BLEND_LOOP);
      end else if (blend_issue && (head_tile == tile[0])) begin
        blend_age[tile] <= '0;
      end else if (blend_age[tile] != 3'(BLEND_LOOP)) begin
        blend_age[tile] <= blend_age[tile] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      blend_settled[tile] = (balance[tile] == '0) && (blend_age[tile] == 3'(BLEND_LOOP));
    end
  end

  // --------------------------------------------------------------------------
  // Drain slot launcher
  // --------------------------------------------------------------------------

  // The slot of pixel 0 reaches slice 0 DRAIN_SLOT_OFFSET cycles after the
  // drain command's hop there.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[DRAIN_SLOT_OFFSET-2:0], issue_valid && issue_drain};
    end
  end

  assign slot_start = slot_delay[DRAIN_SLOT_OFFSET-1];

  always_comb begin
    slot_valid_next = slot_start || (slot_valid && (slot_pixel != 2'd3));
    slot_pixel_next = slot_pixel;
    slot_quad_next = slot_quad;
    if (slot_start) begin
      slot_pixel_next = 2'd0;
    end else if (slot_valid) begin
      slot_pixel_next = slot_pixel + 2'd1;
    end
    if (slot_valid && (slot_pixel == 2'd3)) begin
      slot_quad_next = slot_quad + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      slot_pixel <= '0;
      slot_quad <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_last <= slot_valid_next && (slot_quad_next == 6'(QUADS - 1)) && (slot_pixel_next == 2'd3);
      slot_pixel <= slot_pixel_next;
      slot_quad <= slot_quad_next;
    end
  end

  // Pixel index within the tile
  always_comb begin
    slot_word.valid = slot_valid;
    slot_word.last  = slot_last;
    slot_word.pixel = {slot_quad[5:3], slot_pixel[1], slot_quad[2:0], slot_pixel[0]};
    slot_word.rgba  = '0;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // From a random start the reset register can read low for the first edges,
  // before rst_n has reached it, so the checks open only after the first edge
  // that sees it high. Only the checks read the flag, so synthesis drops it.
  bit checks_open;

  initial begin
    checks_open = 1'b0;
    @(posedge clk iff reset === 1'b1);
    checks_open = 1'b1;
  end

  one_drain: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !drain_start || !draining);

  balance_positive: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || (!balance[0][15] && !balance[1][15]));

endmodule
