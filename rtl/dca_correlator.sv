// Frame correlator of SE against BSE: absolute differences over every lag pair and every pixel of R.
module dca_correlator #(
  parameter int LAGS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    fresh,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAGS*50-1:0]      window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]              center_moved,   // SE[9:2] plus the brightness offset, clamped
  input  logic                    center_region,
  input  logic [4:0]              center_first,   // one copy for each row offset
  input  logic                    center_last,

  input  logic [$clog2(LAGS)-1:0] read_position,  // window position SPAN - k of the sums to read
  output logic [5*32-1:0]         read_sums,      // a cycle after read_position, lag j at [(j+2)*32 +: 32]
  output logic                    done            // the last term of the frame enters the sums
);

  localparam int LOW_BITS  = 10;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic       sample;
  logic       carried;          // terms entered the low sums in the previous cycle
  logic [7:0] se_top;

  assign sample = fresh & center_region;
  assign se_top = center_moved;
  assign done   = sample & center_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried <= 1'b0;
    end else begin
      carried <= sample;
    end
  end

  // SUMS
  // Every term goes into the low bits of its sum, whose registers are
  // clocked on every step of R. A carry out of them is registered and added
  // to the high bits in the next cycle through the ripple incrementer, whose
  // chain starts from it. The high bits of a row share one clock gate, which
  // opens only when a sum of the row carried or at the first term of a
  // frame: a gate for each sum put 25 more gates on the root and a level
  // more in the tree.
  logic [31:0] sum [LAGS][5];

  for (genvar j = 0; j < 5; j++) begin : g_row
    logic            term_clk;
    logic            first;
    logic [LAGS-1:0] carries;
    logic            high_enable;
    logic            high_clk;

    assign first       = center_first[j];
    assign high_enable = (sample & first) | (carried & (|carries));

    dca_clock_gate u_term_gate (
      .clk     (clk),
      .enable  (sample),
      .scan_en (scan_en),
      .gclk    (term_clk)
    );

    dca_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (high_enable),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    for (genvar p = 0; p < LAGS; p++) begin : g_position
      logic [7:0]           partner;
      logic [7:0]           inverse;      // ~partner
      logic [8:0]           excess_carry;
      logic [7:0]           excess;       // se - partner - 1, modulo 256
      logic [7:0]           distance;     // |se - partner|, less 1 where se > partner
      logic [LOW_BITS-1:0]  base;         // low, or 0 at the first term
      logic [LOW_BITS:0]    low_carry;
      logic [LOW_BITS-1:0]  low_next;
      logic [LOW_BITS-1:0]  low;
      logic                 carry;
      logic [HIGH_BITS-1:0] high;
      logic [HIGH_BITS:0]   ripple;       // carry into each high bit

      // DIFFERENCE AND LOW SUM
      // Both adders are written out as ripple-carry chains, which have the
      // cycle: the flow maps a plus to a Kogge-Stone adder, and for these
      // short adders that took about 14,000 um2 more over all lag pairs. The
      // absolute difference is the inverted or plain excess, and the 1 that
      // the plain one lacks goes in as the low sum's carry.
      assign partner         = window[(5*p+j)*10+2 +: 8];
      assign inverse         = ~partner;
      assign excess_carry[0] = 1'b0;

      for (genvar i = 0; i < 8; i++) begin : g_excess
        assign excess[i]         = se_top[i] ^ inverse[i] ^ excess_carry[i];
        assign excess_carry[i+1] = (se_top[i] & inverse[i]) | (excess_carry[i] & (se_top[i] ^ inverse[i]));
      end

      assign distance     = excess ^ {8{~excess_carry[8]}};
      assign base         = first ? LOW_BITS'(0) : low;
      assign low_carry[0] = excess_carry[8];

      for (genvar i = 0; i < LOW_BITS; i++) begin : g_low
        logic addend;

        if (i < 8) begin : g_term
          assign addend = distance[i];
        end else begin : g_pad
          assign addend = 1'b0;
        end

        assign low_next[i]    = base[i] ^ addend ^ low_carry[i];
        assign low_carry[i+1] = (base[i] & addend) | (low_carry[i] & (base[i] ^ addend));
      end

      always_ff @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
          low   <= '0;
          carry <= 1'b0;
        end else begin
          low   <= low_next;
          carry <= low_carry[LOW_BITS];
        end
      end

      assign carries[p] = carry;
      assign ripple[0]  = carry;

      for (genvar i = 0; i < HIGH_BITS; i++) begin : g_ripple
        assign ripple[i+1] = ripple[i] & high[i];
      end

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          high <= '0;
        end else if (first) begin
          high <= '0;
        end else begin
          high <= high ^ ripple[HIGH_BITS-1:0];
        end
      end

      assign sum[p][j] = {high, low};
    end
  end

  // READ
  // The fit reads one window position, five sums, a cycle after its
  // address, through an AND-OR mux with a registered one-hot select.
  logic [LAGS-1:0] chosen;
  logic [31:0]     selected [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
    end else begin
      chosen <= LAGS'(1) << read_position;
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      selected[j] = 32'd0;
      for (int p = 0; p < LAGS; p++) begin
        selected[j] = selected[j] | (chosen[p] ? sum[p][j] : 32'd0);
      end
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_read
    assign read_sums[j*32 +: 32] = selected[j];
  end

endmodule
