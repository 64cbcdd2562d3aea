// ============================================================================
// tasu_tag_output.sv : tag credits, tag output and closing word
// ============================================================================

module tasu_tag_output
  import tasu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tag_credit,
  output logic         tag_valid,
  output logic         tag_tile,
  output logic         tag_last,
  output logic [5:0]   tag_quad,
  output logic [15:0]  tag_mask,
  output logic [255:0] tag_id,

  input  logic         credit_take,
  input  logic         request_issue,
  input  logic         close_reserve,
  input  logic         peel_tile,
  output logic         credit_available,

  input  tag_word_t    west_word,

  output logic         closing_counted,
  output logic         closing_tile,
  output logic         samples_valid,
  output logic         samples_tile,
  output logic [4:0]   samples_count
);

  logic            credit_grant;
  logic [6:0]      credit_count;
  logic [6:0]      credit_gain;
  logic [6:0]      credit_next;
  logic            available_next;
  logic [1:0][6:0] inflight;
  logic [1:0]      close_pending;
  logic            close_turn;
  logic            close_ready;
  logic            close_emit;
  logic            west_layer;
  logic            west_empty;
  logic            output_load;
  logic            output_clk;
  logic [4:0]      mask_samples;
  logic            count_valid;
  logic            count_tile;
  logic            count_last;
  logic [4:0]      count_value;

  // --------------------------------------------------------------------------
  // Credit pool
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_grant <= 1'b0;
    end else begin
      credit_grant <= tag_credit;
    end
  end

  // A payload whose mask is empty leaves nothing at the port and gives its
  // credit back to the pool.
  assign west_layer = west_word.valid && (west_word.mask != '0);
  assign west_empty = west_word.valid && (west_word.mask == '0);

  // The take arrives late, so it selects between two finished sums.
  assign credit_gain = credit_count + 7'(credit_grant) + 7'(west_empty);
  assign credit_next = credit_take ? credit_gain - 7'd1 : credit_gain;
  assign available_next = credit_take ? (credit_gain > 7'd1) : (credit_gain != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      credit_available <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_available <= available_next;
    end
  end

  // Payloads in flight
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        inflight[tile] <= '0;
      end else begin
        inflight[tile] <= inflight[tile]
                        + 7'(request_issue && (peel_tile == tile[0]))
                        - 7'(west_word.valid && (west_word.tile == tile[0]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Closing word
  // --------------------------------------------------------------------------
  // Closing words leave in tile order, so a tile that sent no payload cannot
  // overtake the one before it.
  assign close_ready = close_pending[close_turn] && (inflight[close_turn] == '0);
  assign close_emit = close_ready && !west_word.valid;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        close_pending[tile] <= 1'b0;
      end else if (close_reserve && (peel_tile == tile[0])) begin
        close_pending[tile] <= 1'b1;
      end else if (close_emit && (close_turn == tile[0])) begin
        close_pending[tile] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_turn <= 1'b0;
    end else if (close_emit) begin
      close_turn <= !close_turn;
    end
  end

  // --------------------------------------------------------------------------
  // Tag output register
  // --------------------------------------------------------------------------
  assign output_load = west_layer || close_emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= output_load;
    end
  end

  tasu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tag_tile <= close_emit ? close_turn : west_word.tile;
    tag_last <= close_emit;
    tag_quad <= close_emit ? '0 : west_word.quad;
    tag_mask <= close_emit ? '0 : west_word.mask;
    tag_id   <= close_emit ? '0 : west_word.id;
  end

  // --------------------------------------------------------------------------
  // Sample count stage
  // --------------------------------------------------------------------------
  always_comb begin
    mask_samples = '0;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      mask_samples = mask_samples + 5'(tag_mask[sample]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_tile  <= tag_tile;
    count_last  <= tag_last;
    count_value <= mask_samples;
  end

  // The closing word passes this stage after the tile's last payload, so the
  // tile counts as closed only once all its samples have been counted.
  assign closing_counted = count_valid && count_last;
  assign closing_tile = count_tile;
  assign samples_valid = count_valid && !count_last;
  assign samples_tile = count_tile;
  assign samples_count = count_value;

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

  credit_bound: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || (credit_count <= 7'(TAG_CREDITS_MAX)));

  credit_cover: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !credit_take || (credit_count != '0));

  payload_expected: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !west_word.valid || (inflight[west_word.tile] != '0));

  closing_alone: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !close_ready || !west_word.valid);

endmodule
