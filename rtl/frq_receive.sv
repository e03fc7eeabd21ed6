// Receive buffer of eight link flits, unpacked into one completion per cycle.
module frq_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_rx_valid,
  input  logic         link_rx_kind,
  input  logic [7:0]   link_rx_tag,
  input  logic [1:0]   link_rx_status,
  input  logic [511:0] link_rx_flit,
  output logic         link_rx_credit,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_tag,
  output logic [1:0]   cpl_status,
  output logic         cpl_has_data,
  output logic [511:0] cpl_data
);

  localparam int DEPTH = 8;

  logic [522:0]     entry [DEPTH];     // status, tag, kind, flit
  logic [DEPTH-1:0] entry_valid;       // holds a flit
  logic [DEPTH-1:0] entry_waiting;     // holds a flit that the head has not passed
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [DEPTH-1:0] data_select;       // one-hot copy of read_pointer
  logic [3:0]       slot_done;         // header slots of the head flit already handed on
  logic [3:0]       credits_owed;

  logic             capture;
  logic [522:0]     head;
  logic             head_valid;
  logic             head_kind;
  logic [3:0]       slot_valid;
  logic [3:0]       slot_left;
  logic [3:0]       slot_first;
  logic [1:0]       slot_index;
  logic [9:0]       slot_fields;       // status and tag of the first slot left
  logic [DEPTH-1:0][511:0] data_masked;
  logic             head_ready;
  logic             load;
  logic             last;
  logic             skip_head;
  logic             advance;
  logic             handoff;
  logic             free_out;
  logic [3:0]       freed;
  logic             give_credit;

  logic             out_valid;
  logic             out_last;          // the held completion is the last of its flit
  logic [2:0]       out_entry;
  logic [DEPTH-1:0] out_select;        // one-hot copy of out_entry
  logic [7:0]       out_tag;
  logic [1:0]       out_status;
  logic             out_has_data;

  // CAPTURE
  // The link sends only with a credit, so a flit that finds the next entry
  // still full breaks the protocol and is dropped.
  assign capture = link_rx_valid && rst_n && !entry_valid[write_pointer];

  // The entry at the write pointer takes the link's flit in every cycle while it is
  // empty, whether or not a flit arrives: its gate enable then comes from flops only,
  // not from link_rx_valid, which arrives late in the cycle. Once capture sets the
  // entry valid, its gate stays shut until the entry is freed, so the flit stays.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clock;
    logic [522:0] stored;

    frq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pointer == 3'(index)) && !entry_valid[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {link_rx_status, link_rx_tag, link_rx_kind, link_rx_flit};
    end

    assign entry[index] = stored;
  end

  // HEAD ENTRY
  // The 512-bit data select uses a one-hot register, so that the binary
  // pointer drives only the short tag and status path.
  assign head = entry[read_pointer];
  assign head_valid = entry_waiting[read_pointer];
  assign head_kind = head[512];

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      slot_valid[slot] = head[128*slot];
  end

  assign slot_left = slot_valid & ~slot_done;
  assign slot_first = slot_left & (~slot_left + 4'd1);

  always_comb begin
    slot_index = 2'd0;
    for (int slot = 3; slot >= 0; slot--)
      if (slot_left[slot])
        slot_index = 2'(slot);
  end

  assign slot_fields = head[128*slot_index + 1 +: 10];

  // HEAD ADVANCE
  // The head moves on when its last completion is loaded into the output register,
  // but its entry stays valid until that completion is handed on, because the output
  // register reads its data from the entry.
  assign head_ready = head_valid && (head_kind || (slot_left != 4'd0));
  assign load = head_ready && (!out_valid || cpl_ready);
  assign last = head_kind || ((slot_left & ~slot_first) == 4'd0);

  // A header flit without a valid slot is freed once the output register is empty or
  // frees its own entry. Entries are then freed in ring order, and the credit of a
  // skipped flit never names an entry behind the write pointer that is still held.
  assign skip_head = head_valid && !head_kind && (slot_left == 4'd0) && (!out_valid || free_out);
  assign advance = (load && last) || skip_head;

  assign handoff = out_valid && cpl_ready;
  assign free_out = handoff && out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      data_select <= 8'd1;
      slot_done <= 4'd0;
    end else begin
      if (capture) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_waiting[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 3'd1;
      end
      if (free_out)
        entry_valid[out_entry] <= 1'b0;
      if (skip_head)
        entry_valid[read_pointer] <= 1'b0;
      if (advance) begin
        entry_waiting[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 3'd1;
        data_select <= {data_select[DEPTH-2:0], data_select[DEPTH-1]};
        slot_done <= 4'd0;
      end else if (load) begin
        slot_done <= slot_done | slot_first;
      end
    end
  end

  // OUTPUT REGISTER
  // Completions leave from flops, so that the tracker lookup of cpl_tag starts at a
  // register rather than behind the head select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_entry <= 3'd0;
      out_select <= '0;
      out_tag <= 8'd0;
      out_status <= 2'd0;
      out_has_data <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= last;
      out_entry <= read_pointer;
      out_select <= data_select;
      out_tag <= head_kind ? head[520:513] : slot_fields[7:0];
      out_status <= head_kind ? head[522:521] : slot_fields[9:8];
      out_has_data <= head_kind;
    end else if (cpl_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign cpl_valid = out_valid;
  assign cpl_tag = out_tag;
  assign cpl_status = out_status;
  assign cpl_has_data = out_has_data;

  for (genvar index = 0; index < DEPTH; index++) begin : g_data
    assign data_masked[index] = out_select[index] ? entry[index][511:0] : 512'd0;
  end

  always_comb begin
    cpl_data = 512'd0;
    for (int index = 0; index < DEPTH; index++)
      cpl_data = cpl_data | data_masked[index];
  end

  // CREDITS
  // Eight credits are owed after reset, and one more for each entry freed. Two entries
  // can be freed in one cycle, and the second credit then waits in the count.
  assign freed = 4'(free_out) + 4'(skip_head);
  assign give_credit = (credits_owed != 4'd0) || (freed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'(DEPTH);
      link_rx_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + freed - 4'(give_credit);
      link_rx_credit <= give_credit;
    end
  end

endmodule
