// two scan chains, the second with its middle cell's scan enable tied low
module broken_chain (clk, scan_en, data, scan_in, scan_out, result);
  input clk;
  input scan_en;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output result;

  wire first_in, second_in, a_qn, b_qn, c_qn, d_qn, e_qn, tie_low;

  BUFx2_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]), .Y(first_in));
  SDFHx1_ASAP7_75t_R a (.CLK(clk), .D(data), .SE(scan_en), .SI(first_in), .QN(a_qn));
  SDFHx1_ASAP7_75t_R b (.CLK(clk), .D(a_qn), .SE(scan_en), .SI(a_qn), .QN(b_qn));
  INVx1_ASAP7_75t_R out_inverter_0 (.A(b_qn), .Y(scan_out[0]));

  BUFx2_ASAP7_75t_R in_buffer_1 (.A(scan_in[1]), .Y(second_in));
  SDFHx1_ASAP7_75t_R c (.CLK(clk), .D(data), .SE(scan_en), .SI(second_in), .QN(c_qn));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R d (.CLK(clk), .D(data), .SE(tie_low), .SI(c_qn), .QN(d_qn));
  SDFHx1_ASAP7_75t_R e (.CLK(clk), .D(d_qn), .SE(scan_en), .SI(d_qn), .QN(e_qn));
  BUFx2_ASAP7_75t_R out_buffer_1 (.A(e_qn), .Y(scan_out[1]));

  AND2x2_ASAP7_75t_R logic_out (.A(b_qn), .B(e_qn), .Y(result));
endmodule
