// Four-state check that the TCC's control outputs are known once a reset has acted
module tcc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int POWER_UP_CORE_CYCLES = 48;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic cell_tvalid = 1'b0;
  logic [127:0] cell_tdata = '0;
  logic cell_tlast = 1'b0;
  logic cell_tready;
  logic clus_valid;
  logic [63:0] clus_data;
  logic clus_last;
  logic clus_ready = 1'b1;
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

  string phase = "power_up";
  int errors = 0;
  longint core_cycle = 0;
  longint trailers = 0;
  longint words = 0;

  // Clocks
  initial begin
    forever begin
      #0.445 core_clk = 1'b1;
      #0.444 core_clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // Judging
  //
  // A reset pin is sampled by two flip-flops, so the core outputs are gated
  // low from the third core edge that sees the pin low, and ring_out comes
  // from a register that is reset at the third ring edge.
  int core_low_edges = 0;
  int ring_low_edges = 0;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b0) core_low_edges++;
    else core_low_edges = 0;
    if (core_low_edges >= 3) core_judged = 1'b1;
    if (core_judged) begin
      if ($isunknown({cell_tready, clus_valid, clus_last})) begin
        errors++;
        $error("%s: core cycle %0d: control output unknown: cell_tready=%b clus_valid=%b clus_last=%b",
               phase, core_cycle, cell_tready, clus_valid, clus_last);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $error("%s: core cycle %0d: scan_out unknown: %b", phase, core_cycle, scan_out);
      end
      if (clus_valid === 1'b1 && $isunknown(clus_data)) begin
        errors++;
        $error("%s: core cycle %0d: clus_data unknown while clus_valid is high: %h", phase, core_cycle, clus_data);
      end
      if (clus_valid === 1'b1 && clus_ready) begin
        words++;
        if (clus_last === 1'b1) trailers++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_low_edges++;
    else ring_low_edges = 0;
    if (ring_judged && $isunknown(ring_out)) begin
      errors++;
      $error("%s: ring_out unknown after the ring reset", phase);
    end
    if (ring_low_edges >= 3) ring_judged = 1'b1;
  end

  // Output held back on every fourth cycle
  always @(negedge core_clk) clus_ready = (core_cycle % 4) != 3;

  // Cell stream
  //
  // One region with a handful of separate showers, enough to give a few
  // cluster words, a shared cell and an unreached cell.
  function automatic logic [15:0] energy_at(int eta, int phi);
    int peak_eta [4] = '{3, 10, 20, 27};
    int peak_phi [4] = '{4, 20, 9, 28};
    int value = (eta * 7 + phi * 3) % 50;
    for (int p = 0; p < 4; p++) begin
      int distance = (eta - peak_eta[p]) * (eta - peak_eta[p]) + (phi - peak_phi[p]) * (phi - peak_phi[p]);
      if (distance < 10) value += 4000 >> distance;
    end
    return 16'(value);
  endfunction

  task automatic send_region(int stop_after);
    for (int k = 0; k < 128 && k < stop_after; k++) begin
      for (int j = 0; j < 8; j++) cell_tdata[16 * j +: 16] = energy_at(k / 4, 8 * (k % 4) + j);
      cell_tlast = (k == 127);
      cell_tvalid = 1'b1;
      do @(posedge core_clk); while (cell_tready !== 1'b1);
      @(negedge core_clk);
    end
    cell_tvalid = 1'b0;
    cell_tlast = 1'b0;
  endtask

  task automatic wait_trailers(longint count);
    longint start = core_cycle;
    while (trailers < count && core_cycle - start < 20000) @(negedge core_clk);
    if (trailers < count) begin
      errors++;
      $error("%s: no trailer within 20000 core cycles (%0d of %0d)", phase, trailers, count);
    end
  endtask

  // Ring
  task automatic ring_load(logic [47:0] word, int stop_after);
    for (int i = 0; i < 48 && i < stop_after; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (stop_after >= 48) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_alone();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_alone();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both held from time zero, the core beyond the ring.
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    while (core_cycle < POWER_UP_CORE_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Phases
  //
  // power_up starts the whole design unknown and later pulses each reset
  // alone in mid-traffic. core and ring start the domain under test unknown
  // and held in its reset alone, with the other domain started by the
  // simulator in a random known state and never reset.
  task automatic run_power_up();
    longint trailers_before;
    power_up();
    send_region(128);
    wait_trailers(1);

    // core reset alone in the middle of a region's input
    send_region(40);
    core_reset_alone();
    trailers_before = trailers;
    send_region(128);
    wait_trailers(trailers_before + 1);

    // ring reset alone in the middle of a shift, with a region in flight
    trailers_before = trailers;
    fork
      send_region(128);
      begin
        ring_load(48'h0000_0050_00a0, 20);
        ring_reset_alone();
        ring_load(48'h0010_0040_0120, 48);
      end
    join
    send_region(128);
    wait_trailers(trailers_before + 2);
  endtask

  task automatic run_core();
    ring_rst_n = 1'b1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    send_region(128);
    wait_trailers(1);
    ring_load(48'h0010_0040_0120, 48);
    repeat (20) @(negedge core_clk);
    send_region(128);
    wait_trailers(2);
  endtask

  task automatic run_ring();
    core_judged = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_load(48'h0010_0040_0120, 48);
    repeat (60) @(negedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("phase=%s", phase));
    case (phase)
      "power_up": run_power_up();
      "core": run_core();
      "ring": run_ring();
      default: begin
        errors++;
        $error("unknown phase %s", phase);
      end
    endcase
    if (!core_judged && phase != "ring") begin
      errors++;
      $error("%s: the core reset never acted", phase);
    end
    if (!ring_judged && phase != "core") begin
      errors++;
      $error("%s: the ring reset never acted", phase);
    end
    $display("%s: %0d core cycles, %0d words, %0d trailers, %0d errors", phase, core_cycle, words, trailers, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
