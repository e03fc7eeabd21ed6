// Write window, a flop CAM of the line keys of the writes in flight.
module frq_window #(
  parameter int WINDOW_DEPTH = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        key_valid,
  input  logic [23:0] key,
  output logic        match,

  input  logic        alloc,
  output logic        ready,
  output logic [6:0]  next_index,

  input  logic        free_valid,
  input  logic [6:0]  free_index
);

  // ENTRIES
  logic [WINDOW_DEPTH-1:0] valid;
  logic [23:0]             entry_key [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] chosen;      // decoded next_index while an entry is free
  logic [WINDOW_DEPTH-1:0] freeing;
  logic [WINDOW_DEPTH-1:0] hits;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      chosen[i] = ready & (next_index == 7'(i));
      freeing[i] = free_valid & (free_index == 7'(i));
      hits[i] = valid[i] & (entry_key[i] == key);
    end
  end

  assign match = |hits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= (valid & ~freeing) | (chosen & {WINDOW_DEPTH{alloc}});
  end

  // The free entry takes the waiting key on every cycle, so an allocation sets only its
  // valid bit and the late issue decision reaches no key register. A full window names
  // no entry: its failed search returns all ones, which at a depth of 128 is the last
  // entry, a write in flight.
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic        key_clk;
    logic [23:0] stored;

    frq_clock_gate u_gate_key (
      .clk         (clk),
      .enable      (chosen[i] & key_valid),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      stored <= key;
    end

    assign entry_key[i] = stored;
  end

  // NEXT FREE ENTRY
  // An entry freed this cycle is left out of the search until its valid bit has cleared,
  // so the path from the tracker read ends at the valid bits
  logic [6:0] index_plain;
  logic [6:0] index_taken;
  logic       found_plain;
  logic       found_taken;

  frq_find_first #(
    .WIDTH       (WINDOW_DEPTH),
    .INDEX_WIDTH (7)
  ) u_find_plain (
    .request (~valid),
    .index   (index_plain),
    .found   (found_plain)
  );

  frq_find_first #(
    .WIDTH       (WINDOW_DEPTH),
    .INDEX_WIDTH (7)
  ) u_find_taken (
    .request (~valid & ~chosen),
    .index   (index_taken),
    .found   (found_taken)
  );

  // Both candidates are ready early, so the allocation only selects between them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 7'd0;
      ready <= 1'b0;
    end else if (alloc) begin
      next_index <= index_taken;
      ready <= found_taken;
    end else begin
      next_index <= index_plain;
      ready <= found_plain;
    end
  end

endmodule
