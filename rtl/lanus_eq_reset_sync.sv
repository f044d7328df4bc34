module lanus_eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_stage1;
  logic reset_stage2;

  // Assertion is synchronized like the release, so every flop of the domain sees the reset in step with
  // its clock. The clock must run during the reset.
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n_in;
    reset_stage2 <= reset_stage1;
  end

  assign rst_n_out = scan_mode ? rst_n_in : reset_stage2;

endmodule
