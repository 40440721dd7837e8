// IARB top-level testbench

module iarb_tb #(
  // Sign-off builds iarb at its own default, so this must equal that TAG_BITS (make tag-widths checks it)
  parameter int TAG_BITS = 14
);

  import iarb_bench_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint RX_PERIOD_PS = 1176;
  localparam int RX_PHASE_PS = 377;
  localparam int SCAN_HALF_PERIOD_PS = 5000;
  localparam int RX_DRIVE_PS = RX_PERIOD_PS - RX_PERIOD_PS / 2;
  localparam int READY_DRIVE_PS = 200;
  localparam longint BACKLOG_AGE_CYCLES = 40;
  localparam int RESET_HOLD_RX_CYCLES = 64;
  localparam longint RESET_SETTLE_RX_CYCLES = 6;
  localparam longint WATCHDOG_PS = 300_000_000;

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_GAPS} ready_mode_t;
  typedef enum int {PICK_RANDOM, PICK_ROUND_ROBIN, PICK_FIRST} pick_mode_t;
  typedef enum int {PROFILE_MIXED, PROFILE_SINGLE, PROFILE_MINIMUM, PROFILE_FIXED} profile_t;
  typedef enum int {ACCESS_NONE, ACCESS_DATA, ACCESS_CONFIG} access_t;

  typedef struct {
    int id;
    longint eop_ps;
  } closure_t;

  // Ports
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic rx_valid = 1'b0;
  logic [511:0] rx_data = '0;
  logic [7:0] rx_chan = '0;
  logic rx_sop = 1'b0;
  logic rx_eop = 1'b0;
  logic [5:0] rx_bytes = '0;
  logic rx_err = 1'b0;
  wire [15:0] xoff_word;
  wire [3:0] xoff_slot;
  wire npu_valid;
  logic npu_ready = 1'b0;
  wire [511:0] npu_data;
  wire [7:0] npu_chan;
  wire [13:0] npu_len;
  wire npu_sop;
  wire npu_eop;
  wire npu_err;

  // Give the design the bench's width in the width runs only, since sign-off allows no override
