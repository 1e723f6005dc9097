// Brightness offset of BSE over SE: the rounded mean difference over the first rows of the previous frame.
module dca_brightness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              frame_step,   // a step of a frame, not of the flush's tail
  input  logic [7:0]        column,
  input  logic [15:0]       row,
  input  logic              column_last,
  input  logic              frame_broken, // the frame is broken by this step or before
  input  logic [9:0]        step_se,
  input  logic [9:0]        step_bse,
  input  logic [8:0]        width,        // W of the scan
  input  logic [15:0]       height,       // H of the scan
  output logic signed [8:0] brightness
);

  // SPAN
  // The first P columns of the first Q rows count, P and Q the largest powers
  // of two not above W and min(H / 2, 64), so that the mean is a shift and
  // is made while the frame's later rows pass. The masks hold the bits of a
  // column or row at or above P or Q.
  logic [7:0]  column_mask;
  logic [15:0] row_mask;
  logic [3:0]  column_log;     // log2 P
  logic [3:0]  row_log;        // log2 Q
  logic [4:0]  shift;          // log2 PQ + 1

  always_comb begin
    column_log = 4'd4;
    for (int i = 5; i <= 8; i++) begin
      if (width[i]) begin
        column_log = 4'(i);
      end
    end

    row_log = 4'd1;
    for (int i = 2; i <= 5; i++) begin
      if (height[i+1]) begin
        row_log = 4'(i);
      end
    end
    if (height[15:7] != 9'd0) begin
      row_log = 4'd6;
    end

    column_mask = 8'(9'h1FF << column_log);
    row_mask    = 16'hFFFF << row_log;
    shift       = 5'(column_log) + 5'(row_log) + 5'd1;
  end

  logic take;
  logic first;
  logic last;

  assign take  = frame_step & ((column & column_mask) == 8'd0) & ((row & row_mask) == 16'd0);
  assign first = (column == 8'd0) & (row == 16'd0);
  assign last  = frame_step & column_last & (row == ~row_mask);

  // SUM
  // Each pair adds 2 (bse - se + 255) + 1, so that the sum over PQ pairs
  // shifted right by log2 PQ + 1 is the mean difference plus 255, rounded
  // with halves up. The shift is made one bit a cycle after the last pair.
  logic [8:0]  difference;
  logic [9:0]  term;
  logic        shifting;
  logic [4:0]  shifts_left;
  logic        sum_clk;
  logic [23:0] total;

  assign difference = {1'b0, step_bse[9:2]} + {1'b0, ~step_se[9:2]};
  assign term       = {difference, 1'b1};

  dca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (take | shifting),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (shifting) begin
      total <= total >> 1;
    end else begin
      total <= (first ? 24'd0 : total) + 24'(term);
    end
  end

  // OFFSET
  // The shift starts a cycle after the last step of row Q - 1, which may
  // itself add a term, unless the frame was broken within its first Q rows,
  // and ends within the frame's remaining H - Q rows. The mean is held until
  // row 1 of the next frame, after the last term of this frame's sums and
  // before the first of the next frame's.
  logic       finish;
  logic [8:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish      <= 1'b0;
      shifting    <= 1'b0;
      shifts_left <= 5'd0;
      pending     <= 9'd0;
      brightness  <= 9'sd0;
    end else begin
      finish <= last & ~frame_broken;
      if (finish) begin
        shifting    <= 1'b1;
        shifts_left <= shift;
      end else if (shifting) begin
        shifts_left <= shifts_left - 5'd1;
        if (shifts_left == 5'd1) begin
          shifting <= 1'b0;
          pending  <= 9'(10'(total >> 1) - 10'd255);
        end
      end
      if (frame_step & (column == 8'd0) & (row == 16'd1)) begin
        brightness <= $signed(pending);
      end
    end
  end

endmodule
