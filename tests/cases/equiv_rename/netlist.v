// Hand-written netlist for the self-test of rename_instance.py: two
// registers of one RTL register, one of them named with a synthesis
// suffix, beside a spare flop.
module top(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk;
  wire [1:0] d;
  wire [1:0] q;
  wire next;
 sg13g2_dfrbpq_1 \u_out/data[1]$_DFFE_PP_  (.Q(q[1]),
    .CLK(clk),
    .RESET_B(1'b1),
    .D(next));
 sg13g2_dfrbpq_1 \u_out/data[0]$_DFFE_PP_  (.Q(q[0]),
    .CLK(clk),
    .RESET_B(1'b1),
    .D(d[0]));
 sg13g2_dfrbpq_1 spare_0_0_flop_0 (.Q(),
    .CLK(clk),
    .RESET_B(1'b1),
    .D(next));
 sg13g2_buf_1 \u_out/data_1_twin_buf  (.A(d[1]),
    .X(next));
endmodule
