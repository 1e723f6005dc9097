// Contact statistics: drained sums, means and central moments.
module dca_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_valid,
  input  logic [7:0]  drain_slot,
  input  logic [3:0]  drain_class,
  input  logic        drain_taint,
  input  logic [11:0] drain_n,
  input  logic [21:0] drain_sa,
  input  logic [21:0] drain_sb,
  input  logic [31:0] drain_saa,
  input  logic [31:0] drain_sbb,
  input  logic [31:0] drain_sab,
  output logic        overrun,

  output logic        recip_start,
  input  logic [40:0] recip,
  input  logic [3:0]  log_count,

  output logic        stats_issue,
  output logic [55:0] stats_a,
  output logic [32:0] stats_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [88:0] product,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        score_start,
  output logic [11:0] count,
  output logic [7:0]  slot,
  output logic [3:0]  class_id,
  output logic        taint,
  output logic [17:0] mean_a,
  output logic [17:0] mean_b,
  output logic [26:0] central      // Caa, Cbb, Cab in turn
);

  // SCHEDULE
  // Steps count cycles from the drain. Two contacts can be in flight, one
  // in steps 32 to 39 and the next in steps 0 to 7, so the steps are a
  // shift register of tokens rather than a counter.
  localparam int START_RECIP  = 1;
  localparam int START_SCORE  = 12;
  localparam int ISSUE_SA     = 23;
  localparam int ISSUE_SB     = 24;
  localparam int ISSUE_SAA    = 25;
  localparam int ISSUE_SBB    = 26;
  localparam int ISSUE_SAB    = 27;
  localparam int TAKE_MA      = 26;
  localparam int TAKE_MB      = 27;
  localparam int TAKE_EAA     = 28;
  localparam int TAKE_EBB     = 29;
  localparam int TAKE_EAB     = 30;
  localparam int FREE         = 31;
  localparam int ISSUE_MA_MA  = 34;
  localparam int ISSUE_MB_MB  = 35;
  localparam int ISSUE_MA_MB  = 36;
  localparam int TAKE_CAA     = 37;
  localparam int TAKE_CBB     = 38;
  localparam int TAKE_CAB     = 39;
  localparam int LAST         = 39;

  logic [LAST:1] step;
  logic          busy;
  logic          accept;

  // The schedule of two contacts only fits side by side when they start 32
  // or more cycles apart, so a drain inside that window is dropped and
  // reported as an overrun.

  assign accept = drain_valid & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= '0;
      busy    <= 1'b0;
      overrun <= 1'b0;
    end else begin
      step    <= {step[LAST-1:1], accept};
      overrun <= drain_valid & busy;
      if (accept) begin
        busy <= 1'b1;
      end else if (step[FREE]) begin
        busy <= 1'b0;
      end
    end
  end

  assign recip_start = step[START_RECIP];
  assign score_start = step[START_SCORE];

  // DRAIN REGISTERS
  logic        drain_clk;
  logic [21:0] sum_a;
  logic [21:0] sum_b;
  logic [31:0] sum_aa;
  logic [31:0] sum_bb;
  logic [31:0] sum_ab;

  dca_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      slot     <= '0;
      class_id <= '0;
      taint    <= '0;
      sum_a    <= '0;
      sum_b    <= '0;
      sum_aa   <= '0;
      sum_bb   <= '0;
      sum_ab   <= '0;
    end else begin
      count    <= drain_n;
      slot     <= drain_slot;
      class_id <= drain_class;
      taint    <= drain_taint;
      sum_a    <= drain_sa;
      sum_b    <= drain_sb;
      sum_aa   <= drain_saa;
      sum_bb   <= drain_sbb;
      sum_ab   <= drain_sab;
    end
  end

  // MULTIPLIER OPERANDS
  logic        by_recip;
  logic [31:0] moment_a;
  logic [31:0] moment_b;

  assign by_recip = step[ISSUE_SA] | step[ISSUE_SB] | step[ISSUE_SAA] | step[ISSUE_SBB] | step[ISSUE_SAB];

  assign stats_issue = by_recip | step[ISSUE_MA_MA] | step[ISSUE_MB_MB] | step[ISSUE_MA_MB];

  assign stats_a = ({56{by_recip}} & 56'(recip))
                 | ({56{step[ISSUE_MA_MA] | step[ISSUE_MA_MB]}} & 56'(moment_a))
                 | ({56{step[ISSUE_MB_MB]}} & 56'(moment_b));

  assign stats_b = ({33{step[ISSUE_SA]}} & 33'(sum_a))
                 | ({33{step[ISSUE_SB]}} & 33'(sum_b))
                 | ({33{step[ISSUE_SAA]}} & 33'(sum_aa))
                 | ({33{step[ISSUE_SBB]}} & 33'(sum_bb))
                 | ({33{step[ISSUE_SAB]}} & 33'(sum_ab))
                 | ({33{step[ISSUE_MA_MA]}} & 33'(moment_a))
                 | ({33{step[ISSUE_MB_MB] | step[ISSUE_MA_MB]}} & 33'(moment_b));

  // SCALED PRODUCTS
  // Products by the reciprocal are shifted right by K - 22 = 18 + log_count.
  logic [41:0] scaled;

  assign scaled = 42'(product[72:18] >> log_count);

  logic        moment_a_clk;
  logic        moment_b_clk;
  logic        second_aa_clk;
  logic        second_bb_clk;
  logic        second_ab_clk;
  logic [41:0] second_aa;
  logic [41:0] second_bb;
  logic [41:0] second_ab;

  dca_clock_gate u_moment_a_gate (
    .clk     (clk),
    .enable  (step[TAKE_MA]),
    .scan_en (scan_en),
    .gclk    (moment_a_clk)
  );

  dca_clock_gate u_moment_b_gate (
    .clk     (clk),
    .enable  (step[TAKE_MB]),
    .scan_en (scan_en),
    .gclk    (moment_b_clk)
  );

  dca_clock_gate u_second_aa_gate (
    .clk     (clk),
    .enable  (step[TAKE_EAA]),
    .scan_en (scan_en),
    .gclk    (second_aa_clk)
  );

  dca_clock_gate u_second_bb_gate (
    .clk     (clk),
    .enable  (step[TAKE_EBB]),
    .scan_en (scan_en),
    .gclk    (second_bb_clk)
  );

  dca_clock_gate u_second_ab_gate (
    .clk     (clk),
    .enable  (step[TAKE_EAB]),
    .scan_en (scan_en),
    .gclk    (second_ab_clk)
  );

  always_ff @(posedge moment_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_a <= '0;
    end else begin
      moment_a <= scaled[31:0];
    end
  end

  always_ff @(posedge moment_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_b <= '0;
    end else begin
      moment_b <= scaled[31:0];
    end
  end

  always_ff @(posedge second_aa_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_aa <= '0;
    end else begin
      second_aa <= scaled[41:0];
    end
  end

  always_ff @(posedge second_bb_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_bb <= '0;
    end else begin
      second_bb <= scaled[41:0];
    end
  end

  always_ff @(posedge second_ab_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_ab <= '0;
    end else begin
      second_ab <= scaled[41:0];
    end
  end

  assign mean_a = moment_a[31:14];
  assign mean_b = moment_b[31:14];

  // CENTRAL MOMENTS
  // The difference keeps 22 fraction bits and is truncated to 8 only here.
  logic [41:0] second;
  logic [42:0] spread;
  logic        central_clk;

  assign second = ({42{step[TAKE_CAA]}} & second_aa)
                | ({42{step[TAKE_CBB]}} & second_bb)
                | ({42{step[TAKE_CAB]}} & second_ab);

  assign spread = {1'b0, second} - {1'b0, product[63:22]};

  dca_clock_gate u_central_gate (
    .clk     (clk),
    .enable  (step[TAKE_CAA] | step[TAKE_CBB] | step[TAKE_CAB]),
    .scan_en (scan_en),
    .gclk    (central_clk)
  );

  always_ff @(posedge central_clk or negedge rst_n) begin
    if (!rst_n) begin
      central <= '0;
    end else begin
      central <= 27'(spread >> 14);
    end
  end

endmodule
