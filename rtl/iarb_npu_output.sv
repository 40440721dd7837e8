// NPU output register and skid

module iarb_npu_output
  import iarb_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 read_fire,
  input  logic                 read_command,
  input  logic                 arrive_valid,
  input  logic [DATA_BITS-1:0] arrive_data,
  input  logic [CHAN_BITS-1:0] arrive_chan,
  input  logic [LEN_BITS-1:0]  arrive_length,
  input  logic                 arrive_first,
  input  logic                 arrive_last,
  input  logic                 arrive_bad,
  input  logic                 arrive_command,
  output logic                 room,
  output logic                 command_room,
  output logic                 full,
  output logic                 command_pending,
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

  localparam int META_BITS = CHAN_BITS + LEN_BITS + 3;
  localparam int SKID = 3;
  localparam int PLACES = SKID + 1;

  // Output register
  logic                 out_valid;
  logic [DATA_BITS-1:0] out_data;

  // Skid ring, written in arrival order and read from its head
  logic [DATA_BITS-1:0] skid_data [SKID];
  logic [META_BITS-1:0] skid_meta [SKID];
  logic [1:0]           skid_count;
  logic [1:0]           skid_head;
  logic [1:0]           skid_tail;
  logic                 head_await;
  logic                 head_handed;

  logic [META_BITS-1:0] arrive_meta;
  logic [META_BITS-1:0] head_meta;
  logic [DATA_BITS-1:0] head_data;
  logic                 skid_empty;
  logic                 space;
  logic                 take_skid;
  logic                 take_arrive;
  logic                 store_arrive;
  logic                 load_out;
  logic [META_BITS-1:0] out_meta;
  logic                 reply_taken;
  logic [1:0]           head_after;
  logic [1:0]           tail_after;
  logic                 out_valid_next;
  logic [1:0]           skid_count_next;
  logic [1:0]           skid_head_next;
  logic [1:0]           skid_tail_next;
  logic                 head_await_next;
  logic [2:0]           held_next;

  logic            out_gate;
  logic [SKID-1:0] skid_gate;
  logic            out_clock;
  logic [SKID-1:0] skid_clock;

  assign arrive_meta = {arrive_chan, arrive_length, arrive_first, arrive_last, arrive_bad};
  assign head_meta = skid_meta[skid_head];
  assign head_data = skid_data[skid_head];
  assign skid_empty = skid_count == 2'd0;

  // Load the output register when it is empty or its word leaves
  assign space = !out_valid || npu_ready;
  assign take_skid = space && !skid_empty && !head_await;
  assign take_arrive = space && skid_empty && arrive_valid && !arrive_command;
  assign store_arrive = arrive_valid && !take_arrive;

  // Step the ring pointers
  assign head_after = (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1;
  assign tail_after = (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1;

  assign reply_taken = head_await && cfg_reply_valid;

  assign out_valid_next = take_skid || take_arrive || (out_valid && !npu_ready);

  // Return both pointers to entry 0 whenever the ring empties, so that a configuration line, which is read only
  // into an empty ring, always waits in entry 0
  assign skid_count_next = skid_count + 2'(store_arrive) - 2'(take_skid);
  assign skid_head_next = (skid_count_next == 2'd0) ? 2'd0 : take_skid ? head_after : skid_head;
  assign skid_tail_next = (skid_count_next == 2'd0) ? 2'd0 : store_arrive ? tail_after : skid_tail;
  assign head_await_next = skid_empty ? store_arrive && arrive_command : head_await && !reply_taken;
  assign held_next = 3'(out_valid_next) + 3'(skid_count_next);

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
      head_await <= 1'b0;
      head_handed <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_count <= skid_count_next;
      skid_head <= skid_head_next;
      skid_tail <= skid_tail_next;
      head_await <= head_await_next;
      if (!head_await_next) begin
        head_handed <= 1'b0;
      end else if (cfg_line_valid && cfg_line_ready) begin
        head_handed <= 1'b1;
      end
    end
  end

  // Register the room for the next read from the next occupancy.
  // A read made now lands behind the words counted here, so it is added in.
  always_ff @(posedge clock) begin
    if (reset) begin
      room <= 1'b0;
      command_room <= 1'b0;
      full <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      room <= held_next + 3'(read_fire) <= 3'(PLACES - 1) && !head_await_next && !(read_fire && read_command);
      command_room <= skid_count_next == 2'd0 && !read_fire;
      full <= held_next == 3'(PLACES);
      command_pending <= head_await_next;
    end
  end

  // Move the word fields, selecting from registers so that npu_ready only enables the load
  assign load_out = take_skid || take_arrive;
  assign out_meta = skid_empty ? arrive_meta : head_meta;

  always_ff @(posedge clock) begin
    if (reset) begin
      npu_chan <= '0;
      npu_len <= '0;
      npu_sop <= 1'b0;
      npu_eop <= 1'b0;
      npu_err <= 1'b0;
    end else if (load_out) begin
      npu_chan <= out_meta[17 +: CHAN_BITS];
      npu_len <= out_meta[3 +: LEN_BITS];
      npu_sop <= out_meta[2];
      npu_eop <= out_meta[1];
      npu_err <= out_meta[1] && out_meta[0];
    end
  end

  // Write every arriving word at the tail, which is free whenever a word arrives.
  // The tail moves only when the word stays, so npu_ready reaches no ring entry.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int i = 0; i < SKID; i++) begin
        skid_meta[i] <= '0;
      end
    end else if (arrive_valid) begin
      skid_meta[skid_tail] <= arrive_meta;
    end
  end

  // Decide the data clock enables a cycle ahead
  always_ff @(posedge clock) begin
    if (reset) begin
      out_gate <= 1'b1;
      skid_gate <= '1;
    end else begin
      out_gate <= !skid_empty || arrive_valid || read_fire;
      skid_gate[0] <= read_fire || head_await_next;
      for (int i = 1; i < SKID; i++) begin
        skid_gate[i] <= read_fire && (skid_tail == 2'(i) || tail_after == 2'(i));
      end
    end
  end

  iarb_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (out_gate),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    iarb_clock_gate u_skid_gate (
      .clock       (clock),
      .enable      (skid_gate[i]),
      .test_enable (test_enable),
      .gated_clock (skid_clock[i])
    );

    logic [DATA_BITS-1:0] entry_data;

    always_ff @(posedge skid_clock[i]) begin
      if (reset) begin
        entry_data <= '0;
      end else if (arrive_valid && skid_tail == 2'(i)) begin
        entry_data <= arrive_data;
      end else if (i == 0 && cfg_result_valid) begin
        // Write each slot at a constant offset. Yosys turns a variable offset into a part-select
        // that starts below bit 0, and Verilator reads that as zero.
        for (int k = 0; k < DATA_BITS / 64; k++) begin
          if (cfg_result_index == 3'(k)) begin
            entry_data[64*k +: 32] <= cfg_result_data;
          end
        end
      end
    end

    assign skid_data[i] = entry_data;
  end

  // Move the word data
  always_ff @(posedge out_clock) begin
    if (reset) begin
      out_data <= '0;
    end else if (load_out) begin
      out_data <= skid_empty ? arrive_data : head_data;
    end
  end

  // Hand a configuration line over and take its reply
  assign cfg_line_valid = head_await && !head_handed;
  assign cfg_line_data = skid_data[0];
  assign cfg_line_bad = skid_meta[0][0];
  assign cfg_line_bytes = (skid_meta[0][1] && skid_meta[0][3 +: 6] != 6'd0) ? {1'b0, skid_meta[0][3 +: 6]} : 7'd64;

  assign npu_valid = out_valid;
  assign npu_data = out_data;

  // Check that every word in flight finds a place
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(arrive_valid && skid_count == 2'(SKID)));
      assert (!(arrive_valid && arrive_command && !skid_empty));
      assert (!head_await || (skid_count == 2'd1 && skid_head == 2'd0));
    end
  end

endmodule
