// Bilinear resampling of BSE at the frame offset for each output pixel.
module dca_interp #(
  parameter int LAGS = 9
) (
  input  logic               clk,
  input  logic               rst_n,

  // output pixel taken in this cycle
  input  logic               take,
  input  logic [7:0]         pixel_dx,
  input  logic [7:0]         pixel_dy,
  input  logic [3:0]         col_left,    // columns left of the pixel, at most SPAN
  input  logic [3:0]         col_right,   // columns right of the pixel, at most SPAN
  input  logic [1:0]         row_above,   // rows above the pixel, at most 2
  input  logic [1:0]         row_below,   // rows below the pixel, at most 2
  input  logic [13:0]        map_entry,
  input  logic               taint,

  // window in the cycle after the step
  input  logic [LAGS*50-1:0] window,
  input  logic [9:0]         center_se,

  output logic               px_valid,
  output logic [7:0]         px_slot,
  output logic [3:0]         px_class,
  output logic               px_last,
  output logic [9:0]         px_a,
  output logic [9:0]         px_b,
  output logic               px_taint
);

  localparam int SPAN = (LAGS - 1) / 2;
  localparam int POSITION_BITS = $clog2(LAGS);

  // CLAMPED WINDOW INDICES
  // Offsets are kept within +-16 SPAN, so every term with a nonzero weight
  // lies in positions 0 to 2 SPAN. A zero-weight term is clamped to a
  // neighbour inside the frame.
  logic signed [5:0] column_step;
  logic signed [5:0] row_step;
  logic signed [5:0] left_limit;
  logic signed [5:0] right_limit;
  logic signed [5:0] top_limit;
  logic signed [5:0] bottom_limit;
  logic signed [5:0] near_column;
  logic signed [5:0] far_column;
  logic signed [5:0] near_row;
  logic signed [5:0] far_row;

  assign column_step  = 6'(signed'(pixel_dx[7:4]));
  assign row_step     = 6'(signed'(pixel_dy[7:4]));
  assign left_limit   = -$signed({2'b00, col_left});
  assign right_limit  = $signed({2'b00, col_right});
  assign top_limit    = -$signed({4'b0000, row_above});
  assign bottom_limit = $signed({4'b0000, row_below});

  always_comb begin
    near_column = column_step;
    if (column_step < left_limit) begin
      near_column = left_limit;
    end else if (column_step > right_limit) begin
      near_column = right_limit;
    end

    far_column = column_step + 6'sd1;
    if (column_step + 6'sd1 < left_limit) begin
      far_column = left_limit;
    end else if (column_step + 6'sd1 > right_limit) begin
      far_column = right_limit;
    end

    near_row = row_step;
    if (row_step < top_limit) begin
      near_row = top_limit;
    end else if (row_step > bottom_limit) begin
      near_row = bottom_limit;
    end

    far_row = row_step + 6'sd1;
    if (row_step + 6'sd1 < top_limit) begin
      far_row = top_limit;
    end else if (row_step + 6'sd1 > bottom_limit) begin
      far_row = bottom_limit;
    end
  end

  // INDEX STAGE
  logic       index_valid;
  logic [POSITION_BITS-1:0] near_position;
  logic [POSITION_BITS-1:0] far_position;
  logic [2:0] near_index;
  logic [2:0] far_index;
  logic [3:0] index_fx;
  logic [3:0] index_fy;
  logic [13:0] index_entry;
  logic       index_taint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid   <= 1'b0;
      near_position <= '0;
      far_position  <= '0;
      near_index    <= 3'd0;
      far_index     <= 3'd0;
      index_fx      <= 4'd0;
      index_fy      <= 4'd0;
      index_entry   <= 14'd0;
      index_taint   <= 1'b0;
    end else begin
      index_valid   <= take;
      near_position <= POSITION_BITS'(6'(SPAN) - near_column);
      far_position  <= POSITION_BITS'(6'(SPAN) - far_column);
      near_index    <= 3'(6'sd2 + near_row);
      far_index     <= 3'(6'sd2 + far_row);
      index_fx      <= pixel_dx[3:0];
      index_fy      <= pixel_dy[3:0];
      index_entry   <= map_entry;
      index_taint   <= taint;
    end
  end

  // SAMPLE STAGE
  // The window moves only on a step edge, so in the cycle after the take it
  // still holds the columns of this pixel, whether or not a step follows.
  logic [9:0] grid [LAGS][5];
  logic [9:0] near_line [LAGS];
  logic [9:0] far_line [LAGS];

  for (genvar p = 0; p < LAGS; p++) begin : g_position
    for (genvar i = 0; i < 5; i++) begin : g_row
      assign grid[p][i] = window[(5*p+i)*10 +: 10];
    end
    assign near_line[p] = grid[p][near_index];
    assign far_line[p]  = grid[p][far_index];
  end

  logic        sample_valid;
  logic [9:0]  top_near;
  logic [9:0]  top_far;
  logic [9:0]  bottom_near;
  logic [9:0]  bottom_far;
  logic [9:0]  sample_a;
  logic [3:0]  sample_fx;
  logic [3:0]  sample_fy;
  logic [13:0] sample_entry;
  logic        sample_taint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      top_near     <= 10'd0;
      top_far      <= 10'd0;
      bottom_near  <= 10'd0;
      bottom_far   <= 10'd0;
      sample_a     <= 10'd0;
      sample_fx    <= 4'd0;
      sample_fy    <= 4'd0;
      sample_entry <= 14'd0;
      sample_taint <= 1'b0;
    end else begin
      sample_valid <= index_valid;
      top_near     <= near_line[near_position];
      top_far      <= near_line[far_position];
      bottom_near  <= far_line[near_position];
      bottom_far   <= far_line[far_position];
      sample_a     <= center_se;
      sample_fx    <= index_fx;
      sample_fy    <= index_fy;
      sample_entry <= index_entry;
      sample_taint <= index_taint;
    end
  end

  // HORIZONTAL BLEND
  // (16 - fx) p + fx q is formed as 16 p + fx (q - p) to save a multiplier.
  logic signed [10:0] top_rise;
  logic signed [10:0] bottom_rise;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [15:0] top_blend;      // at most 16 x 1023
  logic signed [15:0] bottom_blend;
  // verilator lint_on UNUSEDSIGNAL

  assign top_rise     = $signed({1'b0, top_far}) - $signed({1'b0, top_near});
  assign bottom_rise  = $signed({1'b0, bottom_far}) - $signed({1'b0, bottom_near});
  assign top_blend    = $signed({2'b00, top_near, 4'b0000}) + top_rise * $signed({1'b0, sample_fx});
  assign bottom_blend = $signed({2'b00, bottom_near, 4'b0000}) + bottom_rise * $signed({1'b0, sample_fx});

  logic        blend_valid;
  logic [13:0] top_line;
  logic [13:0] bottom_line;
  logic [9:0]  blend_a;
  logic [3:0]  blend_fy;
  logic [13:0] blend_entry;
  logic        blend_taint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      top_line    <= 14'd0;
      bottom_line <= 14'd0;
      blend_a     <= 10'd0;
      blend_fy    <= 4'd0;
      blend_entry <= 14'd0;
      blend_taint <= 1'b0;
    end else begin
      blend_valid <= sample_valid;
      top_line    <= top_blend[13:0];
      bottom_line <= bottom_blend[13:0];
      blend_a     <= sample_a;
      blend_fy    <= sample_fy;
      blend_entry <= sample_entry;
      blend_taint <= sample_taint;
    end
  end

  // VERTICAL BLEND AND ROUNDING
  logic signed [14:0] fall;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [19:0] total;
  // verilator lint_on UNUSEDSIGNAL

  assign fall  = $signed({1'b0, bottom_line}) - $signed({1'b0, top_line});
  assign total = $signed({2'b00, top_line, 4'b0000}) + fall * $signed({1'b0, blend_fy}) + 20'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_slot  <= 8'd0;
      px_class <= 4'd0;
      px_last  <= 1'b0;
      px_a     <= 10'd0;
      px_b     <= 10'd0;
      px_taint <= 1'b0;
    end else begin
      px_valid <= blend_valid & blend_entry[12];
      px_slot  <= blend_entry[7:0];
      px_class <= blend_entry[11:8];
      px_last  <= blend_entry[13] & blend_entry[12];
      px_a     <= blend_a;
      px_b     <= total[17:8];
      px_taint <= blend_taint;
    end
  end

endmodule
