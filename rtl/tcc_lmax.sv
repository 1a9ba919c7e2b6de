// One cell's local-maximum test (stage 1) and shared test (after stage 2)

module tcc_lmax (
  input  logic             clk,
  input  logic [15:0]      ts,
  input  logic [15:0]      energy,
  input  logic [7:0][15:0] neighbour_energy,
  input  logic             labelled,
  input  logic             is_max,
  input  logic             other,
  output logic             peak,
  output logic             shared
);

  // Strictly above NW, N, NE and W, at least E, SW, S and SE, so that of two
  // equal neighbours only the first in raster order can be a maximum.
  logic peak_next;
  logic peak_c1;

  always_comb begin
    peak_next = energy > ts;
    for (int k = 0; k < 4; k++) begin
      peak_next = peak_next & (energy > neighbour_energy[k]);
    end
    for (int k = 4; k < 8; k++) begin
      peak_next = peak_next & (energy >= neighbour_energy[k]);
    end
  end

  always_ff @(posedge clk) begin
    peak_c1 <= peak_next;
    peak <= peak_c1;
  end

  // A maximum keeps its own cell.
  assign shared = labelled & ~is_max & other;

endmodule
