// Self-checking top-level testbench of the TCC
module tcc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  // The region interval is 2,700 cycles at eight lanes and scales inversely
  // with the lane count, as does the length of a sweep.
  localparam int LANES = tcc_pkg::LANES;
  localparam int GROUP_CYCLES = 8 / LANES;
  localparam int REGION_BUDGET = 2700 * 8 / LANES;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int POWER_UP_CORE_CYCLES = 48;
  localparam logic [47:0] RESET_THRESHOLDS = {16'd0, 16'd80, 16'd160};

  typedef logic [127:0] region_t [128];

  // Loop counts are variables, not constants, so that Verilator compiles
  // each loop body once instead of unrolling it at every call site.
  int ring_bits = 48;
  int probe_pairs = 70;
  int partial_bits = 20;
  int dense_resets = 4;
  int assert_offsets = 8;
  int release_offsets = 9;
  int ring_offsets = 3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cell_tvalid = 1'b0;
  logic [127:0] cell_tdata = '0;
  logic cell_tlast = 1'b0;
  logic cell_tready;
  logic clus_valid;
  logic [63:0] clus_data;
  logic clus_last;
  logic clus_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tcc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cell_tvalid (cell_tvalid),
    .cell_tdata  (cell_tdata),
    .cell_tlast  (cell_tlast),
    .cell_tready (cell_tready),
    .clus_valid  (clus_valid),
    .clus_data   (clus_data),
    .clus_last   (clus_last),
    .clus_ready  (clus_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  real core_period_ns = 0.889;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.217;
  int phase_steps = 8;
  int unsigned seed = 1;
  int ready_low_pct = 10;
  int ready_bursts = 0;
  int gap_pct = 0;
  int budget_cycles = 0;
  longint timeout_cycles = 3000000;
  longint stall_limit = 30000;

  // Random streams: 0 ready, 1 input gaps, 2 probe contents, 3 thresholds and offsets
  int unsigned random_state [4] = '{default: 32'h1};

  function automatic int unsigned random_next(int stream);
    int unsigned state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(int stream, int limit);
    int unsigned bound = limit;
    return int'(random_next(stream) % bound);
  endfunction

  // Results
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 40) $display("ERROR %s: further errors not printed", test_name);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Scoreboard
  logic [64:0] expected_words [$];
  longint region_end_cycles [$];
  longint words_checked = 0;
  longint beats_accepted = 0;
  int regions_sent = 0;
  int trailers_received = 0;
  int beat_index = 0;
  bit discarding = 1'b0;
  bit flush_on_reset = 1'b0;
  longint max_region_cycles = 0;
  int regions_timed = 0;

  // Zero fill after an early tlast keeps cell_tready low for the beats left.
  int fill_left = 0;

  function automatic void take_beat(logic last);
    beats_accepted++;
    last_progress = cycle;
    if (discarding) begin
      if (last) discarding = 1'b0;
    end else if (last || beat_index == 127) begin
      if (beat_index < 127) fill_left = 127 - beat_index;
      regions_sent++;
      region_end_cycles.push_back(cycle);
      beat_index = 0;
      if (!last) discarding = 1'b1;
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void take_word(logic [64:0] word);
    logic [64:0] expected;
    last_progress = cycle;
    if (expected_words.size() == 0) begin
      fail($sformatf("word %0d (region %0d): no word expected, got last=%0b data=%016h",
                     words_checked, trailers_received, word[64], word[63:0]));
    end else begin
      expected = expected_words.pop_front();
      if (word !== expected)
        fail($sformatf("word %0d (region %0d): expected last=%0b data=%016h, got last=%0b data=%016h",
                       words_checked, trailers_received, expected[64], expected[63:0], word[64], word[63:0]));
    end
    if (word[64] && candidate_trailers.size() >= 4) begin
      if (word !== candidate_trailers[0]) begin
        for (int c = 1; c < 4; c++) begin
          if (word === candidate_trailers[c])
            note($sformatf("trailer of region %0d matches thresholds Tb %0d Tg %0d Ts %0d, expected Tb %0d Tg %0d Ts %0d",
                           trailers_received, candidate_sets[c][47:32], candidate_sets[c][31:16],
                           candidate_sets[c][15:0], candidate_sets[0][47:32], candidate_sets[0][31:16],
                           candidate_sets[0][15:0]));
        end
      end
      for (int c = 0; c < 4; c++) begin
        void'(candidate_sets.pop_front());
        void'(candidate_trailers.pop_front());
      end
    end
    words_checked++;
    if (word[64]) begin
      trailers_received++;
      if (region_end_cycles.size() != 0) begin
        longint taken = cycle - region_end_cycles.pop_front();
        regions_timed++;
        if (taken > max_region_cycles) max_region_cycles = taken;
        if (budget_cycles > 0 && taken > budget_cycles)
          fail($sformatf("region %0d took %0d cycles from its last beat to its trailer, budget %0d",
                         trailers_received - 1, taken, budget_cycles));
      end else begin
        fail($sformatf("trailer %0d arrived for a region that was never sent", trailers_received - 1));
      end
    end
  endfunction

  // Everything that was in flight is dropped by a core reset.
  function automatic void drop_in_flight();
    if (flush_on_reset) begin
      expected_words.delete();
      candidate_sets.delete();
      candidate_trailers.delete();
    end
    region_end_cycles.delete();
    regions_sent = trailers_received;
    beat_index = 0;
    discarding = 1'b0;
    fill_left = 0;
  endfunction

  // The ingest must be ready whenever the set it fills next is free. That set
  // is surely free once the region two before the next one has sent its
  // trailer, so the bench asks for cell_tready only then, or in mid-region,
  // or while beats are discarded. After a core reset it may rise one edge
  // later, so the count starts below zero there.
  int ready_owed_edges = 0;

  function automatic bit ready_owed();
    if (fill_left > 0) return 1'b0;
    if (beat_index != 0 || discarding) return 1'b1;
    return regions_sent - trailers_received <= 1;
  endfunction

  // Core port monitor
  //
  // Both reset pins are sampled twice before the logic sees them, so the
  // outputs must be low from the third edge that sees the pin low up to
  // and including the second edge that sees it high.
  bit core_pin_1 = 1'b1;
  bit core_pin_2 = 1'b1;
  bit core_in_reset = 1'b0;
  bit judging = 1'b0;
  bit presented = 1'b0;
  logic [64:0] presented_word = '0;
  int core_resets = 0;

  always @(posedge core_clk) begin : core_monitor
    bit was_in_reset;
    cycle = cycle + 1;
    was_in_reset = core_in_reset;
    core_in_reset = !core_pin_2;
    core_pin_2 = core_pin_1;
    core_pin_1 = core_rst_n;

    if (core_in_reset && !was_in_reset) begin
      if (!judging) $asserton;
      judging = 1'b1;
      core_resets++;
      drop_in_flight();
    end

    if (judging && !finished) begin
      if ($isunknown({cell_tready, clus_valid, clus_last}))
        fail($sformatf("control output unknown: cell_tready=%b clus_valid=%b clus_last=%b",
                       cell_tready, clus_valid, clus_last));
      if (core_in_reset) begin
        if (cell_tready !== 1'b0) fail("cell_tready high while the core is in reset");
        if (clus_valid !== 1'b0) fail("clus_valid high while the core is in reset");
        if (clus_last !== 1'b0) fail("clus_last high while the core is in reset");
        presented = 1'b0;
        ready_owed_edges = -1;
      end else begin
        if (presented && (clus_valid !== 1'b1 || {clus_last, clus_data} !== presented_word))
          fail($sformatf("cluster word changed before it was taken: held last=%0b data=%016h, now valid=%b last=%b data=%016h",
                         presented_word[64], presented_word[63:0], clus_valid, clus_last, clus_data));
        if (ready_owed()) ready_owed_edges++;
        else if (ready_owed_edges > 0) ready_owed_edges = 0;
        if (ready_owed_edges > 0 && cell_tready !== 1'b1)
          fail($sformatf("cell_tready low with a free set for the next beat (%0d regions in, %0d answered, beat %0d)",
                         regions_sent, trailers_received, beat_index));
        if (fill_left > 0) fill_left--;
        if (cell_tvalid && cell_tready === 1'b1) take_beat(cell_tlast);
        if (clus_valid === 1'b1 && clus_ready) take_word({clus_last, clus_data});
        presented = (clus_valid === 1'b1) && !clus_ready;
        presented_word = {clus_last, clus_data};
      end
    end
  end

  // Ring port monitor
  bit ring_pin_1 = 1'b1;
  bit ring_pin_2 = 1'b1;
  bit ring_in_reset = 1'b0;
  bit ring_judging = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    ring_cycle = ring_cycle + 1;
    ring_in_reset = !ring_pin_2;
    ring_pin_2 = ring_pin_1;
    ring_pin_1 = ring_rst_n;
    if (ring_in_reset) ring_judging = 1'b1;
    if (ring_judging && !ring_in_reset && !finished && $isunknown(ring_out))
      fail("ring_out unknown after the ring reset");
  end

  // Watchdog
  task automatic watchdog();
    forever begin
      @(posedge core_clk);
      if (!finished && (cycle - last_progress > stall_limit || cycle > timeout_cycles)) begin
        fail($sformatf("watchdog: no progress for %0d cycles, %0d words still expected, %0d of %0d trailers received",
                       cycle - last_progress, expected_words.size(), trailers_received, regions_sent));
        finish_run();
      end
    end
  endtask

  function automatic void mark_progress();
    last_progress = cycle;
  endfunction

  // Clocks
  task automatic core_clock();
    int period_ps = int'(core_period_ns * 1000.0);
    real high_ns = (period_ps / 2) / 1000.0;
    real low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  endtask

  // A probe can ask for the next rising ring edge to land a set time after
  // a rising core edge. The ring cycle is stretched to get there, which the
  // asynchronous ring allows.
  bit ring_align_request = 1'b0;
  real ring_align_ns = 0.0;

  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
      if (ring_align_request) begin
        @(posedge core_clk);
        #(ring_align_ns);
        ring_align_request = 1'b0;
      end
    end
  endtask

  // Called in the low half of a ring cycle.
  task automatic ring_align(real offset_ns);
    ring_align_ns = offset_ns;
    ring_align_request = 1'b1;
  endtask

  // Cluster stream sink
  int ready_force = 0;

  task automatic ready_driver();
    int burst = 0;
    forever begin
      @(negedge core_clk);
      if (ready_force == 1) begin
        clus_ready = 1'b0;
      end else if (ready_force == 2) begin
        clus_ready = 1'b1;
      end else if (burst > 0) begin
        clus_ready = 1'b0;
        burst--;
      end else if (ready_bursts != 0 && random_below(0, 2000) == 0) begin
        burst = 100 + random_below(0, 1400);
        clus_ready = 1'b0;
      end else begin
        clus_ready = random_below(0, 100) >= ready_low_pct;
      end
    end
  endtask

  // Cell stream source
  //
  // Every task below starts and ends just after a falling core edge, where
  // the bench drives its inputs.
  bit abort_beats = 1'b0;

  task automatic send_beat(input logic [127:0] data, input logic last, input bit gaps, output int edges);
    edges = 0;
    if (gaps) begin
      while (gap_pct > 0 && random_below(1, 100) < gap_pct) begin
        cell_tvalid = 1'b0;
        @(negedge core_clk);
      end
    end
    cell_tvalid = 1'b1;
    cell_tdata = data;
    cell_tlast = last;
    forever begin
      @(posedge core_clk);
      edges++;
      if (abort_beats) return;
      if (cell_tready === 1'b1) break;
    end
    @(negedge core_clk);
    cell_tvalid = 1'b0;
  endtask

  // The region sender and the region builder below are processes of their
  // own, served through request counters, so that Verilator compiles their
  // bodies once however many places call them.
  region_t region_buffer;
  int send_deadline = 0;
  int send_requests = 0;
  int sends_done = 0;

  // A deadline above zero is the latest edge, counted from the request, at
  // which the first beat must be taken.
  initial begin : region_sender
    region_t beats;
    int edges;
    forever begin
      wait (send_requests != sends_done);
      beats = region_buffer;
      for (int k = 0; k < 128; k++) begin
        send_beat(beats[k], k == 127, send_deadline == 0 || k > 0, edges);
        if (abort_beats) break;
        if (k == 0 && send_deadline > 0 && edges > send_deadline)
          fail($sformatf("first beat after the core reset taken at edge %0d after release, latest allowed %0d",
                         edges, send_deadline));
      end
      sends_done = send_requests;
    end
  end

  task automatic send_region(input int deadline);
    send_deadline = deadline;
    send_requests++;
    wait (sends_done == send_requests);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      mark_progress();
    end
  endtask

  // Waits until every region sent so far has been answered.
  task automatic wait_idle();
    @(negedge core_clk);
    while (trailers_received < regions_sent || (flush_on_reset && expected_words.size() != 0))
      @(negedge core_clk);
  endtask

  // Resets
  task automatic power_up();
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    wait (ring_rst_n === 1'b1);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    while (cycle <= POWER_UP_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mark_progress();
  endtask

  // Holds a beat on the cell stream through the reset, so that a beat taken
  // in reset shows. Returns at the falling edge where the pin is released.
  task automatic core_reset_pulse(int cycles);
    core_rst_n = 1'b0;
    abort_beats = 1'b1;
    cell_tdata = {8{16'hbeef}};
    cell_tlast = 1'b0;
    cell_tvalid = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      cell_tvalid = 1'b1;
    end
    core_rst_n = 1'b1;
    abort_beats = 1'b0;
    cell_tvalid = 1'b0;
    mark_progress();
  endtask

  // Returns at the first falling ring edge after release, so that the next
  // shift lands on the first edge after the synchronised reset falls.
  task automatic ring_reset_pulse(int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_content = RESET_THRESHOLDS;
    ring_known = 1'b1;
    holding_thresholds = RESET_THRESHOLDS;
    mark_progress();
  endtask

  // Ring
  bit ring_known = 1'b0;
  logic [47:0] ring_content = '0;
  logic [47:0] holding_thresholds = RESET_THRESHOLDS;
  int update_edges = 0;
  int shifts_done = 0;

  task automatic ring_shift_word(logic [47:0] word);
    logic [47:0] seen = '0;
    for (int i = 0; i < ring_bits; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[i];
      @(posedge ring_clk);
      seen[i] = ring_out;
      mark_progress();
    end
    shifts_done++;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (ring_known && seen !== ring_content)
      fail($sformatf("ring_out gave %012h while shifting, the register held %012h", seen, ring_content));
    ring_content = word;
    ring_known = 1'b1;
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_edges++;
    if (ring_known) holding_thresholds = ring_content;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_load(logic [47:0] word);
    ring_shift_word(word);
    ring_pulse_update();
  endtask

  // Case files
  logic [135:0] stim_memory [STIM_DEPTH];
  logic [67:0] expect_memory [EXPECT_DEPTH];
  int stim_count = 0;
  int expect_count = 0;

  function automatic bit load_case(string name);
    string stim_path = {case_dir, "/", name, ".stim.hex"};
    string expect_path = {case_dir, "/", name, ".expect.hex"};

    // Unread entries keep a flag above the data so a short file shows.
    foreach (stim_memory[i]) stim_memory[i] = {1'b1, 135'd0};
    foreach (expect_memory[i]) expect_memory[i] = {1'b1, 67'd0};
    $readmemh(stim_path, stim_memory);
    $readmemh(expect_path, expect_memory);

    if (stim_memory[0][135] || stim_memory[0] >= STIM_DEPTH - 1) begin
      fail($sformatf("cannot read a stimulus count from %s", stim_path));
      return 1'b0;
    end
    if (expect_memory[0][67] || expect_memory[0] >= EXPECT_DEPTH - 1) begin
      fail($sformatf("cannot read a word count from %s", expect_path));
      return 1'b0;
    end
    stim_count = int'(stim_memory[0]);
    expect_count = int'(expect_memory[0]);

    for (int i = 1; i <= stim_count; i++) begin
      if (stim_memory[i][135] || stim_memory[i][134:132] != 0 || stim_memory[i][131:128] > 5) begin
        fail($sformatf("%s: entry %0d is missing or has no valid kind", stim_path, i));
        return 1'b0;
      end
    end
    if (!stim_memory[stim_count + 1][135]) begin
      fail($sformatf("%s holds more entries than its count of %0d", stim_path, stim_count));
      return 1'b0;
    end
    for (int i = 1; i <= expect_count; i++) begin
      if (expect_memory[i][67:65] != 0) begin
        fail($sformatf("%s: word %0d is missing or wider than 65 bits", expect_path, i));
        return 1'b0;
      end
    end
    if (!expect_memory[expect_count + 1][67]) begin
      fail($sformatf("%s holds more words than its count of %0d", expect_path, expect_count));
      return 1'b0;
    end

    for (int i = 1; i <= expect_count; i++) expected_words.push_back(expect_memory[i][64:0]);
    note($sformatf("case %s: %0d entries, %0d words", name, stim_count, expect_count));
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    int edges;
    longint wait_start;
    flush_on_reset = 1'b0;
    if (!load_case(name)) return;
    power_up();

    for (int i = 1; i <= stim_count; i++) begin
      logic [3:0] kind = stim_memory[i][131:128];
      case (kind)
        4'd0, 4'd1: begin
          send_beat(stim_memory[i][127:0], kind == 4'd1, 1'b1, edges);
        end
        4'd2: begin
          // The region still in flight is the last one sent, counting a partial one.
          int in_flight = regions_sent + ((beat_index != 0 || discarding) ? 1 : 0);
          while (trailers_received < in_flight - 1) @(negedge core_clk);
          ring_load(stim_memory[i][47:0]);
          @(negedge core_clk);
        end
        4'd3: begin
          while (trailers_received < regions_sent) @(negedge core_clk);
          wait_ring_quiet();
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        4'd4: begin
          while (trailers_received < regions_sent) @(negedge core_clk);
          wait_ring_quiet();
          @(negedge ring_clk);
          ring_reset_pulse(RING_RESET_CYCLES);
          @(negedge core_clk);
        end
        4'd5: begin
          wait_core(int'(stim_memory[i][31:0]));
        end
        default: fail($sformatf("entry %0d has kind %0d", i, kind));
      endcase
    end

    wait_start = cycle;
    while (expected_words.size() != 0 || trailers_received < regions_sent) @(negedge core_clk);
    note($sformatf("all words received %0d cycles after the last entry", cycle - wait_start));
    ready_force = 2;
    wait_core(500);
  endtask

  // An update lands in the core within a few core cycles of its ring edge,
  // so a reset that follows must wait for it.
  int quiet_updates = 0;

  task automatic wait_ring_quiet();
    if (update_edges != quiet_updates) begin
      wait_core(20);
      quiet_updates = update_edges;
    end
  endtask

  // Probe regions
  //
  // A probe region holds up to 70 pairs of cells, each a cell and its east
  // neighbour with no more energy, three cells apart from every other pair.
  // Pairs never touch, so the expected words follow from the thresholds
  // alone and the bench computes them itself.
  logic [47:0] pending_thresholds = RESET_THRESHOLDS;
  logic [47:0] previous_thresholds = RESET_THRESHOLDS;
  int region_number = 0;
  logic [64:0] staged_words [$];

  function automatic int probe_energy(logic [47:0] choices [3]);
    int pick = random_below(2, 16);
    logic [47:0] thresholds;
    int value;
    if (pick == 0) return random_below(2, 65536);
    if (pick == 1) return 65535;
    if (pick == 2) return 0;
    thresholds = choices[random_below(2, 3)];
    value = int'(thresholds[16 * random_below(2, 3) +: 16]) + random_below(2, 3) - 1;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return value;
  endfunction

  function automatic logic [64:0] cluster_word(longint energy, int eta, int phi, int index, int address);
    logic [63:0] word = '0;
    word[15:0] = (energy > 65535) ? 16'hffff : 16'(energy);
    word[22:16] = 7'(eta);
    word[29:23] = 7'(phi);
    word[36:30] = 7'(index);
    word[46:37] = 10'(address);
    return {1'b0, word};
  endfunction

  function automatic logic [64:0] trailer_word(int clusters, int records, bit maxima_overflow,
                                              bit record_overflow, bit framing, int unreached,
                                              longint unreached_energy, int number);
    logic [63:0] word = '0;
    word[7:0] = 8'(clusters);
    word[15:8] = 8'(records);
    word[16] = maxima_overflow;
    word[17] = record_overflow;
    word[18] = framing;
    word[30:20] = 11'(unreached);
    word[56:31] = 26'(unreached_energy);
    word[63:57] = 7'(number);
    return {1'b1, word};
  endfunction

  // Pair energies of the probe being built
  int pair_first [70];
  int pair_second [70];

  // Words of the probe under one set of thresholds; returns the trailer.
  function automatic logic [64:0] evaluate_probe(input logic [47:0] thresholds, input bit stage);
    int ts = int'(thresholds[15:0]);
    int tg = int'(thresholds[31:16]);
    int tb = int'(thresholds[47:32]);
    int clusters = 0;
    int unreached = 0;
    longint unreached_energy = 0;
    logic [64:0] trailer;

    for (int pair = 0; pair < probe_pairs; pair++) begin
      int eta = 1 + 3 * (pair / 7);
      int phi = 1 + 4 * (pair % 7);
      int first = pair_first[pair];
      int second = pair_second[pair];
      if (first > ts) begin
        bit joined = second > ts || second > tg || second > tb;
        longint sum = first + (joined ? second : 0);
        longint moment = joined ? second : 0;
        int shift = int'((8 * moment + sum) / (2 * sum));
        if (stage) staged_words.push_back(cluster_word(sum, 4 * eta, 4 * phi + shift, clusters, eta * 32 + phi));
        clusters++;
      end else begin
        if (first > tg) begin
          unreached++;
          unreached_energy += first;
        end
        if (second > ts || second > tg) begin
          unreached++;
          unreached_energy += second;
        end
      end
    end
    trailer = trailer_word(clusters, 0, 1'b0, 1'b0, 1'b0, unreached, unreached_energy, region_number % 128);
    if (stage) staged_words.push_back(trailer);
    return trailer;
  endfunction

  // The trailers that the probe would give under other thresholds are kept,
  // so that a wrong trailer can name the thresholds that the core used.
  logic [47:0] staged_candidates [4];
  logic [64:0] staged_trailers [4];
  logic [47:0] candidate_sets [$];
  logic [64:0] candidate_trailers [$];

  function automatic void build_probe(output region_t beats, input logic [47:0] thresholds,
                                      input logic [47:0] decoy_a, input logic [47:0] decoy_b);
    logic [15:0] energy [1024];
    logic [47:0] choices [3];

    choices[0] = thresholds;
    choices[1] = decoy_a;
    choices[2] = decoy_b;
    foreach (energy[i]) energy[i] = '0;
    for (int pair = 0; pair < probe_pairs; pair++) begin
      int eta = 1 + 3 * (pair / 7);
      int phi = 1 + 4 * (pair % 7);
      int first = probe_energy(choices);
      int second = (random_below(2, 3) == 0) ? 0 : probe_energy(choices);
      if (second > first) begin
        int swap = first;
        first = second;
        second = swap;
      end
      pair_first[pair] = first;
      pair_second[pair] = second;
      energy[eta * 32 + phi] = 16'(first);
      energy[eta * 32 + phi + 1] = 16'(second);
    end
    for (int k = 0; k < 128; k++) begin
      for (int j = 0; j < 8; j++) beats[k][16 * j +: 16] = energy[(k / 4) * 32 + 8 * (k % 4) + j];
    end

    staged_words.delete();
    staged_candidates[0] = thresholds;
    staged_candidates[1] = decoy_a;
    staged_candidates[2] = decoy_b;
    staged_candidates[3] = RESET_THRESHOLDS;
    for (int c = 0; c < 4; c++) staged_trailers[c] = evaluate_probe(staged_candidates[c], c == 0);
  endfunction

  // A dense region whose answer is never taken: it only keeps the core busy.
  function automatic void build_dense(output region_t beats);
    for (int k = 0; k < 128; k++) begin
      for (int j = 0; j < 8; j++)
        beats[k][16 * j +: 16] = (random_below(2, 4) == 0) ? 16'd0 : 16'(random_below(2, 2048));
    end
  endfunction

  int build_dense_region = 0;
  logic [47:0] build_thresholds = RESET_THRESHOLDS;
  logic [47:0] build_decoy_a = RESET_THRESHOLDS;
  logic [47:0] build_decoy_b = RESET_THRESHOLDS;
  int build_requests = 0;
  int builds_done = 0;

  initial begin : region_builder
    forever begin
      wait (build_requests != builds_done);
      if (build_dense_region != 0) build_dense(region_buffer);
      else build_probe(region_buffer, build_thresholds, build_decoy_a, build_decoy_b);
      builds_done = build_requests;
    end
  end

  task automatic stage_probe(input logic [47:0] thresholds, input logic [47:0] decoy_a,
                             input logic [47:0] decoy_b);
    build_dense_region = 0;
    build_thresholds = thresholds;
    build_decoy_a = decoy_a;
    build_decoy_b = decoy_b;
    build_requests++;
    wait (builds_done == build_requests);
  endtask

  task automatic stage_dense();
    build_dense_region = 1;
    build_requests++;
    wait (builds_done == build_requests);
  endtask

  function automatic void commit_probe();
    foreach (staged_words[i]) expected_words.push_back(staged_words[i]);
    staged_words.delete();
    for (int c = 0; c < 4; c++) begin
      candidate_sets.push_back(staged_candidates[c]);
      candidate_trailers.push_back(staged_trailers[c]);
    end
    region_number++;
  endfunction

  task automatic send_probe();
    stage_probe(pending_thresholds, previous_thresholds, holding_thresholds);
    commit_probe();
    send_region(0);
  endtask

  task automatic check_probe(string what);
    note($sformatf("%s, thresholds Tb %0d Tg %0d Ts %0d", what, pending_thresholds[47:32],
                   pending_thresholds[31:16], pending_thresholds[15:0]));
    send_probe();
    wait_idle();
  endtask

  function automatic void set_pending(logic [47:0] thresholds);
    if (thresholds != pending_thresholds) previous_thresholds = pending_thresholds;
    pending_thresholds = thresholds;
  endfunction

  // Core reset with the first region sent in the first cycle after release.
  // The region uses the holding register, or an update that lands before
  // the region can start.
  task automatic core_reset_then_probe(int cycles, bit landing = 1'b0, logic [47:0] update = '0);
    core_reset_pulse(cycles);
    region_number = 0;
    set_pending(landing ? update : holding_thresholds);
    stage_probe(pending_thresholds, previous_thresholds, RESET_THRESHOLDS);
    commit_probe();
    send_region(4);
    wait_idle();
  endtask

  // New thresholds that differ from the last in every field.
  function automatic logic [47:0] new_thresholds();
    logic [15:0] ts, tg, tb;
    do begin
      ts = 16'(100 + random_below(3, 3000));
      tg = 16'(10 + random_below(3, int'(ts) - 10));
      tb = 16'(random_below(3, int'(tg)));
    end while (ts == pending_thresholds[15:0] || tg == pending_thresholds[31:16] ||
               tb == pending_thresholds[47:32] || ts == holding_thresholds[15:0]);
    return {tb, tg, ts};
  endfunction

  task automatic update_and_land(logic [47:0] word);
    fork
      ring_load(word);
    join
    wait_core(20);
    set_pending(word);
  endtask

  // Mid-traffic resets
  task automatic run_resets();
    logic [47:0] first_update;
    logic [47:0] word;
    int edges;

    flush_on_reset = 1'b1;
    first_update = new_thresholds();

    // power-up at minimum lengths, with a ring shift at the first ring edge
    // after release and a beat in the first cycle after the core release
    fork
      begin
        wait (ring_rst_n === 1'b1);
        @(negedge ring_clk);
        ring_load(first_update);
      end
    join_none
    stage_probe(pending_thresholds, first_update, RESET_THRESHOLDS);
    power_up();
    commit_probe();
    send_region(4);
    wait_idle();
    wait (update_edges == 1);
    wait_core(20);
    set_pending(first_update);
    check_probe("power-up update");

    // core reset in the middle of a region's input
    note("core reset in the middle of a region's input");
    stage_probe(pending_thresholds, previous_thresholds, RESET_THRESHOLDS);
    commit_probe();
    fork
      send_region(0);
      begin
        wait (beat_index == 37);
        @(negedge core_clk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    region_number = 0;
    set_pending(holding_thresholds);
    stage_probe(pending_thresholds, previous_thresholds, RESET_THRESHOLDS);
    commit_probe();
    send_region(4);
    wait_idle();

    // core reset while a region is processed and the next one waits
    note("core reset during processing");
    send_probe();
    send_probe();
    wait_core(300 * GROUP_CYCLES);
    core_reset_then_probe(CORE_RESET_CYCLES);

    // core reset at several points of a dense region, output held back
    for (int i = 0; i < dense_resets; i++) begin
      int offset = (150 + 600 * i + random_below(3, 400)) * GROUP_CYCLES;
      note($sformatf("core reset %0d cycles after a dense region", offset));
      ready_force = 1;
      stage_dense();
      send_region(0);
      wait_core(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      ready_force = 0;
      region_number = 0;
      set_pending(holding_thresholds);
      stage_probe(pending_thresholds, previous_thresholds, RESET_THRESHOLDS);
      commit_probe();
      send_region(4);
      wait_idle();
    end

    // core reset during a long output stall, with both sets full
    note("core reset during a long output stall");
    ready_force = 1;
    send_probe();
    while (clus_valid !== 1'b1) @(negedge core_clk);
    send_probe();
    wait_core(2000);
    ready_force = 2;
    core_reset_pulse(CORE_RESET_CYCLES);
    ready_force = 0;
    region_number = 0;
    set_pending(holding_thresholds);
    stage_probe(pending_thresholds, previous_thresholds, RESET_THRESHOLDS);
    commit_probe();
    send_region(4);
    wait_idle();

    // ring reset in the middle of a shift, with a region in flight
    note("ring reset in the middle of a shift");
    word = new_thresholds();
    stage_probe(pending_thresholds, previous_thresholds, word);
    commit_probe();
    fork
      send_region(0);
      begin
        @(negedge ring_clk);
        for (int i = 0; i < partial_bits; i++) begin
          ring_shift = 1'b1;
          ring_in = word[i];
          @(negedge ring_clk);
        end
        ring_in = 1'b1;
        ring_reset_pulse(RING_RESET_CYCLES);
        ring_shift = 1'b0;
        ring_in = 1'b0;
        // shift from the first ring edge after the synchronised reset falls
        ring_shift_word(word);
      end
    join
    wait_idle();
    check_probe("ring reset alone keeps the core thresholds");
    fork
      begin
        @(negedge ring_clk);
        ring_pulse_update();
      end
    join
    wait_core(20);
    set_pending(word);
    check_probe("update of the word shifted after the ring reset");
    update_and_land(new_thresholds());
    check_probe("ring_out check and a later update");

    // core reset at its minimum length after an update
    note("core reset after an update");
    core_reset_then_probe(CORE_RESET_CYCLES);
  endtask

  // Core edges from the end of a shift to a release before the update edge,
  // which comes half a ring period later.
  function automatic int release_edges(int offset);
    int half_ring_edges = int'($floor(ring_period_ns / 2.0 / core_period_ns));
    int edges = half_ring_edges + 6 + offset;
    return (edges < 1) ? 1 : edges;
  endfunction

  // Update edges, and the ring reset release with an update on the first ring
  // edge after it, at phase_steps phases of the core cycle. The release edge
  // stands at a fixed phase and the update edge moves, so the toggle and the
  // reset state reach the core a varying number of core cycles apart. The
  // shift register is restored by the reset, so that update loads the reset
  // thresholds.
  task automatic run_phase_sweep();
    logic [47:0] word;
    for (int step = 0; step < phase_steps; step++) begin
      real offset = core_period_ns * step / phase_steps + 0.005;
      note($sformatf("update edge %0.3f ns after a core edge", offset));
      word = new_thresholds();
      ring_shift_word(word);
      ring_align(offset);
      ring_pulse_update();
      wait_core(20);
      set_pending(word);
      check_probe("update at this phase");

      note($sformatf("ring reset, then an update on the first ring edge after it, %0.3f ns after a core edge",
                     offset));
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_align(0.5 * core_period_ns);
      @(negedge ring_clk);
      ring_content = RESET_THRESHOLDS;
      ring_known = 1'b1;
      holding_thresholds = RESET_THRESHOLDS;
      ring_align(offset);
      ring_pulse_update();
      wait_core(20);
      set_pending(RESET_THRESHOLDS);
      check_probe("update on the first ring edge after the ring reset");
    end
  endtask

  // Threshold crossing
  task automatic run_crossing();
    logic [47:0] word;
    int trailers_before;

    flush_on_reset = 1'b1;
    power_up();
    check_probe("thresholds at power-up");

    // core reset alone after one update, then after two
    update_and_land(new_thresholds());
    check_probe("one update");
    note("core reset after one update");
    core_reset_then_probe(CORE_RESET_CYCLES);
    update_and_land(new_thresholds());
    update_and_land(new_thresholds());
    note("core reset after two updates");
    core_reset_then_probe(CORE_RESET_CYCLES);

    // an update in the middle of a region applies from the next region
    note("update during a region");
    send_probe();
    wait_core(20);
    word = new_thresholds();
    fork
      ring_load(word);
    join
    wait_core(20);
    set_pending(word);
    send_probe();
    wait_idle();

    // An update that lands in the first group cycles of a region, while the
    // next region already waits in the other set, must not reach the region
    // in progress. The cluster stream is held until the third region is in,
    // and the update edge follows the first region's trailer, which is taken
    // just after the second region starts.
    note("update just after a region starts, with the next region waiting");
    word = new_thresholds();
    ring_shift_word(word);
    trailers_before = trailers_received;
    ready_force = 1;
    send_probe();
    stage_probe(pending_thresholds, word, previous_thresholds);
    commit_probe();
    send_region(0);
    stage_probe(word, pending_thresholds, previous_thresholds);
    commit_probe();
    send_region(0);
    ready_force = 2;
    wait (trailers_received != trailers_before);
    @(negedge ring_clk);
    ring_pulse_update();
    wait_core(20);
    set_pending(word);
    wait_idle();
    ready_force = 0;

    // ring reset alone keeps the core thresholds, and a core reset after it
    // takes the holding register's reset value
    note("ring reset alone");
    fork
      begin
        @(negedge ring_clk);
        ring_reset_pulse(RING_RESET_CYCLES);
      end
    join
    wait_core(20);
    check_probe("after the ring reset");
    note("core reset after the ring reset");
    core_reset_then_probe(CORE_RESET_CYCLES);

    // update while the core is held in reset
    note("update while the core is in reset");
    word = new_thresholds();
    core_rst_n = 1'b0;
    fork
      ring_load(word);
    join
    wait_core(10);
    core_reset_then_probe(CORE_RESET_CYCLES);

    // core reset asserted in each core cycle of the crossing
    for (int offset = 0; offset < assert_offsets; offset++) begin
      int edges_before = update_edges;
      note($sformatf("core reset %0d cycles after the update edge", offset));
      word = new_thresholds();
      fork
        ring_load(word);
        begin
          wait (update_edges != edges_before);
          repeat (offset + 1) @(negedge core_clk);
          core_reset_then_probe(CORE_RESET_CYCLES);
        end
      join
    end

    // core release in each core cycle around the update edge, the core pin
    // held low since before the shift
    for (int step = 0; step < release_offsets; step++) begin
      int offset = 2 * step - 10;
      int edges_before = update_edges;
      int shifts_before = shifts_done;
      note($sformatf("core release %0d cycles from the update edge", offset));
      word = new_thresholds();
      core_rst_n = 1'b0;
      fork
        ring_load(word);
        begin
          // The update edge is one ring period after the last shift edge. An
          // update made just after the release lands long before the first
          // region is in, so that region uses it.
          if (offset < 0) begin
            wait (shifts_done != shifts_before);
            repeat (release_edges(offset)) @(negedge core_clk);
          end else begin
            wait (update_edges != edges_before);
            repeat (offset + 1) @(negedge core_clk);
          end
          core_reset_then_probe(0, 1'b1, word);
        end
      join
    end

    // ring reset on the update edge and after it
    for (int offset = 0; offset < ring_offsets; offset++) begin
      note($sformatf("ring reset %0d ring cycles after the update", offset));
      word = new_thresholds();
      fork
        begin
          ring_shift_word(word);
          ring_update = 1'b1;
          if (offset == 0) ring_rst_n = 1'b0;
          @(posedge ring_clk);
          update_edges++;
          @(negedge ring_clk);
          ring_update = 1'b0;
          if (offset == 0) begin
            ring_reset_pulse(RING_RESET_CYCLES - 1);
          end else begin
            repeat (offset - 1) @(negedge ring_clk);
            ring_reset_pulse(RING_RESET_CYCLES);
          end
        end
      join
      wait_core(20);
      set_pending(word);
      check_probe("after the ring reset");
    end
    note("core reset after the ring resets");
    core_reset_then_probe(CORE_RESET_CYCLES);

    run_phase_sweep();
  endtask

  // Verdict
  task automatic finish_run();
    finished = 1'b1;
    if (test_name == "workload") begin
      $display("FIGURE region_cycles %0d", max_region_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("%s: %0d words checked, %0d regions timed, longest region %0d cycles, %0d core resets, %0d errors",
             test_name, words_checked, regions_timed, max_region_cycles, core_resets, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void read_settings();
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    case (test_name)
      "workload": begin
        ready_low_pct = 10;
        budget_cycles = REGION_BUDGET;
      end
      "random": begin
        ready_low_pct = 50;
        ready_bursts = 1;
        gap_pct = 10;
      end
      "overflow": begin
        ready_low_pct = 50;
        ready_bursts = 1;
      end
      "framing": begin
        ready_low_pct = 20;
        gap_pct = 20;
      end
      "thresholds": begin
        ready_low_pct = 10;
        gap_pct = 5;
      end
      "empty": ready_low_pct = 30;
      "stall": begin
        ready_low_pct = 40;
        ready_bursts = 1;
      end
      default: ready_low_pct = 10;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("phase_steps=%d", phase_steps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_low_pct=%d", ready_low_pct));
    void'($value$plusargs("ready_bursts=%d", ready_bursts));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("budget_cycles=%d", budget_cycles));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    for (int i = 0; i < 4; i++) begin
      random_state[i] = seed * 32'h9e3779b1 + 32'h7f4a7c15 * (i + 1);
      if (random_state[i] == 0) random_state[i] = 32'h1;
    end
  endfunction

  // The design's own assertions hold only once a reset has acted, and a
  // random start state breaks them before that, so they start with the
  // first core reset.
  initial begin : main
    $assertoff;
    read_settings();
    $display("%s: core period %0.3f ns, ring period %0.3f ns, seed %0d", test_name, core_period_ns,
             ring_period_ns, seed);
    fork
      core_clock();
      ring_clock();
      ready_driver();
      watchdog();
    join_none
    case (test_name)
      "resets": run_resets();
      "crossing": run_crossing();
      default: run_case(case_name);
    endcase
    if (!judging) fail("the core reset never took effect");
    if (expected_words.size() != 0) fail($sformatf("%0d expected words never arrived", expected_words.size()));
    finish_run();
  end

endmodule
