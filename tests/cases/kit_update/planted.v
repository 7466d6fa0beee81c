// Small netlist with two banned cells planted among allowed ones
module planted (clk, a, b, c, d, y, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;

  wire sum;
  wire mix;
  wire \bus[0] ;

  // Allowed cells
  XOR2x1_ASAP7_75t_SL u_sum_strong (.A(a), .B(b), .Y(\bus[0] ));
  AOI22xp5_ASAP7_75t_R u_mix (.A1(a), .A2(b), .B1(c), .B2(d), .Y(mix));
  DLLx1_ASAP7_75t_SL scan_lockup_0 (.CLK(clk), .D(mix), .Q(y));
  DFFHQNx1_ASAP7_75t_L u_hold (.CLK(clk), .D(\bus[0] ), .QN());

  // Banned cells: the weakest SLVT exclusive OR and an SLVT scan flip-flop
  XOR2xp5_ASAP7_75t_SL u_sum (.A(a),
    .B(b),
    .Y(sum));
  SDFHx1_ASAP7_75t_SL \u_flop[3] (.CLK(clk), .D(sum), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
