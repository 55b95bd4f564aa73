// Two-level design whose slice clock runs through a long buffer chain: late, skewed and short of setup
module rco_slice (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire [7:0] clock_stage;

  BUFx2_ASAP7_75t_R clock_0 (.A(core_clk), .Y(clock_stage[0]));
  BUFx2_ASAP7_75t_R clock_1 (.A(clock_stage[0]), .Y(clock_stage[1]));
  BUFx2_ASAP7_75t_R clock_2 (.A(clock_stage[1]), .Y(clock_stage[2]));
  BUFx2_ASAP7_75t_R clock_3 (.A(clock_stage[2]), .Y(clock_stage[3]));
  BUFx2_ASAP7_75t_R clock_4 (.A(clock_stage[3]), .Y(clock_stage[4]));
  BUFx2_ASAP7_75t_R clock_5 (.A(clock_stage[4]), .Y(clock_stage[5]));
  BUFx2_ASAP7_75t_R clock_6 (.A(clock_stage[5]), .Y(clock_stage[6]));
  BUFx2_ASAP7_75t_R clock_7 (.A(clock_stage[6]), .Y(clock_stage[7]));
  SDFHx1_ASAP7_75t_R capture (.CLK(clock_stage[7]), .D(in_data), .SE(1'b0), .SI(1'b0), .QN(out_data));
endmodule

module riez_rco (core_clk, sb_flush, sb_idle);
  input core_clk;
  input sb_flush;
  output sb_idle;
  wire launch;
  wire returned;

  SDFHx1_ASAP7_75t_R launch_flop (.CLK(core_clk), .D(sb_flush), .SE(1'b0), .SI(1'b0), .QN(launch));
  rco_slice u_slice0 (.core_clk(core_clk), .in_data(launch), .out_data(returned));
  SDFHx1_ASAP7_75t_R return_flop (.CLK(core_clk), .D(returned), .SE(1'b0), .SI(1'b0), .QN(sb_idle));
endmodule
