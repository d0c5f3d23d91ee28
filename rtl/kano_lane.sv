module kano_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic        stage_enable,
  input  logic        product_enable,
  input  logic [15:0] row_re,
  input  logic [15:0] row_im,
  input  logic [11:0] tap,
  output logic [19:0] product_re,
  output logic [19:0] product_im
);

  // the rounding constant is 2^7 - 1 and the carry in adds the last 1 for a product that is not negative,
  // taking the tap's sign from the top booth digit
  localparam logic [27:0] ROUND_ADDEND = 28'd127;

  logic clk_operand;
  logic clk_stage;
  logic clk_product;

  kano_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (load | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_operand)
  );

  kano_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_enable | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_stage)
  );

  kano_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_enable | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_product)
  );

  // multiplier operands
  // the tap is stored recoded to keep the recoding out of the multiply cycle
  logic [5:0]  tap_one;
  logic [5:0]  tap_two;
  logic [5:0]  tap_negative;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [5:0]  operand_one;
  logic [5:0]  operand_two;
  logic [5:0]  operand_negative;

  kano_booth_recode u_recode (
    .value   (tap),
    .one     (tap_one),
    .two     (tap_two),
    .negative(tap_negative)
  );

  always_ff @(posedge clk_operand) begin
    operand_re <= row_re;
    operand_im <= row_im;
    operand_one <= tap_one;
    operand_two <= tap_two;
    operand_negative <= tap_negative;
  end

  // partial products and carry-save reduction
  logic [27:0] partial_sum_re;
  logic [27:0] partial_carry_re;
  logic [27:0] partial_sum_im;
  logic [27:0] partial_carry_im;

  kano_carry_save_multiplier #(
    .ADDEND(ROUND_ADDEND)
  ) u_multiply_re (
    .multiplicand       (operand_re),
    .multiplier_one     (operand_one),
    .multiplier_two     (operand_two),
    .multiplier_negative(operand_negative),
    .sum_row            (partial_sum_re),
    .carry_row          (partial_carry_re)
  );

  kano_carry_save_multiplier #(
    .ADDEND(ROUND_ADDEND)
  ) u_multiply_im (
    .multiplicand       (operand_im),
    .multiplier_one     (operand_one),
    .multiplier_two     (operand_two),
    .multiplier_negative(operand_negative),
    .sum_row            (partial_sum_im),
    .carry_row          (partial_carry_im)
  );

  logic [27:0] stage_sum_re;
  logic [27:0] stage_carry_re;
  logic [27:0] stage_sum_im;
  logic [27:0] stage_carry_im;
  logic        stage_round_re;
  logic        stage_round_im;

  always_ff @(posedge clk_stage) begin
    stage_sum_re <= partial_sum_re;
    stage_carry_re <= partial_carry_re;
    stage_sum_im <= partial_sum_im;
    stage_carry_im <= partial_carry_im;
    stage_round_re <= ~(operand_re[15] ^ operand_negative[5]);
    stage_round_im <= ~(operand_im[15] ^ operand_negative[5]);
  end

  // final add, keeping bits 27 to 8
  logic [27:8] total_re;
  logic [27:8] total_im;

  kano_prefix_adder #(
    .WIDTH  (28),
    .SUM_LOW(8)
  ) u_add_re (
    .a       (stage_sum_re),
    .b       (stage_carry_re),
    .carry_in(stage_round_re),
    .sum     (total_re)
  );

  kano_prefix_adder #(
    .WIDTH  (28),
    .SUM_LOW(8)
  ) u_add_im (
    .a       (stage_sum_im),
    .b       (stage_carry_im),
    .carry_in(stage_round_im),
    .sum     (total_im)
  );

  always_ff @(posedge clk_product) begin
    product_re <= total_re;
    product_im <= total_im;
  end

endmodule
