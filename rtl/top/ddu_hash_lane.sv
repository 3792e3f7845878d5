module ddu_hash_lane
  import ddu_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic [KEY_W-1:0] folded,
  input  logic [KEY_W-1:0] salt,
  input  logic             load_t1,
  input  logic             load_t2,
  input  logic             load_t3,
  output logic [KEY_W-1:0] key
);

  // 0x9E3779B1 in canonical signed digits, after the survey of multiplication and
  // division methods (Anido, NCE/UFRJ report 10/92), sections 2.1, 2.4 and 2.5:
  // +2^0 -2^4 -2^6 +2^9 -2^11 -2^15 -2^19 +2^22 -2^25 +2^29 +2^31.
  // A negative digit adds the inverted operand and 2^k, and the 2^k terms are summed
  // into one correction word.
  localparam logic [KEY_W-1:0] CORRECTION = 32'h0208_8850;

  logic             t1_clock;
  logic             t2_clock;
  logic             t3_clock;

  logic [KEY_W-1:0] salted;
  logic [KEY_W-1:0] inverted;
  logic [KEY_W-1:0] product_sum;
  logic [KEY_W-1:0] product_carry;

  logic [KEY_W-1:0] level1_sum_a;
  logic [KEY_W-1:0] level1_carry_a;
  logic [KEY_W-1:0] level1_sum_b;
  logic [KEY_W-1:0] level1_carry_b;
  logic [KEY_W-1:0] level1_sum_c;
  logic [KEY_W-1:0] level1_carry_c;
  logic [KEY_W-1:0] level1_sum_d;
  logic [KEY_W-1:0] level1_carry_d;
  logic [KEY_W-1:0] level2_sum_a;
  logic [KEY_W-1:0] level2_carry_a;
  logic [KEY_W-1:0] level2_sum_b;
  logic [KEY_W-1:0] level2_carry_b;
  logic [KEY_W-1:0] level3_sum_a;
  logic [KEY_W-1:0] level3_carry_a;
  logic [KEY_W-1:0] level3_sum_b;
  logic [KEY_W-1:0] level3_carry_b;
  logic [KEY_W-1:0] level4_sum;
  logic [KEY_W-1:0] level4_carry;
  logic [KEY_W-1:0] level5_sum;
  logic [KEY_W-1:0] level5_carry;

  function automatic logic [KEY_W-1:0] csa_sum(
    input logic [KEY_W-1:0] a,
    input logic [KEY_W-1:0] b,
    input logic [KEY_W-1:0] c
  );
    csa_sum = a ^ b ^ c;
  endfunction

  // the carry out of bit 31 drops, since the product is taken modulo 2^32
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_W-1:0] csa_carry(
    input logic [KEY_W-1:0] a,
    input logic [KEY_W-1:0] b,
    input logic [KEY_W-1:0] c
  );
    logic [KEY_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    csa_carry = {majority[KEY_W-2:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  ddu_clock_gate u_t1_gate (
    .clk(clk),
    .enable(load_t1),
    .scan_en(scan_en),
    .gated_clk(t1_clock)
  );

  ddu_clock_gate u_t2_gate (
    .clk(clk),
    .enable(load_t2),
    .scan_en(scan_en),
    .gated_clk(t2_clock)
  );

  ddu_clock_gate u_t3_gate (
    .clk(clk),
    .enable(load_t3),
    .scan_en(scan_en),
    .gated_clk(t3_clock)
  );

  // t1 salt
  always_ff @(posedge t1_clock) begin
    salted <= folded ^ salt;
  end

  // t2 partial products and carry-save tree
  assign inverted = ~salted;

  assign level1_sum_a = csa_sum(salted, inverted << 4, inverted << 6);
  assign level1_carry_a = csa_carry(salted, inverted << 4, inverted << 6);
  assign level1_sum_b = csa_sum(salted << 9, inverted << 11, inverted << 15);
  assign level1_carry_b = csa_carry(salted << 9, inverted << 11, inverted << 15);
  assign level1_sum_c = csa_sum(inverted << 19, salted << 22, inverted << 25);
  assign level1_carry_c = csa_carry(inverted << 19, salted << 22, inverted << 25);
  assign level1_sum_d = csa_sum(salted << 29, salted << 31, CORRECTION);
  assign level1_carry_d = csa_carry(salted << 29, salted << 31, CORRECTION);

  assign level2_sum_a = csa_sum(level1_sum_a, level1_carry_a, level1_sum_b);
  assign level2_carry_a = csa_carry(level1_sum_a, level1_carry_a, level1_sum_b);
  assign level2_sum_b = csa_sum(level1_carry_b, level1_sum_c, level1_carry_c);
  assign level2_carry_b = csa_carry(level1_carry_b, level1_sum_c, level1_carry_c);

  assign level3_sum_a = csa_sum(level2_sum_a, level2_carry_a, level2_sum_b);
  assign level3_carry_a = csa_carry(level2_sum_a, level2_carry_a, level2_sum_b);
  assign level3_sum_b = csa_sum(level2_carry_b, level1_sum_d, level1_carry_d);
  assign level3_carry_b = csa_carry(level2_carry_b, level1_sum_d, level1_carry_d);

  assign level4_sum = csa_sum(level3_sum_a, level3_carry_a, level3_sum_b);
  assign level4_carry = csa_carry(level3_sum_a, level3_carry_a, level3_sum_b);

  assign level5_sum = csa_sum(level4_sum, level4_carry, level3_carry_b);
  assign level5_carry = csa_carry(level4_sum, level4_carry, level3_carry_b);

  always_ff @(posedge t2_clock) begin
    product_sum <= level5_sum;
    product_carry <= level5_carry;
  end

  // t3 final adder
  always_ff @(posedge t3_clock) begin
    key <= product_sum + product_carry;
  end

endmodule
