// ============================================================================
// tasu_return_buffer.sv : shaded return buffer and its credits
// ============================================================================

module tasu_return_buffer
  import tasu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         shd_valid,
  input  logic         shd_tile,
  input  logic [5:0]   shd_quad,
  input  logic [15:0]  shd_mask,
  input  logic [255:0] shd_rgba,
  output logic         shd_credit,

  output logic         head_valid,
  output logic         head_tile,
  output logic [5:0]   head_quad,
  output logic [15:0]  head_mask,
  output logic [255:0] head_rgba,
  input  logic         head_take
);

  // The oldest entry sits in the head register, so the hazard check starts
  // from flip-flops. The store behind it holds the other seven.
  localparam int STORE = SHD_CREDITS - 1;

  typedef struct packed {
    logic         tile;
    logic [5:0]   quad;
    logic [15:0]  mask;
    logic [255:0] rgba;
  } shaded_t;

  logic              arrival_valid;
  logic              arrival_clk;
  shaded_t           arrival;

  shaded_t           store [STORE];
  logic [STORE-1:0]  store_write;
  logic [STORE-1:0]  store_clk;
  logic [STORE-1:0]  write_select;
  logic [STORE-1:0]  read_select;
  shaded_t           store_head;
  logic [2:0]        store_count;
  logic              store_push;
  logic              store_pop;

  shaded_t           head;
  logic              head_clk;
  logic              head_free;
  logic              head_from_store;
  logic              head_from_arrival;
  logic              head_load;

  logic [3:0]        credit_backlog;

  // --------------------------------------------------------------------------
  // Arrival register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= shd_valid;
    end
  end

  tasu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (shd_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival.tile <= shd_tile;
    arrival.quad <= shd_quad;
    arrival.mask <= shd_mask;
    arrival.rgba <= shd_rgba;
  end

  // --------------------------------------------------------------------------
  // Head and store control
  // --------------------------------------------------------------------------
  assign head_free = !head_valid || head_take;
  assign head_from_store = head_free && (store_count != '0);
  assign head_from_arrival = head_free && (store_count == '0) && arrival_valid;
  assign head_load = head_from_store || head_from_arrival;

  assign store_push = arrival_valid && !head_from_arrival;
  assign store_pop = head_from_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
    end
  end

  // One-hot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= STORE'(1);
      read_select <= STORE'(1);
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end
      if (store_pop) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Store entries
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < STORE; index++) begin : g_store
    shaded_t stored;

    assign store_write[index] = store_push && write_select[index];

    tasu_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write[index]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[index])
    );

    always_ff @(posedge store_clk[index]) begin
      stored <= arrival;
    end

    assign store[index] = stored;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  tasu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_comb begin
    store_head = '0;
    for (int index = 0; index < STORE; index++) begin
      if (read_select[index]) begin
        store_head = store_head | store[index];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head <= head_from_store ? store_head : arrival;
  end

  assign head_tile = head.tile;
  assign head_quad = head.quad;
  assign head_mask = head.mask;
  assign head_rgba = head.rgba;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // The backlog starts full, so the eight initial credits leave one per cycle
  // after reset, and each entry taken adds one more.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_backlog <= 4'(SHD_CREDITS);
    end else begin
      credit_backlog <= credit_backlog - 4'(credit_backlog != '0) + 4'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shd_credit <= 1'b0;
    end else begin
      shd_credit <= (credit_backlog != '0);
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

  no_overflow: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !store_push || store_pop || (store_count < 3'(STORE)));

  take_from_head: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || !head_take || head_valid);

  backlog_bound: assert property (@(posedge clk)
    !checks_open || (reset !== 1'b0) || (credit_backlog <= 4'(SHD_CREDITS)));

endmodule
