`timescale 1ns/1ps

module seq_tb;

  localparam int MAX_WORDS = 65536;
  localparam int RECORDS = 4096;
  localparam int ENGINE_DEPTH = 256;
  localparam logic [7:0] POLL_TAG = 8'hA5;
  localparam logic [63:0] REPLY_LOOSE_MASK = 64'hFFFF_0000_0000_FFFC;  // kind, tag and reserved bits

  // CLOCK AND RESET
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // PORTS
  logic         rtr_cfg_valid = 1'b0;
  logic         rtr_cfg_ready;
  logic         rtr_cfg_last = 1'b0;
  logic [127:0] rtr_cfg_data = '0;
  logic         rtr_sts_valid;
  logic         rtr_sts_ready = 1'b0;
  logic [63:0]  rtr_sts_data;
  logic         dma0_uop_valid;
  logic         dma1_uop_valid;
  logic         mtx_uop_valid;
  logic         vec_uop_valid;
  logic [95:0]  dma0_uop_data;
  logic [95:0]  dma1_uop_data;
  logic [127:0] mtx_uop_data;
  logic [127:0] vec_uop_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  // slot order: dma0, dma1, mtx, vec
  logic         uop_ready [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         sem_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [4:0]   sem_index [4] = '{5'd0, 5'd0, 5'd0, 5'd0};
  logic         uop_valid [4];
  logic [127:0] uop_data [4];

  assign uop_valid[0] = dma0_uop_valid;
  assign uop_valid[1] = dma1_uop_valid;
  assign uop_valid[2] = mtx_uop_valid;
  assign uop_valid[3] = vec_uop_valid;
  assign uop_data[0] = {32'd0, dma0_uop_data};
  assign uop_data[1] = {32'd0, dma1_uop_data};
  assign uop_data[2] = mtx_uop_data;
  assign uop_data[3] = vec_uop_data;

  seq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rtr_cfg_valid  (rtr_cfg_valid),
    .rtr_cfg_ready  (rtr_cfg_ready),
    .rtr_cfg_last   (rtr_cfg_last),
    .rtr_cfg_data   (rtr_cfg_data),
    .rtr_sts_valid  (rtr_sts_valid),
    .rtr_sts_ready  (rtr_sts_ready),
    .rtr_sts_data   (rtr_sts_data),
    .dma0_uop_valid (dma0_uop_valid),
    .dma0_uop_ready (uop_ready[0]),
    .dma0_uop_data  (dma0_uop_data),
    .dma0_sem_valid (sem_valid[0]),
    .dma0_sem_index (sem_index[0]),
    .dma1_uop_valid (dma1_uop_valid),
    .dma1_uop_ready (uop_ready[1]),
    .dma1_uop_data  (dma1_uop_data),
    .dma1_sem_valid (sem_valid[1]),
    .dma1_sem_index (sem_index[1]),
    .mtx_uop_valid  (mtx_uop_valid),
    .mtx_uop_ready  (uop_ready[2]),
    .mtx_uop_data   (mtx_uop_data),
    .mtx_sem_valid  (sem_valid[2]),
    .mtx_sem_index  (sem_index[2]),
    .vec_uop_valid  (vec_uop_valid),
    .vec_uop_ready  (uop_ready[3]),
    .vec_uop_data   (vec_uop_data),
    .vec_sem_valid  (sem_valid[3]),
    .vec_sem_index  (sem_index[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  int max_cycles = 40000;
  bit verbose = 1'b0;
  int errors = 0;

  // DRIVER SETTINGS (channels 0 to 3 are the slots, 4 is the status link)
  int ready_mode [5] = '{0, 0, 0, 0, 0};  // 0 high, 1 random drops, 2 manual
  bit manual_ready [5] = '{1, 1, 1, 1, 1};
  int drop_percent [5] = '{0, 0, 0, 0, 0};
  int drop_max [5] = '{1, 1, 1, 1, 1};
  int long_percent [5] = '{0, 0, 0, 0, 0};
  int long_min [5] = '{1, 1, 1, 1, 1};
  int long_max [5] = '{1, 1, 1, 1, 1};
  int hold_left [5] = '{0, 0, 0, 0, 0};
  int gap_percent = 0;
  int cfg_gap = 0;
  bit junk_inputs = 1'b0;
  int delay_min = 2;
  int delay_max = 2;
  int unsigned drive_state = 32'h1234_5678;
  int unsigned test_state = 32'h8765_4321;

  // QUEUES
  // Per-slot queues are rings with counters, because Verilator 5.046 mixes up the elements of an array of
  // queues when the index is an unrolled loop variable.
  logic [135:0] cfg_queue [$];        // {marker, flags, data}; flag bit 0 is rtr_cfg_last
  bit           cfg_presenting = 1'b0;
  logic [127:0] expected_uop [4][0:MAX_WORDS-1];
  int           uop_head [4] = '{0, 0, 0, 0};
  int           uop_tail [4] = '{0, 0, 0, 0};
  logic [63:0]  expected_status [$];
  logic [63:0]  expected_status_mask [$];
  logic [63:0]  loose_status [$];      // words whose place among the others is free
  logic [63:0]  loose_status_mask [$];
  logic [63:0]  free_status [$];       // words whose place is free even among the loose ones
  logic [63:0]  maybe_status [$];      // words that may come once at any place, or not at all
  bit           uops_undefined = 1'b0; // micro-ops of a program that breaks a loop rule are counted, not judged
  logic [36:0]  engine_queue [4][0:ENGINE_DEPTH-1];  // {due edge, semaphore}
  int           engine_head [4] = '{0, 0, 0, 0};
  int           engine_tail [4] = '{0, 0, 0, 0};

  // MONITOR STATE
  int unsigned edge_count = 0;
  event tick;
  bit reset_acted = 1'b0;
  bit rst_prev = 1'b1;
  int since_release = 0;
  bit [5:0] fall_moves = '0;           // transfers at the first edge after the fall: slots, status, configuration
  int first_flit_after_release = 0;
  bit prev_valid [5] = '{0, 0, 0, 0, 0};
  bit prev_taken [5] = '{0, 0, 0, 0, 0};
  logic [127:0] prev_data [5];
  int take_count [5] = '{0, 0, 0, 0, 0};
  int checked_count [5] = '{0, 0, 0, 0, 0};
  int take_edge [5][0:RECORDS-1];     // edges of the first transfers since the records were cleared
  logic [63:0] status_record [0:RECORDS-1];  // the status words of those transfers
  int valid_edge [5][0:RECORDS-1];    // edges at which each word's valid was first seen
  int valid_count [5] = '{0, 0, 0, 0, 0};
  int last_take [5] = '{0, 0, 0, 0, 0};
  logic [63:0] last_status = '0;
  int low_cycles [5] = '{0, 0, 0, 0, 0};
  int low_run [5] = '{0, 0, 0, 0, 0};
  int longest_low [5] = '{0, 0, 0, 0, 0};
  int last_sem_edge [32];
  int quiet_cycles = 0;
  int cfg_taken_count = 0;
  int start_edge = 0;
  bit cfg_ready_now = 1'b0;
  bit cfg_ready_seen_low = 1'b0;
  int frame_state = 0;                 // 0 discard to last, 1 header, 2 payload
  int frame_left = 0;
  int reads_accepted = 0;
  int replies_seen = 0;
  int last_reply_edge = 0;
  bit poll_outstanding = 1'b0;
  logic [63:0] poll_reply = '0;
  bit reset_probe = 1'b0;
  logic [4:0] probe_sem = 5'd12;

  // PROGRAM IMAGE FOR DIRECTED TESTS
  logic [255:0] image [0:1023];
  bit dirty [0:1023];

  logic [131:0] file_words [0:MAX_WORDS-1];
  logic [31:0] counts [0:5];

  // REPORTING
  function automatic string channel_name(int c);
    case (c)
      0: return "dma0";
      1: return "dma1";
      2: return "mtx";
      3: return "vec";
      default: return "sts";
    endcase
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) $display("FAIL edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", edge_count, message);
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned xorshift(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned drive_random(int unsigned n);
    drive_state = xorshift(drive_state);
    return (n == 0) ? 0 : drive_state % n;
  endfunction

  function automatic int unsigned test_random(int unsigned n);
    test_state = xorshift(test_state);
    return (n == 0) ? 0 : test_state % n;
  endfunction

  // WORD FORMATS
  function automatic logic [47:0] slot_field(bit wait_bit, logic [4:0] sem, logic [2:0] stream_a, logic [2:0] stream_b,
                                             bit load, logic [2:0] load_stream, logic [5:0] load_desc, logic [25:0] op);
    return {op, load_desc, load_stream, load, stream_b, stream_a, sem, wait_bit};
  endfunction

  function automatic logic [127:0] dma_uop(logic [25:0] op, logic [39:0] address_a, logic [39:0] address_b);
    return {32'd0, address_b, address_a, op[15:0]};
  endfunction

  function automatic logic [127:0] vm_uop(logic [25:0] op, logic [10:0] attr_a, logic [10:0] attr_b,
                                          logic [39:0] address_a, logic [39:0] address_b);
    return {address_b, address_a, attr_b, attr_a, op};
  endfunction

  function automatic logic [127:0] plain_uop(int slot, logic [25:0] op);
    return (slot < 2) ? dma_uop(op, 40'd0, 40'd0) : vm_uop(op, 11'd0, 11'd0, 40'd0, 40'd0);
  endfunction

  function automatic logic [63:0] event_word(logic [13:0] pc, int unsigned number);
    return {4'h1, 12'd0, number, 2'd0, pc};
  endfunction

  function automatic logic [63:0] done_word(logic [13:0] pc, int unsigned count, bit by_stop, bit by_order);
    return {4'h2, 10'd0, by_order, by_stop, count, 2'd0, pc};
  endfunction

  function automatic logic [63:0] error_word(logic [7:0] bits);
    return {4'h3, 52'd0, bits};
  endfunction

  function automatic logic [63:0] reply_word(bit running, bit idle, logic [7:0] tag, int unsigned count);
    return {4'h4, 12'd0, count, tag, 6'd0, idle, running};
  endfunction

  // EXPECTED WORDS
  function automatic void expect_uop(int slot, logic [127:0] word);
    if (uop_tail[slot] - uop_head[slot] >= MAX_WORDS) begin
      fail("bench fault: expected micro-op queue full");
      return;
    end
    expected_uop[slot][uop_tail[slot] % MAX_WORDS] = word;
    uop_tail[slot] = uop_tail[slot] + 1;
  endfunction

  function automatic void expect_status(logic [63:0] word);
    expected_status.push_back(word);
    expected_status_mask.push_back('1);
  endfunction

  function automatic void expect_status_masked(logic [63:0] word, logic [63:0] mask);
    expected_status.push_back(word);
    expected_status_mask.push_back(mask);
  endfunction

  function automatic void expect_loose(logic [63:0] word, logic [63:0] mask);
    loose_status.push_back(word);
    loose_status_mask.push_back(mask);
  endfunction

  function automatic void expect_free(logic [63:0] word);
    free_status.push_back(word);
  endfunction

  function automatic void expect_maybe(logic [63:0] word);
    maybe_status.push_back(word);
  endfunction

  function automatic void push_increment(int port, int unsigned due, logic [4:0] sem);
    if (engine_tail[port] - engine_head[port] >= ENGINE_DEPTH) begin
      fail("bench fault: engine increment queue full");
      return;
    end
    engine_queue[port][engine_tail[port] % ENGINE_DEPTH] = {due, sem};
    engine_tail[port] = engine_tail[port] + 1;
  endfunction

  function automatic bit expected_empty();
    for (int p = 0; p < 4; p++) if (uop_tail[p] != uop_head[p]) return 1'b0;
    return expected_status.size() == 0 && loose_status.size() == 0 && free_status.size() == 0;
  endfunction

  function automatic void check_uop(int p, logic [127:0] word);
    logic [127:0] want;
    checked_count[p] = checked_count[p] + 1;
    if (uops_undefined) return;
    if (uop_tail[p] == uop_head[p]) begin
      fail($sformatf("%s micro-op %0d is extra: %h", channel_name(p), checked_count[p], word));
      return;
    end
    want = expected_uop[p][uop_head[p] % MAX_WORDS];
    uop_head[p] = uop_head[p] + 1;
    if (word !== want)
      fail($sformatf("%s micro-op %0d is %h, expected %h", channel_name(p), checked_count[p], word, want));
  endfunction

  function automatic void check_status(logic [63:0] word);
    checked_count[4] = checked_count[4] + 1;
    if (expected_status.size() != 0 && ((word ^ expected_status[0]) & expected_status_mask[0]) == 64'd0) begin
      void'(expected_status.pop_front());
      void'(expected_status_mask.pop_front());
      return;
    end
    if (loose_status.size() != 0 && ((word ^ loose_status[0]) & loose_status_mask[0]) == 64'd0) begin
      void'(loose_status.pop_front());
      void'(loose_status_mask.pop_front());
      return;
    end
    for (int i = 0; i < free_status.size(); i++)
      if (word === free_status[i]) begin
        free_status.delete(i);
        return;
      end
    for (int i = 0; i < maybe_status.size(); i++)
      if (word === maybe_status[i]) begin
        maybe_status.delete(i);
        return;
      end
    if (poll_outstanding && word[63:60] == 4'h4 && word[15:8] == POLL_TAG) begin
      poll_outstanding = 1'b0;
      poll_reply = word;
      return;
    end
    if (expected_status.size() != 0)
      fail($sformatf("status word %0d is %h, expected %h", checked_count[4], word, expected_status[0]));
    else if (loose_status.size() != 0)
      fail($sformatf("status word %0d is %h, expected %h", checked_count[4], word, loose_status[0]));
    else
      fail($sformatf("status word %0d is extra: %h", checked_count[4], word));
  endfunction

  // PACKET FRAMING, FOR THE STATUS READS THAT MUST BE ANSWERED
  function automatic int packet_length(logic [3:0] opcode);
    case (opcode)
      4'd1, 4'd2: return 3;
      4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic void frame_flit(logic [127:0] data, bit last);
    case (frame_state)
      0: if (last) frame_state = 1;
      1: begin
        int length = packet_length(data[127:124]);
        if (length == 0) frame_state = last ? 1 : 0;
        else if (length == 1) begin
          if (!last) frame_state = 0;
          else if (data[127:124] == 4'd7) reads_accepted = reads_accepted + 1;
        end else if (!last) begin
          frame_state = 2;
          frame_left = length - 1;
        end
      end
      default: begin
        frame_left = frame_left - 1;
        if (last) frame_state = 1;
        else if (frame_left == 0) frame_state = 0;
      end
    endcase
  endfunction

  // READY PATTERNS
  function automatic bit pick_ready(int c);
    if (ready_mode[c] == 0) return 1'b1;
    if (ready_mode[c] == 2) return manual_ready[c];
    if (hold_left[c] > 0) begin
      hold_left[c] = hold_left[c] - 1;
      return 1'b0;
    end
    if (drive_random(1000) < 10 * drop_percent[c]) begin
      if (drive_random(100) < long_percent[c])
        hold_left[c] = long_min[c] - 1 + drive_random(long_max[c] - long_min[c] + 1);
      else
        hold_left[c] = drive_random(drop_max[c]);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // MONITOR AND DRIVERS
  always @(posedge clk) begin : monitor
    bit judging;
    bit fall;
    bit moved;
    bit quiet_now;
    int unsigned next_edge;
    logic [135:0] flit;
    logic [36:0] increment;

    edge_count = edge_count + 1;
    fall = !rst_n && rst_prev;
    judging = reset_acted;
    if (!rst_n) since_release = 0;
    else if (since_release < 1000000) since_release = since_release + 1;
    if (fall) fall_moves = '0;
    cfg_ready_now = rtr_cfg_ready;

    // reset table
    if (judging && !rst_n && !fall) begin
      if (rtr_cfg_ready) fail("rtr_cfg_ready high during reset");
      if (rtr_sts_valid) fail("rtr_sts_valid high during reset");
      for (int p = 0; p < 4; p++)
        if (uop_valid[p]) fail($sformatf("%s_uop_valid high during reset", channel_name(p)));
    end
    if (judging && rst_n && since_release <= 4 && rtr_cfg_ready)
      fail($sformatf("rtr_cfg_ready high at edge %0d after reset release", since_release));
    if (judging && rst_n && since_release == 5 && !rtr_cfg_ready)
      fail("rtr_cfg_ready low at edge 5 after reset release");

    if (judging && $isunknown({rtr_cfg_ready, rtr_sts_valid, rtr_sts_data, dma0_uop_valid, dma0_uop_data,
                               dma1_uop_valid, dma1_uop_data, mtx_uop_valid, mtx_uop_data,
                               vec_uop_valid, vec_uop_data, scan_out}))
      fail("unknown value on an output");

    // configuration link
    if (rtr_cfg_valid && rtr_cfg_ready) begin
      if (cfg_queue.size() == 0) begin
        fail("bench fault: flit taken from an empty queue");
      end else begin
        flit = cfg_queue.pop_front();
        if (flit[132]) start_edge = edge_count;
      end
      cfg_taken_count = cfg_taken_count + 1;
      if (rst_n && first_flit_after_release == 0) first_flit_after_release = since_release;
      if (fall) fall_moves[5] = 1'b1;
      frame_flit(rtr_cfg_data, rtr_cfg_last);
      if (verbose) $display("edge %0d cfg %0d %h", edge_count, rtr_cfg_last, rtr_cfg_data);
    end
    if (judging && rst_n && since_release >= 5 && !rtr_cfg_ready) begin
      cfg_ready_seen_low = 1'b1;
      if (reads_accepted == replies_seen && edge_count > last_reply_edge + 2)
        fail("rtr_cfg_ready low while no status reply waits");
    end

    // slots and status link
    for (int c = 0; c < 5; c++) begin
      bit valid_now;
      bit ready_now;
      logic [127:0] data_now;
      if (c < 4) begin
        valid_now = uop_valid[c];
        ready_now = uop_ready[c];
        data_now = uop_data[c];
      end else begin
        valid_now = rtr_sts_valid;
        ready_now = rtr_sts_ready;
        data_now = {64'd0, rtr_sts_data};
      end
      moved = valid_now && ready_now;
      if (judging && rst_n && !ready_now) begin
        low_cycles[c] = low_cycles[c] + 1;
        low_run[c] = low_run[c] + 1;
        if (low_run[c] > longest_low[c]) longest_low[c] = low_run[c];
      end else begin
        low_run[c] = 0;
      end

      if (judging && rst_prev && prev_valid[c] && !prev_taken[c]) begin
        if (!valid_now)
          fail($sformatf("%s valid dropped before its transfer", channel_name(c)));
        else if (data_now !== prev_data[c])
          fail($sformatf("%s data changed while valid: %h, then %h", channel_name(c), prev_data[c], data_now));
      end
      if (judging && valid_now && (!prev_valid[c] || prev_taken[c])) begin
        if (valid_count[c] < RECORDS) valid_edge[c][valid_count[c]] = edge_count;
        valid_count[c] = valid_count[c] + 1;
      end

      if (moved) begin
        if (verbose) $display("edge %0d %s %h", edge_count, channel_name(c), data_now);
        if (fall) fall_moves[c] = 1'b1;
        if (take_count[c] < RECORDS) take_edge[c][take_count[c]] = edge_count;
        if (c == 4 && take_count[c] < RECORDS) status_record[take_count[c]] = data_now[63:0];
        take_count[c] = take_count[c] + 1;
        last_take[c] = edge_count;
        if (c < 4) begin
          if (judging) check_uop(c, data_now);
          if (data_now[15]) begin
            next_edge = edge_count + delay_min + drive_random(delay_max - delay_min + 1);
            push_increment(c, next_edge, data_now[14:10]);
          end
        end else begin
          if (data_now[63:60] == 4'h4) begin
            replies_seen = replies_seen + 1;
            last_reply_edge = edge_count;
          end
          last_status = data_now[63:0];
          if (judging) check_status(data_now[63:0]);
        end
      end
      prev_valid[c] = valid_now;
      prev_taken[c] = moved;
      prev_data[c] = data_now;
    end

    for (int p = 0; p < 4; p++)
      if (rst_n && sem_valid[p]) last_sem_edge[sem_index[p]] = edge_count;

    quiet_now = !rtr_sts_valid && !rtr_cfg_valid && cfg_queue.size() == 0;
    for (int p = 0; p < 4; p++)
      if (uop_valid[p] || engine_tail[p] != engine_head[p]) quiet_now = 1'b0;
    quiet_cycles = quiet_now ? quiet_cycles + 1 : 0;

    if (fall) begin
      reset_acted = 1'b1;
      frame_state = 0;
      reads_accepted = replies_seen;
      first_flit_after_release = 0;
    end
    rst_prev = rst_n;

    // readies for the next edge
    for (int p = 0; p < 4; p++) uop_ready[p] <= pick_ready(p);
    rtr_sts_ready <= pick_ready(4);

    // semaphore increments for the next edge
    for (int p = 0; p < 4; p++) begin
      if (reset_probe) begin
        next_edge = rst_n ? since_release + 1 : 1;
        if (next_edge <= 3 || (next_edge == 4 && p == 0)) begin
          sem_valid[p] <= 1'b1;
          sem_index[p] <= probe_sem;
        end else begin
          sem_valid[p] <= 1'b0;
          sem_index[p] <= 5'd0;
          if (p == 3) reset_probe = 1'b0;
        end
      end else if (engine_tail[p] != engine_head[p]
                   && engine_queue[p][engine_head[p] % ENGINE_DEPTH][36:5] <= edge_count + 1) begin
        increment = engine_queue[p][engine_head[p] % ENGINE_DEPTH];
        engine_head[p] = engine_head[p] + 1;
        sem_valid[p] <= 1'b1;
        sem_index[p] <= increment[4:0];
      end else begin
        sem_valid[p] <= 1'b0;
        sem_index[p] <= junk_inputs ? 5'(drive_random(32)) : 5'd0;
      end
    end

    // configuration flit for the next edge
    if (rtr_cfg_valid && rtr_cfg_ready && gap_percent > 0 && drive_random(100) < gap_percent)
      cfg_gap = 1 + drive_random(4);
    if (rtr_cfg_valid && !rtr_cfg_ready) begin
      cfg_presenting = 1'b1;
    end else if (cfg_gap > 0 || cfg_queue.size() == 0) begin
      if (cfg_gap > 0) cfg_gap = cfg_gap - 1;
      cfg_presenting = 1'b0;
      rtr_cfg_valid <= 1'b0;
      rtr_cfg_last <= junk_inputs ? 1'(drive_random(2)) : 1'b0;
      rtr_cfg_data <= junk_inputs ? {xorshift(drive_state + 1), xorshift(drive_state + 2),
                                     xorshift(drive_state + 3), xorshift(drive_state + 4)} : 128'd0;
    end else begin
      cfg_presenting = 1'b1;
      rtr_cfg_valid <= 1'b1;
      rtr_cfg_last <= cfg_queue[0][128];
      rtr_cfg_data <= cfg_queue[0][127:0];
    end

    if (edge_count >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
    if (errors > 40) finish_run();
    -> tick;
  end

  // ENDING A RUN
  function automatic void finish_run();
    $display("%0d edges; words checked: dma0 %0d, dma1 %0d, mtx %0d, vec %0d, status %0d", edge_count,
             checked_count[0], checked_count[1], checked_count[2], checked_count[3], checked_count[4]);
    $display("ready low (cycles, longest): dma0 %0d %0d, dma1 %0d %0d, mtx %0d %0d, vec %0d %0d, status %0d %0d",
             low_cycles[0], longest_low[0], low_cycles[1], longest_low[1], low_cycles[2], longest_low[2],
             low_cycles[3], longest_low[3], low_cycles[4], longest_low[4]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // WAITING
  task automatic step(int n = 1);
    repeat (n) @(tick);
  endtask

  task automatic wait_sent();
    while (cfg_queue.size() != 0) step();
  endtask

  task automatic wait_expected(int limit, string what);
    int waited = 0;
    while (!expected_empty() && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (!expected_empty()) begin
      for (int p = 0; p < 4; p++)
        if (uop_tail[p] != uop_head[p])
          fail($sformatf("%s: %0d %s micro-ops missing, next %h", what, uop_tail[p] - uop_head[p],
                         channel_name(p), expected_uop[p][uop_head[p] % MAX_WORDS]));
      if (expected_status.size() != 0)
        fail($sformatf("%s: %0d status words missing, next %h", what, expected_status.size(), expected_status[0]));
      if (loose_status.size() != 0)
        fail($sformatf("%s: %0d status words missing, next %h", what, loose_status.size(), loose_status[0]));
      if (free_status.size() != 0)
        fail($sformatf("%s: %0d status words missing, one is %h", what, free_status.size(), free_status[0]));
      flush_expected();
    end
  endtask

  task automatic wait_quiet(int n);
    while (quiet_cycles < n) step();
  endtask

  // The router waits for idle as the interface describes: it reads the status until bit 1 is set.
  task automatic wait_idle();
    int polls = 0;
    wait_sent();
    wait_quiet(32);
    forever begin
      poll_outstanding = 1'b1;
      push_flit({4'd7, 116'd0, POLL_TAG}, 1'b1, 1'b0);
      while (poll_outstanding) step();
      if (poll_reply[1]) break;
      polls = polls + 1;
      if (polls > 50) begin
        fail("the sequencer never reports idle");
        break;
      end
      step(32);
    end
    step(32);
  endtask

  function automatic void flush_expected();
    for (int p = 0; p < 4; p++) uop_head[p] = uop_tail[p];
    expected_status.delete();
    expected_status_mask.delete();
    loose_status.delete();
    loose_status_mask.delete();
    free_status.delete();
    maybe_status.delete();
  endfunction

  function automatic void clear_records();
    for (int c = 0; c < 5; c++) begin
      take_count[c] = 0;
      valid_count[c] = 0;
    end
  endfunction

  // PACKETS
  function automatic void push_flit(logic [127:0] data, bit last, bit marker);
    cfg_queue.push_back({3'd0, marker, 3'd0, last, data});
  endfunction

  function automatic void send_nop();
    push_flit(128'd0, 1'b1, 1'b0);
  endfunction

  function automatic void send_store_line(int line);
    logic [127:0] header = '0;
    header[127:124] = 4'd1;
    header[9:0] = 10'(line);
    push_flit(header, 1'b0, 1'b0);
    push_flit(image[line][127:0], 1'b0, 1'b0);
    push_flit(image[line][255:128], 1'b1, 1'b0);
  endfunction

  function automatic void send_desc(int slot, int desc, logic [39:0] base, logic [10:0] attr, logic [23:0] stride0,
                                    logic [23:0] stride1, logic [23:0] stride2, logic [23:0] stride3);
    logic [127:0] header = '0;
    header[127:124] = 4'd2;
    header[5:0] = 6'(desc);
    header[9:8] = 2'(slot);
    push_flit(header, 1'b0, 1'b0);
    push_flit({77'd0, attr, base}, 1'b0, 1'b0);
    push_flit({32'd0, stride3, stride2, stride1, stride0}, 1'b1, 1'b0);
  endfunction

  function automatic void send_loop(int level, bit enable, logic [13:0] start_pc, logic [13:0] end_pc,
                                    logic [9:0] end_line, logic [15:0] trip);
    logic [127:0] header = '0;
    header[127:124] = 4'd3;
    header[1:0] = 2'(level);
    header[2] = enable;
    header[17:4] = start_pc;
    header[33:20] = end_pc;
    header[45:36] = end_line;
    header[63:48] = trip;
    push_flit(header, 1'b1, 1'b0);
  endfunction

  function automatic void send_sem(int sem, int count);
    logic [127:0] header = '0;
    header[127:124] = 4'd4;
    header[4:0] = 5'(sem);
    header[15:8] = 8'(count);
    push_flit(header, 1'b1, 1'b0);
  endfunction

  function automatic void send_start(logic [13:0] pc);
    logic [127:0] header = '0;
    header[127:124] = 4'd5;
    header[13:0] = pc;
    push_flit(header, 1'b1, 1'b1);
  endfunction

  function automatic void send_status_read(logic [7:0] tag);
    logic [127:0] header = '0;
    header[127:124] = 4'd7;
    header[7:0] = tag;
    push_flit(header, 1'b1, 1'b0);
  endfunction

  // PROGRAMS
  function automatic void put_parcel(int pc, logic [15:0] value);
    int line = (pc >> 4) & 1023;
    image[line][16 * (pc & 15) +: 16] = value;
    dirty[line] = 1'b1;
  endfunction

  // Writes one bundle and returns the PC after it.
  function automatic int put_bundle(int pc, logic [3:0] mask, bit stop, bit event_bit,
                                    logic [47:0] field0, logic [47:0] field1, logic [47:0] field2, logic [47:0] field3);
    logic [47:0] fields [4];
    fields[0] = field0;
    fields[1] = field1;
    fields[2] = field2;
    fields[3] = field3;
    put_parcel(pc, {10'd0, event_bit, stop, mask});
    pc = pc + 1;
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        put_parcel(pc, fields[s][15:0]);
        put_parcel(pc + 1, fields[s][31:16]);
        put_parcel(pc + 2, fields[s][47:32]);
        pc = pc + 3;
      end
    end
    return pc & 16383;
  endfunction

  function automatic void store_program();
    for (int line = 0; line < 1024; line++) begin
      if (dirty[line]) begin
        send_store_line(line);
        dirty[line] = 1'b0;
      end
    end
  endfunction

  function automatic void inject_increment(int port, int sem, int delay);
    push_increment(port, edge_count + delay, 5'(sem));
  endfunction

  // RESET
  // rst_n falls between edges. The flit for the first cycle after release is queued during the reset.
  task automatic apply_reset(int low_edges, bit in_traffic, bit nop_first, bit probe);
    logic [135:0] head;
    if (!in_traffic && !expected_empty()) wait_expected(2000, "before reset");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_probe = probe;
    step();
    flush_expected();
    for (int p = 0; p < 4; p++) engine_head[p] = engine_tail[p];
    if (cfg_presenting && cfg_queue.size() != 0) begin
      head = cfg_queue[0];
      cfg_queue.delete();
      cfg_queue.push_back(head);
    end else begin
      cfg_queue.delete();
    end
    poll_outstanding = 1'b0;
    if (nop_first && cfg_queue.size() == 0) send_nop();
    step(low_edges - 1);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    step();
  endtask

  task automatic power_up_reset();
    for (int line = 0; line < 1024; line++) begin
      image[line] = '0;
      dirty[line] = 1'b0;
    end
    for (int s = 0; s < 32; s++) last_sem_edge[s] = 0;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    step(6);
    send_nop();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    step();
  endtask

  // CASE FILES
  task automatic run_case(string name, int limit);
    string dir;
    int fd;
    string files [5];
    dir = {"tests/cases/", name, "/"};
    files = '{"exp_dma0.hex", "exp_dma1.hex", "exp_mtx.hex", "exp_vec.hex", "exp_sts.hex"};
    fd = $fopen({dir, "counts.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot read ", dir, "counts.hex"});
      return;
    end
    $fclose(fd);
    $readmemh({dir, "counts.hex"}, counts);
    $display("case %s: %0d flits, %0d %0d %0d %0d micro-ops, %0d status words", name, counts[0], counts[1],
             counts[2], counts[3], counts[4], counts[5]);

    for (int f = 0; f < 5; f++) begin
      if (counts[f + 1] == 0) continue;
      if (counts[f + 1] > MAX_WORDS) begin
        fail({"too many words in ", files[f]});
        return;
      end
      $readmemh({dir, files[f]}, file_words, 0, counts[f + 1] - 1);
      for (int i = 0; i < counts[f + 1]; i++) begin
        if (f < 4) expect_uop(f, file_words[i][127:0]);
        else expect_status(file_words[i][63:0]);
      end
    end

    clear_records();
    $readmemh({dir, "cfg.hex"}, file_words, 0, counts[0] - 1);
    for (int i = 0; i < counts[0]; i++) begin
      if (file_words[i][129]) wait_idle();
      cfg_queue.push_back({4'd0, file_words[i]});
    end
    wait_sent();
    wait_expected(limit, {"case ", name});
    wait_quiet(64);
  endtask

  // DIRECTED: FETCH LATENCY FROM EVERY BANK
  task automatic test_banks();
    int latency_min = 1000;
    int latency_max = 0;
    for (int quad = 0; quad < 4; quad++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int line = 4 * ((7 + 37 * (4 * quad + bank)) % 256) + quad;
        int parcel = 4 * bank + ((bank == 3) ? 0 : (quad + bank) % 4);
        int pc = 16 * line + parcel;
        int first_take;
        logic [25:0] ops [4];
        for (int s = 0; s < 4; s++) ops[s] = 26'h0B000 + 26'(16 * (4 * quad + bank) + s);
        void'(put_bundle(pc, 4'hF, 1'b1, 1'(bank % 2),
                         slot_field(0, 0, 0, 0, 0, 0, 0, ops[0]), slot_field(0, 0, 0, 0, 0, 0, 0, ops[1]),
                         slot_field(0, 0, 0, 0, 0, 0, 0, ops[2]), slot_field(0, 0, 0, 0, 0, 0, 0, ops[3])));
        store_program();
        wait_sent();
        step(4);
        clear_records();
        for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
        expect_status(done_word(14'(pc), 1, 0, 0));
        send_start(14'(pc));
        wait_expected(400, $sformatf("bank program at PC %0d", pc));
        first_take = 0;
        for (int s = 0; s < 4; s++) begin
          if (take_count[s] == 0) continue;
          if (first_take == 0 || take_edge[s][0] < first_take) first_take = take_edge[s][0];
          if (take_edge[s][0] != start_edge + 11)
            fail($sformatf("quad %0d bank %0d: %s micro-op taken %0d edges after START, expected 11", quad, bank,
                           channel_name(s), take_edge[s][0] - start_edge));
        end
        if (first_take != 0) begin
          int latency = first_take - start_edge - 7;
          $display("quad %0d bank %0d line %0d parcel %0d: fetch latency %0d", quad, bank, line, parcel, latency);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != 4) fail($sformatf("quad %0d bank %0d: fetch latency %0d, expected 4", quad, bank, latency));
        end
        wait_idle();
      end
    end

    // a program that wraps from line 1023 to line 0
    begin
      int pc = 16 * 1023 + 12;
      clear_records();
      for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, 26'h0B400 + 26'(s)));
      pc = put_bundle(pc, 4'hF, 1'b0, 1'b1,
                      slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B400), slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B401),
                      slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B402), slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B403));
      void'(put_bundle(pc, 4'h1, 1'b1, 1'b0, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B404), 48'd0, 48'd0, 48'd0));
      expect_uop(0, plain_uop(0, 26'h0B404));
      expect_status(event_word(16 * 1023 + 12, 0));
      expect_status(done_word(14'(pc), 2, 0, 0));
      store_program();
      send_start(16 * 1023 + 12);
      wait_expected(400, "program across the last line");
      wait_idle();
    end

    if (latency_max > 0) begin
      $display("FIGURE fetch_latency_cycles %0d", latency_max);
      $display("FIGURE fetch_latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  // DIRECTED: ALMOST-FULL THRESHOLD OF EACH SLOT QUEUE
  // With one engine's ready held low, its slot takes 9 micro-ops: one in the output register and 8 in the queue,
  // whose flag rises at 6 entries (2 free) while two more bundles are still on their way. Every bundle has every
  // slot, so the other engines take exactly 9 micro-ops each before the front end holds.
  task automatic test_slot_stall();
    for (int held = 0; held < 4; held++) begin
      int pc = 16 * (600 + 24 * held) + 5;
      int first_pc = pc;
      int last_pc = pc;
      int bundles = 24;
      logic [47:0] fields [4];
      clear_records();
      for (int b = 0; b < bundles; b++) begin
        for (int s = 0; s < 4; s++) begin
          logic [25:0] op = 26'h2000 + 26'(128 * held + 4 * b + s);
          fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, op);
          expect_uop(s, plain_uop(s, op));
        end
        last_pc = pc;
        pc = put_bundle(pc, 4'hF, 1'(b == bundles - 1), 1'b0, fields[0], fields[1], fields[2], fields[3]);
      end
      store_program();
      expect_status(done_word(14'(last_pc), bundles, 0, 0));
      wait_sent();
      ready_mode[held] = 2;
      manual_ready[held] = 1'b0;
      step(2);
      send_start(14'(first_pc));
      wait_sent();
      step(80);
      for (int s = 0; s < 4; s++)
        if (take_count[s] != ((s == held) ? 0 : 9))
          fail($sformatf("%s held: %0d %s micro-ops taken before the stall, expected %0d", channel_name(held),
                         take_count[s], channel_name(s), (s == held) ? 0 : 9));
      manual_ready[held] = 1'b1;
      wait_expected(400, $sformatf("%s released", channel_name(held)));
      ready_mode[held] = 0;
      wait_idle();
    end
  endtask

  // DIRECTED: LINE WINDOW AFTER A ONE-LINE LOOP
  // A one-bundle body inside one line takes a line a cycle, and the fetch engine sends only one a cycle because the
  // loop top is in the same quad, so the window holds a single line. As the loop completes, two lines arrive at once
  // behind it. Straight-line code with random operation bits follows across four more lines.
  task automatic test_line_window();
    for (int variant = 0; variant < 8; variant++) begin
      int line = 300 + 8 * variant;
      int body_pc = 16 * line + variant % 4;
      int trip = 10 + variant;
      int executed;
      int pc;
      int last_pc = 0;
      logic [25:0] ops [4];
      logic [47:0] fields [4];
      clear_records();
      for (int s = 0; s < 4; s++) begin
        ops[s] = 26'(test_random(1 << 26)) & ~26'h8000;
        fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, ops[s]);
      end
      pc = put_bundle(body_pc, 4'hF, 1'b0, 1'b0, fields[0], fields[1], fields[2], fields[3]);
      for (int i = 0; i < trip; i++)
        for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
      executed = trip;
      while (last_pc < 16 * (line + 4)) begin
        logic [3:0] mask = 4'(test_random(16));
        for (int s = 0; s < 4; s++) begin
          ops[s] = 26'(test_random(1 << 26)) & ~26'h8000;
          fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, ops[s]);
          if (mask[s]) expect_uop(s, plain_uop(s, ops[s]));
        end
        last_pc = pc;
        pc = put_bundle(pc, mask, 1'(pc >= 16 * (line + 4)), 1'b0, fields[0], fields[1], fields[2], fields[3]);
        executed = executed + 1;
      end
      store_program();
      send_loop(0, 1'b1, 14'(body_pc), 14'(body_pc), 10'(line), 16'(trip));
      expect_status(done_word(14'(last_pc), executed, 0, 0));
      send_start(14'(body_pc));
      wait_expected(400, $sformatf("one-line loop at line %0d and the code after it", line));
      wait_idle();
    end
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: SEMAPHORES
  int wake_max = 0;

  function automatic void record_wake(string what, int wake, int limit);
    $display("%s: %0d cycles from increment to micro-op valid", what, wake);
    if (wake > wake_max) wake_max = wake;
    if (wake != limit) fail($sformatf("%s: wake time %0d, expected %0d", what, wake, limit));
  endfunction

  task automatic expect_no_issue(int slot, int count, string what);
    if (take_count[slot] != count)
      fail($sformatf("%s: %0d %s micro-ops taken, expected %0d", what, take_count[slot], channel_name(slot), count));
  endtask

  task automatic wait_takes(int slot, int count, int limit, string what);
    int waited = 0;
    while (take_count[slot] < count && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (take_count[slot] < count)
      fail($sformatf("%s: %0d %s micro-ops taken, expected %0d", what, take_count[slot], channel_name(slot), count));
  endtask

  task automatic test_semaphores();
    int pc;
    int t;
    logic [25:0] op;
    logic [47:0] none = '0;
    logic [47:0] fields [4];

    // first waiter on each slot
    for (int s = 0; s < 4; s++) begin
      int sem = 17 + s;
      clear_records();
      op = 26'h100 + 26'(s);
      for (int k = 0; k < 4; k++) fields[k] = (k == s) ? slot_field(1, 5'(sem), 0, 0, 0, 0, 0, op) : none;
      void'(put_bundle(64, 4'(1 << s), 1'b1, 1'b0, fields[0], fields[1], fields[2], fields[3]));
      store_program();
      expect_uop(s, plain_uop(s, op));
      expect_status(done_word(64, 1, 0, 0));
      send_start(64);
      wait_sent();
      step(40);
      expect_no_issue(s, 0, "first waiter before its increment");
      inject_increment((s + 1) % 4, sem, 3);
      wait_expected(100, "first waiter");
      if (valid_count[s] != 0)
        record_wake($sformatf("first waiter, %s", channel_name(s)), valid_edge[s][0] - last_sem_edge[sem], 4);
      wait_idle();
    end

    // second waiter: two increments of one semaphore, then two semaphores, in one cycle
    for (int variant = 0; variant < 2; variant++) begin
      int slot = (variant == 0) ? 2 : 1;
      int sem_a = (variant == 0) ? 21 : 22;
      int sem_b = (variant == 0) ? 21 : 23;
      clear_records();
      for (int b = 0; b < 2; b++) begin
        op = 26'h110 + 26'(4 * variant + b);
        for (int k = 0; k < 4; k++)
          fields[k] = (k == slot) ? slot_field(1, 5'((b == 0) ? sem_a : sem_b), 0, 0, 0, 0, 0, op) : none;
        void'(put_bundle(4 * b, 4'(1 << slot), 1'(b), 1'b0, fields[0], fields[1], fields[2], fields[3]));
        expect_uop(slot, plain_uop(slot, op));
      end
      store_program();
      expect_status(done_word(4, 2, 0, 0));
      send_start(0);
      wait_sent();
      step(40);
      expect_no_issue(slot, 0, "second waiter before its increments");
      inject_increment(0, sem_a, 3);
      inject_increment(3, sem_b, 3);
      wait_expected(100, "second waiter");
      if (valid_count[slot] == 2) begin
        t = last_sem_edge[sem_a];
        record_wake($sformatf("first of two waiters, %s", channel_name(slot)), valid_edge[slot][0] - t, 4);
        record_wake($sformatf("second of two waiters, %s", channel_name(slot)), valid_edge[slot][1] - t, 5);
      end else begin
        fail("second waiter: micro-ops not seen");
      end
      wait_idle();
    end

    // satisfied waits back to back, then counts consumed exactly
    send_sem(6, 20);
    send_sem(13, 20);
    send_sem(14, 20);
    send_sem(15, 20);
    for (int round = 0; round < 2; round++) begin
      int bundles = (round == 0) ? 12 : 9;
      clear_records();
      pc = 0;
      for (int b = 0; b < bundles; b++) begin
        for (int k = 0; k < 4; k++) begin
          op = 26'h200 + 26'(64 * round + 4 * b + k);
          fields[k] = slot_field(1, 5'((k == 0) ? 6 : 12 + k), 0, 0, 0, 0, 0, op);
          expect_uop(k, plain_uop(k, op));
        end
        pc = put_bundle(pc, 4'hF, 1'(b == bundles - 1), 1'b0, fields[0], fields[1], fields[2], fields[3]);
      end
      store_program();
      expect_status(done_word(14'(13 * (bundles - 1)), bundles, 0, 0));
      send_start(0);
      if (round == 0) begin
        wait_expected(200, "satisfied waits");
        for (int k = 0; k < 4; k++)
          for (int i = 1; i < take_count[k]; i++)
            if (take_edge[k][i] != take_edge[k][i - 1] + 1)
              fail($sformatf("satisfied waits: %s micro-op %0d taken %0d cycles after the previous one",
                             channel_name(k), i, take_edge[k][i] - take_edge[k][i - 1]));
      end else begin
        wait_sent();
        step(60);
        for (int k = 0; k < 4; k++) expect_no_issue(k, 8, "count of 8 left for 9 waits");
        for (int k = 0; k < 4; k++) inject_increment(k, (k == 0) ? 6 : 12 + k, 3);
        wait_expected(100, "last wait after its increment");
      end
      wait_idle();
    end

    // grant while the output register is held
    clear_records();
    ready_mode[0] = 2;
    manual_ready[0] = 1'b0;
    for (int b = 0; b < 3; b++) begin
      op = 26'h300 + 26'(b);
      void'(put_bundle(4 * b, 4'h1, 1'(b == 2), 1'b0, slot_field(1'(b != 0), 16, 0, 0, 0, 0, 0, op), none, none, none));
      expect_uop(0, plain_uop(0, op));
    end
    store_program();
    expect_status(done_word(8, 3, 0, 0));
    send_start(0);
    wait_sent();
    step(30);
    inject_increment(1, 16, 3);
    step(20);
    inject_increment(2, 16, 3);
    step(20);
    expect_no_issue(0, 0, "ready held low");
    manual_ready[0] = 1'b1;
    wait_expected(100, "grant during a held ready");
    if (take_count[0] == 3 && (take_edge[0][1] != take_edge[0][0] + 1 || take_edge[0][2] != take_edge[0][1] + 1))
      fail($sformatf("granted micro-ops after the held ready taken at edges %0d %0d %0d, expected consecutive",
                     take_edge[0][0], take_edge[0][1], take_edge[0][2]));
    ready_mode[0] = 0;
    wait_idle();

    // four increments of one semaphore in one cycle
    clear_records();
    for (int p = 0; p < 4; p++) inject_increment(p, 8, 4);
    step(10);
    pc = 0;
    for (int b = 0; b < 5; b++) begin
      op = 26'h400 + 26'(b);
      pc = put_bundle(pc, 4'h2, 1'(b == 4), 1'b0, none, slot_field(1, 8, 0, 0, 0, 0, 0, op), none, none);
      expect_uop(1, plain_uop(1, op));
    end
    store_program();
    expect_status(done_word(16, 5, 0, 0));
    send_start(0);
    wait_sent();
    step(50);
    expect_no_issue(1, 4, "four increments in one cycle");
    inject_increment(3, 8, 3);
    wait_expected(100, "fifth wait");
    wait_idle();

    // saturation at 255
    clear_records();
    send_sem(9, 254);
    wait_sent();
    step(4);
    expect_status(error_word(8'h04));
    inject_increment(2, 9, 3);
    inject_increment(3, 9, 3);
    wait_expected(100, "saturating increments");
    step(10);
    expect_status(error_word(8'h04));
    inject_increment(0, 9, 3);
    wait_expected(100, "increment at 255");
    step(10);
    void'(put_bundle(0, 4'h1, 1'b0, 1'b0, slot_field(1, 9, 0, 0, 0, 0, 0, 26'h501), none, none, none));
    void'(put_bundle(4, 4'h1, 1'b1, 1'b0, slot_field(1, 9, 0, 0, 0, 0, 0, 26'h502), none, none, none));
    store_program();
    send_loop(0, 1'b1, 0, 0, 0, 255);
    for (int i = 0; i < 255; i++) expect_uop(0, plain_uop(0, 26'h501));
    expect_uop(0, plain_uop(0, 26'h502));
    expect_status(done_word(4, 256, 0, 0));
    send_start(0);
    wait_takes(0, 255, 600, "255 waits on a saturated count");
    step(40);
    expect_no_issue(0, 255, "wait after 255 grants");
    inject_increment(1, 9, 3);
    wait_expected(100, "wait after 255 grants");
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);

    // grant and increment in one cycle at a count of 255
    // A first run finds the edge of the satisfied micro-op's valid. The increment is then placed 3 edges
    // before it, so that it reaches the count in the cycle that takes the grant.
    begin
      int valid_after_start = 0;
      int start_before;
      for (int run = 0; run < 2; run++) begin
        clear_records();
        send_sem(25, (run == 0) ? 5 : 255);
        void'(put_bundle(0, 4'h1, 1'b1, 1'b0, slot_field(1, 25, 0, 0, 0, 0, 0, 26'h510 + 26'(run)), none, none, none));
        store_program();
        expect_uop(0, plain_uop(0, 26'h510 + 26'(run)));
        expect_status(done_word(0, 1, 0, 0));
        wait_sent();
        start_before = start_edge;
        send_start(0);
        while (start_edge == start_before) step();
        if (run == 1) inject_increment(1, 25, valid_after_start - 3);
        wait_expected(100, "wait satisfied on arrival");
        if (run == 0) valid_after_start = valid_edge[0][0] - start_edge;
        else if (valid_edge[0][0] - start_edge != valid_after_start)
          fail("grant at 255: the micro-op did not issue in the same cycle as before");
        wait_idle();
      end
      clear_records();
      void'(put_bundle(0, 4'h1, 1'b0, 1'b0, slot_field(1, 25, 0, 0, 0, 0, 0, 26'h512), none, none, none));
      void'(put_bundle(4, 4'h1, 1'b1, 1'b0, slot_field(1, 25, 0, 0, 0, 0, 0, 26'h513), none, none, none));
      store_program();
      send_loop(0, 1'b1, 0, 0, 0, 255);
      for (int i = 0; i < 255; i++) expect_uop(0, plain_uop(0, 26'h512));
      expect_uop(0, plain_uop(0, 26'h513));
      expect_status(done_word(4, 256, 0, 0));
      send_start(0);
      wait_takes(0, 255, 600, "count of 255 left after a grant and an increment in one cycle");
      step(40);
      expect_no_issue(0, 255, "count of 255 left after a grant and an increment in one cycle");
      inject_increment(2, 25, 3);
      wait_expected(100, "wait after 255 grants");
      // supply what a short count left waiting, so that the tests after this one still run
      for (int i = take_count[0]; i < 256; i++) begin
        expect_uop(0, plain_uop(0, (i < 255) ? 26'h512 : 26'h513));
        inject_increment(2, 25, 3 + i - take_count[0]);
      end
      wait_expected(100, "wait after 255 grants");
      wait_idle();
      send_loop(0, 1'b0, 0, 0, 0, 1);
    end
  endtask

  // DIRECTED: WAIT LIST SCENARIOS
  // A scenario is a short program whose fields are absent, present without a wait, or waiting on a semaphore, and
  // increments in groups. Increments of one group are a few edges apart, and groups are far enough apart for the
  // lists to settle. The expected grants follow the wait rules cycle by cycle: the oldest entry of each slot is
  // granted at most once a cycle on the count before that cycle's increments, and heads that wait on one semaphore
  // are served oldest bundle first, then in slot order.
  localparam int SCENARIO_BUNDLES = 12;
  localparam int SCENARIO_INCREMENTS = 32;

  int scenario_number = 0;
  int scenario_length = 0;
  bit scenario_present [SCENARIO_BUNDLES][4];
  bit scenario_wait [SCENARIO_BUNDLES][4];
  int scenario_sem [SCENARIO_BUNDLES][4];
  int scenario_increments = 0;
  int increment_group [SCENARIO_INCREMENTS];
  int increment_offset [SCENARIO_INCREMENTS];  // edges after the group's first increment
  int increment_sem [SCENARIO_INCREMENTS];
  int scenario_taken [4];
  int scenario_count [32];

  function automatic void scenario_clear();
    scenario_length = 0;
    scenario_increments = 0;
    for (int b = 0; b < SCENARIO_BUNDLES; b++)
      for (int s = 0; s < 4; s++) begin
        scenario_present[b][s] = 1'b0;
        scenario_wait[b][s] = 1'b0;
        scenario_sem[b][s] = 0;
      end
  endfunction

  // A field without a wait still carries semaphore bits, which name sem.
  function automatic void scenario_put(int b, int s, bit waits, int sem);
    scenario_present[b][s] = 1'b1;
    scenario_wait[b][s] = waits;
    scenario_sem[b][s] = sem;
    if (b >= scenario_length) scenario_length = b + 1;
  endfunction

  function automatic void scenario_increment(int group, int offset, int sem);
    increment_group[scenario_increments] = group;
    increment_offset[scenario_increments] = offset;
    increment_sem[scenario_increments] = sem;
    scenario_increments = scenario_increments + 1;
  endfunction

  // bundle of the k-th field of slot s, or -1
  function automatic int scenario_entry(int s, int k);
    int seen = 0;
    for (int b = 0; b < scenario_length; b++) begin
      if (!scenario_present[b][s]) continue;
      if (seen == k) return b;
      seen = seen + 1;
    end
    return -1;
  endfunction

  function automatic bit scenario_older(int b, int s, int other_b, int other_s);
    return other_b < b || (other_b == b && other_s < s);
  endfunction

  // One cycle of the wait rules on scenario_taken and scenario_count; returns the slots granted. A grant that
  // passes an older entry of another slot on the same semaphore, not yet that slot's oldest, rests on an order that
  // the rules leave free, so the scenario is at fault.
  function automatic logic [3:0] scenario_cycle(string what);
    int head [4];
    int first [4];
    logic [3:0] granted = '0;
    for (int s = 0; s < 4; s++) begin
      first[s] = scenario_taken[s];
      head[s] = scenario_entry(s, first[s]);
    end
    for (int s = 0; s < 4; s++) begin
      int rank = 0;
      if (head[s] < 0) continue;
      if (!scenario_wait[head[s]][s]) begin
        granted[s] = 1'b1;
        continue;
      end
      for (int j = 0; j < 4; j++)
        if (j != s && head[j] >= 0 && scenario_wait[head[j]][j] && scenario_sem[head[j]][j] == scenario_sem[head[s]][s]
            && scenario_older(head[s], s, head[j], j))
          rank = rank + 1;
      granted[s] = scenario_count[scenario_sem[head[s]][s]] > rank;
    end

    for (int s = 0; s < 4; s++) begin
      if (!granted[s]) continue;
      scenario_taken[s] = scenario_taken[s] + 1;
      if (!scenario_wait[head[s]][s]) continue;
      scenario_count[scenario_sem[head[s]][s]] = scenario_count[scenario_sem[head[s]][s]] - 1;
      for (int j = 0; j < 4; j++) begin
        if (j == s) continue;
        for (int k = first[j] + 1; scenario_entry(j, k) >= 0; k++) begin
          int b = scenario_entry(j, k);
          if (scenario_older(head[s], s, b, j) && scenario_wait[b][j] && scenario_sem[b][j] == scenario_sem[head[s]][s])
            fail($sformatf("bench fault: %s relies on a free order between %s and %s", what, channel_name(s),
                           channel_name(j)));
        end
      end
    end
    return granted;
  endfunction

  task automatic compare_scenario(string what, string after);
    for (int s = 0; s < 4; s++)
      if (take_count[s] != scenario_taken[s])
        fail($sformatf("%s, %s: %0d %s micro-ops taken, expected %0d", what, after, take_count[s], channel_name(s),
                       scenario_taken[s]));
  endtask

  task automatic run_scenario(string what);
    int pc = 0;
    int last_pc = 0;
    int groups = 0;
    bit used [32];
    logic [47:0] fields [4];
    logic [3:0] granted;

    scenario_number = scenario_number + 1;
    for (int i = 0; i < 32; i++) used[i] = 1'b0;
    for (int i = 0; i < scenario_increments; i++) begin
      used[increment_sem[i]] = 1'b1;
      if (increment_group[i] >= groups) groups = increment_group[i] + 1;
    end

    // program, with every semaphore it names at zero
    clear_records();
    for (int b = 0; b < scenario_length; b++) begin
      logic [3:0] mask = '0;
      for (int s = 0; s < 4; s++) begin
        logic [25:0] op = 26'h1000 + 26'(64 * scenario_number + 4 * b + s);
        fields[s] = '0;
        if (!scenario_present[b][s]) continue;
        mask[s] = 1'b1;
        if (scenario_wait[b][s]) used[scenario_sem[b][s]] = 1'b1;
        fields[s] = slot_field(scenario_wait[b][s], 5'(scenario_sem[b][s]), 0, 0, 0, 0, 0, op);
        expect_uop(s, plain_uop(s, op));
      end
      last_pc = pc;
      pc = put_bundle(pc, mask, 1'(b == scenario_length - 1), 1'b0, fields[0], fields[1], fields[2], fields[3]);
    end
    store_program();
    for (int i = 0; i < 32; i++) begin
      scenario_count[i] = 0;
      if (used[i]) send_sem(i, 0);
    end
    for (int s = 0; s < 4; s++) scenario_taken[s] = 0;
    expect_status(done_word(14'(last_pc), scenario_length, 0, 0));
    send_start(0);
    wait_sent();
    step(60);
    do granted = scenario_cycle(what); while (granted != '0);
    compare_scenario(what, "before any increment");

    // increments, group by group
    for (int g = 0; g < groups; g++) begin
      int first_edge = edge_count + 3;
      int last_offset = 0;
      int arrived [32];
      int head_since [4] = '{0, 0, 0, 0};
      int wake_slot [$];
      int wake_index [$];
      int wake_increment [$];             // edge of the increment that releases the entry
      for (int i = 0; i < 32; i++) arrived[i] = -10;
      for (int i = 0; i < scenario_increments; i++) begin
        if (increment_group[i] != g) continue;
        inject_increment(i % 4, increment_sem[i], 3 + increment_offset[i]);
        if (increment_offset[i] > last_offset) last_offset = increment_offset[i];
      end

      // Cycle d decides on the increments seen up to edge first_edge + d - 1. A waiting head that its increment
      // releases at once is valid 4 edges after that increment.
      for (int d = 1; d < 100; d++) begin
        for (int i = 0; i < scenario_increments; i++)
          if (increment_group[i] == g && increment_offset[i] == d - 1) begin
            scenario_count[increment_sem[i]] = scenario_count[increment_sem[i]] + 1;
            arrived[increment_sem[i]] = d - 1;
          end
        granted = scenario_cycle(what);
        for (int s = 0; s < 4; s++) begin
          int b;
          if (!granted[s]) continue;
          b = scenario_entry(s, scenario_taken[s] - 1);
          if (scenario_wait[b][s] && arrived[scenario_sem[b][s]] == d - 1 && head_since[s] < d) begin
            wake_slot.push_back(s);
            wake_index.push_back(scenario_taken[s] - 1);
            wake_increment.push_back(first_edge + d - 1);
          end
          head_since[s] = d + 1;
        end
        if (d > last_offset + 1 && granted == '0) break;
      end

      step(40 + last_offset);
      compare_scenario(what, $sformatf("after increment group %0d", g));
      for (int w = 0; w < wake_slot.size(); w++) begin
        int s = wake_slot[w];
        int wake;
        if (valid_count[s] <= wake_index[w]) continue;
        wake = valid_edge[s][wake_index[w]] - wake_increment[w];
        if (wake > wake_max) wake_max = wake;
        if (wake != 4)
          fail($sformatf("%s, group %0d: %s micro-op %0d valid %0d cycles after its increment, expected 4", what, g,
                         channel_name(s), wake_index[w], wake));
      end
    end

    wait_expected(200, what);
    wait_idle();
  endtask

  task automatic test_wait_lists();
    // two slots on one semaphore, in two bundles and in one; the second grant finds the first slot's list empty
    for (int older = 0; older < 4; older++)
      for (int younger = 0; younger < 4; younger++) begin
        if (older == younger) continue;
        scenario_clear();
        scenario_put(0, older, 1, 10);
        scenario_put(1, younger, 1, 10);
        scenario_increment(0, 0, 10);
        scenario_increment(1, 0, 10);
        run_scenario($sformatf("%s, then %s on one semaphore", channel_name(older), channel_name(younger)));
      end
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++) begin
        scenario_clear();
        scenario_put(0, second, 1, 11);
        scenario_put(0, first, 1, 11);
        scenario_increment(0, 0, 11);
        scenario_increment(1, 0, 11);
        run_scenario($sformatf("%s and %s of one bundle on one semaphore", channel_name(first), channel_name(second)));
      end

    // An older head of another slot that names the semaphore but does not wait is no competitor. Its increment comes
    // one edge after the one that brings that head forward, so both are heads in the cycle that takes the count.
    for (int waiter = 0; waiter < 4; waiter++)
      for (int other = 0; other < 4; other++) begin
        if (waiter == other) continue;
        scenario_clear();
        scenario_put(0, other, 1, 12);
        scenario_put(1, other, 0, 13);
        scenario_put(2, waiter, 1, 13);
        scenario_increment(0, 0, 12);
        scenario_increment(0, 1, 13);
        run_scenario($sformatf("%s behind a head of %s without a wait", channel_name(waiter), channel_name(other)));
      end

    // Entries deep in one list stay behind older entries of another list while that list's head leaves. Each list
    // keeps its older entries behind a head of its own, and three runs for each pair move the deep entries through
    // every place of the list's buffer.
    for (int later = 0; later < 4; later++)
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (later == earlier) continue;
        for (int run = 0; run < 3; run++) begin
          scenario_clear();
          scenario_put(0, earlier, 1, 14);
          scenario_put(0, later, 1, 15);
          for (int k = 0; k < 4; k++) begin
            scenario_put(1 + 2 * k, earlier, 1, 16);
            scenario_put(2 + 2 * k, later, 1, 16);
          end
          scenario_increment(0, 0, 14);
          scenario_increment(1, 0, 15);
          for (int k = 0; k < 8; k++) scenario_increment(2 + k, 0, 16);
          run_scenario($sformatf("%s entries behind %s entries that leave one by one, run %0d", channel_name(later),
                                 channel_name(earlier), run));
        end
      end

    // several waiting entries in every list, on one semaphore, one increment at a time
    begin
      int order [8][4] = '{'{0, 0, 1, 0}, '{0, 1, 0, 1}, '{1, 0, 0, 0}, '{0, 1, 1, 0},
                           '{0, 0, 0, 1}, '{1, 0, 1, 0}, '{0, 1, 0, 0}, '{1, 0, 0, 1}};
      int waits = 0;
      scenario_clear();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 4; s++)
          if (order[b][s] != 0) begin
            scenario_put(b, s, 1, 17);
            waits = waits + 1;
          end
      for (int i = 0; i < waits; i++) scenario_increment(i, 0, 17);
      run_scenario("oldest bundle first across lists of several entries");
    end

    // two semaphores and fields without waits mixed in every list
    scenario_clear();
    scenario_put(0, 0, 1, 18);
    scenario_put(0, 3, 1, 19);
    scenario_put(1, 2, 1, 18);
    scenario_put(1, 1, 0, 18);
    scenario_put(2, 1, 1, 19);
    scenario_put(2, 2, 0, 19);
    scenario_put(3, 3, 1, 18);
    scenario_put(3, 0, 1, 19);
    scenario_put(4, 2, 1, 19);
    scenario_put(4, 1, 1, 18);
    scenario_put(5, 0, 1, 18);
    scenario_put(5, 3, 0, 18);
    scenario_put(6, 3, 1, 18);
    scenario_put(6, 2, 1, 18);
    scenario_put(6, 1, 1, 19);
    begin
      int supplies [12] = '{18, 19, 18, 18, 19, 18, 19, 18, 19, 18, 18, 19};
      for (int i = 0; i < 12; i++) scenario_increment(i, 0, supplies[i]);
    end
    run_scenario("two semaphores across lists of several entries");

    // Each slot's own three semaphores, with entries that wait on each of them and entries that do not. Several
    // counts are raised before their entries reach the head.
    begin
      int pattern [4][7] = '{'{0, -1, 1, 0, -1, 2, -1}, '{-1, 0, -2, 1, 0, -1, 2},
                             '{-2, 1, 0, -1, 2, 0, -1}, '{0, -2, -1, 2, 1, -1, 0}};
      int supplies [7] = '{1, 0, 2, 0, 1, 0, 2};
      scenario_clear();
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 7; b++) begin
          if (pattern[s][b] == -2) continue;
          scenario_put(b, s, pattern[s][b] >= 0, 20 + 3 * s + ((pattern[s][b] >= 0) ? pattern[s][b] : b % 3));
        end
      for (int g = 0; g < 7; g++)
        for (int s = 0; s < 4; s++) scenario_increment(g, s, 20 + 3 * s + supplies[(g + s) % 7]);
      run_scenario("own semaphores of every slot in lists of several entries");
    end
  endtask

  // DIRECTED: SEMAPHORE WRITES
  // Every semaphore is written with a count of 2 and waited on three times, each slot on its own eight semaphores in
  // program order. Each slot issues its 16 satisfied waits and stops at the third wait on its first semaphore, and
  // one increment of every semaphore lets the rest through. A second round writes 1 and waits twice.
  task automatic test_sem_writes();
    for (int round = 0; round < 2; round++) begin
      int count = 2 - round;
      int bundles = 8 * (count + 1) + 1;
      int pc = 0;
      int last_pc = 0;
      logic [47:0] fields [4];
      clear_records();
      for (int sem = 0; sem < 32; sem++) send_sem(sem, count);
      for (int b = 0; b < bundles; b++) begin
        for (int s = 0; s < 4; s++) begin
          logic [25:0] op = 26'h3000 + 26'(256 * round + 4 * b + s);
          int sem = 8 * s + ((b < 8 * count) ? b / count : b - 8 * count);
          fields[s] = slot_field(1'(b < bundles - 1), 5'(sem), 0, 0, 0, 0, 0, op);
          expect_uop(s, plain_uop(s, op));
        end
        last_pc = pc;
        pc = put_bundle(pc, 4'hF, 1'(b == bundles - 1), 1'b0, fields[0], fields[1], fields[2], fields[3]);
      end
      store_program();
      expect_status(done_word(14'(last_pc), bundles, 0, 0));
      send_start(0);
      wait_sent();
      step(100);
      for (int s = 0; s < 4; s++) expect_no_issue(s, 8 * count, $sformatf("counts of %0d written", count));
      for (int sem = 0; sem < 32; sem++) inject_increment(sem % 4, sem, 3 + sem / 4);
      wait_expected(300, $sformatf("waits after counts of %0d written", count));
      wait_idle();
    end
  endtask

  // DIRECTED: EVENT EVERY CYCLE WITH THE STATUS LINK HELD
  // The status flag rises at 2 free entries, so the held link keeps 9 events: the output register and all 8 queue
  // entries. The ninth bundle posts its event as it leaves X and then holds in stage U, so dma0 takes 8 micro-ops.
  task automatic test_event_loop(int trip, int hold, int reads);
    clear_records();
    void'(put_bundle(0, 4'h1, 1'b0, 1'b1, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h700), 48'd0, 48'd0, 48'd0));
    void'(put_bundle(4, 4'h0, 1'b1, 1'b0, 48'd0, 48'd0, 48'd0, 48'd0));
    store_program();
    send_loop(0, 1'b1, 0, 0, 0, 16'(trip));
    for (int i = 0; i < trip; i++) begin
      expect_uop(0, plain_uop(0, 26'h700));
      expect_status(event_word(0, i));
    end
    expect_status(done_word(4, trip + 1, 0, 0));
    wait_sent();
    step(4);
    ready_mode[4] = 2;
    manual_ready[4] = 1'b0;
    step(2);
    cfg_ready_seen_low = 1'b0;
    send_start(0);
    step(hold / 3);
    for (int r = 0; r < reads; r++) begin
      expect_loose(reply_word(0, 0, 8'h40 + 8'(r), 0), REPLY_LOOSE_MASK);
      send_status_read(8'h40 + 8'(r));
    end
    step(hold - hold / 3);
    if (take_count[4] != 0) fail("status word taken while rtr_sts_ready was low");
    if (take_count[0] != 8)
      fail($sformatf("%0d dma0 micro-ops taken while the status link was held, expected 8", take_count[0]));
    if (!cfg_ready_seen_low) fail("rtr_cfg_ready stayed high while the status queue was full and a read waited");
    manual_ready[4] = 1'b1;
    wait_expected(400, "events with the status link held");
    ready_mode[4] = 0;
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: STOP PACKET WHILE A SLOT IS HELD
  // The number of bundles executed depends on when the STOP arrives, so the done word gives it and every
  // slot must then have issued exactly that many micro-ops.
  task automatic test_stop_packet();
    logic [25:0] ops [4];
    logic [47:0] fields [4];
    int executed;
    clear_records();
    for (int s = 0; s < 4; s++) begin
      ops[s] = 26'h0D00 + 26'(s);
      fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, ops[s]);
    end
    void'(put_bundle(0, 4'hF, 1'b0, 1'b0, fields[0], fields[1], fields[2], fields[3]));
    void'(put_bundle(13, 4'h0, 1'b1, 1'b0, fields[0], fields[1], fields[2], fields[3]));
    store_program();
    send_loop(0, 1'b1, 0, 0, 0, 3000);
    for (int i = 0; i < 3000; i++)
      for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
    expect_status_masked(done_word(0, 0, 1, 0), 64'hFFFF_0000_0000_FFFF);
    wait_sent();
    send_start(0);
    wait_takes(0, 40, 200, "program before STOP");
    ready_mode[3] = 2;
    manual_ready[3] = 1'b0;
    step(30);
    push_flit({4'd6, 124'd0}, 1'b1, 1'b0);
    step(30);
    manual_ready[3] = 1'b1;
    while (expected_status.size() != 0) step();
    executed = last_status[47:16];
    wait_quiet(32);
    $display("STOP packet: %0d bundles executed, micro-ops %0d %0d %0d %0d", executed, take_count[0], take_count[1],
             take_count[2], take_count[3]);
    for (int s = 0; s < 4; s++)
      if (take_count[s] != executed)
        fail($sformatf("STOP packet: %0d %s micro-ops for %0d bundles executed", take_count[s], channel_name(s),
                       executed));
    flush_expected();
    ready_mode[3] = 0;
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: STATUS WORDS IN EVERY QUEUE ENTRY
  // With rtr_sts_ready low, seven words fit: the output register and the six entries outside the reserve. A round
  // of seven words is five replies and two error words from malformed packets, and the rounds move both error
  // words through every entry. Packets are spaced so that each word is written before the next packet arrives.
  task automatic test_status_entries(int unsigned count);
    ready_mode[4] = 2;
    for (int round = 0; round < 8; round++) begin
      manual_ready[4] = 1'b0;
      wait_sent();
      step(4);
      clear_records();
      for (int k = 0; k < 7; k++) begin
        if (k == 1 || k == 4) begin
          expect_status(error_word(8'h01));
          push_flit({4'd9, 124'd0}, 1'b1, 1'b0);
        end else begin
          expect_status(reply_word(0, 1, 8'h80 + 8'(8 * round + k), count));
          send_status_read(8'h80 + 8'(8 * round + k));
        end
        wait_sent();
        step(12);
      end
      if (take_count[4] != 0) fail("status word taken while rtr_sts_ready was low");
      manual_ready[4] = 1'b1;
      wait_expected(200, $sformatf("status words held in the queue, round %0d", round));
    end
    ready_mode[4] = 0;
    wait_idle();
  endtask

  // DIRECTED: BUNDLE EVENT, STATUS REPLY AND ERROR WORD IN ONE CYCLE
  // A two-bundle loop posts an event every other cycle while bursts of a malformed packet, a NOP and a status read
  // arrive back to back, so an error word and a reply can be ready in the cycle of a bundle event and the queue
  // must write all three. Uneven spacing moves the three words through every entry. An error word during a program
  // has no fixed place and replies keep only their own order, so both are matched apart from the events.
  task automatic test_words_together();
    int pc = 16 * 140 + 7;
    int trip = 300;
    clear_records();
    void'(put_bundle(pc, 4'h4, 1'b0, 1'b1, 48'd0, 48'd0, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0E80), 48'd0));
    void'(put_bundle(pc + 4, 4'h8, 1'b0, 1'b0, 48'd0, 48'd0, 48'd0, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0E81)));
    void'(put_bundle(pc + 8, 4'h0, 1'b1, 1'b0, 48'd0, 48'd0, 48'd0, 48'd0));
    store_program();
    send_loop(0, 1'b1, 14'(pc), 14'(pc + 4), 10'((pc + 7) >> 4), 16'(trip));
    for (int i = 0; i < trip; i++) begin
      expect_uop(2, plain_uop(2, 26'h0E80));
      expect_uop(3, plain_uop(3, 26'h0E81));
      expect_status(event_word(14'(pc), 2 * i));
    end
    expect_status(done_word(14'(pc + 8), 2 * trip + 1, 0, 0));
    wait_sent();
    step(4);
    send_start(14'(pc));
    wait_takes(2, 20, 200, "event loop before the bursts");
    for (int burst = 0; burst < 24; burst++) begin
      push_flit({4'd10, 124'd0}, 1'b1, 1'b0);
      send_nop();
      send_status_read(8'h60 + 8'(burst));
      expect_free(error_word(8'h01));
      expect_loose(reply_word(1, 0, 8'h60 + 8'(burst), 0), REPLY_LOOSE_MASK);
      wait_sent();
      step(18 + burst % 7);
    end
    wait_expected(1000, "words written together");
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: PLACE OF A STATUS REPLY IN A STREAM OF BUNDLE EVENTS
  // The reply goes after every word already written and before the word of any bundle that was not yet at the
  // expander. The output register and the queue hold 9 words and a bundle or two can be at the expander while the
  // read is decoded, so at most 12 words may come between the read's flit and its reply. Each reply written beside
  // an event leaves one more word in the queue, because the link takes one word a cycle.
  task automatic test_reply_order();
    int pc = 16 * 150 + 2;
    int trip = 2000;
    clear_records();
    void'(put_bundle(pc, 4'h1, 1'b0, 1'b1, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0E90), 48'd0, 48'd0, 48'd0));
    void'(put_bundle(pc + 4, 4'h0, 1'b1, 1'b0, 48'd0, 48'd0, 48'd0, 48'd0));
    store_program();
    send_loop(0, 1'b1, 14'(pc), 14'(pc), 10'(pc >> 4), 16'(trip));
    for (int i = 0; i < trip; i++) begin
      expect_uop(0, plain_uop(0, 26'h0E90));
      expect_status(event_word(14'(pc), i));
    end
    expect_status(done_word(14'(pc + 4), trip + 1, 0, 0));
    wait_sent();
    step(4);
    send_start(14'(pc));
    wait_takes(0, 40, 200, "event loop before the reads");
    for (int read = 0; read < 8; read++) begin
      int taken_before;
      int replies = replies_seen;
      int waited = 0;
      int held = 0;
      step(20);
      expect_loose(reply_word(1, 0, 8'h70 + 8'(read), 0), REPLY_LOOSE_MASK);
      send_status_read(8'h70 + 8'(read));
      wait_sent();
      taken_before = take_count[4];
      while (replies_seen == replies && waited < 3000) begin
        step();
        waited = waited + 1;
        if (!cfg_ready_now) held = held + 1;
      end
      $display("status read %0d: %0d words between the read and its reply, rtr_cfg_ready low %0d cycles", read,
               take_count[4] - taken_before - 1, held);
      if (take_count[4] - taken_before - 1 > 12)
        fail($sformatf("status read %0d: %0d words between the read and its reply, at most 12 expected", read,
                       take_count[4] - taken_before - 1));
    end
    wait_expected(3000, "reply order among bundle events");
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: STATUS READ WHILE BUNDLE EVENTS ARE PENDING
  // Three event bundles post their words while rtr_sts_ready is low. Then dma0 waits on a semaphore and its queue
  // holds the front end, with only bundles without events near the expander, so the reply has one place: after the
  // three events and before the events of the bundles behind the wait.
  task automatic test_pending_reply();
    int pc = 16 * 110 + 3;
    int first_pc = pc;
    int last_pc = pc;
    int bundles = 24;
    logic [47:0] none = '0;
    logic [47:0] fields [4];
    send_sem(27, 0);
    clear_records();
    for (int b = 0; b < bundles; b++) begin
      logic [3:0] mask;
      logic [25:0] op = 26'h0E00 + 26'(b);
      bit event_bit = (b < 3) || (b >= 20 && b < 23);
      int slot = (b < 3) ? 1 : (b < 20) ? 0 : (b < 23) ? 2 : 3;
      for (int s = 0; s < 4; s++) fields[s] = none;
      fields[slot] = slot_field(1'(b == 3), 27, 0, 0, 0, 0, 0, op);
      mask = 4'(1 << slot);
      expect_uop(slot, plain_uop(slot, op));
      if (b == 3) expect_status_masked(reply_word(1, 0, 8'h5A, 0), 64'hFFFF_0000_0000_FFFF);
      if (event_bit) expect_status(event_word(14'(pc), b));
      last_pc = pc;
      pc = put_bundle(pc, mask, 1'(b == bundles - 1), event_bit, fields[0], fields[1], fields[2], fields[3]);
    end
    expect_status(done_word(14'(last_pc), bundles, 0, 0));
    store_program();
    wait_sent();
    ready_mode[4] = 2;
    manual_ready[4] = 1'b0;
    step(2);
    send_start(14'(first_pc));
    wait_sent();
    step(60);
    send_status_read(8'h5A);
    wait_sent();
    step(20);
    inject_increment(1, 27, 3);
    step(60);
    if (take_count[4] != 0) fail("status word taken while rtr_sts_ready was low");
    manual_ready[4] = 1'b1;
    wait_expected(300, "status read among pending bundle events");
    ready_mode[4] = 0;
    wait_idle();
  endtask

  // DIRECTED: STOP BEFORE THE FIRST BUNDLE, STOP IN A ONE-BUNDLE LOOP, AND A RESTART
  // Every field selects stream 7, which is at or above LIVE_STREAMS or never loaded in this run, so every address
  // is zero whatever the streams hold. The body crosses a line, so the loop takes two lines a cycle.
  task automatic test_stop_restart();
    int body_pc = 16 * 90 + 10;
    int stop_pc;
    int trip = 300;
    int executed;
    logic [25:0] ops [4];
    logic [47:0] fields [4];
    logic [47:0] last_fields [4];
    for (int s = 0; s < 4; s++) begin
      ops[s] = 26'h0F00 + 26'(s);
      fields[s] = slot_field(0, 0, 7, 7, 0, 0, 0, ops[s]);
      last_fields[s] = slot_field(0, 0, 7, 7, 0, 0, 0, ops[s] + 26'h10);
    end
    stop_pc = put_bundle(body_pc, 4'hF, 1'b0, 1'b0, fields[0], fields[1], fields[2], fields[3]);
    void'(put_bundle(stop_pc, 4'hF, 1'b1, 1'b0, last_fields[0], last_fields[1], last_fields[2], last_fields[3]));
    store_program();
    send_loop(0, 1'b1, 14'(body_pc), 14'(body_pc), 10'((body_pc + 12) >> 4), 16'(trip));
    wait_sent();
    step(4);

    // STOP right behind START reaches the aligner before the first bundle
    // A status read every cycle behind it shows when idle returns. The fetch engine stops requesting in the STOP's
    // cycle, so only the four lines of the first two cycles are in flight, and the sixth read is the first to find
    // the sequencer idle. Requests that ran on to the end of the credits would hold idle back 4 more cycles.
    clear_records();
    expect_status(done_word(0, 0, 1, 0));
    send_start(14'(body_pc));
    push_flit({4'd6, 124'd0}, 1'b1, 1'b0);
    for (int r = 0; r < 12; r++) begin
      expect_loose(reply_word(0, 1'(r >= 5), 8'hC0 + 8'(r), 0), REPLY_LOOSE_MASK | 64'h2);
      send_status_read(8'hC0 + 8'(r));
    end
    wait_expected(200, "STOP before the first bundle");
    wait_quiet(32);
    for (int s = 0; s < 4; s++) expect_no_issue(s, 0, "STOP before the first bundle");
    wait_idle();

    // STOP inside the loop
    clear_records();
    for (int i = 0; i < trip; i++)
      for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
    expect_status_masked(done_word(14'(body_pc), 0, 1, 0), 64'hFFFF_0000_0000_FFFF);
    send_start(14'(body_pc));
    wait_takes(0, 60, 200, "loop before STOP");
    push_flit({4'd6, 124'd0}, 1'b1, 1'b0);
    while (expected_status.size() != 0) step();
    executed = last_status[47:16];
    wait_quiet(32);
    $display("STOP in a one-bundle loop: %0d bundles executed", executed);
    if (executed < 60 || executed >= trip) fail($sformatf("STOP in a one-bundle loop: %0d bundles executed", executed));
    for (int s = 0; s < 4; s++) begin
      if (take_count[s] != executed)
        fail($sformatf("STOP in a one-bundle loop: %0d %s micro-ops for %0d bundles executed", take_count[s],
                       channel_name(s), executed));
      if (take_count[s] != 0 && take_edge[s][0] != start_edge + 11)
        fail($sformatf("first loop: %s micro-op taken %0d edges after START, expected 11", channel_name(s),
                       take_edge[s][0] - start_edge));
    end
    flush_expected();
    wait_idle();

    // START of the same loop without new loop registers runs as a fresh program, one bundle a cycle
    clear_records();
    for (int i = 0; i < trip; i++)
      for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
    for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s] + 26'h10));
    expect_status(done_word(14'(stop_pc), trip + 1, 0, 0));
    send_start(14'(body_pc));
    wait_expected(1000, "loop restarted after a STOP");
    for (int s = 0; s < 4; s++) begin
      if (take_count[s] == 0) continue;
      if (take_edge[s][0] != start_edge + 11)
        fail($sformatf("restarted loop: %s micro-op taken %0d edges after START, expected 11", channel_name(s),
                       take_edge[s][0] - start_edge));
      for (int i = 1; i < take_count[s] && i < RECORDS; i++)
        if (take_edge[s][i] != take_edge[s][i - 1] + 1) begin
          fail($sformatf("restarted loop: %s micro-op %0d taken %0d cycles after the previous one", channel_name(s), i,
                         take_edge[s][i] - take_edge[s][i - 1]));
          break;
        end
    end
    wait_idle();
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: START PAST AN ENABLED LEVEL'S END BUNDLE IN ITS END LINE
  // START loads any PC, and every enabled level must have its end bundle on the path that the program runs
  // (Interface, Loop registers). A level whose end bundle lies before START's PC in its end line, or starts in the
  // line before and only ends in START's line, is not reached in that line on this pass, and the fetch engine must
  // still request the lines in the order that the aligner takes them (Specification, Fetch and alignment). Each
  // program is legal, so it runs to its stop bundle: every bundle's micro-ops in order on each slot, the done word
  // exactly, and no error word.
  localparam int PASS_BUNDLES = 8;
  localparam int PASS_STEPS = 16;

  int pass_pc [PASS_BUNDLES];
  logic [3:0] pass_mask [PASS_BUNDLES];
  int pass_path [PASS_STEPS];          // bundles in the order that the loop nest runs them

  // Bit 15 stays clear, so no engine returns an increment.
  function automatic logic [25:0] pass_op(int number, int b, int s);
    return 26'h1400 + 26'(64 * number + 8 * b + s);
  endfunction

  task automatic run_pass(string what, int number, int bundles, int start_index, int steps);
    logic [47:0] fields [4];
    clear_records();
    for (int b = 0; b < bundles; b++) begin
      for (int s = 0; s < 4; s++) fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, pass_op(number, b, s));
      void'(put_bundle(pass_pc[b], pass_mask[b], 1'(b == bundles - 1), 1'b0, fields[0], fields[1], fields[2],
                       fields[3]));
    end
    store_program();
    for (int i = 0; i < steps; i++)
      for (int s = 0; s < 4; s++)
        if (pass_mask[pass_path[i]][s]) expect_uop(s, plain_uop(s, pass_op(number, pass_path[i], s)));
    expect_status(done_word(14'(pass_pc[pass_path[steps - 1]]), steps, 0, 0));
    send_start(14'(pass_pc[start_index]));
    wait_expected(400, what);
    wait_idle();
    for (int i = 0; i < take_count[4] && i < RECORDS; i++)
      if (status_record[i][63:60] == 4'h3) fail($sformatf("%s: error word %h", what, status_record[i]));
  endtask

  task automatic test_start_past_end();
    // Line 800 holds b0 to b3, four bundles of 4 parcels. Line 801 holds b4, all four slots, and b5 from parcel 13,
    // which crosses into line 802. Level 0 is b0 and b1, level 1 is b0 to b4, and START takes b2, after level 0's
    // end bundle in level 0's end line.
    begin
      int pcs [6] = '{16 * 800, 16 * 800 + 4, 16 * 800 + 8, 16 * 800 + 12, 16 * 801, 16 * 801 + 13};
      logic [3:0] masks [6] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF, 4'h3};
      int path [13] = '{2, 3, 4, 0, 1, 0, 1, 0, 1, 2, 3, 4, 5};
      for (int b = 0; b < 6; b++) begin
        pass_pc[b] = pcs[b];
        pass_mask[b] = masks[b];
      end
      for (int i = 0; i < 13; i++) pass_path[i] = path[i];
      send_loop(0, 1'b1, 14'h3200, 14'h3204, 10'd800, 16'd3);
      send_loop(1, 1'b1, 14'h3200, 14'h3210, 10'd801, 16'd2);
      send_loop(2, 1'b0, 0, 0, 0, 1);
      send_loop(3, 1'b0, 0, 0, 0, 1);
      run_pass("START after level 0's end bundle in its end line", 0, 6, 2, 13);
    end

    // b0, all four slots, runs from parcel 4 of line 820 to parcel 0 of line 821 and is level 0's whole body. b1 to
    // b3 are 4-parcel bundles from parcel 1 of line 821, b4 crosses into line 822 and ends level 1 (b0 to b4), and
    // b5 stops. START takes b1, in the line where level 0's end bundle only ends.
    begin
      int pcs [6] = '{16 * 820 + 4, 16 * 821 + 1, 16 * 821 + 5, 16 * 821 + 9, 16 * 821 + 13, 16 * 822 + 10};
      logic [3:0] masks [6] = '{4'hF, 4'h1, 4'h2, 4'h8, 4'hF, 4'h6};
      int path [12] = '{1, 2, 3, 4, 0, 0, 0, 1, 2, 3, 4, 5};
      for (int b = 0; b < 6; b++) begin
        pass_pc[b] = pcs[b];
        pass_mask[b] = masks[b];
      end
      for (int i = 0; i < 12; i++) pass_path[i] = path[i];
      send_loop(0, 1'b1, 14'(pcs[0]), 14'(pcs[0]), 10'd821, 16'd3);
      send_loop(1, 1'b1, 14'(pcs[0]), 14'(pcs[4]), 10'd822, 16'd2);
      run_pass("START in the line where level 0's end bundle ends", 1, 6, 1, 12);
    end
    send_loop(0, 1'b0, 0, 0, 0, 1);
    send_loop(1, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // DIRECTED: DONE WORD BEFORE THE ERROR WORD AT A LINE-ORDER STOP
  // At a line-order stop the done word comes before the error word that reports it (Interface, Status words), also
  // while rtr_sts_ready is held low. 24 event bundles of 13 parcels run from 0x3659, and level 0 over bundles 3 to 8
  // names the line after the one where bundle 8 ends. The program breaks a loop rule, so its micro-ops are undefined
  // and not judged (Interface, Loop registers). Bundle 8 sets error bit 3, and the line order breaks at the bundle
  // after it: events of bundles 0 to 8, the done word, then an error word with bit 4. Bit 3 is reported once, in
  // that word or in an error word of its own, whose place among the program's words is free.
  int order_holds [6] = '{0, 7, 14, 20, 27, 40};  // cycles of rtr_sts_ready low after START

  task automatic test_done_before_error(int hold);
    int pcs [24];
    int pc = 16'h3659;
    int start_before;
    int bit3 = 0;
    int bit4 = 0;
    string what = $sformatf("line-order stop with rtr_sts_ready low for %0d cycles after START", hold);
    logic [47:0] fields [4];
    clear_records();
    for (int b = 0; b < 24; b++) begin
      for (int s = 0; s < 4; s++) fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, 26'h1800 + 26'(4 * b + s));
      pcs[b] = pc;
      pc = put_bundle(pc, 4'hF, 1'(b == 23), 1'b1, fields[0], fields[1], fields[2], fields[3]);
    end
    store_program();
    send_loop(0, 1'b1, 14'(pcs[3]), 14'(pcs[8]), 10'(((pcs[8] + 12) >> 4) + 1), 16'd3);
    for (int b = 0; b < 9; b++) expect_status(event_word(14'(pcs[b]), b));
    expect_status(done_word(14'(pcs[8]), 9, 0, 1));
    expect_status_masked(error_word(8'h10), ~64'h08);
    expect_maybe(error_word(8'h08));
    wait_sent();
    step(4);
    uops_undefined = 1'b1;
    if (hold > 0) begin
      ready_mode[4] = 2;
      manual_ready[4] = 1'b0;
      step(2);
    end
    start_before = start_edge;
    send_start(14'(pcs[0]));
    while (start_edge == start_before) step();
    if (hold > 0) begin
      step(hold);
      if (take_count[4] != 0) fail($sformatf("%s: status word taken while rtr_sts_ready was low", what));
      manual_ready[4] = 1'b1;
    end
    wait_expected(400, what);
    ready_mode[4] = 0;
    wait_idle();
    uops_undefined = 1'b0;
    for (int i = 0; i < take_count[4] && i < RECORDS; i++)
      if (status_record[i][63:60] == 4'h3) begin
        bit3 = bit3 + int'(status_record[i][3]);
        bit4 = bit4 + int'(status_record[i][4]);
      end
    if (bit3 != 1 || bit4 != 1)
      fail($sformatf("%s: error bit 3 reported %0d times and bit 4 %0d times, expected once each", what, bit3, bit4));
    $display("%s: micro-ops %0d %0d %0d %0d", what, take_count[0], take_count[1], take_count[2], take_count[3]);
    send_loop(0, 1'b0, 0, 0, 0, 1);
    wait_sent();
  endtask

  // The bench has at most twelve runs and all are taken, so the banks run takes these tests after its own, and
  // +test=order runs them alone.
  task automatic test_order();
    test_start_past_end();
    foreach (order_holds[i]) test_done_before_error(order_holds[i]);
  endtask

  // DIRECTED: STATUS READS WHILE IDLE WITH THE STATUS LINK HELD
  task automatic test_held_reads();
    int taken_before;
    int taken;
    ready_mode[4] = 2;
    manual_ready[4] = 1'b0;
    wait_sent();
    step(2);
    taken_before = cfg_taken_count;
    for (int r = 0; r < 10; r++) begin
      expect_status(reply_word(0, 1, 8'h30 + 8'(r), 0));
      send_status_read(8'h30 + 8'(r));
    end
    step(60);
    // Replies fill the queue up to the 2 entries kept for bundles (6, or 7 if the output register is not one of
    // the 8 entries), one more is taken and waits, and a registered rtr_cfg_ready can still take one more.
    taken = cfg_taken_count - taken_before;
    $display("held status link: %0d of 10 reads taken, rtr_cfg_ready %0d", taken, cfg_ready_now);
    if (cfg_ready_now) fail("rtr_cfg_ready high while a status reply waits for room");
    if (taken < 7 || taken > 9) fail($sformatf("%0d reads taken with the status link held, expected 7 to 9", taken));
    manual_ready[4] = 1'b1;
    wait_expected(200, "held status reads");
    if (cfg_taken_count - taken_before != 10) fail("not every status read was taken");
    ready_mode[4] = 0;
    wait_idle();
  endtask

  // DIRECTED: BACK-TO-BACK STREAM LOADS DURING A STALL
  logic [39:0] stream_address [4][8];
  logic [10:0] stream_attr [4][8];

  function automatic logic [127:0] stream_uop(int slot, logic [25:0] op, int stream_a, int stream_b);
    if (slot < 2) return dma_uop(op, stream_address[slot][stream_a], stream_address[slot][stream_b]);
    return vm_uop(op, stream_attr[slot][stream_a], stream_attr[slot][stream_b], stream_address[slot][stream_a],
                  stream_address[slot][stream_b]);
  endfunction

  task automatic test_stream_loads();
    logic [39:0] base [4][2];
    logic [10:0] attr [4][2];
    int descs [2] = '{17, 30};
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        stream_address[s][i] = '0;
        stream_attr[s][i] = '0;
      end
      for (int d = 0; d < 2; d++) begin
        base[s][d] = {8'(16 * s + d + 1), 32'(test_random(32'hFFFF_FFFF))};
        attr[s][d] = (s < 2) ? 11'd0 : 11'(test_random(2048));
        send_desc(s, descs[d], base[s][d], attr[s][d], 24'd0, 24'd0, 24'd0, 24'd0);
      end
    end
    for (int fillers = 3; fillers <= 9; fillers++) begin
      int pc = 0;
      int first = fillers % 2;
      logic [47:0] fields [4];
      logic [25:0] op;
      clear_records();
      // fillers, then a load of stream 2, a load of stream 3, and two users
      for (int b = 0; b < fillers + 4; b++) begin
        bit load = (b == fillers) || (b == fillers + 1);
        int target = (b == fillers) ? 2 : 3;
        int desc = (b == fillers) ? first : 1 - first;
        int stream_a = (b == fillers + 3) ? 3 : 2;
        int stream_b = (b == fillers + 3) ? 2 : 3;
        for (int s = 0; s < 4; s++) begin
          op = 26'h800 + 26'(64 * fillers + 4 * b + s);
          fields[s] = slot_field(0, 0, 3'(stream_a), 3'(stream_b), load, 3'(target), 6'(descs[desc]), op);
          if (s == 0 || s == 2) expect_uop(s, stream_uop(s, op, stream_a, stream_b));
        end
        if (load) begin
          stream_address[0][target] = base[0][desc];
          stream_address[2][target] = base[2][desc];
          stream_attr[2][target] = attr[2][desc];
        end
        pc = put_bundle(pc, 4'h5, 1'(b == fillers + 3), 1'b0, fields[0], fields[1], fields[2], fields[3]);
      end
      store_program();
      expect_status(done_word(14'(pc - 7), fillers + 4, 0, 0));
      wait_sent();
      ready_mode[0] = 2;
      ready_mode[2] = 2;
      manual_ready[0] = 1'b0;
      manual_ready[2] = 1'b0;
      send_start(0);
      step(40 + fillers);
      manual_ready[0] = 1'b1;
      step(fillers);
      manual_ready[2] = 1'b1;
      wait_expected(200, $sformatf("stream loads after %0d bundles", fillers));
      ready_mode[0] = 0;
      ready_mode[2] = 0;
      wait_idle();
    end
  endtask

  // DIRECTED: RESET
  task automatic test_reset();
    int pc;
    logic [25:0] ops [4];
    logic [47:0] fields [4];

    // in mid-traffic, with valid and ready high on every port
    clear_records();
    for (int s = 0; s < 4; s++) begin
      ops[s] = 26'h0900 + 26'(s);
      fields[s] = slot_field(0, 0, 0, 0, 0, 0, 0, ops[s]);
    end
    void'(put_bundle(16, 4'hF, 1'b0, 1'b1, fields[0], fields[1], fields[2], fields[3]));
    void'(put_bundle(29, 4'h0, 1'b1, 1'b0, fields[0], fields[1], fields[2], fields[3]));
    store_program();
    send_loop(0, 1'b1, 16, 16, 1, 2000);
    for (int i = 0; i < 2000; i++) begin
      for (int s = 0; s < 4; s++) expect_uop(s, plain_uop(s, ops[s]));
      expect_status(event_word(16, i));
    end
    send_start(16);
    for (int i = 0; i < 300; i++) send_nop();
    wait_takes(0, 60, 200, "traffic before reset");
    probe_sem = 12;
    apply_reset(6, 1'b1, 1'b1, 1'b1);
    if (fall_moves != 6'b111111)
      fail($sformatf("mid-traffic reset: transfers at the first edge after the fall were %b, expected all six",
                     fall_moves));
    $display("mid-traffic reset: %0d bundles issued before the fall", take_count[0]);
    step(6);
    if (first_flit_after_release != 5)
      fail($sformatf("first flit after reset taken at edge %0d, expected 5", first_flit_after_release));

    // increments at edges 1 to 3 are dropped and the one at edge 4 counts
    clear_records();
    void'(put_bundle(0, 4'h1, 1'b0, 1'b0, slot_field(1, 12, 0, 0, 0, 0, 0, 26'h0A1), 48'd0, 48'd0, 48'd0));
    void'(put_bundle(4, 4'h1, 1'b1, 1'b0, slot_field(1, 12, 0, 0, 0, 0, 0, 26'h0A2), 48'd0, 48'd0, 48'd0));
    store_program();
    expect_uop(0, plain_uop(0, 26'h0A1));
    expect_uop(0, plain_uop(0, 26'h0A2));
    expect_status(done_word(4, 2, 0, 0));
    send_start(0);
    wait_takes(0, 1, 100, "increment at edge 4 after reset");
    step(40);
    expect_no_issue(0, 1, "increments at edges 1 to 3 after reset");
    inject_increment(2, 12, 3);
    wait_expected(100, "increment after reset");
    wait_idle();

    // in mid-packet: the cut store write writes nothing, and the next packet works
    clear_records();
    void'(put_bundle(640, 4'h2, 1'b1, 1'b0, 48'd0, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B1), 48'd0, 48'd0));
    store_program();
    wait_idle();
    void'(put_bundle(640, 4'h2, 1'b1, 1'b0, 48'd0, slot_field(0, 0, 0, 0, 0, 0, 0, 26'h0B2), 48'd0, 48'd0));
    dirty[40] = 1'b0;
    push_flit({4'd1, 114'd0, 10'd40}, 1'b0, 1'b0);
    push_flit(image[40][127:0], 1'b0, 1'b0);
    wait_sent();
    step(3);
    apply_reset(5, 1'b0, 1'b1, 1'b0);
    send_start(640);
    expect_uop(1, plain_uop(1, 26'h0B1));
    expect_status(done_word(640, 1, 0, 0));
    wait_expected(200, "program after a store write cut by reset");
    wait_idle();
    send_store_line(40);
    send_start(640);
    expect_uop(1, plain_uop(1, 26'h0B2));
    expect_status(done_word(640, 1, 0, 0));
    wait_expected(200, "complete store write after reset");
    wait_idle();

    // outside a packet: the first flit after reset is discarded even when it is not a NOP
    apply_reset(4, 1'b0, 1'b0, 1'b0);
    send_sem(20, 3);
    void'(put_bundle(0, 4'h8, 1'b1, 1'b0, 48'd0, 48'd0, 48'd0, slot_field(1, 20, 0, 0, 0, 0, 0, 26'h0C1)));
    store_program();
    clear_records();
    expect_uop(3, plain_uop(3, 26'h0C1));
    expect_status(done_word(0, 1, 0, 0));
    send_start(0);
    wait_sent();
    step(40);
    expect_no_issue(3, 0, "semaphore write that ended the discard after reset");
    inject_increment(0, 20, 3);
    wait_expected(100, "wait after the discarded semaphore write");
    wait_idle();
  endtask

  // DRIVER PROFILES
  task automatic use_drops(int uop_drop, int uop_max, int uop_long, int uop_long_max,
                           int sts_drop, int sts_max, int sts_long, int sts_long_max);
    for (int c = 0; c < 5; c++) begin
      ready_mode[c] = 1;
      drop_percent[c] = (c < 4) ? uop_drop : sts_drop;
      drop_max[c] = (c < 4) ? uop_max : sts_max;
      long_percent[c] = (c < 4) ? uop_long : sts_long;
      long_min[c] = (c < 4) ? uop_long_max / 3 : sts_long_max / 3;
      long_max[c] = (c < 4) ? uop_long_max : sts_long_max;
    end
  endtask

  task automatic use_steady();
    for (int c = 0; c < 5; c++) ready_mode[c] = 0;
    gap_percent = 0;
  endtask

  // RUNS
  initial begin
    int figure_first;
    int figure_last;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    drive_state = xorshift(32'h9E37_79B9 ^ (seed * 32'h0100_0193));
    test_state = xorshift(32'h7F4A_7C15 ^ (seed * 32'h0001_0003));
    $display("test %s case %s seed %0d period %0.3f ns", test_name, case_name, seed, period_ns);

    case (test_name)
      "workload": begin
        use_steady();
        power_up_reset();
        run_case("workload", 10000);
        figure_first = 0;
        figure_last = 0;
        for (int s = 0; s < 4; s++) begin
          if (take_count[s] == 0) continue;
          if (figure_first == 0 || take_edge[s][0] < figure_first) figure_first = take_edge[s][0];
          if (last_take[s] > figure_last) figure_last = last_take[s];
          if (take_count[s] != take_count[0]) note("the workload has bundles without every slot");
        end
        if (figure_last > 0)
          $display("FIGURE bundles_per_cycle %0.4f", real'(take_count[0]) / real'(figure_last - figure_first + 1));
        else
          fail("workload issued nothing");
      end
      "banks": begin
        use_steady();
        junk_inputs = 1'b1;
        power_up_reset();
        test_banks();
        test_slot_stall();
        test_line_window();
        test_order();
      end
      "sem": begin
        use_steady();
        junk_inputs = 1'b1;
        power_up_reset();
        test_semaphores();
        test_wait_lists();
        test_sem_writes();
        $display("FIGURE semaphore_wake_cycles %0d", wake_max);
      end
      "stalls": begin
        if (case_name == "") case_name = "rand1";
        use_drops(8, 6, 5, 40, 8, 8, 12, 80);
        gap_percent = 15;
        junk_inputs = 1'b1;
        delay_min = 1;
        delay_max = 24;
        power_up_reset();
        run_case(case_name, 10000);
        apply_reset(4, 1'b0, 1'b1, 1'b0);
        use_drops(8, 6, 5, 40, 0, 1, 0, 1);
        test_event_loop(60, 150, 4);
        apply_reset(4, 1'b0, 1'b1, 1'b0);
        use_steady();
        test_reply_order();
      end
      "packets": begin
        use_drops(4, 4, 0, 1, 4, 4, 0, 1);
        gap_percent = 10;
        junk_inputs = 1'b1;
        delay_min = 1;
        delay_max = 8;
        power_up_reset();
        run_case("packets", 10000);
        apply_reset(4, 1'b0, 1'b1, 1'b0);
        use_steady();
        test_held_reads();
        test_status_entries(0);
        test_event_loop(40, 120, 3);
        test_pending_reply();
        test_words_together();
        test_stop_restart();
        test_stop_packet();
      end
      "order": begin
        use_steady();
        junk_inputs = 1'b1;
        power_up_reset();
        test_order();
      end
      "reset": begin
        use_steady();
        junk_inputs = 1'b1;
        power_up_reset();
        test_reset();
      end
      "review": begin
        use_drops(3, 3, 15, 30, 3, 3, 0, 1);
        gap_percent = 10;
        junk_inputs = 1'b1;
        delay_min = 1;
        delay_max = 16;
        power_up_reset();
        run_case("review", 10000);
        apply_reset(4, 1'b0, 1'b1, 1'b0);
        use_steady();
        test_stream_loads();
      end
      "random": begin
        use_drops(5, 4, 3, 20, 5, 4, 5, 30);
        gap_percent = 20;
        junk_inputs = 1'b1;
        delay_min = 1;
        delay_max = 12;
        power_up_reset();
        if (case_name == "") fail("+case= is needed");
        else run_case(case_name, 10000);
      end
      default: fail({"unknown test ", test_name});
    endcase

    step(8);
    finish_run();
  end

endmodule
