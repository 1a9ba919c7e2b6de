// Group schedule checks, bound into the lane array
module tcc_lane_checks #(
  parameter int LANES = 4
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  stall,
  input logic                  busy,
  input logic                  half,
  input logic                  sweep_start,
  input logic [2:0]            sweep,
  input logic                  ren,
  input logic [6:0]            raddr,
  input logic                  sweep_done,
  input logic [7:0]            nmax,
  input logic [7:0]            nrec,
  input logic [10:0]           unreached,
  input logic [LANES-1:0][2:0] sweep_c1,
  input logic [LANES-1:0][2:0] sweep_c2
);

  typedef struct packed {
    logic       valid;
    logic [2:0] sweep;
    logic [6:0] addr;
  } group_t;

  localparam int SHOWN = 5;

  longint cycle = 0;
  int     errors = 0;
  bit     armed = 1'b0;
  string  counter_names [3] = '{"nmax", "nrec", "unreached"};

  // The random state before the first reset is not checked
  function automatic void fail(input string text);
    if (!armed) return;
    errors++;
    if (errors <= SHOWN) $display("ERROR lane checks cycle %0d: %s", cycle, text);
  endfunction

  logic run;
  logic step;

  assign run = busy === 1'b1 && stall === 1'b0 && rst === 1'b0;
  assign step = run && half === 1'b1;

  // sweep_done: one pulse a sweep, seven a region

  int     done_count = 0;
  bit     region_open = 1'b0;
  bit     done_before = 1'b0;
  longint regions_counted = 0;
  longint done_pulses = 0;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      region_open = 1'b0;
      done_count = 0;
      done_before = 1'b0;
    end else if (stall === 1'b0) begin
      if (sweep_done === 1'b1) begin
        done_pulses++;
        if (done_before) fail("sweep_done high in two cycles running");
        done_count++;
        if (done_count > 7) fail($sformatf("sweep_done pulse %0d in one region", done_count));
      end
      done_before = (sweep_done === 1'b1);
      if (sweep_start === 1'b1 && sweep == 3'd1 && busy === 1'b1) begin
        if (region_open) begin
          if (done_count != 7) fail($sformatf("region ended with %0d sweep_done pulses", done_count));
          regions_counted++;
        end
        region_open = 1'b1;
        done_count = 0;
      end
    end
  end

  // Counters: at most one advance a group, so two advances need a window
  // step between them. The step that ends the group of the first advance
  // counts, the one at the second does not.

  logic [2:0][10:0] counter;
  logic [2:0][10:0] counter_before;
  bit   [2:0]       stepped = '1;
  bit               step_before = 1'b0;
  longint           advances [3] = '{0, 0, 0};

  assign counter = {unreached, 3'd0, nrec, 3'd0, nmax};

  always @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst !== 1'b0 || counter[k] < counter_before[k]) begin
        stepped[k] = 1'b1;
      end else if (counter[k] > counter_before[k]) begin
        advances[k]++;
        if (!stepped[k]) fail($sformatf("%s advanced twice in one group, to %0d", counter_names[k], counter[k]));
        stepped[k] = step_before;
      end else begin
        stepped[k] = stepped[k] | step_before;
      end
    end
    counter_before = counter;
    step_before = step;
  end

  // Lane stages: stage 1 works on the group in the middle slot, stage 2 on
  // what stage 1 held in the last cycle that ran. Each must see its own
  // group's sweep. The reference schedule is kept here from the reads alone.

  logic [2:0] read_sweep = '0;
  group_t     read_group = '0;
  group_t     window [6];
  group_t     second = '0;
  longint     decisions = 0;

  initial for (int s = 0; s < 6; s++) window[s] = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst === 1'b1) armed = 1'b1;
    if (rst !== 1'b0) begin
      read_group = '0;
      second = '0;
      for (int s = 0; s < 6; s++) window[s] = '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (window[5].valid && sweep_c1[i] !== window[5].sweep) begin
          fail($sformatf("lane %0d stage 1 under sweep %0d, its group %0d is in sweep %0d",
                         i, sweep_c1[i], window[5].addr, window[5].sweep));
        end
        if (second.valid && sweep_c2[i] !== second.sweep) begin
          fail($sformatf("lane %0d stage 2 under sweep %0d, its group %0d is in sweep %0d",
                         i, sweep_c2[i], second.addr, second.sweep));
        end
        decisions += window[5].valid + second.valid;
      end

      if (run) begin
        second = window[5];
        if (ren === 1'b1) read_group = '{valid: 1'b1, sweep: read_sweep, addr: raddr};
        if (sweep_start === 1'b1) read_sweep = sweep;
        if (step) begin
          for (int s = 5; s > 0; s--) window[s] = window[s - 1];
          window[0] = read_group;
          read_group = '0;
        end
      end
    end
  end

  final begin
    if (region_open) begin
      if (done_count != 7) fail($sformatf("last region ended with %0d sweep_done pulses", done_count));
      else regions_counted++;
    end
    $display("lane checks: %0d regions of seven sweep_done pulses, %0d pulses, advances nmax %0d nrec %0d unreached %0d, %0d stage decisions, %0d errors",
             regions_counted, done_pulses, advances[0], advances[1], advances[2], decisions, errors);
    if (errors > 0) $display("BENCH FAIL");
  end

endmodule

// The one place that names the lane array's own signals
bind tcc_lane_array tcc_lane_checks #(.LANES(4)) u_lane_checks (
  .clk         (clk),
  .rst         (rst),
  .stall       (stall),
  .busy        (busy),
  .half        (half),
  .sweep_start (sweep_start),
  .sweep       (sweep),
  .ren         (ren),
  .raddr       (raddr),
  .sweep_done  (sweep_done),
  .nmax        (nmax),
  .nrec        (nrec),
  .unreached   (unreached),
  .sweep_c1    ({g_lane[3].u_lane.sweep_c1, g_lane[2].u_lane.sweep_c1,
                 g_lane[1].u_lane.sweep_c1, g_lane[0].u_lane.sweep_c1}),
  .sweep_c2    ({g_lane[3].u_lane.sweep_c2, g_lane[2].u_lane.sweep_c2,
                 g_lane[1].u_lane.sweep_c2, g_lane[0].u_lane.sweep_c2})
);
