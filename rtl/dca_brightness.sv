// Brightness offset of BSE over SE: the rounded mean difference over the first two rows of a frame.
module dca_brightness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              top_step,     // a step in rows 0 and 1 of a frame
  input  logic              top_first,    // and it is the frame's first
  input  logic              top_last,     // or the last of row 1
  input  logic              top_broken,   // the frame is broken by this step or before
  input  logic [9:0]        step_se,
  input  logic [9:0]        step_bse,
  input  logic [8:0]        width,        // W of the scan
  output logic signed [8:0] brightness
);

  // TERMS
  // Each pair adds 2 (bse - se + 255) + 1, so that the quotient by 4W is the
  // mean difference plus 255, rounded with halves up.
  logic [8:0] difference;
  logic [9:0] term;

  assign difference = {1'b0, step_bse[9:2]} + {1'b0, ~step_se[9:2]};
  assign term       = {difference, 1'b1};

  // SUM AND DIVISION
  // The divisor starts at 4W shifted left by eight and halves on each of
  // the nine restoring steps.
  logic        dividing;
  logic [3:0]  steps_left;
  logic        sum_clk;
  logic [18:0] total;
  logic [18:0] divisor;
  logic [19:0] remainder;
  logic [8:0]  quotient;

  assign remainder = {1'b0, total} - {1'b0, divisor};

  dca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (top_step | dividing),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total    <= '0;
      divisor  <= '0;
      quotient <= '0;
    end else if (dividing) begin
      if (!remainder[19]) begin
        total <= remainder[18:0];
      end
      divisor  <= divisor >> 1;
      quotient <= {quotient[7:0], ~remainder[19]};
    end else begin
      total   <= (top_first ? 19'd0 : total) + 19'(term);
      divisor <= {width, 10'd0};
    end
  end

  // CONTROL
  // A frame broken in its first two rows leaves the offset as it was.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing   <= 1'b0;
      steps_left <= 4'd0;
      brightness <= 9'sd0;
    end else if (top_last & ~top_broken) begin
      dividing   <= 1'b1;
      steps_left <= 4'd8;
    end else if (dividing) begin
      steps_left <= steps_left - 4'd1;
      if (steps_left == 4'd0) begin
        dividing   <= 1'b0;
        brightness <= $signed(9'({1'b0, quotient[7:0], ~remainder[19]} - 10'd255));
      end
    end
  end

endmodule
