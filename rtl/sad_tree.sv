// Carry-save compression of one row of eight absolute differences into the
// redundant accumulator of one candidate. The ten operands pass a Wallace tree
// of 3:2 counters (Multi-Operand Addition, course notes) in five levels:
// 10, 7, 5, 4, 3 and finally 2 words. Every word is 14 bits, because the full
// SAD of 64 x 255 stays below 2^14 and the redundant pair may wrap there.
module sad_tree (
  input  logic [63:0] difference,
  input  logic        accumulate,
  input  logic [13:0] sum_in,
  input  logic [13:0] carry_in,
  output logic [13:0] sum_out,
  output logic [13:0] carry_out
);

  logic [7:0][13:0] operand;
  logic [13:0] held_sum;
  logic [13:0] held_carry;

  // level outputs
  logic [13:0] sum_1a;
  logic [13:0] carry_1a;
  logic [13:0] sum_1b;
  logic [13:0] carry_1b;
  logic [13:0] sum_1c;
  logic [13:0] carry_1c;
  logic [13:0] sum_2a;
  logic [13:0] carry_2a;
  logic [13:0] sum_2b;
  logic [13:0] carry_2b;
  logic [13:0] sum_3;
  logic [13:0] carry_3;
  logic [13:0] sum_4;
  logic [13:0] carry_4;

  for (genvar sample = 0; sample < 8; sample++) begin : gen_operand
    assign operand[sample] = {6'b0, difference[8*sample +: 8]};
  end

  // the first row of a pass starts a new sum
  assign held_sum = accumulate ? sum_in : 14'd0;
  assign held_carry = accumulate ? carry_in : 14'd0;

  // level 1: 10 to 7
  carry_save_adder #(.WIDTH(14)) u_level1a (
    .a     (operand[0]),
    .b     (operand[1]),
    .c     (operand[2]),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  carry_save_adder #(.WIDTH(14)) u_level1b (
    .a     (operand[3]),
    .b     (operand[4]),
    .c     (operand[5]),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  carry_save_adder #(.WIDTH(14)) u_level1c (
    .a     (operand[6]),
    .b     (operand[7]),
    .c     (held_sum),
    .sum   (sum_1c),
    .carry (carry_1c)
  );

  // level 2: 7 to 5
  carry_save_adder #(.WIDTH(14)) u_level2a (
    .a     (sum_1a),
    .b     (carry_1a),
    .c     (sum_1b),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  carry_save_adder #(.WIDTH(14)) u_level2b (
    .a     (carry_1b),
    .b     (sum_1c),
    .c     (carry_1c),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  // level 3: 5 to 4
  carry_save_adder #(.WIDTH(14)) u_level3 (
    .a     (sum_2a),
    .b     (carry_2a),
    .c     (sum_2b),
    .sum   (sum_3),
    .carry (carry_3)
  );

  // level 4: 4 to 3
  carry_save_adder #(.WIDTH(14)) u_level4 (
    .a     (sum_3),
    .b     (carry_3),
    .c     (carry_2b),
    .sum   (sum_4),
    .carry (carry_4)
  );

  // level 5: 3 to 2
  carry_save_adder #(.WIDTH(14)) u_level5 (
    .a     (sum_4),
    .b     (carry_4),
    .c     (held_carry),
    .sum   (sum_out),
    .carry (carry_out)
  );

endmodule
