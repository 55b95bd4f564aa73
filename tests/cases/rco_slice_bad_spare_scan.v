// Slice with four good chains, an unused spare flop with its clock tied, and a spare flop that is clocked
// but stitched into no chain
module rco_slice (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] first;
  wire [3:0] second;
  wire spare_low;
  wire spare_out;
  wire spare_open;

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  BUFx2_ASAP7_75t_R out0 (.A(second[0]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  BUFx2_ASAP7_75t_R out1 (.A(second[1]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  BUFx2_ASAP7_75t_R out2 (.A(second[2]), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  BUFx2_ASAP7_75t_R out3 (.A(second[3]), .Y(scan_out[3]));
  TIELOx1_ASAP7_75t_R spare_tie_low (.L(spare_low));
  SDFHx1_ASAP7_75t_R spare_sdfh_unused (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN(spare_open));
  SDFHx1_ASAP7_75t_R spare_sdfh_used (.CLK(core_clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN(spare_out));
endmodule