`ifdef TAG_WIDTH_RUNS
  iarb #(
    .TAG_BITS (TAG_BITS)
  ) dut (
`else
  iarb dut (
`endif
    .clk_core   (clk_core),
    .rx_clk     (rx_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_chan    (rx_chan),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_bytes   (rx_bytes),
    .rx_err     (rx_err),
    .xoff_word  (xoff_word),
    .xoff_slot  (xoff_slot),
    .npu_valid  (npu_valid),
    .npu_ready  (npu_ready),
    .npu_data   (npu_data),
    .npu_chan   (npu_chan),
    .npu_len    (npu_len),
    .npu_sop    (npu_sop),
    .npu_eop    (npu_eop),
    .npu_err    (npu_err)
  );

  // Run state
  string test_name = "";
  int failures = 0;
  longint core_period_ps = 1111;
  longint core_cycle = 0;
  longint rx_cycle = 0;
  longint core_edge_ps = 0;
  longint rx_edge_ps = 0;

  // Reset state
  bit accepting = 1'b0;
  longint reset_rx_cycle = 0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  longint release_rx_cycle = 0;
  bit outputs_checked = 1'b0;
  access_t first_access = ACCESS_NONE;
  int first_access_chan = -1;
  longint first_access_rx_cycle = -1;
  longint accept_rx_cycle = -1;

  // RX layer
  burst_t pending[CHANNELS][$];
  int queue_seq[CHANNELS];
  bit flag_seen[CHANNELS];
  longint stop_at[CHANNELS];
  bit in_active[CHANNELS];
  bit driver_open[CHANNELS];
  int driver_sent[CHANNELS];
  int driver_left[CHANNELS];
  bit no_generate[CHANNELS];
  int active[$];
  int driver_open_count = 0;
  int max_open = CHANNELS;
  int reaction_cycles = REACTION_LIMIT;
  bit reaction_random = 1'b0;
  pick_mode_t pick_mode = PICK_RANDOM;
  int pick_pointer = 0;
  int priority_chan = -1;
  longint last_burst_rx_cycle = 0;
  logic [511:0] config_line[int];

  // RX layer hold-back on the lines held
  int hold_floor = 0;
  int hold_ceiling = 0;
  int hold_limit = 0;
  bit holding = 1'b0;
  longint hold_rx_cycles = 0;
  longint hold_count = 0;

  // Traffic generator
  bit gen_enabled = 1'b0;
  int gen_channels[$];
  profile_t gen_profile = PROFILE_MIXED;
  int gen_fixed_bytes = 64;
  int gen_max_lines = MAX_PACKET_LINES;
  bit gen_open_ended = 1'b0;

  // Expected outcome of the bursts taken
  bit track_open[CHANNELS];
  int track_first_seq[CHANNELS];
  int track_lines[CHANNELS];
  int track_bytes[CHANNELS];
  bit track_bad[CHANNELS];
  bit track_vanish[CHANNELS];
  int track_window[CHANNELS];
  bit vanish_mode = 1'b0;
  int discard_chan = -1;
  int discard_seq = -1;
  expected_t expected[CHANNELS][$];
  closure_t closed_order[$];
  bit delivered_ids[int];
  int next_id = 0;
  int outstanding_firm = 0;
  int outstanding_special = 0;
  longint exp_drop = 0;
  longint exp_error = 0;
  longint exp_truncate = 0;
  longint exp_discard = 0;
  longint vanished = 0;
  longint vanished_lines = 0;
  longint vanish_counted = 0;
  longint vanish_lines_counted = 0;
  longint lines_in = 0;
  longint lines_out = 0;
  longint last_line_rx_cycle = -1000;
  longint gaps_excused = 0;

  // Register model
  int model_inv_weight[CHANNELS];
  int model_threshold[CHANNELS];
  int model_reserve = DEFAULT_RESERVE;
  logic [511:0] config_reply_line[longint];
  bit config_done[int];
  logic [31:0] config_results[$];
  longint config_expect[longint];
  longint config_legal_rx_cycle = -1;

  // NPU side
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_gap_left = 0;
  bit held = 1'b0;
  logic [511:0] held_data = '0;
  logic [24:0] held_control = '0;
  longint word_appear_ps = 0;
  bit in_packet = 1'b0;
  expected_t current;
  int word_index = 0;
  bit bubble_check = 1'b1;
  int ready_run = 0;
  longint words_delivered = 0;
  longint packets_delivered = 0;
  int delivered_order[$];

  // Measurement windows
  bit rx_window = 1'b0;
  longint rx_window_cycles = 0;
  longint rx_window_idle = 0;
  longint rx_window_delivered = 0;
  bit npu_window = 1'b0;
  longint npu_window_cycles = 0;
  longint npu_window_words = 0;
  longint npu_window_sops = 0;
  longint npu_window_dry = 0;
  longint npu_window_excused = 0;
  bit measure_latency = 1'b0;
  int worst_latency = 0;
  int latency_samples = 0;
  int loop_chan = -1;
  int loop_packets = 0;
  int loop_count = 0;
  int loop_skip = 0;
  int worst_loop = 0;
  bit npu_quiet_check = 1'b0;
  longint npu_quiet_violations = 0;
  bit count_xoff_ones = 1'b0;
  longint xoff_ones = 0;
  int prev_slot = -1;

  // Tag arithmetic
  localparam int TAG_SHIFT = 20 - TAG_BITS;
  localparam int TAG_MASK = (1 << TAG_BITS) - 1;

  function automatic int signed_difference(int a, int b);
    int difference;
    difference = (a - b) & TAG_MASK;
    if (difference >= (1 << (TAG_BITS - 1))) begin
      difference -= 1 << TAG_BITS;
    end
    return difference;
  endfunction

  function automatic int later(int a, int b);
    return signed_difference(a, b) < 0 ? b : a;
  endfunction

  function automatic int tag_increment(int lines, int inv_weight);
    return (lines * inv_weight) >> TAG_SHIFT;
  endfunction

  // Choose the fewest lines, and an inverse weight for them, that add exactly the increment
  function automatic void increment_packet(int increment, output int lines, output int inv_weight);
    lines = 1;
    while ((increment << TAG_SHIFT) > 255 * lines) begin
      lines++;
    end
    inv_weight = ((increment << TAG_SHIFT) + lines - 1) / lines;
  endfunction

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (at %0t ps)", test_name, message, $time);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ns] %s: %s", $time / 1000, test_name, message);
  endfunction

  // Clocks
  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
    end
    forever begin
      #(core_period_ps / 2);
      clk_core = 1'b1;
      #(core_period_ps - core_period_ps / 2);
      clk_core = 1'b0;
    end
  end

  initial begin : receive_clock
    #(RX_PHASE_PS);
    forever begin
      #(RX_PERIOD_PS / 2);
      rx_clk = 1'b1;
      #(RX_PERIOD_PS - RX_PERIOD_PS / 2);
      rx_clk = 1'b0;
    end
  end

  initial begin : scan_clock
    forever begin
      #(SCAN_HALF_PERIOD_PS);
      scan_clk = ~scan_clk;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_PS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // Initial bench state
  initial begin : bench_state
    for (int chan = 0; chan < CHANNELS; chan++) begin
      queue_seq[chan] = 0;
      flag_seen[chan] = 1'b1;
      stop_at[chan] = 0;
      in_active[chan] = 1'b0;
      driver_open[chan] = 1'b0;
      driver_sent[chan] = 0;
      driver_left[chan] = 0;
      no_generate[chan] = 1'b0;
      track_open[chan] = 1'b0;
      track_first_seq[chan] = 0;
      track_lines[chan] = 0;
      track_bytes[chan] = 0;
      track_bad[chan] = 1'b0;
      track_vanish[chan] = 1'b0;
      track_window[chan] = 0;
      model_inv_weight[chan] = DEFAULT_INV_WEIGHT;
      model_threshold[chan] = DEFAULT_XOFF_THRESHOLD;
    end
  end

  // Register model updates
  function automatic void model_reset();
    for (int chan = 0; chan < CHANNELS; chan++) begin
      model_inv_weight[chan] = DEFAULT_INV_WEIGHT;
      model_threshold[chan] = DEFAULT_XOFF_THRESHOLD;
    end
    model_reserve = DEFAULT_RESERVE;
  endfunction

  function automatic void model_write(int address, logic [31:0] value);
    if (address < XOFF_THRESHOLD_BASE) begin
      model_inv_weight[address] = int'(value[7:0]);
    end else if (address < RESERVE_ADDRESS) begin
      model_threshold[address - XOFF_THRESHOLD_BASE] = int'(value[7:0]);
    end else if (address == RESERVE_ADDRESS) begin
      model_reserve = int'(value[8:0]);
    end
  endfunction

  // Return -1 for the registers whose value depends on traffic
  function automatic longint model_read(int address);
    if (address < XOFF_THRESHOLD_BASE) begin
      return longint'(model_inv_weight[address]);
    end
    if (address < RESERVE_ADDRESS) begin
      return longint'(model_threshold[address - XOFF_THRESHOLD_BASE]);
    end
    if (address == RESERVE_ADDRESS) begin
      return longint'(model_reserve);
    end
    if (address == FREE_LINES_ADDRESS || (address >= DROP_COUNT_ADDRESS && address <= DISCARD_COUNT_ADDRESS)) begin
      return -1;
    end
    return 0;
  endfunction

  // Expected outcome of one burst, by the channel's state
  function automatic void close_packet(int chan, bit error, longint edge_ps);
    expected_t entry;
    closure_t closure;
    entry.id = next_id;
    entry.chan = chan;
    entry.first_seq = track_first_seq[chan];
    entry.lines = track_lines[chan];
    entry.length = track_bytes[chan];
    entry.bad = track_bad[chan] | error;
    entry.may_vanish = track_vanish[chan];
    entry.eop_ps = edge_ps;
    entry.window_lines = track_window[chan];
    next_id++;
    if (entry.bad) begin
      exp_error++;
    end
    expected[chan].push_back(entry);
    closure.id = entry.id;
    closure.eop_ps = edge_ps;
    closed_order.push_back(closure);
    if (entry.may_vanish || chan == CONFIG_CHANNEL) begin
      outstanding_special++;
    end else begin
      outstanding_firm++;
    end
    track_open[chan] = 1'b0;
  endfunction

  function automatic void track_burst(int chan, burst_t burst, longint edge_ps);
    if (burst.sop) begin
      if (track_open[chan]) begin
        close_packet(chan, 1'b1, edge_ps);
      end
      track_open[chan] = 1'b1;
      track_first_seq[chan] = burst.seq;
      track_lines[chan] = 0;
      track_bytes[chan] = 0;
      track_bad[chan] = 1'b0;
      track_vanish[chan] = vanish_mode;
      track_window[chan] = 0;
    end else if (!track_open[chan]) begin
      exp_drop++;
      return;
    end else if (chan == discard_chan && burst.seq == discard_seq) begin
      // The run has filled every line, so this burst discards its packet
      exp_discard++;
      lines_in -= longint'(track_lines[chan]);
      track_open[chan] = 1'b0;
      discard_chan = -1;
      return;
    end
    track_lines[chan]++;
    lines_in++;
    last_line_rx_cycle = rx_cycle;
    if (burst.eop) begin
      track_bytes[chan] += (burst.byte_count == 0) ? LINE_BYTES : int'(burst.byte_count);
    end else begin
      track_bytes[chan] += LINE_BYTES;
      if (burst.byte_count != 0) begin
        track_bad[chan] = 1'b1;
      end
    end
    if (burst.err) begin
      track_bad[chan] = 1'b1;
    end
    if (rx_window) begin
      track_window[chan]++;
    end
    if (burst.eop) begin
      close_packet(chan, 1'b0, edge_ps);
    end else if (track_bytes[chan] >= MAX_PACKET_BYTES) begin
      exp_truncate++;
      close_packet(chan, 1'b1, edge_ps);
    end
  endfunction

  // Forget everything that a core reset loses
  function automatic void core_reset_outcome();
    for (int chan = 0; chan < CHANNELS; chan++) begin
      track_open[chan] = 1'b0;
      expected[chan].delete();
    end
    closed_order.delete();
    delivered_ids.delete();
    outstanding_firm = 0;
    outstanding_special = 0;
    exp_drop = 0;
    exp_error = 0;
    exp_truncate = 0;
    exp_discard = 0;
    vanished = 0;
    vanished_lines = 0;
    vanish_counted = 0;
    vanish_lines_counted = 0;
    model_reset();
    in_packet = 1'b0;
    held = 1'b0;
    lines_in = lines_out;
  endfunction

  // Discard the open packets; the RX layer shares the reset, so it drops what it had left of them
  // and waits to see each flag at 0 again
  function automatic void rx_reset_outcome();
    for (int chan = 0; chan < CHANNELS; chan++) begin
      flag_seen[chan] = 1'b1;
      stop_at[chan] = 0;
      if (track_open[chan]) begin
        exp_discard++;
        track_open[chan] = 1'b0;
      end
      if (driver_open[chan]) begin
        while (pending[chan].size() > 0 && !pending[chan][0].sop) begin
          void'(pending[chan].pop_front());
        end
        driver_open[chan] = 1'b0;
        driver_open_count--;
      end
      if (pending[chan].size() == 0 && in_active[chan]) begin
        remove_active(chan);
      end
    end
  endfunction

  // RX layer queues
  function automatic void add_active(int chan);
    if (!in_active[chan]) begin
      in_active[chan] = 1'b1;
      active.push_back(chan);
    end
  endfunction

  function automatic void remove_active(int chan);
    for (int index = 0; index < active.size(); index++) begin
      if (active[index] == chan) begin
        active.delete(index);
        break;
      end
    end
    in_active[chan] = 1'b0;
  endfunction

  function automatic void queue_burst(int chan, bit sop, bit eop, int byte_count, bit err);
    burst_t burst;
    burst.seq = queue_seq[chan];
    burst.sop = sop;
    burst.eop = eop;
    burst.byte_count = byte_count[5:0];
    burst.err = err;
    queue_seq[chan]++;
    pending[chan].push_back(burst);
    add_active(chan);
  endfunction

  // Queue a packet; err_at marks one burst with rx_err, bytes_at puts rx_bytes on a non-EOP burst
  function automatic void queue_packet(int chan, int length, int err_at = -1, int bytes_at = -1,
                                       bit with_sop = 1'b1, bit with_eop = 1'b1);
    int count;
    int byte_count;
    count = lines_of(length);
    for (int index = 0; index < count; index++) begin
      byte_count = 0;
      if (index == count - 1 && with_eop) begin
        byte_count = length % LINE_BYTES;
      end else if (index == bytes_at) begin
        byte_count = 1 + (index * 7 + length) % 63;
      end
      queue_burst(chan, with_sop && index == 0, with_eop && index == count - 1, byte_count, index == err_at);
    end
  endfunction

  function automatic int random_length(profile_t profile);
    int draw;
    int lines;
    case (profile)
      PROFILE_SINGLE: return $urandom_range(64, 1);
      PROFILE_MINIMUM: return 1;
      PROFILE_FIXED: return gen_fixed_bytes;
      default: begin
        draw = $urandom_range(99, 0);
        if (draw < 40) begin
          lines = 1;
        end else if (draw < 70) begin
          lines = $urandom_range(8, 2);
        end else if (draw < 92) begin
          lines = $urandom_range(40, 9);
        end else begin
          lines = $urandom_range(MAX_PACKET_LINES, 41);
        end
        lines = 1 + (lines - 1) % gen_max_lines;
        return (lines - 1) * LINE_BYTES + $urandom_range(LINE_BYTES, 1);
      end
    endcase
  endfunction

  function automatic logic [511:0] burst_data(int chan, int seq);
    if (chan == CONFIG_CHANNEL && config_line.exists(seq)) begin
      return config_line[seq];
    end
    return line_data(chan, seq);
  endfunction

  // XOFF as the RX layer sees it
  function automatic int reaction();
    return reaction_random ? $urandom_range(reaction_cycles, 0) : reaction_cycles;
  endfunction

  function automatic bit may_send(int chan);
    return !flag_seen[chan] || rx_cycle < stop_at[chan];
  endfunction

  function automatic void observe_xoff();
    int slot;
    int chan;
    bit in_reset;
    in_reset = !core_rst_n || !rx_rst_n;
    if (outputs_checked && ($isunknown(xoff_word) || $isunknown(xoff_slot) || $isunknown(scan_out))) begin
      fail("xoff_word, xoff_slot or scan_out is unknown after reset");
      return;
    end
    slot = int'(xoff_slot);
    // Skip the slot check while the reset synchronizers release
    if (in_reset || rx_cycle < release_rx_cycle + RESET_SETTLE_RX_CYCLES) begin
      prev_slot = -1;
    end
    if (in_reset) begin
      if (rx_cycle >= reset_rx_cycle + RESET_SETTLE_RX_CYCLES && xoff_word != 16'hffff) begin
        fail($sformatf("XOFF word %h in slot %0d while a domain is in reset", xoff_word, slot));
      end
    end else if (rx_cycle >= release_rx_cycle + RESET_SETTLE_RX_CYCLES) begin
      if (prev_slot >= 0 && slot != (prev_slot + 1) % 16) begin
        fail($sformatf("xoff_slot went from %0d to %0d", prev_slot, slot));
      end
      prev_slot = slot;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      chan = 16 * slot + bit_index;
      if (xoff_word[bit_index] && !flag_seen[chan]) begin
        stop_at[chan] = rx_cycle + longint'(reaction());
      end
      flag_seen[chan] = xoff_word[bit_index];
    end
    if (count_xoff_ones && !in_reset) begin
      xoff_ones += $countones(xoff_word);
    end
    if (!accepting && !in_reset && xoff_word != 16'hffff) begin
      accepting = 1'b1;
      accept_rx_cycle = rx_cycle;
      note($sformatf("block accepts bursts again (slot %0d)", slot));
      if (first_access == ACCESS_DATA) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          chan = 16 * slot + bit_index;
          if (!xoff_word[bit_index] && !driver_open[chan] && chan != CONFIG_CHANNEL && first_access_chan < 0) begin
            first_access_chan = chan;
          end
        end
        if (first_access_chan >= 0) begin
          no_generate[first_access_chan] = 1'b1;
          queue_packet(first_access_chan, 1 + $urandom_range(63, 0));
          pending[first_access_chan].push_front(pending[first_access_chan].pop_back());
          priority_chan = first_access_chan;
        end
      end
    end
    if (first_access == ACCESS_CONFIG && accepting && slot == 15 && !xoff_word[15] && config_legal_rx_cycle < 0) begin
      config_legal_rx_cycle = rx_cycle;
      priority_chan = CONFIG_CHANNEL;
    end
  endfunction

  function automatic int bursts_to_eop(int chan);
    foreach (pending[chan][index]) begin
      if (pending[chan][index].eop) begin
        return index + 1;
      end
    end
    return pending[chan].size();
  endfunction

  // Check that, after one more burst of chan, every open packet can still finish without the lines held
  // passing the hold floor. Closed packets leave with npu_ready at 1, so the packets with the fewest
  // bursts left finish first and each returns its lines.
  function automatic bit open_packets_fit(int chan);
    int left[$];
    int written[$];
    int order[$];
    int other;
    int other_left;
    int other_written;
    int room;
    room = hold_floor;
    foreach (active[index]) begin
      other = active[index];
      other_left = driver_open[other] ? driver_left[other] : 0;
      other_written = driver_open[other] ? driver_sent[other] : 0;
      if (other == chan) begin
        if (pending[chan][0].sop) begin
          other_left = bursts_to_eop(chan);
          other_written = 0;
        end
        other_left--;
        other_written++;
      end
      if (other_left > 0) begin
        left.push_back(other_left);
        written.push_back(other_written);
        order.push_back(order.size());
        room -= other_written;
      end
    end
    order.sort() with (left[item]);
    foreach (order[index]) begin
      if (left[order[index]] > room) begin
        return 1'b0;
      end
      room += written[order[index]];
    end
    return 1'b1;
  endfunction

  // Pick the channel of the next burst
  function automatic int pick_channel();
    int count;
    int start;
    int index;
    int chan;
    burst_t head;
    if (priority_chan >= 0 && pending[priority_chan].size() > 0 && may_send(priority_chan)) begin
      return priority_chan;
    end

    // Send nothing while the lines held reach the limit, and draw a new limit on resuming
    if (hold_limit > 0) begin
      if (lines_in - lines_out >= longint'(hold_limit)) begin
        if (!holding) begin
          hold_count++;
        end
        holding = 1'b1;
        hold_rx_cycles++;
        return -1;
      end
      if (holding) begin
        holding = 1'b0;
        hold_limit = $urandom_range(hold_ceiling, hold_floor);
      end
    end
    count = active.size();
    if (count == 0) begin
      return -1;
    end
    case (pick_mode)
      PICK_ROUND_ROBIN: start = pick_pointer % count;
      PICK_FIRST: start = 0;
      default: start = $urandom_range(count - 1, 0);
    endcase
    for (int step = 0; step < count; step++) begin
      index = (start + step) % count;
      chan = active[index];
      head = pending[chan][0];
      if (!may_send(chan)) begin
        continue;
      end
      if (head.sop && !head.eop && !driver_open[chan] && driver_open_count >= max_open) begin
        continue;
      end
      if (hold_limit > 0 && !open_packets_fit(chan)) begin
        continue;
      end
      pick_pointer = index + 1;
      return chan;
    end
    return -1;
  endfunction

  function automatic void top_up();
    int chan;
    if (!gen_enabled) begin
      return;
    end
    for (int index = 0; index < gen_channels.size(); index++) begin
      chan = gen_channels[index];
      if (pending[chan].size() == 0 && !no_generate[chan]) begin
        queue_packet(chan, random_length(gen_profile), -1, -1, 1'b1, !gen_open_ended);
      end
    end
  endfunction

  initial begin : rx_layer
    burst_t burst;
    int chan;
    bit driven;
    int driven_chan;
    burst_t driven_burst;
    driven = 1'b0;
    driven_chan = 0;
    forever begin
      @(posedge rx_clk);
      rx_edge_ps = $time;
      rx_cycle++;

      // Account for the burst taken at this edge
      if (rx_window) begin
        rx_window_cycles++;
        if (!driven) begin
          rx_window_idle++;
        end
      end
      if (driven && rx_rst_n && core_rst_n && accepting) begin
        track_burst(driven_chan, driven_burst, rx_edge_ps);
      end

      // Drive on the falling edge, which saves the simulator a time step of its own
      @(negedge rx_clk);
      observe_xoff();
      top_up();

      // Drive the next burst
      chan = pick_channel();
      driven = chan >= 0;
      if (driven) begin
        burst = pending[chan].pop_front();
        if (pending[chan].size() == 0) begin
          remove_active(chan);
        end
        if (chan == priority_chan) begin
          if (first_access != ACCESS_NONE && first_access_rx_cycle < 0) begin
            first_access_rx_cycle = rx_cycle;
          end
          if (pending[chan].size() == 0 || pending[chan][0].sop) begin
            priority_chan = -1;
          end
        end
        if (burst.sop) begin
          driver_sent[chan] = 0;
          driver_left[chan] = burst.eop ? 1 : bursts_to_eop(chan) + 1;
        end
        driver_sent[chan]++;
        driver_left[chan]--;
        if (burst.sop && !burst.eop && !driver_open[chan]) begin
          driver_open[chan] = 1'b1;
          driver_open_count++;
        end else if (burst.eop && driver_open[chan]) begin
          driver_open[chan] = 1'b0;
          driver_open_count--;
        end
        rx_valid = 1'b1;
        rx_data = burst_data(chan, burst.seq);
        rx_chan = chan[7:0];
        rx_sop = burst.sop;
        rx_eop = burst.eop;
        rx_bytes = burst.byte_count;
        rx_err = burst.err;
        driven_chan = chan;
        driven_burst = burst;
        last_burst_rx_cycle = rx_cycle;
      end else begin
        rx_valid = 1'b0;
        rx_data = '0;
        rx_chan = '0;
        rx_sop = 1'b0;
        rx_eop = 1'b0;
        rx_bytes = '0;
        rx_err = 1'b0;
      end
    end
  end

  // NPU behaviour and checks
  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return !npu_ready;
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      default: begin
        if (ready_gap_left > 0) begin
          ready_gap_left--;
          return 1'b0;
        end
        if ($urandom_range(99, 0) < 20) begin
          ready_gap_left = $urandom_range(4, 1);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic bit backlogged(longint edge_ps);
    while (closed_order.size() > 0 && delivered_ids.exists(closed_order[0].id)) begin
      delivered_ids.delete(closed_order[0].id);
      void'(closed_order.pop_front());
    end
    return closed_order.size() > 0 && outstanding_special == 0 &&
           closed_order[0].eop_ps + longint'(BACKLOG_AGE_CYCLES) * core_period_ps <= edge_ps;
  endfunction

  // A write may take the reader's bank only when one bank can be full and a line is on its way in
  function automatic bit bank_may_be_full();
    return lines_in - lines_out >= longint'(BUFFER_LINES) / 2 && rx_cycle - last_line_rx_cycle <= 80;
  endfunction

  function automatic void retire(expected_t entry);
    delivered_ids[entry.id] = 1'b1;
    if (entry.may_vanish || entry.chan == CONFIG_CHANNEL) begin
      outstanding_special--;
    end else begin
      outstanding_firm--;
    end
  endfunction

  function automatic bit first_line_matches(expected_t entry);
    int count;
    logic [511:0] mask;
    count = entry.lines == 1 ? entry.length : LINE_BYTES;
    mask = byte_mask(count);
    return int'(npu_len) == entry.length && ((npu_data ^ burst_data(entry.chan, entry.first_seq)) & mask) == '0;
  endfunction

  // Mask out the data fields of read commands in a configuration reply
  function automatic logic [511:0] reply_mask(expected_t entry, logic [511:0] sent, int line);
    logic [511:0] mask;
    mask = '1;
    if (entry.bad) begin
      return mask;
    end
    for (int group = 0; group < 8; group++) begin
      if (line * LINE_BYTES + 8 * group + 8 <= entry.length && sent[64 * group + 60 +: 4] == OP_READ) begin
        mask[64 * group +: 32] = '0;
      end
    end
    return mask;
  endfunction

  function automatic void take_word(longint edge_ps);
    int chan;
    bit last;
    int count;
    logic [511:0] sent;
    logic [511:0] mask;
    int latency;
    if (!in_packet) begin
      if (!npu_sop) begin
        fail($sformatf("word without npu_sop on channel %0d outside a packet", npu_chan));
        return;
      end
      chan = int'(npu_chan);
      while (expected[chan].size() > 0 && expected[chan][0].may_vanish && !first_line_matches(expected[chan][0])) begin
        vanished++;
        vanished_lines += longint'(expected[chan][0].lines);
        retire(expected[chan][0]);
        void'(expected[chan].pop_front());
      end
      if (expected[chan].size() == 0) begin
        fail($sformatf("unexpected packet on channel %0d, length %0d (old, duplicated or never sent)", chan, npu_len));
        return;
      end
      current = expected[chan][0];
      word_index = 0;
      in_packet = 1'b1;
      if (measure_latency) begin
        latency = int'((word_appear_ps - current.eop_ps + core_period_ps - 1) / core_period_ps);
        latency_samples++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
      // Count the loop in packets, one grant each, so that a gap on the bus does not add to it
      loop_packets++;
      if (chan == loop_chan) begin
        loop_count++;
        if (loop_count > loop_skip && loop_packets > worst_loop) begin
          worst_loop = loop_packets;
        end
        loop_packets = 0;
      end
      delivered_order.push_back(chan);
    end
    last = word_index == current.lines - 1;
    if (int'(npu_chan) != current.chan) begin
      fail($sformatf("npu_chan changed from %0d to %0d inside a packet", current.chan, npu_chan));
    end
    if (int'(npu_len) != current.length) begin
      fail($sformatf("channel %0d packet %0d: npu_len %0d, expected %0d", current.chan, current.first_seq,
                     npu_len, current.length));
    end
    if (npu_sop != (word_index == 0)) begin
      fail($sformatf("channel %0d word %0d: npu_sop %0b", current.chan, word_index, npu_sop));
    end
    if (npu_eop != last) begin
      fail($sformatf("channel %0d word %0d of %0d: npu_eop %0b", current.chan, word_index, current.lines, npu_eop));
    end
    if (npu_err != (last && current.bad)) begin
      fail($sformatf("channel %0d packet of %0d bytes word %0d: npu_err %0b, packet bad %0b", current.chan,
                     current.length, word_index, npu_err, current.bad));
    end
    count = last ? current.length - LINE_BYTES * (current.lines - 1) : LINE_BYTES;
    sent = burst_data(current.chan, current.first_seq + word_index);
    mask = byte_mask(count);
    if (current.chan == CONFIG_CHANNEL) begin
      mask &= reply_mask(current, sent, word_index);
      config_reply_line[longint'(current.first_seq) * 1024 + longint'(word_index)] = npu_data;
    end
    if (((npu_data ^ sent) & mask) != '0) begin
      for (int index = 0; index < LINE_BYTES; index++) begin
        if (((npu_data[8 * index +: 8] ^ sent[8 * index +: 8]) & mask[8 * index +: 8]) != '0) begin
          fail($sformatf("channel %0d packet %0d word %0d: byte %0d is %02h, sent %02h", current.chan,
                         current.first_seq, word_index, index, npu_data[8 * index +: 8], sent[8 * index +: 8]));
          break;
        end
      end
    end
    if (outputs_checked && $isunknown(npu_data & mask)) begin
      fail("npu_data is unknown inside the packet length");
    end
    word_index++;
    words_delivered++;
    lines_out++;
    if (last) begin
      in_packet = 1'b0;
      packets_delivered++;
      rx_window_delivered += longint'(current.window_lines);
      retire(current);
      void'(expected[current.chan].pop_front());
      if (current.chan == CONFIG_CHANNEL) begin
        config_done[current.first_seq] = 1'b1;
      end
    end
  endfunction

  function automatic void sample_npu();
    longint edge_ps;
    bit transfer;
    bit in_reset;
    bit gap;
    bit excused;
    edge_ps = core_edge_ps + core_period_ps;
    in_reset = !core_rst_n || core_cycle <= core_release_cycle;
    if (in_reset) begin
      if (!core_rst_n && core_cycle > core_reset_cycle && npu_valid !== 1'b0) begin
        fail("npu_valid is not 0 during a core reset");
      end
      held = 1'b0;
      in_packet = 1'b0;
      return;
    end
    if (outputs_checked && ($isunknown(npu_valid) || (npu_valid && $isunknown({npu_chan, npu_len, npu_sop, npu_eop, npu_err})))) begin
      fail("an NPU control output is unknown after reset");
      return;
    end

    // Check the stream rules
    if (held) begin
      if (!npu_valid) begin
        fail("npu_valid fell before its word transferred");
      end else if (npu_data != held_data || {npu_chan, npu_len, npu_sop, npu_eop, npu_err} != held_control) begin
        fail("an NPU output changed while its word waited for npu_ready");
      end
    end
    if (npu_valid && !held) begin
      word_appear_ps = core_edge_ps;
    end
    transfer = npu_valid && npu_ready;
    held = npu_valid && !npu_ready;
    held_data = npu_data;
    held_control = {npu_chan, npu_len, npu_sop, npu_eop, npu_err};

    // Check that a word leaves on every ready cycle while packets wait
    ready_run = npu_ready ? ready_run + 1 : 0;
    gap = npu_ready && !npu_valid && bubble_check && backlogged(edge_ps);
    excused = gap && bank_may_be_full();
    if (excused) begin
      gaps_excused++;
    end else if (gap) begin
      fail($sformatf("no word on the NPU bus with npu_ready at 1 for %0d cycles while packets wait (oldest closed at %0t ps, at most %0d lines held)",
                     ready_run, closed_order[0].eop_ps, lines_in - lines_out));
    end
    if (npu_quiet_check && npu_valid) begin
      npu_quiet_violations++;
    end
    // Count only the cycles with npu_ready at 1 and packets waiting
    if (npu_window) begin
      if (!npu_ready || !backlogged(edge_ps)) begin
        npu_window_dry++;
      end else begin
        npu_window_cycles++;
        if (excused) begin
          npu_window_excused++;
        end
        if (transfer) begin
          npu_window_words++;
          if (npu_sop) begin
            npu_window_sops++;
          end
        end
      end
    end
    if (transfer) begin
      take_word(edge_ps);
    end
  endfunction

  initial begin : npu_side
    forever begin
      @(posedge clk_core);
      core_edge_ps = $time;
      core_cycle++;
      // Sample in the step that drives npu_ready, since the outputs are registered
      #(READY_DRIVE_PS);
      npu_ready = next_ready();
      sample_npu();
    end
  end

  // Waiting
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic rx_cycles(int count);
    repeat (count) @(posedge rx_clk);
  endtask

  // Move to a time well away from every clock edge and bench event
  task automatic wait_quiet_time();
    longint core_phase;
    longint rx_phase;
    forever begin
      core_phase = ($time - core_edge_ps) % core_period_ps;
      rx_phase = ($time - rx_edge_ps) % RX_PERIOD_PS;
      if (core_phase > READY_DRIVE_PS + 70 && core_phase < core_period_ps - 80 && rx_phase > RX_DRIVE_PS + 70 &&
          rx_phase < RX_PERIOD_PS - 80) begin
        break;
      end
      #29;
    end
  endtask

  task automatic wait_accepting(int limit_cycles = 4000);
    for (int cycle = 0; cycle < limit_cycles && !accepting; cycle++) begin
      @(posedge rx_clk);
    end
    if (!accepting) begin
      fail("XOFF never showed a cleared flag after reset");
    end
  endtask

  // Wait until XOFF has held the RX layer for 64 cycles
  task automatic wait_stalled(int limit_cycles = 3000);
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(posedge rx_clk);
      if (cycle >= 100 && rx_cycle - last_burst_rx_cycle >= 64) begin
        break;
      end
    end
    if (rx_cycle - last_burst_rx_cycle < 64) begin
      fail("XOFF did not stop the RX layer with npu_ready low");
    end
  endtask

  task automatic wait_sent(int limit_cycles = 20000);
    for (int cycle = 0; cycle < limit_cycles && active.size() > 0; cycle++) begin
      @(posedge rx_clk);
    end
    if (active.size() > 0) begin
      fail($sformatf("RX layer still holds bursts of %0d channels (first %0d, XOFF seen %0b)", active.size(),
                     active[0], flag_seen[active[0]]));
    end
  endtask

  // Wait until every burst is sent and every packet delivered
  task automatic wait_drained(int limit_cycles = 40000);
    expected_t entry;
    gen_enabled = 1'b0;
    wait_sent(limit_cycles);
    for (int cycle = 0; cycle < limit_cycles && (outstanding_firm > 0 || config_pending()); cycle++) begin
      @(posedge clk_core);
    end
    if (outstanding_firm > 0 || config_pending()) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (expected[chan].size() > 0) begin
          entry = expected[chan][0];
          fail($sformatf("%0d packets never left, first on channel %0d: burst %0d, %0d bytes, closed at %0t ps",
                         outstanding_firm + outstanding_special, chan, entry.first_seq, entry.length, entry.eop_ps));
          break;
        end
      end
    end

    // Let discarded packets drain, then count the ones that vanished
    core_cycles(300);
    for (int chan = 0; chan < CHANNELS; chan++) begin
      while (expected[chan].size() > 0) begin
        entry = expected[chan].pop_front();
        if (!entry.may_vanish) begin
          fail($sformatf("packet on channel %0d never left", chan));
        end
        vanished++;
        vanished_lines += longint'(entry.lines);
        retire(entry);
      end
    end
    lines_in = lines_out;
  endtask

  function automatic bit config_pending();
    return expected[CONFIG_CHANNEL].size() > 0;
  endfunction

  // Configuration access through channel 255
  function automatic int config_send(logic [63:0] commands[$], int bad_kind = 0, int tail_bytes = 0);
    int length;
    int count;
    int first_seq;
    int address;
    bit bad;
    logic [511:0] line;
    longint value;
    length = 8 * commands.size() + tail_bytes;
    count = lines_of(length);
    first_seq = queue_seq[CONFIG_CHANNEL];
    bad = bad_kind != 0;

    // Predict the reads and apply the writes of the whole groups, in order
    foreach (commands[index]) begin
      address = int'(commands[index][47:32]);
      value = -1;
      if (!bad && 8 * index + 8 <= length) begin
        if (commands[index][63:60] == OP_WRITE) begin
          model_write(address, commands[index][31:0]);
        end else if (commands[index][63:60] == OP_READ) begin
          value = model_read(address);
        end
      end
      config_expect[longint'(first_seq) * 64 + longint'(index)] = value;
    end

    // Build the lines, with filler bytes after the commands
    for (int index = 0; index < count; index++) begin
      line = line_data(CONFIG_CHANNEL, first_seq + index);
      for (int group = 0; group < 8; group++) begin
        if (8 * index + group < commands.size()) begin
          line[64 * group +: 64] = commands[8 * index + group];
        end
      end
      config_line[first_seq + index] = line;
    end
    queue_packet(CONFIG_CHANNEL, length, bad_kind == 1 ? 0 : -1, bad_kind == 2 ? 0 : -1);
    return first_seq;
  endfunction

  // Wait for a reply and check its reads against the register model
  task automatic config_collect(int first_seq, int command_count, int limit_cycles = 30000);
    logic [511:0] line;
    logic [63:0] word;
    longint predicted;
    for (int cycle = 0; cycle < limit_cycles && !config_done.exists(first_seq); cycle++) begin
      @(posedge clk_core);
    end
    config_results.delete();
    if (!config_done.exists(first_seq)) begin
      fail($sformatf("configuration packet %0d got no reply", first_seq));
      return;
    end
    for (int index = 0; index < command_count; index++) begin
      line = config_reply_line[longint'(first_seq) * 1024 + longint'(index) / 8];
      word = line[64 * (index % 8) +: 64];
      config_results.push_back(word[31:0]);
      predicted = config_expect[longint'(first_seq) * 64 + longint'(index)];
      if (predicted >= 0 && longint'(word[31:0]) != predicted) begin
        fail($sformatf("read of 0x%04h returned 0x%0h, expected 0x%0h", word[47:32], word[31:0], predicted));
      end
    end
  endtask

  task automatic config_access(logic [63:0] commands[$], int bad_kind = 0, int tail_bytes = 0);
    int first_seq;
    first_seq = config_send(commands, bad_kind, tail_bytes);
    config_collect(first_seq, commands.size());
  endtask

  task automatic config_write(int address, int value);
    logic [63:0] commands[$];
    commands.push_back(command(OP_WRITE, address, value));
    config_access(commands);
  endtask

  // Read every counter and compare it with the bursts taken
  task automatic audit(string label);
    logic [63:0] commands[$];
    longint drop;
    longint discard;
    longint new_vanished;
    longint new_lines;
    longint sop_drops;
    longint discard_extra;
    longint drop_extra;
    wait_drained();

    // Expect every flag cleared once the buffer is empty
    xoff_ones = 0;
    count_xoff_ones = 1'b1;
    rx_cycles(20);
    count_xoff_ones = 1'b0;
    if (xoff_ones != 0) begin
      fail($sformatf("%s: %0d XOFF flags at 1 with the buffer empty", label, xoff_ones));
    end

    commands.push_back(command(OP_READ, FREE_LINES_ADDRESS));
    commands.push_back(command(OP_READ, DROP_COUNT_ADDRESS));
    commands.push_back(command(OP_READ, ERROR_COUNT_ADDRESS));
    commands.push_back(command(OP_READ, TRUNCATE_COUNT_ADDRESS));
    commands.push_back(command(OP_READ, DISCARD_COUNT_ADDRESS));
    config_access(commands);
    drop = longint'(config_results[1]);
    discard = longint'(config_results[4]);

    // Packets that vanished under buffer exhaustion were discarded, or dropped from their SOP on
    new_vanished = vanished - vanish_counted;
    new_lines = vanished_lines - vanish_lines_counted;
    if (new_vanished > 0) begin
      discard_extra = discard - exp_discard;
      sop_drops = new_vanished - discard_extra;
      drop_extra = drop - exp_drop;
      note($sformatf("%0d packets vanished under exhaustion: %0d discarded, %0d bursts dropped", new_vanished,
                     discard_extra, drop_extra));
      if (discard_extra < 0 || sop_drops < 0 || drop_extra < sop_drops || drop_extra > new_lines - discard_extra) begin
        fail($sformatf("%s: %0d packets vanished but DISCARD_COUNT rose by %0d and DROP_COUNT by %0d", label,
                       new_vanished, discard_extra, drop_extra));
      end
      exp_discard = discard;
      exp_drop = drop;
      vanish_counted = vanished;
      vanish_lines_counted = vanished_lines;
    end
    if (config_results[0] > BUFFER_LINES || config_results[0] < BUFFER_LINES - 1) begin
      fail($sformatf("%s: FREE_LINES %0d with only the reading packet in the buffer", label, config_results[0]));
    end
    if (drop != exp_drop) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, drop, exp_drop));
    end
    if (longint'(config_results[2]) != exp_error) begin
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", label, config_results[2], exp_error));
    end
    if (longint'(config_results[3]) != exp_truncate) begin
      fail($sformatf("%s: TRUNCATE_COUNT %0d, expected %0d", label, config_results[3], exp_truncate));
    end
    if (discard != exp_discard) begin
      fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d", label, discard, exp_discard));
    end
    note($sformatf("%s: FREE_LINES %0d, drops %0d, errors %0d, truncations %0d, discards %0d", label,
                   config_results[0], drop, config_results[2], config_results[3], discard));
  endtask

  // Resets
  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    accepting = 1'b0;
    reset_rx_cycle = 0;
    core_reset_cycle = 0;
    rx_cycles(RESET_HOLD_RX_CYCLES);
    wait_quiet_time();
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    release_rx_cycle = rx_cycle;
    wait_accepting();
    core_cycles(4);
    outputs_checked = 1'b1;
  endtask

  task automatic assert_reset(bit core, bit rx, access_t access, bit quiet = 1'b1);
    if (quiet) begin
      wait_quiet_time();
    end
    accepting = 1'b0;
    reset_rx_cycle = rx_cycle;
    core_reset_cycle = core_cycle;
    first_access = access;
    first_access_chan = -1;
    first_access_rx_cycle = -1;
    config_legal_rx_cycle = -1;
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_outcome();
    end
    if (rx) begin
      rx_rst_n = 1'b0;
      rx_reset_outcome();
    end
    if (core) begin
      note("core reset asserted");
    end else begin
      note("rx reset asserted");
    end
    rx_cycles(RESET_HOLD_RX_CYCLES);
  endtask

  task automatic release_reset();
    wait_quiet_time();
    core_release_cycle = core_cycle;
    release_rx_cycle = rx_cycle;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    note("reset released");
  endtask

  // Rates and figures
  task automatic npu_measure(int cycles);
    npu_window_cycles = 0;
    npu_window_words = 0;
    npu_window_sops = 0;
    npu_window_dry = 0;
    npu_window_excused = 0;
    npu_window = 1'b1;
    core_cycles(cycles);
    npu_window = 1'b0;
    note($sformatf("%0d cycles with packets waiting: %0d words, %0d packets started (%0d cycles left out)",
                   npu_window_cycles, npu_window_words, npu_window_sops, npu_window_dry));
    if (npu_window_dry * 5 > longint'(cycles)) begin
      fail($sformatf("packets waited on only %0d of %0d cycles of the window", npu_window_cycles, cycles));
    end
  endtask

  function automatic int per_kcycle(longint count, longint cycles);
    return cycles == 0 ? 0 : int'((count * 1000) / cycles);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // Print a rate, and fail it below 1000 unless the gaps that the bank rule allows make up the rest
  task automatic expect_rate(string name, longint count, longint excused, longint cycles);
    int rate;
    rate = per_kcycle(count, cycles);
    figure(name, longint'(rate));
    if (excused > 0) begin
      note($sformatf("%0d gaps of the window fell while a bank could be full", excused));
    end
    if (per_kcycle(count + excused, cycles) < 1000) begin
      fail($sformatf("%s is %0d, below 1000", name, rate));
    end
  endtask

  function automatic void traffic_defaults();
    gen_enabled = 1'b0;
    gen_channels.delete();
    gen_profile = PROFILE_MIXED;
    gen_max_lines = MAX_PACKET_LINES;
    gen_open_ended = 1'b0;
    max_open = CHANNELS;
    reaction_cycles = REACTION_LIMIT;
    reaction_random = 1'b0;
    pick_mode = PICK_RANDOM;
    vanish_mode = 1'b0;
    hold_limit = 0;
    discard_chan = -1;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      no_generate[chan] = 1'b0;
    end
  endfunction

  // Expect one flag state as the RX layer last saw it
  task automatic expect_flag(int chan, bit value, string why);
    rx_cycles(20);
    if (flag_seen[chan] != value) begin
      fail($sformatf("XOFF flag of channel %0d is %0b, expected %0b: %s", chan, flag_seen[chan], value, why));
    end
  endtask

  // Sustained traffic, backlog drain and single-line grants
  task automatic run_workload();
    longint load_start;
    longint npu_counts[3];
    longint grant_counts[3];
    traffic_defaults();
    for (int index = 0; index < 64; index++) begin
      gen_channels.push_back(4 * index);
    end
    max_open = 3;
    reaction_random = 1'b1;
    ready_mode = READY_HIGH;
    gen_enabled = 1'b1;
    note("sustained mixed traffic on 64 channels, npu_ready high");
    rx_cycles(400);
    rx_window_cycles = 0;
    rx_window_idle = 0;
    rx_window_delivered = 0;
    load_start = $time;
    rx_window = 1'b1;
    rx_cycles(3000);
    rx_window = 1'b0;
    figure("load_start_ns", load_start / 1000);
    figure("load_end_ns", $time / 1000);
    if (rx_window_idle != 0) begin
      note($sformatf("the RX layer had no burst to send on %0d cycles of the window", rx_window_idle));
    end

    note("backlog: npu_ready low until XOFF stops the RX layer");
    ready_mode = READY_LOW;
    wait_stalled();
    ready_mode = READY_HIGH;
    npu_measure(2000);
    npu_counts = '{npu_window_words, npu_window_excused, npu_window_cycles};
    wait_drained();

    note("single-line packets backlogged on 127 channels");
    traffic_defaults();
    for (int index = 0; index < 127; index++) begin
      gen_channels.push_back(2 * index + 1);
    end
    gen_profile = PROFILE_SINGLE;
    ready_mode = READY_LOW;
    gen_enabled = 1'b1;
    wait_stalled();
    ready_mode = READY_HIGH;
    npu_measure(1500);
    grant_counts = '{npu_window_sops, npu_window_excused, npu_window_cycles};
    audit("workload");

    expect_rate("rx_words_per_kcycle", rx_window_delivered, 0, rx_window_cycles);
    expect_rate("npu_words_per_kcycle", npu_counts[0], npu_counts[1], npu_counts[2]);
    expect_rate("grants_per_kcycle", grant_counts[0], grant_counts[1], grant_counts[2]);
  endtask

  // EOP latency and tag loop
  task automatic run_latency();
    int lengths[12] = '{1, 64, 65, 127, 128, 200, 640, 1000, 4096, 9216, 33, 2000};
    int partners[$];
    traffic_defaults();
    ready_mode = READY_HIGH;
    note("single packets without contention");
    measure_latency = 1'b1;
    for (int index = 0; index < 36; index++) begin
      queue_packet((index * 37) % 255, lengths[index % 12]);
      wait_drained();
      core_cycles($urandom_range(index % 3 == 0 ? 300 : 40, 5));
    end
    measure_latency = 1'b0;
    figure("eop_latency_cycles", longint'(worst_latency));
    if (latency_samples < 36) begin
      fail($sformatf("only %0d latency samples", latency_samples));
    end
    if (worst_latency > 24) begin
      fail($sformatf("EOP to first word took %0d clk_core cycles, the limit is 24", worst_latency));
    end

    // Channel 3 keeps the smallest tag with weight 0; twelve partners keep single-line packets eligible
    note("tag loop: channel 3 at weight 0 against twelve backlogged channels");
    config_write(INV_WEIGHT_BASE + 3, 0);
    ready_mode = READY_LOW;
    for (int index = 0; index < 12; index++) begin
      partners.push_back(20 + 16 * index);
    end
    for (int count = 0; count < 40; count++) begin
      queue_packet(3, 1 + count);
    end
    for (int count = 0; count < 10; count++) begin
      foreach (partners[index]) begin
        queue_packet(partners[index], 64 - count);
      end
    end
    wait_sent();
    core_cycles(200);
    loop_chan = 3;
    loop_skip = 4;
    loop_count = 0;
    loop_packets = 0;
    worst_loop = 0;
    gen_channels = partners;
    gen_profile = PROFILE_SINGLE;
    gen_enabled = 1'b1;
    ready_mode = READY_HIGH;
    for (int cycle = 0; cycle < 5000 && loop_count < 40; cycle++) begin
      @(posedge clk_core);
    end
    gen_enabled = 1'b0;
    loop_chan = -1;
    figure("tag_loop_cycles", longint'(worst_loop));
    if (loop_count < 40) begin
      fail($sformatf("only %0d packets of channel 3 left", loop_count));
    end
    if (worst_loop > 10) begin
      fail($sformatf("channel 3 was granted again only after %0d grants, the limit is 10 cycles", worst_loop));
    end
    audit("latency");
  endtask

  // Clocks running with no traffic
  task automatic run_idle();
    logic [63:0] commands[$];
    longint idle_start;
    traffic_defaults();
    ready_mode = READY_HIGH;
    core_cycles(1000);
    note("idle window");
    idle_start = $time;
    npu_quiet_violations = 0;
    npu_quiet_check = 1'b1;
    xoff_ones = 0;
    count_xoff_ones = 1'b1;
    core_cycles(4000);
    npu_quiet_check = 1'b0;
    count_xoff_ones = 1'b0;
    figure("idle_start_ns", idle_start / 1000);
    figure("idle_end_ns", $time / 1000);
    if (npu_quiet_violations != 0) begin
      fail($sformatf("npu_valid rose on %0d cycles without traffic", npu_quiet_violations));
    end
    if (xoff_ones != 0) begin
      fail($sformatf("%0d XOFF flags at 1 without traffic", xoff_ones));
    end

    // Read the reset values of every channel
    for (int chan = 0; chan < CHANNELS; chan++) begin
      commands.push_back(command(OP_READ, INV_WEIGHT_BASE + chan));
      commands.push_back(command(OP_READ, XOFF_THRESHOLD_BASE + chan));
    end
    commands.push_back(command(OP_READ, RESERVE_ADDRESS));
    commands.push_back(command(OP_READ, 'h0202));
    config_access(commands);
    audit("idle");
    order_checks();
  endtask

  // One channel of minimum-size packets
  task automatic run_single_channel();
    traffic_defaults();

    // Keep the buffer below half full, where no write may take a cycle from the reader
    config_write(XOFF_THRESHOLD_BASE + 77, 150);
    reaction_cycles = 4;
    note("channel 77 alone, 1-byte packets, backlogged with npu_ready low");
    gen_channels.push_back(77);
    gen_profile = PROFILE_MINIMUM;
    ready_mode = READY_LOW;
    gen_enabled = 1'b1;
    wait_stalled();
    ready_mode = READY_HIGH;
    npu_measure(1000);
    expect_rate("single_channel_packets_per_kcycle", npu_window_sops, npu_window_excused, npu_window_cycles);
    wait_drained();
    group_channels();
    audit("single_channel");
  endtask

  // One channel in each quad of every group: packets back to back as they arrive, then a backlog that
  // must leave at one packet per cycle
  task automatic group_channels();
    int chan;
    traffic_defaults();
    for (int group = 0; group < 16; group++) begin
      for (int quad = 0; quad < 4; quad++) begin
        chan = 16 * group + 4 * quad + (group + quad) % 4;
        note($sformatf("channel %0d alone: 16 single-line packets back to back, then 24 held and released", chan));
        ready_mode = READY_HIGH;
        for (int count = 0; count < 16; count++) begin
          queue_packet(chan, 1 + (count * 5 + group) % LINE_BYTES);
        end
        wait_sent();
        ready_mode = READY_LOW;
        for (int count = 0; count < 24; count++) begin
          queue_packet(chan, 1 + (count * 3 + quad) % LINE_BYTES);
        end
        wait_sent();
        core_cycles(60);
        ready_mode = READY_HIGH;
        for (int cycle = 0; cycle < 400 && outstanding_firm > 0; cycle++) begin
          @(posedge clk_core);
        end
        if (outstanding_firm > 0) begin
          fail($sformatf("%0d packets of channel %0d never left", outstanding_firm, chan));
        end
      end
    end
  endtask

  // Many channels interleaved during long chain walks
  task automatic walk_phase(int channels, int lines, string name);
    ready_mode = READY_LOW;
    queue_packet(0, 144 * LINE_BYTES);
    queue_packet(1, 100 * LINE_BYTES - 7);
    queue_packet(2, 100 * LINE_BYTES);
    wait_sent();
    core_cycles(100);
    note($sformatf("%0d channels interleaved while three long packets leave", channels));
    pick_mode = PICK_ROUND_ROBIN;
    max_open = channels;
    for (int round = 0; round < 3; round++) begin
      for (int chan = 0; chan < channels; chan++) begin
        queue_packet(chan, lines * LINE_BYTES - (chan + round) % 50);
      end
    end
    ready_mode = READY_HIGH;
    npu_measure(300);
    expect_rate(name, npu_window_words, npu_window_excused, npu_window_cycles);
    wait_drained();
  endtask

  task automatic run_banks();
    int full_buffer_rounds;
    full_buffer_rounds = 6;
    void'($value$plusargs("full_buffer_rounds=%d", full_buffer_rounds));
    traffic_defaults();
    note("256 single-line packets after reset with npu_ready low, then second packets");
    ready_mode = READY_LOW;
    pick_mode = PICK_ROUND_ROBIN;
    for (int index = 0; index < 256; index++) begin
      queue_packet(index % 255, 1 + (index * 13) % 64);
    end
    wait_sent();
    for (int index = 0; index < 256; index++) begin
      queue_packet(index % 255, 1 + (index * 29) % 64);
    end
    wait_stalled();
    ready_mode = READY_HIGH;
    npu_measure(300);
    expect_rate("first_lines_npu_words_per_kcycle", npu_window_words, npu_window_excused, npu_window_cycles);
    wait_drained();

    note("channels 0, 2, 1 and 3 interleaved with 85, 144, 85 and 144 lines, npu_ready low");
    ready_mode = READY_LOW;
    queue_packet(0, 85 * LINE_BYTES - 13);
    queue_packet(2, 144 * LINE_BYTES);
    queue_packet(1, 85 * LINE_BYTES - 1);
    queue_packet(3, 144 * LINE_BYTES - 40);
    wait_stalled();
    ready_mode = READY_HIGH;
    npu_measure(160);
    expect_rate("even_channels_npu_words_per_kcycle", npu_window_words, npu_window_excused, npu_window_cycles);
    wait_drained();

    note("the same with npu_ready high");
    queue_packet(0, 85 * LINE_BYTES - 3);
    queue_packet(2, 144 * LINE_BYTES - 60);
    queue_packet(1, 85 * LINE_BYTES);
    queue_packet(3, 144 * LINE_BYTES - 1);
    wait_drained();

    note("channel 5 granted twice while channel 12 streams a 144-line packet");
    queue_packet(12, MAX_PACKET_BYTES);
    queue_packet(5, 2 * LINE_BYTES - 1);
    queue_packet(5, 1);
    queue_packet(5, 3 * LINE_BYTES);
    queue_packet(5, 64);
    wait_drained();
    ready_mode = READY_LOW;
    queue_packet(12, MAX_PACKET_BYTES - 3);
    for (int count = 0; count < 9; count++) begin
      queue_packet(12, 1 + count);
    end
    wait_sent();
    for (int count = 0; count < 4; count++) begin
      queue_packet(5, 1 + 70 * count);
    end
    wait_sent();
    core_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained();

    walk_phase(64, 4, "walk_64_npu_words_per_kcycle");
    walk_phase(255, 2, "walk_255_npu_words_per_kcycle");
    full_buffer_phase(full_buffer_rounds);
    audit("banks");
  endtask

  // Long packets on 16 channels with XOFF out of the way and the buffer held full by the RX layer.
  // Start every round from an empty buffer with one packet of 144 lines per channel. Continuous
  // traffic, or shorter packets, let the link queues fill to their drain level far less often.
  task automatic full_buffer_phase(int rounds);
    logic [63:0] commands[$];
    int channels[$];
    longint busiest;
    traffic_defaults();
    ready_mode = READY_HIGH;
    note("full buffer: RESERVE 0 and XOFF_THRESHOLD 255 on channels 0 to 254");
    commands.push_back(command(OP_WRITE, RESERVE_ADDRESS, 0));
    for (int chan = 0; chan < CONFIG_CHANNEL; chan++) begin
      commands.push_back(command(OP_WRITE, XOFF_THRESHOLD_BASE + chan, 255));
    end
    config_access(commands);

    // Take one channel per group, so that the grants spread over the scheduler
    for (int group = 0; group < 16; group++) begin
      channels.push_back(16 * group + (7 * group) % 16);
    end
    hold_floor = 505;
    hold_ceiling = 511;
    hold_count = 0;
    hold_rx_cycles = 0;
    busiest = 0;
    for (int round = 0; round < rounds; round++) begin
      note($sformatf("full buffer: round %0d of %0d, one packet of 9,153 to 9,216 bytes on each of 16 channels", round + 1,
                     rounds));
      hold_limit = $urandom_range(hold_ceiling, hold_floor);
      foreach (channels[index]) begin
        queue_packet(channels[index], MAX_PACKET_BYTES - $urandom_range(LINE_BYTES - 1, 0));
      end
      for (int cycle = 0; cycle < 20000 && active.size() > 0; cycle++) begin
        @(posedge clk_core);
        if (lines_in - lines_out > busiest) begin
          busiest = lines_in - lines_out;
        end
      end
      wait_sent(1);
      hold_limit = 0;
      wait_drained();
    end
    note($sformatf("full buffer: the RX layer held back %0d times for %0d rx_clk cycles, at most %0d lines held",
                   hold_count, hold_rx_cycles, busiest));
    if (busiest < hold_floor) begin
      fail($sformatf("the RX layer reached only %0d lines held", busiest));
    end

    note("full buffer: RESERVE and XOFF_THRESHOLD back to their reset values");
    commands.delete();
    commands.push_back(command(OP_WRITE, RESERVE_ADDRESS, DEFAULT_RESERVE));
    for (int chan = 0; chan < CONFIG_CHANNEL; chan++) begin
      commands.push_back(command(OP_WRITE, XOFF_THRESHOLD_BASE + chan, DEFAULT_XOFF_THRESHOLD));
    end
    config_access(commands);
  endtask

  // XOFF thresholds, reserve and exhaustion
  task automatic run_xoff();
    traffic_defaults();
    note("a jumbo packet across the threshold of channel 40, npu_ready low");
    ready_mode = READY_LOW;
    queue_packet(40, 40 * LINE_BYTES);
    queue_packet(40, MAX_PACKET_BYTES);
    queue_packet(40, 100);
    for (int cycle = 0; cycle < 800 && pending[40].size() > 1; cycle++) begin
      @(posedge rx_clk);
    end
    if (pending[40].size() > 1) begin
      fail("the jumbo packet of channel 40 was stopped before its EOP");
    end
    rx_cycles(60);
    expect_flag(40, 1'b1, "184 lines in closed packets reach XOFF_THRESHOLD 64");
    expect_flag(41, 1'b0, "channel 41 holds nothing and 328 lines are free");
    ready_mode = READY_HIGH;
    wait_drained();
    expect_flag(40, 1'b0, "its packets have left");

    note("XOFF_THRESHOLD 3 on channel 50");
    config_write(XOFF_THRESHOLD_BASE + 50, 3);
    ready_mode = READY_LOW;
    for (int count = 0; count < 6; count++) begin
      queue_packet(50, 100 + count);
    end
    wait_sent();
    rx_cycles(60);
    expect_flag(50, 1'b1, "12 lines in closed packets reach XOFF_THRESHOLD 3");
    expect_flag(51, 1'b0, "channel 51 holds nothing");
    ready_mode = READY_HIGH;
    wait_drained();
    expect_flag(50, 1'b0, "its packets have left");
    config_write(XOFF_THRESHOLD_BASE + 50, DEFAULT_XOFF_THRESHOLD);

    note("open packets below RESERVE, with and without a closed packet waiting");
    ready_mode = READY_LOW;
    for (int chan = 60; chan < 64; chan++) begin
      queue_packet(chan, 97 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    end
    wait_sent();
    rx_cycles(60);
    expect_flag(60, 1'b0, "an open packet with no closed packet waiting is left on");
    expect_flag(63, 1'b0, "an open packet with no closed packet waiting is left on");
    expect_flag(64, 1'b1, "124 free lines are below RESERVE and channel 64 has no open packet");
    expect_flag(255, 1'b1, "124 free lines are below RESERVE and channel 255 has no open packet");
    queue_burst(60, 1'b0, 1'b1, 0, 1'b0);
    wait_sent();
    rx_cycles(60);
    expect_flag(61, 1'b1, "a closed packet waits and free lines are below RESERVE");
    expect_flag(62, 1'b1, "a closed packet waits and free lines are below RESERVE");
    ready_mode = READY_HIGH;
    rx_cycles(300);
    expect_flag(61, 1'b0, "the closed packet left and 222 lines are free");
    expect_flag(64, 1'b0, "222 free lines are not below RESERVE");
    for (int chan = 61; chan < 64; chan++) begin
      queue_burst(chan, 1'b0, 1'b1, chan - 40, 1'b0);
    end
    wait_drained();

    note("32 interleaved jumbo packets reach RESERVE while complete packets wait");
    ready_mode = READY_LOW;
    pick_mode = PICK_ROUND_ROBIN;
    for (int chan = 100; chan < 104; chan++) begin
      queue_packet(chan, 30 * LINE_BYTES - chan);
    end
    wait_sent();
    for (int chan = 110; chan < 142; chan++) begin
      queue_packet(chan, MAX_PACKET_BYTES - (chan % 3) * 21);
    end
    wait_stalled();
    xoff_ones = 0;
    count_xoff_ones = 1'b1;
    rx_cycles(16);
    count_xoff_ones = 1'b0;
    if (xoff_ones != 256) begin
      fail($sformatf("%0d of 256 XOFF flags at 1 with complete packets waiting below RESERVE", xoff_ones));
    end
    rx_cycles(300);

    // Finish the open packets one at a time once the complete ones have left
    pick_mode = PICK_FIRST;
    ready_mode = READY_HIGH;
    wait_drained(60000);
    audit("paused jumbo packets");

    note("buffer exhaustion: 8 jumbo packets interleaved with npu_ready high");
    pick_mode = PICK_ROUND_ROBIN;
    vanish_mode = 1'b1;
    for (int chan = 150; chan < 158; chan++) begin
      queue_packet(chan, MAX_PACKET_BYTES);
    end
    wait_sent();
    vanish_mode = 1'b0;
    queue_packet(150, 500);
    queue_packet(157, 64);
    audit("exhaustion");
    interleaved_exhaustion(5);
    held_discard(4);
  endtask

  // Four jumbo packets interleaved burst by burst hold all 512 lines after 128 bursts each, with
  // every flag at 0, because each channel has an open packet and no closed packet waits. The 129th
  // burst of the first channel then finds no line, its packet is discarded and its last 15 bursts
  // are dropped. The other three must wait for its lines and complete.
  task automatic interleaved_exhaustion(int rounds);
    int channels[4] = '{170, 171, 172, 173};
    int order[$];
    traffic_defaults();
    ready_mode = READY_HIGH;
    pick_mode = PICK_ROUND_ROBIN;

    // Leave the gap check off, so that a lost packet shows as such and not as an empty bus
    bubble_check = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      order.delete();
      for (int index = 0; index < 4; index++) begin
        order.push_back(channels[(round + index) % 4]);
      end
      note($sformatf("buffer exhaustion round %0d of %0d: jumbo packets of channels %0d, %0d, %0d and %0d in turn",
                     round + 1, rounds, order[0], order[1], order[2], order[3]));
      discard_chan = order[0];
      discard_seq = queue_seq[order[0]] + BUFFER_LINES / 4;
      pick_pointer = 0;
      foreach (order[index]) begin
        queue_packet(order[index], MAX_PACKET_BYTES);
      end

      // Fail soon when a packet is lost, rather than at the usual limit
      wait_drained(3000);
      if (discard_chan >= 0) begin
        fail($sformatf("round %0d: burst %0d of channel %0d was never taken", round + 1, discard_seq, discard_chan));
      end
      audit($sformatf("exhaustion round %0d", round + 1));
    end
    bubble_check = 1'b1;
  endtask

  // A discard granted behind a packet that waits for npu_ready. Channel E holds 11 lines of an open
  // packet, A to D fill the buffer to 511 lines burst by burst, and E's EOP takes the last line, so
  // E is granted and waits for npu_ready. A's 126th burst finds no line and discards A, whose lines
  // come back only after E has left. B, C and D must wait for them and complete, and A's last 18
  // bursts are dropped. The variants move the calendar slot and the rx_clk phase at which E starts,
  // so that A to D see their flags early or late, and the RX layer reacts in 32 or 31 cycles.
  task automatic held_discard(int variants);
    int first_chans[4] = '{200, 100, 224, 40};
    int start_slots[4] = '{0, 13, 10, 2};
    int start_phases[4] = '{0, 280, 560, 840};
    for (int variant = 0; variant < variants; variant++) begin
      held_discard_round(variant + 1, first_chans[variant % 4], start_slots[variant % 4], start_phases[variant % 4],
                         REACTION_LIMIT - variant % 2);
    end
  endtask

  task automatic held_discard_round(int variant, int first_chan, int start_slot, int start_phase, int reaction_time);
    int chans[5];
    longint edge_offset;
    longint sop_rx_cycle;
    longint eop_rx_cycle;
    longint late_bursts;
    traffic_defaults();
    reaction_cycles = reaction_time;
    pick_mode = PICK_ROUND_ROBIN;
    bubble_check = 1'b0;
    for (int index = 0; index < 5; index++) begin
      chans[index] = first_chan + index;
    end

    // Start E after a known calendar slot, on an rx_clk edge start_phase to start_phase + 80 ps after a clk_core edge
    do begin
      @(posedge rx_clk);
      edge_offset = ($time - core_edge_ps) % core_period_ps;
    end while (prev_slot != start_slot || edge_offset < start_phase || edge_offset >= start_phase + 80);
    note($sformatf("held discard %0d: E is channel %0d, A to D are %0d to %0d, reaction %0d, after slot %0d, %s",
                   variant, chans[0], chans[1], chans[4], reaction_time, start_slot,
                   $sformatf("rx_clk edge %0d ps after clk_core edge", edge_offset)));
    ready_mode = READY_LOW;
    queue_packet(chans[0], 11 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    wait_sent();
    sop_rx_cycle = last_burst_rx_cycle - 10;

    // Fill 500 more lines, A1, B1, C1, D1, A2 and so on
    pick_pointer = 0;
    for (int index = 1; index < 5; index++) begin
      queue_packet(chans[index], 125 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    end
    wait_sent();

    // Close E on the last free line
    queue_burst(chans[0], 1'b0, 1'b1, 0, 1'b0);
    wait_sent();
    eop_rx_cycle = last_burst_rx_cycle;
    if (eop_rx_cycle - sop_rx_cycle != 511) begin
      fail($sformatf("held discard %0d: E's EOP went out in cycle %0d of the phase, not 512", variant,
                     eop_rx_cycle - sop_rx_cycle + 1));
    end

    // Send the rest of A to D as XOFF allows, from A's burst that discards its packet
    discard_chan = chans[1];
    discard_seq = queue_seq[chans[1]];
    pick_pointer = 0;
    for (int index = 1; index < 5; index++) begin
      queue_packet(chans[index], 19 * LINE_BYTES, -1, -1, 1'b0, 1'b1);
    end
    rx_cycles(1500);
    late_bursts = 76;
    for (int index = 1; index < 5; index++) begin
      late_bursts -= longint'(pending[chans[index]].size());
    end
    note($sformatf("held discard %0d: %0d bursts after E's EOP before XOFF stopped A to D", variant, late_bursts));
    xoff_ones = 0;
    count_xoff_ones = 1'b1;
    rx_cycles(16);
    count_xoff_ones = 1'b0;
    if (xoff_ones != 256) begin
      fail($sformatf("held discard %0d: %0d of 256 XOFF flags at 1 while E waits and no line is free", variant,
                     xoff_ones));
    end

    // Raise npu_ready 3,000 rx_clk cycles after the start
    while (rx_cycle < sop_rx_cycle + 2999) begin
      @(posedge rx_clk);
    end
    ready_mode = READY_HIGH;
    wait_drained(3000);
    if (discard_chan >= 0) begin
      fail($sformatf("held discard %0d: burst %0d of channel %0d was never taken", variant, discard_seq, discard_chan));
    end
    audit($sformatf("held discard %0d", variant));
    bubble_check = 1'b1;
  endtask

  // Error cases and bad packets behind good ones
  task automatic run_errors();
    traffic_defaults();
    note("bad packets queued behind good ones, npu_ready low");
    ready_mode = READY_LOW;
    queue_packet(7, 5 * LINE_BYTES - 3);
    queue_packet(7, 40, 0);
    queue_packet(7, 2 * LINE_BYTES);
    queue_packet(7, 4 * LINE_BYTES - 9, 2);
    queue_packet(7, 1);
    queue_packet(8, LINE_BYTES);
    queue_packet(8, 3 * LINE_BYTES - 1, 2);
    queue_packet(8, 63, 0);
    queue_packet(8, 700);
    queue_packet(9, 130, -1, 0);
    queue_packet(9, 64);
    wait_sent();
    core_cycles(200);
    ready_mode = READY_HIGH;
    wait_drained();

    note("SOP on an open packet");
    queue_packet(20, 3 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    queue_packet(20, 2 * LINE_BYTES - 5);
    queue_packet(21, LINE_BYTES, -1, -1, 1'b1, 1'b0);
    queue_packet(21, 30);

    note("bursts without SOP on idle channels");
    queue_burst(22, 1'b0, 1'b0, 0, 1'b0);
    queue_burst(22, 1'b0, 1'b1, 9, 1'b0);
    queue_burst(22, 1'b0, 1'b1, 0, 1'b1);
    queue_packet(22, 100);

    note("truncation at 9,216 bytes, then the rest of the packet");
    queue_packet(23, 146 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    queue_burst(23, 1'b0, 1'b1, 5, 1'b0);
    queue_packet(23, 77);
    queue_packet(24, MAX_PACKET_BYTES);
    queue_packet(28, 150 * LINE_BYTES, 3, -1, 1'b1, 1'b0);
    queue_packet(28, 64);

    note("rx_bytes on non-EOP bursts and rx_err");
    queue_packet(25, 3 * LINE_BYTES - 2, -1, 1);
    queue_packet(26, 2 * LINE_BYTES, -1, 0);
    queue_packet(27, LINE_BYTES, 0);
    queue_packet(27, 5 * LINE_BYTES, 0);
    queue_packet(27, 6 * LINE_BYTES - 1, 5);
    wait_drained();

    // Each such burst closes two packets, so bursts on different channels in a row meet with two
    // packets already waiting to enqueue
    note("SOP with EOP on open packets of two and of three channels in consecutive bursts");
    pick_mode = PICK_ROUND_ROBIN;
    for (int round = 0; round < 6; round++) begin
      for (int chan = 50; chan < 52 + round % 2; chan++) begin
        queue_packet(chan, LINE_BYTES, -1, -1, 1'b1, 1'b0);
        queue_packet(chan, 1 + 9 * round + chan % 8);
      end
      wait_sent();
      rx_cycles(8);
    end
    pick_mode = PICK_RANDOM;
    wait_drained();

    note("the same cases interleaved under random npu_ready");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    pick_mode = PICK_RANDOM;
    for (int round = 0; round < 4; round++) begin
      queue_packet(30 + round, 2 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
      queue_packet(30 + round, 1 + round * 40, round % 2 == 0 ? 0 : -1);
      queue_burst(34 + round, 1'b0, 1'b1, round, 1'b0);
      queue_packet(34 + round, 3 * LINE_BYTES, -1, round % 2);
      if (round % 2 == 0) begin
        queue_packet(38 + round, (145 + round) * LINE_BYTES, -1, -1, 1'b1, 1'b0);
      end
      queue_packet(38 + round, 10 + round);
      queue_packet(42 + round, 7 * LINE_BYTES - round, 6 - round);
    end
    ready_mode = READY_HIGH;
    audit("errors");
  endtask

  // Each reset alone in mid-traffic, with an access in the first accepted cycle
  task automatic reset_with_access(bit core, access_t access);
    logic [63:0] commands[$];
    int first_seq;
    assert_reset(core, !core, access);
    if (access == ACCESS_CONFIG) begin
      stop_at[CONFIG_CHANNEL] = 0;
      commands.push_back(command(OP_READ, INV_WEIGHT_BASE + 5));
      commands.push_back(command(OP_READ, RESERVE_ADDRESS));
      commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + 6, 33));
      commands.push_back(command(OP_READ, INV_WEIGHT_BASE + 6));
      first_seq = config_send(commands);
    end
    release_reset();
    wait_accepting();
    if (access == ACCESS_DATA) begin
      rx_cycles(2);
      if (first_access_rx_cycle != accept_rx_cycle || first_access_chan < 0) begin
        fail($sformatf("the first burst went out in rx cycle %0d, the block accepted in %0d", first_access_rx_cycle,
                       accept_rx_cycle));
      end
      note($sformatf("single-line packet on channel %0d in the first accepted cycle", first_access_chan));
    end else begin
      config_collect(first_seq, commands.size());
      if (first_access_rx_cycle != config_legal_rx_cycle || first_access_rx_cycle < 0) begin
        fail("the configuration packet did not go out in the first cycle that channel 255 was open");
      end
      note($sformatf("configuration packet answered, sent %0d rx cycles after the block accepted",
                     config_legal_rx_cycle - accept_rx_cycle));
    end
    first_access = ACCESS_NONE;
  endtask

  function automatic longint core_edge_after(longint time_ps);
    longint first_ps;
    first_ps = core_period_ps / 2;
    return first_ps + ((time_ps - first_ps) / core_period_ps + 1) * core_period_ps;
  endfunction

  // Assert an rx reset a few ps before a core edge that follows an rx edge by less than the 65 ps
  // between the two periods. The burst taken at that rx edge is written at the next one and reaches
  // the core synchronizer only at its third edge, the latest of any phase. The bus is idle before it,
  // so that no earlier word keeps the FIFO busy meanwhile.
  task automatic rx_reset_before_core_edge();
    longint rx_next_ps;
    longint lead_ps;
    bit found;
    gen_enabled = 1'b0;
    wait_sent();
    core_cycles(100);
    note("rx reset just before a core edge, with a burst of an open packet of channel 0 in the port register");
    queue_packet(0, 4 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    wait_sent();
    rx_cycles(4);

    // Find the rx edge whose next core edge follows within 12 to 54 ps
    found = 1'b0;
    lead_ps = 0;
    for (int cycle = 0; cycle < 2000 && !found; cycle++) begin
      @(posedge rx_clk);
      rx_next_ps = $time + RX_PERIOD_PS;
      lead_ps = core_edge_after(rx_next_ps) - rx_next_ps;
      found = lead_ps >= 12 && lead_ps <= 54;
    end
    if (!found) begin
      fail("no rx edge found with a core edge 12 to 54 ps after it");
      return;
    end

    // Send one more burst of the packet at that edge, then assert the reset halfway to the core edge
    queue_burst(0, 1'b0, 1'b0, 0, 1'b0);
    @(posedge rx_clk);
    #(lead_ps / 2);
    assert_reset(1'b0, 1'b1, ACCESS_NONE, 1'b0);
    release_reset();
    wait_accepting();
    gen_enabled = 1'b1;
  endtask

  task automatic run_resets();
    traffic_defaults();
    bubble_check = 1'b0;
    config_write(INV_WEIGHT_BASE + 5, 77);
    for (int index = 0; index < 48; index++) begin
      gen_channels.push_back(5 * index + 2);
    end
    max_open = 6;
    gen_max_lines = 64;
    reaction_random = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gen_enabled = 1'b1;
    core_cycles(1500);
    note("rx reset alone, then a burst");
    reset_with_access(1'b0, ACCESS_DATA);
    core_cycles(1200);
    note("rx reset alone, then a configuration packet");
    reset_with_access(1'b0, ACCESS_CONFIG);
    core_cycles(1200);
    rx_reset_before_core_edge();

    // Count the packets that the rx resets discarded before a core reset clears the counters
    audit("rx resets");
    gen_enabled = 1'b1;
    core_cycles(800);
    note("core reset alone, then a burst");
    reset_with_access(1'b1, ACCESS_DATA);
    core_cycles(1200);
    note("core reset alone, then a configuration packet");
    reset_with_access(1'b1, ACCESS_CONFIG);
    core_cycles(1200);
    ready_mode = READY_HIGH;
    audit("resets");
  endtask

  // npu_ready patterns
  task automatic run_ready();
    traffic_defaults();

    // Keep the buffer below half full, where no write may take a cycle from the reader
    config_write(RESERVE_ADDRESS, 480);
    for (int index = 0; index < 32; index++) begin
      gen_channels.push_back(8 * index + 3);
    end
    max_open = 6;
    gen_max_lines = 64;
    reaction_random = 1'b1;
    gen_enabled = 1'b1;
    note("npu_ready toggling every cycle");
    ready_mode = READY_TOGGLE;
    core_cycles(2000);
    note("npu_ready random at 50%");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    core_cycles(2000);
    note("npu_ready low for 1 to 4 cycles at random");
    ready_mode = READY_GAPS;
    core_cycles(2000);
    note("npu_ready random at 90%");
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    core_cycles(1000);
    ready_mode = READY_HIGH;
    wait_drained();
    config_write(RESERVE_ADDRESS, DEFAULT_RESERVE);
    audit("ready");
  endtask

  // Configuration registers and commands
  task automatic run_config();
    logic [63:0] commands[$];
    int sequences[$];
    int chan;
    traffic_defaults();
    ready_mode = READY_HIGH;

    note("reset values and unused addresses");
    commands = '{command(OP_READ, 'h0000), command(OP_READ, 'h0001), command(OP_READ, 'h0080),
                 command(OP_READ, 'h00fe), command(OP_READ, 'h00ff), command(OP_READ, 'h0100),
                 command(OP_READ, 'h0164), command(OP_READ, 'h01ff), command(OP_READ, RESERVE_ADDRESS),
                 command(OP_READ, 'h0202), command(OP_READ, 'h020f), command(OP_READ, 'h0214),
                 command(OP_READ, 'h0300), command(OP_READ, 'h8000), command(OP_READ, 'hffff),
                 command(OP_READ, FREE_LINES_ADDRESS), command(OP_READ, DROP_COUNT_ADDRESS),
                 command(OP_READ, ERROR_COUNT_ADDRESS), command(OP_READ, TRUNCATE_COUNT_ADDRESS),
                 command(OP_READ, DISCARD_COUNT_ADDRESS)};
    config_access(commands);
    if (config_results[15] > BUFFER_LINES || config_results[15] < BUFFER_LINES - 3) begin
      fail($sformatf("FREE_LINES read %0d with a 3-line packet in the buffer", config_results[15]));
    end
    for (int index = 16; index < 20; index++) begin
      if (config_results[index] != 0) begin
        fail($sformatf("counter 0x%04h reads %0d after reset", DROP_COUNT_ADDRESS + index - 16, config_results[index]));
      end
    end

    note("writes and reads of every kind, in order inside one packet");
    commands = '{command(OP_READ, 'h000a), command(OP_WRITE, 'h000a, 'habcd1234), command(OP_READ, 'h000a),
                 command(OP_WRITE, 'h000a, 200), command(OP_READ, 'h000a, 'hffffffff, 'habc),
                 command(OP_WRITE, 'h010a, 'h1ff), command(OP_READ, 'h010a),
                 command(OP_WRITE, RESERVE_ADDRESS, 'hffff), command(OP_READ, RESERVE_ADDRESS),
                 command(OP_WRITE, RESERVE_ADDRESS, 128), command(OP_READ, RESERVE_ADDRESS),
                 command(OP_WRITE, FREE_LINES_ADDRESS, 5), command(OP_READ, FREE_LINES_ADDRESS),
                 command(OP_WRITE, DROP_COUNT_ADDRESS, 7), command(OP_READ, DROP_COUNT_ADDRESS),
                 command(OP_WRITE, 'h0202, 9), command(OP_READ, 'h0202),
                 command(OP_NONE, 'h000b, 99), command(4'd3, 'h000b, 98), command(4'd15, 'h000b, 97),
                 command(OP_WRITE, 'h000b, 96, 'h123), command(OP_READ, 'h000b),
                 command(OP_WRITE, 'h000c, 0), command(OP_READ, 'h000c)};
    config_access(commands);
    if (config_results[12] > BUFFER_LINES || config_results[12] < BUFFER_LINES - 3) begin
      fail($sformatf("FREE_LINES read %0d after a write to it", config_results[12]));
    end
    if (config_results[14] != 0) begin
      fail($sformatf("DROP_COUNT reads %0d after a write to it", config_results[14]));
    end

    note("tail bytes, a partial group and bad configuration packets");
    config_access('{command(OP_WRITE, 'h000d, 55), command(OP_READ, 'h000d)}, 0, 5);
    config_access('{command(OP_READ, 'h000e), command(OP_WRITE, 'h000e, 66)}, 0, -1);
    config_access('{command(OP_WRITE, 'h000f, 44), command(OP_READ, 'h000f)}, 1);
    commands.delete();
    for (int index = 0; index < 12; index++) begin
      commands.push_back(command(OP_WRITE, 'h0010 + index, 100 + index));
    end
    config_access(commands, 2);
    commands.delete();
    for (int index = 0; index < 16; index++) begin
      commands.push_back(command(OP_READ, 'h000d + index));
    end
    config_access(commands);

    note("back-to-back configuration packets are answered in order");
    for (int index = 0; index < 4; index++) begin
      sequences.push_back(config_send('{command(OP_WRITE, 'h0020, index + 1), command(OP_READ, 'h0020)}));
    end
    foreach (sequences[index]) begin
      config_collect(sequences[index], 2);
    end

    note("RESERVE 511 stops every channel while a closed packet waits");
    config_write(RESERVE_ADDRESS, 511);
    rx_cycles(40);
    expect_flag(31, 1'b0, "an empty buffer has 512 free lines, not below 511");
    ready_mode = READY_LOW;
    queue_packet(30, 20 * LINE_BYTES);
    wait_sent();
    rx_cycles(40);
    expect_flag(31, 1'b1, "about 492 free lines are below RESERVE 511 with a closed packet waiting");
    expect_flag(200, 1'b1, "about 492 free lines are below RESERVE 511 with a closed packet waiting");
    ready_mode = READY_HIGH;
    wait_drained();
    rx_cycles(40);
    expect_flag(31, 1'b0, "the buffer is empty again");
    config_write(RESERVE_ADDRESS, DEFAULT_RESERVE);

    note("configuration against traffic");
    for (int index = 0; index < 32; index++) begin
      gen_channels.push_back(7 * index + 1);
    end
    max_open = 6;
    gen_max_lines = 64;
    reaction_random = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gen_enabled = 1'b1;
    for (int round = 0; round < 16; round++) begin
      chan = gen_channels[$urandom_range(31, 0)];
      commands = '{command(OP_WRITE, INV_WEIGHT_BASE + chan, $urandom_range(255, 1)),
                   command(OP_WRITE, XOFF_THRESHOLD_BASE + chan, $urandom_range(255, 16)),
                   command(OP_READ, INV_WEIGHT_BASE + chan), command(OP_READ, XOFF_THRESHOLD_BASE + chan),
                   command(OP_READ, DROP_COUNT_ADDRESS), command(OP_READ, RESERVE_ADDRESS)};
      config_access(commands);
      if (config_results[4] != 0) begin
        fail($sformatf("DROP_COUNT reads %0d under clean traffic", config_results[4]));
      end
      core_cycles($urandom_range(200, 20));
    end
    ready_mode = READY_HIGH;
    wait_drained();

    // Repeat the rounds of the dequeue_backlog run, so that the twelve runs of design.json cover them
    traffic_defaults();
    dequeue_backlog_rounds();
    audit("config");
  endtask

  // Weighted shares, ties and a long idle channel
  bit low_weight_running = 1'b0;

  // Grant order on unequal tags, from the tags that reset leaves
  // Channel 254 moves last_tag to half the tag range less 128 (0x1f80 at 14 bits, 0x7f80 at 16), and the
  // sweep takes every idle tag there. One packet then adds t (0 to 127) on each of channels 0 to 252,
  // so the tags differ in bits 0 to 6 and share every bit above at 1 but the top one. A second round
  // from a higher base takes 127 - t, so that every pair of channels meets in both orders.
  task automatic tag_order_checks();
    localparam int BLOCKER = 253;
    localparam int MOVER = 254;
    localparam int LADDER_FIRST = 16;
    localparam int FILLER_FIRST = 64;
    localparam int BEHIND_CHAN = 96;
    localparam int LEVEL_FIRST = 97;
    localparam int MARK_CHAN = 129;
    logic [63:0] commands[$];
    int offset[CHANNELS];
    int offset_lines[CHANNELS];
    int offset_weight[CHANNELS];
    int ladder[4] = '{'h20, 'h38, 'h30, 'h3c};
    int channels[$];
    int mover_weight;
    int full_packets;
    int short_lines;
    int remainder;
    int base;
    int aligned;
    int start;
    int behind_increment;
    int level_increment;
    int behind_seen;
    int behind_third;
    int level_last;
    int mark_position;

    // Find the largest weight of channel 254 at which whole packets and one short one reach the base
    base = (1 << (TAG_BITS - 1)) - 128;
    short_lines = -1;
    mover_weight = 256;
    while (short_lines < 0 && mover_weight > 128) begin
      mover_weight--;
      full_packets = base / tag_increment(MAX_PACKET_LINES, mover_weight);
      remainder = base - full_packets * tag_increment(MAX_PACKET_LINES, mover_weight);
      for (int lines = 0; lines < MAX_PACKET_LINES && short_lines < 0; lines++) begin
        if (tag_increment(lines, mover_weight) == remainder) begin
          short_lines = lines;
        end
      end
    end
    if (short_lines < 0) begin
      fail($sformatf("no weight of channel 254 reaches tag %0d", base));
      return;
    end

    note($sformatf("tag order: offsets written as inverse weights, channel 254 at %0d", mover_weight));
    for (int chan = 0; chan < BLOCKER; chan++) begin
      offset[chan] = (43 * chan) % 128;
      increment_packet(offset[chan], offset_lines[chan], offset_weight[chan]);
      commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, offset_weight[chan]));
    end
    commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + BLOCKER, 0));
    commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + MOVER, mover_weight));
    config_access(commands);

    // The grants of the whole packets and the short one leave last_tag at the base for the next one.
    // The last packet moves channel 254 well past every tag of the round.
    note($sformatf("tag order: channel 254 alone moves last_tag to %0d with %0d packets of 144 lines and one of %0d",
                   base, full_packets, short_lines));
    for (int count = 0; count < full_packets; count++) begin
      queue_packet(MOVER, MAX_PACKET_BYTES - count);
    end
    if (short_lines > 0) begin
      queue_packet(MOVER, short_lines * LINE_BYTES);
    end
    queue_packet(MOVER, MAX_PACKET_BYTES);
    wait_drained();

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        note("tag order: offsets reversed");
        commands.delete();
        for (int chan = 0; chan < BLOCKER; chan++) begin
          offset[chan] = 127 - offset[chan];
          increment_packet(offset[chan], offset_lines[chan], offset_weight[chan]);
          commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, offset_weight[chan]));
        end
        config_access(commands);
      end

      note("tag order: one packet on each of channels 0 to 252 adds its offset");
      max_open = 8;
      for (int chan = 0; chan < BLOCKER; chan++) begin
        if (tag_increment(offset_lines[chan], offset_weight[chan]) != offset[chan]) begin
          fail($sformatf("%0d lines at inverse weight %0d do not add %0d", offset_lines[chan], offset_weight[chan],
                         offset[chan]));
        end
        queue_packet(chan, offset_lines[chan] * LINE_BYTES - chan % 50);
      end
      wait_drained();
      max_open = CHANNELS;

      note("tag order: one packet on each of channels 0 to 252 must leave by tag, then channel");
      fill_grant_window(BLOCKER, 60);
      channels.delete();
      for (int chan = 0; chan < BLOCKER; chan++) begin
        channels.push_back(chan);
      end
      channels.shuffle();
      foreach (channels[index]) begin
        queue_packet(channels[index], 1 + (channels[index] * 7 + round) % LINE_BYTES);
      end
      wait_sent();
      core_cycles(200);
      start = delivered_order.size();
      ready_mode = READY_HIGH;
      wait_drained();
      channels.sort() with (offset[item] * CHANNELS + item);
      check_order(start, BLOCKER, channels, $sformatf("tags %0d plus 0 to 127", base % (1 << TAG_BITS)));

      // Move last_tag past every tag, so that the sweep makes all idle tags equal again. Channel 254
      // is granted at its tag after the last round plus one increment of 144 lines. Its second packet
      // is a full one too, so that it stays one increment ahead of base and no sweep moves it.
      note("tag order: tags made equal");
      queue_packet(MOVER, MAX_PACKET_BYTES);
      queue_packet(MOVER, MAX_PACKET_BYTES - 1);
      wait_drained();
      base += 2 * tag_increment(MAX_PACKET_LINES, mover_weight);
    end

    // Give the tags of each group a falling ladder, from 0 on its channel 15 to 15 on its channel 0, and
    // put each group 16 above the one before, half of the channels at a time so that no two tags are
    // equal. Once a group's first channel is granted, each of its other channels follows as the
    // runner-up of the group granted in the cycle before. The packets arrive in the order of their
    // tags, so that the ones granted while npu_ready is 0 keep that order too.
    for (int half = 0; half < 2; half++) begin
      note($sformatf("tag order: falling ladders in groups %0d to %0d", 8 * half, 8 * half + 7));
      commands.delete();
      channels.delete();
      for (int chan = 128 * half; chan < 128 * half + 128 && chan < BLOCKER; chan++) begin
        offset[chan] = 16 * (chan / 16 % 8) + 15 - chan % 16;
        increment_packet(offset[chan], offset_lines[chan], offset_weight[chan]);
        commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, offset_weight[chan]));
        channels.push_back(chan);
      end
      config_access(commands);

      // Set each tag with one packet
      max_open = 8;
      foreach (channels[index]) begin
        if (tag_increment(offset_lines[channels[index]], offset_weight[channels[index]]) != offset[channels[index]]) begin
          fail($sformatf("channel %0d does not reach its ladder tag", channels[index]));
        end
        queue_packet(channels[index], offset_lines[channels[index]] * LINE_BYTES - channels[index] % 50);
      end
      wait_drained();
      max_open = CHANNELS;

      // Send one packet per channel in tag order, and release them together
      channels.sort() with (offset[item]);
      ready_mode = READY_LOW;
      pick_mode = PICK_FIRST;
      foreach (channels[index]) begin
        queue_packet(channels[index], 1 + (channels[index] * 3 + half) % LINE_BYTES);
      end
      wait_sent();
      core_cycles(200);
      pick_mode = PICK_RANDOM;
      start = delivered_order.size();
      ready_mode = READY_HIGH;
      wait_drained();
      check_order(start, BLOCKER, channels, $sformatf("falling ladders, half %0d", half));

      // Make the tags equal again
      queue_packet(MOVER, MAX_PACKET_BYTES);
      queue_packet(MOVER, MAX_PACKET_BYTES - 1);
      wait_drained();
      base += 2 * tag_increment(MAX_PACKET_LINES, mover_weight);
    end

    // Offsets 0x20, 0x38, 0x30 and 0x3c above a multiple of 64 share bit 5 at 1 and every bit above, and
    // part at bit 4, 3 or 2. They are rotated over the quads of group 1, and the second round mirrors
    // them to 0x5c minus the offset, so that every pair of a quad meets in both orders with bit 5 set in
    // both tags. The list is not sorted, so that channels two apart in a quad hold neighbouring tags.
    for (int round = 0; round < 2; round++) begin
      aligned = (base + 63) / 64 * 64;
      note($sformatf("tag order: ladder round %0d on channels 16 to 31 at tags %0d plus 0x20 to 0x3c", round,
                     aligned % (1 << TAG_BITS)));
      commands.delete();
      channels.delete();
      for (int chan = LADDER_FIRST; chan < LADDER_FIRST + 16; chan++) begin
        offset[chan] = ladder[(chan % 4 + (chan - LADDER_FIRST) / 4) % 4];
        if (round == 1) begin
          offset[chan] = 'h5c - offset[chan];
        end
        increment_packet(aligned - base + offset[chan], offset_lines[chan], offset_weight[chan]);
        commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, offset_weight[chan]));
        channels.push_back(chan);
      end
      config_access(commands);

      // Set each tag with one packet
      foreach (channels[index]) begin
        if (tag_increment(offset_lines[channels[index]], offset_weight[channels[index]]) !=
            aligned - base + offset[channels[index]]) begin
          fail($sformatf("channel %0d does not reach its ladder tag", channels[index]));
        end
        queue_packet(channels[index], offset_lines[channels[index]] * LINE_BYTES - index);
      end
      wait_drained();

      // Check the order of one packet per channel
      fill_grant_window(BLOCKER, 60);
      channels.shuffle();
      foreach (channels[index]) begin
        queue_packet(channels[index], 1 + (channels[index] * 5 + round) % LINE_BYTES);
      end
      wait_sent();
      core_cycles(200);
      start = delivered_order.size();
      ready_mode = READY_HIGH;
      wait_drained();
      channels.sort() with (offset[item] * CHANNELS + item);
      check_order(start, BLOCKER, channels, $sformatf("ladder round %0d", round));

      // Make the tags equal again
      queue_packet(MOVER, MAX_PACKET_BYTES);
      queue_packet(MOVER, MAX_PACKET_BYTES - 1);
      wait_drained();
      base += 2 * tag_increment(MAX_PACKET_LINES, mover_weight);
    end

    // A channel granted behind last_tag must start its next tag from last_tag. Channel 96 holds three
    // packets at the base, and 32 level channels hold one each at a tag above it. Its first grant
    // leaves its tag below the level, and the level channels win while it updates, so its second grant
    // comes with last_tag at the level and must add to that. The level plus this increment has bit 4
    // at 0, and channel 129 waits 8 above it, so that the third packet of channel 96 must leave
    // after the last level channel and before channel 129. The 32 filler channels arrive first and
    // hold the grant window while npu_ready is 0, each with one packet at the base, so that no channel
    // competes twice at the base.
    behind_increment = 2;
    level_increment = 4;
    while (((base + level_increment + behind_increment) & 31) >= 8) begin
      level_increment++;
    end
    note($sformatf("tag order: channel %0d granted behind last_tag %0d", BEHIND_CHAN,
                   (base + level_increment) % (1 << TAG_BITS)));
    commands.delete();
    channels.delete();
    offset[BEHIND_CHAN] = behind_increment;
    offset[MARK_CHAN] = level_increment + behind_increment + 8;
    for (int chan = LEVEL_FIRST; chan < LEVEL_FIRST + 32; chan++) begin
      offset[chan] = level_increment;
    end
    for (int chan = BEHIND_CHAN; chan <= MARK_CHAN; chan++) begin
      increment_packet(offset[chan], offset_lines[chan], offset_weight[chan]);
      commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, offset_weight[chan]));
    end
    config_access(commands);

    // Set the level and mark tags with one packet each
    for (int chan = LEVEL_FIRST; chan <= MARK_CHAN; chan++) begin
      queue_packet(chan, offset_lines[chan] * LINE_BYTES - chan % 40);
    end
    wait_drained();

    // Send the fillers, then everything else, in order while npu_ready is 0
    ready_mode = READY_LOW;
    pick_mode = PICK_FIRST;
    for (int chan = FILLER_FIRST; chan < BEHIND_CHAN; chan++) begin
      queue_packet(chan, 1 + chan % LINE_BYTES);
    end
    for (int count = 0; count < 3; count++) begin
      queue_packet(BEHIND_CHAN, offset_lines[BEHIND_CHAN] * LINE_BYTES - count);
    end
    for (int chan = LEVEL_FIRST; chan <= MARK_CHAN; chan++) begin
      queue_packet(chan, 1 + (chan * 3) % LINE_BYTES);
    end
    wait_sent();
    core_cycles(200);
    pick_mode = PICK_RANDOM;
    start = delivered_order.size();
    ready_mode = READY_HIGH;
    wait_drained();

    // Find the last level packet, the third packet of channel 96 and the packet of channel 129
    behind_seen = 0;
    behind_third = -1;
    level_last = -1;
    mark_position = -1;
    for (int index = start; index < delivered_order.size(); index++) begin
      if (delivered_order[index] == BEHIND_CHAN) begin
        behind_seen++;
        if (behind_seen == 3) begin
          behind_third = index;
        end
      end else if (delivered_order[index] >= LEVEL_FIRST && delivered_order[index] < MARK_CHAN) begin
        level_last = index;
      end else if (delivered_order[index] == MARK_CHAN) begin
        mark_position = index;
      end
    end
    if (behind_third < 0 || mark_position < 0 || !(level_last < behind_third && behind_third < mark_position)) begin
      fail($sformatf("channel %0d third packet at %0d, last level packet at %0d, channel %0d at %0d: its second tag did not start from last_tag",
                     BEHIND_CHAN, behind_third - start, level_last - start, MARK_CHAN, mark_position - start));
    end

    // Make the tags equal again
    queue_packet(MOVER, MAX_PACKET_BYTES);
    queue_packet(MOVER, MAX_PACKET_BYTES - 1);
    wait_drained();
    base += 2 * tag_increment(MAX_PACKET_LINES, mover_weight);

    note("tag order: inverse weights back to 16");
    commands.delete();
    for (int chan = 0; chan < CHANNELS; chan++) begin
      commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + chan, DEFAULT_INV_WEIGHT));
    end
    config_access(commands);
  endtask

  task automatic run_weights();
    int start;
    int positions[$];
    int gaps[$];
    int lines;
    int total;
    int share;
    int expected_gap;
    int first_lines;
    int low_lines;
    int heavy_seen;
    traffic_defaults();
    tag_order_checks();

    note("ties go to the lowest channel");
    ready_mode = READY_LOW;
    for (int count = 0; count < 60; count++) begin
      queue_packet(200, 1 + count);
    end
    wait_sent();
    core_cycles(100);
    queue_packet(40, 40);
    queue_packet(10, 10);
    queue_packet(25, 25);
    wait_sent();
    core_cycles(200);
    start = delivered_order.size();
    ready_mode = READY_HIGH;
    wait_drained();
    for (int index = start; index < delivered_order.size(); index++) begin
      if (delivered_order[index] != 200) begin
        positions.push_back(index);
      end
    end
    if (positions.size() != 3 || delivered_order[positions[0]] != 10 || delivered_order[positions[1]] != 25 ||
        delivered_order[positions[2]] != 40 || positions[2] != positions[0] + 2 ||
        positions[2] == delivered_order.size() - 1) begin
      fail("channels 10, 25 and 40 with equal tags did not leave in channel order ahead of channel 200");
    end

    // A packet of channel 1 (16 lines at 128) adds 16 times as much as one of channels 2 and 3 (8 lines
    // at 16) at every width, so 16 packets each of 2 and 3 (256 lines) lie between packets of 1. The
    // 8-line packets keep grants of 2 and 3 at least 8 cycles apart, so at most one of them is updating
    // at a grant.
    note("channel 1 at inverse weight 128 returns one packet at a time against channels 2 and 3");
    config_write(INV_WEIGHT_BASE + 1, 128);
    config_write(XOFF_THRESHOLD_BASE + 2, 150);
    config_write(XOFF_THRESHOLD_BASE + 3, 150);
    gen_channels = '{2, 3};
    gen_profile = PROFILE_FIXED;
    gen_fixed_bytes = 8 * LINE_BYTES;
    pick_mode = PICK_ROUND_ROBIN;
    reaction_cycles = 4;
    ready_mode = READY_LOW;
    gen_enabled = 1'b1;
    wait_stalled();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    start = delivered_order.size();
    low_weight_running = 1'b1;
    fork
      begin : low_weight_source
        while (low_weight_running) begin
          if (pending[1].size() == 0 && expected[1].size() == 0 && !track_open[1]) begin
            core_cycles(5);
            queue_packet(1, 16 * LINE_BYTES);
          end
          @(posedge clk_core);
        end
      end
    join_none
    for (int cycle = 0; cycle < 8000 && positions.size() < 16; cycle++) begin
      @(posedge clk_core);
      positions.delete();
      for (int index = start; index < delivered_order.size(); index++) begin
        if (delivered_order[index] == 1) begin
          positions.push_back(index);
        end
      end
    end
    low_weight_running = 1'b0;
    gen_enabled = 1'b0;
    for (int index = 3; index < positions.size(); index++) begin
      gaps.push_back(8 * (positions[index] - positions[index - 1] - 1));
    end

    // Channels 2 and 3 each send one packet per increment of theirs in an increment of channel 1
    expected_gap = 2 * 8 * (tag_increment(16, 128) / tag_increment(8, DEFAULT_INV_WEIGHT));
    total = 0;
    foreach (gaps[index]) begin
      total += gaps[index];
      if (gaps[index] < expected_gap - 32 || gaps[index] > expected_gap + 32) begin
        fail($sformatf("%0d lines of channels 2 and 3 between packets of channel 1, expected %0d", gaps[index],
                       expected_gap));
      end
    end
    if (gaps.size() < 10) begin
      fail($sformatf("only %0d packets of channel 1 measured", gaps.size() + 1));
    end else begin
      share = 16000 * gaps.size() / (16 * gaps.size() + total);
      figure("low_weight_share_permille", longint'(share));
      if (total / gaps.size() < expected_gap - 16 || total / gaps.size() > expected_gap + 16) begin
        fail($sformatf("%0d lines on average between packets of channel 1, expected %0d", total / gaps.size(),
                       expected_gap));
      end
    end
    ready_mode = READY_HIGH;
    wait_drained();

    // 19 grants of 144 lines at 255 move last_tag by 18 increments, 0.63 of the tag range, so an unswept
    // tag of 0 would compare as after last_tag
    note("channel 99 idle while channel 210 moves last_tag past half the tag range");
    if (later(0, 18 * tag_increment(MAX_PACKET_LINES, 255)) != 0) begin
      fail("19 jumbo packets do not move last_tag past half the tag range");
    end
    config_write(INV_WEIGHT_BASE + 210, 255);
    config_write(XOFF_THRESHOLD_BASE + 210, 255);
    pick_mode = PICK_RANDOM;
    reaction_cycles = REACTION_LIMIT;
    for (int count = 0; count < 19; count++) begin
      queue_packet(210, MAX_PACKET_BYTES);
    end
    wait_drained();

    // Packets of 16 lines keep channel 210 out of its update at every grant after the release
    ready_mode = READY_LOW;
    for (int count = 0; count < 20; count++) begin
      queue_packet(210, 16 * LINE_BYTES - count);
    end
    wait_stalled();
    core_cycles(100);
    queue_packet(99, 99);
    for (int cycle = 0; cycle < 1000 && pending[99].size() > 0; cycle++) begin
      @(posedge rx_clk);
    end
    core_cycles(200);
    start = delivered_order.size();
    ready_mode = READY_HIGH;
    wait_drained();
    heavy_seen = 0;
    for (int index = start; index < delivered_order.size() && delivered_order[index] != 99; index++) begin
      heavy_seen++;
    end
    note($sformatf("channel 99 left after %0d packets of channel 210", heavy_seen));
    if (heavy_seen > 12) begin
      fail($sformatf("channel 99 waited behind %0d packets of channel 210: its tag fell behind last_tag", heavy_seen));
    end
    audit("weights");
  endtask

  // Compare the packets delivered since start, without one channel, with an expected channel order
  function automatic void check_order(int start, int skip_chan, int expected_order[$], string label);
    int seen[$];
    for (int index = start; index < delivered_order.size(); index++) begin
      if (delivered_order[index] != skip_chan) begin
        seen.push_back(delivered_order[index]);
      end
    end
    if (seen.size() != expected_order.size()) begin
      fail($sformatf("%s: %0d packets left, expected %0d", label, seen.size(), expected_order.size()));
    end
    for (int index = 0; index < seen.size() && index < expected_order.size(); index++) begin
      if (seen[index] != expected_order[index]) begin
        fail($sformatf("%s: packet %0d came from channel %0d, expected channel %0d", label, index, seen[index],
                       expected_order[index]));
        break;
      end
    end
  endfunction

  // Hold the grant window with packets of a weight-0 channel, so that later packets wait together
  task automatic fill_grant_window(int chan, int count);
    ready_mode = READY_LOW;
    for (int index = 0; index < count; index++) begin
      queue_packet(chan, 1 + index);
    end
    wait_sent();
    core_cycles(100);
  endtask

  // Register sweep, equal tags on every channel, and passes of 2, 3 and 4 lines
  task automatic order_checks();
    localparam int BLOCKER = 253;
    logic [63:0] commands[$];
    int pass_channels[$];
    int order[$];
    int channels[$];
    int chan;
    int start;
    traffic_defaults();
    ready_mode = READY_HIGH;

    note("INV_WEIGHT and XOFF_THRESHOLD written and read back on every channel");
    for (int index = 0; index < CHANNELS; index++) begin
      commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + index, (index * 73 + 17) % 256));
      commands.push_back(command(OP_WRITE, XOFF_THRESHOLD_BASE + index, 1 + (index * 151 + 40) % 255));
    end
    for (int index = 0; index < CHANNELS; index++) begin
      commands.push_back(command(OP_READ, INV_WEIGHT_BASE + index));
      commands.push_back(command(OP_READ, XOFF_THRESHOLD_BASE + index));
    end
    config_access(commands);

    // Give the pass channels below an inverse weight at which every line adds 1 to the tag. The passes
    // need every packet to move its tag, and 2 lines at the default weight add nothing at 14 bits.
    for (int group = 0; group < 16; group++) begin
      pass_channels.push_back(16 * group + (5 * group + 3) % 16);
    end

    // The 128-line packet above must free its lines, or channel 255 stays stopped here
    note($sformatf("register reset values restored, channel 253 at inverse weight 0, one channel per group at %0d",
                   1 << TAG_SHIFT));
    commands.delete();
    for (int index = 0; index < CHANNELS; index++) begin
      if (index == BLOCKER) begin
        commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + index, 0));
      end else if (index inside {pass_channels}) begin
        commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + index, 1 << TAG_SHIFT));
      end else begin
        commands.push_back(command(OP_WRITE, INV_WEIGHT_BASE + index, DEFAULT_INV_WEIGHT));
      end
      commands.push_back(command(OP_WRITE, XOFF_THRESHOLD_BASE + index, DEFAULT_XOFF_THRESHOLD));
    end
    commands.push_back(command(OP_READ, INV_WEIGHT_BASE + BLOCKER));
    commands.push_back(command(OP_READ, XOFF_THRESHOLD_BASE + 107));
    commands.push_back(command(OP_READ, INV_WEIGHT_BASE + 127));
    config_access(commands);
    rx_cycles(40);
    expect_flag(255, 1'b0, "both configuration packets have left");

    // Only channel 255 has been granted, so the sweep has moved every other tag to the same value
    note("one packet on each of 254 channels with equal tags leaves in channel order");
    fill_grant_window(BLOCKER, 60);
    for (int index = 0; index < CONFIG_CHANNEL; index++) begin
      if (index != BLOCKER) begin
        channels.push_back(index);
      end
    end
    channels.shuffle();
    foreach (channels[index]) begin
      queue_packet(channels[index], 1 + (channels[index] * 13) % LINE_BYTES);
    end
    wait_sent();
    core_cycles(200);
    start = delivered_order.size();
    ready_mode = READY_HIGH;
    wait_drained();
    channels.sort();
    check_order(start, BLOCKER, channels, "equal tags");

    // Every channel of a pass has the same tag, and 16 grants lie between two of one channel,
    // so no channel of a pass is still updating when the next pass starts
    note("one channel per group with packets of 2, 3 and 4 lines, in passes of 16");
    fill_grant_window(BLOCKER, 60);
    for (int lines = 2; lines <= 4; lines++) begin
      foreach (pass_channels[index]) begin
        queue_packet(pass_channels[index], lines * LINE_BYTES - (index + lines) % 40);
      end
    end
    wait_sent();
    core_cycles(200);
    start = delivered_order.size();
    ready_mode = READY_HIGH;
    wait_drained();
    order.delete();
    repeat (3) begin
      foreach (pass_channels[index]) begin
        order.push_back(pass_channels[index]);
      end
    end
    check_order(start, BLOCKER, order, "passes of 2, 3 and 4 lines");

    note("XOFF_THRESHOLD 3 on channel 107");
    config_write(XOFF_THRESHOLD_BASE + 107, 3);
    ready_mode = READY_LOW;
    for (int count = 0; count < 6; count++) begin
      queue_packet(107, 2 * LINE_BYTES - count);
      queue_packet(106, 2 * LINE_BYTES - count);
    end
    wait_sent();
    rx_cycles(60);
    expect_flag(107, 1'b1, "12 lines in closed packets reach XOFF_THRESHOLD 3");
    expect_flag(106, 1'b0, "12 lines stay below the XOFF_THRESHOLD 64 of channel 106");
    expect_flag(108, 1'b0, "channel 108 holds nothing");
    ready_mode = READY_HIGH;
    wait_drained();
    expect_flag(107, 1'b0, "its packets have left");
    config_write(XOFF_THRESHOLD_BASE + 107, DEFAULT_XOFF_THRESHOLD);

    // Queue two packets on every channel before its first grant, half of the channels at a time so
    // that the held lines stay clear of RESERVE. Each first grant leaves a packet behind, whose
    // descriptor the block must fetch from the link entry of the first packet's last line.
    for (int half = 0; half < 2; half++) begin
      note(half == 0 ? "two packets on each of channels 0 to 126 before the first grant"
                     : "two packets on each of channels 127 to 254 but 253 before the first grant");
      fill_grant_window(BLOCKER, 60);
      channels.delete();
      for (int index = 127 * half; index < 127 * half + 127; index++) begin
        channels.push_back(index < BLOCKER ? index : index + 1);
      end
      channels.shuffle();
      foreach (channels[index]) begin
        queue_packet(channels[index], 1 + (channels[index] * 11 + half) % LINE_BYTES);
        queue_packet(channels[index], 1 + (channels[index] * 5 + 17) % LINE_BYTES);
      end
      wait_sent();
      core_cycles(200);
      ready_mode = READY_HIGH;
      wait_drained();
    end
    audit("order");
  endtask

  // Wait until the lines taken and not yet delivered reach a count
  task automatic wait_held(longint lines, int limit_cycles = 20000);
    for (int cycle = 0; cycle < limit_cycles && lines_in - lines_out < lines; cycle++) begin
      @(posedge rx_clk);
    end
    if (lines_in - lines_out < lines) begin
      fail($sformatf("only %0d of %0d lines held", lines_in - lines_out, lines));
    end
  endtask

  // Link writes piled up in one link RAM, and link load in lock step
  task automatic run_links();
    int held_channels[4] = '{1, 2, 4, 7};
    int end_channels[$];
    int next_end_channel = 32;
    string order;
    traffic_defaults();
    ready_mode = READY_HIGH;

    // Hold 256 lines open in RAM 0, which leaves no free line of RAM 0 for the rest of the phase.
    // Channels 1, 2, 4 and 7 have odd parity, so their tail RAM flags reset to 1 and their first packets take RAM 0.
    note("64-line packets held open on channels 1, 2, 4 and 7 from reset");
    pick_mode = PICK_ROUND_ROBIN;
    foreach (held_channels[index]) begin
      queue_packet(held_channels[index], 64 * LINE_BYTES, -1, -1, 1'b1, 1'b0);
    end
    wait_sent();
    core_cycles(100);

    // Grant a single-line backlog while link writes arrive back to back
    pick_mode = PICK_FIRST;
    for (int round = 0; round < 8; round++) begin
      // Take five new channels of even parity for the 3-line ends.
      // Their tail RAM flags are still 0, so their lines want RAM 1 and each end burst posts a pair entry there.
      // Once a packet has closed in RAM 1, the channel wants RAM 0, and its displaced lines post their entries early.
      end_channels.delete();
      while (end_channels.size() < 5) begin
        if (!(^next_end_channel[7:0])) begin
          end_channels.push_back(next_end_channel);
        end
        next_end_channel++;
      end
      note($sformatf("link write burst %0d of 8 behind a single-line backlog on channels 16 to 23, 3-line ends on %0d, %0d, %0d, %0d and %0d",
                     round + 1, end_channels[0], end_channels[1], end_channels[2], end_channels[3], end_channels[4]));
      ready_mode = READY_LOW;
      for (int count = 0; count < 7; count++) begin
        for (int chan = 16; chan < 24; chan++) begin
          queue_packet(chan, 1 + (count * 7 + chan) % LINE_BYTES);
        end
      end

      // Open packets of one line on channels 16 to 18 and of two lines on the end channels
      for (int chan = 16; chan < 19; chan++) begin
        queue_burst(chan, 1'b1, 1'b0, 0, 1'b0);
      end
      foreach (end_channels[index]) begin
        queue_burst(end_channels[index], 1'b1, 1'b0, 0, 1'b0);
        queue_burst(end_channels[index], 1'b0, 1'b0, 0, 1'b0);
      end
      wait_sent();
      core_cycles(20);
      ready_mode = READY_HIGH;
      core_cycles(4 + 3 * round);

      // Send SOP with EOP on the three open packets, five single-line packets and the five 3-line ends.
      // The six packets that the first three bursts close queue up ahead of the next five, so that each
      // of their link writes lands on the same cycle as the link write of a 3-line end. The single-line
      // packets behind keep the write queue from emptying while the backlog is read.
      for (int chan = 16; chan < 19; chan++) begin
        queue_burst(chan, 1'b1, 1'b1, chan - 15, 1'b0);
      end
      for (int chan = 19; chan < 24; chan++) begin
        queue_burst(chan, 1'b1, 1'b1, chan - 10, 1'b0);
      end
      foreach (end_channels[index]) begin
        queue_burst(end_channels[index], 1'b0, 1'b1, 17 + index, 1'b0);
      end
      for (int count = 0; count < 2; count++) begin
        for (int chan = 16; chan < 24; chan++) begin
          queue_packet(chan, 1 + (count * 5 + chan) % LINE_BYTES);
        end
      end
      wait_sent();
      for (int cycle = 0; cycle < 20000 && outstanding_firm > 0; cycle++) begin
        @(posedge clk_core);
      end
      if (outstanding_firm > 0) begin
        fail($sformatf("link write burst %0d: %0d packets never left", round + 1, outstanding_firm));
      end
    end
    foreach (held_channels[index]) begin
      queue_burst(held_channels[index], 1'b0, 1'b1, 5 + index, 1'b0);
    end
    wait_drained();

    // Keep the buffer below half full, where no write may take a cycle from the reader.
    // CI sends this phase in round-robin order, so that channels close in another order than they are granted.
    order = "channel";
    void'($value$plusargs("lock_step_order=%s", order));
    note($sformatf("single-line packets in lock step on channels 128 to 159, %s order", order));
    traffic_defaults();
    for (int chan = 128; chan < 160; chan++) begin
      gen_channels.push_back(chan);
    end
    gen_profile = PROFILE_SINGLE;
    case (order)
      "random": pick_mode = PICK_RANDOM;
      "round_robin": pick_mode = PICK_ROUND_ROBIN;
      default: pick_mode = PICK_FIRST;
    endcase
    ready_mode = READY_LOW;
    gen_enabled = 1'b1;
    wait_held(192);
    ready_mode = READY_HIGH;
    npu_measure(2000);
    expect_rate("lock_step_packets_per_kcycle", npu_window_sops, npu_window_excused, npu_window_cycles);
    wait_drained();

    // Close each 3-line packet by the next SOP, below half full
    note("3-line packets each closed by the next SOP on channels 160 to 167");
    traffic_defaults();
    for (int chan = 160; chan < 168; chan++) begin
      gen_channels.push_back(chan);
    end
    gen_profile = PROFILE_FIXED;
    gen_fixed_bytes = 3 * LINE_BYTES;
    gen_open_ended = 1'b1;
    pick_mode = PICK_FIRST;
    ready_mode = READY_LOW;
    gen_enabled = 1'b1;
    wait_held(192);
    ready_mode = READY_HIGH;
    npu_measure(800);
    expect_rate("reopened_npu_words_per_kcycle", npu_window_words, npu_window_excused, npu_window_cycles);
    gen_enabled = 1'b0;
    wait_sent();
    for (int chan = 160; chan < 168; chan++) begin
      queue_burst(chan, 1'b0, 1'b1, 0, 1'b0);
    end
    audit("links");
  endtask

  // Wait for every packet and reply of a backlog round.
  // Stop the run at a stall, since every later wait would only time out as well.
  task automatic end_backlog_round(int first_seq, int command_count, int round, string label);
    localparam int ROUND_LIMIT_CYCLES = 600;
    for (int cycle = 0; cycle < ROUND_LIMIT_CYCLES && (outstanding_firm > 0 || config_pending()); cycle++) begin
      @(posedge clk_core);
    end
    if (outstanding_firm > 0 || config_pending()) begin
      fail($sformatf("time-out: %0d packets of channel 40 still queued %0d cycles after round %0d (%s)",
                     expected[40].size(), ROUND_LIMIT_CYCLES, round, label));
      $finish;
    end
    config_collect(first_seq, command_count);
  endtask

  // Grants of one channel held in the dequeue backlog by weight reads.
  // Each round sends 16 INV_WEIGHT reads, which hold the dequeue for 8 cycles per line, then two
  // single-line packets of one channel back to back and a third a few cycles later. In some rounds
  // the third packet arrives after the second grant has emptied the queue, and its grant is fetched
  // while the first grant is still held.
  task automatic dequeue_backlog_rounds();
    localparam int BACKLOG_CHANNEL = 40;
    localparam int BETWEEN_CHANNEL = 41;
    localparam int FILLER_FIRST = 24;
    localparam int FILLERS = 8;
    logic [63:0] commands[$];
    int first_seq;
    int round;
    ready_mode = READY_HIGH;
    pick_mode = PICK_FIRST;

    // Leave the gap check off, so that a stalled dequeue shows as the time-out below
    bubble_check = 1'b0;
    round = 0;
    for (int delay = 0; delay < 16; delay++) begin
      note($sformatf("channel %0d packets %0d rx_clk cycles behind 16 weight reads, third packet 1 to 6 cycles later",
                     BACKLOG_CHANNEL, delay));
      for (int gap = 1; gap <= 6; gap++) begin
        commands.delete();
        for (int index = 0; index < 16; index++) begin
          commands.push_back(command(OP_READ, INV_WEIGHT_BASE + (round + index) % CHANNELS));
        end
        first_seq = config_send(commands);
        wait_sent();
        rx_cycles(delay);
        queue_packet(BACKLOG_CHANNEL, 1 + round % LINE_BYTES);
        queue_packet(BACKLOG_CHANNEL, 1 + (round + 21) % LINE_BYTES);
        rx_cycles(2 + gap);
        queue_packet(BACKLOG_CHANNEL, 1 + (round + 42) % LINE_BYTES);
        wait_sent();
        end_backlog_round(first_seq, commands.size(), round, $sformatf("delay %0d, gap %0d", delay, gap));
        round++;
      end
    end

    // Send eight packets of channels 24 to 31 ahead, which fill the backlog while the dequeue is held,
    // so that channels 40 and 41 are granted together behind them. Channel 41 then takes the grant
    // between the two of channel 40, and in some rounds the second grant of channel 40 waits for the
    // first one's link data two places behind it in the backlog.
    for (int delay = 0; delay < 16; delay++) begin
      note($sformatf("channel %0d packets %0d rx_clk cycles behind 16 weight reads, channel %0d right behind them",
                     BACKLOG_CHANNEL, delay, BETWEEN_CHANNEL));
      commands.delete();
      for (int index = 0; index < 16; index++) begin
        commands.push_back(command(OP_READ, INV_WEIGHT_BASE + (round + index) % CHANNELS));
      end
      first_seq = config_send(commands);
      wait_sent();
      rx_cycles(delay);
      for (int chan = FILLER_FIRST; chan < FILLER_FIRST + FILLERS; chan++) begin
        queue_packet(chan, 1 + (round + chan) % LINE_BYTES);
      end
      queue_packet(BACKLOG_CHANNEL, 1 + round % LINE_BYTES);
      queue_packet(BACKLOG_CHANNEL, 1 + (round + 21) % LINE_BYTES);
      queue_packet(BETWEEN_CHANNEL, 1 + (round + 42) % LINE_BYTES);
      wait_sent();
      end_backlog_round(first_seq, commands.size(), round, $sformatf("delay %0d, channel %0d between", delay,
                                                                    BETWEEN_CHANNEL));
      round++;
    end
    bubble_check = 1'b1;
  endtask

  task automatic run_dequeue_backlog();
    traffic_defaults();
    dequeue_backlog_rounds();
    audit("dequeue_backlog");
  endtask

  initial begin : main
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (TAG_BITS < 14 || TAG_BITS > 18) begin
      fail($sformatf("TAG_BITS %0d is outside 14 to 18", TAG_BITS));
    end
    power_up();
    note($sformatf("out of reset, clk_core %0d ps, rx_clk %0d ps, TAG_BITS %0d, seed %0d", core_period_ps,
                   RX_PERIOD_PS, TAG_BITS, seed));

    // Run each test in a process of its own, so that Verilator inlines every helper once per test
    // and not into one process of many megabytes, which takes gcc many minutes at -O1
    case (test_name)
      "workload": fork run_workload(); join
      "latency": fork run_latency(); join
      "idle": fork run_idle(); join
      "single_channel": fork run_single_channel(); join
      "banks": fork run_banks(); join
      "xoff": fork run_xoff(); join
      "errors": fork run_errors(); join
      "resets": fork run_resets(); join
      "ready": fork run_ready(); join
      "config": fork run_config(); join
      "weights": fork run_weights(); join
      "links": fork run_links(); join
      "dequeue_backlog": fork run_dequeue_backlog(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    figure("cycles", core_cycle);
    note($sformatf("%0d packets and %0d words delivered, %0d gaps while a bank could be full", packets_delivered,
                   words_delivered, gaps_excused));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  end

endmodule
