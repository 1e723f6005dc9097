// Frame correlator of SE against BSE: squared differences over all lag pairs, five a step.
module dca_correlator #(
  parameter int LAGS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fresh,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAGS*50-1:0]    window,
  input  logic [9:0]            center_se,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  center_region,
  input  logic                  center_first,
  input  logic                  center_last,

  input  logic [$clog2(LAGS)-1:0] read_position, // window position SPAN - k of the sums to read
  output logic [5*38-1:0]       read_sums,       // lag j at [(j+2)*38 +: 38]
  output logic                  done             // the last term of the frame is in the sums
);

  localparam int SPAN     = (LAGS - 1) / 2;
  localparam int POS_BITS = $clog2(LAGS);

  // LATTICE PHASE
  // phase = (2x + 4y) mod LAGS of the centre pixel. The BSE partner of row
  // offset j then sits at window position (SPAN + phase + 2j) mod LAGS, which
  // is the one k with (2x + k + 4y + 2j) mod LAGS = 0.
  function automatic logic [POS_BITS-1:0] wrap(input int value);
    return POS_BITS'(((value % LAGS) + LAGS) % LAGS);
  endfunction

  logic                sample;
  logic                in_row;         // the previous step was inside R
  logic [POS_BITS-1:0] phase;
  logic [POS_BITS-1:0] row_phase;
  logic [POS_BITS-1:0] phase_now;
  logic [POS_BITS-1:0] row_phase_now;

  assign sample = fresh & center_region;

  always_comb begin
    row_phase_now = row_phase;
    phase_now     = wrap(int'(phase) + 2);
    if (center_first) begin
      row_phase_now = wrap(2 * SPAN + 8);
      phase_now     = row_phase_now;
    end else if (~in_row) begin
      row_phase_now = wrap(int'(row_phase) + 4);
      phase_now     = row_phase_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_row    <= 1'b0;
      phase     <= '0;
      row_phase <= '0;
    end else if (fresh) begin
      in_row <= center_region;
      if (center_region) begin
        phase     <= phase_now;
        row_phase <= row_phase_now;
      end
    end
  end

  // OPERANDS
  logic [7:0]          se_top;
  logic [POS_BITS-1:0] position_now [5];
  logic [7:0]          partner [5];

  assign se_top = center_se[9:2];

  logic [7:0]          distance [5];

  for (genvar j = 0; j < 5; j++) begin : g_operand
    assign position_now[j] = wrap(SPAN + int'(phase_now) + 2 * (j - 2));
    assign partner[j]      = window[(5*int'(position_now[j])+j)*10+2 +: 8];
    assign distance[j]     = (se_top > partner[j]) ? se_top - partner[j] : partner[j] - se_top;
  end

  // SQUARED DIFFERENCES
  logic                product_clk;
  logic [15:0]         product [5];
  logic [POS_BITS-1:0] product_position [5];
  logic                product_valid;
  logic                product_first;
  logic                product_last;

  dca_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (sample),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        product[j]          <= 16'd0;
        product_position[j] <= '0;
      end
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      for (int j = 0; j < 5; j++) begin
        product[j]          <= distance[j] * distance[j];
        product_position[j] <= position_now[j];
      end
      product_first <= center_first;
      product_last  <= center_last;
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
  // One adder per row offset j reads the sum of its product's position
  // through a mux, which the subpixel fit shares between frames. A sum is
  // stale from the first product of a frame until its own first term, and
  // reads as 0 until then.
  logic [37:0] sum [LAGS][5];
  logic        stale [LAGS][5];
  logic        write [LAGS][5];
  logic        sum_clk [LAGS][5];
  logic [POS_BITS-1:0] select [5];
  logic [37:0] operand [5];
  logic [37:0] total [5];

  for (genvar j = 0; j < 5; j++) begin : g_adder
    assign select[j]  = product_valid ? product_position[j] : read_position;
    assign operand[j] = stale[select[j]][j] ? 38'd0 : sum[select[j]][j];
    assign total[j]   = operand[j] + 38'(product[j]);
    assign read_sums[j*38 +: 38] = operand[j];
  end

  for (genvar p = 0; p < LAGS; p++) begin : g_position
    for (genvar j = 0; j < 5; j++) begin : g_row
      assign write[p][j] = product_valid & (product_position[j] == POS_BITS'(p));

      dca_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (write[p][j]),
        .scan_en (scan_en),
        .gclk    (sum_clk[p][j])
      );

      logic [37:0] value;
      logic        empty;

      always_ff @(posedge sum_clk[p][j] or negedge rst_n) begin
        if (!rst_n) begin
          value <= 38'd0;
        end else begin
          value <= product_first ? 38'(product[j]) : total[j];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          empty <= 1'b0;
        end else if (product_valid & product_first) begin
          empty <= ~write[p][j];
        end else if (write[p][j]) begin
          empty <= 1'b0;
        end
      end

      assign sum[p][j]   = value;
      assign stale[p][j] = empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_valid & product_last;
    end
  end

endmodule
