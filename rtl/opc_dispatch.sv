// Dispatch schedule and uniform broadcast

module opc_dispatch
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // completing instruction
  input  logic [COLLECTORS-1:0] complete,
  input  logic [COLLECTORS-1:0][DESC_BITS-1:0] desc,
  input  logic [COLLECTORS-1:0][SOURCES-1:0] from_register,
  input  logic [COLLECTORS-1:0][SOURCES-1:0] from_uniform,
  input  logic [COLLECTORS-1:0][SOURCES-1:0][WORD_BITS-1:0] uniform_word,

  // credit port
  output logic iss_credit_valid,
  output logic [TAG_BITS-1:0] iss_credit_tag,

  // slice control, copied in each slice
  output logic slice_valid,
  output logic [COLLECTORS-1:0][SOURCES-1:0] slice_select,
  output logic [SOURCES-1:0] slice_uniform,
  output logic [SOURCES-1:0][WORD_BITS-1:0] broadcast,

  // operand port
  output logic opd_valid,
  output logic [DESC_BITS-1:0] opd_desc
);

  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][COLLECTORS-1:0] stage_collector;
  logic [STAGES-2:0][SOURCES-1:0] stage_register;
  logic [STAGES-2:0][SOURCES-1:0] stage_uniform;
  logic [STAGES-1:0][DESC_BITS-1:0] stage_desc;
  logic [DESC_BITS-1:0] complete_desc;
  logic [SOURCES-1:0] complete_register;
  logic [SOURCES-1:0] complete_uniform;
  logic desc_clk;

  // select the completing instruction
  always_comb begin
    complete_desc = '0;
    complete_register = '0;
    complete_uniform = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      complete_desc = complete_desc | (complete[c] ? desc[c] : '0);
      complete_register = complete_register | (complete[c] ? from_register[c] : '0);
      complete_uniform = complete_uniform | (complete[c] ? from_uniform[c] : '0);
    end
  end

  // shift through the four-stage schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_collector <= '0;
      stage_register <= '0;
      stage_uniform <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], |complete};
      stage_collector <= {stage_collector[STAGES-2:0], complete};
      stage_register <= {stage_register[STAGES-3:0], complete_register};
      stage_uniform <= {stage_uniform[STAGES-3:0], complete_uniform};
    end
  end

  always_ff @(posedge clk) begin
    stage_desc <= {stage_desc[STAGES-2:0], complete_desc};
  end

  // return the credit and hold its tag
  assign iss_credit_valid = stage_valid[0];

  always_ff @(posedge clk) begin
    if (!reset && |complete) begin
      iss_credit_tag <= complete_desc[TAG_LSB +: TAG_BITS];
    end
  end

  // send slice control from the third stage
  assign slice_valid = stage_valid[2];
  assign slice_uniform = stage_uniform[2];

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < SOURCES; s++) begin
        slice_select[c][s] = stage_collector[2][c] && stage_register[2][s];
      end
    end
  end

  // broadcast the uniform words of the dispatching collector
  always_comb begin
    broadcast = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      broadcast = broadcast | (stage_collector[3][c] ? uniform_word[c] : '0);
    end
  end

  // load the output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      opd_valid <= 1'b0;
    end else begin
      opd_valid <= stage_valid[3];
    end
  end

  // Hold the outputs at the edge that clears the schedule, since the interface keeps them until the next dispatch.
  opc_clock_gate u_desc_gate (
    .clk(clk),
    .enable(stage_valid[3] && !reset),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    opd_desc <= stage_desc[3];
  end

endmodule
