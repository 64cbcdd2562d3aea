// ============================================================================
// reset_xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

// The netlist run defines the probe from the pass limit flops' outputs.
`ifndef PASS_LIMIT_PROBE
`define PASS_LIMIT_PROBE dut.u_frag_input.pass_limit
`endif

module reset_xcheck_tb;

  import tasu_pkg::*;

  // --------------------------------------------------------------------------
  // Run lengths
  // --------------------------------------------------------------------------
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES   = 4;
  localparam int IDLE_CYCLES    = 400;
  localparam int TRAFFIC_LIMIT  = 4000;
  localparam int END_CYCLES     = 100;
  localparam int TAG_CREDITS    = 16;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                   clk;
  logic                   rst_n;

  logic                   frag_valid;
  logic                   frag_cfg;
  logic                   frag_last;
  logic [5:0]             frag_quad;
  logic [15:0]            frag_cov;
  logic [15:0]            frag_tag;
  logic [511:0]           frag_depth;
  logic                   frag_ready;
  logic                   frag_pass_valid;
  logic                   frag_pass_again;

  logic                   shd_valid;
  logic                   shd_tile;
  logic [5:0]             shd_quad;
  logic [15:0]            shd_mask;
  logic [255:0]           shd_rgba;
  logic                   shd_credit;

  logic                   tag_valid;
  logic                   tag_tile;
  logic                   tag_last;
  logic [5:0]             tag_quad;
  logic [15:0]            tag_mask;
  logic [255:0]           tag_id;
  logic                   tag_credit;

  logic                   drn_valid;
  logic                   drn_last;
  logic [7:0]             drn_pixel;
  logic [255:0]           drn_rgba;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [3:0]             pass_limit;

  tasu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frag_valid      (frag_valid),
    .frag_cfg        (frag_cfg),
    .frag_last       (frag_last),
    .frag_quad       (frag_quad),
    .frag_cov        (frag_cov),
    .frag_tag        (frag_tag),
    .frag_depth      (frag_depth),
    .frag_ready      (frag_ready),
    .frag_pass_valid (frag_pass_valid),
    .frag_pass_again (frag_pass_again),
    .shd_valid       (shd_valid),
    .shd_tile        (shd_tile),
    .shd_quad        (shd_quad),
    .shd_mask        (shd_mask),
    .shd_rgba        (shd_rgba),
    .shd_credit      (shd_credit),
    .tag_valid       (tag_valid),
    .tag_tile        (tag_tile),
    .tag_last        (tag_last),
    .tag_quad        (tag_quad),
    .tag_mask        (tag_mask),
    .tag_id          (tag_id),
    .tag_credit      (tag_credit),
    .drn_valid       (drn_valid),
    .drn_last        (drn_last),
    .drn_pixel       (drn_pixel),
    .drn_rgba        (drn_rgba),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign pass_limit = `PASS_LIMIT_PROBE;

  // --------------------------------------------------------------------------
  // Fragment list
  // --------------------------------------------------------------------------
  // Two layers at position 0 and one at positions 1 and 2, so the tile takes
  // three passes and sends tag words, shaded quads and a drain.
  localparam int QUADS_IN_LIST = 4;

  logic [5:0]  list_quad  [QUADS_IN_LIST] = '{6'd0, 6'd1, 6'd0, 6'd2};
  logic [15:0] list_tag   [QUADS_IN_LIST] = '{16'd1, 16'd2, 16'd3, 16'd4};
  logic [31:0] list_depth [QUADS_IN_LIST] = '{32'h3e4c_cccd, 32'h3e99_999a, 32'h3f00_0000, 32'h3ecc_cccd};

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  string  phase;
  longint cycle;
  longint checked;
  real    period_ns;
  int         limit_after_reset;
  logic [3:0] limit_seen;
  logic   checking;
  logic   in_reset_window;
  int     reset_low_edges;
  int     release_edges;

  int     list_index;
  int     pass_number;
  logic   waiting_answer;
  logic   tile_done;
  int     credits_to_grant;
  int     shaded_credits;
  int     pixels;
  logic   drained;
  int     end_left;

  // shaded quads still to send, one per tag of a tag word
  logic [5:0]  pending_quad [$];
  logic        pending_tile [$];
  logic [15:0] pending_mask [$];

  task automatic fail(input string message);
    $display("BENCH FAIL reset_xcheck %s cycle %0d: %s", phase, cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clock and inputs from X
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    if (!$value$plusargs("pass_limit_reset=%d", limit_after_reset)) begin
      limit_after_reset = PASS_LIMIT_RESET;
    end
    limit_seen      = 'x;
    phase           = "start";
    cycle           = 0;
    checked         = 0;
    checking        = 1'b0;
    in_reset_window = 1'b0;
    reset_low_edges = 0;
    release_edges   = 0;
    list_index      = 0;
    pass_number     = 1;
    waiting_answer  = 1'b0;
    tile_done       = 1'b0;
    credits_to_grant = TAG_CREDITS;
    shaded_credits  = 0;
    pixels          = 0;
    drained         = 1'b0;
    end_left        = END_CYCLES;
    if (limit_after_reset < 1 || limit_after_reset > 16) begin
      fail($sformatf("pass_limit_reset=%0d is not a limit of 1 to 16 passes", limit_after_reset));
    end

    rst_n      = 1'bx;
    scan_en    = 1'b0;
    scan_in    = 'x;
    tag_credit = 1'b0;
    idle_fragment();
    idle_shaded();

    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Data inputs are unknown while their valid is low, which the unit must
  // not see at any control output.
  task automatic idle_fragment();
    frag_valid <= 1'b0;
    frag_cfg   <= 1'bx;
    frag_last  <= 1'bx;
    frag_quad  <= 'x;
    frag_cov   <= 'x;
    frag_tag   <= 'x;
    frag_depth <= 'x;
  endtask

  task automatic idle_shaded();
    shd_valid <= 1'b0;
    shd_tile  <= 1'bx;
    shd_quad  <= 'x;
    shd_mask  <= 'x;
    shd_rgba  <= 'x;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic logic unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic check_outputs();
    if (unknown(frag_ready))      fail("frag_ready unknown");
    if (unknown(frag_pass_valid)) fail("frag_pass_valid unknown");
    if (unknown(shd_credit))      fail("shd_credit unknown");
    if (unknown(tag_valid))       fail("tag_valid unknown");
    if (unknown(drn_valid))       fail("drn_valid unknown");

    // qualifiers of a transfer
    if (frag_pass_valid === 1'b1 && unknown(frag_pass_again)) fail("frag_pass_again unknown with frag_pass_valid");
    if (tag_valid === 1'b1 && (unknown(tag_last) || unknown(tag_tile))) fail("tag_last or tag_tile unknown with tag_valid");
    if (drn_valid === 1'b1 && unknown(drn_last)) fail("drn_last unknown with drn_valid");

    if (in_reset_window && {frag_ready, frag_pass_valid, shd_credit, tag_valid, drn_valid} !== 5'b0) begin
      fail("a control output is high while the ports are in reset");
    end
    checked++;
  endtask

  // No configuration word reaches the unit before the traffic, so the limit
  // holds its reset value through the idle window. The register holds 0 for
  // a limit of 16 passes.
  task automatic check_pass_limit();
    logic [3:0] expected;
    expected = 4'(limit_after_reset);
    if ($isunknown(pass_limit)) begin
      fail($sformatf("pass limit register %b after reset, unknown", pass_limit));
    end
    if (pass_limit !== expected) begin
      fail($sformatf("pass limit register %0d after reset (limit %0d), expected %0d (limit %0d)",
                     pass_limit, pass_limit == 0 ? 16 : pass_limit, expected, limit_after_reset));
    end
    limit_seen = pass_limit;
  endtask

  // --------------------------------------------------------------------------
  // Front end: one tile, replayed while the unit asks for another pass
  // --------------------------------------------------------------------------
  task automatic front_step();
    if (frag_valid && frag_ready === 1'b1) begin
      list_index++;
      if (list_index == QUADS_IN_LIST) begin
        waiting_answer = 1'b1;
      end
    end
    if (frag_pass_valid === 1'b1) begin
      waiting_answer = 1'b0;
      list_index     = 0;
      if (frag_pass_again === 1'b1) begin
        pass_number++;
      end else begin
        tile_done = 1'b1;
      end
    end
    if (!waiting_answer && !tile_done && list_index < QUADS_IN_LIST) begin
      frag_valid <= 1'b1;
      frag_cfg   <= 1'b0;
      frag_last  <= list_index == QUADS_IN_LIST - 1;
      frag_quad  <= list_quad[list_index];
      frag_cov   <= 16'hffff;
      frag_tag   <= list_tag[list_index];
      frag_depth <= {16{list_depth[list_index]}};
    end else begin
      idle_fragment();
    end
  endtask

  // --------------------------------------------------------------------------
  // Dispatch: tag credits, and one shaded quad for each tag of a word
  // --------------------------------------------------------------------------
  task automatic dispatch_step();
    logic [15:0] left;
    logic [15:0] mask;
    logic [15:0] tag;

    if (tag_valid === 1'b1 && tag_last !== 1'b1) begin
      left = tag_mask;
      while (left != '0) begin
        tag  = '0;
        mask = '0;
        for (int sample = 0; sample < SAMPLES; sample++) begin
          if (left[sample] && mask == '0) begin
            tag = tag_id[16 * sample +: 16];
          end
          if (left[sample] && (mask == '0 || tag_id[16 * sample +: 16] == tag)) begin
            mask[sample] = 1'b1;
          end
        end
        left &= ~mask;
        pending_quad.push_back(tag_quad);
        pending_tile.push_back(tag_tile);
        pending_mask.push_back(mask);
      end
    end

    if (credits_to_grant > 0 && cycle % 3 == 0) begin
      tag_credit <= 1'b1;
      credits_to_grant--;
    end else begin
      tag_credit <= 1'b0;
    end

    if (shaded_credits > 0 && pending_quad.size() > 0) begin
      shd_valid <= 1'b1;
      shd_tile  <= pending_tile.pop_front();
      shd_quad  <= pending_quad.pop_front();
      shd_mask  <= pending_mask.pop_front();
      shd_rgba  <= {4{16'h3800, 16'h3400, 16'h3000, 16'h2c00}};
      shaded_credits--;
    end else begin
      idle_shaded();
    end

    if (drn_valid === 1'b1) begin
      pixels++;
      if (drn_last === 1'b1) begin
        drained = 1'b1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------
  // rst_n is first sampled low at edge t and high again at edge r. The
  // outputs are low from edge t + 1 to edge r + 1, which the check at the
  // following edge sees, and known from then on.
  always @(posedge clk) begin
    cycle++;

    if (checking) begin
      check_outputs();
      if (!in_reset_window && shd_credit === 1'b1) begin
        shaded_credits++;
      end
    end

    if (rst_n === 1'b0) begin
      reset_low_edges++;
    end else if (rst_n === 1'b1) begin
      release_edges++;
    end
    if (reset_low_edges == 1 && rst_n === 1'b0) begin
      in_reset_window <= 1'b1;
    end
    if (reset_low_edges == 2 && rst_n === 1'b0) begin
      checking <= 1'b1;
    end
    if (release_edges == 3) begin
      in_reset_window <= 1'b0;
    end

    if (cycle < UNKNOWN_CYCLES) begin
      rst_n <= 1'bx;
    end else if (reset_low_edges < RESET_CYCLES) begin
      phase = "reset";
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end

    if (release_edges > 2 && release_edges <= 2 + IDLE_CYCLES) begin
      phase = "idle";
      check_pass_limit();
    end else if (release_edges > 2 + IDLE_CYCLES && end_left > 0) begin
      phase = "traffic";
      front_step();
      dispatch_step();
      if (drained && pending_quad.size() == 0) begin
        phase = "end";
        end_left--;
      end
      if (release_edges > 2 + IDLE_CYCLES + TRAFFIC_LIMIT) begin
        fail($sformatf("traffic not done: pass %0d, %0d pixels drained", pass_number, pixels));
      end
    end else if (end_left == 0) begin
      if (pixels != 256 || pass_number != 3) begin
        fail($sformatf("%0d passes and %0d pixels drained, expected 3 and 256", pass_number, pixels));
      end
      if ($isunknown(limit_seen)) begin
        fail("the pass limit register was never checked");
      end
      $display("INFO reset of %0d cycles, %0d cycles checked, %0d passes, %0d pixels drained",
               RESET_CYCLES, checked, pass_number, pixels);
      $display("INFO pass limit register %0d after reset, a limit of %0d passes",
               limit_seen, limit_seen == 0 ? 16 : limit_seen);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
