module kano_row #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   fetched_valid,
  output logic                   fetched_take,
  output logic                   current_valid,
  input  logic [1:0]             fetched_channel,
  input  logic [31:0]            fetched_visibility,
  input  logic [2:0]             fetched_rotation,
  input  logic [7:0]             fetched_columns,
  input  logic [7:0]             fetched_high,
  input  logic [2:0]             fetched_row_first,
  input  logic [2:0]             fetched_row_last,
  input  logic [3:0]             fetched_y_first,
  input  logic                   fetched_buffer_v,
  input  logic                   fetched_buffer_u,

  output logic                   row_buffer,
  output logic [2:0]             row_index,
  input  logic [11:0]            row_tap,
  output logic                   column_buffer,
  output logic                   column_half,

  output logic                   issue_valid,
  output logic [1:0]             issue_channel,
  output logic [3:0]             issue_row,
  output logic [2:0]             issue_rotation,
  output logic [LANES-1:0]       issue_lane_valid,
  output logic [LANES-1:0]       issue_lane_high,

  output logic [15:0]            row_re,
  output logic [15:0]            row_im,
  output logic [LANES-1:0]       lane_load,
  output logic                   lane_stage_enable,
  output logic                   lane_product_enable,

  output logic                   busy
);

  // four lanes take every footprint row as two half-rows
  localparam bit HALVES = (LANES == 4);
  localparam logic [26:0] ROUND_ADDEND = 27'd1023;

  logic clk_current;
  logic clk_issue;
  logic clk_operand;
  logic clk_stage;

  // current channel
  logic [1:0] current_channel;
  logic [31:0] current_visibility;
  logic [2:0] current_rotation;
  logic [7:0] current_columns;
  logic [7:0] current_high;
  logic [2:0] current_row_last;
  logic       current_buffer_v;
  logic       current_buffer_u;
  logic [2:0] current_row;
  logic [3:0] current_y;
  logic       current_half;

  // next piece
  // the first row of a fetched channel issues straight from the fetch register
  logic       issue_next;
  logic [1:0] source_channel;
  logic [2:0] source_rotation;
  logic [7:0] source_columns;
  logic [7:0] source_high;
  logic [2:0] source_row;
  logic [2:0] source_row_last;
  logic [3:0] source_y;
  logic       source_half;
  logic       source_end;
  logic       advance_row;

  assign fetched_take = fetched_valid & ~current_valid;
  assign issue_next = current_valid | fetched_valid;

  always_comb begin
    if (current_valid) begin
      source_channel = current_channel;
      source_rotation = current_rotation;
      source_columns = current_columns;
      source_high = current_high;
      source_row = current_row;
      source_row_last = current_row_last;
      source_y = current_y;
      source_half = current_half;
    end else begin
      source_channel = fetched_channel;
      source_rotation = fetched_rotation;
      source_columns = fetched_columns;
      source_high = fetched_high;
      source_row = fetched_row_first;
      source_row_last = fetched_row_last;
      source_y = fetched_y_first;
      source_half = 1'b0;
    end
  end

  assign advance_row = source_half | ~HALVES;
  assign source_end = advance_row & (source_row == source_row_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= issue_next & ~source_end;
    end
  end

  kano_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (fetched_take | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_current)
  );

  always_ff @(posedge clk_current) begin
    current_channel <= fetched_channel;
    current_visibility <= fetched_visibility;
    current_rotation <= fetched_rotation;
    current_columns <= fetched_columns;
    current_high <= fetched_high;
    current_row_last <= fetched_row_last;
    current_buffer_v <= fetched_buffer_v;
    current_buffer_u <= fetched_buffer_u;
  end

  kano_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_next | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    if (advance_row) begin
      current_row <= source_row + 3'd1;
      current_y <= source_y + 4'd1;
    end else begin
      current_row <= source_row;
      current_y <= source_y;
    end
    current_half <= HALVES & ~source_half;
  end

  // issue register, cycle R
  logic [2:0]       issue_rotation_next;
  logic [LANES-1:0] issue_lane_valid_next;
  logic [LANES-1:0] issue_lane_high_next;
  logic [2:0]       issue_tap_row;
  logic             issue_half;

  if (HALVES) begin : g_half_rows
    assign issue_rotation_next = source_rotation ^ {source_half, 2'b00};
    assign issue_lane_valid_next = source_half ? source_columns[7:4] : source_columns[3:0];
    assign issue_lane_high_next = source_half ? source_high[7:4] : source_high[3:0];
  end else begin : g_full_rows
    assign issue_rotation_next = source_rotation;
    assign issue_lane_valid_next = source_columns;
    assign issue_lane_high_next = source_high;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
    end
  end

  always_ff @(posedge clk_issue) begin
    if (reset) begin
      issue_channel <= '0;
      issue_row <= '0;
      issue_rotation <= '0;
      issue_lane_valid <= '0;
      issue_lane_high <= '0;
      issue_tap_row <= '0;
      issue_half <= 1'b0;
    end else begin
      issue_channel <= source_channel;
      issue_row <= source_y;
      issue_rotation <= issue_rotation_next;
      issue_lane_valid <= issue_lane_valid_next;
      issue_lane_high <= issue_lane_high_next;
      issue_tap_row <= source_row;
      issue_half <= source_half;
    end
  end

  // row tap lookup
  // the current registers still hold the issued row's channel in cycle R
  assign row_buffer = current_buffer_v;
  assign row_index = issue_tap_row;

  // multiplier operands, end of R
  logic [5:0]  tap_one;
  logic [5:0]  tap_two;
  logic [5:0]  tap_negative;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [5:0]  operand_one;
  logic [5:0]  operand_two;
  logic [5:0]  operand_negative;
  logic        operand_tap_minimum;

  kano_booth_recode u_recode (
    .value   (row_tap),
    .one     (tap_one),
    .two     (tap_two),
    .negative(tap_negative)
  );

  kano_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue_valid | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_re <= current_visibility[15:0];
    operand_im <= current_visibility[31:16];
    operand_one <= tap_one;
    operand_two <= tap_two;
    operand_negative <= tap_negative;
    operand_tap_minimum <= (row_tap == 12'h800);
  end

  // valid pipeline, R+1 to R+4
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // partial products and carry-save reduction, R+1
  logic [26:0] partial_sum_re;
  logic [26:0] partial_carry_re;
  logic [26:0] partial_sum_im;
  logic [26:0] partial_carry_im;

  kano_carry_save_multiplier #(
    .WIDTH (27),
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
    .WIDTH (27),
    .ADDEND(ROUND_ADDEND)
  ) u_multiply_im (
    .multiplicand       (operand_im),
    .multiplier_one     (operand_one),
    .multiplier_two     (operand_two),
    .multiplier_negative(operand_negative),
    .sum_row            (partial_sum_im),
    .carry_row          (partial_carry_im)
  );

  // products are kept modulo 2^27, enough for bits 26 to 11, and only -32768 times -2048 overflows 16 bits,
  // so the saturation is decided from the operands
  logic [26:0]      stage1_sum_re;
  logic [26:0]      stage1_carry_re;
  logic [26:0]      stage1_sum_im;
  logic [26:0]      stage1_carry_im;
  logic             stage1_round_re;
  logic             stage1_round_im;
  logic             stage1_saturate_re;
  logic             stage1_saturate_im;
  logic [LANES-1:0] stage1_lane_valid;
  logic             stage1_buffer_u;
  logic             stage1_half;

  kano_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage1_valid | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage1_sum_re <= partial_sum_re;
    stage1_carry_re <= partial_carry_re;
    stage1_sum_im <= partial_sum_im;
    stage1_carry_im <= partial_carry_im;
    stage1_round_re <= ~(operand_re[15] ^ operand_negative[5]);
    stage1_round_im <= ~(operand_im[15] ^ operand_negative[5]);
    stage1_saturate_re <= (operand_re == 16'h8000) & operand_tap_minimum;
    stage1_saturate_im <= (operand_im == 16'h8000) & operand_tap_minimum;
  end

  // lane selection, end of R
  always_ff @(posedge clk_operand) begin
    stage1_lane_valid <= issue_lane_valid;
    stage1_buffer_u <= current_buffer_u;
    stage1_half <= issue_half;
  end

  // final add, round and saturate, R+2
  logic [26:11]     total_re;
  logic [26:11]     total_im;
  logic [LANES-1:0] stage2_lane_valid;
  logic             stage2_buffer_u;
  logic             stage2_half;

  kano_prefix_adder #(
    .WIDTH  (27),
    .SUM_LOW(11)
  ) u_add_re (
    .a       (stage1_sum_re),
    .b       (stage1_carry_re),
    .carry_in(stage1_round_re),
    .sum     (total_re)
  );

  kano_prefix_adder #(
    .WIDTH  (27),
    .SUM_LOW(11)
  ) u_add_im (
    .a       (stage1_sum_im),
    .b       (stage1_carry_im),
    .carry_in(stage1_round_im),
    .sum     (total_im)
  );

  assign row_re = stage1_saturate_re ? 16'h7fff : total_re;
  assign row_im = stage1_saturate_im ? 16'h7fff : total_im;

  always_ff @(posedge clk_stage) begin
    stage2_lane_valid <= stage1_lane_valid;
    stage2_buffer_u <= stage1_buffer_u;
    stage2_half <= stage1_half;
  end

  // lane controls
  assign lane_load = {LANES{stage2_valid}} & stage2_lane_valid;
  assign lane_stage_enable = stage3_valid;
  assign lane_product_enable = stage4_valid;
  assign column_buffer = stage2_buffer_u;
  assign column_half = stage2_half;

  assign busy = current_valid | issue_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

endmodule
