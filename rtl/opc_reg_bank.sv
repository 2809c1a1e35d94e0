// One register bank in one lane slice

module opc_reg_bank
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // command from the arbiter
  input  logic enable,
  input  logic write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [SLICE_BITS-1:0] write_data,

  // read register
  output logic [SLICE_BITS-1:0] read_data
);

  // Every slice registers its own copy of the command, so the long wire from the arbiter gets a whole cycle.
  // The keep attributes stop synthesis from merging the copies of the four slices.
  (* keep *) logic command_enable;
  (* keep *) logic command_write;
  (* keep *) logic [ADDRESS_BITS-1:0] command_address;
  logic read_issued;
  logic [SLICE_BITS-1:0] macro_data;
  logic read_clk;

  // copy the bank command
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_enable <= enable;
      command_write <= write;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    command_address <= address;
  end

  opc_sram_256x128 u_sram (
    .clk(clk),
    .enable(command_enable),
    .write(command_write),
    .address(command_address),
    .write_data(write_data),
    .read_data(macro_data)
  );

  // The macro output is undefined after a cycle without a read, so the read register loads only after a read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= command_enable && !command_write;
    end
  end

  opc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
