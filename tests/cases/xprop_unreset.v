// Netlist with iss_ready from a flop without reset

module irwell_opc (clk_fabric, clk_shader, iss_credit_valid, iss_ready, iss_valid, opd_valid, pre_credit,
    pre_last, pre_valid, rst_fabric_n, rst_shader_n, scan_en, scan_mode, wb_valid, iss_credit_tag, iss_desc,
    opd_desc, opd_src0, opd_src1, opd_src2, pre_data, scan_in, scan_out, wb_addr, wb_data);
 input clk_fabric;
 input clk_shader;
 output iss_credit_valid;
 output iss_ready;
 input iss_valid;
 output opd_valid;
 output pre_credit;
 input pre_last;
 input pre_valid;
 input rst_fabric_n;
 input rst_shader_n;
 input scan_en;
 input scan_mode;
 input wb_valid;
 output [5:0] iss_credit_tag;
 input [63:0] iss_desc;
 output [63:0] opd_desc;
 output [511:0] opd_src0;
 output [511:0] opd_src1;
 output [511:0] opd_src2;
 input [63:0] pre_data;
 input [31:0] scan_in;
 output [31:0] scan_out;
 input [9:0] wb_addr;
 input [511:0] wb_data;

 wire tie_lo;
 wire ready_n;

 TIELOx1_ASAP7_75t_L tie (.L(tie_lo));
 DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk_shader), .D(iss_desc[0]), .QN(ready_n));
 INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(iss_ready));
 TIELOx1_ASAP7_75t_L tie_iss_credit_valid (.L(iss_credit_valid));
 TIELOx1_ASAP7_75t_L tie_opd_valid (.L(opd_valid));
 TIELOx1_ASAP7_75t_L tie_pre_credit (.L(pre_credit));
 TIELOx1_ASAP7_75t_L tie_scan_out_0 (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_L tie_scan_out_1 (.L(scan_out[1]));
 TIELOx1_ASAP7_75t_L tie_scan_out_2 (.L(scan_out[2]));
 TIELOx1_ASAP7_75t_L tie_scan_out_3 (.L(scan_out[3]));
 TIELOx1_ASAP7_75t_L tie_scan_out_4 (.L(scan_out[4]));
 TIELOx1_ASAP7_75t_L tie_scan_out_5 (.L(scan_out[5]));
 TIELOx1_ASAP7_75t_L tie_scan_out_6 (.L(scan_out[6]));
 TIELOx1_ASAP7_75t_L tie_scan_out_7 (.L(scan_out[7]));
 TIELOx1_ASAP7_75t_L tie_scan_out_8 (.L(scan_out[8]));
 TIELOx1_ASAP7_75t_L tie_scan_out_9 (.L(scan_out[9]));
 TIELOx1_ASAP7_75t_L tie_scan_out_10 (.L(scan_out[10]));
 TIELOx1_ASAP7_75t_L tie_scan_out_11 (.L(scan_out[11]));
 TIELOx1_ASAP7_75t_L tie_scan_out_12 (.L(scan_out[12]));
 TIELOx1_ASAP7_75t_L tie_scan_out_13 (.L(scan_out[13]));
 TIELOx1_ASAP7_75t_L tie_scan_out_14 (.L(scan_out[14]));
 TIELOx1_ASAP7_75t_L tie_scan_out_15 (.L(scan_out[15]));
 TIELOx1_ASAP7_75t_L tie_scan_out_16 (.L(scan_out[16]));
 TIELOx1_ASAP7_75t_L tie_scan_out_17 (.L(scan_out[17]));
 TIELOx1_ASAP7_75t_L tie_scan_out_18 (.L(scan_out[18]));
 TIELOx1_ASAP7_75t_L tie_scan_out_19 (.L(scan_out[19]));
 TIELOx1_ASAP7_75t_L tie_scan_out_20 (.L(scan_out[20]));
 TIELOx1_ASAP7_75t_L tie_scan_out_21 (.L(scan_out[21]));
 TIELOx1_ASAP7_75t_L tie_scan_out_22 (.L(scan_out[22]));
 TIELOx1_ASAP7_75t_L tie_scan_out_23 (.L(scan_out[23]));
 TIELOx1_ASAP7_75t_L tie_scan_out_24 (.L(scan_out[24]));
 TIELOx1_ASAP7_75t_L tie_scan_out_25 (.L(scan_out[25]));
 TIELOx1_ASAP7_75t_L tie_scan_out_26 (.L(scan_out[26]));
 TIELOx1_ASAP7_75t_L tie_scan_out_27 (.L(scan_out[27]));
 TIELOx1_ASAP7_75t_L tie_scan_out_28 (.L(scan_out[28]));
 TIELOx1_ASAP7_75t_L tie_scan_out_29 (.L(scan_out[29]));
 TIELOx1_ASAP7_75t_L tie_scan_out_30 (.L(scan_out[30]));
 TIELOx1_ASAP7_75t_L tie_scan_out_31 (.L(scan_out[31]));
endmodule
