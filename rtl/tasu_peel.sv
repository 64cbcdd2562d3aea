// ============================================================================
// tasu_peel.sv : key compare and select for own samples
// ============================================================================

module tasu_peel (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic [2:0]           slice_id,
  input  logic                 hop_valid,
  input  logic                 hop_sweep,
  input  logic                 hop_tile,
  input  logic                 hop_parity,
  input  logic                 hop_first_pass,
  input  logic                 hop_pass_start,
  input  logic                 hop_mark,
  input  logic [5:0]           hop_quad,
  input  logic [15:0]          hop_coverage,
  input  logic [15:0]          hop_tag,
  input  logic [511:0]         hop_depth,

  output logic                 kd0_ren,
  output logic [6:0]           kd0_raddr,
  input  logic [63:0]          kd0_rdata,
  output logic                 kd0_wen,
  output logic [6:0]           kd0_waddr,
  output logic [63:0]          kd0_wdata,
  output logic [1:0]           kd0_wmask,

  output logic                 kd1_ren,
  output logic [6:0]           kd1_raddr,
  input  logic [63:0]          kd1_rdata,
  output logic                 kd1_wen,
  output logic [6:0]           kd1_waddr,
  output logic [63:0]          kd1_wdata,
  output logic [1:0]           kd1_wmask,

  output logic                 kt_ren,
  output logic [6:0]           kt_raddr,
  input  logic [63:0]          kt_rdata,
  output logic                 kt_wen,
  output logic [6:0]           kt_waddr,
  output logic [63:0]          kt_wdata,
  output logic [3:0]           kt_wmask,

  output logic                 pass_found,
  output logic                 push_valid,
  output logic [33:0]          push_entry
);

  // ==========================================================================
  // Hop cycle
  // ==========================================================================
  logic        hop_peel;
  logic        pass_clear;
  logic [63:0] own_depths;
  logic [1:0]  own_coverage;

  assign hop_peel = hop_valid && !hop_sweep;
  assign pass_clear = hop_peel && hop_pass_start;
  assign own_depths = hop_depth[64 * slice_id +: 64];
  assign own_coverage = hop_coverage[2 * slice_id +: 2];

  // --------------------------------------------------------------------------
  // Array reads
  // --------------------------------------------------------------------------
  assign kd0_ren = hop_peel;
  assign kd0_raddr = {hop_tile, hop_quad};
  assign kd1_ren = hop_peel;
  assign kd1_raddr = {hop_tile, hop_quad};
  assign kt_ren = hop_valid;
  assign kt_raddr = {hop_tile, hop_quad};

  // ==========================================================================
  // Lookup cycle
  // ==========================================================================
  logic            lookup_valid;
  logic            lookup_clk;
  logic            lookup_sweep;
  logic            lookup_mark;
  logic            lookup_tile;
  logic            lookup_parity;
  logic            lookup_first_pass;
  logic [5:0]      lookup_quad;
  logic [1:0]      lookup_coverage;
  logic [1:0][47:0] lookup_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= hop_valid;
    end
  end

  tasu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (hop_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_sweep <= hop_sweep;
    lookup_mark <= hop_mark;
    lookup_tile <= hop_tile;
    lookup_parity <= hop_parity;
    lookup_first_pass <= hop_first_pass;
    lookup_quad <= hop_quad;
    lookup_coverage <= own_coverage;
    lookup_key[0] <= {own_depths[31:0], hop_tag};
    lookup_key[1] <= {own_depths[63:32], hop_tag};
  end

  // --------------------------------------------------------------------------
  // Found flags
  // --------------------------------------------------------------------------
  // The flags are set from the select register and cleared as the first
  // quad of a pass leaves the hop register. A lookup therefore misses the
  // three newest results, which the bypass supplies.
  logic       write_any;
  logic       select_tile;
  logic       select_parity;
  logic [5:0] select_quad;
  logic [1:0] select_take;
  logic [3:0] stored_flags;
  logic [1:0] stored_even;
  logic [1:0] stored_odd;
  logic [1:0] found_current;
  logic [1:0] found_previous;

  tasu_found_flags u_found (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .clear_valid  (pass_clear),
    .clear_tile   (hop_tile),
    .clear_parity (hop_parity),
    .set_valid    (write_any),
    .set_tile     (select_tile),
    .set_parity   (select_parity),
    .set_quad     (select_quad),
    .set_mask     (select_take),
    .read_tile    (lookup_tile),
    .read_quad    (lookup_quad),
    .read_flags   (stored_flags)
  );

  assign stored_even = stored_flags[1:0];
  assign stored_odd = stored_flags[3:2];
  assign found_current = lookup_parity ? stored_odd : stored_even;
  assign found_previous = lookup_parity ? stored_even : stored_odd;

  // --------------------------------------------------------------------------
  // Sample qualification and tag request
  // --------------------------------------------------------------------------
  // A sample that found nothing on the previous pass is done for the tile.
  logic [1:0] qualified;
  logic       request;
  logic       request_parity;
  logic [1:0] request_found;

  assign qualified = lookup_coverage & ({2{lookup_first_pass}} | found_previous);
  assign request = lookup_valid && (lookup_sweep || lookup_mark);
  assign request_parity = lookup_sweep ? lookup_parity : !lookup_parity;
  assign request_found = request_parity ? stored_odd : stored_even;

  // --------------------------------------------------------------------------
  // Bypass choice
  // --------------------------------------------------------------------------
  // The array read misses the results of the three quads before this one.
  // The newest of them at the same position is picked here, a cycle ahead,
  // so that the compare cycle only selects.
  logic       compare_peel;
  logic       compare_tile;
  logic [5:0] compare_quad;
  logic       older_valid;
  logic       older_tile;
  logic [5:0] older_quad;
  logic       select_valid;
  logic       match_select;
  logic       match_older;
  logic       match_oldest;
  logic [3:0] bypass_choice;

  assign match_select = compare_peel && compare_tile == lookup_tile && compare_quad == lookup_quad;
  assign match_older = select_valid && select_tile == lookup_tile && select_quad == lookup_quad;
  assign match_oldest = older_valid && older_tile == lookup_tile && older_quad == lookup_quad;

  assign bypass_choice[0] = match_select;
  assign bypass_choice[1] = !match_select && match_older;
  assign bypass_choice[2] = !match_select && !match_older && match_oldest;
  assign bypass_choice[3] = !match_select && !match_older && !match_oldest;

  // ==========================================================================
  // Compare cycle
  // ==========================================================================
  logic             compare_clk;
  logic             compare_request;
  logic             compare_parity;
  logic             compare_first_pass;
  logic [1:0]       compare_qualified;
  logic [1:0]       compare_found;
  logic [3:0]       compare_bypass;
  logic             compare_request_current;
  logic [1:0]       compare_request_found;
  logic [1:0][47:0] compare_key;
  logic [63:0]      current_depths;
  logic [63:0]      previous_depths;
  logic [31:0]      current_tags;
  logic [31:0]      previous_tags;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_peel <= 1'b0;
      compare_request <= 1'b0;
    end else begin
      compare_peel <= lookup_valid && !lookup_sweep;
      compare_request <= request;
    end
  end

  tasu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  // The read data registers take the arrays by the pass parity, so that
  // the compare cycle needs no select between them.
  always_ff @(posedge compare_clk) begin
    compare_tile <= lookup_tile;
    compare_quad <= lookup_quad;
    compare_parity <= lookup_parity;
    compare_first_pass <= lookup_first_pass;
    compare_qualified <= qualified;
    compare_found <= found_current;
    compare_bypass <= bypass_choice;
    compare_request_current <= lookup_sweep;
    compare_request_found <= request_found;
    compare_key <= lookup_key;
    current_depths <= lookup_parity ? kd1_rdata : kd0_rdata;
    previous_depths <= lookup_parity ? kd0_rdata : kd1_rdata;
    current_tags <= lookup_parity ? kt_rdata[63:32] : kt_rdata[31:0];
    previous_tags <= lookup_parity ? kt_rdata[31:0] : kt_rdata[63:32];
  end

  // --------------------------------------------------------------------------
  // Compare and select
  // --------------------------------------------------------------------------
  // This is the one-cycle loop: select register, bypass, compare, select.
  // Both compares run side by side and the bypass is a flat AND-OR.
  logic [1:0][47:0] select_best;
  logic [1:0]       select_found;
  logic [1:0][47:0] older_best;
  logic [1:0]       older_found;
  logic [1:0][47:0] oldest_best;
  logic [1:0]       oldest_found;
  logic [1:0][47:0] next_best;
  logic [1:0]       next_found;
  logic [1:0]       take;

  for (genvar sample = 0; sample < 2; sample++) begin : g_samples
    logic [47:0] stored_key;
    logic [47:0] previous_key;
    logic [47:0] best_key;
    logic        best_found;
    logic        beyond;
    logic        nearer;

    assign stored_key = {current_depths[32 * sample +: 32], current_tags[16 * sample +: 16]};
    assign previous_key = {previous_depths[32 * sample +: 32], previous_tags[16 * sample +: 16]};

    assign best_key = ({48{compare_bypass[0]}} & select_best[sample])
                    | ({48{compare_bypass[1]}} & older_best[sample])
                    | ({48{compare_bypass[2]}} & oldest_best[sample])
                    | ({48{compare_bypass[3]}} & stored_key);
    assign best_found = (compare_bypass[0] && select_found[sample])
                     || (compare_bypass[1] && older_found[sample])
                     || (compare_bypass[2] && oldest_found[sample])
                     || (compare_bypass[3] && compare_found[sample]);

    tasu_key_compare #(.WIDTH(48)) u_beyond (
      .left    (compare_key[sample]),
      .right   (previous_key),
      .greater (beyond)
    );

    tasu_key_compare #(.WIDTH(48)) u_nearer (
      .left    (best_key),
      .right   (compare_key[sample]),
      .greater (nearer)
    );

    assign take[sample] = compare_peel && compare_qualified[sample]
                       && (compare_first_pass || beyond) && (!best_found || nearer);
    assign next_best[sample] = take[sample] ? compare_key[sample] : best_key;
    assign next_found[sample] = best_found || take[sample];
  end

  // --------------------------------------------------------------------------
  // Tag request entry
  // --------------------------------------------------------------------------
  logic [31:0] request_tags;

  // A sweep sends the tags of its own parity, a mark those of the other.
  assign request_tags = (compare_request_current ? current_tags : previous_tags)
                      & {{16{compare_request_found[1]}}, {16{compare_request_found[0]}}};
  assign push_valid = compare_request;
  assign push_entry = {compare_request_found, request_tags};

  // ==========================================================================
  // Select cycle
  // ==========================================================================
  logic select_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_peel;
    end
  end

  tasu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (compare_peel),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_tile <= compare_tile;
    select_quad <= compare_quad;
    select_parity <= compare_parity;
    select_take <= take;
    select_best <= next_best;
    select_found <= next_found;
  end

  // --------------------------------------------------------------------------
  // Array writes
  // --------------------------------------------------------------------------
  assign write_any = select_valid && (select_take != 2'b00);

  assign kd0_wen = write_any && !select_parity;
  assign kd0_waddr = {select_tile, select_quad};
  assign kd0_wdata = {select_best[1][47:16], select_best[0][47:16]};
  assign kd0_wmask = select_take;

  assign kd1_wen = write_any && select_parity;
  assign kd1_waddr = {select_tile, select_quad};
  assign kd1_wdata = {select_best[1][47:16], select_best[0][47:16]};
  assign kd1_wmask = select_take;

  assign kt_wen = write_any;
  assign kt_waddr = {select_tile, select_quad};
  assign kt_wdata = {select_best[1][15:0], select_best[0][15:0], select_best[1][15:0], select_best[0][15:0]};
  assign kt_wmask = {select_take & {2{select_parity}}, select_take & {2{!select_parity}}};

  // --------------------------------------------------------------------------
  // Pass found
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || pass_clear) begin
      pass_found <= 1'b0;
    end else if (write_any) begin
      pass_found <= 1'b1;
    end
  end

  // ==========================================================================
  // Results on their way into the arrays
  // ==========================================================================
  logic older_clk;
  logic oldest_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= select_valid;
    end
  end

  tasu_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_tile <= select_tile;
    older_quad <= select_quad;
    older_best <= select_best;
    older_found <= select_found;
  end

  tasu_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (older_valid),
    .test_enable (test_enable),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_best <= older_best;
    oldest_found <= older_found;
  end

endmodule
