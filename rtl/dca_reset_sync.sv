// Reset synchronizer, released after two clock edges and asserted at once or in step.
module dca_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic meta;
  logic held;

  // With SYNC_ASSERT the flops have no clear and sample the reset itself, so
  // the domain sees it fall only just after a clock edge.
  assign clear_n = SYNC_ASSERT ? 1'b1 : rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= SYNC_ASSERT ? rst_n : 1'b1;
      held <= meta;
    end
  end

  // Scan drives the reset straight from the port so that it is controllable.
  assign rst_n_out = scan_mode ? rst_n : held;

endmodule
