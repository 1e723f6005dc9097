// Peak search and parabolic fit of the correlator sums once per frame.
module dca_subpixel #(
  parameter int LAGS = 9
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               frame_broken,
  input  logic [LAGS*40-1:0] sums_h,
  input  logic [159:0]       sums_v,

  output logic               fit_write,
  output logic [7:0]         fit_dx,
  output logic [7:0]         fit_dy
);

  localparam int SPAN = (LAGS - 1) / 2;
  localparam int INDEX_BITS = $clog2(LAGS);

  typedef enum logic [3:0] {
    WAIT,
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

  // SUMS BY LAG
  logic [39:0] horizontal [LAGS];
  logic [39:0] vertical [5];

  for (genvar k = 0; k < LAGS; k++) begin : g_horizontal
    assign horizontal[k] = sums_h[k*40 +: 40];
  end

  assign vertical[0] = sums_v[0 +: 40];
  assign vertical[1] = sums_v[40 +: 40];
  assign vertical[2] = horizontal[SPAN];
  assign vertical[3] = sums_v[80 +: 40];
  assign vertical[4] = sums_v[120 +: 40];

  // SEARCH CONTROL
  // Lags are visited by growing |k|, negative first, and only a strictly
  // larger sum replaces the best, which gives the tie rule. Both axes are
  // searched together, and the vertical one is done after five lags.
  logic              searching;
  logic signed [3:0] lag;
  logic              vertical_found;
  logic              horizontal_found;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_found   <= 1'b0;
      horizontal_found <= 1'b0;
    end else begin
      if (searching & (lag == 4'sd2)) begin
        vertical_found <= 1'b1;
      end else if ((stage == RESULT) & fit_vertical) begin
        vertical_found <= 1'b0;
      end

      if (searching & (lag == 4'(SPAN))) begin
        horizontal_found <= 1'b1;
      end else if ((stage == RESULT) & ~fit_vertical) begin
        horizontal_found <= 1'b0;
      end
    end
  end

  // CANDIDATES
  // Each axis reads its sums through one mux, addressed by the search and
  // afterwards by the fit for the two neighbours of the peak.
  logic [39:0]       best [2];
  logic signed [3:0] best_lag [2];
  logic signed [3:0] neighbour_lag [2];
  logic signed [3:0] read_lag [2];
  logic [39:0]       candidate [2];
  logic              search_valid;
  logic signed [3:0] search_lag;
  logic [39:0]       search_sum [2];
  logic [3:0]        magnitude;

  for (genvar a = 0; a < 2; a++) begin : g_neighbour
    localparam logic signed [3:0] REACH = (a == 0) ? 4'(SPAN) : 4'sd2;
    always_comb begin
      neighbour_lag[a] = best_lag[a];
      if ((stage == LOWER) & (best_lag[a] != -REACH)) begin
        neighbour_lag[a] = best_lag[a] - 4'sd1;
      end
      if ((stage == UPPER) & (best_lag[a] != REACH)) begin
        neighbour_lag[a] = best_lag[a] + 4'sd1;
      end
    end
  end

  assign read_lag[0]  = neighbour_lag[0];
  assign read_lag[1]  = neighbour_lag[1];
  assign candidate[0] = horizontal[INDEX_BITS'($unsigned(read_lag[0] + 4'(SPAN)))];
  assign candidate[1] = vertical[3'($unsigned(read_lag[1] + 4'sd2))];

  // The sum of each visited lag is registered before its compare, because the
  // wide read mux and the 40-bit compare do not fit one cycle together. The
  // best lag of an axis is then final one cycle after its found flag rises,
  // which is when the fit first reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid  <= 1'b0;
      search_lag    <= 4'sd0;
      search_sum[0] <= 40'd0;
      search_sum[1] <= 40'd0;
    end else begin
      search_valid  <= searching & ~start;
      search_lag    <= lag;
      search_sum[0] <= horizontal[INDEX_BITS'($unsigned(lag + 4'(SPAN)))];
      search_sum[1] <= vertical[3'($unsigned(((lag < -4'sd2) | (lag > 4'sd2)) ? 4'sd2 : lag + 4'sd2))];
    end
  end

  assign magnitude = (search_lag < 4'sd0) ? 4'(-search_lag) : 4'(search_lag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 2; a++) begin
        best[a]     <= 40'd0;
        best_lag[a] <= 4'sd0;
      end
    end else if (search_valid) begin
      if ((search_lag == 4'sd0) | (search_sum[0] > best[0])) begin
        best[0]     <= search_sum[0];
        best_lag[0] <= search_lag;
      end
      if ((magnitude <= 4'd2) & ((search_lag == 4'sd0) | (search_sum[1] > best[1]))) begin
        best[1]     <= search_sum[1];
        best_lag[1] <= search_lag;
      end
    end
  end

  // FIT SEQUENCE
  // The vertical axis is fitted first, while the horizontal search may still
  // run, then the horizontal axis on the same datapath.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= WAIT;
      fit_vertical <= 1'b1;
    end else begin
      case (stage)
        WAIT: begin
          if (vertical_found & fit_vertical) begin
            stage <= LOWER;
          end else if (horizontal_found & ~fit_vertical) begin
            stage <= LOWER;
          end
        end
        RESULT: begin
          stage        <= WAIT;
          fit_vertical <= ~fit_vertical;
        end
        default: stage <= stage_t'(stage + 4'd1);
      endcase
    end
  end

  // FIT DATAPATH
  // num = c[k+1] - c[k-1] and den = 2 (2 c[k] - c[k-1] - c[k+1]). den is
  // never below 2 |num| because c[k] is the largest, so floor(16 |num| / den)
  // takes four steps of long division.
  logic [39:0]       neighbour;
  logic [39:0]       peak;
  logic signed [3:0] peak_lag;
  logic [42:0]       lower;          // c[k-1], then |num|, then the remainder
  logic [42:0]       upper;          // c[k+1], then c[k-1] + c[k+1]
  logic [42:0]       curve;          // den
  logic              negative;
  logic [3:0]        quotient;
  logic [43:0]       rise;
  logic [42:0]       fall;
  logic [43:0]       trial;

  assign neighbour = fit_vertical ? candidate[1] : candidate[0];
  assign peak      = fit_vertical ? best[1] : best[0];
  assign peak_lag  = fit_vertical ? best_lag[1] : best_lag[0];
  assign rise      = {1'b0, upper} - {1'b0, lower};
  assign fall      = lower - upper;
  assign trial     = {lower, 1'b0} - {1'b0, curve};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower    <= 43'd0;
      upper    <= 43'd0;
      curve    <= 43'd0;
      negative <= 1'b0;
      quotient <= 4'd0;
    end else begin
      case (stage)
        LOWER: begin
          lower <= {3'b000, neighbour};
        end
        UPPER: begin
          upper <= {3'b000, neighbour};
        end
        SLOPE: begin
          negative <= rise[43];
          lower    <= rise[43] ? fall : rise[42:0];
          upper    <= lower + upper;
        end
        CURVE: begin
          curve <= {1'b0, peak, 2'b00} - {upper[41:0], 1'b0};
        end
        DIVIDE_3, DIVIDE_2, DIVIDE_1, DIVIDE_0: begin
          lower    <= trial[43] ? {lower[41:0], 1'b0} : trial[42:0];
          quotient <= {quotient[2:0], ~trial[43]};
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
  assign fraction_size = (at_edge | (curve == 43'd0)) ? 4'd0 : quotient;
  assign fraction      = negative ? -$signed({4'd0, fraction_size}) : $signed({4'd0, fraction_size});
  assign offset        = $signed({peak_lag, 4'b0000}) + fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_write <= 1'b0;
      fit_dx    <= 8'd0;
      fit_dy    <= 8'd0;
    end else begin
      fit_write <= (stage == RESULT) & ~fit_vertical & ~broken;
      if ((stage == RESULT) & fit_vertical) begin
        fit_dy <= offset;
      end
      if ((stage == RESULT) & ~fit_vertical) begin
        fit_dx <= offset;
      end
    end
  end

endmodule
