// Port outputs with req_ready from an unreset flop

module rre (clk, rst_n, scan_en, scan_in, tck, trst_n, tms, tdi, tdo, req_valid, req_ready, req_kind,
  req_data, axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rid, axi_rdata, axi_rresp, axi_rlast,
  rsp_valid, rsp_sop, rsp_eop, rsp_credit);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 input tck;
 input trst_n;
 input tms;
 input tdi;
 output tdo;
 input req_valid;
 output req_ready;
 input [1:0] req_kind;
 input [127:0] req_data;
 output axi_arvalid;
 input axi_arready;
 input axi_rvalid;
 output axi_rready;
 input [6:0] axi_rid;
 input [255:0] axi_rdata;
 input [1:0] axi_rresp;
 input axi_rlast;
 output rsp_valid;
 output rsp_sop;
 output rsp_eop;
 input rsp_credit;

 wire toggle;

 DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_R ready_buffer (.A(toggle), .Y(req_ready));
 TIELOx1_ASAP7_75t_R tie_arvalid (.L(axi_arvalid));
 TIELOx1_ASAP7_75t_R tie_rready (.L(axi_rready));
 TIELOx1_ASAP7_75t_R tie_valid (.L(rsp_valid));
 TIELOx1_ASAP7_75t_R tie_sop (.L(rsp_sop));
 TIELOx1_ASAP7_75t_R tie_eop (.L(rsp_eop));
 TIELOx1_ASAP7_75t_R tie_tdo (.L(tdo));

endmodule
