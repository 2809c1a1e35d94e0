// Operand collector package

package opc_pkg;

  // sizing
  localparam int COLLECTORS = 3;
  localparam int SOURCES = 3;
  localparam int BANKS = 4;
  localparam int SLICES = 4;
  localparam int LANES = 16;
  localparam int ROW_BITS = 512;
  localparam int SLICE_BITS = ROW_BITS / SLICES;
  localparam int ROWS = 256;
  localparam int REMAP_ENTRIES = 32;
  localparam int FIFO_ENTRIES = 8;
  localparam int FIFO_POINTER_BITS = 4;

  // derived sizes
  localparam int UNIFORM_BANKS = 2;
  localparam int READ_BANKS = BANKS + UNIFORM_BANKS;
  localparam int ADDRESS_BITS = 8;
  localparam int REGISTER_BITS = 10;
  localparam int WORD_BITS = 32;
  localparam int UNIFORM_ROW_BITS = 64;
  localparam int SLICE_LANES = LANES / SLICES;
  localparam int PRELOAD_BITS = 64;

  // descriptor fields
  localparam int DESC_BITS = 64;
  localparam int TAG_LSB = 0;
  localparam int TAG_BITS = 6;
  localparam int OPCODE_LSB = 6;
  localparam int MASK_LSB = 12;
  localparam int SRC_LSB = 28;
  localparam int SRC_BITS = 12;

  // source kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_UNIFORM = 2'd2;

  // preload packet types
  localparam logic [3:0] PACKET_UNIFORM = 4'h1;
  localparam logic [3:0] PACKET_REMAP = 4'h2;
  localparam logic [3:0] PACKET_POLICY = 4'h3;

  // arbiter policies
  localparam logic POLICY_OLDEST = 1'b0;
  localparam logic POLICY_ROUND_ROBIN = 1'b1;

  // translated instruction, as held in the queue and the collectors
  typedef struct packed {
    logic [DESC_BITS-1:0] desc;
    logic [SOURCES-1:0] from_register;
    logic [SOURCES-1:0] from_uniform;
    logic [SOURCES-1:0][READ_BANKS-1:0] bank;
    logic [SOURCES-1:0][ADDRESS_BITS-1:0] row;
    logic [SOURCES-1:0] word;
    logic [SOURCES-1:0][SOURCES-1:0] shared;
  } entry_t;

endpackage
