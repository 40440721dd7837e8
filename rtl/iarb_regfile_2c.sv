// Two-clock register file wrapper

module iarb_regfile_2c #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data
);

  // pick the macro by shape
  if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end

endmodule
