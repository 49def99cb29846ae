// a netlist with four of its ten cells on SLVT, over the 35% share
module slvt_heavy (clk, a, b, c, y, z);
  input clk;
  input a, b, c;
  output y, z;

  wire ab, abc, q_a, q_b, q_c, n_y, buffered;

  TAPCELL_ASAP7_75t_R tap_0 ();
  AND2x2_ASAP7_75t_SL and_ab (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_SL or_abc (.A(ab), .B(c), .Y(abc));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(abc), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(q_a), .QN(q_b));
  DFFHQNx1_ASAP7_75t_L third (.CLK(clk), .D(q_b), .QN(q_c));
  INVx1_ASAP7_75t_SL invert (.A(q_c), .Y(n_y));
  BUFx2_ASAP7_75t_SL drive_y (.A(n_y), .Y(y));
  BUFx2_ASAP7_75t_R hold_0 (.A(q_a), .Y(buffered));
  NAND2xp5_ASAP7_75t_R nand_z (.A(buffered), .B(q_b), .Y(z));
  INVx1_ASAP7_75t_L spare (.A(c), .Y());
endmodule
