// Stall forced high on a share of core cycles, bound into the design
module tcc_stall_force (
  input logic clk
);

  int percent = 0;
  longint forced = 0;
  longint cycles = 0;

  initial void'($value$plusargs("stall_force_pct=%d", percent));

  // Changed just after the falling edge, like the bench's inputs
  always @(negedge clk) begin
    if (percent > 0) begin
      cycles++;
      if ($urandom_range(99) < percent) begin
        force tcc.stall = 1'b1;
        forced++;
      end else begin
        release tcc.stall;
      end
    end
  end

  final begin
    if (percent > 0) $display("stall force: %0d of %0d cycles forced high", forced, cycles);
  end

endmodule

bind tcc tcc_stall_force u_stall_force (.clk(core_clk));
