// Self-checking top-level testbench of the frq requester.
module frq_tb #(
  parameter int WINDOW_DEPTH = 64
);

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam logic [5:0]  RING_NODE = 6'd1;
  localparam logic [31:0] ID_VALUE = 32'h4652_5101;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_STATUS = 8'h02;
  localparam logic [7:0]  REG_ERR_INJECT = 8'h03;
  localparam logic [7:0]  REG_PARITY_ERRORS = 8'h04;
  localparam logic [7:0]  REG_ECC_CORRECTED = 8'h05;
  localparam logic [7:0]  REG_STRAY_COMPLETIONS = 8'h06;
  localparam logic [7:0]  REG_REPLAYS = 8'h07;
  localparam logic [7:0]  REG_ACCESS_ERRORS = 8'h08;
  localparam logic [1:0]  RING_READ = 2'd1;
  localparam logic [1:0]  RING_WRITE = 2'd2;
  localparam logic [1:0]  RING_RESPONSE = 2'd3;
  localparam int          RECEIVE_BUFFER_FLITS = 8;
  localparam int          SWEEP_CYCLES = 256;
  localparam int          MAX_UNACKED = 255;
  localparam int          MAX_CREDITS = 255;
  localparam int          TAGS = 256;
  localparam int          HELD_WRITE_CYCLES = 1000000;   // a write completion held until the test releases it
  localparam int          MAX_REPORTED_ERRORS = 25;
  localparam int          COUNTER_LIMIT = 16'hffff;

  // bench time bounds that the specification leaves open
  localparam int          REPLAY_START_CYCLES = 24;   // replay request to its first flit
  localparam int          REPLAY_GROUP_CYCLES = 2;    // a new group may still start this late after a replay request
  localparam int          FATAL_STOP_CYCLES = 8;      // uncorrectable replay error to the last flit sent
  localparam int          OVERLAP_WRITE_CYCLES = 8;   // host port to header flit of a write behind a read of its line
  localparam int          GROUP_START_CYCLES = 20;    // last credit that a waiting group needs to its header flit

  // region classes, from bits 21:18 of the region
  localparam logic [3:0]  CLASS_UNMAPPED = 4'hf;
  localparam logic [3:0]  CLASS_READ_ONLY = 4'he;
  localparam logic [3:0]  CLASS_POISONED = 4'hd;

  // CLOCKS
  logic clk_link;
  logic clk_mesh;
  logic clk_ring;
  real  link_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", link_period_ns))
      link_period_ns = 1.0;
    clk_link = 1'b0;
    forever #(link_period_ns / 2.0) clk_link = ~clk_link;
  end

  // 833 ps, started off the link edges
  initial begin
    clk_mesh = 1'b0;
    #0.3;
    forever begin
      #0.417 clk_mesh = 1'b1;
      #0.416 clk_mesh = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #1.1;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // DESIGN
  logic         rst_link_n;
  logic         rst_mesh_n;
  logic         rst_ring_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [95:0]  host_req_hdr;
  logic [511:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [31:0]  host_rsp_hdr;
  logic [511:0] host_rsp_data;
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [21:0]  walk_req_region;
  logic         walk_rsp_valid;
  logic [21:0]  walk_rsp_region;
  logic [47:0]  walk_rsp_entry;
  logic         link_tx_valid;
  logic         link_tx_kind;
  logic [7:0]   link_tx_seq;
  logic [511:0] link_tx_flit;
  logic         link_tx_credit;
  logic         link_ack_valid;
  logic [7:0]   link_ack_seq;
  logic         link_replay_valid;
  logic [7:0]   link_replay_seq;
  logic         link_rx_valid;
  logic         link_rx_kind;
  logic [7:0]   link_rx_tag;
  logic [1:0]   link_rx_status;
  logic [511:0] link_rx_flit;
  logic         link_rx_credit;
  logic         mesh_in_valid;
  logic [575:0] mesh_in_data;
  logic         mesh_out_valid;
  logic [575:0] mesh_out_data;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  frq dut (
    .clk_link          (clk_link),
    .clk_mesh          (clk_mesh),
    .clk_ring          (clk_ring),
    .rst_link_n        (rst_link_n),
    .rst_mesh_n        (rst_mesh_n),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_hdr      (host_req_hdr),
    .host_req_data     (host_req_data),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_hdr      (host_rsp_hdr),
    .host_rsp_data     (host_rsp_data),
    .walk_req_valid    (walk_req_valid),
    .walk_req_ready    (walk_req_ready),
    .walk_req_region   (walk_req_region),
    .walk_rsp_valid    (walk_rsp_valid),
    .walk_rsp_region   (walk_rsp_region),
    .walk_rsp_entry    (walk_rsp_entry),
    .link_tx_valid     (link_tx_valid),
    .link_tx_kind      (link_tx_kind),
    .link_tx_seq       (link_tx_seq),
    .link_tx_flit      (link_tx_flit),
    .link_tx_credit    (link_tx_credit),
    .link_ack_valid    (link_ack_valid),
    .link_ack_seq      (link_ack_seq),
    .link_replay_valid (link_replay_valid),
    .link_replay_seq   (link_replay_seq),
    .link_rx_valid     (link_rx_valid),
    .link_rx_kind      (link_rx_kind),
    .link_rx_tag       (link_rx_tag),
    .link_rx_status    (link_rx_status),
    .link_rx_flit      (link_rx_flit),
    .link_rx_credit    (link_rx_credit),
    .mesh_in_valid     (mesh_in_valid),
    .mesh_in_data      (mesh_in_data),
    .mesh_out_valid    (mesh_out_valid),
    .mesh_out_data     (mesh_out_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // RANDOM NUMBERS
  // The bench never calls $urandom, which gate-level runs reseed. Each domain
  // draws from a separate xorshift state instead.
  logic [63:0] random_link;
  logic [63:0] random_mesh;
  logic [63:0] random_ring;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] draw();
    random_link = xorshift(random_link);
    return random_link;
  endfunction

  function automatic int draw_below(int limit);
    logic [63:0] value;
    value = draw();
    return int'(value[47:16] % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return draw_below(100) < percent;
  endfunction

  function automatic logic [511:0] draw_line();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = draw();
    return value;
  endfunction

  // REPORTING
  string test_name;
  int    error_count;
  int    cycle;
  int    watchdog_cycles;
  logic  run_finished;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count == MAX_REPORTED_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // TRANSLATION TABLE
  // The table walker's answers are a fixed function of the region. The
  // region's top four bits pick unmapped, read-only and poisoned regions.
  function automatic logic [11:0] region_cid(logic [21:0] region);
    return region[11:0] ^ region[21:10] ^ 12'h5a3;
  endfunction

  function automatic logic [33:0] region_base(logic [21:0] region);
    return {region, region_cid(region) ^ 12'hc3c};
  endfunction

  function automatic logic region_mapped(logic [21:0] region);
    return region[21:18] != CLASS_UNMAPPED;
  endfunction

  function automatic logic region_writable(logic [21:0] region);
    return region[21:18] != CLASS_READ_ONLY;
  endfunction

  function automatic logic line_poisoned(logic [57:0] fabric_line);
    return fabric_line[57:54] == CLASS_POISONED;
  endfunction

  function automatic logic [47:0] walk_entry(logic [21:0] region);
    logic [47:0] entry;
    entry = {1'b1, region_writable(region), region_cid(region), region_base(region)};
    if (!region_mapped(region))
      entry = {1'b0, 47'(draw())};
    return entry;
  endfunction

  function automatic logic [57:0] fabric_line_of(logic [51:0] address);
    return {region_base(address[51:30]), address[29:6]};
  endfunction

  function automatic logic [23:0] window_key(logic [51:0] address);
    logic [45:0] line;
    line = address[51:6];
    return line[23:0] ^ {2'b00, line[45:24]};
  endfunction

  // FABRIC MEMORY
  logic [511:0] fabric_memory[logic [57:0]];

  function automatic logic [511:0] memory_read(logic [57:0] fabric_line);
    logic [511:0] value;
    if (fabric_memory.exists(fabric_line))
      return fabric_memory[fabric_line];
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = {fabric_line[57:0], 6'(i)} ^ 64'h9e37_79b9_7f4a_7c15;
    return value;
  endfunction

  // RESET MODELS
  // Each reset port passes through two synchronizer flops in its domain, and
  // the models count the same two edges.
  logic link_reset_hold;
  logic link_sync1;
  logic link_sync2;
  logic link_reset_applied;
  logic link_in_reset;
  logic link_was_in_reset;
  logic link_first_cycle;
  int   link_open_cycles;
  int   link_release_cycle;
  int   link_port_rise_cycle;
  int   link_epoch;
  logic judge_link;

  // HOST MODEL
  typedef struct packed {
    logic [95:0]  hdr;
    logic [511:0] data;
  } host_request_t;

  typedef struct packed {
    host_request_t request;
    logic [31:0]   accept_cycle;
    logic          to_link;
    logic          completed;
    logic [1:0]    status;
    logic [511:0]  response_data;
  } record_t;

  host_request_t host_queue[$];
  host_request_t host_current;
  logic          host_presenting;
  record_t       records[logic [15:0]];
  logic [15:0]   issue_order[$];
  logic [15:0]   completion_order[$];
  int            pending_region[logic [21:0]];
  logic [15:0]   next_host_id;
  int            host_valid_percent;
  int            host_rsp_ready_percent;
  int            host_gap;
  int            host_gap_left;
  int            host_withdraw_percent;
  int            accept_count;
  int            response_count;
  logic          host_ready_seen;
  int            ready_low_run;
  int            longest_ready_low_run;
  int            ready_rise_after_reset;
  logic          rsp_waiting;
  logic [31:0]   rsp_held_hdr;
  logic [511:0]  rsp_held_data;
  logic          capture_enable;
  logic [511:0]  captured_data[logic [15:0]];
  int            header_cycle_of[logic [15:0]];
  int            completion_cycle_of[logic [15:0]];

  // request stream: 0 off, 1 read read write, 2 reads, 3 mixed collisions
  int            stream_mode;
  int            stream_step;
  logic [21:0]   stream_regions[$];
  logic [51:0]   stream_lines[$];

  // WALKER MODEL
  typedef struct packed {
    logic [21:0] region;
    logic [47:0] entry;
    logic [31:0] due;
    logic [31:0] epoch;
    logic        live;
  } walk_answer_t;

  walk_answer_t walk_answers[$];
  walk_answer_t walk_injections[$];
  int           walk_delay_min;
  int           walk_delay_max;
  int           walk_ready_percent;
  int           walk_count;
  int           walk_count_region[logic [21:0]];
  logic         walk_waiting;
  logic [21:0]  walk_waiting_region;
  logic         walk_pending;
  logic         parity_inject_pending;

  // TRANSLATION REFERENCE
  // Requests are translated in acceptance order. A sequential copy of the two
  // ways and their LRU bits therefore predicts every walk.
  logic         cache_valid[2][256];
  logic [21:0]  cache_region[2][256];
  logic         cache_parity_bad[2][256];
  logic         cache_lru[256];
  logic [21:0]  expected_walks[$];
  logic         flush_armed;
  int           last_ready_low_run;

  // LINK TRANSMIT CHECK
  logic [7:0]   tx_next_seq;
  logic [7:0]   tx_oldest;
  int           tx_unacked;
  int           tx_credits;
  logic [511:0] tx_store_flit[256];
  logic         tx_store_kind[256];
  logic [15:0]  tx_data_expect[$];
  logic         replay_active;
  logic [7:0]   replay_next;
  logic         replay_started;
  int           replay_deadline;
  logic         replay_tail_valid;
  logic [7:0]   replay_tail_next;
  int           replay_tail_left;
  int           replay_request_cycle;
  logic         tag_busy[TAGS];
  logic [15:0]  tag_owner[TAGS];
  int           tags_busy;
  int           max_tags_busy;
  int           key_writes[logic [23:0]];
  int           writes_outstanding;
  int           max_writes_outstanding;
  int           flits_sent;
  int           flits_replayed;
  logic         latency_enable;
  int           latency_max;
  int           latency_last;
  logic         ecc_single_pending;
  logic         ecc_single_valid;
  logic [7:0]   ecc_single_seq;
  logic         ecc_double_pending;
  logic         ecc_double_valid;
  logic [7:0]   ecc_double_seq;
  logic         tx_fatal_armed;
  logic         tx_fatal;
  int           tx_fatal_deadline;

  // LINK LAYER
  logic [7:0]   link_expect_seq;
  logic         link_discard;
  logic         link_replay_pending;
  int           link_replay_cycle;
  logic [7:0]   link_replay_from;
  int           link_replay_delay;
  int           link_error_percent;
  logic         link_corrupt_armed;
  logic [7:0]   link_corrupt_seq;
  logic [7:0]   link_last_good;
  logic         link_good_unacked;
  logic         link_ack_enable;
  int           link_ack_interval;
  int           link_initial_credits;
  int           link_initial_owed;
  logic         credit_drip;
  int           link_return_owed;
  logic         link_return_enable;
  logic         inject_ack_valid;
  logic [7:0]   inject_ack_seq;
  logic         inject_replay_valid;
  logic [7:0]   inject_replay_seq;
  logic         inject_rx_in_reset;
  logic         inject_first_cycle;

  // FABRIC
  typedef struct packed {
    logic [7:0]   tag;
    logic         write;
    logic         via_header;
    logic         via_data;
    logic         stray;
    logic [57:0]  line;
    logic [511:0] data;
    logic [31:0]  due;
  } fabric_entry_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [57:0] line;
    logic [31:0] accept_cycle;
  } fabric_write_t;

  fabric_entry_t fabric_pending[$];
  fabric_write_t fabric_wait_data[$];
  int            fabric_delay_read;
  int            fabric_delay_write;
  int            fabric_jitter;
  int            fabric_pack_wait;
  int            fabric_pack_idle_wait;
  int            fabric_error_header_percent;
  int            fabric_write_data_percent;
  int            fabric_read_header_percent;
  logic          fabric_header_plan[$];   // completion kind of the next reads, 1 for a header slot
  int            rx_credits;
  int            rx_empty_headers_left;   // header flits without a valid slot, one after each read data flit
  logic          rx_empty_header_next;
  int            full_completion_flits;
  int            stray_flood_left;
  int            replay_flood_left;

  // REGISTER EXPECTATIONS
  int exp_parity_errors;
  int exp_ecc_corrected;
  int exp_stray;
  int exp_replays;
  int exp_access_errors;

  // HOST FUNCTIONS
  function automatic logic [15:0] request_id(host_request_t request);
    return request.hdr[79:64];
  endfunction

  function automatic logic [51:0] request_addr(host_request_t request);
    return request.hdr[51:0];
  endfunction

  function automatic logic request_write(host_request_t request);
    return request.hdr[52];
  endfunction

  function automatic logic [51:0] make_addr(logic [21:0] region, logic [23:0] offset);
    return {region, offset, 6'(draw())};
  endfunction

  // Ignored header bits and read data carry noise, which the design must not use
  function automatic logic [15:0] send(logic [51:0] address, logic write);
    host_request_t request;
    logic [63:0]   noise;
    noise = draw();
    request.hdr = {noise[15:0], next_host_id, noise[26:16], write, address};
    request.data = draw_line();
    host_queue.push_back(request);
    next_host_id++;
    return request_id(request);
  endfunction

  function automatic void send_quiet(logic [51:0] address, logic write);
    logic [15:0] ignored;
    ignored = send(address, write);
  endfunction

  function automatic void stream_generate();
    logic [51:0] address;
    logic        write;
    logic [21:0] region;
    int          pick;
    region = stream_regions[draw_below(stream_regions.size())];
    address = make_addr(region, 24'(draw()));
    write = 1'b0;
    if (stream_mode == 1)
      write = stream_step % 3 == 2;
    if (stream_mode == 3) begin
      write = chance(50);
      pick = draw_below(100);
      if (pick < 60 && stream_lines.size() > 0)
        address = stream_lines[draw_below(stream_lines.size())];
      else if (pick < 70 && stream_lines.size() > 0)
        address = alias_of(stream_lines[draw_below(stream_lines.size())], region);
    end
    stream_step++;
    send_quiet(address, write);
  endfunction

  // A line of another region whose window key equals the given line's
  function automatic logic [51:0] alias_of(logic [51:0] address, logic [21:0] region);
    logic [23:0] offset;
    if (region == address[51:30])
      region = region ^ 22'h000100;
    offset = address[29:6] ^ {2'b00, address[51:30]} ^ {2'b00, region};
    return {region, offset, address[5:0]};
  endfunction

  function automatic void host_drive();
    host_request_t other;
    if (host_presenting && !host_req_ready && chance(host_withdraw_percent)) begin
      host_presenting = 1'b0;
      if (host_queue.size() > 0) begin
        other = host_queue.pop_front();
        host_queue.push_front(host_current);
        host_queue.push_front(other);
      end else begin
        host_queue.push_front(host_current);
      end
    end
    if (!host_presenting && host_gap_left > 0)
      host_gap_left--;
    else if (!host_presenting) begin
      if (host_queue.size() == 0 && stream_mode != 0)
        stream_generate();
      if (host_queue.size() > 0 && chance(host_valid_percent)) begin
        host_current = host_queue.pop_front();
        host_presenting = 1'b1;
      end
    end
    host_req_valid = host_presenting;
    host_req_hdr = host_current.hdr;
    host_req_data = host_current.data;
    host_rsp_ready = chance(host_rsp_ready_percent);
  endfunction

  function automatic void host_accept();
    record_t     record;
    logic [51:0] address;
    logic [21:0] region;
    address = request_addr(host_current);
    region = address[51:30];
    if (flush_armed && last_ready_low_run >= SWEEP_CYCLES) begin
      flush_armed = 1'b0;
      cache_clear();
    end
    cache_reference(region);
    record = '0;
    record.request = host_current;
    record.accept_cycle = cycle;
    record.to_link = 1'b1;
    if (!region_mapped(region)) begin
      record.to_link = 1'b0;
      record.completed = 1'b1;
      record.status = 2'd2;
      exp_access_errors++;
    end else if (request_write(host_current) && !region_writable(region)) begin
      record.to_link = 1'b0;
      record.completed = 1'b1;
      record.status = 2'd3;
      exp_access_errors++;
    end
    if (records.exists(request_id(host_current)))
      fail($sformatf("bench reused host ID %h", request_id(host_current)));
    records[request_id(host_current)] = record;
    if (record.to_link)
      issue_order.push_back(request_id(host_current));
    if (!pending_region.exists(region))
      pending_region[region] = 0;
    pending_region[region]++;
    accept_count++;
    host_presenting = 1'b0;
    host_gap_left = host_gap;
  endfunction

  function automatic void host_observe();
    if (host_req_ready) begin
      if (ready_low_run > 0)
        last_ready_low_run = ready_low_run;
      ready_low_run = 0;
      if (!host_ready_seen && link_release_cycle >= 0) begin
        ready_rise_after_reset = cycle - link_release_cycle;
        if (judge_link && ready_rise_after_reset < SWEEP_CYCLES)
          fail($sformatf("host_req_ready rose %0d cycles after the link reset, before the %0d-set sweep could end",
                         ready_rise_after_reset, SWEEP_CYCLES));
        if (judge_link && cycle - link_port_rise_cycle > 300)
          fail($sformatf("host_req_ready rose %0d cycles after rst_link_n, more than 300", cycle - link_port_rise_cycle));
      end
      host_ready_seen = 1'b1;
    end else begin
      ready_low_run++;
      if (ready_low_run > longest_ready_low_run)
        longest_ready_low_run = ready_low_run;
    end
    if (host_req_valid && host_req_ready)
      host_accept();
  endfunction

  function automatic void check_response();
    logic [15:0] id;
    record_t     record;
    logic [21:0] region;
    id = host_rsp_hdr[15:0];
    response_count++;
    if (!records.exists(id)) begin
      fail($sformatf("host response for host ID %h, which has no open request", id));
      return;
    end
    record = records[id];
    region = request_addr(record.request) >> 30;
    if (!record.completed)
      fail($sformatf("host response for host ID %h before its completion reached link_rx", id));
    if (host_rsp_hdr[16] != request_write(record.request))
      fail($sformatf("host response for host ID %h has write bit %b", id, host_rsp_hdr[16]));
    if (host_rsp_hdr[18:17] != record.status)
      fail($sformatf("host response for host ID %h has status %0d, expected %0d", id, host_rsp_hdr[18:17], record.status));
    if (host_rsp_hdr[31:19] != 13'd0)
      fail($sformatf("host response for host ID %h has nonzero bits 31:19", id));
    if (host_rsp_data != record.response_data)
      fail($sformatf("host response data for host ID %h (%s, status %0d) differs from the fabric's",
                     id, request_write(record.request) ? "write" : "read", record.status));
    if (!record.to_link)
      pending_region[region]--;
    else if (completion_order.size() > 0 && completion_order[0] != id)
      fail($sformatf("host response for host ID %h left before that of host ID %h, whose completion came first",
                     id, completion_order[0]));
    else if (completion_order.size() > 0)
      void'(completion_order.pop_front());
    if (capture_enable) begin
      captured_data[id] = host_rsp_data;
    end
    records.delete(id);
  endfunction

  function automatic void response_observe();
    if (host_rsp_valid) begin
      if (rsp_waiting && (host_rsp_hdr != rsp_held_hdr || host_rsp_data != rsp_held_data))
        fail("host response changed while host_rsp_ready was low");
      if (host_rsp_ready) begin
        check_response();
        rsp_waiting = 1'b0;
      end else begin
        rsp_waiting = 1'b1;
        rsp_held_hdr = host_rsp_hdr;
        rsp_held_data = host_rsp_data;
      end
    end else if (rsp_waiting) begin
      fail("host_rsp_valid fell before host_rsp_ready");
      rsp_waiting = 1'b0;
    end
  endfunction

  // WALKER FUNCTIONS
  function automatic void cache_clear();
    for (int w = 0; w < 2; w++) begin
      for (int set = 0; set < 256; set++) begin
        cache_valid[w][set] = 1'b0;
        cache_region[w][set] = '0;
        cache_parity_bad[w][set] = 1'b0;
      end
    end
    for (int set = 0; set < 256; set++)
      cache_lru[set] = 1'b0;
  endfunction

  function automatic void cache_reference(logic [21:0] region);
    logic [7:0] set;
    int         hit_way;
    logic       parity_miss;
    int         fill_way;
    set = region[7:0];
    hit_way = -1;
    parity_miss = 1'b0;
    for (int w = 1; w >= 0; w--) begin
      if (cache_valid[w][set] && cache_region[w][set] == region) begin
        if (cache_parity_bad[w][set])
          parity_miss = 1'b1;
        else
          hit_way = w;
      end
    end
    if (hit_way >= 0) begin
      cache_lru[set] = hit_way == 0;
      return;
    end
    expected_walks.push_back(region);
    if (parity_miss)
      exp_parity_errors++;
    if (!region_mapped(region))
      return;
    fill_way = int'(cache_lru[set]);
    cache_valid[fill_way][set] = 1'b1;
    cache_region[fill_way][set] = region;
    cache_parity_bad[fill_way][set] = parity_inject_pending;
    parity_inject_pending = 1'b0;
    cache_lru[set] = fill_way == 0;
  endfunction

  function automatic void walker_drive();
    walk_answer_t answer;
    walk_req_ready = chance(walk_ready_percent);
    walk_rsp_valid = 1'b0;
    walk_rsp_region = 22'(draw());
    walk_rsp_entry = 48'(draw());
    if (walk_injections.size() > 0 && walk_injections[0].due <= 32'(cycle)) begin
      answer = walk_injections.pop_front();
      walk_rsp_valid = 1'b1;
      walk_rsp_region = answer.region;
      walk_rsp_entry = answer.entry;
    end else if (walk_answers.size() > 0 && walk_answers[0].due <= 32'(cycle)) begin
      answer = walk_answers.pop_front();
      walk_rsp_valid = 1'b1;
      walk_rsp_region = answer.region;
      walk_rsp_entry = answer.entry;
      if (answer.live && answer.epoch == 32'(link_epoch))
        walk_pending = 1'b0;
    end
  endfunction

  function automatic void walk_accept(logic [21:0] region);
    walk_answer_t answer;
    int           delay;
    walk_count++;
    if (!walk_count_region.exists(region))
      walk_count_region[region] = 0;
    walk_count_region[region]++;
    if (!pending_region.exists(region) || pending_region[region] <= 0)
      fail($sformatf("walk for region %h, which no waiting request uses", region));
    if (walk_pending)
      fail($sformatf("walk for region %h while another walk was pending", region));
    walk_pending = 1'b1;
    if (expected_walks.size() == 0)
      fail($sformatf("walk for region %h, which the translation cache holds", region));
    else if (expected_walks[0] != region)
      fail($sformatf("walk for region %h, expected a walk for region %h first", region, expected_walks[0]));
    else
      void'(expected_walks.pop_front());
    delay = walk_delay_min + draw_below(walk_delay_max - walk_delay_min + 1);
    answer.region = region;
    answer.entry = walk_entry(region);
    answer.due = 32'(cycle + delay);
    answer.epoch = 32'(link_epoch);
    answer.live = 1'b1;
    walk_answers.push_back(answer);
  endfunction

  function automatic void walker_observe();
    if (walk_req_valid) begin
      if (walk_waiting && walk_req_region != walk_waiting_region)
        fail("walk_req_region changed before walk_req_ready");
      if (walk_req_ready) begin
        walk_accept(walk_req_region);
        walk_waiting = 1'b0;
      end else begin
        walk_waiting = 1'b1;
        walk_waiting_region = walk_req_region;
      end
    end else if (walk_waiting) begin
      fail("walk_req_valid fell before walk_req_ready");
      walk_waiting = 1'b0;
    end
  endfunction

  // TRANSMIT CHECK FUNCTIONS
  function automatic void check_header_flit(logic [511:0] flit);
    logic [127:0] slot;
    logic         seen_empty;
    int           slots;
    logic [15:0]  id;
    record_t      record;
    logic [51:0]  address;
    logic [7:0]   tag;
    logic [23:0]  key;
    int           latency;
    if (tx_data_expect.size() != 0) begin
      fail($sformatf("header flit sent while %0d data flits of the previous header were still due", tx_data_expect.size()));
      tx_data_expect.delete();
    end
    seen_empty = 1'b0;
    slots = 0;
    for (int i = 0; i < 4; i++) begin
      slot = flit[128*i +: 128];
      if (!slot[0]) begin
        if (slot != 128'd0)
          fail($sformatf("unused header slot %0d is not zero", i));
        seen_empty = 1'b1;
        continue;
      end
      if (seen_empty)
        fail($sformatf("header slot %0d used after an empty slot", i));
      if (slot[127:80] != 48'd0)
        fail($sformatf("header slot %0d has nonzero bits 127:80", i));
      slots++;
      if (issue_order.size() == 0) begin
        fail("header slot sent with no accepted request left to issue");
        continue;
      end
      id = issue_order.pop_front();
      record = records[id];
      address = request_addr(record.request);
      if (slot[1] != request_write(record.request))
        fail($sformatf("header for host ID %h has write bit %b", id, slot[1]));
      if (slot[21:10] != region_cid(address[51:30]))
        fail($sformatf("header for host ID %h has component ID %h, expected %h (region %h)",
                       id, slot[21:10], region_cid(address[51:30]), address[51:30]));
      if (slot[79:22] != fabric_line_of(address))
        fail($sformatf("header for host ID %h has fabric line %h, expected %h", id, slot[79:22], fabric_line_of(address)));
      tag = slot[9:2];
      if (tag_busy[tag])
        fail($sformatf("tag %0d sent for host ID %h while still held by host ID %h", tag, id, tag_owner[tag]));
      else
        tags_busy++;
      tag_busy[tag] = 1'b1;
      tag_owner[tag] = id;
      if (tags_busy > max_tags_busy)
        max_tags_busy = tags_busy;
      key = window_key(address);
      if (key_writes.exists(key) && key_writes[key] > 0)
        fail($sformatf("request of host ID %h sent while a write with window key %h was outstanding", id, key));
      if (request_write(record.request)) begin
        if (!key_writes.exists(key))
          key_writes[key] = 0;
        key_writes[key]++;
        writes_outstanding++;
        if (writes_outstanding > max_writes_outstanding)
          max_writes_outstanding = writes_outstanding;
        tx_data_expect.push_back(id);
      end
      latency = cycle - int'(record.accept_cycle);
      latency_last = latency;
      if (latency_enable && latency > latency_max)
        latency_max = latency;
      header_cycle_of[id] = cycle;
      pending_region[address[51:30]]--;
    end
    if (slots == 0)
      fail("header flit without a valid slot");
  endfunction

  function automatic void check_data_flit(logic [511:0] flit);
    logic [15:0] id;
    if (tx_data_expect.size() == 0) begin
      fail("data flit sent with no write header before it");
      return;
    end
    id = tx_data_expect.pop_front();
    if (flit != records[id].request.data)
      fail($sformatf("data flit for host ID %h differs from the host's write data", id));
  endfunction

  function automatic void check_replayed(logic [7:0] seq);
    if (link_tx_kind != tx_store_kind[seq] || link_tx_flit != tx_store_flit[seq])
      fail($sformatf("replayed flit %0d differs from its first transmission", seq));
    if (ecc_double_valid && seq == ecc_double_seq)
      fail($sformatf("flit %0d was replayed although its buffered copy had an uncorrectable error", seq));
    if (ecc_single_valid && seq == ecc_single_seq)
      exp_ecc_corrected++;
    flits_replayed++;
  endfunction

  function automatic int write_slots(logic [511:0] flit);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++)
      if (flit[128*i] && flit[128*i + 1])
        count++;
    return count;
  endfunction

  function automatic void new_flit();
    logic [7:0] seq;
    int         group;
    seq = link_tx_seq;
    if (!link_tx_kind) begin
      group = 1 + write_slots(link_tx_flit);
      if (tx_credits < group)
        fail($sformatf("group of %0d flits started at flit %0d with %0d transmit credits", group, seq, tx_credits));
      if (credit_drip && tx_credits > group)
        fail($sformatf("group of %0d flits at flit %0d waited until %0d credits had come", group, seq, tx_credits));
      if (tx_unacked + group > MAX_UNACKED)
        fail($sformatf("group of %0d flits started at flit %0d with %0d flits unacknowledged", group, seq, tx_unacked));
      if (replay_active && cycle > replay_request_cycle + REPLAY_GROUP_CYCLES)
        fail($sformatf("new group started at flit %0d after a replay request", seq));
    end
    if (tx_credits <= 0)
      fail($sformatf("flit %0d sent without a transmit credit", seq));
    else
      tx_credits--;
    if (tx_unacked >= MAX_UNACKED)
      fail($sformatf("flit %0d sent with %0d flits unacknowledged", seq, tx_unacked));
    tx_store_flit[seq] = link_tx_flit;
    tx_store_kind[seq] = link_tx_kind;
    tx_unacked++;
    tx_next_seq++;
    flits_sent++;
    if (ecc_single_pending) begin
      ecc_single_pending = 1'b0;
      ecc_single_valid = 1'b1;
      ecc_single_seq = seq;
    end
    if (ecc_double_pending) begin
      ecc_double_pending = 1'b0;
      ecc_double_valid = 1'b1;
      ecc_double_seq = seq;
    end
    if (link_tx_kind)
      check_data_flit(link_tx_flit);
    else
      check_header_flit(link_tx_flit);
  endfunction

  function automatic void transmit_observe();
    logic [7:0] seq;
    if (replay_active && !replay_started && cycle > replay_deadline) begin
      fail($sformatf("replay from flit %0d did not start within %0d cycles", replay_next, REPLAY_START_CYCLES));
      replay_active = 1'b0;
    end
    if (tx_data_expect.size() > 0 && !(link_tx_valid && link_tx_kind && link_tx_seq == tx_next_seq)) begin
      fail($sformatf("group not sent on consecutive cycles, %0d data flits still due", tx_data_expect.size()));
      tx_data_expect.delete();
    end
    if (!link_tx_valid)
      return;
    seq = link_tx_seq;
    if (tx_fatal && cycle > tx_fatal_deadline)
      fail($sformatf("flit %0d sent after an uncorrectable replay-buffer error", seq));
    if (replay_active && seq == replay_next) begin
      check_replayed(seq);
      replay_started = 1'b1;
      replay_tail_valid = 1'b0;
      replay_next++;
      if (replay_next == tx_next_seq)
        replay_active = 1'b0;
    end else if (replay_active && !replay_started && replay_tail_valid && seq == replay_tail_next && replay_tail_left > 0) begin
      check_replayed(seq);
      replay_tail_next++;
      replay_tail_left--;
      if (replay_tail_next == tx_next_seq)
        replay_tail_valid = 1'b0;
    end else if (seq == tx_next_seq && !(replay_active && replay_started)) begin
      new_flit();
    end else begin
      fail($sformatf("flit with sequence number %0d, expected %0d%s", seq,
                     replay_active ? replay_next : tx_next_seq, replay_active ? " (replay)" : ""));
      return;
    end
    link_layer_receive(seq, link_tx_kind, link_tx_flit);
  endfunction

  function automatic int window_offset(logic [7:0] seq);
    logic [7:0] offset;
    offset = seq - tx_oldest;
    return int'(offset);
  endfunction

  function automatic void acknowledge_observe();
    int   ack_offset;
    int   replay_offset;
    logic ack_inside;
    logic replay_inside;
    ack_offset = window_offset(link_ack_seq);
    replay_offset = window_offset(link_replay_seq);
    ack_inside = link_ack_valid && ack_offset < tx_unacked;
    replay_inside = link_replay_valid && replay_offset < tx_unacked;
    if (ack_inside) begin
      if (ecc_single_valid && window_offset(ecc_single_seq) <= ack_offset && !replay_inside)
        ecc_single_valid = 1'b0;
      if (ecc_double_valid && window_offset(ecc_double_seq) <= ack_offset && !replay_inside)
        ecc_double_valid = 1'b0;
      tx_oldest = link_ack_seq + 8'd1;
      tx_unacked = tx_unacked - ack_offset - 1;
    end
    if (replay_inside) begin
      exp_replays++;
      if (tx_fatal_armed) begin
        tx_fatal_armed = 1'b0;
        tx_fatal = 1'b1;
        tx_fatal_deadline = cycle + FATAL_STOP_CYCLES;
        replay_active = 1'b0;
      end else begin
        replay_tail_valid = replay_active && replay_started && replay_next != tx_next_seq;
        replay_tail_next = replay_next;
        replay_tail_left = 2;
        replay_active = 1'b1;
        replay_next = link_replay_seq;
        replay_started = 1'b0;
        replay_deadline = cycle + REPLAY_START_CYCLES;
        replay_request_cycle = cycle;
      end
    end
  endfunction

  // LINK LAYER FUNCTIONS
  // The receiving link layer takes flits in sequence order. A flit it treats
  // as damaged is dropped with every flit after it, and a replay is asked
  // for a few cycles later.
  function automatic void link_layer_receive(logic [7:0] seq, logic kind, logic [511:0] flit);
    logic damaged;
    if (seq != link_expect_seq)
      return;
    damaged = 1'b0;
    if (link_corrupt_armed && seq == link_corrupt_seq) begin
      link_corrupt_armed = 1'b0;
      damaged = 1'b1;
    end else if (!link_discard && link_error_percent > 0 && chance(link_error_percent)) begin
      damaged = 1'b1;
    end
    if (damaged) begin
      link_discard = 1'b1;
      link_replay_pending = 1'b1;
      link_replay_cycle = cycle + link_replay_delay;
      link_replay_from = seq;
      return;
    end
    link_discard = 1'b0;
    link_expect_seq++;
    link_last_good = seq;
    link_good_unacked = 1'b1;
    link_return_owed++;
    fabric_accept(kind, flit);
  endfunction

  function automatic int fabric_delay(logic write);
    int delay;
    delay = write ? fabric_delay_write : fabric_delay_read;
    if (fabric_jitter > 0)
      delay = delay + draw_below(fabric_jitter + 1);
    return delay;
  endfunction

  function automatic void fabric_accept(logic kind, logic [511:0] flit);
    logic [127:0]  slot;
    fabric_entry_t entry;
    fabric_write_t waiting;
    if (kind == 1'b0) begin
      for (int i = 0; i < 4; i++) begin
        slot = flit[128*i +: 128];
        if (!slot[0])
          continue;
        if (slot[1]) begin
          waiting.tag = slot[9:2];
          waiting.line = slot[79:22];
          waiting.accept_cycle = 32'(cycle);
          fabric_wait_data.push_back(waiting);
        end else begin
          entry = '0;
          entry.tag = slot[9:2];
          entry.line = slot[79:22];
          if (fabric_header_plan.size() > 0)
            entry.via_header = fabric_header_plan.pop_front();
          else if (line_poisoned(slot[79:22]))
            entry.via_header = chance(fabric_error_header_percent);
          else
            entry.via_header = fabric_read_header_percent > 0 && chance(fabric_read_header_percent);
          entry.due = 32'(cycle + fabric_delay(1'b0));
          fabric_pending.push_back(entry);
        end
      end
    end else if (fabric_wait_data.size() > 0) begin
      waiting = fabric_wait_data.pop_front();
      entry = '0;
      entry.tag = waiting.tag;
      entry.write = 1'b1;
      entry.via_data = chance(fabric_write_data_percent);
      entry.line = waiting.line;
      entry.data = flit;
      entry.due = waiting.accept_cycle + 32'(fabric_delay(1'b1));
      fabric_pending.push_back(entry);
    end
  endfunction

  function automatic void deliver(logic [7:0] tag, logic write, logic [1:0] status, logic [511:0] data);
    logic [15:0] id;
    record_t     record;
    if (!tag_busy[tag]) begin
      fail($sformatf("bench delivered a completion for tag %0d, which it does not hold", tag));
      return;
    end
    id = tag_owner[tag];
    tag_busy[tag] = 1'b0;
    tags_busy--;
    if (!records.exists(id))
      return;
    record = records[id];
    completion_cycle_of[id] = cycle;
    record.completed = 1'b1;
    record.status = status;
    record.response_data = (!write && status == 2'd0) ? data : 512'd0;
    records[id] = record;
    completion_order.push_back(id);
    if (write) begin
      key_writes[window_key(request_addr(record.request))]--;
      writes_outstanding--;
    end
  endfunction

  // The fabric performs an access when it sends the completion
  function automatic void fabric_complete(fabric_entry_t entry, output logic [1:0] status, output logic [511:0] data);
    status = line_poisoned(entry.line) ? 2'd1 : 2'd0;
    data = draw_line();
    if (entry.write) begin
      if (status == 2'd0 && !entry.stray)
        fabric_memory[entry.line] = entry.data;
    end else if (status == 2'd0) begin
      data = memory_read(entry.line);
    end
    if (entry.stray) begin
      exp_stray++;
      return;
    end
    deliver(entry.tag, entry.write, status, header_kind(entry) ? 512'd0 : data);
  endfunction

  function automatic logic [7:0] free_tag();
    logic [7:0] tag;
    tag = 8'(draw());
    while (tag_busy[tag])
      tag++;
    return tag;
  endfunction

  function automatic logic header_kind(fabric_entry_t entry);
    return (entry.write && !entry.via_data) || entry.via_header;
  endfunction

  function automatic void fabric_drive();
    int            best_read;
    int            best_header;
    int            header_count;
    logic          send_header;
    int            pick;
    logic [127:0]  slot;
    logic [1:0]    status;
    logic [511:0]  data;
    fabric_entry_t entry;
    link_rx_valid = 1'b0;
    link_rx_kind = 1'(draw());
    link_rx_tag = 8'(draw());
    link_rx_status = 2'(draw());
    if (inject_rx_in_reset && link_in_reset && link_reset_applied) begin
      inject_rx_in_reset = 1'b0;
      link_rx_valid = 1'b1;
      link_rx_kind = 1'b1;
      link_rx_status = 2'd0;
      link_rx_flit = draw_line();
      return;
    end
    if (link_in_reset || rx_credits <= 0)
      return;
    if (rx_empty_header_next) begin
      rx_empty_header_next = 1'b0;
      link_rx_valid = 1'b1;
      link_rx_kind = 1'b0;
      link_rx_flit = draw_line();
      for (int s = 0; s < 4; s++)
        link_rx_flit[128*s] = 1'b0;
      rx_credits--;
      return;
    end
    best_read = -1;
    best_header = -1;
    header_count = 0;
    for (int i = 0; i < fabric_pending.size(); i++) begin
      if (fabric_pending[i].due > 32'(cycle))
        continue;
      if (header_kind(fabric_pending[i])) begin
        header_count++;
        if (best_header < 0 || fabric_pending[i].due < fabric_pending[best_header].due)
          best_header = i;
      end else if (best_read < 0 || fabric_pending[i].due < fabric_pending[best_read].due) begin
        best_read = i;
      end
    end
    send_header = 1'b0;
    if (best_header >= 0) begin
      if (header_count >= 4 || cycle - int'(fabric_pending[best_header].due) >= fabric_pack_wait)
        send_header = 1'b1;
      else if (best_read < 0 && cycle - int'(fabric_pending[best_header].due) >= fabric_pack_idle_wait)
        send_header = 1'b1;
    end
    if (send_header) begin
      link_rx_valid = 1'b1;
      link_rx_kind = 1'b0;
      link_rx_flit = '0;
      for (int s = 0; s < 4; s++) begin
        pick = -1;
        for (int i = 0; i < fabric_pending.size(); i++) begin
          if (fabric_pending[i].due > 32'(cycle) || !header_kind(fabric_pending[i]))
            continue;
          if (pick < 0 || fabric_pending[i].due < fabric_pending[pick].due)
            pick = i;
        end
        if (pick < 0)
          break;
        entry = fabric_pending[pick];
        fabric_pending.delete(pick);
        fabric_complete(entry, status, data);
        slot = '0;
        slot[0] = 1'b1;
        slot[8:1] = entry.tag;
        slot[10:9] = status;
        link_rx_flit[128*s +: 128] = slot;
        if (s == 3)
          full_completion_flits++;
      end
    end else if (best_read >= 0) begin
      entry = fabric_pending[best_read];
      fabric_pending.delete(best_read);
      fabric_complete(entry, status, data);
      link_rx_valid = 1'b1;
      link_rx_kind = 1'b1;
      link_rx_tag = entry.tag;
      link_rx_status = status;
      link_rx_flit = data;
      if (rx_empty_headers_left > 0) begin
        rx_empty_headers_left--;
        rx_empty_header_next = 1'b1;
      end
    end else if (stray_flood_left > 0) begin
      link_rx_valid = 1'b1;
      link_rx_kind = 1'b0;
      link_rx_flit = '0;
      for (int s = 0; s < 4 && stray_flood_left > 0; s++) begin
        slot = '0;
        slot[0] = 1'b1;
        slot[8:1] = free_tag();
        slot[10:9] = 2'(draw());
        link_rx_flit[128*s +: 128] = slot;
        stray_flood_left--;
        exp_stray++;
      end
    end
    if (link_rx_valid)
      rx_credits--;
  endfunction

  function automatic void link_drive();
    link_tx_credit = 1'b0;
    link_ack_valid = 1'b0;
    link_ack_seq = 8'(draw());
    link_replay_valid = 1'b0;
    link_replay_seq = 8'(draw());
    if (link_in_reset) begin
      if (inject_ack_valid && link_reset_applied) begin
        inject_ack_valid = 1'b0;
        link_ack_valid = 1'b1;
        link_ack_seq = inject_ack_seq;
      end
      if (inject_replay_valid && link_reset_applied) begin
        inject_replay_valid = 1'b0;
        link_replay_valid = 1'b1;
        link_replay_seq = inject_replay_seq;
      end
      fabric_drive();
      return;
    end
    if (link_initial_owed > 0) begin
      link_tx_credit = 1'b1;
      link_initial_owed--;
    end else if (link_return_enable && link_return_owed > 0) begin
      link_tx_credit = 1'b1;
      link_return_owed--;
    end else if (credit_drip && cycle % GROUP_START_CYCLES == 0) begin
      link_tx_credit = 1'b1;
    end
    if (link_first_cycle && inject_first_cycle) begin
      inject_first_cycle = 1'b0;
      link_ack_valid = 1'b1;
      link_ack_seq = 8'd0;
      link_replay_valid = 1'b1;
      link_replay_seq = 8'd0;
    end else if (inject_ack_valid) begin
      inject_ack_valid = 1'b0;
      link_ack_valid = 1'b1;
      link_ack_seq = inject_ack_seq;
    end else if (link_ack_enable && link_good_unacked && cycle % link_ack_interval == 0) begin
      link_ack_valid = 1'b1;
      link_ack_seq = link_last_good;
      link_good_unacked = 1'b0;
    end
    if (inject_replay_valid) begin
      inject_replay_valid = 1'b0;
      link_replay_valid = 1'b1;
      link_replay_seq = inject_replay_seq;
    end else if (link_replay_pending && cycle >= link_replay_cycle && !link_replay_valid) begin
      link_replay_valid = 1'b1;
      link_replay_seq = link_replay_from;
      link_replay_pending = 1'b0;
    end else if (replay_flood_left > 0 && tx_unacked > 0) begin
      link_replay_valid = 1'b1;
      link_replay_seq = tx_oldest + 8'(draw_below(tx_unacked));
      replay_flood_left--;
    end
    fabric_drive();
  endfunction

  function automatic void credit_observe();
    if (link_tx_credit && tx_credits < MAX_CREDITS)
      tx_credits++;
    if (link_rx_credit) begin
      rx_credits++;
      if (rx_credits > RECEIVE_BUFFER_FLITS)
        fail($sformatf("link_rx_credit granted %0d credits for the %0d-flit receive buffer", rx_credits, RECEIVE_BUFFER_FLITS));
    end
  endfunction

  // LINK RESET
  // The link layer and the fabric reset with the block. The remote side
  // discards what is outstanding and the host sees the same reset.
  function automatic void link_abort();
    records.delete();
    issue_order.delete();
    completion_order.delete();
    pending_region.delete();
    header_cycle_of.delete();
    completion_cycle_of.delete();
    rsp_waiting = 1'b0;
    walk_waiting = 1'b0;
    walk_pending = 1'b0;
    expected_walks.delete();
    flush_armed = 1'b0;
    cache_clear();
    tx_next_seq = 8'd0;
    tx_oldest = 8'd0;
    tx_unacked = 0;
    tx_credits = 0;
    tx_data_expect.delete();
    replay_active = 1'b0;
    replay_tail_valid = 1'b0;
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    tags_busy = 0;
    key_writes.delete();
    writes_outstanding = 0;
    ecc_single_pending = 1'b0;
    ecc_single_valid = 1'b0;
    ecc_double_pending = 1'b0;
    ecc_double_valid = 1'b0;
    tx_fatal_armed = 1'b0;
    tx_fatal = 1'b0;
    link_expect_seq = 8'd0;
    link_discard = 1'b0;
    link_replay_pending = 1'b0;
    link_corrupt_armed = 1'b0;
    link_good_unacked = 1'b0;
    link_initial_owed = 0;
    link_return_owed = 0;
    fabric_pending.delete();
    fabric_wait_data.delete();
    fabric_header_plan.delete();
    rx_credits = 0;
    rx_empty_headers_left = 0;
    rx_empty_header_next = 1'b0;
    exp_parity_errors = 0;
    exp_ecc_corrected = 0;
    exp_stray = 0;
    exp_replays = 0;
    exp_access_errors = 0;
    parity_inject_pending = 1'b0;
    link_epoch++;
  endfunction

  function automatic void link_reset_observe();
    if (!judge_link)
      return;
    if (link_reset_applied) begin
      if (host_req_ready)
        fail("host_req_ready high while the link domain is in reset");
      if (host_rsp_valid)
        fail("host_rsp_valid high while the link domain is in reset");
      if (walk_req_valid)
        fail("walk_req_valid high while the link domain is in reset");
      if (link_tx_valid)
        fail("link_tx_valid high while the link domain is in reset");
      if (link_rx_credit)
        fail("link_rx_credit high while the link domain is in reset");
    end
  endfunction

  // LINK CYCLE
  // Inputs change and outputs are read at the falling edge. Every transfer of
  // the next rising edge is then known here.
  always @(negedge clk_link) begin
    cycle++;
    link_reset_applied = !link_sync2;
    link_sync2 = link_sync1;
    link_sync1 = rst_link_n;
    link_in_reset = !link_sync2;
    link_open_cycles = link_in_reset ? -1 : link_open_cycles + 1;
    if (link_open_cycles == 0) begin
      link_release_cycle = cycle;
      host_ready_seen = 1'b0;
    end

    // inputs are taken from the fourth rising edge after the port rose
    link_first_cycle = link_open_cycles == 1;
    if (link_first_cycle)
      link_initial_owed = link_initial_credits;

    host_drive();
    walker_drive();
    link_drive();

    // outputs mean nothing before the first reset has acted
    if (judge_link) begin
      if (!link_reset_applied) begin
        host_observe();
        response_observe();
        walker_observe();
        transmit_observe();
      end
      link_reset_observe();
      acknowledge_observe();
      credit_observe();
    end

    if (link_in_reset && !link_was_in_reset)
      link_abort();
    link_was_in_reset = link_in_reset;
    if (!rst_link_n && !link_reset_hold)
      link_port_rise_cycle = cycle + 1;
    rst_link_n = !link_reset_hold;

    if (cycle > watchdog_cycles && !run_finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MESH SOURCE AND SINK
  // A reference of the two stages runs beside the design and every output
  // cycle is compared with it.
  logic         mesh_reset_hold;
  logic         mesh_sync1;
  logic         mesh_sync2;
  logic         mesh_reset_applied;
  logic         mesh_in_reset;
  int           mesh_open_cycles;
  logic         mesh_force_first;
  logic         judge_mesh;
  int           mesh_cycle;
  int           mesh_valid_percent;
  int           mesh_transfers;
  logic         mesh_stage1_valid;
  logic [575:0] mesh_stage1_data;
  logic         mesh_stage2_valid;
  logic [575:0] mesh_stage2_data;
  logic         mesh_sent_valid;
  logic [575:0] mesh_sent_data;

  function automatic logic [63:0] draw_mesh();
    random_mesh = xorshift(random_mesh);
    return random_mesh;
  endfunction

  always @(negedge clk_mesh) begin
    mesh_cycle++;
    mesh_reset_applied = !mesh_sync2;
    mesh_sync2 = mesh_sync1;
    mesh_sync1 = rst_mesh_n;
    mesh_in_reset = !mesh_sync2;
    mesh_open_cycles = mesh_in_reset ? -1 : mesh_open_cycles + 1;

    // reference stages at the edge just passed
    if (mesh_reset_applied) begin
      mesh_stage1_valid = 1'b0;
      mesh_stage2_valid = 1'b0;
    end else begin
      mesh_stage2_valid = mesh_stage1_valid;
      if (mesh_stage1_valid)
        mesh_stage2_data = mesh_stage1_data;
      mesh_stage1_valid = mesh_sent_valid;
      if (mesh_sent_valid)
        mesh_stage1_data = mesh_sent_data;
    end

    if (judge_mesh) begin
      if (mesh_out_valid != mesh_stage2_valid)
        fail($sformatf("mesh_out_valid is %b in mesh cycle %0d, expected %b from two stages", mesh_out_valid, mesh_cycle, mesh_stage2_valid));
      else if (mesh_out_valid && mesh_out_data != mesh_stage2_data)
        fail($sformatf("mesh_out_data in mesh cycle %0d differs from mesh_in_data two cycles before", mesh_cycle));
      if (mesh_out_valid)
        mesh_transfers++;
    end

    // source
    mesh_sent_valid = 16'(draw_mesh()) < 16'(mesh_valid_percent * 655);
    if (mesh_force_first && mesh_open_cycles == 1) begin
      mesh_force_first = 1'b0;
      mesh_sent_valid = 1'b1;
    end
    if (mesh_sent_valid) begin
      for (int i = 0; i < 9; i++)
        mesh_sent_data[64*i +: 64] = draw_mesh();
    end
    mesh_in_valid = mesh_sent_valid;
    mesh_in_data = mesh_sent_data;
    rst_mesh_n = !mesh_reset_hold;
  end

  // RING MASTER
  typedef struct packed {
    logic [31:0] id;
    logic [63:0] packet;
  } ring_send_t;

  typedef struct packed {
    logic [31:0] id;
    logic [7:0]  address;
    logic        write;
  } ring_wait_t;

  ring_send_t  ring_queue[$];
  ring_wait_t  ring_outstanding[$];
  logic [63:0] ring_responses[logic [31:0]];
  logic [63:0] ring_pass_expect[int];
  logic [31:0] ring_busy_id[int];
  logic [31:0] ring_next_id;
  logic        ring_reset_hold;
  logic        ring_sync1;
  logic        ring_sync2;
  logic        ring_reset_applied;
  logic        ring_in_reset;
  logic        ring_was_in_reset;
  int          ring_open_cycles;
  logic        ring_first_armed;
  ring_send_t  ring_first_packet;
  logic        ring_send_in_reset;
  logic        judge_ring;
  int          ring_cycle;
  int          ring_pass_percent;
  logic        ring_flood;
  int          ring_passed;

  function automatic logic [63:0] draw_ring();
    random_ring = xorshift(random_ring);
    return random_ring;
  endfunction

  function automatic logic [63:0] ring_packet(logic [1:0] op, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    return {op, node, address, 14'd0, 2'd0, data};
  endfunction

  function automatic void ring_match(logic [63:0] packet);
    int found;
    found = -1;
    for (int i = 0; i < ring_outstanding.size(); i++) begin
      if (ring_outstanding[i].address == packet[55:48]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("ring response for address %h with no request outstanding", packet[55:48]));
      return;
    end
    if (packet[47:34] != 14'd0)
      fail("ring response has nonzero bits 47:34");
    if (packet[33:32] == 2'd1)
      fail($sformatf("ring access to address %h answered busy with no other access outstanding", packet[55:48]));
    if ((ring_outstanding[found].write || packet[33:32] != 2'd0) && packet[31:0] != 32'd0)
      fail($sformatf("ring response for address %h carries data %h, expected 0", packet[55:48], packet[31:0]));
    ring_responses[ring_outstanding[found].id] = packet;
    ring_outstanding.delete(found);
  endfunction

  function automatic void ring_launch(ring_send_t item);
    logic [63:0] packet;
    ring_wait_t  waiting;
    packet = item.packet;
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    if (ring_in_reset)
      return;
    if (packet[61:56] == RING_NODE && (packet[63:62] == RING_READ || packet[63:62] == RING_WRITE)) begin
      if (ring_outstanding.size() > 0) begin
        ring_pass_expect[ring_cycle + 1] = ring_packet(RING_RESPONSE, RING_NODE, packet[55:48], 32'd0) | (64'd1 << 32);
        ring_busy_id[ring_cycle + 1] = item.id;
        return;
      end
      waiting.id = item.id;
      waiting.address = packet[55:48];
      waiting.write = packet[63:62] == RING_WRITE;
      ring_outstanding.push_back(waiting);
    end else begin
      ring_pass_expect[ring_cycle + 1] = packet;
    end
  endfunction

  always @(negedge clk_ring) begin
    logic [63:0] packet;
    logic [5:0]  node;
    ring_cycle++;
    ring_reset_applied = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = rst_ring_n;
    ring_in_reset = !ring_sync2;
    ring_open_cycles = ring_in_reset ? -1 : ring_open_cycles + 1;

    // outputs of the edge just passed
    if (judge_ring && ring_reset_applied && ring_out_valid)
      fail("ring_out_valid high while the ring domain is in reset");
    if (ring_pass_expect.exists(ring_cycle)) begin
      if (!ring_out_valid || ring_out_data != ring_pass_expect[ring_cycle])
        fail($sformatf("ring packet %h did not leave on ring_out one ring cycle later", ring_pass_expect[ring_cycle]));
      else if (ring_busy_id.exists(ring_cycle))
        ring_responses[ring_busy_id[ring_cycle]] = ring_out_data;
      else
        ring_passed++;
      ring_pass_expect.delete(ring_cycle);
      ring_busy_id.delete(ring_cycle);
    end else if (judge_ring && ring_out_valid && !ring_reset_applied) begin
      if (ring_out_data[63:62] == RING_RESPONSE && ring_out_data[61:56] == RING_NODE)
        ring_match(ring_out_data);
      else
        fail($sformatf("unexpected packet %h on ring_out", ring_out_data));
    end

    // inputs for the next edge
    ring_in_valid = 1'b0;
    ring_in_data = draw_ring();
    if (ring_first_armed && ring_open_cycles == 1) begin
      ring_first_armed = 1'b0;
      ring_launch(ring_first_packet);
    end else if (ring_queue.size() > 0 && (!ring_in_reset || ring_send_in_reset)) begin
      ring_launch(ring_queue.pop_front());
    end else if (judge_ring && (ring_flood || 16'(draw_ring()) < 16'(ring_pass_percent * 655))) begin
      packet = draw_ring();
      node = packet[61:56];
      if (node == RING_NODE)
        node = node + 6'd1;
      packet[61:56] = node;
      if (packet[63:62] == 2'd0)
        packet[63:62] = RING_READ;
      ring_launch('{id: 32'hffff_ffff, packet: packet});
    end

    if (ring_in_reset && !ring_was_in_reset) begin
      ring_outstanding.delete();
      ring_pass_expect.delete();
      ring_busy_id.delete();
    end
    ring_was_in_reset = ring_in_reset;
    rst_ring_n = !ring_reset_hold;
  end

  // COMMON TEST TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic wait_idle(input int limit, input string where);
    int waited;
    waited = 0;
    while ((host_queue.size() != 0 || host_presenting || records.size() != 0) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d requests still open after %0d cycles (%0d tags held, %0d flits unacknowledged)",
                     where, records.size() + host_queue.size(), limit, tags_busy, tx_unacked));
  endtask

  task automatic wait_host_ready(input int limit, input string where);
    int waited;
    waited = 0;
    while (!host_req_ready && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: host_req_ready still low after %0d cycles", where, limit));
  endtask

  task automatic wait_sent(input logic [15:0] id, input int limit, input string where);
    int waited;
    waited = 0;
    while (!header_cycle_of.exists(id) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: request of host ID %h not sent after %0d cycles", where, id, limit));
  endtask

  task automatic pulse_link_reset(input int cycles);
    link_reset_hold = 1'b1;
    wait_cycles(cycles);
    link_reset_hold = 1'b0;
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [31:0] id;
    id = ring_post(op, address, data);
    ring_wait(id, status, read_data);
  endtask

  function automatic logic [31:0] ring_post(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    logic [31:0] id;
    id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back('{id: id, packet: ring_packet(op, RING_NODE, address, data)});
    return id;
  endfunction

  task automatic ring_wait(input logic [31:0] id, output logic [1:0] status, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!ring_responses.exists(id) && waited < 3000) begin
      @(posedge clk_link);
      waited++;
    end
    if (!ring_responses.exists(id)) begin
      fail($sformatf("ring access %0d got no response", id));
      status = 2'd3;
      read_data = 32'd0;
      return;
    end
    status = ring_responses[id][33:32];
    read_data = ring_responses[id][31:0];
    ring_responses.delete(id);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(RING_WRITE, address, data, status, read_data);
    if (status != 2'd0)
      fail($sformatf("ring write of register %h answered with status %0d", address, status));
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [1:0]  status;
    logic [31:0] read_data;
    ring_access(RING_READ, address, 32'd0, status, read_data);
    if (status != 2'd0)
      fail($sformatf("ring read of %s answered with status %0d", what, status));
    else if (read_data != expected)
      fail($sformatf("%s reads %h, expected %h", what, read_data, expected));
  endtask

  function automatic logic [31:0] counter_value(int count);
    return count > COUNTER_LIMIT ? COUNTER_LIMIT : count;
  endfunction

  task automatic counters_expect(input string where);
    register_expect(REG_PARITY_ERRORS, counter_value(exp_parity_errors), {where, ": PARITY_ERRORS"});
    register_expect(REG_ECC_CORRECTED, counter_value(exp_ecc_corrected), {where, ": ECC_CORRECTED"});
    register_expect(REG_STRAY_COMPLETIONS, counter_value(exp_stray), {where, ": STRAY_COMPLETIONS"});
    register_expect(REG_REPLAYS, counter_value(exp_replays), {where, ": REPLAYS"});
    register_expect(REG_ACCESS_ERRORS, counter_value(exp_access_errors), {where, ": ACCESS_ERRORS"});
  endtask

  // A normal region whose set index is given
  function automatic logic [21:0] normal_region(logic [7:0] set);
    logic [13:0] tag;
    tag = 14'(draw());
    tag[13:10] = 4'(draw_below(12));
    return {tag, set};
  endfunction

  function automatic logic [21:0] class_region(logic [3:0] region_class, logic [7:0] set);
    return {region_class, 10'(draw()), set};
  endfunction

  task automatic warm_regions(input string where);
    foreach (stream_regions[i])
      send_quiet(make_addr(stream_regions[i], 24'(draw())), 1'b0);
    wait_idle(4000, where);
  endtask

  task automatic measure_throughput(input int settle, input int window, input logic ring_activity);
    int start_count;
    int start_cycle;
    int rate;
    logic [1:0]  status;
    logic [31:0] read_data;
    wait_cycles(settle);
    start_count = accept_count;
    start_cycle = cycle;
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    if (ring_activity) begin
      for (int i = 0; i < 4; i++) begin
        ring_access(RING_READ, REG_ID, 32'd0, status, read_data);
        if (read_data != ID_VALUE)
          fail("ID register read wrong during the workload");
      end
    end
    while (cycle < start_cycle + window)
      @(posedge clk_link);
    rate = (accept_count - start_count) * 1000 / (cycle - start_cycle);
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    $display("FIGURE req_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("%0d requests accepted per 1000 cycles in steady state, fewer than one per cycle", rate));
    note($sformatf("%0d requests in %0d cycles, at most %0d tags and %0d writes outstanding",
                   accept_count - start_count, cycle - start_cycle, max_tags_busy, max_writes_outstanding));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    for (int i = 0; i < 32; i++)
      stream_regions.push_back(normal_region(8'(i * 7 + 3)));
    fabric_delay_read = 160;
    fabric_delay_write = 160;
    warm_regions("workload warm-up");
    ring_pass_percent = 10;
    mesh_valid_percent = 50;
    stream_mode = 1;
    measure_throughput(600, 4000, 1'b1);
    stream_mode = 0;
    wait_idle(2000, "workload drain");
    if (max_writes_outstanding > 128)
      fail($sformatf("%0d writes outstanding, beyond any legal window depth", max_writes_outstanding));
  endtask

  // RUN: READS ALONE
  task automatic run_reads();
    for (int i = 0; i < 32; i++)
      stream_regions.push_back(normal_region(8'(i * 5 + 1)));
    fabric_delay_read = 249;
    warm_regions("reads warm-up");
    stream_mode = 2;
    measure_throughput(700, 3000, 1'b0);
    stream_mode = 0;
    wait_idle(2000, "reads drain");
    if (max_tags_busy > TAGS)
      fail("more tags outstanding than the tracker holds");
  endtask

  // RUN: LATENCY
  task automatic latency_pattern(input logic first_write, input logic second_write, input int count);
    logic [21:0] region;
    for (int i = 0; i < count; i++) begin
      region = stream_regions[draw_below(stream_regions.size())];
      send_quiet(make_addr(region, 24'(draw())), i == 0 ? first_write : second_write);
    end
    wait_idle(1000, "latency pattern");
    if (count == 1 && latency_last != 6)
      fail($sformatf("isolated request's header left %0d cycles after the host port, expected 6", latency_last));
    wait_cycles(20);
  endtask

  task automatic run_latency();
    for (int i = 0; i < 8; i++)
      stream_regions.push_back(normal_region(8'(i * 31 + 2)));
    fabric_delay_read = 40;
    fabric_delay_write = 40;
    warm_regions("latency warm-up");
    wait_cycles(40);
    latency_enable = 1'b1;
    latency_max = 0;
    latency_pattern(1'b0, 1'b0, 1);
    latency_pattern(1'b1, 1'b1, 1);
    latency_pattern(1'b1, 1'b0, 2);
    latency_pattern(1'b0, 1'b1, 2);
    latency_pattern(1'b0, 1'b0, 2);
    latency_pattern(1'b1, 1'b1, 2);
    latency_pattern(1'b1, 1'b0, 4);
    latency_pattern(1'b0, 1'b0, 4);
    latency_enable = 1'b0;
    $display("FIGURE req_latency_cycles %0d", latency_max);
    if (latency_max > 7)
      fail($sformatf("request to header flit took %0d cycles without contention, more than 7", latency_max));
  endtask

  // RUN: HAZARDS
  task automatic expect_captured(input logic [15:0] id, input logic [511:0] expected, input string what);
    if (!captured_data.exists(id))
      fail($sformatf("%s: no response captured", what));
    else if (captured_data[id] != expected)
      fail($sformatf("%s: read returned other data than the last write", what));
  endtask

  // Brings a held write completion due now
  function automatic void fabric_release(logic [15:0] id);
    int found;
    found = 0;
    for (int i = 0; i < fabric_pending.size(); i++) begin
      if (fabric_pending[i].write && tag_busy[fabric_pending[i].tag] && tag_owner[fabric_pending[i].tag] == id) begin
        fabric_pending[i].due = 32'(cycle);
        found++;
      end
    end
    if (found != 1)
      fail($sformatf("bench holds %0d completions for the write of host ID %h, expected 1", found, id));
  endfunction

  // Sends a held write completion as a data flit or in a header slot
  function automatic void fabric_route(logic [15:0] id, logic by_data);
    for (int i = 0; i < fabric_pending.size(); i++)
      if (fabric_pending[i].write && tag_busy[fabric_pending[i].tag] && tag_owner[fabric_pending[i].tag] == id)
        fabric_pending[i].via_data = by_data;
  endfunction

  task automatic wait_completed(input logic [15:0] id, input int limit, input string where);
    int waited;
    waited = 0;
    while (!completion_cycle_of.exists(id) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: completion for host ID %h not sent after %0d cycles", where, id, limit));
  endtask

  task automatic run_hazards();
    logic [51:0]  line;
    logic [51:0]  other;
    logic [15:0]  write_id;
    logic [15:0]  read_id;
    logic [511:0] old_data;
    logic [511:0] new_data;
    int           old_seen;
    int           new_seen;
    logic [51:0]  fill_lines[140];
    logic [15:0]  fill_ids[140];
    logic [511:0] fill_data[140];
    logic [15:0]  write_ids[140];
    logic [15:0]  other_id;
    logic [15:0]  last_id;
    logic [15:0]  waiting_ids[6];
    int           start;
    int           delay;
    for (int i = 0; i < 8; i++)
      stream_regions.push_back(normal_region(8'(i * 29 + 9)));
    fabric_delay_read = 40;
    fabric_delay_write = 60;
    warm_regions("hazards warm-up");
    capture_enable = 1'b1;

    // write then read of one line
    for (int i = 0; i < 4; i++) begin
      line = make_addr(stream_regions[i], 24'(draw()));
      write_id = send(line, 1'b1);
      new_data = host_queue[host_queue.size() - 1].data;
      read_id = send(line, 1'b0);
      wait_idle(1000, "write then read");
      expect_captured(read_id, new_data, "write then read of one line");
    end

    // write then write of one line, then a read
    for (int i = 0; i < 4; i++) begin
      line = make_addr(stream_regions[i + 2], 24'(draw()));
      write_id = send(line, 1'b1);
      send_quiet(line, 1'b1);
      new_data = host_queue[host_queue.size() - 1].data;
      wait_idle(1000, "write then write");
      read_id = send(line, 1'b0);
      wait_idle(1000, "read after two writes");
      expect_captured(read_id, new_data, "write then write of one line");
    end

    // window key alias
    for (int i = 0; i < 4; i++) begin
      line = make_addr(stream_regions[i], 24'(draw()));
      other = alias_of(line, stream_regions[i + 4]);
      if (window_key(line) != window_key(other) || line[51:6] == other[51:6])
        fail("bench built a wrong alias");
      send_quiet(line, 1'b1);
      send_quiet(other, i[0]);
      send_quiet(other, 1'b1);
      wait_idle(1000, "key alias");
    end

    // read then write of one line, either order allowed
    old_seen = 0;
    new_seen = 0;
    fabric_jitter = 60;
    for (int i = 0; i < 12; i++) begin
      line = make_addr(stream_regions[i % 8], 24'(draw()));
      old_data = memory_read(fabric_line_of(line));
      read_id = send(line, 1'b0);
      write_id = send(line, 1'b1);
      new_data = host_queue[host_queue.size() - 1].data;
      wait_sent(write_id, 200, "read then write");
      if (header_cycle_of[write_id] - records[write_id].accept_cycle > OVERLAP_WRITE_CYCLES)
        fail("a write waited behind a read of its line");
      wait_idle(1000, "read then write");
      if (captured_data[read_id] == old_data)
        old_seen++;
      else if (captured_data[read_id] == new_data)
        new_seen++;
      else
        fail("read overlapping a write of its line returned neither the old nor the new data");
    end
    note($sformatf("read then write: %0d reads saw the old line, %0d the new", old_seen, new_seen));
    fabric_jitter = 0;

    // a completion frees the entry as a request meets it
    for (int k = 0; k < 14; k++) begin
      line = make_addr(stream_regions[k % 8], 24'(draw()));
      write_id = send(line, 1'b1);
      new_data = host_queue[host_queue.size() - 1].data;
      wait_sent(write_id, 200, "free and match");
      wait_cycles(fabric_delay_write - 10 + k);
      read_id = send(line, 1'b0);
      wait_idle(1000, "free and match");
      expect_captured(read_id, new_data, "read meeting the completion of a write");
    end

    // a full window of held writes to one region
    fabric_delay_write = HELD_WRITE_CYCLES;
    fabric_write_data_percent = 100;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      fill_lines[i] = make_addr(stream_regions[0], 24'(i * 977 + 5));
      write_ids[i] = send(fill_lines[i], 1'b1);
    end
    for (int i = 0; i < WINDOW_DEPTH; i++)
      wait_sent(write_ids[i], 1000, "full window");
    wait_cycles(20);
    if (writes_outstanding != WINDOW_DEPTH)
      fail($sformatf("%0d writes outstanding in the full window, expected %0d", writes_outstanding, WINDOW_DEPTH));

    // a read of another line, then 8 cycles later a read of the last write's line
    host_gap = 7;
    other_id = send(make_addr(stream_regions[0], 24'h800000 | 24'(draw())), 1'b0);
    last_id = send(fill_lines[WINDOW_DEPTH - 1], 1'b0);
    wait_sent(other_id, 100, "read of another line in a full window");
    host_gap = 0;
    if (header_cycle_of.exists(other_id)) begin
      start = int'(records[other_id].accept_cycle);
      if (header_cycle_of[other_id] - start != 6)
        fail($sformatf("read of another line in a full window left in cycle %0d after its acceptance, expected 6",
                       header_cycle_of[other_id] - start));
    end
    wait_cycles(60);
    if (header_cycle_of.exists(last_id))
      fail($sformatf("read of the last write's line in a full window left in cycle %0d after the first read's acceptance, with that write outstanding",
                     header_cycle_of[last_id] - start));

    // the write's completion data flit at an empty buffer lets the read go
    wait_completed(other_id, 200, "read of another line in a full window");
    wait_cycles(20);
    fabric_route(write_ids[WINDOW_DEPTH - 1], 1'b1);
    fabric_release(write_ids[WINDOW_DEPTH - 1]);
    wait_completed(write_ids[WINDOW_DEPTH - 1], 100, "last write of a full window");
    wait_sent(last_id, 100, "read behind the last write of a full window");
    if (header_cycle_of.exists(last_id) && completion_cycle_of.exists(write_ids[WINDOW_DEPTH - 1])) begin
      delay = header_cycle_of[last_id] - completion_cycle_of[write_ids[WINDOW_DEPTH - 1]];
      if (delay > 0 && delay != 7)
        fail($sformatf("read behind the last write of a full window left %0d cycles after the write's completion, expected 7", delay));
    end

    // the window full again, six writes waiting at issue
    write_ids[WINDOW_DEPTH - 1] = send(make_addr(stream_regions[0], 24'h400000), 1'b1);
    wait_sent(write_ids[WINDOW_DEPTH - 1], 100, "write into the freed entry");
    for (int i = 0; i < 6; i++)
      waiting_ids[i] = send(make_addr(stream_regions[0], 24'h400001 + 24'(i)), 1'b1);
    wait_cycles(40);
    for (int i = 0; i < 6; i++)
      if (header_cycle_of.exists(waiting_ids[i]))
        fail($sformatf("write of host ID %h sent while every window entry held a write", waiting_ids[i]));

    // a completion in a header slot for the first write frees an entry for the first waiting write
    wait_cycles(20);
    fabric_route(write_ids[0], 1'b0);
    fabric_release(write_ids[0]);
    wait_completed(write_ids[0], 100, "first write of a full window");
    wait_sent(waiting_ids[0], 100, "write waiting at issue for a freed entry");
    if (header_cycle_of.exists(waiting_ids[0]) && completion_cycle_of.exists(write_ids[0])) begin
      delay = header_cycle_of[waiting_ids[0]] - completion_cycle_of[write_ids[0]];
      if (delay != 8)
        fail($sformatf("write waiting at issue left %0d cycles after the completion that freed an entry, expected 8", delay));
    end
    wait_cycles(20);
    if (header_cycle_of.exists(waiting_ids[1]))
      fail("second waiting write sent while every window entry held a write");

    // every held write released
    fabric_delay_write = 60;
    fabric_write_data_percent = 10;
    for (int i = 0; i < fabric_pending.size(); i++)
      if (fabric_pending[i].due > 32'(cycle))
        fabric_pending[i].due = 32'(cycle);
    wait_idle(3000, "full window drain");

    // window full, then every line read back behind its write
    fabric_delay_write = 400;
    fabric_jitter = 300;
    max_writes_outstanding = 0;
    for (int i = 0; i < 140; i++) begin
      fill_lines[i] = make_addr(stream_regions[i % 8], 24'(draw()));
      fill_ids[i] = send(fill_lines[i], 1'b1);
      fill_data[i] = host_queue[host_queue.size() - 1].data;
    end
    for (int i = 0; i < 140; i++)
      fill_ids[i] = send(fill_lines[i], 1'b0);
    wait_idle(4000, "window fill");
    fabric_jitter = 0;
    for (int i = 0; i < 140; i++)
      expect_captured(fill_ids[i], fill_data[i], "read behind a write in a full window");
    note($sformatf("window fill: %0d writes outstanding at most", max_writes_outstanding));
    if (max_writes_outstanding < 64 || max_writes_outstanding > 128)
      fail($sformatf("%0d writes were outstanding at most, outside the window depths 64 to 128", max_writes_outstanding));

    // a read behind a write in every window entry
    // Write completions are held until every window entry holds a write, then released one
    // at a time once the read of the line before has left, so every read reaches issue
    // while its own write still holds a window entry.
    fabric_delay_write = HELD_WRITE_CYCLES;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      fill_lines[i] = make_addr(stream_regions[i % 8], 24'(draw()));
      write_ids[i] = send(fill_lines[i], 1'b1);
      fill_data[i] = host_queue[host_queue.size() - 1].data;
    end
    for (int i = 0; i < WINDOW_DEPTH; i++)
      wait_sent(write_ids[i], 1000, "window filled by held writes");

    // one write more than the window holds
    fill_lines[WINDOW_DEPTH] = make_addr(stream_regions[0], 24'(draw()));
    write_ids[WINDOW_DEPTH] = send(fill_lines[WINDOW_DEPTH], 1'b1);
    wait_cycles(200);
    if (writes_outstanding != WINDOW_DEPTH)
      fail($sformatf("%0d writes outstanding with every completion held, expected %0d", writes_outstanding, WINDOW_DEPTH));
    if (header_cycle_of.exists(write_ids[WINDOW_DEPTH]))
      fail("a write was sent while every window entry held a write");

    // reads released behind their writes
    for (int i = 0; i < WINDOW_DEPTH; i++)
      fill_ids[i] = send(fill_lines[i], 1'b0);
    wait_cycles(100);
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (header_cycle_of.exists(fill_ids[i]))
        fail($sformatf("read of host ID %h left before its write completed", fill_ids[i]));
      fabric_release(write_ids[i]);
      wait_completed(write_ids[i], 200, "held write");
      wait_sent(fill_ids[i], 200, "read behind a held write");
      if (header_cycle_of.exists(fill_ids[i]) && completion_cycle_of.exists(write_ids[i])
          && header_cycle_of[fill_ids[i]] <= completion_cycle_of[write_ids[i]])
        fail($sformatf("read of host ID %h left with its write outstanding", fill_ids[i]));
      wait_cycles(20);
    end
    fabric_release(write_ids[WINDOW_DEPTH]);
    fabric_delay_write = 60;
    wait_idle(2000, "read behind a write in every entry");
    for (int i = 0; i < WINDOW_DEPTH; i++)
      expect_captured(fill_ids[i], fill_data[i], "read behind a write in every window entry");
    capture_enable = 1'b0;
  endtask

  // RUN: TRANSLATION
  // Regions A B C D of one set in the order A B C B A B A D A. Each fill and each
  // hit, in either way, decides which region the next miss evicts.
  localparam int LRU_SEQUENCE[9] = '{0, 1, 2, 1, 0, 1, 0, 3, 0};

  task automatic expect_walks(input logic [21:0] region, input int expected, input string what);
    int seen;
    seen = walk_count_region.exists(region) ? walk_count_region[region] : 0;
    if (seen != expected)
      fail($sformatf("%s: region %h walked %0d times, expected %0d", what, region, seen, expected));
  endtask

  task automatic run_translation();
    logic [21:0] region_a;
    logic [21:0] region_b;
    logic [21:0] region_c;
    logic [21:0] region_x;
    logic [21:0] region_y;
    logic [21:0] region_z;
    logic [21:0] region_w;
    logic [21:0] unmapped;
    logic [21:0] read_only;
    logic [21:0] lru_regions[256][4];
    int          walks_before;
    fabric_delay_read = 30;
    fabric_delay_write = 30;
    walk_delay_min = 15;
    walk_delay_max = 40;

    // miss, walk, fill, hit
    region_a = normal_region(8'd17);
    send_quiet(make_addr(region_a, 24'(draw())), 1'b0);
    send_quiet(make_addr(region_a, 24'(draw())), 1'b1);
    wait_idle(500, "miss and fill");
    send_quiet(make_addr(region_a, 24'(draw())), 1'b0);
    wait_idle(500, "hit after fill");
    expect_walks(region_a, 1, "miss, fill and hit");

    // two ways of one set, then a third region
    region_b = {region_a[21:8] ^ 14'h0155, region_a[7:0]};
    region_c = {region_a[21:8] ^ 14'h02aa, region_a[7:0]};
    send_quiet(make_addr(region_b, 24'(draw())), 1'b0);
    wait_idle(500, "second way");
    for (int i = 0; i < 6; i++)
      send_quiet(make_addr(i[0] ? region_a : region_b, 24'(draw())), i[1]);
    wait_idle(500, "both ways");
    expect_walks(region_a, 1, "two ways of one set");
    expect_walks(region_b, 1, "two ways of one set");
    for (int i = 0; i < 9; i++)
      send_quiet(make_addr(i % 3 == 0 ? region_a : (i % 3 == 1 ? region_b : region_c), 24'(draw())), 1'b0);
    wait_idle(2000, "three regions in one set");

    // replacement follows the LRU bit in every set: fills and hits in both ways
    walk_delay_min = 2;
    walk_delay_max = 6;
    for (int set = 0; set < 256; set++) begin
      lru_regions[set][0] = normal_region(8'(set));
      lru_regions[set][1] = {lru_regions[set][0][21:8] ^ 14'h0155, 8'(set)};
      lru_regions[set][2] = {lru_regions[set][0][21:8] ^ 14'h02aa, 8'(set)};
      lru_regions[set][3] = {lru_regions[set][0][21:8] ^ 14'h03c3, 8'(set)};
      foreach (LRU_SEQUENCE[k])
        send_quiet(make_addr(lru_regions[set][LRU_SEQUENCE[k]], 24'(draw())), 1'(k == 4));
    end
    wait_idle(30000, "LRU in every set");
    for (int set = 0; set < 256; set++) begin
      expect_walks(lru_regions[set][0], 2, "LRU replacement");
      for (int k = 1; k < 4; k++)
        expect_walks(lru_regions[set][k], 1, "LRU replacement");
    end
    walk_delay_min = 15;
    walk_delay_max = 40;

    // fill into the way whose old tag equals the held request's
    for (int variant = 0; variant < 6; variant++) begin
      region_z = normal_region(8'(40 + variant));
      region_w = {region_z[21:8] ^ 14'h0033, region_z[7:0]};
      region_x = {region_z[21:8] ^ 14'h00cc, region_z[7:0]};
      region_y = {region_z[21:8], 8'(120 + variant)};
      walk_delay_min = variant < 3 ? 5 : 30;
      walk_delay_max = walk_delay_min;
      send_quiet(make_addr(region_z, 24'(draw())), 1'b0);
      wait_idle(500, "R1 set-up");
      send_quiet(make_addr(region_w, 24'(draw())), 1'b0);
      wait_idle(500, "R1 set-up");
      send_quiet(make_addr(region_w, 24'(draw())), 1'b0);
      wait_idle(500, "R1 set-up");
      host_gap = variant % 3;
      send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_y, 24'(draw())), 1'b1);
      wait_idle(500, "R1 fill under a held lookup");
      host_gap = 0;
      expect_walks(region_y, 1, "R1 fill under a held lookup");
    end

    // the same with the held region already cached
    for (int variant = 0; variant < 6; variant++) begin
      region_z = normal_region(8'(60 + variant));
      region_w = {region_z[21:8] ^ 14'h0033, region_z[7:0]};
      region_x = {region_z[21:8] ^ 14'h00cc, region_z[7:0]};
      region_y = {region_z[21:8] ^ 14'h0f00, 8'(140 + variant)};
      walk_delay_min = variant < 3 ? 5 : 30;
      walk_delay_max = walk_delay_min;
      send_quiet(make_addr(region_y, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_z, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_w, 24'(draw())), 1'b0);
      wait_idle(500, "R1 set-up");
      host_gap = variant % 3;
      send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_y, 24'(draw())), 1'b0);
      wait_idle(500, "R1 cached region held behind a fill");
      host_gap = 0;
      expect_walks(region_y, 1, "R1 cached region held behind a fill");
    end
    walk_delay_min = 15;
    walk_delay_max = 40;

    // parity error on a filled entry
    register_write(REG_PARITY_ERRORS, 32'd0);
    register_write(REG_ERR_INJECT, 32'h4);
    parity_inject_pending = 1'b1;
    region_a = normal_region(8'd200);
    send_quiet(make_addr(region_a, 24'(draw())), 1'b0);
    wait_idle(500, "parity fill");
    send_quiet(make_addr(region_a, 24'(draw())), 1'b1);
    wait_idle(500, "parity error lookup");
    send_quiet(make_addr(region_a, 24'(draw())), 1'b0);
    wait_idle(500, "lookup after parity refill");
    expect_walks(region_a, 2, "parity error");
    if (exp_parity_errors != 1)
      fail("bench expected no parity error from the injected fill");
    register_expect(REG_PARITY_ERRORS, 32'd1, "PARITY_ERRORS after one injected parity error");
    register_expect(REG_ERR_INJECT, 32'd0, "ERR_INJECT after its parity flip was used");

    // unmapped region and a write without permission
    unmapped = class_region(CLASS_UNMAPPED, 8'd201);
    read_only = class_region(CLASS_READ_ONLY, 8'd202);
    register_write(REG_ACCESS_ERRORS, 32'd0);
    exp_access_errors = 0;
    send_quiet(make_addr(unmapped, 24'(draw())), 1'b0);
    send_quiet(make_addr(unmapped, 24'(draw())), 1'b1);
    send_quiet(make_addr(read_only, 24'(draw())), 1'b1);
    send_quiet(make_addr(read_only, 24'(draw())), 1'b0);
    wait_idle(1000, "access errors");

    // error answers queue under host back-pressure
    host_rsp_ready_percent = 0;
    for (int i = 0; i < 6; i++)
      send_quiet(make_addr(i[0] ? unmapped : read_only, 24'(draw())), 1'b1);
    send_quiet(make_addr(region_a, 24'(draw())), 1'b0);
    wait_cycles(300);
    host_rsp_ready_percent = 100;
    wait_idle(1000, "error answers under back-pressure");
    register_expect(REG_ACCESS_ERRORS, 32'(exp_access_errors), "ACCESS_ERRORS");

    // answers for another region while a walk is outstanding
    walk_delay_min = 60;
    walk_delay_max = 60;
    region_x = normal_region(8'd210);
    region_y = {region_x[21:8] ^ 14'h0011, region_x[7:0]};
    send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
    for (int i = 0; i < 3; i++) begin
      walk_injections.push_back('{region: region_y, entry: walk_entry(region_y), due: 32'(cycle + 15 + 10 * i),
                                  epoch: 32'(link_epoch), live: 1'b0});
    end
    walk_injections.push_back('{region: normal_region(8'd210), entry: walk_entry(region_y), due: 32'(cycle + 50),
                                epoch: 32'(link_epoch), live: 1'b0});
    wait_idle(1000, "answers for another region");
    send_quiet(make_addr(region_y, 24'(draw())), 1'b0);
    wait_idle(1000, "region of a dropped answer");
    expect_walks(region_y, 1, "region whose unrequested answer was dropped");

    // a walk answer that arrives after a link reset
    walk_delay_min = 400;
    walk_delay_max = 400;
    region_x = normal_region(8'd220);
    region_y = {region_x[21:8] ^ 14'h0101, region_x[7:0]};
    send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
    wait_cycles(20);
    register_expect(REG_STATUS, 32'h4, "STATUS with a walk pending");
    pulse_link_reset(4);
    wait_host_ready(1000, "stale walk answer");
    register_expect(REG_STATUS, 32'h0, "STATUS after the link reset aborted the walk");
    walks_before = walk_count;
    walk_delay_min = 120;
    walk_delay_max = 120;
    send_quiet(make_addr(region_y, 24'(draw())), 1'b0);
    wait_idle(1000, "stale walk answer");
    send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
    wait_idle(1000, "region of a stale answer");
    expect_walks(region_x, 2, "region whose stale answer arrived after the link reset");
    if (walk_count != walks_before + 2)
      fail("walks after the link reset differ from two");
    counters_expect("translation");
  endtask

  // RUN: COMPLETIONS
  task automatic run_completions();
    fabric_entry_t stray;
    logic [15:0]   held_ids[12];
    int            delivered;
    int            answered;
    for (int i = 0; i < 8; i++)
      stream_regions.push_back(normal_region(8'(i * 13 + 5)));
    stream_regions.push_back(class_region(CLASS_POISONED, 8'd99));
    fabric_delay_read = 30;
    fabric_delay_write = 30;
    warm_regions("completions warm-up");

    // completions for free tags
    register_write(REG_STRAY_COMPLETIONS, 32'd0);
    exp_stray = 0;
    stray = '0;
    stray.stray = 1'b1;
    stray.tag = 8'd7;
    stray.via_header = 1'b1;
    stray.due = 32'(cycle);
    fabric_pending.push_back(stray);
    stray.tag = 8'd9;
    stray.via_header = 1'b0;
    fabric_pending.push_back(stray);
    stray.tag = 8'd200;
    fabric_pending.push_back(stray);
    wait_cycles(30);
    register_expect(REG_STRAY_COMPLETIONS, 32'd3, "STRAY_COMPLETIONS after three completions for free tags");
    send_quiet(make_addr(stream_regions[0], 24'(draw())), 1'b0);
    wait_idle(500, "request after stray completions");

    // fabric errors by data flit and by header slot
    fabric_error_header_percent = 50;
    for (int i = 0; i < 12; i++)
      send_quiet(make_addr(stream_regions[8], 24'(draw())), i[0]);
    wait_idle(1000, "fabric errors");

    // three completions queued behind a held response, the last of them alternately a
    // read completed in a header slot, which returns zero data, and a read with its data
    for (int round = 0; round < 8; round++) begin
      host_rsp_ready_percent = 0;
      for (int i = 0; i < 3; i++) begin
        fabric_header_plan.push_back(i == 2 ? round[0] : chance(50));
        send_quiet(make_addr(stream_regions[i], 24'(draw())), 1'b0);
      end
      wait_cycles(fabric_delay_read + 40);
      host_rsp_ready_percent = 100;
      wait_idle(500, "completions behind a held response");
    end

    // empty header flits between read data flits while the host holds host_rsp_ready low
    // Each empty header flit arrives behind a completion that waits for the host, and the
    // link then sends one flit for each credit until the credits stop.
    wait_cycles(20);
    if (rx_credits != RECEIVE_BUFFER_FLITS)
      fail($sformatf("%0d receive credits before the empty header flits, expected %0d", rx_credits, RECEIVE_BUFFER_FLITS));
    host_rsp_ready_percent = 0;
    rx_empty_headers_left = 4;
    for (int i = 0; i < 12; i++)
      held_ids[i] = send(make_addr(stream_regions[i % 8], 24'(draw())), 1'b0);
    for (int i = 0; i < 12; i++)
      wait_sent(held_ids[i], 200, "reads behind empty header flits");
    wait_cycles(fabric_delay_read + 100);
    if (rx_empty_headers_left != 0 || rx_empty_header_next)
      fail("the link did not send the four empty header flits while the host held host_rsp_ready low");
    delivered = 0;
    for (int i = 0; i < 12; i++)
      if (completion_cycle_of.exists(held_ids[i]))
        delivered++;
    note($sformatf("%0d of 12 read data flits sent while the host held host_rsp_ready low", delivered));
    host_rsp_ready_percent = 100;
    wait_idle(1000, "reads behind empty header flits");
    answered = 0;
    for (int i = 0; i < 12; i++)
      if (!records.exists(held_ids[i]))
        answered++;
    if (answered != 12)
      fail($sformatf("%0d of 12 reads answered after empty header flits under back-pressure", answered));

    // four write completions in one header flit under back-pressure (R4)
    fabric_delay_read = 900;
    fabric_delay_write = 40;
    fabric_pack_wait = 100000;
    fabric_pack_idle_wait = 100000;
    fabric_write_data_percent = 0;
    max_tags_busy = 0;
    full_completion_flits = 0;
    for (int i = 0; i < 252; i++)
      send_quiet(make_addr(stream_regions[i % 8], 24'(draw())), 1'b0);
    host_rsp_ready_percent = 0;
    for (int i = 0; i < 4; i++)
      send_quiet(make_addr(stream_regions[i], 24'(draw())), 1'b1);
    for (int i = 0; i < 24; i++)
      send_quiet(make_addr(stream_regions[i % 8], 24'(draw())), i[0]);
    begin
      int waited;
      waited = 0;
      while (writes_outstanding == 0 && waited < 1000) begin
        @(posedge clk_link);
        waited++;
      end
      waited = 0;
      while (writes_outstanding != 0 && waited < 1000) begin
        @(posedge clk_link);
        waited++;
      end
    end
    if (full_completion_flits == 0)
      fail("the four write completions did not share one header flit");
    fabric_pack_wait = 4;
    fabric_pack_idle_wait = 1;
    fabric_write_data_percent = 10;
    wait_cycles(150);
    host_rsp_ready_percent = 100;
    wait_idle(3000, "four completions under back-pressure");
    if (max_tags_busy != TAGS)
      fail($sformatf("%0d tags were outstanding at most, expected all %0d", max_tags_busy, TAGS));

    // every tag free again after the completions
    fabric_delay_read = 400;
    max_tags_busy = 0;
    for (int i = 0; i < 270; i++)
      send_quiet(make_addr(stream_regions[i % 8], 24'(draw())), 1'b0);
    wait_idle(3000, "second fill of every tag");
    if (max_tags_busy != TAGS)
      fail($sformatf("%0d tags were outstanding at most after the completions, expected all %0d", max_tags_busy, TAGS));

    // reordered completions under random back-pressure, some reads completed in header slots
    fabric_delay_read = 20;
    fabric_delay_write = 20;
    fabric_jitter = 120;
    fabric_read_header_percent = 30;
    host_rsp_ready_percent = 60;
    host_valid_percent = 70;
    for (int i = 0; i < 16; i++)
      stream_lines.push_back(make_addr(stream_regions[i % 9], 24'(draw())));
    stream_mode = 3;
    wait_cycles(1500);
    stream_mode = 0;
    host_rsp_ready_percent = 100;
    wait_idle(3000, "reordered completions");
    fabric_read_header_percent = 0;
    counters_expect("completions");
  endtask

  // RUN: LINK

  task automatic run_link();
    logic [15:0] id;
    int          sent_before;
    int          waited;
    for (int i = 0; i < 8; i++)
      stream_regions.push_back(normal_region(8'(i * 17 + 4)));
    fabric_delay_read = 30;
    fabric_delay_write = 30;

    // replay with every credit spent (S3)
    link_initial_credits = 8;
    link_return_enable = 1'b0;
    pulse_link_reset(4);
    wait_host_ready(1000, "zero-credit replay");
    link_corrupt_armed = 1'b1;
    link_corrupt_seq = 8'd3;
    link_replay_delay = 200;
    host_gap = 30;
    for (int i = 0; i < 12; i++)
      send_quiet(make_addr(stream_regions[0], 24'(draw())), 1'b0);
    waited = 0;
    while (link_expect_seq != 8'd8 && waited < 800) begin
      @(posedge clk_link);
      waited++;
    end
    if (link_expect_seq != 8'd8)
      fail($sformatf("zero-credit replay: link layer holds flits up to %0d, expected 8", link_expect_seq));
    if (tx_credits != 0)
      fail("zero-credit replay: the bench left credits unspent");
    link_return_enable = 1'b1;
    host_gap = 0;
    link_replay_delay = 3;
    wait_idle(1000, "zero-credit replay");
    link_initial_credits = 64;

    // replays in traffic, including a replay during a replay
    for (int i = 0; i < 16; i++)
      stream_lines.push_back(make_addr(stream_regions[i % 8], 24'(draw())));
    link_error_percent = 3;
    host_valid_percent = 60;
    stream_mode = 3;
    wait_cycles(2000);
    stream_mode = 0;
    wait_idle(2000, "replays in traffic");
    link_error_percent = 0;
    host_valid_percent = 100;
    if (flits_replayed == 0)
      fail("no flit was replayed in traffic");

    // acknowledge and replay outside the window are ignored
    wait_cycles(40);
    sent_before = flits_sent + flits_replayed;
    inject_replay_seq = tx_next_seq + 8'd5;
    inject_replay_valid = 1'b1;
    wait_cycles(2);
    inject_ack_seq = tx_next_seq + 8'd9;
    inject_ack_valid = 1'b1;
    wait_cycles(40);
    if (flits_sent + flits_replayed != sent_before)
      fail("a replay request outside the window sent flits");

    // acknowledge and replay in one cycle
    link_ack_enable = 1'b0;
    host_gap = 6;
    for (int i = 0; i < 6; i++)
      send_quiet(make_addr(stream_regions[i], 24'(draw())), 1'b0);
    wait_idle(1000, "acknowledge with replay");
    host_gap = 0;
    if (tx_unacked < 6)
      fail("acknowledge with replay: fewer than six flits unacknowledged");
    inject_ack_seq = tx_oldest + 8'd3;
    inject_ack_valid = 1'b1;
    inject_replay_seq = tx_oldest + 8'd1;
    inject_replay_valid = 1'b1;
    wait_cycles(40);
    link_ack_enable = 1'b1;
    wait_cycles(20);

    // acknowledge of the only unacknowledged flit, then the same acknowledge again
    link_ack_enable = 1'b0;
    id = send(make_addr(stream_regions[0], 24'(draw())), 1'b0);
    wait_sent(id, 200, "acknowledge of one flit");
    wait_cycles(2);
    if (tx_unacked != 1)
      fail("acknowledge of one flit: bench expected one flit unacknowledged");
    inject_ack_seq = tx_oldest;
    inject_ack_valid = 1'b1;
    wait_cycles(4);
    inject_ack_seq = tx_oldest - 8'd1;
    inject_ack_valid = 1'b1;
    wait_idle(500, "acknowledge of one flit");
    link_good_unacked = 1'b0;

    // acknowledges withheld until 255 flits are out, then a replay from the oldest
    // with acknowledges resuming during it (R6)
    link_ack_enable = 1'b0;
    fabric_delay_read = 60;
    stream_mode = 2;
    waited = 0;
    while (tx_unacked < MAX_UNACKED && waited < 4000) begin
      @(posedge clk_link);
      waited++;
    end
    sent_before = flits_sent;
    wait_cycles(60);
    if (tx_unacked != MAX_UNACKED || flits_sent != sent_before)
      fail($sformatf("transmitter with acknowledges withheld stopped at %0d unacknowledged flits, expected %0d",
                     tx_unacked, MAX_UNACKED));
    stream_mode = 0;
    inject_replay_seq = tx_oldest;
    inject_replay_valid = 1'b1;
    wait_cycles(30);
    link_ack_enable = 1'b1;
    waited = 0;
    while (replay_active && waited < 600) begin
      @(posedge clk_link);
      waited++;
    end
    if (replay_active)
      fail("replay of 255 flits did not finish");
    wait_idle(3000, "after 255 unacknowledged");
    fabric_delay_read = 30;

    // single-bit error in the replay buffer
    wait_cycles(20);
    register_write(REG_ECC_CORRECTED, 32'd0);
    exp_ecc_corrected = 0;
    register_write(REG_ERR_INJECT, 32'h1);
    ecc_single_pending = 1'b1;
    link_ack_enable = 1'b0;
    id = send(make_addr(stream_regions[0], 24'(draw())), 1'b0);
    wait_sent(id, 200, "single-bit error");
    inject_replay_seq = ecc_single_seq;
    inject_replay_valid = 1'b1;
    wait_cycles(40);
    link_ack_enable = 1'b1;
    wait_idle(1000, "single-bit error");
    register_expect(REG_ECC_CORRECTED, 32'(exp_ecc_corrected), "ECC_CORRECTED after one corrected replay");
    if (exp_ecc_corrected != 1)
      fail("the flit with the injected single-bit error was not replayed");
    register_expect(REG_ERR_INJECT, 32'd0, "ERR_INJECT after its single-bit flip was used");
    counters_expect("link");

    // double-bit error stops the transmitter
    register_write(REG_ERR_INJECT, 32'h2);
    ecc_double_pending = 1'b1;
    link_ack_enable = 1'b0;
    id = send(make_addr(stream_regions[1], 24'(draw())), 1'b0);
    wait_sent(id, 200, "double-bit error");
    wait_cycles(5);
    tx_fatal_armed = 1'b1;
    inject_replay_seq = ecc_double_seq;
    inject_replay_valid = 1'b1;
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      send_quiet(make_addr(stream_regions[i], 24'(draw())), i[0]);
    wait_cycles(200);
    register_expect(REG_STATUS, 32'h1, "STATUS after an uncorrectable replay error");
    pulse_link_reset(4);
    link_ack_enable = 1'b1;
    wait_host_ready(1000, "after the fatal replay error");
    register_expect(REG_STATUS, 32'h0, "STATUS after the link reset");
    send_quiet(make_addr(stream_regions[2], 24'(draw())), 1'b0);
    send_quiet(make_addr(stream_regions[3], 24'(draw())), 1'b1);
    wait_idle(1000, "traffic after the fatal error");
  endtask

  // RUN: RESETS
  task automatic run_resets();
    int          mark;
    logic [15:0] group_ids[4];
    logic [31:0] ring_id;
    logic [1:0]  status;
    logic [31:0] read_data;
    for (int i = 0; i < 8; i++)
      stream_regions.push_back(normal_region(8'(i * 11 + 6)));
    stream_regions.push_back(class_region(CLASS_UNMAPPED, 8'd77));
    for (int i = 0; i < 16; i++)
      stream_lines.push_back(make_addr(stream_regions[i % 8], 24'(draw())));
    fabric_delay_read = 60;
    fabric_delay_write = 60;
    fabric_jitter = 40;
    mesh_valid_percent = 70;
    ring_pass_percent = 30;
    host_valid_percent = 60;
    host_rsp_ready_percent = 80;
    host_withdraw_percent = 10;
    stream_mode = 3;

    // link reset in mid-traffic, with inputs offered in reset and in its first cycle
    wait_cycles(800);
    mark = mesh_transfers;
    inject_ack_seq = 8'd0;
    inject_ack_valid = 1'b1;
    inject_replay_seq = 8'd0;
    inject_replay_valid = 1'b1;
    inject_rx_in_reset = 1'b1;
    inject_first_cycle = 1'b1;
    pulse_link_reset(6);
    stream_mode = 0;
    wait_host_ready(1000, "link reset");
    if (mesh_transfers == mark)
      fail("mesh traffic stopped during the link reset");
    wait_idle(2000, "first requests after the link reset");
    wait_cycles(20);
    if (rx_credits != RECEIVE_BUFFER_FLITS)
      fail($sformatf("receive credits after the link reset total %0d, expected %0d", rx_credits, RECEIVE_BUFFER_FLITS));
    counters_expect("after the link reset");

    // the mesh and ring resets run beside traffic that never waits on a line
    stream_mode = 1;

    // mesh resets in mid-traffic, the last with sparse traffic and a transfer in its first cycle
    wait_cycles(400);
    mark = accept_count;
    for (int i = 0; i < 4; i++) begin
      mesh_valid_percent = i < 3 ? 100 : 30;
      mesh_force_first = 1'b1;
      mesh_reset_hold = 1'b1;
      wait_cycles(4 + 3 * i);
      mesh_reset_hold = 1'b0;
      wait_cycles(20);
      if (mesh_force_first)
        fail("mesh transfer in the first cycle after the reset was not offered");
    end
    mesh_valid_percent = 70;
    if (accept_count == mark)
      fail("host traffic stopped during the mesh resets");

    // ring reset in mid-traffic, with an access in its first cycle
    wait_cycles(200);
    mark = accept_count;
    ring_id = ring_post(RING_READ, REG_ID, 32'd0);
    wait_cycles(12);
    ring_first_packet = '{id: ring_next_id, packet: ring_packet(RING_READ, RING_NODE, REG_STATUS, 32'd0)};
    ring_next_id++;
    ring_first_armed = 1'b1;
    ring_reset_hold = 1'b1;
    while (!ring_in_reset)
      @(posedge clk_link);
    ring_send_in_reset = 1'b1;
    ring_queue.push_back('{id: 32'hffff_fffe, packet: ring_packet(RING_READ, RING_NODE, REG_ID, 32'd0)});
    wait_cycles(20);
    ring_reset_hold = 1'b0;
    ring_wait(ring_first_packet.id, status, read_data);
    ring_send_in_reset = 1'b0;
    if (status != 2'd0 || read_data[31:3] != 29'd0)
      fail($sformatf("ring read in the first cycle after the ring reset answered status %0d data %h", status, read_data));
    if (ring_responses.exists(ring_id))
      ring_responses.delete(ring_id);
    if (accept_count == mark)
      fail("host traffic stopped during the ring reset");
    stream_mode = 0;
    wait_idle(3000, "resets drain");

    // transmit credits from the first cycle after a link reset
    link_initial_credits = 6;
    link_return_enable = 1'b0;
    pulse_link_reset(4);
    wait_host_ready(1000, "credits after reset");
    mark = flits_sent;
    host_gap = 12;
    host_valid_percent = 100;
    for (int i = 0; i < 10; i++)
      send_quiet(make_addr(stream_regions[i % 8], 24'(draw())), 1'b0);
    wait_cycles(600);
    if (flits_sent - mark != 6)
      fail($sformatf("%0d flits sent on the 6 credits granted from the first cycle after the link reset", flits_sent - mark));
    link_return_enable = 1'b1;
    host_gap = 0;
    wait_idle(2000, "credits after reset");

    // groups of one to four writes, with credits granted one at a time from none
    link_initial_credits = 0;
    link_return_enable = 1'b0;
    pulse_link_reset(4);
    wait_host_ready(1000, "groups on exact credits");
    for (int writes = 1; writes <= 4; writes++) begin
      mark = flits_sent;
      for (int i = 0; i < writes; i++)
        group_ids[i] = send(make_addr(stream_regions[i], 24'(draw())), 1'b1);
      wait_cycles(40);
      if (flits_sent != mark)
        fail("flits sent with no transmit credit");
      credit_drip = 1'b1;
      for (int i = 0; i < writes; i++)
        wait_sent(group_ids[i], 500, "groups on exact credits");
      wait_cycles(4);
      credit_drip = 1'b0;
    end
    link_return_enable = 1'b1;
    wait_idle(2000, "groups on exact credits");

    // credits beyond 255 are not counted
    link_initial_credits = 300;
    link_return_enable = 1'b0;
    pulse_link_reset(4);
    wait_host_ready(1000, "credit count limit");
    wait_cycles(100);
    mark = flits_sent;
    host_gap = 2;
    for (int i = 0; i < 300; i++)
      send_quiet(make_addr(stream_regions[i % 8], 24'(draw())), 1'b0);
    wait_cycles(1200);
    if (flits_sent - mark != MAX_CREDITS)
      fail($sformatf("%0d flits sent on 300 credits, expected the count to stop at %0d", flits_sent - mark, MAX_CREDITS));
    link_return_enable = 1'b1;
    host_gap = 0;
    wait_idle(2000, "credit count limit");
    link_initial_credits = 64;
  endtask

  // RUN: RING
  task automatic run_ring();
    logic [1:0]  status;
    logic [31:0] read_data;
    logic [31:0] first_id;
    logic [31:0] second_id;
    logic [21:0] regions[6];
    logic [21:0] read_only;
    logic [15:0] id;
    int          walks_before;
    int          target;
    ring_pass_percent = 30;

    // registers
    register_expect(REG_ID, ID_VALUE, "ID");
    register_expect(REG_CONTROL, 32'd0, "CONTROL");
    register_expect(REG_STATUS, 32'd0, "STATUS");
    register_write(REG_ERR_INJECT, 32'h4);
    register_expect(REG_ERR_INJECT, 32'h4, "ERR_INJECT after a write");
    register_write(REG_ERR_INJECT, 32'h0);
    register_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT after clearing");
    ring_access(RING_READ, 8'h09, 32'd0, status, read_data);
    if (status != 2'd2)
      fail($sformatf("read of register 09 answered status %0d, expected 2", status));
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'h7);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_expect(REG_STATUS, 32'd0, "STATUS after a write");
    ring_access(RING_WRITE, 8'hf0, 32'h1234, status, read_data);
    if (status != 2'd2)
      fail($sformatf("write of register f0 answered status %0d, expected 2", status));
    send_quiet(make_addr(class_region(CLASS_UNMAPPED, 8'd1), 24'd5), 1'b0);
    send_quiet(make_addr(class_region(CLASS_UNMAPPED, 8'd2), 24'd9), 1'b1);
    wait_idle(500, "access errors for the ring");
    register_expect(REG_ACCESS_ERRORS, 32'd2, "ACCESS_ERRORS");
    register_expect(REG_ACCESS_ERRORS, 32'd2, "ACCESS_ERRORS read a second time");
    register_write(REG_ACCESS_ERRORS, 32'd0);
    exp_access_errors = 0;
    register_expect(REG_ACCESS_ERRORS, 32'd0, "ACCESS_ERRORS after a write");

    // busy answer
    first_id = ring_post(RING_READ, REG_ID, 32'd0);
    second_id = ring_post(RING_READ, REG_CONTROL, 32'd0);
    ring_wait(second_id, status, read_data);
    if (status != 2'd1)
      fail($sformatf("second ring request answered status %0d, expected busy", status));
    ring_wait(first_id, status, read_data);
    if (status != 2'd0 || read_data != ID_VALUE)
      fail("first ring request wrong after a busy answer");

    // ring read in flight across a link reset (R7)
    for (int k = 0; k < 16; k++) begin
      first_id = ring_post(RING_READ, REG_ID, 32'd0);
      wait_cycles(3 * k);
      pulse_link_reset(4 + k % 3);
      ring_wait(first_id, status, read_data);
      if (status != 2'd0 || read_data != ID_VALUE)
        fail($sformatf("ring read across a link reset %0d cycles in answered status %0d data %h", 3 * k, status, read_data));
    end
    wait_host_ready(1000, "after the link resets");

    // a finished read waits behind forwarded packets while the link domain resets
    for (int k = 0; k < 3; k++) begin
      ring_flood = 1'b1;
      first_id = ring_post(RING_READ, REG_ID, 32'd0);
      wait_cycles(60 + 20 * k);
      pulse_link_reset(4 + k);
      wait_cycles(30);
      ring_flood = 1'b0;
      ring_wait(first_id, status, read_data);
      if (status != 2'd0 || read_data != ID_VALUE)
        fail($sformatf("ring read held behind forwarded packets across a link reset answered status %0d data %h",
                       status, read_data));
    end
    wait_host_ready(1000, "after the held ring responses");

    // ring reset during a link-side access
    for (int k = 0; k < 8; k++) begin
      first_id = ring_post(RING_READ, REG_ID, 32'd0);
      wait_cycles(2 + 3 * k);
      ring_first_packet = '{id: ring_next_id, packet: ring_packet(RING_READ, RING_NODE, 8'h0b, 32'd0)};
      ring_next_id++;
      ring_first_armed = 1'b1;
      ring_reset_hold = 1'b1;
      wait_cycles(25);
      ring_reset_hold = 1'b0;
      ring_wait(ring_first_packet.id, status, read_data);
      if (status != 2'd2)
        fail($sformatf("access after a ring reset %0d cycles into a read answered status %0d, expected 2", 2 + 3 * k, status));
      if (ring_responses.exists(first_id))
        ring_responses.delete(first_id);
    end
    register_expect(REG_ID, ID_VALUE, "ID after the ring resets");

    // translation sweep by CONTROL.FLUSH, idle and under traffic
    fabric_delay_read = 30;
    fabric_delay_write = 30;
    for (int i = 0; i < 6; i++) begin
      regions[i] = normal_region(8'(i * 40 + 7));
      stream_regions.push_back(regions[i]);
    end
    warm_regions("flush warm-up");
    walks_before = walk_count;
    longest_ready_low_run = 0;
    flush_armed = 1'b1;
    register_write(REG_CONTROL, 32'h1);
    register_expect(REG_STATUS, 32'h2, "STATUS during the sweep");
    wait_cycles(300);
    register_expect(REG_STATUS, 32'h0, "STATUS after the sweep");
    register_expect(REG_CONTROL, 32'h0, "CONTROL after the sweep");
    if (longest_ready_low_run < SWEEP_CYCLES)
      fail($sformatf("host_req_ready was low for %0d cycles in the sweep, fewer than %0d", longest_ready_low_run, SWEEP_CYCLES));
    warm_regions("after the sweep");
    if (walk_count - walks_before != 6)
      fail($sformatf("%0d walks after the sweep, expected one for each of the 6 regions", walk_count - walks_before));
    host_valid_percent = 50;
    stream_mode = 2;
    wait_cycles(100);
    longest_ready_low_run = 0;
    flush_armed = 1'b1;
    walks_before = walk_count;
    register_write(REG_CONTROL, 32'h1);
    wait_cycles(400);
    stream_mode = 0;
    wait_idle(2000, "sweep under traffic");
    if (longest_ready_low_run < SWEEP_CYCLES)
      fail("sweep under traffic held host_req_ready low for fewer than 256 cycles");
    if (walk_count - walks_before < 6)
      fail("regions did not walk again after the sweep under traffic");
    host_valid_percent = 100;

    // error counters past bit 15 and then to their limit
    // One read flit is left unacknowledged so that every replay request falls inside the
    // window. Stray completions, replay requests and refused writes then each come every cycle.
    read_only = class_region(CLASS_READ_ONLY, 8'd90);
    link_ack_enable = 1'b0;
    id = send(make_addr(regions[0], 24'(draw())), 1'b0);
    wait_sent(id, 200, "counter limit");
    watchdog_cycles = watchdog_cycles + 3 * COUNTER_LIMIT;
    for (int phase = 0; phase < 2; phase++) begin
      target = phase == 0 ? 40000 : COUNTER_LIMIT + 100;
      stray_flood_left = target - exp_stray;
      replay_flood_left = target - exp_replays;
      while (stray_flood_left > 0 || replay_flood_left > 0 || exp_access_errors < target) begin
        if (host_queue.size() < 2 && exp_access_errors + host_queue.size() + int'(host_presenting) < target)
          send_quiet(make_addr(read_only, 24'(draw())), 1'b1);
        @(posedge clk_link);
      end
      wait_idle(1000, "counter limit");
      wait_cycles(40);
      counters_expect(phase == 0 ? "counters past bit 15" : "counters at their limit");
    end
    link_ack_enable = 1'b1;
  endtask

  // RUN: RANDOM
  task automatic run_random();
    logic [7:0] shared_set;
    shared_set = 8'(draw());
    for (int i = 0; i < 6; i++)
      stream_regions.push_back(normal_region(8'(draw())));
    for (int i = 0; i < 3; i++)
      stream_regions.push_back(normal_region(shared_set));
    stream_regions.push_back(class_region(CLASS_UNMAPPED, 8'(draw())));
    stream_regions.push_back(class_region(CLASS_READ_ONLY, 8'(draw())));
    stream_regions.push_back(class_region(CLASS_POISONED, 8'(draw())));
    for (int i = 0; i < 24; i++)
      stream_lines.push_back(make_addr(stream_regions[draw_below(stream_regions.size())], 24'(draw())));
    fabric_delay_read = 20 + draw_below(60);
    fabric_delay_write = 20 + draw_below(60);
    fabric_jitter = draw_below(100);
    fabric_error_header_percent = 50;
    walk_delay_min = 3;
    walk_delay_max = 50;
    walk_ready_percent = 60;
    host_valid_percent = 50 + draw_below(50);
    host_rsp_ready_percent = 50 + draw_below(50);
    host_withdraw_percent = 20;
    fabric_write_data_percent = draw_below(50);
    fabric_read_header_percent = draw_below(30);
    link_error_percent = 2;
    link_ack_interval = 1 + draw_below(12);
    mesh_valid_percent = 50;
    ring_pass_percent = 20;
    stream_mode = 3;
    wait_cycles(4000);
    stream_mode = 0;
    wait_idle(4000, "random drain");
    link_error_percent = 0;
    wait_cycles(40);
    counters_expect("random");
  endtask

  // RUN: PROTOCOL MODEL CASES
  task automatic run_protocol();
    logic [21:0]  region_q;
    logic [21:0]  region_w;
    logic [21:0]  region_x;
    logic [21:0]  region_y;
    logic [21:0]  region_z;
    logic [51:0]  line;
    logic [15:0]  read_id;
    logic [15:0]  final_id;
    logic [511:0] old_data;
    logic [511:0] first_data;
    logic [511:0] second_data;
    fabric_delay_read = 30;
    fabric_delay_write = 30;
    walk_delay_min = 10;
    walk_delay_max = 10;

    // two misses on one region, the second reaching the index stage at every offset from the fill
    for (int gap = 0; gap < 16; gap++) begin
      region_q = normal_region(8'(gap * 3 + 1));
      stream_regions.push_back(region_q);
      host_gap = gap;
      send_quiet(make_addr(region_q, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_q, 24'(draw())), 1'b0);
      wait_idle(500, "two misses on one region");
      host_gap = 0;
      expect_walks(region_q, 1, "two misses on one region");
    end

    // a fill into the LRU way while a request to another set waits, at every offset
    for (int gap = 0; gap < 16; gap++) begin
      region_z = normal_region(8'(100 + gap));
      region_w = {region_z[21:8] ^ 14'h0033, region_z[7:0]};
      region_x = {region_z[21:8] ^ 14'h00cc, region_z[7:0]};
      region_y = {region_z[21:8], 8'(160 + gap)};
      send_quiet(make_addr(region_z, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_w, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_w, 24'(draw())), 1'b0);
      wait_idle(500, "LRU eviction set-up");
      host_gap = gap;
      send_quiet(make_addr(region_x, 24'(draw())), 1'b0);
      send_quiet(make_addr(region_y, 24'(draw())), 1'b1);
      wait_idle(500, "fill under a waiting request");
      host_gap = 0;
      expect_walks(region_y, 1, "fill under a waiting request");
    end

    // read, write and write of one line on consecutive cycles, the first write completing before the read
    capture_enable = 1'b1;
    fabric_delay_read = 90;
    fabric_delay_write = 20;
    for (int i = 0; i < 4; i++) begin
      line = make_addr(stream_regions[i], 24'(draw()));
      old_data = memory_read(fabric_line_of(line));
      read_id = send(line, 1'b0);
      send_quiet(line, 1'b1);
      first_data = host_queue[host_queue.size() - 1].data;
      send_quiet(line, 1'b1);
      second_data = host_queue[host_queue.size() - 1].data;
      wait_idle(1000, "read, write, write");
      final_id = send(line, 1'b0);
      wait_idle(1000, "read after read, write, write");
      expect_captured(final_id, second_data, "read after read, write, write of one line");
      if (captured_data[read_id] != old_data && captured_data[read_id] != first_data && captured_data[read_id] != second_data)
        fail("read before two writes of its line returned a line that was never written");
    end
    capture_enable = 1'b0;
  endtask

  // RUN SELECTION
  task automatic start_run();
    rst_link_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_ring_n = 1'b0;
    link_reset_hold = 1'b1;
    mesh_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    wait_cycles(30);
    judge_link = 1'b1;
    judge_mesh = 1'b1;
    judge_ring = 1'b1;
    wait_cycles(10);
    link_reset_hold = 1'b0;
    mesh_reset_hold = 1'b0;
    ring_reset_hold = 1'b0;
    wait_host_ready(1000, "start");
  endtask

  initial begin
    int seed;

    // bench state, set before the first edge
    cycle = 0;
    error_count = 0;
    run_finished = 1'b0;
    watchdog_cycles = 40000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_link = 64'h2545_f491_4f6c_dd1d ^ 64'(seed);
    random_mesh = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    random_ring = 64'hbf58_476d_1ce4_e5b9 ^ 64'(seed);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    host_req_valid = 1'b0;
    host_req_hdr = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_region = '0;
    walk_rsp_entry = '0;
    link_tx_credit = 1'b0;
    link_ack_valid = 1'b0;
    link_ack_seq = '0;
    link_replay_valid = 1'b0;
    link_replay_seq = '0;
    link_rx_valid = 1'b0;
    link_rx_kind = 1'b0;
    link_rx_tag = '0;
    link_rx_status = '0;
    link_rx_flit = '0;
    mesh_in_valid = 1'b0;
    mesh_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rst_link_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_ring_n = 1'b0;
    link_reset_hold = 1'b1;
    mesh_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    link_sync1 = 1'b0;
    link_sync2 = 1'b0;
    link_reset_applied = 1'b1;
    link_in_reset = 1'b1;
    link_was_in_reset = 1'b1;
    link_first_cycle = 1'b0;
    link_open_cycles = -1;
    link_release_cycle = -1;
    link_port_rise_cycle = 0;
    link_epoch = 0;
    judge_link = 1'b0;
    host_current = '0;
    host_presenting = 1'b0;
    next_host_id = 16'h0100;
    host_valid_percent = 100;
    host_rsp_ready_percent = 100;
    host_gap = 0;
    host_gap_left = 0;
    host_withdraw_percent = 0;
    accept_count = 0;
    response_count = 0;
    host_ready_seen = 1'b0;
    ready_low_run = 0;
    longest_ready_low_run = 0;
    ready_rise_after_reset = 0;
    rsp_waiting = 1'b0;
    rsp_held_hdr = '0;
    rsp_held_data = '0;
    capture_enable = 1'b0;
    stream_mode = 0;
    stream_step = 0;
    walk_delay_min = 8;
    walk_delay_max = 24;
    walk_ready_percent = 80;
    walk_count = 0;
    walk_waiting = 1'b0;
    walk_waiting_region = '0;
    walk_pending = 1'b0;
    parity_inject_pending = 1'b0;
    flush_armed = 1'b0;
    last_ready_low_run = 0;
    cache_clear();
    tx_next_seq = 8'd0;
    tx_oldest = 8'd0;
    tx_unacked = 0;
    tx_credits = 0;
    replay_active = 1'b0;
    replay_next = 8'd0;
    replay_started = 1'b0;
    replay_deadline = 0;
    replay_tail_valid = 1'b0;
    replay_tail_next = 8'd0;
    replay_tail_left = 0;
    replay_request_cycle = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_owner[t] = 16'd0;
      tx_store_flit[t] = '0;
      tx_store_kind[t] = 1'b0;
    end
    tags_busy = 0;
    max_tags_busy = 0;
    writes_outstanding = 0;
    max_writes_outstanding = 0;
    flits_sent = 0;
    flits_replayed = 0;
    latency_enable = 1'b0;
    latency_max = 0;
    latency_last = 0;
    ecc_single_pending = 1'b0;
    ecc_single_valid = 1'b0;
    ecc_single_seq = 8'd0;
    ecc_double_pending = 1'b0;
    ecc_double_valid = 1'b0;
    ecc_double_seq = 8'd0;
    tx_fatal_armed = 1'b0;
    tx_fatal = 1'b0;
    tx_fatal_deadline = 0;
    link_expect_seq = 8'd0;
    link_discard = 1'b0;
    link_replay_pending = 1'b0;
    link_replay_cycle = 0;
    link_replay_from = 8'd0;
    link_replay_delay = 3;
    link_error_percent = 0;
    link_corrupt_armed = 1'b0;
    link_corrupt_seq = 8'd0;
    link_last_good = 8'd0;
    link_good_unacked = 1'b0;
    link_ack_enable = 1'b1;
    link_ack_interval = 4;
    link_initial_credits = 64;
    link_initial_owed = 0;
    credit_drip = 1'b0;
    link_return_owed = 0;
    link_return_enable = 1'b1;
    inject_ack_valid = 1'b0;
    inject_ack_seq = 8'd0;
    inject_replay_valid = 1'b0;
    inject_replay_seq = 8'd0;
    inject_rx_in_reset = 1'b0;
    inject_first_cycle = 1'b0;
    fabric_delay_read = 40;
    fabric_delay_write = 40;
    fabric_jitter = 0;
    fabric_pack_wait = 4;
    fabric_pack_idle_wait = 1;
    fabric_error_header_percent = 0;
    fabric_write_data_percent = 10;
    fabric_read_header_percent = 0;
    rx_credits = 0;
    rx_empty_headers_left = 0;
    rx_empty_header_next = 1'b0;
    full_completion_flits = 0;
    stray_flood_left = 0;
    replay_flood_left = 0;
    exp_parity_errors = 0;
    exp_ecc_corrected = 0;
    exp_stray = 0;
    exp_replays = 0;
    exp_access_errors = 0;
    mesh_sync1 = 1'b0;
    mesh_sync2 = 1'b0;
    mesh_reset_applied = 1'b1;
    mesh_in_reset = 1'b1;
    mesh_open_cycles = -1;
    mesh_force_first = 1'b0;
    judge_mesh = 1'b0;
    mesh_cycle = 0;
    mesh_valid_percent = 30;
    mesh_transfers = 0;
    mesh_stage1_valid = 1'b0;
    mesh_stage1_data = '0;
    mesh_stage2_valid = 1'b0;
    mesh_stage2_data = '0;
    mesh_sent_valid = 1'b0;
    mesh_sent_data = '0;
    ring_next_id = 32'd1;
    ring_sync1 = 1'b0;
    ring_sync2 = 1'b0;
    ring_reset_applied = 1'b1;
    ring_in_reset = 1'b1;
    ring_was_in_reset = 1'b1;
    ring_open_cycles = -1;
    ring_first_armed = 1'b0;
    ring_first_packet = '0;
    ring_send_in_reset = 1'b0;
    judge_ring = 1'b0;
    ring_cycle = 0;
    ring_pass_percent = 5;
    ring_flood = 1'b0;
    ring_passed = 0;

    start_run();
    case (test_name)
      "workload": run_workload();
      "reads": run_reads();
      "latency": run_latency();
      "hazards": run_hazards();
      "translation": run_translation();
      "completions": run_completions();
      "link": run_link();
      "resets": run_resets();
      "ring": run_ring();
      "random": run_random();
      "protocol": run_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(4000, "end of run");
    wait_cycles(20);
    run_finished = 1'b1;
    if (expected_walks.size() != 0)
      fail($sformatf("%0d predicted walks were never requested, the first for region %h", expected_walks.size(), expected_walks[0]));
    if (ring_passed == 0)
      fail("no ring packet passed through the node");
    if (mesh_transfers == 0)
      fail("no mesh transfer reached mesh_out");
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d requests, %0d responses, %0d walks, %0d flits sent, %0d replayed, %0d mesh transfers, %0d ring packets passed",
                   accept_count, response_count, walk_count, flits_sent, flits_replayed, mesh_transfers, ring_passed));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
