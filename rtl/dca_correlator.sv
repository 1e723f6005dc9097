// Frame correlator of SE against BSE: squared differences over all lag pairs, five a step.
module dca_correlator #(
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

  input  logic [$clog2(LAGS)-1:0] read_position,  // window position SPAN - k of the sums to read
  output logic [5*38-1:0]         read_sums,      // a cycle after read_position, lag j at [(j+2)*38 +: 38]
  output logic                    done            // the last term of the frame is in the sums
);

  localparam int SPAN     = (LAGS - 1) / 2;
  localparam int POS_BITS = $clog2(LAGS);

  // Adds a constant to a phase below LAGS, modulo LAGS.
  function automatic logic [POS_BITS-1:0] advance(input logic [POS_BITS-1:0] phase, input int step);
    logic [POS_BITS:0] total;
    total = {1'b0, phase} + (POS_BITS+1)'(((step % LAGS) + LAGS) % LAGS);
    return (total >= (POS_BITS+1)'(LAGS)) ? POS_BITS'(total - (POS_BITS+1)'(LAGS)) : POS_BITS'(total);
  endfunction

  // LATTICE PHASE
  // phase = (2x + 4y) mod LAGS of the centre pixel. The BSE partner of row
  // offset j then sits at window position (SPAN + phase + 2j) mod LAGS, which
  // is the one k with (2x + k + 4y + 2j) mod LAGS = 0.
  // The phases of the next step in the row and of the next row's first step
  // are kept ready, so that a step only chooses between registers.
  localparam logic [POS_BITS-1:0] FIRST_PHASE = advance('0, 2 * SPAN + 8);

  logic                sample;
  logic                in_row;         // the previous step was inside R
  logic [POS_BITS-1:0] next_in_row;    // phase of the next step of the row
  logic [POS_BITS-1:0] next_row;       // phase of the next row's first step
  logic [POS_BITS-1:0] phase_now;
  logic [POS_BITS-1:0] row_phase_now;

  assign sample = fresh & center_region;

  always_comb begin
    row_phase_now = next_row;
    phase_now     = next_in_row;
    if (center_first) begin
      row_phase_now = FIRST_PHASE;
      phase_now     = FIRST_PHASE;
    end else if (~in_row) begin
      phase_now = next_row;
    end else begin
      row_phase_now = advance(next_row, -4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_row      <= 1'b0;
      next_in_row <= '0;
      next_row    <= '0;
    end else if (fresh) begin
      in_row <= center_region;
      if (center_region) begin
        next_in_row <= advance(phase_now, 2);
        next_row    <= advance(row_phase_now, 4);
      end
    end
  end

  // DIFFERENCES
  logic [7:0]          se_top;
  logic [POS_BITS-1:0] position_now [5];
  logic [7:0]          partner [5];
  logic [7:0]          distance_now [5];

  assign se_top = center_se[9:2];

  for (genvar j = 0; j < 5; j++) begin : g_operand
    assign position_now[j] = advance(phase_now, SPAN + 2 * (j - 2));
    assign partner[j]      = window[(5*int'(position_now[j])+j)*10+2 +: 8];
    assign distance_now[j] = (se_top > partner[j]) ? se_top - partner[j] : partner[j] - se_top;
  end

  logic                distance_clk;
  logic [7:0]          distance [5];
  logic [POS_BITS-1:0] distance_position [5];
  logic                distance_valid;
  logic                distance_first;
  logic                distance_last;

  dca_clock_gate u_distance_gate (
    .clk     (clk),
    .enable  (sample),
    .scan_en (scan_en),
    .gclk    (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        distance[j]          <= 8'd0;
        distance_position[j] <= '0;
      end
      distance_first <= 1'b0;
      distance_last  <= 1'b0;
    end else begin
      for (int j = 0; j < 5; j++) begin
        distance[j]          <= distance_now[j];
        distance_position[j] <= position_now[j];
      end
      distance_first <= center_first;
      distance_last  <= center_last;
    end
  end

  // SQUARES
  logic        product_clk;
  logic [15:0] product [5];
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  dca_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (distance_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        product[j] <= 16'd0;
      end
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      for (int j = 0; j < 5; j++) begin
        product[j] <= distance[j] * distance[j];
      end
      product_first <= distance_first;
      product_last  <= distance_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      product_valid  <= 1'b0;
    end else begin
      distance_valid <= sample;
      product_valid  <= distance_valid;
    end
  end

  // SUM SELECT
  // Each row's sums are read through an AND-OR mux whose one-hot select is
  // registered: the square's position while a square is due, else the fit's
  // read address. The mux feeds the row's adder and the fit, and the select
  // needs no decoding in front of the 38 bits that it drives.
  logic [LAGS-1:0] chosen [5];
  logic [37:0]     sum [LAGS][5];
  logic            stale [LAGS][5];
  logic [37:0]     selected [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        chosen[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 5; j++) begin
        chosen[j] <= LAGS'(1) << (distance_valid ? distance_position[j] : read_position);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      selected[j] = 38'd0;
      for (int p = 0; p < LAGS; p++) begin
        selected[j] = selected[j] | ((chosen[j][p] & ~stale[p][j]) ? sum[p][j] : 38'd0);
      end
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_read
    assign read_sums[j*38 +: 38] = selected[j];
  end

  // SUMS
  // One adder for each row offset j. A sum is stale from the first square of
  // a frame until its own first term, and reads as 0 until then.
  logic [37:0] total [5];

  for (genvar j = 0; j < 5; j++) begin : g_adder
    assign total[j] = (product_first ? 38'd0 : selected[j]) + 38'(product[j]);
  end

  for (genvar p = 0; p < LAGS; p++) begin : g_position
    for (genvar j = 0; j < 5; j++) begin : g_row
      logic        write;
      logic        sum_clk;
      logic [37:0] value;
      logic        empty;

      assign write = product_valid & chosen[j][p];

      dca_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (sum_clk)
      );

      always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 38'd0;
        end else begin
          value <= total[j];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          empty <= 1'b0;
        end else if (product_valid & product_first) begin
          empty <= ~write;
        end else if (write) begin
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
