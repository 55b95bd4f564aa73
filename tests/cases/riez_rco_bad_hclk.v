// Top whose hclk reaches one of its two registers through a long buffer chain, while core_clk is balanced
module riez_rco (core_clk, hclk, sb_flush, sb_idle, ahb_hsel, ahb_hreadyout);
  input core_clk;
  input hclk;
  input sb_flush;
  output sb_idle;
  input ahb_hsel;
  output ahb_hreadyout;
  wire core_stage;
  wire ahb_stage;
  wire [23:0] hclk_stage;

  SDFHx1_ASAP7_75t_R core_launch (.CLK(core_clk), .D(sb_flush), .SE(1'b0), .SI(1'b0), .QN(core_stage));
  SDFHx1_ASAP7_75t_R core_capture (.CLK(core_clk), .D(core_stage), .SE(1'b0), .SI(1'b0), .QN(sb_idle));

  BUFx2_ASAP7_75t_R hclk_0 (.A(hclk), .Y(hclk_stage[0]));
  BUFx2_ASAP7_75t_R hclk_1 (.A(hclk_stage[0]), .Y(hclk_stage[1]));
  BUFx2_ASAP7_75t_R hclk_2 (.A(hclk_stage[1]), .Y(hclk_stage[2]));
  BUFx2_ASAP7_75t_R hclk_3 (.A(hclk_stage[2]), .Y(hclk_stage[3]));
  BUFx2_ASAP7_75t_R hclk_4 (.A(hclk_stage[3]), .Y(hclk_stage[4]));
  BUFx2_ASAP7_75t_R hclk_5 (.A(hclk_stage[4]), .Y(hclk_stage[5]));
  BUFx2_ASAP7_75t_R hclk_6 (.A(hclk_stage[5]), .Y(hclk_stage[6]));
  BUFx2_ASAP7_75t_R hclk_7 (.A(hclk_stage[6]), .Y(hclk_stage[7]));
  BUFx2_ASAP7_75t_R hclk_8 (.A(hclk_stage[7]), .Y(hclk_stage[8]));
  BUFx2_ASAP7_75t_R hclk_9 (.A(hclk_stage[8]), .Y(hclk_stage[9]));
  BUFx2_ASAP7_75t_R hclk_10 (.A(hclk_stage[9]), .Y(hclk_stage[10]));
  BUFx2_ASAP7_75t_R hclk_11 (.A(hclk_stage[10]), .Y(hclk_stage[11]));
  BUFx2_ASAP7_75t_R hclk_12 (.A(hclk_stage[11]), .Y(hclk_stage[12]));
  BUFx2_ASAP7_75t_R hclk_13 (.A(hclk_stage[12]), .Y(hclk_stage[13]));
  BUFx2_ASAP7_75t_R hclk_14 (.A(hclk_stage[13]), .Y(hclk_stage[14]));
  BUFx2_ASAP7_75t_R hclk_15 (.A(hclk_stage[14]), .Y(hclk_stage[15]));
  BUFx2_ASAP7_75t_R hclk_16 (.A(hclk_stage[15]), .Y(hclk_stage[16]));
  BUFx2_ASAP7_75t_R hclk_17 (.A(hclk_stage[16]), .Y(hclk_stage[17]));
  BUFx2_ASAP7_75t_R hclk_18 (.A(hclk_stage[17]), .Y(hclk_stage[18]));
  BUFx2_ASAP7_75t_R hclk_19 (.A(hclk_stage[18]), .Y(hclk_stage[19]));
  BUFx2_ASAP7_75t_R hclk_20 (.A(hclk_stage[19]), .Y(hclk_stage[20]));
  BUFx2_ASAP7_75t_R hclk_21 (.A(hclk_stage[20]), .Y(hclk_stage[21]));
  BUFx2_ASAP7_75t_R hclk_22 (.A(hclk_stage[21]), .Y(hclk_stage[22]));
  BUFx2_ASAP7_75t_R hclk_23 (.A(hclk_stage[22]), .Y(hclk_stage[23]));
  SDFHx1_ASAP7_75t_R ahb_launch (.CLK(hclk), .D(ahb_hsel), .SE(1'b0), .SI(1'b0), .QN(ahb_stage));
  SDFHx1_ASAP7_75t_R ahb_capture (.CLK(hclk_stage[23]), .D(ahb_stage), .SE(1'b0), .SI(1'b0), .QN(ahb_hreadyout));
endmodule
