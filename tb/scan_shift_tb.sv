// Irwell-OPC scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;

  logic clk_shader = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // hold each chain's length, with bit 31 set where the chain inverts
  logic [31:0] chain [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int ones [CHAINS];
  int cycles;
  int extra;
  string table_file;

  irwell_opc dut (
    .clk_shader(clk_shader),
    .clk_fabric(clk_fabric),
    .rst_shader_n(1'b1),
    .rst_fabric_n(1'b1),
    .iss_valid(1'b0),
    .iss_desc('0),
    .iss_ready(),
    .iss_credit_valid(),
    .iss_credit_tag(),
    .wb_valid(1'b0),
    .wb_addr('0),
    .wb_data('0),
    .opd_valid(),
    .opd_desc(),
    .opd_src0(),
    .opd_src1(),
    .opd_src2(),
    .pre_valid(1'b0),
    .pre_last(1'b0),
    .pre_data('0),
    .pre_credit(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run both clocks at the 10 ns shift period, in phase
  always #5 clk_shader = ~clk_shader;
  always #5 clk_fabric = ~clk_fabric;

  initial begin
    int longest;
    int edges;
    logic expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    $readmemh(table_file, chain);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain[k][30:0] == 0 || chain[k][30:0] > MAX_CYCLES / 2) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", k, table_file);
        $finish;
      end
      if (int'(chain[k][30:0]) > longest) longest = int'(chain[k][30:0]);
    end
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

    // drive a random bit into every chain at each falling edge
    for (edges = 0; edges < cycles; edges++) begin
      @(negedge clk_shader);
      for (int k = 0; k < CHAINS; k++) begin
        int length;
        length = int'(chain[k][30:0]);
        if (edges >= length) begin
          expected = history[edges - length][k] ^ chain[k][31];
          checked[k]++;
          if (scan_out[k]) ones[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3)
              $display("scan: chain %0d after %0d edges gave %b, expected %b", k, edges, scan_out[k], expected);
            mismatches[k]++;
          end
        end
      end
      scan_in = CHAINS'($urandom);
      history[edges] = scan_in;
    end

    // summarize each chain
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        bit good;
        good = mismatches[k] == 0 && checked[k] >= extra / 2 && ones[k] != 0 && ones[k] != checked[k];
        $display("scan: chain %0d length %0d %s checked %0d ones %0d mismatches %0d %s", k, chain[k][30:0],
                 chain[k][31] ? "inverting" : "direct", checked[k], ones[k], mismatches[k], good ? "good" : "bad");
        if (!good) failed++;
      end
      if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
      else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
