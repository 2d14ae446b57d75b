module scan_small_block (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  output data_out;
  wire first;
  wire second;
  wire third;
  wire scan_in_buffered;

  BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_R flop_0 (.QN(first), .D(data_in), .SE(scan_en), .SI(scan_in_buffered), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop_1 (.QN(second), .D(first), .SE(scan_en), .SI(first), .CLK(clk));
  SDFHx1_ASAP7_75t_L flop_2 (.QN(third), .D(second), .SE(scan_en), .SI(second), .CLK(clk));
  INVx1_ASAP7_75t_R data_inverter (.A(third), .Y(data_out));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(third), .Y(scan_out[0]));
endmodule

module scan_small (clk, hclk, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input hclk;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data_in;
  output data_out;
  wire enable_buffered;
  wire iso_qn;
  wire iso;
  wire clamp_open;
  wire top_0;
  wire hclk_0;
  wire hclk_0_inverted;
  wire hclk_1;
  wire hclk_2;
  wire block_out;
  wire block_data;
  wire block_scan_out;

  // chain 0 on clk
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  SDFHx1_ASAP7_75t_R top_flop_0 (.QN(top_0), .D(data_in), .SE(enable_buffered), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R iso_flop (.QN(iso_qn), .D(top_0), .SE(enable_buffered), .SI(top_0), .CLK(clk));
  BUFx2_ASAP7_75t_R scan_out_0 (.A(iso_qn), .Y(scan_out[0]));

  // chain 1 on hclk
  SDFHx2_ASAP7_75t_SL hclk_flop_0 (.QN(hclk_0), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(hclk));
  INVx1_ASAP7_75t_R hclk_inverter (.A(hclk_0), .Y(hclk_0_inverted));
  SDFHx1_ASAP7_75t_R hclk_flop_1 (.QN(hclk_1), .D(hclk_0), .SE(scan_en), .SI(hclk_0_inverted), .CLK(hclk));
  SDFHx1_ASAP7_75t_R hclk_flop_2 (.QN(hclk_2), .D(hclk_1), .SE(scan_en), .SI(hclk_1), .CLK(hclk));
  BUFx2_ASAP7_75t_R scan_out_1 (.A(hclk_2), .Y(scan_out[1]));

  // chain 2 through the block and its clamp
  scan_small_block u_block (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[2]), .scan_out(block_out),
    .data_in(hclk_2), .data_out(block_data));
  INVx1_ASAP7_75t_R iso_inverter (.A(iso_qn), .Y(iso));
  OR2x2_ASAP7_75t_R clamp_enable (.A(iso), .B(scan_mode), .Y(clamp_open));
  AND2x2_ASAP7_75t_R u_clamp_scan (.A(block_out), .B(clamp_open), .Y(block_scan_out));
  AND2x2_ASAP7_75t_R u_clamp_data (.A(block_data), .B(clamp_open), .Y(data_out));
  BUFx2_ASAP7_75t_R scan_out_2 (.A(block_scan_out), .Y(scan_out[2]));
endmodule
