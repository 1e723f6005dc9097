// Brightness offset of BSE over SE: the rounded mean difference over R of the last fitted frame.
module dca_brightness #(
  parameter int LAGS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    fresh,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAGS*50-1:0]      window,
  input  logic [9:0]              center_se,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    center_region,
  input  logic                    center_first,
  input  logic                    center_last,
  input  logic                    frame_broken,

  input  logic [$clog2(LAGS)-1:0] lag_position,   // window position of the last fit's lag pair
  input  logic [2:0]              lag_row,        // and its row offset j + 2
  output logic signed [8:0]       brightness
);

  // TERMS
  // Each pixel of R adds 2 (bse - se + 255) + 1, so that the quotient by
  // 2N is the mean difference plus 255, rounded with halves up.
  logic       sample;
  logic [7:0] partner;
  logic [8:0] difference;
  logic [9:0] term;

  assign sample     = fresh & center_region;
  assign partner    = window[(5*int'(lag_position)+int'(lag_row))*10+2 +: 8];
  assign difference = {1'b0, partner} + {1'b0, ~center_se[9:2]};
  assign term       = {difference, 1'b1};

  // SUMS AND DIVISION
  // After the last term the total is divided by 2N in nine restoring steps,
  // the divisor register holding 2N shifted left by the step's bit.
  logic        dividing;
  logic [3:0]  steps_left;
  logic        sum_clk;
  logic [33:0] total;
  logic [32:0] divisor;       // N << 9 after the last term
  logic [34:0] remainder;
  logic [8:0]  quotient;

  assign remainder = {1'b0, total} - {2'b00, divisor};

  dca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sample | dividing),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total    <= '0;
      divisor  <= '0;
      quotient <= '0;
    end else if (dividing) begin
      if (!remainder[34]) begin
        total <= remainder[33:0];
      end
      divisor  <= divisor >> 1;
      quotient <= {quotient[7:0], ~remainder[34]};
    end else begin
      total   <= (center_first ? 34'd0 : total) + 34'(term);
      divisor <= (center_first ? 33'd0 : divisor) + 33'd512;
    end
  end

  // CONTROL
  // A broken frame leaves the offset as it was.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing   <= 1'b0;
      steps_left <= 4'd0;
      brightness <= 9'sd0;
    end else if (sample & center_last & ~frame_broken) begin
      dividing   <= 1'b1;
      steps_left <= 4'd8;
    end else if (dividing) begin
      steps_left <= steps_left - 4'd1;
      if (steps_left == 4'd0) begin
        dividing   <= 1'b0;
        brightness <= $signed(9'({1'b0, quotient[7:0], ~remainder[34]} - 10'd255));
      end
    end
  end

endmodule
