// Scan chains with one flop off scan_en

module rre (clk, rst_n, tck, trst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input tck;
 input trst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_middle;
 wire chain1_middle;
 wire chain2_middle;
 wire chain3_middle;
 wire chain4_middle;
 wire chain5_middle;
 wire chain6_middle;
 wire chain7_middle;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_middle));
 SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_middle), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_middle));
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_middle), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_middle));
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_middle), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_middle));
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain3_middle), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_middle));
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_middle), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_middle));
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_middle), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_middle));
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_middle), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_middle));
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_middle), .QN(scan_out[7]));

endmodule
