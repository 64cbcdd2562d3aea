// ============================================================================
// scan_flush_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  import scan_flush_chains::*;

  // --------------------------------------------------------------------------
  // Pattern phases
  // --------------------------------------------------------------------------
  // Each phase is as long as the longest chain and a margin, so every flop
  // holds each phase's bits once: 1100 repeated, a walking one, a walking
  // zero, and a pseudo-random sequence of its own for each chain, which
  // tells the chains apart.
  localparam int MARGIN  = 16;
  localparam int PHASES  = 4;

  function automatic int longest();
    int value = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > value) value = LENGTH[chain];
    end
    return value;
  endfunction

  localparam int PHASE_CYCLES = longest() + MARGIN;
  localparam int CYCLES       = PHASES * PHASE_CYCLES + longest() + 1;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  real              period_ns;
  int               edges;
  int               compared;
  int               errors;
  logic [CHAINS-1:0] driven [CYCLES + 2];
  logic [15:0]      random_state [CHAINS];

  function automatic logic pattern_bit(int chain, int edge_number);
    int phase;
    int step;
    phase = edge_number / PHASE_CYCLES;
    step  = edge_number % PHASE_CYCLES;
    case (phase)
      0:       return ((step + chain) % 4) < 2;
      1:       return step == chain;
      2:       return step != chain;
      default: return random_state[chain][0];
    endcase
  endfunction

  task automatic next_random();
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = {random_state[chain][14:0],
                             random_state[chain][15] ^ random_state[chain][13]
                             ^ random_state[chain][12] ^ random_state[chain][10]};
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in is driven and scan_out sampled at the falling edge. The value
  // that rising edge k takes at scan_in leaves a chain of L flops after
  // rising edge k + L - 1, inverted as often as the chain inverts.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    edges    = 0;
    compared = 0;
    errors   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 16'hace1 ^ 16'(chain * 40503);
    end
    $display("INFO %0d chains, longest %0d flops, %0d cycles", CHAINS, longest(), CYCLES);

    clk     = 1'b0;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 1);
    end
    driven[1] = scan_in;

    repeat (CYCLES) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edges++;
      #(period_ns / 2.0);
      clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          logic expected;
          expected = driven[edges - LENGTH[chain] + 1][chain] ^ INVERTED[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("BENCH FAIL scan_flush chain %0d edge %0d: scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
            end
          end
        end
      end

      if (edges / PHASE_CYCLES >= 3) begin
        next_random();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edges + 1);
      end
      driven[edges + 1] = scan_in;
    end

    $display("INFO %0d bits compared at scan_out, %0d wrong", compared, errors);
    if (errors != 0) begin
      $error("%0d scan_out bits wrong", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
