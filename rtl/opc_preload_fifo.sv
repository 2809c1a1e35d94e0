// Preload FIFO between the fabric and shader clocks

module opc_preload_fifo
  import opc_pkg::*;
(
  // fabric side
  input  logic clk_fabric,
  input  logic write_reset,
  input  logic pre_valid,
  input  logic pre_last,
  input  logic [PRELOAD_BITS-1:0] pre_data,
  output logic pre_credit,

  // shader side
  input  logic clk_shader,
  input  logic read_reset,
  input  logic pop,
  output logic head_valid,
  output logic head_last,
  output logic [PRELOAD_BITS-1:0] head_data
);

  localparam int POINTER_BITS = FIFO_POINTER_BITS;

  logic beat_valid;
  logic beat_last;
  logic [PRELOAD_BITS-1:0] beat_data;
  logic [FIFO_ENTRIES-1:0] storage_last;
  logic [FIFO_ENTRIES-1:0][PRELOAD_BITS-1:0] storage_data;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_binary_sync;
  logic [POINTER_BITS-1:0] issued;
  logic [POINTER_BITS-1:0] owed;
  logic full;
  logic push;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // register the preload port
  always_ff @(posedge clk_fabric) begin
    if (write_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pre_valid;
    end
  end

  always_ff @(posedge clk_fabric) begin
    beat_last <= pre_last;
    beat_data <= pre_data;
  end

  // synchronize the read pointer to the write side
  opc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_sync (
    .clk(clk_fabric),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_binary_sync = to_binary(read_gray_sync);

  // A beat sent without a credit is dropped when the FIFO is full.
  assign full = write_binary == (read_binary_sync ^ POINTER_BITS'(FIFO_ENTRIES));
  assign push = beat_valid && !full;

  always_ff @(posedge clk_fabric) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge clk_fabric) begin
    for (int e = 0; e < FIFO_ENTRIES; e++) begin
      if (push && write_binary[POINTER_BITS-2:0] == e[POINTER_BITS-2:0]) begin
        storage_last[e] <= beat_last;
        storage_data[e] <= beat_data;
      end
    end
  end

  // return one credit per free entry
  assign owed = read_binary_sync + POINTER_BITS'(FIFO_ENTRIES) - issued;

  always_ff @(posedge clk_fabric) begin
    if (write_reset) begin
      issued <= '0;
      pre_credit <= 1'b0;
    end else begin
      pre_credit <= owed != '0;
      issued <= issued + POINTER_BITS'(owed != '0);
    end
  end

  // synchronize the write pointer to the read side
  opc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_sync (
    .clk(clk_shader),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign head_valid = read_gray != write_gray_sync;
  assign head_last = storage_last[read_binary[POINTER_BITS-2:0]];
  assign head_data = storage_data[read_binary[POINTER_BITS-2:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk_shader) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

  // check the invariants
  assert property (@(posedge clk_shader) disable iff (read_reset) !(pop && !head_valid));

endmodule
