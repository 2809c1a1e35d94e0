// Operand collector control

module opc_collector
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // allocation from the intake
  input  logic [COLLECTORS-1:0] allocate,
  input  logic allocate_here,
  input  entry_t entry,

  // arbitration outcome
  input  logic [SOURCES-1:0] granted,
  input  logic candidate,
  input  logic complete,

  // uniform read data
  input  logic [UNIFORM_BANKS-1:0][SOURCES-1:0] uniform_load,
  input  logic [UNIFORM_BANKS-1:0][WORD_BITS-1:0] uniform_data,

  // state for the arbiter
  output logic valid,
  output logic first,
  output logic [SOURCES-1:0] pending,
  output logic [SOURCES-1:0][READ_BANKS-1:0] bank,
  output logic [SOURCES-1:0][ADDRESS_BITS-1:0] row,
  output logic [SOURCES-1:0][SOURCES-1:0] shared,
  output logic [COLLECTORS-1:0] older,
  output logic starving_next,

  // instruction for dispatch
  output logic [DESC_BITS-1:0] desc,
  output logic [SOURCES-1:0] from_register,
  output logic [SOURCES-1:0] from_uniform,
  output logic [SOURCES-1:0] word,
  output logic [SOURCES-1:0][WORD_BITS-1:0] uniform_word
);

  logic [1:0] denials;
  logic denied;

  assign denied = candidate && !complete;

  // track the pending set and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      first <= 1'b0;
      pending <= '0;
    end else begin
      valid <= allocate_here || (valid && !complete);
      first <= allocate_here;
      if (allocate_here) begin
        pending <= entry.from_register | entry.from_uniform;
      end else begin
        // A denied candidate keeps its granted reads pending and repeats them.
        pending <= pending & (~granted | {SOURCES{denied}});
      end
    end
  end

  // order by age against the other collectors
  always_ff @(posedge clk) begin
    if (reset) begin
      older <= '0;
    end else if (allocate_here) begin
      older <= '0;
    end else begin
      older <= older | allocate;
    end
  end

  // count denied completions
  always_ff @(posedge clk) begin
    if (reset) begin
      denials <= 2'd0;
    end else if (allocate_here) begin
      denials <= 2'd0;
    end else if (denied && denials != 2'd2) begin
      denials <= denials + 2'd1;
    end
  end

  assign starving_next = valid && !complete && (denials == 2'd2 || (denials == 2'd1 && denied));

  // A collector that is free or released loads the queue head whether or not it is allocated, which keeps the allocation choice off the wide enable.
  always_ff @(posedge clk) begin
    if (!valid || complete) begin
      bank <= entry.bank;
      row <= entry.row;
      shared <= entry.shared;
      desc <= entry.desc;
      from_register <= entry.from_register;
      from_uniform <= entry.from_uniform;
      word <= entry.word;
    end
  end

  // land uniform words
  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (uniform_load[0][s]) begin
        uniform_word[s] <= uniform_data[0];
      end else if (uniform_load[1][s]) begin
        uniform_word[s] <= uniform_data[1];
      end
    end
  end

endmodule
