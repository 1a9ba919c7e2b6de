// Scan shift through all 16 chains of a TCC netlist
module tcc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int CHECKED_BITS = 400;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic cell_tready;
  logic clus_valid;
  logic [63:0] clus_data;
  logic clus_last;
  logic ring_out;

  // Shift mode: both clocks at 10 ns, both reset pins high, scan_en high,
  // the functional inputs at rest.
  tcc dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .cell_tvalid (1'b0),
    .cell_tdata  (128'd0),
    .cell_tlast  (1'b0),
    .cell_tready (cell_tready),
    .clus_valid  (clus_valid),
    .clus_data   (clus_data),
    .clus_last   (clus_last),
    .clus_ready  (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int unsigned pattern [CHAINS];
  int errors = 0;
  int cycles = 0;

  // Each chain gets its own stream, so that two chains crossed over show.
  function automatic bit next_bit(int chain);
    int unsigned state = pattern[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern[chain] = state;
    return state[7];
  endfunction

  // Delay at which a chain's output first follows its input, or 0.
  function automatic int stages_seen(int chain);
    for (int stages = 1; stages + CHECKED_BITS <= cycles; stages++) begin
      bit inverted;
      bit matched;
      inverted = stages[0];
      matched = 1'b1;
      for (int t = stages - 1; t < cycles && matched; t++)
        if (seen[chain][t] != (sent[chain][t - stages + 1] ^ inverted)) matched = 1'b0;
      if (matched) return stages;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length given for chain %0d (+length%0d=N)", chain, chain);
        errors++;
        length[chain] = 1;
      end
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d stages need more than %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // shift, driving at the falling edge and sampling before the next one
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = next_bit(chain);
        scan_in[chain] = sent[chain][t];
      end
      #5 core_clk = 1'b1;
      ring_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      #1 core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    // After edge t a chain of L stages shows the bit sent before edge
    // t - L + 1, inverted when L is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      int wrong;
      bit inverted;
      stages = length[chain];
      wrong = 0;
      inverted = stages[0];
      for (int t = stages - 1; t < cycles; t++)
        if (seen[chain][t] != (sent[chain][t - stages + 1] ^ inverted)) wrong++;
      if (wrong == 0) begin
        $display("chain %2d: %4d stages, %0d bits checked", chain, stages, cycles - stages + 1);
      end else begin
        int found;
        found = stages_seen(chain);
        errors++;
        if (found > 0)
          $display("ERROR chain %0d: %0d of %0d bits wrong for %0d stages; the pattern comes out after %0d stages",
                   chain, wrong, cycles - stages + 1, stages, found);
        else
          $display("ERROR chain %0d: %0d of %0d bits wrong for %0d stages; the pattern never comes out",
                   chain, wrong, cycles - stages + 1, stages);
      end
    end

    $display("%0d chains, %0d shift cycles, %0d errors", CHAINS, cycles, errors);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
