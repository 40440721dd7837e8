// Issue engine

module iarb_issue
  import iarb_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 desc_valid,
  input  logic [CHAN_BITS-1:0] desc_chan,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic                 desc_pop,
  output logic                 walk_read_valid,
  output logic [LINE_BITS-1:0] walk_read_line,
  input  logic                 walk_read_accept,
  input  logic [31:0]          walk_read_data,
  input  logic                 write_valid,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [DATA_BITS-1:0] write_data,
  output logic                 next_read_valid,
  output logic                 next_read_bank,
  input  logic                 read_hold,
  input  logic [LINES-1:0]     line_bad,
  input  logic [LINES-1:0]     line_discard,
  output logic                 free_valid,
  output logic [LINE_BITS-1:0] free_line,
  output logic [CHAN_BITS-1:0] free_chan,
  output logic                 free_discard_end,
  output logic                 cfg_line_valid,
  input  logic                 cfg_line_ready,
  output logic [DATA_BITS-1:0] cfg_line_data,
  output logic [6:0]           cfg_line_bytes,
  output logic                 cfg_line_bad,
  input  logic                 cfg_reply_valid,
  input  logic                 cfg_result_valid,
  input  logic [2:0]           cfg_result_index,
  input  logic [31:0]          cfg_result_data,
  output logic                 npu_valid,
  input  logic                 npu_ready,
  output logic [DATA_BITS-1:0] npu_data,
  output logic [CHAN_BITS-1:0] npu_chan,
  output logic [LEN_BITS-1:0]  npu_len,
  output logic                 npu_sop,
  output logic                 npu_eop,
  output logic                 npu_err
);

  localparam int SLOTS = 4;

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic                 first;
    logic                 last;
    logic [CHAN_BITS-1:0] chan;
    logic [LEN_BITS-1:0]  length;
    logic                 bad;
    logic                 discard;
    logic                 command;
  } line_info_t;

  // Descriptor queue entry: channel, descriptor, lines, bad, discard
  localparam int DESC_ENTRY_BITS = CHAN_BITS + DESC_BITS + 10;

  logic [LEN_BITS-1:0]        granted_length;
  logic [LINE_BITS-1:0]       granted_last;
  logic [7:0]                 granted_lines;
  logic [DESC_ENTRY_BITS-1:0] granted_entry;

  // Head of the descriptor queue
  logic                       head_valid;
  logic [DESC_ENTRY_BITS-1:0] head_entry;
  logic [CHAN_BITS-1:0]       head_chan;
  logic [LINE_BITS-1:0]       head_first;
  logic [LEN_BITS-1:0]        head_length;
  logic [LINE_BITS-1:0]       head_last;
  logic [7:0]                 head_lines;
  line_info_t                 head_info;

  // Packet being walked
  logic                 walk_valid;
  logic [7:0]           walk_remaining;
  logic [LINE_BITS-1:0] walk_tail;
  line_info_t           walk_info;
  line_info_t           walk_start_info;
  logic                 link_wait;

  // Lines found and not yet read
  line_info_t           slots [SLOTS];
  line_info_t           slot_head;
  logic [2:0]           slot_count;
  logic [2:0]           kept;
  line_info_t           push_first;
  line_info_t           push_second;
  logic [1:0]           push_count;

  // Walk steps
  logic start;
  logic start_request;
  logic request;
  logic push_last;

  // Read register and data stage
  logic       read_valid;
  line_info_t read_info;
  logic       hold;
  logic       walk_owes;
  logic       fire_read;
  logic       fire_discard;
  logic       fire;
  logic       advance;
  logic       pop;
  logic       upcoming_valid;
  logic       upcoming_discard;
  logic       upcoming_command;
  logic       upcoming_bank;
  logic       published;

  // Data stage, one cycle after the read
  logic                 data_valid;
  logic                 data_bank;
  logic [CHAN_BITS-1:0] data_chan;
  logic [LEN_BITS-1:0]  data_length;
  logic                 data_first;
  logic                 data_last;
  logic                 data_bad;
  logic                 data_command;

  // Output space
  logic       output_room;
  logic       command_room;
  logic       output_full;
  logic       command_pending;

  // Line buffer
  logic [255:0]         ram_data [4];
  logic [1:0]           bank_read;
  logic [1:0]           bank_write;
  logic [DATA_BITS-1:0] arrive_data;

  // Take granted descriptors with their line count and status
  assign granted_length = desc_data[DESC_LEN +: LEN_BITS];
  assign granted_last = desc_data[DESC_LAST +: LINE_BITS];
  assign granted_lines = granted_length[13:6] + 8'(granted_length[5:0] != 6'd0);
  assign granted_entry = {desc_chan, desc_data, granted_lines, line_bad[granted_last], line_discard[granted_last]};

  iarb_desc_queue #(
    .BITS  (DESC_ENTRY_BITS),
    .DEPTH (8)
  ) u_desc_queue (
    .clock      (clock),
    .reset      (reset),
    .push_valid (desc_valid),
    .push_entry (granted_entry),
    .pop        (start),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  assign desc_pop = start;

  assign head_chan = head_entry[DESC_ENTRY_BITS-1 -: CHAN_BITS];
  assign head_first = head_entry[10 + DESC_FIRST +: LINE_BITS];
  assign head_length = head_entry[10 + DESC_LEN +: LEN_BITS];
  assign head_last = head_entry[10 + DESC_LAST +: LINE_BITS];
  assign head_lines = head_entry[2 +: 8];

  always_comb begin
    head_info.line = head_first;
    head_info.first = 1'b1;
    head_info.last = head_lines == 8'd1;
    head_info.chan = head_chan;
    head_info.length = head_length;
    head_info.bad = head_entry[1];
    head_info.discard = head_entry[0];
    head_info.command = head_chan == 8'(CONFIG_CHANNEL);
  end

  // Keep the packet's last line and fields for the lines found later
  always_comb begin
    walk_start_info = head_info;
    walk_start_info.line = head_last;
    walk_start_info.first = 1'b0;
    walk_start_info.last = 1'b0;
  end

  // Keep the walk's tail line until its entry read has been accepted.
  // Freeing it earlier retires the entry's queued write, and the line can be given to another packet.
  assign walk_owes = walk_valid && !link_wait && walk_remaining >= 8'd2 && read_info.line == walk_tail;

  // Read only when every word in flight has a place to land
  assign fire_read = read_valid && !read_info.discard && published && !hold && !walk_owes
                   && (read_info.command ? command_room : output_room);
  assign fire_discard = read_valid && read_info.discard && !walk_owes;
  assign fire = fire_read || fire_discard;
  assign advance = !read_valid || fire;
  assign pop = advance && slot_count != 3'd0;
  assign kept = slot_count - 3'(pop);

  // Publish the bank of the next cycle's read
  assign upcoming_valid = advance ? slot_count != 3'd0 : read_valid;
  assign slot_head = slots[0];
  assign upcoming_discard = advance ? slot_head.discard : read_info.discard;
  assign upcoming_command = advance ? slot_head.command : read_info.command;
  assign upcoming_bank = advance ? slot_head.line[8] : read_info.line[8];

  // Leave the bank to the writer while the output is full.
  // Otherwise a long stall would push every write and link post into the other bank.
  assign next_read_valid = upcoming_valid && !upcoming_discard && !(upcoming_command ? command_pending : output_full);
  assign next_read_bank = upcoming_bank;

  // Choose the walk step, counting room without this cycle's read so that the step depends on registers only
  assign start = !walk_valid && !link_wait && head_valid && (head_lines == 8'd2 ? slot_count <= 3'd2 : slot_count <= 3'd3);
  assign start_request = start && head_lines >= 8'd3 && slot_count <= 3'd1;
  assign push_last = walk_valid && !link_wait && walk_remaining == 8'd1 && slot_count <= 3'd3;
  assign request = walk_valid && !link_wait && walk_remaining >= 8'd2 && slot_count <= 3'd2;

  assign walk_read_valid = start_request || request;
  assign walk_read_line = walk_valid ? walk_tail : head_first;

  // Collect the lines that this step finds
  always_comb begin
    push_first = head_info;
    push_second = head_info;
    push_count = '0;
    if (start) begin
      push_count = (head_lines == 8'd2) ? 2'd2 : 2'd1;
      push_second.line = head_last;
      push_second.first = 1'b0;
      push_second.last = 1'b1;
    end else if (link_wait) begin
      // Take the last line from the descriptor, since the entry before it may hold only one line
      push_count = 2'd2;
      push_first = walk_info;
      push_first.line = walk_read_data[17:9];
      push_second = walk_info;
      push_second.line = (walk_remaining == 8'd2) ? walk_info.line : walk_read_data[8:0];
      push_second.last = walk_remaining == 8'd2;
    end else if (push_last) begin
      push_count = 2'd1;
      push_first = walk_info;
      push_first.last = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slots[i] <= '0;
      end
    end else begin
      slot_count <= kept + 3'(push_count);
      for (int i = 0; i < SLOTS; i++) begin
        if (3'(i) < kept) begin
          if (pop && i + 1 < SLOTS) begin
            slots[i] <= slots[i+1];
          end
        end else if (3'(i) == kept) begin
          slots[i] <= push_first;
        end else if (3'(i) == kept + 3'd1) begin
          slots[i] <= push_second;
        end
      end
    end
  end

  // Follow the chain of the packet being walked
  always_ff @(posedge clock) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_remaining <= '0;
      walk_tail <= '0;
      walk_info <= '0;
      link_wait <= 1'b0;
    end else begin
      link_wait <= walk_read_valid && walk_read_accept;
      if (start) begin
        walk_valid <= head_lines >= 8'd3;
        walk_remaining <= head_lines - 8'd1;
        walk_tail <= head_first;
        walk_info <= walk_start_info;
      end else if (link_wait) begin
        walk_remaining <= walk_remaining - 8'd2;
        walk_tail <= walk_read_data[8:0];
        if (walk_remaining == 8'd2) begin
          walk_valid <= 1'b0;
        end
      end else if (push_last) begin
        walk_remaining <= walk_remaining - 8'd1;
        walk_valid <= 1'b0;
      end
    end
  end

  // Advance the read register
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_info <= '0;
      hold <= 1'b0;
      published <= 1'b0;
      data_valid <= 1'b0;
      data_bank <= 1'b0;
      data_chan <= '0;
      data_length <= '0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_bad <= 1'b0;
      data_command <= 1'b0;
      free_valid <= 1'b0;
      free_line <= '0;
      free_chan <= '0;
      free_discard_end <= 1'b0;
    end else begin
      if (advance) begin
        read_valid <= slot_count != 3'd0;
        read_info <= slot_head;
      end
      hold <= read_hold;
      published <= next_read_valid;
      data_valid <= fire_read;
      data_bank <= read_info.line[8];
      data_chan <= read_info.chan;
      data_length <= read_info.length;
      data_first <= read_info.first;
      data_last <= read_info.last;
      data_bad <= read_info.bad;
      data_command <= read_info.command;
      free_valid <= fire;
      free_line <= read_info.line;
      free_chan <= read_info.chan;
      free_discard_end <= fire_discard && read_info.last;
    end
  end

  // Give each bank to the reader first and to the writer otherwise
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = fire_read && read_info.line[8] == 1'(b);
      bank_write[b] = write_valid && write_line[8] == 1'(b);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_line_buffer
    iarb_sram_sp #(
      .WORDS (256),
      .BITS  (256)
    ) u_ram (
      .clock      (clock),
      .enable     (bank_read[m/2] || bank_write[m/2]),
      .write      (!bank_read[m/2] && bank_write[m/2]),
      .address    (bank_read[m/2] ? read_info.line[7:0] : write_line[7:0]),
      .write_data (write_data[256*(m%2) +: 256]),
      .read_data  (ram_data[m])
    );
  end

  assign arrive_data = data_bank ? {ram_data[3], ram_data[2]} : {ram_data[1], ram_data[0]};

  // Send words to the NPU or to the configuration unit
  iarb_npu_output u_output (
    .clock            (clock),
    .reset            (reset),
    .test_enable      (test_enable),
    .read_fire        (fire_read),
    .read_command     (read_info.command),
    .arrive_valid     (data_valid),
    .arrive_data      (arrive_data),
    .arrive_chan      (data_chan),
    .arrive_length    (data_length),
    .arrive_first     (data_first),
    .arrive_last      (data_last),
    .arrive_bad       (data_bad),
    .arrive_command   (data_command),
    .room             (output_room),
    .command_room     (command_room),
    .full             (output_full),
    .command_pending  (command_pending),
    .cfg_line_valid   (cfg_line_valid),
    .cfg_line_ready   (cfg_line_ready),
    .cfg_line_data    (cfg_line_data),
    .cfg_line_bytes   (cfg_line_bytes),
    .cfg_line_bad     (cfg_line_bad),
    .cfg_reply_valid  (cfg_reply_valid),
    .cfg_result_valid (cfg_result_valid),
    .cfg_result_index (cfg_result_index),
    .cfg_result_data  (cfg_result_data),
    .npu_valid        (npu_valid),
    .npu_ready        (npu_ready),
    .npu_data         (npu_data),
    .npu_chan         (npu_chan),
    .npu_len          (npu_len),
    .npu_sop          (npu_sop),
    .npu_eop          (npu_eop),
    .npu_err          (npu_err)
  );

  // Check the bank ports and the chain entries
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(bank_read[0] && bank_write[0]));
      assert (!(bank_read[1] && bank_write[1]));
      assert (!link_wait || (walk_read_data[31] && walk_read_data[29:18] == 12'd0));
      assert (!link_wait || walk_read_data[30] || walk_remaining == 8'd2);
      assert (!start || !head_info.discard || !head_info.bad);
    end
  end

endmodule
