// Condamine-IARB top

module iarb
  import iarb_pkg::*;
#(
  parameter int TAG_BITS = 14
) (
  input  logic         clk_core,
  input  logic         rx_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_chan,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_bytes,
  input  logic         rx_err,

  output logic [15:0]  xoff_word,
  output logic [3:0]   xoff_slot,

  output logic         npu_valid,
  input  logic         npu_ready,
  output logic [511:0] npu_data,
  output logic [7:0]   npu_chan,
  output logic [13:0]  npu_len,
  output logic         npu_sop,
  output logic         npu_eop,
  output logic         npu_err
);

  logic core_clock;
  logic rx_clock;
  logic core_reset;
  logic rx_reset;
  logic core_reset_in_rx;
  logic rx_reset_in_core;

  // rx side
  logic                 accepting;
  logic                 fifo_write_valid;
  logic [FIFO_BITS-1:0] fifo_write_word;

  // FIFO read side
  logic                 fifo_read_valid;
  logic [63:0]          fifo_read_sideband;
  logic [DATA_BITS-1:0] fifo_read_data;
  logic                 fifo_empty;
  logic                 fifo_room;
  logic                 fifo_drained;
  logic                 wait_stop;
  logic                 fifo_replay;
  logic                 core_clean;

  // line buffer
  logic                 buffer_write_valid;
  logic [LINE_BITS-1:0] buffer_write_line;
  logic [DATA_BITS-1:0] buffer_write_data;
  logic                 next_read_valid;
  logic                 next_read_bank;
  logic                 read_hold;

  // link RAM ports
  logic                 walk_read_valid;
  logic [LINE_BITS-1:0] walk_read_line;
  logic                 walk_read_accept;
  logic [31:0]          walk_read_data;
  logic                 dequeue_read_valid;
  logic [LINE_BITS-1:0] dequeue_read_line;
  logic                 dequeue_read_accept;
  logic [31:0]          dequeue_read_data;
  logic                 entry_post_valid;
  logic [LINE_BITS-1:0] entry_post_line;
  logic [31:0]          entry_post_data;
  logic                 descriptor_post_valid;
  logic [LINE_BITS-1:0] descriptor_post_line;
  logic [31:0]          descriptor_post_data;

  // enqueue
  logic                 enqueue_valid;
  logic [CHAN_BITS-1:0] enqueue_chan;
  logic [DESC_BITS-1:0] enqueue_desc;
  logic [LINE_BITS-1:0] enqueue_tail_last;
  logic [7:0]           enqueue_lines;

  // grant to issue
  logic                 desc_valid;
  logic [CHAN_BITS-1:0] desc_chan;
  logic [DESC_BITS-1:0] desc_data;
  logic                 desc_pop;

  // line free
  logic                 free_valid;
  logic [LINE_BITS-1:0] free_line;
  logic [CHAN_BITS-1:0] free_chan;
  logic                 free_discard_end;

  // packet status
  logic [LINES-1:0]     line_bad;
  logic [LINES-1:0]     line_discard;
  logic [CHANNELS-1:0]  open_channels;
  logic [9:0]           free_lines;

  // configuration
  logic                 cfg_line_valid;
  logic                 cfg_line_ready;
  logic [DATA_BITS-1:0] cfg_line_data;
  logic [6:0]           cfg_line_bytes;
  logic                 cfg_line_bad;
  logic                 cfg_reply_valid;
  logic                 cfg_result_valid;
  logic [2:0]           cfg_result_index;
  logic [31:0]          cfg_result_data;
  logic [15:0]          cfg_address;
  logic                 cfg_read;
  logic                 cfg_write;
  logic [31:0]          cfg_write_data;
  logic [31:0]          scheduler_read_data;
  logic [31:0]          xoff_read_data;
  logic [31:0]          reassembly_read_data;

  // clocks
  iarb_clock_mux u_core_clock_mux (
    .func_clock (clk_core),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock      (core_clock)
  );

  iarb_clock_mux u_rx_clock_mux (
    .func_clock (rx_clk),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock      (rx_clock)
  );

  // resets, each also into the other domain
  iarb_reset_sync u_core_reset_sync (
    .clock   (core_clock),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  iarb_reset_sync u_rx_reset_sync (
    .clock   (rx_clock),
    .reset_n (rx_rst_n),
    .reset   (rx_reset)
  );

  iarb_reset_sync u_core_reset_to_rx (
    .clock   (rx_clock),
    .reset_n (core_rst_n),
    .reset   (core_reset_in_rx)
  );

  iarb_reset_sync u_rx_reset_to_core (
    .clock   (core_clock),
    .reset_n (rx_rst_n),
    .reset   (rx_reset_in_core)
  );

  // rx ports
  iarb_rx_input u_rx_input (
    .clock       (rx_clock),
    .reset       (rx_reset),
    .test_enable (scan_en),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_chan     (rx_chan),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_bytes    (rx_bytes),
    .rx_err      (rx_err),
    .accepting   (accepting),
    .write_valid (fifo_write_valid),
    .write_word  (fifo_write_word)
  );

  iarb_rx_fifo u_rx_fifo (
    .write_clock      (rx_clock),
    .rx_reset         (rx_reset),
    .core_reset_in_rx (core_reset_in_rx),
    .write_valid      (fifo_write_valid),
    .write_word       (fifo_write_word),
    .accepting        (accepting),
    .read_clock       (core_clock),
    .core_reset       (core_reset),
    .rx_reset_in_core (rx_reset_in_core),
    .read_valid       (fifo_read_valid),
    .read_sideband    (fifo_read_sideband),
    .read_data        (fifo_read_data),
    .empty            (fifo_empty),
    .room             (fifo_room),
    .drained          (fifo_drained),
    .replay           (fifo_replay),
    .core_clean       (core_clean),
    .test_enable      (scan_en)
  );

  // reassembly
  iarb_reassembly u_reassembly (
    .clock                (core_clock),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .fifo_valid           (fifo_read_valid),
    .fifo_sideband        (fifo_read_sideband),
    .fifo_data            (fifo_read_data),
    .rx_reset_in_core     (rx_reset_in_core),
    .fifo_empty           (fifo_empty),
    .fifo_room            (fifo_room),
    .fifo_drained         (fifo_drained),
    .fifo_replay          (fifo_replay),
    .wait_stop            (wait_stop),
    .core_clean           (core_clean),
    .write_valid          (buffer_write_valid),
    .write_line           (buffer_write_line),
    .write_data           (buffer_write_data),
    .next_read_valid      (next_read_valid),
    .next_read_bank       (next_read_bank),
    .read_hold            (read_hold),
    .entry_post_valid     (entry_post_valid),
    .entry_post_line      (entry_post_line),
    .entry_post_data      (entry_post_data),
    .enqueue_valid        (enqueue_valid),
    .enqueue_chan         (enqueue_chan),
    .enqueue_desc         (enqueue_desc),
    .enqueue_tail_last    (enqueue_tail_last),
    .enqueue_lines        (enqueue_lines),
    .free_valid           (free_valid),
    .free_line            (free_line),
    .free_discard_end     (free_discard_end),
    .line_bad             (line_bad),
    .line_discard         (line_discard),
    .open_channels        (open_channels),
    .free_lines           (free_lines),
    .cfg_address          (cfg_address),
    .cfg_read             (cfg_read),
    .cfg_read_data        (reassembly_read_data)
  );

  iarb_link_ram u_link_ram (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .walk_read_valid       (walk_read_valid),
    .walk_read_line        (walk_read_line),
    .walk_read_accept      (walk_read_accept),
    .walk_read_data        (walk_read_data),
    .dequeue_read_valid    (dequeue_read_valid),
    .dequeue_read_line     (dequeue_read_line),
    .dequeue_read_accept   (dequeue_read_accept),
    .dequeue_read_data     (dequeue_read_data),
    .entry_post_valid      (entry_post_valid),
    .entry_post_line       (entry_post_line),
    .entry_post_data       (entry_post_data),
    .descriptor_post_valid (descriptor_post_valid),
    .descriptor_post_line  (descriptor_post_line),
    .descriptor_post_data  (descriptor_post_data),
    .retire_valid          (free_valid),
    .retire_line           (free_line)
  );

  // scheduler
  iarb_scheduler #(
    .TAG_BITS (TAG_BITS)
  ) u_scheduler (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .enqueue_valid         (enqueue_valid),
    .enqueue_chan          (enqueue_chan),
    .enqueue_desc          (enqueue_desc),
    .enqueue_tail_last     (enqueue_tail_last),
    .dequeue_read_valid    (dequeue_read_valid),
    .dequeue_read_line     (dequeue_read_line),
    .dequeue_read_accept   (dequeue_read_accept),
    .dequeue_read_data     (dequeue_read_data),
    .descriptor_post_valid (descriptor_post_valid),
    .descriptor_post_line  (descriptor_post_line),
    .descriptor_post_data  (descriptor_post_data),
    .desc_valid            (desc_valid),
    .desc_chan             (desc_chan),
    .desc_data             (desc_data),
    .desc_pop              (desc_pop),
    .cfg_address           (cfg_address),
    .cfg_read              (cfg_read),
    .cfg_write             (cfg_write),
    .cfg_write_data        (cfg_write_data),
    .cfg_read_data         (scheduler_read_data)
  );

  // issue engine and NPU ports
  iarb_issue u_issue (
    .clock            (core_clock),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .desc_valid       (desc_valid),
    .desc_chan        (desc_chan),
    .desc_data        (desc_data),
    .desc_pop         (desc_pop),
    .walk_read_valid  (walk_read_valid),
    .walk_read_line   (walk_read_line),
    .walk_read_accept (walk_read_accept),
    .walk_read_data   (walk_read_data),
    .write_valid      (buffer_write_valid),
    .write_line       (buffer_write_line),
    .write_data       (buffer_write_data),
    .next_read_valid  (next_read_valid),
    .next_read_bank   (next_read_bank),
    .read_hold        (read_hold),
    .line_bad         (line_bad),
    .line_discard     (line_discard),
    .free_valid       (free_valid),
    .free_line        (free_line),
    .free_chan        (free_chan),
    .free_discard_end (free_discard_end),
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

  // configuration
  iarb_config u_config (
    .clock                (core_clock),
    .reset                (core_reset),
    .line_valid           (cfg_line_valid),
    .line_ready           (cfg_line_ready),
    .line_data            (cfg_line_data),
    .line_bytes           (cfg_line_bytes),
    .line_bad             (cfg_line_bad),
    .reply_valid          (cfg_reply_valid),
    .result_valid         (cfg_result_valid),
    .result_index         (cfg_result_index),
    .result_data          (cfg_result_data),
    .cfg_address          (cfg_address),
    .cfg_read             (cfg_read),
    .cfg_write            (cfg_write),
    .cfg_write_data       (cfg_write_data),
    .scheduler_read_data  (scheduler_read_data),
    .xoff_read_data       (xoff_read_data),
    .reassembly_read_data (reassembly_read_data)
  );

  // XOFF
  iarb_xoff u_xoff (
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .rx_clock       (rx_clock),
    .rx_reset       (rx_reset),
    .test_enable    (scan_en),
    .enqueue_valid  (enqueue_valid),
    .enqueue_chan   (enqueue_chan),
    .enqueue_lines  (enqueue_lines),
    .free_valid     (free_valid),
    .free_chan      (free_chan),
    .open_channels  (open_channels),
    .free_lines     (free_lines),
    .wait_stop      (wait_stop),
    .cfg_address    (cfg_address),
    .cfg_read       (cfg_read),
    .cfg_write      (cfg_write),
    .cfg_write_data (cfg_write_data),
    .cfg_read_data  (xoff_read_data),
    .accepting      (accepting),
    .xoff_word      (xoff_word),
    .xoff_slot      (xoff_slot)
  );

  // scan outputs until stitching
  assign scan_out = '0;

endmodule
