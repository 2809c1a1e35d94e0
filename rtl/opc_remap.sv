// Uniform remap table

module opc_remap
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // write from the preload parser
  input  logic write,
  input  logic [4:0] write_slot,
  input  logic write_valid,
  input  logic [REGISTER_BITS-1:0] write_base,

  // lookups for the three sources
  input  logic [SOURCES-1:0][4:0] slot,
  output logic [SOURCES-1:0] valid,
  output logic [SOURCES-1:0][REGISTER_BITS-1:0] base
);

  logic [REMAP_ENTRIES-1:0] entry_valid;
  logic [REMAP_ENTRIES-1:0][REGISTER_BITS-1:0] entry_base;

  // write one entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < REMAP_ENTRIES; e++) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
      end else if (write && write_slot == e[4:0]) begin
        entry_valid[e] <= write_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < REMAP_ENTRIES; e++) begin
      if (write && write_slot == e[4:0]) begin
        entry_base[e] <= write_base;
      end
    end
  end

  // read the lookups
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      valid[s] = entry_valid[slot[s]];
      base[s] = entry_base[slot[s]];
    end
  end

endmodule
