// Mahalanobis scoring of a contact against its class and the class update.
module dca_scorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  forget_k,
  input  logic [11:0] min_count,

  input  logic        score_start,
  input  logic [11:0] count,
  input  logic [7:0]  slot,
  input  logic [3:0]  class_id,
  input  logic        taint,
  input  logic [17:0] mean_a,
  input  logic [17:0] mean_b,
  input  logic [26:0] central,

  input  logic        stats_issue,
  input  logic [55:0] stats_a,
  input  logic [32:0] stats_b,
  output logic        mult_issue,
  output logic [55:0] mult_a,
  output logic [32:0] mult_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [88:0] product,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        model_hold,
  output logic        model_en,
  output logic        model_we,
  output logic        model_keep,    // leave the class words unchanged
  output logic [5:0]  model_addr,
  output logic [63:0] model_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] model_rdata,   // only the class fields are used
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        record_valid,
  output logic [62:0] record
);

  // SCHEDULE
  // Steps count cycles from the drain, as in statistics. A memory request
  // reaches the SRAM one cycle later and its data is usable three cycles
  // later. A product issued in step s is usable in step s + 3.
  localparam int FIRST         = 13;
  localparam int READ_VAR      = 13;
  localparam int READ_COV      = 14;
  localparam int READ_MEAN     = 15;
  localparam int READ_LIMIT    = 16;
  localparam int TAKE_VAR      = 16;
  localparam int TAKE_COV      = 17;
  localparam int TAKE_MEAN     = 18;
  localparam int TAKE_LIMIT    = 19;
  localparam int ISSUE_AB      = 17;
  localparam int ISSUE_CC      = 18;
  localparam int TAKE_AB       = 20;
  localparam int TAKE_CC       = 21;
  localparam int ISSUE_DET_T   = 22;
  localparam int TAKE_DET_T    = 25;
  localparam int TAKE_DX       = 27;
  localparam int ISSUE_DX_DX   = 28;
  localparam int TAKE_DY       = 28;
  localparam int ISSUE_DX_DY   = 29;
  localparam int ISSUE_DY_DY   = 30;
  localparam int ISSUE_DXDX_B  = 31;
  localparam int ISSUE_DXDY_C  = 32;
  localparam int ISSUE_DYDY_A  = 33;
  localparam int TAKE_DXDX_B   = 34;
  localparam int TAKE_DXDY_C   = 35;
  localparam int TAKE_DYDY_A   = 36;
  localparam int DECIDE        = 37;
  localparam int BLEND_MEAN_A  = 29;
  localparam int BLEND_MEAN_B  = 30;
  localparam int BLEND_VAR_A   = 38;
  localparam int BLEND_VAR_B   = 39;
  localparam int BLEND_COV     = 40;
  localparam int WRITE_MEAN    = 40;
  localparam int WRITE_VAR     = 41;
  localparam int WRITE_COV     = 42;
  localparam int LAST          = 42;

  logic [5:0] step;
  logic [5:0] step_next;

  always_comb begin
    step_next = step;
    if (score_start) begin
      step_next = 6'(FIRST);
    end else if (step == 6'(LAST)) begin
      step_next = '0;
    end else if (step != '0) begin
      step_next = step + 6'd1;
    end
  end

  // The steps are decoded into flops a cycle ahead, because the update and
  // scoring selects hang wide muxes on them.
  logic [LAST:FIRST] at_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= '0;
      at_step <= '0;
    end else begin
      step <= step_next;
      for (int i = FIRST; i <= LAST; i++) begin
        at_step[i] <= step_next == 6'(i);
      end
    end
  end

  // CONTACT
  logic        contact_clk;
  logic [11:0] count_q;
  logic [7:0]  slot_q;
  logic [3:0]  class_q;
  logic        taint_q;
  logic [3:0]  shift_k;
  logic        class_kept;

  dca_clock_gate u_contact_gate (
    .clk     (clk),
    .enable  (score_start),
    .scan_en (scan_en),
    .gclk    (contact_clk)
  );

  always_ff @(posedge contact_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= '0;
      slot_q     <= '0;
      class_q    <= '0;
      taint_q    <= '0;
      shift_k    <= '0;
      class_kept <= 1'b0;
    end else begin
      count_q    <= count;
      slot_q     <= slot;
      class_q    <= class_id;
      taint_q    <= taint;
      shift_k    <= forget_k;
      class_kept <= (count < min_count);
    end
  end

  // CLASS ENTRY
  logic [25:0] var_a;
  logic [25:0] var_b;
  logic [26:0] cov;
  logic [17:0] class_a;
  logic [17:0] class_b;
  logic [11:0] limit;
  logic [26:0] blended;

  logic var_a_clk;
  logic var_b_clk;
  logic cov_clk;
  logic class_a_clk;
  logic class_b_clk;
  logic limit_clk;

  dca_clock_gate u_var_a_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_VAR] | at_step[BLEND_VAR_A + 1]),
    .scan_en (scan_en),
    .gclk    (var_a_clk)
  );

  dca_clock_gate u_var_b_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_VAR] | at_step[BLEND_VAR_B + 1]),
    .scan_en (scan_en),
    .gclk    (var_b_clk)
  );

  dca_clock_gate u_cov_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_COV] | at_step[BLEND_COV + 1]),
    .scan_en (scan_en),
    .gclk    (cov_clk)
  );

  dca_clock_gate u_class_a_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_MEAN] | at_step[BLEND_MEAN_A + 1]),
    .scan_en (scan_en),
    .gclk    (class_a_clk)
  );

  dca_clock_gate u_class_b_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_MEAN] | at_step[BLEND_MEAN_B + 1]),
    .scan_en (scan_en),
    .gclk    (class_b_clk)
  );

  dca_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_LIMIT]),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge var_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      var_a <= '0;
    end else if (at_step[TAKE_VAR]) begin
      var_a <= model_rdata[25:0];
    end else begin
      var_a <= blended[25:0];
    end
  end

  always_ff @(posedge var_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      var_b <= '0;
    end else if (at_step[TAKE_VAR]) begin
      var_b <= model_rdata[57:32];
    end else begin
      var_b <= blended[25:0];
    end
  end

  always_ff @(posedge cov_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov <= '0;
    end else if (at_step[TAKE_COV]) begin
      cov <= model_rdata[26:0];
    end else begin
      cov <= blended;
    end
  end

  always_ff @(posedge class_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_a <= '0;
    end else if (at_step[TAKE_MEAN]) begin
      class_a <= model_rdata[17:0];
    end else begin
      class_a <= blended[17:0];
    end
  end

  always_ff @(posedge class_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_b <= '0;
    end else if (at_step[TAKE_MEAN]) begin
      class_b <= model_rdata[49:32];
    end else begin
      class_b <= blended[17:0];
    end
  end

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= model_rdata[11:0];
    end
  end

  // MEMORY REQUESTS
  logic scored;
  logic reading;
  logic writing;

  assign reading = at_step[READ_VAR] | at_step[READ_COV] | at_step[READ_MEAN] | at_step[READ_LIMIT];
  assign writing = at_step[WRITE_MEAN] | at_step[WRITE_VAR] | at_step[WRITE_COV];

  // The memory is held from the first read to the last write, 30 cycles, so
  // a waiting register access gets the two free cycles before the next contact.
  assign model_hold = step != '0;
  assign model_en   = reading | (writing & scored);
  assign model_we   = writing;
  assign model_keep = class_kept;

  always_comb begin
    model_addr  = {class_q, 2'd0};
    model_wdata = '0;
    if (at_step[READ_VAR] | at_step[WRITE_VAR]) begin
      model_addr  = {class_q, 2'd1};
      model_wdata = {6'd0, var_b, 6'd0, var_a};
    end else if (at_step[READ_COV] | at_step[WRITE_COV]) begin
      model_addr  = {class_q, 2'd2};
      model_wdata = {37'd0, cov};
    end else if (at_step[READ_MEAN] | at_step[WRITE_MEAN]) begin
      model_addr  = {class_q, 2'd0};
      model_wdata = {14'd0, class_b, 14'd0, class_a};
    end else if (at_step[READ_LIMIT]) begin
      model_addr  = {class_q, 2'd3};
    end
  end

  // SCORING OPERANDS
  logic [26:0] plus_a;
  logic [26:0] plus_b;
  logic [18:0] dx;
  logic [18:0] dy;
  logic [53:0] det;

  // The increments and differences are registered before their first issue,
  // so that no adder stands between a register and the shared multiplier's
  // operand registers, 400 to 600 um away. Each register equals the sum it
  // replaces at every issue that reads it: the variances are loaded at the
  // end of step 16 and next change at the end of step 39 (last read in 33);
  // the class means are loaded at the end of step 18 and next change at the
  // end of steps 30 and 31 (dx last read in 29, dy in 30); the means of
  // statistics change at the end of steps 26 and 27, and those of the next
  // contact, which starts 32 or more cycles later, not before step 58.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plus_a <= '0;
      plus_b <= '0;
      dx     <= '0;
      dy     <= '0;
    end else begin
      if (at_step[TAKE_VAR]) begin
        plus_a <= {1'b0, model_rdata[25:0]} + 27'd1;
        plus_b <= {1'b0, model_rdata[57:32]} + 27'd1;
      end
      if (at_step[TAKE_DX]) begin
        dx <= {1'b0, mean_a} - {1'b0, class_a};
      end
      if (at_step[TAKE_DY]) begin
        dy <= {1'b0, mean_b} - {1'b0, class_b};
      end
    end
  end

  logic use_dx_a;
  logic use_product_a;
  logic score_issue;

  assign use_dx_a      = at_step[ISSUE_DX_DX] | at_step[ISSUE_DX_DY];
  assign use_product_a = at_step[ISSUE_DXDX_B] | at_step[ISSUE_DXDY_C] | at_step[ISSUE_DYDY_A];

  assign score_issue = at_step[ISSUE_AB] | at_step[ISSUE_CC] | at_step[ISSUE_DET_T]
                     | use_dx_a | at_step[ISSUE_DY_DY] | use_product_a;

  assign mult_issue = stats_issue | score_issue;

  assign mult_a = stats_a
                | ({56{at_step[ISSUE_AB]}} & 56'(plus_a))
                | ({56{at_step[ISSUE_CC]}} & 56'(signed'(cov)))
                | ({56{at_step[ISSUE_DET_T]}} & 56'(signed'(det)))
                | ({56{use_dx_a}} & 56'(signed'(dx)))
                | ({56{at_step[ISSUE_DY_DY]}} & 56'(signed'(dy)))
                | ({56{use_product_a}} & product[55:0]);

  assign mult_b = stats_b
                | ({33{at_step[ISSUE_AB] | at_step[ISSUE_DXDX_B]}} & 33'(plus_b))
                | ({33{at_step[ISSUE_CC] | at_step[ISSUE_DXDY_C]}} & 33'(signed'(cov)))
                | ({33{at_step[ISSUE_DET_T]}} & 33'(limit))
                | ({33{at_step[ISSUE_DX_DX]}} & 33'(signed'(dx)))
                | ({33{at_step[ISSUE_DX_DY] | at_step[ISSUE_DY_DY]}} & 33'(signed'(dy)))
                | ({33{at_step[ISSUE_DYDY_A]}} & 33'(plus_a));

  // DETERMINANT
  logic det_clk;

  dca_clock_gate u_det_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_AB] | at_step[TAKE_CC]),
    .scan_en (scan_en),
    .gclk    (det_clk)
  );

  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det <= '0;
    end else if (at_step[TAKE_AB]) begin
      det <= product[53:0];
    end else begin
      det <= det - product[53:0];
    end
  end

  assign scored = ~det[53];

  // DISTANCE
  // acc collects dx^2 B - 2 dx dy C + dy^2 A - 16 T det, so the contact is
  // a candidate when acc > 0.
  logic [69:0] acc;
  logic [69:0] acc_base;
  logic [69:0] term;
  logic        subtract;
  logic        acc_clk;

  assign subtract = at_step[TAKE_DET_T] | at_step[TAKE_DXDY_C];
  assign acc_base = at_step[TAKE_DET_T] ? '0 : acc;

  always_comb begin
    if (at_step[TAKE_DET_T]) begin
      term = {product[65:0], 4'd0};
    end else if (at_step[TAKE_DXDY_C]) begin
      term = {product[68:0], 1'b0};
    end else begin
      term = product[69:0];
    end
  end

  dca_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (at_step[TAKE_DET_T] | at_step[TAKE_DXDX_B] | at_step[TAKE_DXDY_C] | at_step[TAKE_DYDY_A]),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_base + (term ^ {70{subtract}}) + 70'(subtract);
    end
  end

  // RECORD
  logic candidate;

  assign candidate = scored & ~acc[69] & (acc != '0);

  assign record_valid = at_step[DECIDE];
  assign record       = {taint_q, ~scored, candidate, class_q, slot_q, mean_b, mean_a, count_q};

  // CLASS UPDATE
  // Each field moves from p towards q by (q - p + 2^(k-1)) >> k, in two
  // cycles: the rounded difference, then the shift and sum.
  logic [28:0] target;
  logic [28:0] start_value;
  logic [28:0] end_value;
  logic [28:0] round;
  logic [28:0] difference;
  logic        difference_clk;

  always_comb begin
    target      = 29'(signed'(central));
    start_value = 29'(signed'(cov));
    if (at_step[BLEND_MEAN_A]) begin
      target      = 29'(mean_a);
      start_value = 29'(class_a);
    end else if (at_step[BLEND_MEAN_B]) begin
      target      = 29'(mean_b);
      start_value = 29'(class_b);
    end else if (at_step[BLEND_VAR_A]) begin
      start_value = 29'(var_a);
    end else if (at_step[BLEND_VAR_B]) begin
      start_value = 29'(var_b);
    end
  end

  always_comb begin
    end_value = 29'(signed'(cov));
    if (at_step[BLEND_MEAN_A + 1]) begin
      end_value = 29'(class_a);
    end else if (at_step[BLEND_MEAN_B + 1]) begin
      end_value = 29'(class_b);
    end else if (at_step[BLEND_VAR_A + 1]) begin
      end_value = 29'(var_a);
    end else if (at_step[BLEND_VAR_B + 1]) begin
      end_value = 29'(var_b);
    end
  end

  assign round = (shift_k == '0) ? '0 : 29'(1) << (shift_k - 4'd1);

  dca_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (at_step[BLEND_MEAN_A] | at_step[BLEND_MEAN_B] | at_step[BLEND_VAR_A] | at_step[BLEND_VAR_B] | at_step[BLEND_COV]),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= target - start_value + round;
    end
  end

  assign blended = 27'(end_value + 29'($signed(difference) >>> shift_k));

endmodule
