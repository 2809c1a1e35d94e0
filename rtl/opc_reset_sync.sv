// Reset synchronizer

module opc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic [STAGES-1:0] stage_n
);

  logic [STAGES-1:0] stage;

  // shift the port reset in
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n};
  end

  // bypass the chain in scan mode
  assign stage_n = scan_mode ? {STAGES{rst_n}} : stage;

endmodule
