// Threshold ring on ring_clk: shift register, holding register and update toggle

module tcc_ring
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [47:0] hold,
  output logic        toggle,
  output logic        in_reset
);

  localparam logic [47:0] RESET_WORD = {TB_RESET, TG_RESET, TS_RESET};

  logic [47:0] shift_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_reg <= RESET_WORD;
      hold <= RESET_WORD;
      toggle <= 1'b0;
    end else begin
      if (ring_shift) begin
        shift_reg <= {ring_in, shift_reg[47:1]};
      end
      if (ring_update) begin
        hold <= shift_reg;
        toggle <= ~toggle;
      end
    end
  end

  assign ring_out = shift_reg[0];

  // the reset synchroniser's output flip-flop, seen by the core
  assign in_reset = rst;

endmodule
