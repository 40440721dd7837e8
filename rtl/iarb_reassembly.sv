// Packet reassembly and line allocation

module iarb_reassembly
  import iarb_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 fifo_valid,
  input  logic [63:0]          fifo_sideband,
  input  logic [DATA_BITS-1:0] fifo_data,
  input  logic                 rx_reset_in_core,
  input  logic                 fifo_empty,
  input  logic                 fifo_room,
  input  logic                 fifo_drained,
  output logic                 fifo_replay,
  output logic                 wait_stop,
  output logic                 core_clean,
  output logic                 write_valid,
  output logic [LINE_BITS-1:0] write_line,
  output logic [DATA_BITS-1:0] write_data,
  input  logic                 next_read_valid,
  input  logic                 next_read_bank,
  output logic                 read_hold,
  output logic                 entry_post_valid,
  output logic [LINE_BITS-1:0] entry_post_line,
  output logic [31:0]          entry_post_data,
  output logic                 enqueue_valid,
  output logic [CHAN_BITS-1:0] enqueue_chan,
  output logic [DESC_BITS-1:0] enqueue_desc,
  output logic [LINE_BITS-1:0] enqueue_tail_last,
  output logic [7:0]           enqueue_lines,
  input  logic                 free_valid,
  input  logic [LINE_BITS-1:0] free_line,
  input  logic                 free_discard_end,
  output logic [LINES-1:0]     line_bad,
  output logic [LINES-1:0]     line_discard,
  output logic [CHANNELS-1:0]  open_channels,
  output logic [9:0]           free_lines,
  input  logic [15:0]          cfg_address,
  input  logic                 cfg_read,
  output logic [31:0]          cfg_read_data
);

  // Context word fields
  localparam int CTX_FIRST = 0;
  localparam int CTX_PREVIOUS = 9;
  localparam int CTX_PENDING = 18;
  localparam int CTX_COUNT = 27;
  localparam int CTX_BAD = 35;
  localparam int CTX_TAIL = 36;
  localparam int CTX_USED = 45;

  // Sideband fields
  localparam int SIDEBAND_CHAN = SB_CHAN - DATA_BITS;
  localparam int SIDEBAND_SOP = SB_SOP - DATA_BITS;
  localparam int SIDEBAND_EOP = SB_EOP - DATA_BITS;
  localparam int SIDEBAND_BYTES = SB_BYTES - DATA_BITS;
  localparam int SIDEBAND_ERR = SB_ERR - DATA_BITS;

  // Enqueue entry fields
  localparam int ENTRY_BITS = 57;

  // Sweep states
  typedef enum logic [1:0] {
    CLEAN_RUN,
    CLEAN_WAIT,
    CLEAN_SWEEP,
    CLEAN_DONE
  } clean_state_t;

  clean_state_t clean_state;
  logic [7:0]   sweep_channel;
  logic         sweep_inject;

  // Stage 0 (FIFO word or sweep step)
  logic                 op_valid;
  logic                 op_sweep;
  logic [CHAN_BITS-1:0] op_chan;

  // Stage 1 (context in, decision)
  logic                 s1_valid;
  logic                 s1_sweep;
  logic [CHAN_BITS-1:0] s1_chan;
  logic                 s1_sop;
  logic                 s1_eop;
  logic [5:0]           s1_bytes;
  logic                 s1_err;
  logic                 s1_forward_write;
  logic                 s1_forward_written;
  logic                 write_open;
  logic                 write_clock;

  // Context write stage and the one written last cycle
  logic                 ctx_write_valid;
  logic [CHAN_BITS-1:0] ctx_write_chan;
  logic [63:0]          ctx_write_word;
  logic                 ctx_written_valid;
  logic [63:0]          ctx_written_word;

  logic [63:0] ram_word [2];
  logic [63:0] ctx;
  logic [63:0] ctx_next;

  logic [LINE_BITS-1:0] ctx_first;
  logic [LINE_BITS-1:0] ctx_previous;
  logic [LINE_BITS-1:0] ctx_pending;
  logic [7:0]           ctx_count;
  logic                 ctx_bad;
  logic [LINE_BITS-1:0] ctx_tail;

  logic [CHANNELS-1:0] open_flags;
  logic                open_next;
  logic                is_open;

  // Link RAM of each channel's last enqueued line
  logic [CHANNELS-1:0] tail_ram;
  logic                tail_ram_next;
  logic                tail_ram_q;

  // Decision
  logic                 is_word;
  logic                 start;
  logic                 append;
  logic                 drop_idle;
  logic                 close_old;
  logic                 sweep_close;
  logic                 need_line;
  logic                 double_close;
  logic                 double_blocked;
  logic                 any_free;
  logic                 line_ok;
  logic                 start_drop;
  logic                 discard;
  logic                 wait_line;
  logic                 preferred;
  logic                 packet_ram;
  logic [1:0]           reader_busy;
  logic [1:0]           bank_any;
  logic [1:0]           bank_ok;
  logic                 choice_bank [2][2];
  logic                 choice_ram [2][2];
  logic                 bank;
  logic                 ram;
  logic [LINE_BITS-1:0] new_line;
  logic                 consume [2][2];
  logic [7:0]           position;
  logic [7:0]           count_new;
  logic                 truncate;
  logic                 close_new;
  logic [6:0]           last_bytes;
  logic                 bad_new;
  logic                 old_enqueue;
  logic                 old_bad;
  logic                 pending_off;
  logic                 post_pair;
  logic                 post_single;
  logic [LEN_BITS-1:0]  old_length;
  logic [LEN_BITS-1:0]  new_length;
  logic [LINE_BITS-1:0] new_first;
  logic [LINE_BITS-1:0] new_tail_last;
  logic [ENTRY_BITS-1:0] old_entry;
  logic [ENTRY_BITS-1:0] new_entry;
  logic                  ctx_write;

  // Status marks of closed packets, one cycle behind the decision
  logic                 mark_old_valid;
  logic [LINE_BITS-1:0] mark_old_line;
  logic                 mark_old_bad;
  logic                 mark_new_valid;
  logic [LINE_BITS-1:0] mark_new_line;
  logic                 mark_new_bad;

  // Free lists, one per bank and link RAM
  logic                 next_free_valid [2][2];
  logic [6:0]           next_free_index [2][2];
  logic [7:0]           list_free [2][2];
  logic [8:0]           bank_free [2];
  logic                 more_free_bank;
  logic [9:0]           discards_held;

  // Enqueue queue
  logic                  queue_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [2:0]            queue_used;

  // Counters
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic [31:0] truncate_count;
  logic [31:0] discard_count;
  logic        drop_event;
  logic [1:0]  error_events;
  logic        truncate_event;
  logic        discard_event;

  // Choose the operation of stage 0
  assign sweep_inject = (clean_state == CLEAN_SWEEP) && !fifo_valid;
  assign op_valid = fifo_valid || sweep_inject;
  assign op_sweep = !fifo_valid;
  assign op_chan = fifo_valid ? fifo_sideband[SIDEBAND_CHAN +: CHAN_BITS] : sweep_channel;

  // Read the channel context
  for (genvar m = 0; m < 2; m++) begin : g_context
    iarb_regfile_2c #(
      .WORDS (128),
      .BITS  (64)
    ) u_context (
      .write_clock   (clock),
      .write_enable  (ctx_write_valid && ctx_write_chan[0] == 1'(m)),
      .write_address (ctx_write_chan[7:1]),
      .write_data    (ctx_write_word),
      .write_mask    ('1),
      .read_clock    (clock),
      .read_enable   (op_valid && op_chan[0] == 1'(m)),
      .read_address  (op_chan[7:1]),
      .read_data     (ram_word[m])
    );
  end

  // Register the operation into stage 1
  always_ff @(posedge clock) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sweep <= 1'b0;
      s1_chan <= '0;
      s1_sop <= 1'b0;
      s1_eop <= 1'b0;
      s1_bytes <= '0;
      s1_err <= 1'b0;
      s1_forward_write <= 1'b0;
      s1_forward_written <= 1'b0;
      is_open <= 1'b0;
      tail_ram_q <= 1'b0;
    end else begin
      s1_valid <= op_valid && !wait_line;
      s1_sweep <= op_sweep;
      s1_chan <= op_chan;
      s1_sop <= fifo_sideband[SIDEBAND_SOP];
      s1_eop <= fifo_sideband[SIDEBAND_EOP];
      s1_bytes <= fifo_sideband[SIDEBAND_BYTES +: 6];
      s1_err <= fifo_sideband[SIDEBAND_ERR];
      s1_forward_write <= s1_valid && op_chan == s1_chan;
      s1_forward_written <= ctx_write_valid && op_chan == ctx_write_chan;
      is_open <= (s1_valid && op_chan == s1_chan) ? open_next : open_flags[op_chan];
      tail_ram_q <= (s1_valid && op_chan == s1_chan) ? tail_ram_next : tail_ram[op_chan];
    end
  end

  // Forward contexts that the macro has not seen yet
  always_comb begin
    if (s1_forward_write && ctx_write_valid) begin
      ctx = ctx_write_word;
    end else if (s1_forward_written && ctx_written_valid) begin
      ctx = ctx_written_word;
    end else begin
      ctx = ram_word[s1_chan[0]];
    end
  end

  assign ctx_first = ctx[CTX_FIRST +: LINE_BITS];
  assign ctx_previous = ctx[CTX_PREVIOUS +: LINE_BITS];
  assign ctx_pending = ctx[CTX_PENDING +: LINE_BITS];
  assign ctx_count = ctx[CTX_COUNT +: 8];
  assign ctx_bad = ctx[CTX_BAD];
  assign ctx_tail = ctx[CTX_TAIL +: LINE_BITS];

  // Classify the burst against the channel state
  assign is_word = s1_valid && !s1_sweep;
  assign start = is_word && s1_sop;
  assign append = is_word && !s1_sop && is_open;
  assign drop_idle = is_word && !s1_sop && !is_open;
  assign close_old = start && is_open && !wait_line;
  assign sweep_close = s1_valid && s1_sweep && is_open;
  assign need_line = start || append;

  // Drop a one-burst packet that closes an open one when the queue cannot take both entries
  assign double_close = close_old && s1_eop;
  assign double_blocked = double_close && queue_used == 3'd4;

  assign any_free = next_free_valid[0][0] || next_free_valid[0][1] || next_free_valid[1][0] || next_free_valid[1][1];

  // Let a burst that finds no line wait while a discarded packet still holds lines, however long the
  // packets granted before the discard hold the NPU bus. The FIFO reads the word again, and the word
  // behind it is squashed. Every channel is stopped while the FIFO holds more than 4 words during or
  // after a wait, so after the RX layer's reaction time the FIFO fills no further, and the 48-word
  // bound applies only while wait_stop is 0.
  assign wait_line = need_line && !any_free && discards_held != 10'd0 && (fifo_room || wait_stop)
                   && clean_state == CLEAN_RUN;
  assign fifo_replay = wait_line;

  // Set the stop in each cycle of a wait, clear it in any other once the FIFO has drained
  always_ff @(posedge clock) begin
    if (reset) begin
      wait_stop <= 1'b0;
    end else if (wait_line) begin
      wait_stop <= 1'b1;
    end else if (fifo_drained) begin
      wait_stop <= 1'b0;
    end
  end

  assign start_drop = start && !wait_line && (!any_free || double_blocked);
  assign discard = append && !any_free && !wait_line;
  assign line_ok = need_line && any_free && !(start && double_blocked);

  // Choose the bank of the new line
  assign preferred = start ? more_free_bank : !ctx_previous[8];

  // Choose the link RAM of the new line.
  // A packet's lines, its last line too, use the RAM opposite its channel's last enqueued line. Its own entry post
  // and the descriptor post of its enqueue then go to different RAMs, and each channel's descriptor posts and
  // dequeue reads alternate between the RAMs packet by packet, whatever the order in which channels close.
  assign packet_ram = (start && is_open) ? !ctx_previous[0] : !tail_ram_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reader_busy[b] = next_read_valid && next_read_bank == 1'(b);
      bank_any[b] = next_free_valid[b][0] || next_free_valid[b][1];
      bank_ok[b] = bank_any[b] && !reader_busy[b];
    end
  end

  // Work out the bank and RAM for every preference from registers, so that the context bits only select.
  // The RAM comes before the bank, and the reader's bank is taken only when no other bank has a line.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 2; w++) begin
        if (!reader_busy[p] && next_free_valid[p][w]) begin
          choice_bank[p][w] = 1'(p);
          choice_ram[p][w] = 1'(w);
        end else if (!reader_busy[1-p] && next_free_valid[1-p][w]) begin
          choice_bank[p][w] = 1'(1-p);
          choice_ram[p][w] = 1'(w);
        end else if (bank_ok[p]) begin
          choice_bank[p][w] = 1'(p);
          choice_ram[p][w] = 1'(1-w);
        end else if (bank_ok[1-p]) begin
          choice_bank[p][w] = 1'(1-p);
          choice_ram[p][w] = 1'(1-w);
        end else if (bank_any[p]) begin
          choice_bank[p][w] = 1'(p);
          choice_ram[p][w] = next_free_valid[p][w] ? 1'(w) : 1'(1-w);
        end else begin
          choice_bank[p][w] = 1'(1-p);
          choice_ram[p][w] = next_free_valid[1-p][w] ? 1'(w) : 1'(1-w);
        end
      end
    end
  end

  assign bank = choice_bank[preferred][packet_ram];
  assign ram = choice_ram[preferred][packet_ram];

  // Only the reader's bank has a free line, so the write takes it and the read waits
  assign read_hold = line_ok && !bank_ok[0] && !bank_ok[1];

  assign new_line = {bank, next_free_index[bank][ram], ram};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 2; r++) begin
        consume[b][r] = line_ok && bank == 1'(b) && ram == 1'(r);
      end
    end
  end

  // Work out the closures
  assign position = append ? ctx_count : 8'd0;
  assign count_new = position + 8'd1;
  assign truncate = line_ok && append && !s1_eop && ctx_count == 8'(MAX_PACKET_LINES - 1);
  assign close_new = line_ok && (s1_eop || truncate);
  assign last_bytes = (s1_eop && s1_bytes != 6'd0) ? {1'b0, s1_bytes} : 7'd64;
  assign new_length = {position, 6'd0} + LEN_BITS'(last_bytes);
  assign bad_new = (append && ctx_bad) || s1_err || truncate;
  assign new_first = start ? new_line : ctx_first;

  assign old_enqueue = close_old || discard || sweep_close;
  assign old_bad = close_old;
  assign old_length = {ctx_count, 6'd0};
  assign new_tail_last = old_enqueue ? ctx_previous : ctx_tail;

  assign old_entry = {s1_chan, ctx_first, old_length, ctx_previous, ctx_tail, ctx_count};
  assign new_entry = {s1_chan, new_first, new_length, new_line, new_tail_last, count_new};

  // Post the entry of the line two places back.
  // Entries with a single next line are left out, because the walk takes a packet's last line from its descriptor.
  // A line that had to leave its packet's RAM gets its next line posted one burst early instead, so that the
  // closing burst posts nothing beside the descriptor in that RAM. A later pair overwrites the early entry.
  assign pending_off = ctx_pending[0] == tail_ram_q;
  assign post_pair = line_ok && append && !position[0] && !(close_new && pending_off);
  assign post_single = line_ok && append && position[0] && !close_new && pending_off;

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_post_valid <= 1'b0;
      entry_post_line <= '0;
      entry_post_data <= '0;
    end else begin
      entry_post_valid <= post_pair || post_single;
      entry_post_line <= ctx_pending;
      entry_post_data <= post_single ? {2'b10, 12'd0, new_line, 9'd0} : {2'b11, 12'd0, ctx_previous, new_line};
    end
  end

  // Build the new context
  always_comb begin
    ctx_next = '0;
    ctx_next[CTX_FIRST +: LINE_BITS] = new_first;
    ctx_next[CTX_PREVIOUS +: LINE_BITS] = new_line;
    ctx_next[CTX_PENDING +: LINE_BITS] = (start || !position[0]) ? new_line : ctx_pending;
    ctx_next[CTX_COUNT +: 8] = count_new;
    ctx_next[CTX_BAD] = bad_new;
    ctx_next[CTX_TAIL +: LINE_BITS] = close_new ? new_line : new_tail_last;
    ctx_next[63:CTX_USED] = '0;
  end

  assign ctx_write = line_ok || old_enqueue;

  always_ff @(posedge clock) begin
    if (reset) begin
      ctx_write_valid <= 1'b0;
      ctx_write_chan <= '0;
      ctx_write_word <= '0;
      ctx_written_valid <= 1'b0;
      ctx_written_word <= '0;
    end else begin
      ctx_write_valid <= ctx_write;
      ctx_write_chan <= s1_chan;
      ctx_write_word <= ctx_next;
      ctx_written_valid <= ctx_write_valid;
      ctx_written_word <= ctx_write_word;
    end
  end

  // Update the open flags, forwarding to the burst behind
  assign open_next = line_ok && !close_new;

  always_ff @(posedge clock) begin
    if (reset) begin
      open_flags <= '0;
    end else if (s1_valid && !wait_line) begin
      open_flags[s1_chan] <= open_next;
    end
  end

  assign open_channels = open_flags;

  // Track the link RAM of each channel's last enqueued line.
  // The flags reset to the parity of the channel number, so that channels that differ in one bit start in
  // opposite RAMs and channels that start in step split evenly, in channel order and at power-of-two strides.
  assign tail_ram_next = close_new ? new_line[0] : old_enqueue ? ctx_previous[0] : tail_ram_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        tail_ram[c] <= ^c[CHAN_BITS-1:0];
      end
    end else if (s1_valid && !wait_line) begin
      tail_ram[s1_chan] <= tail_ram_next;
    end
  end

  // Open the data clock for the edge that ends stage 1, and for every reset edge
  always_ff @(posedge clock) begin
    if (reset) begin
      write_open <= 1'b1;
    end else begin
      write_open <= op_valid;
    end
  end

  // Write the burst into the line buffer. The data comes straight from the FIFO macros, which
  // are read in stage 0 and hold the word for stage 1 only.
  iarb_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_open),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Clear the register when the gate opens without a word. That happens only on the first edge
  // after a reset, where the register already holds 0.
  always_ff @(posedge write_clock) begin
    if (reset || !s1_valid) begin
      write_data <= '0;
    end else begin
      write_data <= fifo_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_line <= '0;
    end else begin
      write_valid <= line_ok;
      write_line <= new_line;
    end
  end

  // Allocate from the two banks, each split by link RAM
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < 2; r++) begin : g_ram
      iarb_free_list #(
        .GROUPS (8)
      ) u_free_list (
        .clock       (clock),
        .reset       (reset),
        .test_enable (test_enable),
        .consume     (consume[b][r]),
        .free_valid  (free_valid && free_line[8] == 1'(b) && free_line[0] == 1'(r)),
        .free_index  (free_line[7:1]),
        .next_valid  (next_free_valid[b][r]),
        .next_index  (next_free_index[b][r]),
        .count       (list_free[b][r])
      );
    end

    assign bank_free[b] = 9'(list_free[b][0]) + 9'(list_free[b][1]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      more_free_bank <= 1'b0;
      free_lines <= 10'd512;
    end else begin
      more_free_bank <= bank_free[1] > bank_free[0];
      free_lines <= {1'b0, bank_free[0]} + {1'b0, bank_free[1]};
    end
  end

  // Count the discarded packets whose lines are not all freed
  always_ff @(posedge clock) begin
    if (reset) begin
      discards_held <= '0;
    end else begin
      discards_held <= discards_held + 10'(discard || sweep_close) - 10'(free_discard_end);
    end
  end

  // Queue the closed packets for the scheduler
  iarb_enqueue_queue #(
    .BITS  (ENTRY_BITS),
    .DEPTH (4)
  ) u_enqueue_queue (
    .clock        (clock),
    .reset        (reset),
    .first_valid  (old_enqueue || close_new),
    .first_entry  (old_enqueue ? old_entry : new_entry),
    .second_valid (old_enqueue && close_new),
    .second_entry (new_entry),
    .head_valid   (queue_valid),
    .head_entry   (queue_head),
    .used         (queue_used)
  );

  assign enqueue_valid = queue_valid;
  assign enqueue_chan = queue_head[49 +: CHAN_BITS];
  assign enqueue_desc = queue_head[17 +: DESC_BITS];
  assign enqueue_tail_last = queue_head[8 +: LINE_BITS];
  assign enqueue_lines = queue_head[0 +: 8];

  // Mark the status of closed packets by their last line.
  // The marks are registered first and set one cycle later, so that the 512-way decode starts from
  // registers and not from the context macro (run place-07). The grant that reads a mark comes
  // several cycles after the enqueue, and a marked line cannot be freed before its grant.
  always_ff @(posedge clock) begin
    if (reset) begin
      mark_old_valid <= 1'b0;
      mark_old_line <= '0;
      mark_old_bad <= 1'b0;
      mark_new_valid <= 1'b0;
      mark_new_line <= '0;
      mark_new_bad <= 1'b0;
    end else begin
      mark_old_valid <= old_enqueue;
      mark_old_line <= ctx_previous;
      mark_old_bad <= old_bad;
      mark_new_valid <= close_new;
      mark_new_line <= new_line;
      mark_new_bad <= bad_new;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      line_bad <= '0;
      line_discard <= '0;
    end else begin
      if (free_valid) begin
        line_bad[free_line] <= 1'b0;
        line_discard[free_line] <= 1'b0;
      end
      if (mark_old_valid) begin
        line_bad[mark_old_line] <= mark_old_bad;
        line_discard[mark_old_line] <= !mark_old_bad;
      end
      if (mark_new_valid) begin
        line_bad[mark_new_line] <= mark_new_bad;
      end
    end
  end

  // Count drops, errors, truncations and discards a cycle later
  always_ff @(posedge clock) begin
    if (reset) begin
      drop_event <= 1'b0;
      error_events <= '0;
      truncate_event <= 1'b0;
      discard_event <= 1'b0;
      drop_count <= '0;
      error_count <= '0;
      truncate_count <= '0;
      discard_count <= '0;
    end else begin
      drop_event <= drop_idle || start_drop;
      error_events <= 2'(close_old) + 2'(close_new && bad_new);
      truncate_event <= truncate;
      discard_event <= discard || sweep_close;
      drop_count <= drop_count + 32'(drop_event);
      error_count <= error_count + 32'(error_events);
      truncate_count <= truncate_count + 32'(truncate_event);
      discard_count <= discard_count + 32'(discard_event);
    end
  end

  // Answer register reads
  always_ff @(posedge clock) begin
    if (reset) begin
      cfg_read_data <= '0;
    end else if (!cfg_read) begin
      cfg_read_data <= '0;
    end else begin
      case (cfg_address)
        REG_FREE_LINES: cfg_read_data <= {22'd0, free_lines};
        REG_DROP_COUNT: cfg_read_data <= drop_count;
        REG_ERROR_COUNT: cfg_read_data <= error_count;
        REG_TRUNCATE_COUNT: cfg_read_data <= truncate_count;
        REG_DISCARD_COUNT: cfg_read_data <= discard_count;
        default: cfg_read_data <= '0;
      endcase
    end
  end

  // Close open packets after an rx reset
  always_ff @(posedge clock) begin
    if (reset) begin
      clean_state <= CLEAN_DONE;
      sweep_channel <= '0;
      core_clean <= 1'b0;
    end else begin
      case (clean_state)
        CLEAN_RUN: begin
          if (rx_reset_in_core) begin
            clean_state <= CLEAN_WAIT;
            core_clean <= 1'b0;
          end
        end
        CLEAN_WAIT: begin
          if (fifo_empty && !fifo_valid && !s1_valid) begin
            clean_state <= CLEAN_SWEEP;
            sweep_channel <= '0;
          end
        end
        CLEAN_SWEEP: begin
          if (sweep_inject) begin
            sweep_channel <= sweep_channel + 8'd1;
            if (sweep_channel == 8'd255) begin
              clean_state <= CLEAN_DONE;
            end
          end
        end
        default: begin
          if (!rx_reset_in_core && !s1_valid) begin
            clean_state <= CLEAN_RUN;
            core_clean <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
