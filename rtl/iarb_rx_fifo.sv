// RX two-clock FIFO

module iarb_rx_fifo
  import iarb_pkg::*;
(
  // rx side
  input  logic                 write_clock,
  input  logic                 rx_reset,
  input  logic                 core_reset_in_rx,
  input  logic                 write_valid,
  input  logic [FIFO_BITS-1:0] write_word,
  output logic                 accepting,

  // core side
  input  logic                 read_clock,
  input  logic                 core_reset,
  input  logic                 rx_reset_in_core,
  output logic                 read_valid,
  output logic [63:0]          read_sideband,
  output logic [DATA_BITS-1:0] read_data,
  output logic                 empty,
  output logic                 room,
  output logic                 drained,
  input  logic                 replay,
  input  logic                 core_clean,

  input  logic                 test_enable
);

  localparam int DEPTH = 64;
  localparam int ADDRESS_BITS = 6;
  localparam int POINTER_BITS = 7;
  localparam int DATA_MACROS = DATA_BITS / 64;

  // rx side state
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_in_rx;
  logic                    cleared;
  logic                    clean_low_seen;
  logic                    rx_reset_before;
  logic                    running_in_rx;
  logic                    clean_in_rx;

  // core side state
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_in_core;
  logic                    running;
  logic                    cleared_in_core;
  logic                    read_enable;
  logic                    read_pending;
  logic [POINTER_BITS-1:0] data_pointer;
  logic [POINTER_BITS-1:0] data_pointer_next;
  logic [POINTER_BITS-1:0] data_gray;
  logic                    taken;
  logic [POINTER_BITS-1:0] kept_pointer;
  logic [POINTER_BITS-1:0] kept_pointer_next;
  logic [2:0]              rx_reset_age;
  logic                    word_stored;
  logic [63:0]             sideband_data;
  logic                    sideband_clock;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // advance the write pointer
  assign write_pointer_next = write_pointer + 1'b1;

  // Clear the write pointer only on a core reset. An rx reset keeps it, so that the core
  // reads every word already written and never sees the pointer jump.
  always_ff @(posedge write_clock) begin
    if (core_reset_in_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // hold cleared until the core runs
  always_ff @(posedge write_clock) begin
    if (core_reset_in_rx) begin
      cleared <= 1'b1;
    end else if (running_in_rx) begin
      cleared <= 1'b0;
    end
  end

  // note the first cycle of an rx reset
  always_ff @(posedge write_clock) begin
    rx_reset_before <= rx_reset;
  end

  // Take core_clean only after it was seen low since an rx reset began, because a 1 still in
  // the synchronizer may come from before the reset. The low phase is caught while the reset
  // is held, so a core that is already clean when the reset ends is not missed.
  always_ff @(posedge write_clock) begin
    if (rx_reset && !rx_reset_before) begin
      clean_low_seen <= 1'b0;
    end else if (!clean_in_rx) begin
      clean_low_seen <= 1'b1;
    end
  end

  // accept bursts once both handshakes are done
  always_ff @(posedge write_clock) begin
    if (rx_reset || core_reset_in_rx) begin
      accepting <= 1'b0;
    end else begin
      accepting <= !cleared && running_in_rx && clean_low_seen && clean_in_rx;
    end
  end

  // synchronize into rx_clk
  iarb_sync u_running_to_rx (
    .clock    (write_clock),
    .data_in  (running),
    .data_out (running_in_rx)
  );

  iarb_sync u_clean_to_rx (
    .clock    (write_clock),
    .data_in  (core_clean),
    .data_out (clean_in_rx)
  );

  iarb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_to_rx (
    .clock    (write_clock),
    .data_in  (data_gray),
    .data_out (read_gray_in_rx)
  );

  // synchronize into clk_core
  iarb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_to_core (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_in_core)
  );

  iarb_sync u_cleared_to_core (
    .clock    (read_clock),
    .data_in  (cleared),
    .data_out (cleared_in_core)
  );

  // start reading once the rx side has cleared
  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      running <= 1'b0;
    end else if (cleared_in_core) begin
      running <= 1'b1;
    end
  end

  // pop one word per cycle
  assign word_stored = read_gray != write_gray_in_core;
  assign read_enable = running && word_stored;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (replay) begin
        read_pointer <= kept_pointer;
        read_gray <= kept_pointer ^ (kept_pointer >> 1);
      end else if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_pending <= read_enable && !replay;
      read_valid <= read_pending && !replay;
    end
  end

  // Read the data macros two cycles after the sideband, in the cycle of read_valid, so that their
  // output goes straight to the reassembly's line-buffer write register.
  assign data_pointer_next = data_pointer + 1'b1;

  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      data_pointer <= '0;
    end else if (replay) begin
      data_pointer <= kept_pointer;
    end else if (read_valid) begin
      data_pointer <= data_pointer_next;
    end
  end

  // Keep each word until the reassembly has taken it in stage 1, because a word that waits for a
  // line is read again. The rx side sees only this pointer, so a slot is reused only once its word
  // is taken.
  assign kept_pointer_next = kept_pointer + 1'b1;

  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      taken <= 1'b0;
      kept_pointer <= '0;
      data_gray <= '0;
    end else begin
      taken <= read_valid && !replay;
      if (taken && !replay) begin
        kept_pointer <= kept_pointer_next;
        data_gray <= kept_pointer_next ^ (kept_pointer_next >> 1);
      end
    end
  end

  // Measure the words held for the wait and its stop
  always_ff @(posedge read_clock) begin
    if (core_reset) begin
      room <= 1'b0;
      drained <= 1'b1;
    end else begin
      room <= gray_to_binary(write_gray_in_core) - kept_pointer < POINTER_BITS'(48);
      drained <= gray_to_binary(write_gray_in_core) - kept_pointer <= POINTER_BITS'(4);
    end
  end

  // data storage
  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_macro
    iarb_regfile_2c #(
      .WORDS (DEPTH),
      .BITS  (64)
    ) u_regfile (
      .write_clock   (write_clock),
      .write_enable  (write_valid),
      .write_address (write_pointer[ADDRESS_BITS-1:0]),
      .write_data    (write_word[64*m +: 64]),
      .write_mask    ('1),
      .read_clock    (read_clock),
      .read_enable   (read_valid),
      .read_address  (data_pointer[ADDRESS_BITS-1:0]),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // sideband storage
  iarb_regfile_2c #(
    .WORDS (DEPTH),
    .BITS  (64)
  ) u_sideband (
    .write_clock   (write_clock),
    .write_enable  (write_valid),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (write_word[FIFO_BITS-1:DATA_BITS]),
    .write_mask    ('1),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (sideband_data)
  );

  // Register the sideband in the cycle after the read, because the macro output is not held.
  iarb_clock_gate u_word_gate (
    .clock       (read_clock),
    .enable      (read_pending | core_reset),
    .test_enable (test_enable),
    .gated_clock (sideband_clock)
  );

  always_ff @(posedge sideband_clock) begin
    if (core_reset) begin
      read_sideband <= '0;
    end else begin
      read_sideband <= sideband_data;
    end
  end

  // Count core cycles since an rx reset was seen. A write at the first rx edge of the reset
  // and the pointer synchronizer need up to five core cycles to show, so empty waits for them.
  always_ff @(posedge read_clock) begin
    if (core_reset || !rx_reset_in_core) begin
      rx_reset_age <= '0;
    end else if (rx_reset_age != 3'd7) begin
      rx_reset_age <= rx_reset_age + 1'b1;
    end
  end

  // report nothing stored or in flight
  assign empty = !word_stored && !read_pending && !read_valid && (!rx_reset_in_core || rx_reset_age == 3'd7);

  // check the pointers
  always @(posedge write_clock) begin
    if (!core_reset_in_rx && write_valid) begin
      no_write_when_full : assert (write_pointer - gray_to_binary(read_gray_in_rx) < POINTER_BITS'(DEPTH));
    end
  end

  always @(posedge read_clock) begin
    if (!core_reset && read_enable) begin
      no_read_when_empty : assert (gray_to_binary(write_gray_in_core) != read_pointer);
      no_read_past_write : assert (gray_to_binary(write_gray_in_core) - read_pointer <= POINTER_BITS'(DEPTH));
    end
  end

endmodule
