// ============================================================================
// tasu_pass_control.sv : pass controller, tag marking, sweeps, tile buffers
// ============================================================================

module tasu_pass_control
  import tasu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              frag_valid,
  input  logic              frag_cfg,
  input  logic              frag_last,
  output logic              frag_ready,
  output logic              frag_pass_valid,
  output logic              frag_pass_again,

  input  logic              in_valid,
  input  logic              in_cfg,
  input  logic              in_last,
  input  logic [5:0]        in_quad,
  input  logic [15:0]       in_cov,
  input  logic [15:0]       in_tag,
  input  logic [511:0]      in_depth,
  input  logic [3:0]        pass_limit,
  output logic              tile_start,

  output frag_word_t        issue_word,
  input  logic [SLICES-1:0] pass_found,

  input  logic              credit_available,
  output logic              credit_take,
  output logic              request_issue,
  output logic              close_reserve,
  output logic              peel_tile,
  input  logic              closing_counted,
  input  logic              closing_tile,

  input  logic [1:0]        blend_settled,
  output logic              drain_start,
  output logic              drain_tile,
  input  logic              drain_done
);

  // Edges counted from the one that takes the pass's last quad. The quad is
  // in slice 7's hop register at edge 1 + SLICES and its pass_found bit is
  // final PASS_FOUND_DELAY later. Two registers on the way west and the
  // decision register follow.
  localparam int ANSWER_EDGE  = 1 + SLICES + PASS_FOUND_DELAY + 3;
  localparam int ANSWER_BOUND = 22;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_ANSWER,
    PHASE_REPLY,
    PHASE_SWEEP_A,
    PHASE_SWEEP_B,
    PHASE_CLOSE
  } phase_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_PEEL,
    BUFFER_WAIT,
    BUFFER_DRAIN
  } buffer_t;

  phase_t            phase;
  phase_t            phase_next;
  buffer_t [1:0]     buffer_state;
  logic              drain_turn;
  logic [1:0]        closed;

  logic              last_transfer;
  logic              quad_valid;
  logic              pass_open;
  logic              pass_start;
  logic [4:0]        pass_number;
  logic              first_pass;
  logic              pass_parity;
  logic [4:0]        limit_passes;
  logic              below_limit;
  logic              post_phase;
  logic              next_pass;
  logic              tile_end;
  logic              maps_clear;
  logic              peel_tile_next;
  logic              ready_next;

  logic              mark;
  logic [QUADS-1:0]  touched_map;
  logic [QUADS-1:0]  sent_map;
  logic [QUADS-1:0]  sweep_map;
  logic [QUADS-1:0]  sweep_rest;
  logic [QUADS-1:0]  sweep_lowest;
  logic [QUADS-1:0]  sweep_a_map;
  logic [5:0]        lowest_position;
  logic [5:0]        sweep_position;
  logic              sweep_picked;
  logic              sweep_final;
  logic              sweep_pick;
  logic              sweep_parity;
  logic              sweeping;
  logic              sweep_issue;
  logic              sweep_done;
  logic              sweep_a_needed;
  logic              sweep_b_needed;
  logic              sweep_a_load;
  logic              sweep_b_load;
  logic              close_take;

  logic [SLICES-1:0] found_delay1;
  logic [SLICES-1:0] found_delay2;
  logic [4:0]        answer_timer;
  logic              decide;
  logic              answer_found;
  logic              answer_again;
  logic              answer_unmarked;

  logic              issue_load;
  logic              issue_clk;
  logic              issue_valid;
  logic              issue_sweep;
  logic              issue_parity;
  logic              issue_first_pass;
  logic              issue_tile_start;
  logic              issue_pass_start;
  logic              issue_mark;
  logic              issue_last;
  logic [5:0]        issue_quad;
  logic [15:0]       issue_cov;
  logic [15:0]       issue_tag;
  logic [511:0]      issue_depth;
  logic              issue_tile;

  // --------------------------------------------------------------------------
  // Pass and tile tracking
  // --------------------------------------------------------------------------
  assign last_transfer = frag_valid && frag_ready && frag_last && !frag_cfg;
  assign quad_valid = in_valid && !in_cfg;
  assign tile_start = quad_valid && (phase == PHASE_IDLE);
  assign pass_start = quad_valid && !pass_open;

  assign first_pass = (pass_number == 5'd1);
  assign pass_parity = !pass_number[0];
  assign limit_passes = (pass_limit == 4'd0) ? 5'd16 : {1'b0, pass_limit};
  assign below_limit = (pass_number < limit_passes);

  assign post_phase = (phase == PHASE_REPLY) || sweeping || (phase == PHASE_CLOSE);
  assign next_pass = post_phase && (phase_next == PHASE_RUN);
  assign tile_end = close_take;
  assign maps_clear = next_pass || tile_end;

  always_ff @(posedge clk) begin
    if (reset || maps_clear) begin
      pass_open <= 1'b0;
    end else if (quad_valid) begin
      pass_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tile_end) begin
      pass_number <= 5'd1;
    end else if (next_pass) begin
      pass_number <= pass_number + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      peel_tile <= 1'b0;
    end else if (tile_end) begin
      peel_tile <= !peel_tile;
    end
  end

  // --------------------------------------------------------------------------
  // Phase sequence
  // --------------------------------------------------------------------------
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE, PHASE_RUN: begin
        if (quad_valid && in_last) begin
          phase_next = PHASE_ANSWER;
        end else if (quad_valid) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_ANSWER: begin
        if (decide) begin
          phase_next = PHASE_REPLY;
        end
      end
      PHASE_REPLY: begin
        if (sweep_a_needed) begin
          phase_next = PHASE_SWEEP_A;
        end else if (sweep_b_needed) begin
          phase_next = PHASE_SWEEP_B;
        end else if (answer_again) begin
          phase_next = PHASE_RUN;
        end else begin
          phase_next = PHASE_CLOSE;
        end
      end
      PHASE_SWEEP_A: begin
        if (sweep_done && sweep_b_needed) begin
          phase_next = PHASE_SWEEP_B;
        end else if (sweep_done && answer_again) begin
          phase_next = PHASE_RUN;
        end else if (sweep_done) begin
          phase_next = PHASE_CLOSE;
        end
      end
      PHASE_SWEEP_B: begin
        if (sweep_done) begin
          phase_next = PHASE_CLOSE;
        end
      end
      PHASE_CLOSE: begin
        if (close_take) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Fragment ready. The edge that takes a pass's last quad also drops ready,
  // because the phase register only follows one edge later.
  assign peel_tile_next = peel_tile ^ tile_end;
  assign ready_next = !last_transfer
                   && ((phase_next == PHASE_RUN)
                    || ((phase_next == PHASE_IDLE) && (buffer_state[peel_tile_next] == BUFFER_FREE)));

  always_ff @(posedge clk) begin
    if (reset) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pass answer
  // --------------------------------------------------------------------------

  // Found bits on the way west
  always_ff @(posedge clk) begin
    found_delay1 <= pass_found;
    found_delay2 <= found_delay1;
  end

  // Answer timer
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_timer <= '0;
    end else if ((phase == PHASE_ANSWER) || (phase == PHASE_REPLY)) begin
      answer_timer <= answer_timer + 5'd1;
    end else begin
      answer_timer <= 5'd1;
    end
  end

  assign decide = (phase == PHASE_ANSWER) && (answer_timer == 5'(ANSWER_EDGE - 1));

  // Decision registers
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_found <= 1'b0;
      answer_again <= 1'b0;
      answer_unmarked <= 1'b0;
    end else if (decide) begin
      answer_found <= |found_delay2;
      answer_again <= (|found_delay2) && below_limit;
      answer_unmarked <= !first_pass && (sweep_a_map != '0);
    end
  end

  // Answer outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      frag_pass_valid <= 1'b0;
    end else begin
      frag_pass_valid <= (phase == PHASE_REPLY);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_REPLY) begin
      frag_pass_again <= answer_again;
    end
  end

  // --------------------------------------------------------------------------
  // Marking and maps
  // --------------------------------------------------------------------------
  assign mark = quad_valid && !first_pass && !sent_map[in_quad] && credit_available;

  always_ff @(posedge clk) begin
    if (reset || maps_clear) begin
      touched_map <= '0;
      sent_map <= '0;
    end else begin
      if (quad_valid) begin
        touched_map[in_quad] <= 1'b1;
      end
      if (mark) begin
        sent_map[in_quad] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweeps
  // --------------------------------------------------------------------------
  assign sweep_a_map = touched_map & ~sent_map;
  assign sweep_a_needed = answer_unmarked;
  assign sweep_b_needed = answer_found && !answer_again;

  assign sweep_a_load = (phase == PHASE_REPLY) && sweep_a_needed;
  assign sweep_b_load = sweep_b_needed
                     && (((phase == PHASE_REPLY) && !sweep_a_needed)
                      || ((phase == PHASE_SWEEP_A) && sweep_done));

  assign sweeping = (phase == PHASE_SWEEP_A) || (phase == PHASE_SWEEP_B);

  // The lowest pending position is picked into a register one cycle ahead of
  // its request, which keeps the priority encoder off the issue path.
  assign sweep_rest = sweep_map & (sweep_map - 1'b1);
  assign sweep_lowest = sweep_map & ~sweep_rest;
  assign sweep_pick = sweeping && (sweep_map != '0) && (!sweep_picked || sweep_issue);
  assign sweep_issue = sweeping && sweep_picked && credit_available;
  assign sweep_done = sweep_issue && sweep_final;

  always_comb begin
    lowest_position = '0;
    for (int position = 0; position < QUADS; position++) begin
      if (sweep_lowest[position]) begin
        lowest_position = lowest_position | 6'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_map <= '0;
      sweep_picked <= 1'b0;
      sweep_final <= 1'b0;
      sweep_parity <= 1'b0;
    end else if (sweep_a_load) begin
      sweep_map <= sweep_a_map;
      sweep_picked <= 1'b0;
      sweep_final <= 1'b0;
      sweep_parity <= !pass_parity;
    end else if (sweep_b_load) begin
      sweep_map <= touched_map;
      sweep_picked <= 1'b0;
      sweep_final <= 1'b0;
      sweep_parity <= pass_parity;
    end else if (sweep_pick) begin
      sweep_map <= sweep_rest;
      sweep_picked <= 1'b1;
      sweep_final <= (sweep_rest == '0);
    end else if (sweep_issue) begin
      sweep_picked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_pick) begin
      sweep_position <= lowest_position;
    end
  end

  // Tag credits
  assign close_take = (phase == PHASE_CLOSE) && credit_available;
  assign credit_take = mark || sweep_issue || close_take;
  assign request_issue = mark || sweep_issue;
  assign close_reserve = close_take;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  assign issue_load = quad_valid || sweep_issue;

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
    issue_sweep      <= sweep_issue;
    issue_tile       <= peel_tile;
    issue_parity     <= sweep_issue ? sweep_parity : pass_parity;
    issue_first_pass <= quad_valid && first_pass;
    issue_tile_start <= tile_start;
    issue_pass_start <= pass_start;
    issue_mark       <= mark;
    issue_last       <= quad_valid && in_last;
    issue_quad       <= sweep_issue ? sweep_position : in_quad;
    issue_cov        <= quad_valid ? in_cov : '0;
    issue_tag        <= in_tag;
    issue_depth      <= in_depth;
  end

  always_comb begin
    issue_word.valid      = issue_valid;
    issue_word.sweep      = issue_sweep;
    issue_word.tile       = issue_tile;
    issue_word.parity     = issue_parity;
    issue_word.first_pass = issue_first_pass;
    issue_word.tile_start = issue_tile_start;
    issue_word.pass_start = issue_pass_start;
    issue_word.mark       = issue_mark;
    issue_word.last       = issue_last;
    issue_word.quad       = issue_quad;
    issue_word.cov        = issue_cov;
    issue_word.tag        = issue_tag;
    issue_word.depth      = issue_depth;
  end

  // --------------------------------------------------------------------------
  // Tile buffers
  // --------------------------------------------------------------------------
  assign drain_start = (buffer_state[drain_turn] == BUFFER_WAIT)
                    && closed[drain_turn]
                    && blend_settled[drain_turn];
  assign drain_tile = drain_turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_turn <= 1'b0;
    end else if (drain_done) begin
      drain_turn <= !drain_turn;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        closed[tile] <= 1'b0;
      end else if (closing_counted && (closing_tile == tile[0])) begin
        closed[tile] <= 1'b1;
      end else if (drain_start && (drain_turn == tile[0])) begin
        closed[tile] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (reset) begin
        buffer_state[tile] <= BUFFER_FREE;
      end else begin
        case (buffer_state[tile])
          BUFFER_FREE: begin
            if (tile_start && (peel_tile == tile[0])) begin
              buffer_state[tile] <= BUFFER_PEEL;
            end
          end
          BUFFER_PEEL: begin
            if (tile_end && (peel_tile == tile[0])) begin
              buffer_state[tile] <= BUFFER_WAIT;
            end
          end
          BUFFER_WAIT: begin
            if (drain_start && (drain_turn == tile[0])) begin
              buffer_state[tile] <= BUFFER_DRAIN;
            end
          end
          default: begin
            if (drain_done && (drain_turn == tile[0])) begin
              buffer_state[tile] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end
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

  quad_in_pass: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !quad_valid || (phase == PHASE_IDLE) || (phase == PHASE_RUN));

  answer_in_time: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !((phase == PHASE_ANSWER) || (phase == PHASE_REPLY)) || (answer_timer < 5'(ANSWER_BOUND)));

  first_quad_free: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !tile_start || (buffer_state[peel_tile] == BUFFER_FREE));

  drain_after_done: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !drain_done || (buffer_state[drain_turn] == BUFFER_DRAIN));

endmodule
