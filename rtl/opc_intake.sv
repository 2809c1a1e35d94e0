// Instruction intake and collector allocation

module opc_intake
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic ready_allow,

  // issue port
  input  logic iss_valid,
  input  logic [DESC_BITS-1:0] iss_desc,
  output logic iss_ready,

  // remap lookup
  output logic [SOURCES-1:0][4:0] remap_slot,
  input  logic [SOURCES-1:0] remap_valid,
  input  logic [SOURCES-1:0][REGISTER_BITS-1:0] remap_base,

  // collector allocation
  input  logic [COLLECTORS-1:0] busy,
  input  logic [COLLECTORS-1:0] complete,
  input  logic starving_next,
  output logic [COLLECTORS-1:0] allocate,
  output entry_t head
);

  logic input_valid;
  logic [DESC_BITS-1:0] input_desc;
  logic input_held;
  entry_t input_entry;
  entry_t held_entry;
  entry_t fresh_entry;
  entry_t queue [2];
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic head_valid;
  logic [COLLECTORS-1:0] available;
  logic depart;
  logic accept;
  logic move;
  logic input_valid_next;
  logic [1:0] count_next;

  assign accept = iss_valid && iss_ready;

  // register the issue port
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_desc <= iss_desc;
    end
  end

  // look up the uniform slots
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      remap_slot[s] = input_desc[SRC_LSB + s * SRC_BITS + 7 +: 5];
    end
  end

  // translate the sources
  always_comb begin
    fresh_entry = '0;
    fresh_entry.desc = input_desc;
    for (int s = 0; s < SOURCES; s++) begin
      logic [SRC_BITS-1:0] field;
      logic [REGISTER_BITS-1:0] operand;
      logic [REGISTER_BITS-1:0] constant;

      field = input_desc[SRC_LSB + s * SRC_BITS +: SRC_BITS];
      operand = field[SRC_BITS-1:2];
      constant = remap_base[s] + {5'd0, operand[4:0]};
      if (field[1:0] == KIND_REGISTER) begin
        fresh_entry.from_register[s] = 1'b1;
        fresh_entry.bank[s][{1'b0, operand[1:0]}] = 1'b1;
        fresh_entry.row[s] = operand[9:2];
      end else if (field[1:0] == KIND_UNIFORM && remap_valid[s]) begin
        fresh_entry.from_uniform[s] = 1'b1;
        fresh_entry.bank[s][BANKS + 32'(constant[1])] = 1'b1;
        fresh_entry.row[s] = constant[9:2];
        fresh_entry.word[s] = constant[0];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int t = 0; t < s; t++) begin
        fresh_entry.shared[s][t] = |(fresh_entry.bank[s] & fresh_entry.bank[t]);
      end
    end
  end

  // An instruction that waits in the input register keeps the translation of its first cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_held <= 1'b0;
    end else begin
      input_held <= input_valid && !move;
    end
  end

  always_ff @(posedge clk) begin
    if (!input_held) begin
      held_entry <= fresh_entry;
    end
  end

  assign input_entry = input_held ? held_entry : fresh_entry;

  // allocate the head to the lowest free or released collector
  assign head_valid = count != 2'd0;
  assign head = queue[read_pointer];
  assign available = ~busy | complete;

  always_comb begin
    logic taken;

    taken = 1'b0;
    for (int c = 0; c < COLLECTORS; c++) begin
      allocate[c] = head_valid && available[c] && !taken;
      taken = taken || available[c];
    end
  end

  assign depart = head_valid && (|available);

  // The input register waits for a queue entry that is free at the start of the cycle, which keeps the queue write off the allocation path.
  assign move = input_valid && count != 2'd2;

  // queue two descriptors
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      read_pointer <= read_pointer ^ depart;
      write_pointer <= write_pointer ^ move;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (move && write_pointer == e[0]) begin
        queue[e] <= input_entry;
      end
    end
  end

  // raise ready when the intake cannot fill before the next edge
  assign input_valid_next = accept || (input_valid && !move);
  assign count_next = count - {1'b0, depart} + {1'b0, move};

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= ready_allow && !starving_next && (2'({1'b0, input_valid_next}) + count_next) != 2'd3;
    end
  end

  // check the invariants
  assert property (@(posedge clk) disable iff (reset) !(accept && input_valid && !move));
  assert property (@(posedge clk) disable iff (reset) (allocate & (allocate - 1'b1)) == '0);

endmodule
