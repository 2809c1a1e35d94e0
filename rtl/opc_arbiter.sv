// Bank arbiter and completion choice

module opc_arbiter
  import opc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic policy,

  // collector state
  input  logic [COLLECTORS-1:0] valid,
  input  logic [COLLECTORS-1:0] first,
  input  logic [COLLECTORS-1:0][SOURCES-1:0] pending,
  input  logic [COLLECTORS-1:0][SOURCES-1:0][READ_BANKS-1:0] bank,
  input  logic [COLLECTORS-1:0][SOURCES-1:0][ADDRESS_BITS-1:0] row,
  input  logic [COLLECTORS-1:0][SOURCES-1:0][SOURCES-1:0] shared,
  input  logic [COLLECTORS-1:0][SOURCES-1:0] word,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] older,

  // write-back port
  input  logic wb_valid,
  input  logic [REGISTER_BITS-1:0] wb_addr,

  // uniform write request
  input  logic preload_write,
  input  logic preload_bank,
  input  logic [ADDRESS_BITS-1:0] preload_row,

  // outcome for the collectors
  output logic [COLLECTORS-1:0][SOURCES-1:0] granted,
  output logic [COLLECTORS-1:0] candidate,
  output logic [COLLECTORS-1:0] complete,

  // register bank commands and read routes
  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0] bank_address,
  output logic [BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] bank_route,

  // uniform bank commands and read routes
  output logic [UNIFORM_BANKS-1:0] uniform_enable,
  output logic [UNIFORM_BANKS-1:0] uniform_write,
  output logic [UNIFORM_BANKS-1:0][ADDRESS_BITS-1:0] uniform_address,
  output logic [UNIFORM_BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] uniform_route,
  output logic [UNIFORM_BANKS-1:0] uniform_word
);

  logic write_back_valid;
  logic [REGISTER_BITS-1:0] write_back_address;
  logic [READ_BANKS-1:0] override;
  logic [READ_BANKS-1:0][ADDRESS_BITS-1:0] override_row;
  logic [READ_BANKS-1:0][COLLECTORS-1:0] pointer;
  logic [READ_BANKS-1:0][COLLECTORS-1:0][COLLECTORS-1:0] rotation;
  logic [READ_BANKS-1:0][COLLECTORS-1:0][COLLECTORS-1:0] priority_over;
  logic [READ_BANKS-1:0][COLLECTORS-1:0] request;
  logic [READ_BANKS-1:0][COLLECTORS-1:0] win;
  logic [COLLECTORS-1:0][SOURCES-1:0] lowest;
  logic [READ_BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] route;
  logic [READ_BANKS-1:0] enable;
  logic [READ_BANKS-1:0][ADDRESS_BITS-1:0] address;
  logic [COLLECTORS-1:0][COLLECTORS-1:0] beats;
  logic [BANKS-1:0][COLLECTORS-1:0][SOURCES-1:0] bank_route_delay;

  // register the write-back port
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_back_address <= wb_addr;
  end

  // find the writes that take a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      override[b] = write_back_valid && write_back_address[1:0] == b[1:0];
      override_row[b] = write_back_address[REGISTER_BITS-1:2];
    end
    for (int u = 0; u < UNIFORM_BANKS; u++) begin
      override[BANKS+u] = preload_write && preload_bank == u[0];
      override_row[BANKS+u] = preload_row;
    end
  end

  // derive the round-robin order from each pointer
  always_comb begin
    for (int b = 0; b < READ_BANKS; b++) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        for (int d = 0; d < COLLECTORS; d++) begin
          rotation[b][c][d] = 1'b0;
          for (int p = 0; p < COLLECTORS; p++) begin
            if ((c - p + COLLECTORS) % COLLECTORS < (d - p + COLLECTORS) % COLLECTORS) begin
              rotation[b][c][d] = rotation[b][c][d] | pointer[b][p];
            end
          end
          priority_over[b][c][d] = policy == POLICY_ROUND_ROBIN ? rotation[b][c][d] : older[c][d];
        end
      end
    end
  end

  // collect the requests of each bank
  always_comb begin
    for (int b = 0; b < READ_BANKS; b++) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        request[b][c] = 1'b0;
        for (int s = 0; s < SOURCES; s++) begin
          request[b][c] = request[b][c] | (pending[c][s] && bank[c][s][b]);
        end
      end
    end
  end

  // favour the lowest source within a collector
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < SOURCES; s++) begin
        lowest[c][s] = 1'b1;
        for (int t = 0; t < s; t++) begin
          lowest[c][s] = lowest[c][s] && !(pending[c][t] && shared[c][s][t]);
        end
      end
    end
  end

  // pick one collector for each bank
  always_comb begin
    for (int b = 0; b < READ_BANKS; b++) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        win[b][c] = request[b][c] && !override[b];
        for (int d = 0; d < COLLECTORS; d++) begin
          if (d != c) begin
            win[b][c] = win[b][c] && (!request[b][d] || priority_over[b][c][d]);
          end
        end
      end
    end
  end

  // grant the reads
  always_comb begin
    granted = '0;
    for (int b = 0; b < READ_BANKS; b++) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          route[b][c][s] = win[b][c] && pending[c][s] && bank[c][s][b] && lowest[c][s];
          granted[c][s] = granted[c][s] | route[b][c][s];
        end
      end
    end
  end

  // form the bank commands from the per-bank priority
  always_comb begin
    for (int b = 0; b < READ_BANKS; b++) begin
      enable[b] = override[b] || (|request[b]);
      address[b] = override[b] ? override_row[b] : '0;
      for (int c = 0; c < COLLECTORS; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          address[b] = address[b] | (route[b][c][s] ? row[c][s] : '0);
        end
      end
    end
  end

  assign bank_enable = enable[BANKS-1:0];
  assign bank_write = override[BANKS-1:0];
  assign bank_address = address[BANKS-1:0];
  assign uniform_enable = enable[READ_BANKS-1:BANKS];
  assign uniform_write = override[READ_BANKS-1:BANKS];
  assign uniform_address = address[READ_BANKS-1:BANKS];
  assign uniform_route = route[READ_BANKS-1:BANKS];

  // pass on the word of each uniform read
  always_comb begin
    for (int u = 0; u < UNIFORM_BANKS; u++) begin
      uniform_word[u] = 1'b0;
      for (int c = 0; c < COLLECTORS; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          uniform_word[u] = uniform_word[u] | (route[BANKS+u][c][s] && word[c][s]);
        end
      end
    end
  end

  // choose one completion among the candidates
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      candidate[c] = valid[c];
      for (int s = 0; s < SOURCES; s++) begin
        candidate[c] = candidate[c] && (!pending[c][s] || granted[c][s]);
      end
    end
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int d = 0; d < COLLECTORS; d++) begin
        beats[c][d] = first[c] || (older[c][d] && !first[d]);
      end
    end
    for (int c = 0; c < COLLECTORS; c++) begin
      complete[c] = candidate[c];
      for (int d = 0; d < COLLECTORS; d++) begin
        if (d != c) begin
          complete[c] = complete[c] && (!candidate[d] || beats[c][d]);
        end
      end
    end
  end

  // move each pointer past the granted collector
  always_ff @(posedge clk) begin
    for (int b = 0; b < READ_BANKS; b++) begin
      if (reset) begin
        pointer[b] <= COLLECTORS'(1);
      end else if (|win[b]) begin
        pointer[b] <= {win[b][COLLECTORS-2:0], win[b][COLLECTORS-1]};
      end
    end
  end

  // delay register routes to the crossbar
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_route_delay <= '0;
      bank_route <= '0;
    end else begin
      bank_route_delay <= route[BANKS-1:0];
      bank_route <= bank_route_delay;
    end
  end

  // check the invariants
  assert property (@(posedge clk) disable iff (reset) (complete & (complete - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (reset) ((candidate & first) & ((candidate & first) - 1'b1)) == '0);

endmodule
