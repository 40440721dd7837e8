// Weighted fair scheduler

module iarb_scheduler
  import iarb_pkg::*;
#(
  parameter int TAG_BITS = 16
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 enqueue_valid,
  input  logic [CHAN_BITS-1:0] enqueue_chan,
  input  logic [DESC_BITS-1:0] enqueue_desc,
  input  logic [LINE_BITS-1:0] enqueue_tail_last,
  output logic                 dequeue_read_valid,
  output logic [LINE_BITS-1:0] dequeue_read_line,
  input  logic                 dequeue_read_accept,
  input  logic [31:0]          dequeue_read_data,
  output logic                 descriptor_post_valid,
  output logic [LINE_BITS-1:0] descriptor_post_line,
  output logic [31:0]          descriptor_post_data,
  output logic                 desc_valid,
  output logic [CHAN_BITS-1:0] desc_chan,
  output logic [DESC_BITS-1:0] desc_data,
  input  logic                 desc_pop,
  input  logic [15:0]          cfg_address,
  input  logic                 cfg_read,
  input  logic                 cfg_write,
  input  logic [31:0]          cfg_write_data,
  output logic [31:0]          cfg_read_data
);

  localparam int KEY_BITS = TAG_BITS + 2;
  localparam int CREDITS = 8;
  localparam int WAITING_LIMIT = 3;

  // channel state
  logic [CHANNELS-1:0][8:0]          count;
  logic [CHANNELS-1:0]               updating;
  logic [CHANNELS-1:0][TAG_BITS-1:0] tag_value;
  logic [CHANNELS-1:0]               eligible;
  logic [CHANNELS-1:0]               multiple;
  logic [CHANNELS-1:0]               idle;
  logic                              enqueue_eligible;
  logic                              enqueue_multiple;
  logic [15:0]                       enqueue_group;
  logic [15:0]                       enqueue_index;
  logic [15:0]                       clear_group;
  logic [15:0]                       clear_index;

  // stage 1 registers
  logic [15:0][KEY_BITS-1:0]         best_key;
  logic [15:0][3:0]                  best_index;
  logic [15:0]                       best_multiple;
  logic [15:0][KEY_BITS-1:0]         outer_key;
  logic [15:0][3:0]                  outer_index;
  logic [15:0][KEY_BITS-1:0]         inner_key;
  logic [15:0][3:0]                  inner_index;

  // grant
  logic                              allowed;
  logic                              grant_fire;
  logic [CHAN_BITS-1:0]              grant_next;
  logic [15:0]                       grant_group_next;
  logic [CHANNELS-1:0]               grant_hit;
  logic                              grant_valid;
  logic [CHAN_BITS-1:0]              grant_chan;
  logic [15:0]                       grant_group;
  logic [15:0]                       granted_eligible;
  logic [15:0]                       granted_multiple;
  logic [3:0]                        outstanding;
  logic [2:0]                        waiting_count;

  // dequeue to tag update
  logic                              start_valid;
  logic [CHAN_BITS-1:0]              start_chan;
  logic [LEN_BITS-1:0]               start_length;
  logic [7:0]                        start_weight;
  logic                              weight_read;
  logic [CHAN_BITS-1:0]              read_chan;
  logic                              compute_valid;
  logic [CHAN_BITS-1:0]              compute_chan;
  logic                              write_valid;
  logic [CHAN_BITS-1:0]              write_chan;
  logic [TAG_BITS-1:0]               write_tag;
  logic [TAG_BITS-1:0]               last_tag;
  logic                              dequeue_hit;
  logic                              younger_grant;

  // sweep
  logic [2:0]                        sweep_position;
  logic [31:0]                       sweep_move_next;
  logic [TAG_BITS-1:0]               sweep_tag;

  // Derive the minimum's inputs from the packet counts
  for (genvar c = 0; c < CHANNELS; c++) begin : g_state
    assign eligible[c] = count[c] != 9'd0;
    assign multiple[c] = count[c][8:1] != 8'd0;
    assign idle[c] = !eligible[c] && !updating[c];
  end

  // Stage 1: best, best of the other quads and second of the best quad, per group
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [KEY_BITS-1:0] group_best_key;
    logic [3:0]          group_best_index;
    logic                group_best_multiple;
    logic [KEY_BITS-1:0] group_outer_key;
    logic [3:0]          group_outer_index;
    logic [KEY_BITS-1:0] group_inner_key;
    logic [3:0]          group_inner_index;

    iarb_scheduler_group #(
      .TAG_BITS (TAG_BITS)
    ) u_group (
      .eligible      (eligible[16*g +: 16]),
      .updating      (updating[16*g +: 16]),
      .multiple      (multiple[16*g +: 16]),
      .tags          (tag_value[16*g +: 16]),
      .best_key      (group_best_key),
      .best_index    (group_best_index),
      .best_multiple (group_best_multiple),
      .outer_key     (group_outer_key),
      .outer_index   (group_outer_index),
      .inner_key     (group_inner_key),
      .inner_index   (group_inner_index)
    );

    // Load the candidates on every edge
    // They have no reset, because they settle from the reset counts and tags within three edges
    // and a core reset lasts at least five. When it ends they hold ineligible candidates.
    always_ff @(posedge clock) begin
      best_key[g] <= group_best_key;
      best_index[g] <= group_best_index;
      best_multiple[g] <= group_best_multiple;
      outer_key[g] <= group_outer_key;
      outer_index[g] <= group_outer_index;
      inner_key[g] <= group_inner_key;
      inner_index[g] <= group_inner_index;
    end
  end

  // Stage 2: global best, correcting the group granted in the cycle before
  // Stop granting with eight descriptors unpopped, or with four grants not yet dequeued, so that
  // the issue engine's queue and the dequeue backlog never overflow.
  assign allowed = outstanding < 4'(CREDITS) && waiting_count <= 3'(WAITING_LIMIT);

  iarb_scheduler_select #(
    .TAG_BITS (TAG_BITS)
  ) u_select (
    .best_key      (best_key),
    .best_index    (best_index),
    .best_multiple (best_multiple),
    .outer_key     (outer_key),
    .outer_index   (outer_index),
    .inner_key     (inner_key),
    .inner_index   (inner_index),
    .granted_group (grant_group),
    .granted_index (grant_chan[3:0]),
    .allowed       (allowed),
    .grant_valid   (grant_fire),
    .grant_chan    (grant_next),
    .grant_group   (grant_group_next),
    .grant_hit     (grant_hit)
  );

  // Register the grant, with its group one-hot so that stage 2 needs no decoder
  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_chan <= '0;
      grant_group <= '0;
      outstanding <= '0;
    end else begin
      grant_valid <= grant_fire;
      grant_chan <= grant_next;
      grant_group <= grant_group_next;
      outstanding <= outstanding + 4'(grant_fire) - 4'(desc_pop);
    end
  end

  // Read the enqueued channel's flags
  assign enqueue_eligible = eligible[enqueue_chan];
  assign enqueue_multiple = multiple[enqueue_chan];

  // Decode the enqueued channel and the channel of a completed update in two halves
  for (genvar i = 0; i < 16; i++) begin : g_decode
    assign enqueue_group[i] = enqueue_valid && enqueue_chan[7:4] == 4'(i);
    assign enqueue_index[i] = enqueue_chan[3:0] == 4'(i);
    assign clear_group[i] = write_valid && !younger_grant && write_chan[7:4] == 4'(i);
    assign clear_index[i] = write_chan[3:0] == 4'(i);
  end

  // Take the grant into the counts and flags on its own edge
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic       enqueue_hit;
    logic       clear_hit;
    logic [8:0] count_kept;
    logic [8:0] count_taken;

    assign enqueue_hit = enqueue_group[c/16] && enqueue_index[c%16];
    assign clear_hit = clear_group[c/16] && clear_index[c%16];

    // Prepare both counts, so that the late grant only selects
    assign count_kept = enqueue_hit ? count[c] + 9'd1 : count[c];
    assign count_taken = enqueue_hit ? count[c] : count[c] - 9'd1;

    always_ff @(posedge clock) begin
      if (reset) begin
        count[c] <= '0;
        updating[c] <= 1'b0;
      end else begin
        count[c] <= grant_hit[c] ? count_taken : count_kept;
        if (grant_hit[c]) begin
          updating[c] <= 1'b1;
        end else if (clear_hit) begin
          updating[c] <= 1'b0;
        end
      end
    end
  end

  // Read the granted channel's flags through its group's one-hot bit, which keeps the load on
  // the granted index low for stage 2
  always_comb begin
    granted_eligible = '0;
    granted_multiple = '0;
    for (int g = 0; g < 16; g++) begin
      granted_eligible = granted_eligible | (eligible[16*g +: 16] & {16{grant_group[g]}});
      granted_multiple = granted_multiple | (multiple[16*g +: 16] & {16{grant_group[g]}});
    end
  end

  // Dequeue the granted packets
  iarb_scheduler_dequeue u_dequeue (
    .clock                 (clock),
    .reset                 (reset),
    .enqueue_valid         (enqueue_valid),
    .enqueue_chan          (enqueue_chan),
    .enqueue_desc          (enqueue_desc),
    .enqueue_tail_last     (enqueue_tail_last),
    .enqueue_was_empty     (!enqueue_eligible),
    .enqueue_was_single    (enqueue_eligible && !enqueue_multiple),
    .grant_valid           (grant_valid),
    .grant_chan            (grant_chan),
    .grant_left_one        (granted_eligible[grant_chan[3:0]]),
    .grant_left_two        (granted_multiple[grant_chan[3:0]]),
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
    .start_valid           (start_valid),
    .start_chan            (start_chan),
    .start_length          (start_length),
    .waiting_count         (waiting_count),
    .hold                  (weight_read),
    .query_chan            (write_chan),
    .query_hit             (dequeue_hit)
  );

  // Keep a channel updating while a younger grant of it is on its way
  assign younger_grant = dequeue_hit || (compute_valid && compute_chan == write_chan);

  // Inverse weights and their registers
  iarb_scheduler_weights u_weights (
    .clock          (clock),
    .reset          (reset),
    .test_enable    (test_enable),
    .cfg_address    (cfg_address),
    .cfg_read       (cfg_read),
    .cfg_write      (cfg_write),
    .cfg_write_data (cfg_write_data),
    .cfg_read_data  (cfg_read_data),
    .register_read  (weight_read),
    .read_chan      (start_chan),
    .read_weight    (start_weight)
  );

  // Update the granted channel's tag from the dequeued length
  iarb_scheduler_update #(
    .TAG_BITS (TAG_BITS)
  ) u_update (
    .clock         (clock),
    .reset         (reset),
    .start_valid   (start_valid),
    .start_chan    (start_chan),
    .start_length  (start_length),
    .start_weight  (start_weight),
    .read_chan     (read_chan),
    .stored_tag    (tag_value[read_chan]),
    .compute_valid (compute_valid),
    .compute_chan  (compute_chan),
    .write_valid   (write_valid),
    .write_chan    (write_chan),
    .write_tag     (write_tag),
    .last_tag      (last_tag)
  );

  // Sweep 32 channels per cycle, marking idle tags that last_tag has passed
  // A marked tag is written two edges later. Its channel cannot be granted before then, because
  // a grant needs a packet two cycles ahead.
  for (genvar i = 0; i < 32; i++) begin : g_sweep
    logic [CHAN_BITS-1:0] chan;
    logic [TAG_BITS-1:0]  difference;

    assign chan = {sweep_position, 5'(i)};
    assign difference = tag_value[chan] - last_tag;
    assign sweep_move_next[i] = idle[chan] && difference[TAG_BITS-1];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_position <= '0;
      sweep_tag <= '0;
    end else begin
      sweep_position <= sweep_position + 3'd1;
      sweep_tag <= last_tag;
    end
  end

  // Tag flops, a clock gate per channel
  for (genvar g = 0; g < 16; g++) begin : g_tags
    logic [15:0] group_mark;

    assign group_mark = (sweep_position == 3'(g / 2)) ? sweep_move_next[16*(g%2) +: 16] : 16'd0;

    iarb_scheduler_tags #(
      .TAG_BITS (TAG_BITS)
    ) u_tags (
      .clock         (clock),
      .reset         (reset),
      .test_enable   (test_enable),
      .compute_valid (compute_valid && compute_chan[7:4] == 4'(g)),
      .compute_index (compute_chan[3:0]),
      .sweep_mark    (group_mark),
      .write_valid   (write_valid && write_chan[7:4] == 4'(g)),
      .write_index   (write_chan[3:0]),
      .write_tag     (write_tag),
      .sweep_tag     (sweep_tag),
      .tags          (tag_value[16*g +: 16])
    );
  end

  // Check that no channel is granted without a packet and that no count overflows
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!grant_fire || eligible[grant_next]);
      assert ((grant_hit & ~eligible) == '0);
      assert (grant_hit == (grant_fire ? CHANNELS'(1) << grant_next : CHANNELS'(0)));
      assert (!(enqueue_valid && count[enqueue_chan] == 9'h1ff && !grant_hit[enqueue_chan]));
      assert (!desc_pop || outstanding != 4'd0);
      assert (outstanding <= 4'(CREDITS));
    end
  end

endmodule
