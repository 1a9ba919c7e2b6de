// Reset synchroniser, active-low pin in, active-high reset out

module tcc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // The scan flow keeps these two flip-flops out of the chains by name.
  logic reset_sync_stage1;
  logic reset_sync_stage2;

  always_ff @(posedge clk) begin
    reset_sync_stage1 <= ~rst_n_in;
    reset_sync_stage2 <= reset_sync_stage1;
  end

  assign rst_out = reset_sync_stage2;

endmodule
