// One cell of the group in work: seed, growth and boundary decisions. The
// first stage narrows the eight neighbours that qualify to two candidates, the
// second picks the highest-energy one and forms the cell's new state. Equal
// energies go to the neighbour that comes first in NW, N, NE, W, E, SW, S, SE.

module tcc_lane
  import tcc_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       sweep_c1,
  input  logic [2:0]       sweep_c2,
  input  logic [15:0]      ts,
  input  logic [15:0]      tg,
  input  logic [15:0]      tb,
  input  logic [26:0]      centre,
  input  logic [7:0][23:0] neighbour,
  output logic [26:0]      new_state,
  output logic             other,
  output logic [6:0]       other_label,
  output logic             unreached
);

  // candidate: {qualifies, energy, label}
  function automatic logic [23:0] pick(input logic [23:0] first, input logic [23:0] second);
    logic take_first;
    take_first = first[23] & (~second[23] | (first[22:7] >= second[22:7]));
    pick = take_first ? first : second;
    pick[23] = first[23] | second[23];
  endfunction

  logic [7:0][23:0] candidate;
  logic [3:0][23:0] pair_best;
  logic [23:0]      first_half;
  logic [23:0]      second_half;

  logic [23:0] best_a;
  logic [23:0] best_b;
  logic [26:0] centre_q;
  logic        above_ts;
  logic        above_tg;
  logic        above_tb;

  // stage 1: qualify and narrow to two
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      candidate[k][23] = neighbour[k][F_LAB]
                       & ((sweep_c1 != 3'd7) | (neighbour[k][L_LSB +: 7] != centre[L_LSB +: 7]));
      candidate[k][22:7] = neighbour[k][E_LSB +: 16];
      candidate[k][6:0] = neighbour[k][L_LSB +: 7];
    end
    for (int p = 0; p < 4; p++) begin
      pair_best[p] = pick(candidate[2*p], candidate[2*p+1]);
    end
    first_half = pick(pair_best[0], pair_best[1]);
    second_half = pick(pair_best[2], pair_best[3]);
  end

  always_ff @(posedge clk) begin
    best_a <= first_half;
    best_b <= second_half;
    centre_q <= centre;
    above_ts <= centre[E_LSB +: 16] > ts;
    above_tg <= centre[E_LSB +: 16] > tg;
    above_tb <= centre[E_LSB +: 16] > tb;
  end

  // stage 2: decide
  logic        take_a;
  logic        found;
  logic [6:0]  found_label;
  logic [26:0] cell_next;
  logic        labelled;

  assign take_a = best_a[23] & (~best_b[23] | (best_a[22:7] >= best_b[22:7]));
  assign found = best_a[23] | best_b[23];
  assign found_label = take_a ? best_a[6:0] : best_b[6:0];
  assign labelled = centre_q[F_LAB];

  always_comb begin
    cell_next = centre_q;
    unique case (sweep_c2)
      3'd1: begin
        cell_next[F_SEED] = above_ts;
      end
      3'd2, 3'd3, 3'd4, 3'd5: begin
        if (~labelled & (centre_q[F_SEED] | above_tg) & found) begin
          cell_next[F_LAB] = 1'b1;
          cell_next[L_LSB +: 7] = found_label;
        end
      end
      3'd6: begin
        if (~labelled & above_tb & found) begin
          cell_next[F_LAB] = 1'b1;
          cell_next[L_LSB +: 7] = found_label;
          cell_next[F_BND] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    new_state <= cell_next;
    other <= found;
    other_label <= found_label;
    unreached <= ~labelled & (centre_q[F_SEED] | above_tg);
  end

endmodule
