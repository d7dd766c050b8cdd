// ============================================================================
// scan_chain_broken.v : two-flop chains, chain 5 skips its first flop
// ============================================================================

module marjoram_ipf (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        rst_n,
  input  wire        axi_rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  wire [15:0] hop;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(hop[0]));
  SDFHx1_ASAP7_75t_R second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[0]), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(hop[1]));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[1]), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_R first_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(hop[2]));
  SDFHx1_ASAP7_75t_R second_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[2]), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_R first_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(hop[3]));
  SDFHx1_ASAP7_75t_R second_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[3]), .QN(scan_out[3]));

  SDFHx1_ASAP7_75t_R first_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(hop[4]));
  SDFHx1_ASAP7_75t_R second_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[4]), .QN(scan_out[4]));

  SDFHx1_ASAP7_75t_R first_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(hop[5]));
  SDFHx1_ASAP7_75t_R second_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));

  SDFHx1_ASAP7_75t_R first_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(hop[6]));
  SDFHx1_ASAP7_75t_R second_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[6]), .QN(scan_out[6]));

  SDFHx1_ASAP7_75t_R first_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(hop[7]));
  SDFHx1_ASAP7_75t_R second_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[7]), .QN(scan_out[7]));

  SDFHx1_ASAP7_75t_R first_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(hop[8]));
  SDFHx1_ASAP7_75t_R second_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[8]), .QN(scan_out[8]));

  SDFHx1_ASAP7_75t_R first_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(hop[9]));
  SDFHx1_ASAP7_75t_R second_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[9]), .QN(scan_out[9]));

  SDFHx1_ASAP7_75t_R first_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(hop[10]));
  SDFHx1_ASAP7_75t_R second_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[10]), .QN(scan_out[10]));

  SDFHx1_ASAP7_75t_R first_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(hop[11]));
  SDFHx1_ASAP7_75t_R second_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[11]), .QN(scan_out[11]));

  SDFHx1_ASAP7_75t_R first_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(hop[12]));
  SDFHx1_ASAP7_75t_R second_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[12]), .QN(scan_out[12]));

  SDFHx1_ASAP7_75t_R first_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(hop[13]));
  SDFHx1_ASAP7_75t_R second_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[13]), .QN(scan_out[13]));

  SDFHx1_ASAP7_75t_R first_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(hop[14]));
  SDFHx1_ASAP7_75t_R second_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop[14]), .QN(scan_out[14]));

  SDFHx1_ASAP7_75t_R first_15 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(hop[15]));
  SDFHx1_ASAP7_75t_R second_15 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(hop[15]), .QN(scan_out[15]));

endmodule
