// Uniform store

module opc_uniform_bank
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // commands from the arbiter
  input  logic [UNIFORM_BANKS-1:0] enable,
  input  logic [UNIFORM_BANKS-1:0] write,
  input  logic [UNIFORM_BANKS-1:0][ADDRESS_BITS-1:0] address,
  input  logic [UNIFORM_ROW_BITS-1:0] write_data,
  input  logic [UNIFORM_BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] route,
  input  logic [UNIFORM_BANKS-1:0] word,

  // words for the collectors
  output logic [UNIFORM_BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] load,
  output logic [UNIFORM_BANKS-1:0][WORD_BITS-1:0] data
);

  localparam int DELAY = 3;

  logic [UNIFORM_BANKS-1:0] command_enable;
  logic [UNIFORM_BANKS-1:0] command_write;
  logic [UNIFORM_BANKS-1:0][ADDRESS_BITS-1:0] command_address;
  logic [UNIFORM_ROW_BITS-1:0] command_data;
  logic [UNIFORM_BANKS-1:0] read_issued;
  logic [UNIFORM_BANKS-1:0][UNIFORM_ROW_BITS-1:0] macro_data;
  logic [UNIFORM_BANKS-1:0][UNIFORM_ROW_BITS-1:0] read_data;
  logic [DELAY-1:0][UNIFORM_BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] route_delay;
  logic [DELAY-1:0][UNIFORM_BANKS-1:0] word_delay;

  // register the commands
  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= '0;
      command_write <= '0;
      read_issued <= '0;
    end else begin
      command_enable <= enable;
      command_write <= write;
      read_issued <= command_enable & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= address;
    command_data <= write_data;
  end

  // read into registers beside the macros
  for (genvar u = 0; u < UNIFORM_BANKS; u++) begin : bank
    opc_sram_256x64 u_sram (
      .clk(clk),
      .enable(command_enable[u]),
      .write(command_write[u]),
      .address(command_address[u]),
      .write_data(command_data),
      .read_data(macro_data[u])
    );

    // The macro output is undefined after a cycle without a read, so the read register loads only after a read.
    always_ff @(posedge clk) begin
      if (read_issued[u]) begin
        read_data[u] <= macro_data[u];
      end
    end
  end

  // carry each route to its read register
  always_ff @(posedge clk) begin
    if (reset) begin
      route_delay <= '0;
    end else begin
      route_delay <= {route_delay[DELAY-2:0], route};
    end
  end

  always_ff @(posedge clk) begin
    word_delay <= {word_delay[DELAY-2:0], word};
  end

  // pick the word of each read
  assign load = route_delay[DELAY-1];

  always_comb begin
    for (int u = 0; u < UNIFORM_BANKS; u++) begin
      data[u] = word_delay[DELAY-1][u] ? read_data[u][2*WORD_BITS-1:WORD_BITS] : read_data[u][WORD_BITS-1:0];
    end
  end

endmodule
