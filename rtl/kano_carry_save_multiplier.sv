module kano_carry_save_multiplier #(
  parameter int WIDTH = 28,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [15:0]      multiplicand,
  input  logic [5:0]       multiplier_one,
  input  logic [5:0]       multiplier_two,
  input  logic [5:0]       multiplier_negative,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  localparam int DIGITS = 6;
  localparam int PARTIAL_WIDTH = 18;

  // the sign of each partial product is inverted and the borrowed top bits come back in one constant row,
  // every row kept modulo 2^WIDTH
  localparam logic [27:0] SIGN_CORRECTION = 28'(2 ** 17) + 28'(2 ** 19) + 28'(2 ** 21) + 28'(2 ** 23) + 28'(2 ** 25) + 28'(2 ** 27);
  localparam logic [WIDTH-1:0] CONSTANT_ROW = ADDEND - SIGN_CORRECTION[WIDTH-1:0];

  logic [PARTIAL_WIDTH-1:0]    single;
  logic [PARTIAL_WIDTH-1:0]    double;
  logic [DIGITS-1:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0]            negate_row;

  assign single = {{2{multiplicand[15]}}, multiplicand};
  assign double = {multiplicand[15], multiplicand, 1'b0};

  // booth partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [PARTIAL_WIDTH-1:0] selected;
    logic [PARTIAL_WIDTH-1:0] signed_partial;

    assign selected = ({PARTIAL_WIDTH{multiplier_one[digit]}} & single) | ({PARTIAL_WIDTH{multiplier_two[digit]}} & double);
    assign signed_partial = selected ^ {PARTIAL_WIDTH{multiplier_negative[digit]}};
    assign partial[digit] = WIDTH'({~signed_partial[PARTIAL_WIDTH-1], signed_partial[PARTIAL_WIDTH-2:0]}) << (2 * digit);
    assign negate_row[2*digit] = multiplier_negative[digit];
    assign negate_row[2*digit+1] = 1'b0;
  end

  assign negate_row[WIDTH-1:2*DIGITS] = '0;

  // carry-save tree, eight rows to two in four levels
  logic [WIDTH-1:0] level1_sum_a;
  logic [WIDTH-1:0] level1_carry_a;
  logic [WIDTH-1:0] level1_sum_b;
  logic [WIDTH-1:0] level1_carry_b;
  logic [WIDTH-1:0] level2_sum_a;
  logic [WIDTH-1:0] level2_carry_a;
  logic [WIDTH-1:0] level2_sum_b;
  logic [WIDTH-1:0] level2_carry_b;
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;

  assign level1_sum_a = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level1_sum_b = partial[3] ^ partial[4] ^ partial[5];
  assign level1_carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign level2_sum_a = level1_sum_a ^ level1_carry_a ^ negate_row;
  assign level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & negate_row) | (level1_carry_a & negate_row)) << 1;
  assign level2_sum_b = level1_sum_b ^ level1_carry_b ^ CONSTANT_ROW;
  assign level2_carry_b = ((level1_sum_b & level1_carry_b) | (level1_sum_b & CONSTANT_ROW) | (level1_carry_b & CONSTANT_ROW)) << 1;

  assign level3_sum = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
  assign level3_carry = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

  assign sum_row = level3_sum ^ level3_carry ^ level2_carry_b;
  assign carry_row = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

endmodule
