// Lane slice datapath

module opc_lane_slice
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // write-back port, this slice's lanes
  input  logic wb_valid,
  input  logic [SLICE_BITS-1:0] wb_data,

  // bank commands and read routes
  input  logic [BANKS-1:0] bank_enable,
  input  logic [BANKS-1:0] bank_write,
  input  logic [BANKS-1:0][ADDRESS_BITS-1:0] bank_address,
  input  logic [BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] bank_route,

  // dispatch
  input  logic dispatch_valid,
  input  logic [COLLECTORS-1:0][SOURCES-1:0] dispatch_select,
  input  logic [SOURCES-1:0] dispatch_uniform,
  input  logic [SOURCES-1:0][WORD_BITS-1:0] broadcast,

  // operand port, this slice's lanes
  output logic [SOURCES-1:0][SLICE_BITS-1:0] operand
);

  // Control from the control column is registered again in every slice, so the long wire gets a whole cycle.
  // The keep attributes stop synthesis from merging the copies of the four slices.
  (* keep *) logic write_pending;
  (* keep *) logic [COLLECTORS-1:0][SOURCES-1:0][BANKS-1:0] slot_select;
  (* keep *) logic output_valid;
  (* keep *) logic [COLLECTORS-1:0][SOURCES-1:0] output_select;
  (* keep *) logic [SOURCES-1:0] output_uniform;

  logic [SLICE_BITS-1:0] write_back_data;
  logic [SLICE_BITS-1:0] write_data;
  logic [BANKS-1:0][SLICE_BITS-1:0] read_data;
  logic [COLLECTORS-1:0][SOURCES-1:0][SLICE_BITS-1:0] contribution;
  logic [SOURCES-1:0][SLICE_BITS-1:0] operand_next;
  logic write_back_clk;
  logic write_clk;
  logic output_clk;

  // copy the control
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      output_valid <= 1'b0;
      output_select <= '0;
      output_uniform <= '0;
      slot_select <= '0;
    end else begin
      write_pending <= wb_valid;
      output_valid <= dispatch_valid;
      output_select <= dispatch_select;
      output_uniform <= dispatch_uniform;
      for (int c = 0; c < COLLECTORS; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          for (int b = 0; b < BANKS; b++) begin
            slot_select[c][s][b] <= bank_route[b][c][s];
          end
        end
      end
    end
  end

  // register the write-back at the north edge
  opc_clock_gate u_write_back_gate (
    .clk(clk),
    .enable(wb_valid),
    .scan_en(scan_en),
    .gated_clk(write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back_data <= wb_data;
  end

  // hold the write data beside the macros
  opc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_pending),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_back_data;
  end

  // instantiate the register banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    opc_reg_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(write_data),
      .read_data(read_data[b])
    );
  end

  // load the collector slots through the read crossbar
  for (genvar c = 0; c < COLLECTORS; c++) begin : collector
    for (genvar s = 0; s < SOURCES; s++) begin : source
      logic slot_clk;
      logic [SLICE_BITS-1:0] crossbar;
      logic [SLICE_BITS-1:0] slot;

      always_comb begin
        crossbar = '0;
        for (int b = 0; b < BANKS; b++) begin
          crossbar = crossbar | (slot_select[c][s][b] ? read_data[b] : '0);
        end
      end

      opc_clock_gate u_slot_gate (
        .clk(clk),
        .enable(|slot_select[c][s]),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= crossbar;
      end

      assign contribution[c][s] = output_select[c][s] ? slot : '0;
    end
  end

  // select the operands
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      operand_next[s] = output_uniform[s] ? {SLICE_LANES{broadcast[s]}} : '0;
      for (int c = 0; c < COLLECTORS; c++) begin
        operand_next[s] = operand_next[s] | contribution[c][s];
      end
    end
  end

  // load the output registers at the north edge
  opc_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_valid && !reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    operand <= operand_next;
  end

endmodule
