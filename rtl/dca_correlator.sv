// Frame correlator of SE against BSE over horizontal and vertical lags.
module dca_correlator #(
  parameter int LAGS = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               fresh,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAGS*50-1:0] window,
  input  logic [9:0]         center_se,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               center_region,
  input  logic               center_first,
  input  logic               center_last,

  output logic [LAGS*40-1:0] sums_h,   // lag k at [(k+SPAN)*40 +: 40]
  output logic [159:0]       sums_v,   // lags -2, -1, +1, +2 from bit 0 up
  output logic               done      // the last term of the frame is in the sums
);

  localparam int SPAN = (LAGS - 1) / 2;

  // OPERANDS
  // The centre SE pixel sits at position SPAN, so BSE at column offset k is
  // at position SPAN - k, and the rows of position SPAN give the vertical lags.
  logic [7:0] se_top;
  logic [7:0] row_top [LAGS];
  logic [7:0] column_top [4];

  assign se_top = center_se[9:2];

  for (genvar k = 0; k < LAGS; k++) begin : g_row_operand
    assign row_top[k] = window[(5*(LAGS-1-k)+2)*10+2 +: 8];
  end

  assign column_top[0] = window[(5*SPAN+0)*10+2 +: 8];
  assign column_top[1] = window[(5*SPAN+1)*10+2 +: 8];
  assign column_top[2] = window[(5*SPAN+3)*10+2 +: 8];
  assign column_top[3] = window[(5*SPAN+4)*10+2 +: 8];

  // PRODUCTS
  logic        sample;
  logic        product_clk;
  logic [15:0] product_h [LAGS];
  logic [15:0] product_v [4];
  logic        product_valid;
  logic        product_last;
  logic [LAGS+3:0] restart;   // one copy of the first-product flag for each sum

  assign sample = fresh & center_region;

  dca_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (sample),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS; k++) begin
        product_h[k] <= 16'd0;
      end
      for (int j = 0; j < 4; j++) begin
        product_v[j] <= 16'd0;
      end
      product_last  <= 1'b0;
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        product_h[k] <= se_top * row_top[k];
      end
      for (int j = 0; j < 4; j++) begin
        product_v[j] <= se_top * column_top[j];
      end
      product_last  <= center_last;
    end
  end

  // A single flag would load all 560 sum bits and cost a fanout tree in front
  // of the 40-bit adders, so each sum has its own copy next to it.
  (* keep *) always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      restart <= {(LAGS+4){center_first}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample;
    end
  end

  // SUMS
  logic        sum_clk;
  logic [39:0] sum_h [LAGS];
  logic [39:0] sum_v [4];

  dca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS; k++) begin
        sum_h[k] <= 40'd0;
      end
      for (int j = 0; j < 4; j++) begin
        sum_v[j] <= 40'd0;
      end
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        sum_h[k] <= (restart[k] ? 40'd0 : sum_h[k]) + 40'(product_h[k]);
      end
      for (int j = 0; j < 4; j++) begin
        sum_v[j] <= (restart[LAGS+j] ? 40'd0 : sum_v[j]) + 40'(product_v[j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_valid & product_last;
    end
  end

  for (genvar k = 0; k < LAGS; k++) begin : g_sum_h
    assign sums_h[k*40 +: 40] = sum_h[k];
  end

  for (genvar j = 0; j < 4; j++) begin : g_sum_v
    assign sums_v[j*40 +: 40] = sum_v[j];
  end

endmodule
