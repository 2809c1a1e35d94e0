// Irwell-OPC reset X-propagation testbench

`timescale 1ns / 1ps

module xprop_tb;

  reg clk_shader = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_shader_n = 1'b0;
  reg rst_fabric_n = 1'b0;
  reg judging = 1'b0;

  wire iss_ready;
  wire iss_credit_valid;
  wire opd_valid;
  wire pre_credit;
  wire [31:0] scan_out;

  integer samples = 0;
  integer unknown_ready = 0;
  integer unknown_credit = 0;
  integer unknown_valid = 0;
  integer unknown_preload = 0;
  integer unknown_scan = 0;
  integer reported = 0;
  integer early = 0;

  irwell_opc dut (
    .clk_shader(clk_shader),
    .clk_fabric(clk_fabric),
    .rst_shader_n(rst_shader_n),
    .rst_fabric_n(rst_fabric_n),
    .iss_valid(1'b0),
    .iss_desc('bx),
    .iss_ready(iss_ready),
    .iss_credit_valid(iss_credit_valid),
    .iss_credit_tag(),
    .wb_valid(1'b0),
    .wb_addr('bx),
    .wb_data('bx),
    .opd_valid(opd_valid),
    .opd_desc(),
    .opd_src0(),
    .opd_src1(),
    .opd_src2(),
    .pre_valid(1'b0),
    .pre_last(1'bx),
    .pre_data('bx),
    .pre_credit(pre_credit),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('bx),
    .scan_out(scan_out)
  );

  // run the func periods
  always #0.5 clk_shader = ~clk_shader;
  always #0.625 clk_fabric = ~clk_fabric;

  // sample the control outputs before each rising edge of either clock
  task sample;
    begin
      samples = samples + 1;
      if (^iss_ready === 1'bx) unknown_ready = unknown_ready + 1;
      if (^iss_credit_valid === 1'bx) unknown_credit = unknown_credit + 1;
      if (^opd_valid === 1'bx) unknown_valid = unknown_valid + 1;
      if (^pre_credit === 1'bx) unknown_preload = unknown_preload + 1;
      if (^scan_out === 1'bx) unknown_scan = unknown_scan + 1;
      if ((^{iss_ready, iss_credit_valid, opd_valid, pre_credit, scan_out} === 1'bx) && reported < 5) begin
        $display("xprop: at %0.3f ns iss_ready %b iss_credit_valid %b opd_valid %b pre_credit %b scan_out %h",
                 $realtime, iss_ready, iss_credit_valid, opd_valid, pre_credit, scan_out);
        reported = reported + 1;
      end
    end
  endtask

  always @(negedge clk_shader) if (judging) sample;
  always @(negedge clk_fabric) if (judging) sample;

  // count unknown outputs before the resets act, to show that X reaches them
  always @(negedge clk_shader)
    if (!judging && (^{iss_ready, iss_credit_valid, opd_valid, pre_credit} === 1'bx)) early = early + 1;

  initial begin
    // hold both resets for 16 fabric cycles, and judge from the tenth
    $display("xprop: both resets low, data inputs unknown, valids low");
    #12.5;
    judging = 1'b1;
    $display("xprop: %0d shader cycles had an unknown control output before the resets acted", early);
    $display("xprop: judging from %0.3f ns", $realtime);
    #7.5;
    @(negedge clk_fabric) rst_fabric_n = 1'b1;
    @(negedge clk_shader) rst_shader_n = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);

    // run the idle block
    #300;
    $display("xprop: %0d samples, unknown: iss_ready %0d, iss_credit_valid %0d, opd_valid %0d, pre_credit %0d, scan_out %0d",
             samples, unknown_ready, unknown_credit, unknown_valid, unknown_preload, unknown_scan);
    if (samples > 0 && unknown_ready + unknown_credit + unknown_valid + unknown_preload + unknown_scan == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
