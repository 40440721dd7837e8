// XOFF flags and calendar

module iarb_xoff
  import iarb_pkg::*;
(
  input  logic                 core_clock,
  input  logic                 core_reset,
  input  logic                 rx_clock,
  input  logic                 rx_reset,
  input  logic                 test_enable,

  input  logic                 enqueue_valid,
  input  logic [CHAN_BITS-1:0] enqueue_chan,
  input  logic [7:0]           enqueue_lines,
  input  logic                 free_valid,
  input  logic [CHAN_BITS-1:0] free_chan,
  input  logic [CHANNELS-1:0]  open_channels,
  input  logic [9:0]           free_lines,
  input  logic                 wait_stop,

  input  logic [15:0]          cfg_address,
  input  logic                 cfg_read,
  input  logic                 cfg_write,
  input  logic [31:0]          cfg_write_data,
  output logic [31:0]          cfg_read_data,

  input  logic                 accepting,
  output logic [15:0]          xoff_word,
  output logic [3:0]           xoff_slot
);

  localparam int EXCESS_BITS = 10;
  localparam int SLOTS = 16;

  // The excess is occupancy + 256 - threshold, from 1 to 768. It is 256 or more exactly when
  // the occupancy reaches the threshold, so bits 9 and 8 give the stop flag.
  localparam logic [EXCESS_BITS-1:0] EXCESS_BIAS = EXCESS_BITS'(256);
  localparam logic [EXCESS_BITS-1:0] EXCESS_LIMIT = EXCESS_BITS'(256 + LINES);
  localparam logic [EXCESS_BITS-1:0] RESET_EXCESS = EXCESS_BIAS - EXCESS_BITS'(DEFAULT_XOFF_THRESHOLD);

  // event registers
  logic                                 enqueue_seen;
  logic [CHAN_BITS-1:0]                 enqueue_channel;
  logic [7:0]                           enqueue_step;
  logic                                 free_seen;
  logic                                 free_merged;
  logic [CHAN_BITS-1:0]                 free_channel;
  logic                                 adjust_seen;
  logic                                 adjust_on_enqueue;
  logic                                 adjust_on_free;
  logic [CHAN_BITS-1:0]                 adjust_channel;
  logic [7:0]                           adjust_old_limit;
  logic [7:0]                           adjust_new_limit;
  logic                                 state_open;

  // per-channel state
  logic [CHANNELS-1:0][EXCESS_BITS-1:0] excess;
  logic [CHANNELS-1:0][7:0]             threshold;
  logic [8:0]                           reserve;
  logic [EXCESS_BITS-1:0]               closed_lines;

  // configuration decode
  logic                                 threshold_write;
  logic                                 threshold_read;
  logic [15:0]                          address_low;
  logic [15:0]                          address_high;
  logic [7:0]                           stored_threshold;
  logic [7:0]                           address_threshold;
  logic [7:0]                           threshold_value;

  // requests of this cycle
  logic                                 free_same;
  logic                                 write_on_enqueue;
  logic                                 write_on_free;
  logic [15:0]                          request_enqueue_low;
  logic [15:0]                          request_enqueue_high;
  logic [15:0]                          request_free_low;
  logic [15:0]                          request_free_high;
  logic [15:0]                          request_adjust_high;
  logic [EXCESS_BITS-1:0]               stored_enqueue;
  logic [EXCESS_BITS-1:0]               stored_free;
  logic [EXCESS_BITS-1:0]               stored_adjust;

  // update ports
  logic                                 free_write;
  logic                                 adjust_alone;
  logic [15:0]                          enqueue_low;
  logic [15:0]                          enqueue_high;
  logic [15:0]                          free_low;
  logic [15:0]                          free_high;
  logic [15:0]                          adjust_low;
  logic [15:0]                          adjust_high;
  logic [15:0]                          limit_high;
  logic [EXCESS_BITS-1:0]               enqueue_old;
  logic [EXCESS_BITS-1:0]               free_old;
  logic [EXCESS_BITS-1:0]               adjust_old;
  logic [EXCESS_BITS-1:0]               adjust_delta;
  logic [EXCESS_BITS-1:0]               enqueue_new;
  logic [EXCESS_BITS-1:0]               free_new;
  logic [EXCESS_BITS-1:0]               adjust_new;
  logic [EXCESS_BITS-1:0]               enqueue_value;
  logic                                 state_clock;

  // flags and calendar
  logic                                 buffer_low;
  logic                                 packets_waiting;
  logic [CHANNELS-1:0]                  threshold_stop;
  logic [CHANNELS-1:0]                  stop_core;
  logic [CHANNELS-1:0]                  stop_rx;
  logic                                 any_stop;
  logic [3:0]                           slot;
  logic [3:0]                           select_slot;
  logic [15:0]                          slot_flags;

  // decode the threshold range
  assign threshold_write = cfg_write && cfg_address[15:8] == REG_XOFF_THRESHOLD[15:8];
  assign threshold_read = cfg_read && cfg_address[15:8] == REG_XOFF_THRESHOLD[15:8];

  // decode the channels of this cycle's requests
  assign free_same = free_valid && free_chan == enqueue_chan;
  assign write_on_enqueue = threshold_write && enqueue_valid && cfg_address[7:0] == enqueue_chan;
  assign write_on_free = threshold_write && free_valid && cfg_address[7:0] == free_chan;

  for (genvar i = 0; i < 16; i++) begin : g_request_decode
    assign address_low[i] = cfg_address[3:0] == 4'(i);
    assign address_high[i] = cfg_address[7:4] == 4'(i);
    assign request_enqueue_low[i] = enqueue_chan[3:0] == 4'(i);
    assign request_enqueue_high[i] = enqueue_valid && enqueue_chan[7:4] == 4'(i);
    assign request_free_low[i] = free_chan[3:0] == 4'(i);
    assign request_free_high[i] = free_valid && free_chan[7:4] == 4'(i);
    assign request_adjust_high[i] = threshold_write && address_high[i];
  end

  // select the threshold at the configuration address
  iarb_xoff_select #(
    .BITS (8)
  ) u_address_threshold (
    .low   (address_low),
    .high  (address_high),
    .words (threshold),
    .word  (stored_threshold)
  );

  // Take a threshold write that is still on its way to the flops, so that a command reads the
  // write of the command before it.
  assign address_threshold = (adjust_seen && adjust_channel == cfg_address[7:0]) ? adjust_new_limit : stored_threshold;

  // select the old excess of each request
  iarb_xoff_select #(
    .BITS (EXCESS_BITS)
  ) u_enqueue_old (
    .low   (request_enqueue_low),
    .high  (request_enqueue_high),
    .words (excess),
    .word  (stored_enqueue)
  );

  iarb_xoff_select #(
    .BITS (EXCESS_BITS)
  ) u_free_old (
    .low   (request_free_low),
    .high  (request_free_high),
    .words (excess),
    .word  (stored_free)
  );

  iarb_xoff_select #(
    .BITS (EXCESS_BITS)
  ) u_adjust_old (
    .low   (address_low),
    .high  (request_adjust_high),
    .words (excess),
    .word  (stored_adjust)
  );

  assign free_write = free_seen && !free_merged;
  assign adjust_alone = adjust_seen && !adjust_on_enqueue && !adjust_on_free;
  assign adjust_delta = EXCESS_BITS'(adjust_old_limit) - EXCESS_BITS'(adjust_new_limit);

  // compute the new excess of each port
  assign enqueue_new = enqueue_old + EXCESS_BITS'(enqueue_step) + (adjust_on_enqueue ? adjust_delta : '0);
  assign free_new = free_old - 1'b1 + (adjust_on_free ? adjust_delta : '0);
  assign adjust_new = adjust_old + adjust_delta;

  // Pass on a write of the same channel at this edge. At most one port writes a channel, so the
  // choice is a flat AND-OR and the stored value crosses only its last gate.
  function automatic logic [EXCESS_BITS-1:0] forward(input logic [CHAN_BITS-1:0] channel,
                                                     input logic [EXCESS_BITS-1:0] stored);
    logic enqueue_hit;
    logic free_hit;
    logic adjust_hit;
    enqueue_hit = enqueue_seen && enqueue_channel == channel;
    free_hit = free_write && free_channel == channel;
    adjust_hit = adjust_alone && adjust_channel == channel;
    return (stored & {EXCESS_BITS{!(enqueue_hit || free_hit || adjust_hit)}})
         | (enqueue_new & {EXCESS_BITS{enqueue_hit}})
         | (free_new & {EXCESS_BITS{free_hit}})
         | (adjust_new & {EXCESS_BITS{adjust_hit}});
  endfunction

  // Register the requests with their old excess, decoded channels and step. A free of the
  // enqueued channel in the same cycle is folded into the enqueue step, so that one port writes
  // that channel. A port that writes the channel at this edge passes its new excess instead of
  // the stored one.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      enqueue_seen <= 1'b0;
      enqueue_channel <= '0;
      enqueue_step <= '0;
      free_seen <= 1'b0;
      free_merged <= 1'b0;
      free_channel <= '0;
      enqueue_low <= '0;
      enqueue_high <= '0;
      free_low <= '0;
      free_high <= '0;
    end else begin
      enqueue_seen <= enqueue_valid;
      enqueue_channel <= enqueue_chan;
      enqueue_step <= enqueue_lines - 8'(free_same);
      free_seen <= free_valid;
      free_merged <= enqueue_valid && free_same;
      free_channel <= free_chan;
      enqueue_low <= request_enqueue_low;
      enqueue_high <= request_enqueue_high;
      free_low <= request_free_low;
      free_high <= request_free_high & {16{!(enqueue_valid && free_same)}};
    end
  end

  always_ff @(posedge core_clock) begin
    enqueue_old <= forward(enqueue_chan, stored_enqueue);
    free_old <= forward(free_chan, stored_free);
    adjust_old <= forward(cfg_address[7:0], stored_adjust);
  end

  // Register a threshold write with the old and new values. In the next cycle it writes the
  // threshold and moves the excess by their difference, through the port that writes its channel
  // then, or else the third.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      adjust_seen <= 1'b0;
      adjust_on_enqueue <= 1'b0;
      adjust_on_free <= 1'b0;
      adjust_channel <= '0;
      adjust_old_limit <= '0;
      adjust_new_limit <= '0;
      adjust_low <= '0;
      adjust_high <= '0;
      limit_high <= '0;
    end else begin
      adjust_seen <= threshold_write;
      adjust_on_enqueue <= write_on_enqueue;
      adjust_on_free <= write_on_free;
      adjust_channel <= cfg_address[7:0];
      adjust_old_limit <= address_threshold;
      adjust_new_limit <= cfg_write_data[7:0];
      adjust_low <= address_low;
      adjust_high <= request_adjust_high & {16{!write_on_enqueue && !write_on_free}};
      limit_high <= request_adjust_high;
    end
  end

  // Open the state clock for the edge after a request, and for every reset edge
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      state_open <= 1'b1;
    end else begin
      state_open <= enqueue_valid || free_valid || threshold_write;
    end
  end

  iarb_clock_gate u_state_gate (
    .clock       (core_clock),
    .enable      (state_open),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  // Reset every channel through the enqueue port, so that a reset costs no gate per flop. The
  // other two ports are idle from the second reset edge on, because their registers reset at the
  // first, and the reset lasts at least two edges.
  assign enqueue_value = core_reset ? RESET_EXCESS : enqueue_new;
  assign threshold_value = core_reset ? DEFAULT_XOFF_THRESHOLD : adjust_new_limit;

  // write the excess and the threshold, one clock gate each per channel below the state gate
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                   enqueue_select;
    logic                   free_select;
    logic                   adjust_select;
    logic                   excess_clock;
    logic                   threshold_clock;
    logic [EXCESS_BITS-1:0] count;
    logic [7:0]             limit;

    assign enqueue_select = (enqueue_low[c%16] && enqueue_high[c/16]) || core_reset;
    assign free_select = free_low[c%16] && free_high[c/16];
    assign adjust_select = adjust_low[c%16] && adjust_high[c/16];

    iarb_clock_gate u_excess_gate (
      .clock       (state_clock),
      .enable      (enqueue_select || free_select || adjust_select),
      .test_enable (test_enable),
      .gated_clock (excess_clock)
    );

    always_ff @(posedge excess_clock) begin
      count <= (enqueue_value & {EXCESS_BITS{enqueue_select}})
             | (free_new & {EXCESS_BITS{free_select}})
             | (adjust_new & {EXCESS_BITS{adjust_select}});
    end

    iarb_clock_gate u_threshold_gate (
      .clock       (state_clock),
      .enable      ((adjust_low[c%16] && limit_high[c/16]) || core_reset),
      .test_enable (test_enable),
      .gated_clock (threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
      limit <= threshold_value;
    end

    assign excess[c] = count;
    assign threshold[c] = limit;
    assign threshold_stop[c] = count[9] || count[8];
  end

  // count lines of all closed packets
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      closed_lines <= '0;
    end else begin
      closed_lines <= closed_lines + (enqueue_seen ? EXCESS_BITS'(enqueue_step) : '0) - EXCESS_BITS'(free_write);
    end
  end

  // write the reserve
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      reserve <= DEFAULT_RESERVE;
    end else if (cfg_write && cfg_address == REG_RESERVE) begin
      reserve <= cfg_write_data[8:0];
    end
  end

  // answer reads one cycle later
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      cfg_read_data <= '0;
    end else if (threshold_read) begin
      cfg_read_data <= {24'd0, address_threshold};
    end else if (cfg_read && cfg_address == REG_RESERVE) begin
      cfg_read_data <= {23'd0, reserve};
    end else begin
      cfg_read_data <= '0;
    end
  end

  // decide the stop flags
  assign buffer_low = free_lines < {1'b0, reserve};
  assign packets_waiting = closed_lines != '0;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      stop_core <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        stop_core[c] <= threshold_stop[c] || wait_stop || (buffer_low && (packets_waiting || !open_channels[c]));
      end
    end
  end

  // bring the flags into rx_clk
  iarb_sync #(
    .WIDTH (CHANNELS)
  ) u_stop_to_rx (
    .clock    (rx_clock),
    .data_in  (stop_core),
    .data_out (stop_rx)
  );

  // Hold the slot select at 0 while no flag is set, so that the selection stands still without
  // traffic. Slot 0 then reads 0 like every other slot.
  assign any_stop = |stop_rx;
  assign select_slot = slot & {4{any_stop}};

  // Stop every channel while the rx side does not accept, because the core flags are stale
  // until both reset handshakes are done.
  assign slot_flags = accepting ? stop_rx[SLOTS*select_slot +: SLOTS] : '1;

  // drive the calendar
  always_ff @(posedge rx_clock) begin
    if (rx_reset) begin
      slot <= '0;
      xoff_word <= '1;
      xoff_slot <= '0;
    end else begin
      slot <= slot + 1'b1;
      xoff_word <= slot_flags;
      xoff_slot <= slot;
    end
  end

  // Check the counts. A channel with a line held has an excess of at least 2, so a free never
  // wraps it, and no excess passes 256 + 512.
  always @(posedge core_clock) begin
    if (!core_reset && free_seen) begin
      no_free_below_zero : assert (closed_lines != '0);
    end
    if (!core_reset && free_write) begin
      no_excess_wrap : assert (free_old > EXCESS_BITS'(1));
    end
    if (!core_reset && enqueue_seen) begin
      no_count_above_buffer : assert (enqueue_new <= EXCESS_LIMIT && closed_lines <= EXCESS_BITS'(LINES));
    end
  end

  // check that each port starts from the excess and threshold that its channel holds now
  always @(posedge core_clock) begin
    if (!core_reset && enqueue_seen) begin
      old_excess_current : assert (enqueue_old == excess[enqueue_channel]);
    end
    if (!core_reset && free_write) begin
      old_excess_current_free : assert (free_old == excess[free_channel]);
    end
    if (!core_reset && adjust_seen) begin
      old_threshold_current : assert (adjust_old_limit == threshold[adjust_channel]);
    end
    if (!core_reset && adjust_alone) begin
      old_excess_current_adjust : assert (adjust_old == excess[adjust_channel]);
    end
  end

endmodule
