// Shared signed 56 x 33 multiplier with registered operands and product.
module dca_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [55:0] a,
  input  logic [32:0] b,
  output logic [88:0] product
);

  // Every Booth row has its sign bit inverted, and this constant removes the
  // 2^56 that each inversion adds, so no row needs sign extension.
  localparam logic [88:0] ROW_SIGN_CORRECTION = 89'h0aaaaaaab00000000000000;

  localparam int DIGITS = 17;

  // STAGE VALIDS
  logic operand_valid;
  logic tree_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      tree_valid    <= 1'b0;
    end else begin
      operand_valid <= issue;
      tree_valid    <= operand_valid;
    end
  end

  // OPERAND REGISTERS
  logic        operand_clk;
  logic [55:0] a_q;
  logic [32:0] b_q;

  dca_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  // BOOTH ROWS
  logic [34:0] b_padded;
  logic [56:0] a_single;
  logic [56:0] a_double;
  logic [88:0] rows [DIGITS + 1];
  logic [88:0] negate_bits;

  assign b_padded = {b_q[32], b_q, 1'b0};
  assign a_single = {a_q[55], a_q};
  assign a_double = {a_q, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_booth
    logic [2:0]  triple;
    logic        negate;
    logic        single;
    logic        double;
    logic [56:0] selected;
    logic [56:0] row;

    assign triple   = b_padded[2*j+2 : 2*j];
    assign negate   = triple[2];
    assign single   = triple[1] ^ triple[0];
    assign double   = (triple == 3'b100) | (triple == 3'b011);
    assign selected = ({57{single}} & a_single) | ({57{double}} & a_double);
    assign row      = selected ^ {57{negate}};

    assign rows[j] = 89'({~row[56], row[55:0]}) << (2 * j);
  end

  // The +1 of each negated row sits in the free low bits of the last row.
  always_comb begin
    negate_bits = '0;
    for (int j = 0; j < DIGITS; j++) begin
      negate_bits[2*j] = b_padded[2*j+2];
    end
  end

  assign rows[DIGITS] = ROW_SIGN_CORRECTION | negate_bits;

  // CARRY-SAVE TREE
  function automatic logic [88:0] csa_sum(logic [88:0] x, logic [88:0] y, logic [88:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [88:0] csa_carry(logic [88:0] x, logic [88:0] y, logic [88:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [88:0] level1 [12];
  logic [88:0] level2 [8];
  logic [88:0] level3 [6];
  logic [88:0] level4 [4];
  logic [88:0] level5 [3];
  logic [88:0] level6 [2];

  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign level1[2*g]   = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g]   = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);

  // CARRY-SAVE REGISTERS
  logic        tree_clk;
  logic [88:0] sum_q;
  logic [88:0] carry_q;

  dca_clock_gate u_tree_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (tree_clk)
  );

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= level6[0];
      carry_q <= level6[1];
    end
  end

  // PRODUCT REGISTER
  logic product_clk;

  dca_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (tree_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum_q + carry_q;
    end
  end

endmodule
