// Brightness offset of BSE over SE: the rounded mean difference over the start of a frame's first two rows.
module dca_brightness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              top_step,     // a step in rows 0 and 1 of a frame
  input  logic              top_first,    // and it is the frame's first
  input  logic              top_last,     // or the last of row 1
  input  logic              top_broken,   // the frame is broken by this step or before
  input  logic [7:0]        column,
  input  logic [9:0]        step_se,
  input  logic [9:0]        step_bse,
  input  logic [8:0]        width,        // W of the scan
  output logic signed [8:0] brightness
);

  // SPAN
  // The first P columns of each row count, P the largest power of two not
  // above W, so that the mean is a shift.
  logic [2:0] span_log;       // log2 P - 4

  always_comb begin
    span_log = 3'd0;
    for (int i = 1; i <= 4; i++) begin
      if (width[4+i]) begin
        span_log = 3'(i);
      end
    end
  end

  logic take;

  assign take = top_step & ((column >> (4 + span_log)) == 8'd0);

  // SUM
  // Each pair adds 2 (bse - se + 255) + 1, so that the sum over 2P pairs
  // shifted right by log2 P + 2 is the mean difference plus 255, rounded
  // with halves up.
  logic [8:0]  difference;
  logic [9:0]  term;
  logic        sum_clk;
  logic [18:0] total;

  assign difference = {1'b0, step_bse[9:2]} + {1'b0, ~step_se[9:2]};
  assign term       = {difference, 1'b1};

  dca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= (top_first ? 19'd0 : total) + 19'(term);
    end
  end

  // OFFSET
  // Taken a cycle after the last step of row 1, which may itself add a term.
  // A frame broken within its first two rows leaves the offset as it was.
  logic       finish;
  logic [9:0] mean;

  assign mean = 10'(total >> (6 + span_log));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish     <= 1'b0;
      brightness <= 9'sd0;
    end else begin
      finish <= top_last & ~top_broken;
      if (finish) begin
        brightness <= $signed(9'(mean - 10'd255));
      end
    end
  end

endmodule
