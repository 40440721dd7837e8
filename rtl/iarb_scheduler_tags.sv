// Finish tags of one channel group

module iarb_scheduler_tags #(
  parameter int TAG_BITS = 16
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic                      compute_valid,
  input  logic [3:0]                compute_index,
  input  logic [15:0]               sweep_mark,
  input  logic                      write_valid,
  input  logic [3:0]                write_index,
  input  logic [TAG_BITS-1:0]       write_tag,
  input  logic [TAG_BITS-1:0]       sweep_tag,
  output logic [15:0][TAG_BITS-1:0] tags
);

  logic [15:0] enable;

  // Open a channel's gate one cycle ahead of its update or sweep move
  always_ff @(posedge clock) begin
    for (int i = 0; i < 16; i++) begin
      if (reset) begin
        enable[i] <= 1'b1;
      end else begin
        enable[i] <= (compute_valid && compute_index == 4'(i)) || sweep_mark[i];
      end
    end
  end

  // Load the update's tag or the sweep value on every gated edge
  // A gate opens only for an edge that writes its channel, so the flops need no hold path. The
  // edge after reset opens every gate and loads the sweep tag, which is still 0 then.
  for (genvar i = 0; i < 16; i++) begin : g_channel
    logic                gated_clock;
    logic                select_write;
    logic                select_sweep;
    logic [TAG_BITS-1:0] tag;

    iarb_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (enable[i]),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    assign select_write = !reset && write_valid && write_index == 4'(i);
    assign select_sweep = !reset && !select_write;

    always_ff @(posedge gated_clock) begin
      tag <= ({TAG_BITS{select_write}} & write_tag) | ({TAG_BITS{select_sweep}} & sweep_tag);
    end

    assign tags[i] = tag;
  end

endmodule
