// Reciprocal of the pixel count by radix-4 restoring division.
module dca_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [11:0] count,
  output logic [40:0] recip,     // ceil(2^K / count), K = 40 + ceil(log2 count)
  output logic [3:0]  log_count  // ceil(log2 count)
);

  localparam int STEPS = 21;

  // NORMALIZE
  // The divisor is count shifted up to (2^11, 2^12], so the quotient of
  // 2^52 - 1 by it has 41 bits for every count, and K needs no further shift.
  logic [11:0] count_less_one;
  logic [3:0]  log_next;
  logic [12:0] divisor_next;

  assign count_less_one = count - 12'd1;

  always_comb begin
    log_next = '0;
    for (int i = 0; i < 12; i++) begin
      if (count_less_one[i]) begin
        log_next = 4'(i + 1);
      end
    end
  end

  assign divisor_next = {1'b0, count} << (4'd12 - log_next);

  // STEP COUNTER
  logic [4:0] steps_left;
  logic       running;

  assign running = steps_left != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= 5'(STEPS);
    end else if (running) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  // DIGIT SELECTION
  logic [12:0] divisor;
  logic [11:0] remainder;
  logic [14:0] partial;
  logic [14:0] divisor_two;
  logic [14:0] divisor_three;
  logic [1:0]  digit;
  logic [11:0] remainder_next;

  // The dividend is 2^52 - 1, so every step brings down two ones.
  assign partial       = {1'b0, remainder, 2'b11};
  assign divisor_two   = {1'b0, divisor, 1'b0};
  assign divisor_three = divisor_two + 15'(divisor);

  always_comb begin
    if (partial >= divisor_three) begin
      digit          = 2'd3;
      remainder_next = 12'(partial - divisor_three);
    end else if (partial >= divisor_two) begin
      digit          = 2'd2;
      remainder_next = 12'(partial - divisor_two);
    end else if (partial >= 15'(divisor)) begin
      digit          = 2'd1;
      remainder_next = 12'(partial - 15'(divisor));
    end else begin
      digit          = 2'd0;
      remainder_next = 12'(partial);
    end
  end

  // DIVIDER REGISTERS
  // The quotient plus one is built alongside the quotient, so no carry chain
  // is needed, since ceil(2^52 / d) = floor((2^52 - 1) / d) + 1.
  logic        divider_clk;
  logic [38:0] quotient;

  dca_clock_gate u_divider_gate (
    .clk     (clk),
    .enable  (start | running),
    .scan_en (scan_en),
    .gclk    (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor   <= '0;
      remainder <= '0;
      log_count <= '0;
      quotient  <= '0;
      recip     <= '0;
    end else if (start) begin
      divisor   <= divisor_next;
      remainder <= 12'h3ff;
      log_count <= log_next;
      quotient  <= '0;
      recip     <= 41'd1;
    end else begin
      remainder <= remainder_next;
      quotient  <= {quotient[36:0], digit};
      if (digit == 2'd3) begin
        recip <= {recip[38:0], 2'd0};
      end else begin
        recip <= {quotient, digit + 2'd1};
      end
    end
  end

endmodule
