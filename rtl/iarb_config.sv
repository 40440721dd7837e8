// Configuration command engine

module iarb_config
  import iarb_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  input  logic                 line_valid,
  output logic                 line_ready,
  input  logic [DATA_BITS-1:0] line_data,
  input  logic [6:0]           line_bytes,
  input  logic                 line_bad,
  output logic                 reply_valid,
  output logic                 result_valid,
  output logic [2:0]           result_index,
  output logic [31:0]          result_data,

  output logic [15:0]          cfg_address,
  output logic                 cfg_read,
  output logic                 cfg_write,
  output logic [31:0]          cfg_write_data,
  input  logic [31:0]          scheduler_read_data,
  input  logic [31:0]          xoff_read_data,
  input  logic [31:0]          reassembly_read_data
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  logic                 busy;
  logic                 issuing;
  logic [2:0]           command_index;
  logic [3:0]           command_count;
  logic                 accept;
  logic [3:0]           command_op;
  logic [15:0]          command_address;
  logic [31:0]          command_data;
  logic                 command_last;

  // strobe stage
  logic [2:0]           strobe_index;
  logic                 strobe_last;

  // capture stage
  logic                 capture_read;
  logic [2:0]           capture_index;
  logic                 capture_last;

  // take a line when idle
  assign line_ready = !busy;
  assign accept = line_valid && !busy;

  // Select the next command from the line where it waits in the skid ring. The entry holds
  // still while the unit is busy, apart from the read results written into it.
  assign command_op = line_data[64*command_index + 60 +: 4];
  assign command_address = line_data[64*command_index + 32 +: 16];
  assign command_data = line_data[64*command_index +: 32];
  assign command_last = {1'b0, command_index} + 4'd1 >= command_count;

  // sequence the commands of a line
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      command_index <= '0;
      command_count <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      command_index <= '0;
      command_count <= line_bad ? 4'd0 : line_bytes[6:3];
    end else begin
      if (issuing) begin
        command_index <= command_index + 1'b1;
        issuing <= !command_last;
      end
      if (capture_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Send one command per cycle. A line without a whole command still passes one empty slot,
  // so that its reply comes out of the same pipeline.
  always_ff @(posedge clock) begin
    if (reset) begin
      cfg_read <= 1'b0;
      cfg_write <= 1'b0;
      cfg_address <= '0;
      cfg_write_data <= '0;
      strobe_index <= '0;
      strobe_last <= 1'b0;
    end else begin
      cfg_read <= issuing && command_count != 4'd0 && command_op == OP_READ;
      cfg_write <= issuing && command_count != 4'd0 && command_op == OP_WRITE;
      cfg_address <= command_address;
      cfg_write_data <= command_data;
      strobe_index <= command_index;
      strobe_last <= issuing && command_last;
    end
  end

  // wait for the registered answers
  always_ff @(posedge clock) begin
    if (reset) begin
      capture_read <= 1'b0;
      capture_index <= '0;
      capture_last <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      capture_read <= cfg_read;
      capture_index <= strobe_index;
      capture_last <= strobe_last;
      reply_valid <= capture_last;
    end
  end

  // Merge the answers into the data field of their command in the waiting line
  assign result_valid = capture_read;
  assign result_index = capture_index;
  assign result_data = scheduler_read_data | xoff_read_data | reassembly_read_data;

  // check that one unit answers each read
  always @(posedge clock) begin
    if (!reset) begin
      one_answer : assert (2'(scheduler_read_data != '0) + 2'(xoff_read_data != '0) + 2'(reassembly_read_data != '0) <= 2'd1);
    end
  end

endmodule
