// Reset synchronizer, asserted at once and released after two clock edges.
module dca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan drives the reset straight from the port so that it is controllable.
  assign rst_n_out = scan_mode ? rst_n : held;

endmodule
