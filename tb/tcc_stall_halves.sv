// Stall cover by half of a group, bound into the design
module tcc_stall_halves (
  input logic clk,
  input logic stall,
  input logic busy,
  input logic half
);

  // The lane array holds its half bit while stalled, so a stall stands in
  // the half that it rose in until it falls. Only edges of the stall inside
  // one busy stretch of the lane array count.
  longint rises [2] = '{0, 0};
  longint falls [2] = '{0, 0};
  logic stall_before = 1'b0;
  logic busy_before = 1'b0;
  bit required = 1'b0;
  string names [2] = '{"first", "second"};

  initial void'($value$plusargs("stall_halves=%b", required));

  always @(posedge clk) begin
    if (busy === 1'b1 && busy_before === 1'b1 && half !== 1'bx) begin
      if (stall === 1'b1 && stall_before === 1'b0) begin
        rises[half]++;
        if (rises[half] == 1) $display("COVER stall rises in the %s half", names[half]);
      end
      if (stall === 1'b0 && stall_before === 1'b1) begin
        falls[half]++;
        if (falls[half] == 1) $display("COVER stall falls in the %s half", names[half]);
      end
    end
    stall_before = stall;
    busy_before = busy;
  end

  final begin
    if (required) begin
      $display("stall halves: rises %0d and %0d, falls %0d and %0d in the first and second half",
               rises[0], rises[1], falls[0], falls[1]);
      if (rises[0] == 0 || rises[1] == 0 || falls[0] == 0 || falls[1] == 0) begin
        $display("ERROR stall halves: the stall did not rise and fall in both halves");
        $display("BENCH FAIL");
      end
    end
  end

endmodule

// The one place that names the design's own signals
bind tcc tcc_stall_halves u_stall_halves (
  .clk   (core_clk),
  .stall (stall),
  .busy  (u_lanes.busy),
  .half  (u_lanes.half)
);
