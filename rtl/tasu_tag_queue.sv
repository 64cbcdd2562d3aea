// ============================================================================
// tasu_tag_queue.sv : tag FIFO and tag word fill
// ============================================================================

module tasu_tag_queue (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic [2:0]                 slice_id,
  input  logic                       push_valid,
  input  logic [33:0]                push_entry,
  input  logic                       word_valid,
  output logic [tasu_pkg::TAG_W-2:0] fill
);

  localparam int DEPTH = tasu_pkg::TAG_FIFO_DEPTH;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  logic [4:0] write_index;
  logic [4:0] read_index;
  logic [4:0] count;
  logic       occupied;
  logic       pop;

  assign occupied = (count != 5'd0);
  assign pop = word_valid && occupied;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 5'd0;
      read_index <= 5'd0;
      count <= 5'd0;
    end else begin
      if (push_valid) begin
        write_index <= (write_index == 5'(DEPTH - 1)) ? 5'd0 : write_index + 5'd1;
      end
      if (pop) begin
        read_index <= (read_index == 5'(DEPTH - 1)) ? 5'd0 : read_index + 5'd1;
      end
      count <= count + {4'd0, push_valid} - {4'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry holds {found 1, found 0, tag 1, tag 0} of the own samples.
  logic [DEPTH-1:0][33:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entries
    logic        entry_clk;
    logic [33:0] entry_data;

    tasu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && write_index == 5'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_entry;
    end

    assign entries[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Tag word fill
  // --------------------------------------------------------------------------
  // The head fills every passing word, which arrives in the order of the
  // requests. The fill is zero when the queue is empty.
  logic [33:0]  head;
  logic [15:0]  mask_fill;
  logic [255:0] id_fill;

  // The index stops at DEPTH - 1, so the select covers the entries alone.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (occupied && read_index == 5'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // Each slot is written with a constant index, because a part-select on
  // the left by slice_id is read by some tools as a shift that can fill
  // with unknown bits.
  always_comb begin
    for (int slot = 0; slot < tasu_pkg::SLICES; slot++) begin
      mask_fill[2 * slot +: 2] = (slice_id == 3'(slot)) ? head[33:32] : 2'b00;
      id_fill[32 * slot +: 32] = (slice_id == 3'(slot)) ? head[31:0] : 32'd0;
    end
  end

  // Data fields tile, quad, mask and id
  assign fill = {1'b0, 6'd0, mask_fill, id_fill};

endmodule
