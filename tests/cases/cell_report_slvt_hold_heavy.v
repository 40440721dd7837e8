// Unplaced netlist with too many SLVT cells and hold buffers

module iarb (
  input  wire clk_core,
  input  wire data_in,
  output wire data_out
);

  wire launch_q;
  wire hold_a;
  wire hold_b;
  wire capture_d;

  DFFHQNx1_ASAP7_75t_SL launch_reg (.CLK(clk_core), .D(data_in), .QN(launch_q));
  BUFx12f_ASAP7_75t_L hold1 (.A(launch_q), .Y(hold_a));
  BUFx12f_ASAP7_75t_L shift_hold_1 (.A(hold_a), .Y(hold_b));
  INVx1_ASAP7_75t_SL capture_inv (.A(hold_b), .Y(capture_d));
  DFFHQNx1_ASAP7_75t_SL capture_reg (.CLK(clk_core), .D(capture_d), .QN(data_out));

endmodule
