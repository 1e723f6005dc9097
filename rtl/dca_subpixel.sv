// Search for the smallest correlator sum and parabolic fit around it once per frame.
module dca_subpixel #(
  parameter int LAGS = 9
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                frame_broken,
  output logic [$clog2(LAGS)-1:0] read_position,
  input  logic [5*32-1:0]     read_sums,

  output logic                fit_write,
  output logic                fit_keep_dx,    // the minimum is not distinct along x
  output logic                fit_keep_dy,
  output logic [7:0]          fit_dx,
  output logic [7:0]          fit_dy
);

  localparam int SPAN     = (LAGS - 1) / 2;
  localparam int POS_BITS = $clog2(LAGS);

  typedef enum logic [3:0] {
    WAIT,
    ADDRESS,
    LOWER,
    UPPER,
    SLOPE,
    CURVE,
    DIVIDE_3,
    DIVIDE_2,
    DIVIDE_1,
    DIVIDE_0,
    RESULT
  } stage_t;

  // SUMS BY ROW OFFSET
  logic [31:0] row_sum [5];

  for (genvar j = 0; j < 5; j++) begin : g_row_sum
    assign row_sum[j] = read_sums[j*32 +: 32];
  end

  // SEARCH CONTROL
  // Column lags k are visited by growing |k|, negative first, and within a
  // column the row offsets j in the same order. Only a strictly smaller sum
  // replaces the best, which gives the tie rule.
  logic              searching;
  logic signed [3:0] lag;
  logic              broken;
  logic              fit_vertical;     // the fitting stages work on the vertical axis
  stage_t            stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      lag       <= 4'sd0;
      broken    <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
      lag       <= 4'sd0;
      broken    <= frame_broken;
    end else if (searching) begin
      lag <= (lag >= 4'sd0) ? -lag - 4'sd1 : -lag;
      if (lag == 4'(SPAN)) begin
        searching <= 1'b0;
      end
    end
  end

  // The sums of a read address arrive a cycle later.
  logic              read_valid;
  logic signed [3:0] read_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lag   <= 4'sd0;
    end else begin
      read_valid <= searching & ~start;
      read_lag   <= lag;
    end
  end

  // COLUMN MINIMUM
  // Rows 0 and -1, and rows 1 and -2, of a column are reduced to one each as
  // they are read, then the two and row 2 to one, then the column against
  // the best, a register apart, because a 32-bit compare and the select that
  // it drives take a good part of a cycle.
  logic              pair_valid;
  logic signed [3:0] pair_lag;
  logic [31:0]       near_sum;      // smaller of j = 0 and j = -1
  logic signed [2:0] near_row;
  logic [31:0]       far_sum;       // smaller of j = 1 and j = -2
  logic signed [2:0] far_row;
  logic [31:0]       edge_sum;      // j = 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_lag   <= 4'sd0;
      near_sum   <= 32'd0;
      near_row   <= 3'sd0;
      far_sum    <= 32'd0;
      far_row    <= 3'sd0;
      edge_sum   <= 32'd0;
    end else begin
      pair_valid <= read_valid;
      pair_lag   <= read_lag;
      near_sum   <= (row_sum[1] < row_sum[2]) ? row_sum[1] : row_sum[2];
      near_row   <= (row_sum[1] < row_sum[2]) ? -3'sd1 : 3'sd0;
      far_sum    <= (row_sum[0] < row_sum[3]) ? row_sum[0] : row_sum[3];
      far_row    <= (row_sum[0] < row_sum[3]) ? -3'sd2 : 3'sd1;
      edge_sum   <= row_sum[4];
    end
  end

  logic [31:0]       inner_sum;     // smallest of j = 0, -1, 1 and -2
  logic signed [2:0] inner_row;
  logic              column_valid;
  logic signed [3:0] column_lag;
  logic [31:0]       column_sum;
  logic signed [2:0] column_row;

  assign inner_sum = (far_sum < near_sum) ? far_sum : near_sum;
  assign inner_row = (far_sum < near_sum) ? far_row : near_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_lag   <= 4'sd0;
      column_sum   <= 32'd0;
      column_row   <= 3'sd0;
    end else begin
      column_valid <= pair_valid;
      column_lag   <= pair_lag;
      column_sum   <= (edge_sum < inner_sum) ? edge_sum : inner_sum;
      column_row   <= (edge_sum < inner_sum) ? 3'sd2 : inner_row;
    end
  end

  // PEAK
  logic [31:0]       best;
  logic signed [3:0] best_lag;
  logic signed [2:0] best_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best     <= 32'd0;
      best_lag <= 4'sd0;
      best_row <= 3'sd0;
    end else if (column_valid) begin
      if ((column_lag == 4'sd0) | (column_sum < best)) begin
        best     <= column_sum;
        best_lag <= column_lag;
        best_row <= column_row;
      end
    end
  end

  // NEIGHBOURS
  // The vertical fit reads rows j* - 1 and j* + 1 of column k*, and the
  // horizontal fit columns k* - 1 and k* + 1 of row j*. At the edge of the
  // search the peak itself is read, and the fraction is 0 anyway. A
  // neighbour's address goes out a stage before its sums are taken, and the
  // horizontal fit's first address during the vertical fit's last stage.
  logic signed [3:0] lower_lag;
  logic signed [3:0] upper_lag;
  logic signed [2:0] lower_row;
  logic signed [2:0] upper_row;
  logic signed [3:0] address_lag;
  logic signed [2:0] candidate_row;
  logic [31:0]       candidate;

  assign lower_lag = (best_lag != -4'(SPAN)) ? best_lag - 4'sd1 : best_lag;
  assign upper_lag = (best_lag != 4'(SPAN)) ? best_lag + 4'sd1 : best_lag;
  assign lower_row = (best_row != -3'sd2) ? best_row - 3'sd1 : best_row;
  assign upper_row = (best_row != 3'sd2) ? best_row + 3'sd1 : best_row;

  always_comb begin
    if (searching) begin
      address_lag = lag;
    end else if (fit_vertical & (stage != RESULT)) begin
      address_lag = best_lag;
    end else if (stage == LOWER) begin
      address_lag = upper_lag;
    end else begin
      address_lag = lower_lag;
    end
  end

  assign candidate_row = fit_vertical ? ((stage == UPPER) ? upper_row : lower_row) : best_row;
  assign read_position = POS_BITS'($unsigned(4'(SPAN) - address_lag));
  assign candidate     = row_sum[3'($unsigned(candidate_row + 3'sd2))];

  // FIT SEQUENCE
  // The vertical axis is fitted first, then the horizontal axis on the same
  // datapath.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= WAIT;
      fit_vertical <= 1'b1;
    end else begin
      case (stage)
        WAIT: begin
          if (column_valid & (column_lag == 4'(SPAN))) begin
            stage <= ADDRESS;
          end
        end
        RESULT: begin
          if (fit_vertical) begin
            stage <= LOWER;
          end else begin
            stage <= WAIT;
          end
          fit_vertical <= ~fit_vertical;
        end
        default: stage <= stage_t'(stage + 4'd1);
      endcase
    end
  end

  // FIT DATAPATH
  // num = D[p-1] - D[p+1] and den = 2 (D[p-1] + D[p+1] - 2 D[p]). den is
  // never below 2 |num| because D[p] is the smallest, so floor(16 |num| / den)
  // takes four steps of long division.
  logic [31:0]       neighbour;
  logic [31:0]       peak;
  logic signed [3:0] peak_lag;
  logic [34:0]       lower;          // D[p+1], then |num|, then the remainder
  logic [34:0]       upper;          // D[p-1], then D[p-1] + D[p+1]
  logic [34:0]       curve;          // den
  logic              negative;
  logic [3:0]        quotient;
  logic [35:0]       rise;
  logic [34:0]       fall;
  logic [35:0]       trial;

  assign neighbour = candidate;
  assign peak      = best;
  assign peak_lag  = fit_vertical ? 4'(best_row) : best_lag;
  assign rise      = {1'b0, upper} - {1'b0, lower};
  assign fall      = lower - upper;
  assign trial     = {lower, 1'b0} - {1'b0, curve};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower    <= 35'd0;
      upper    <= 35'd0;
      curve    <= 35'd0;
      negative <= 1'b0;
      quotient <= 4'd0;
    end else begin
      case (stage)
        LOWER: begin
          upper <= {3'b000, neighbour};
        end
        UPPER: begin
          lower <= {3'b000, neighbour};
        end
        SLOPE: begin
          negative <= rise[35];
          lower    <= rise[35] ? fall : rise[34:0];
          upper    <= lower + upper;
        end
        CURVE: begin
          curve <= {upper[33:0], 1'b0} - {1'b0, peak, 2'b00};
        end
        DIVIDE_3, DIVIDE_2, DIVIDE_1, DIVIDE_0: begin
          lower    <= trial[35] ? {lower[33:0], 1'b0} : trial[34:0];
          quotient <= {quotient[2:0], ~trial[35]};
        end
        default: begin
        end
      endcase
    end
  end

  // RESULT
  logic              at_edge;
  logic [3:0]        fraction_size;
  logic signed [7:0] fraction;
  logic signed [7:0] offset;

  assign at_edge       = fit_vertical ? ((peak_lag == 4'sd2) | (peak_lag == -4'sd2))
                                      : ((peak_lag == 4'(SPAN)) | (peak_lag == -4'(SPAN)));
  assign fraction_size = (at_edge | (peak == 32'd0)) ? 4'd0 : quotient;
  assign fraction      = negative ? -$signed({4'd0, fraction_size}) : $signed({4'd0, fraction_size});
  assign offset        = $signed({peak_lag, 4'b0000}) + fraction;

  // The horizontal result goes to OFFSET in its own cycle, which the
  // narrowest frames at LAGS 15 need to have it before the next frame.
  // An axis whose den is 0 has its minimum equal to both neighbours (the
  // peak stands in for a neighbour outside the range), and keeps OFFSET.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_dy      <= 8'd0;
      fit_keep_dy <= 1'b0;
    end else if ((stage == RESULT) & fit_vertical) begin
      fit_dy      <= offset;
      fit_keep_dy <= (curve == 35'd0);
    end
  end

  assign fit_write   = (stage == RESULT) & ~fit_vertical & ~broken;
  assign fit_keep_dx = (curve == 35'd0);
  assign fit_dx      = offset;

endmodule
