// Slice with four short chains, the middle flop of chain 2 held out of shift (SE tied low)
module rco_slice (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] first;
  wire [3:0] second;
  wire [3:0] third;

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R chain0_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second[0]), .QN(third[0]));
  BUFx2_ASAP7_75t_R out0 (.A(third[0]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second[1]), .QN(third[1]));
  INVx1_ASAP7_75t_R out1 (.A(third[1]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(core_clk), .D(1'b0), .SE(1'b0), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R chain2_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second[2]), .QN(third[2]));
  BUFx2_ASAP7_75t_R out2 (.A(third[2]), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  SDFHx1_ASAP7_75t_R chain3_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second[3]), .QN(third[3]));
  BUFx2_ASAP7_75t_R out3 (.A(third[3]), .Y(scan_out[3]));
endmodule
