// Unit testbench of the partition's table lookup, measured at its own ports.
module btu_part_table_tb;

  localparam int ENTRIES = 1024;
  localparam int MOST_CYCLES = 3;
  localparam int SEARCH_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 30000;

  // CLOCK
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // LOOKUP PORTS
  logic rst_n = 1'b0;
  logic [9:0] lookup_index = '0;
  logic lookup_enable = 1'b0;
  logic [127:0] lookup_coeff;
  logic write_enable = 1'b0;
  logic [9:0] write_index = '0;
  logic [127:0] write_data = '0;

  btu_part_table dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_index  (lookup_index),
    .lookup_enable (lookup_enable),
    .lookup_coeff  (lookup_coeff),
    .write_enable  (write_enable),
    .write_index   (write_index),
    .write_data    (write_data)
  );

  logic [127:0] entries [ENTRIES];
  int errors = 0;
  int cycle = 0;
  int latency = 0;
  int lookups = 0;

  // Inputs change and outputs are read just after each edge, as a register would do.
  task automatic step();
    @(posedge clk);
    #(period_ns / 10.0);
    cycle++;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Every entry differs from every other in both halves, because the index sits in
  // the low bits of half 0 and its complement in the low bits of half 1.
  function automatic logic [127:0] make_entry(logic [9:0] index);
    return {$urandom, $urandom, 22'($urandom), ~index, $urandom, $urandom, 22'($urandom), index};
  endfunction

  // WRITES
  // The partition writes at most one entry every two cycles, so the bench does too.
  task automatic write_entry(logic [9:0] index);
    entries[index] = make_entry(index);
    step();
    write_enable = 1'b1;
    write_index = index;
    write_data = entries[index];
    step();
    write_enable = 1'b0;
    write_index = 10'($urandom);
    write_data = {4{$urandom}};
  endtask

  // ISOLATED LOOKUP
  // The index changes just after an edge, and the edges are counted until the entry shows.
  task automatic measure(logic [9:0] index);
    int seen = 0;

    step();
    lookup_enable = 1'b1;
    lookup_index = index;
    for (int edges = 1; edges <= SEARCH_CYCLES; edges++) begin
      step();
      if (seen == 0 && lookup_coeff === entries[index])
        seen = edges;
      else if (seen != 0 && lookup_coeff !== entries[index])
        fail($sformatf("entry %03h did not hold after %0d edges", index, seen));
    end
    lookups++;

    if (seen == 0)
      fail($sformatf("entry %03h not seen within %0d edges: %032h", index, SEARCH_CYCLES, lookup_coeff));
    else if (seen > latency)
      latency = seen;
  endtask

  // BACK-TO-BACK LOOKUPS
  // A new index after every edge. After edge n the coefficients hold the entry of
  // the index applied after edge n - latency.
  task automatic stream(int indices [$]);
    int applied [$];

    for (int number = 0; number < indices.size() + latency; number++) begin
      step();
      if (number >= latency)
        check(applied.pop_front());
      if (number < indices.size()) begin
        lookup_enable = 1'b1;
        lookup_index = 10'(indices[number]);
        applied.push_back(indices[number]);
      end
    end
  endtask

  task automatic check(int index);
    lookups++;
    if (lookup_coeff !== entries[index])
      fail($sformatf("entry %03h: half 1 %016h half 0 %016h, expected %016h %016h", index,
                     lookup_coeff[127:64], lookup_coeff[63:0], entries[index][127:64], entries[index][63:0]));
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    int indices [$];

    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();

    // every entry, in scrambled order
    for (int number = 0; number < ENTRIES; number++)
      write_entry(10'(number * 389));
    repeat (4) step();

    // latency on the first, last and a random row of every bank
    for (int bank = 0; bank < 4; bank++) begin
      measure(10'({bank[1:0], 8'h00}));
      measure(10'({bank[1:0], 8'hff}));
      measure(10'({bank[1:0], 8'($urandom)}));
    end
    if (latency == 0) begin
      $display("BENCH FAIL no lookup was measured");
      $finish;
    end
    $display("FIGURE lookup_cycles %0d", latency);
    if (latency > MOST_CYCLES)
      fail($sformatf("lookup takes %0d cycles, more than %0d", latency, MOST_CYCLES));

    // banks in turn, one row
    for (int round = 0; round < 8; round++)
      for (int bank = 0; bank < 4; bank++)
        indices.push_back({bank[1:0], 8'(round * 37)});
    // one bank, rows in turn
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 16; row++)
        indices.push_back({bank[1:0], 8'(row * 17 + bank)});
    // the same index twice, then a neighbour
    for (int number = 0; number < 32; number++) begin
      indices.push_back(number * 33 % ENTRIES);
      indices.push_back(number * 33 % ENTRIES);
      indices.push_back((number * 33 + 1) % ENTRIES);
    end
    // every entry in order, then at random
    for (int index = 0; index < ENTRIES; index++)
      indices.push_back(index);
    repeat (1024)
      indices.push_back($urandom_range(ENTRIES - 1, 0));
    stream(indices);

    // rewrite some entries and read them back
    lookup_enable = 1'b0;
    indices.delete();
    for (int number = 0; number < 64; number++) begin
      write_entry(10'(number * 16 + number % 16));
      indices.push_back(number * 16 + number % 16);
    end
    repeat (4) step();
    stream(indices);

    $display("%0d lookups checked", lookups);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
