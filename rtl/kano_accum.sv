module kano_accum (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [1:0]  issue_channel,
  input  logic [3:0]  issue_row,
  input  logic        lane_valid,
  input  logic        lane_high,
  input  logic [19:0] product_re,
  input  logic [19:0] product_im,
  input  logic [63:0] read_data,
  output logic        read_enable,
  output logic [6:0]  read_word,
  output logic        write_enable,
  output logic [6:0]  write_word,
  output logic [63:0] write_data,
  output logic        busy
);

  // forward sources, newest first
  localparam logic [1:0] FROM_BANK = 2'd0;
  localparam logic [1:0] FROM_SUM = 2'd1;
  localparam logic [1:0] FROM_FIRST_HISTORY = 2'd2;
  localparam logic [1:0] FROM_SECOND_HISTORY = 2'd3;

  // sklansky parallel-prefix adder, after "Exercises in DAT110 Methods for Electronic System Design and
  // Verification", section 3.1
  function automatic logic [31:0] prefix_add(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] half_sum;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [4:0]  lower;
    half_sum = left ^ right;
    group_generate = left & right;
    group_propagate = half_sum;
    for (int level = 0; level < 5; level++)
      for (int position = 0; position < 32; position++)
        if (((position >> level) & 1) == 1) begin
          lower = 5'(((position >> level) << level) - 1);
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[lower]);
          group_propagate[position] = group_propagate[position] & group_propagate[lower];
        end
    return half_sum ^ {group_generate[30:0], 1'b0};
  endfunction

  logic       entry_valid;
  logic [6:0] entry_word;

  assign entry_valid = issue_valid & lane_valid;
  assign entry_word = {issue_channel, issue_row, lane_high};

  // row pipeline, stage n holding the row issued n cycles earlier: stage_valid[n],
  // stage_word[n-1] and stage_source[n-2]. The word and source arrays start at
  // index 0, so that every tool names their registers alike.
  logic       clk_pipe;
  logic [8:1] stage_valid;
  logic [6:0] stage_word [0:6];
  logic [1:0] stage_source [0:3];
  logic [3:0] select;
  logic [1:0] match_source;

  kano_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (reset | entry_valid | (|stage_valid)),
    .test_enable (scan_en),
    .clk_gated   (clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    if (reset) begin
      stage_valid <= '0;
      read_enable <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[7:1], entry_valid};
      read_enable <= stage_valid[3] & (stage_source[1] == FROM_BANK);
    end
  end

  // rows issued one to three cycles earlier are written too late for this row's read, the newest match wins
  always_comb begin
    match_source = FROM_BANK;
    if (stage_valid[4] && stage_word[3] == stage_word[0])
      match_source = FROM_SECOND_HISTORY;
    if (stage_valid[3] && stage_word[2] == stage_word[0])
      match_source = FROM_FIRST_HISTORY;
    if (stage_valid[2] && stage_word[1] == stage_word[0])
      match_source = FROM_SUM;
  end

  always_ff @(posedge clk_pipe) begin
    stage_word[0] <= entry_word;
    for (int index = 1; index <= 6; index++)
      stage_word[index] <= stage_word[index-1];
    stage_source[0] <= match_source;
    for (int index = 1; index <= 3; index++)
      stage_source[index] <= stage_source[index-1];
    select[0] <= stage_source[3] == FROM_SUM;
    select[1] <= stage_source[3] == FROM_FIRST_HISTORY;
    select[2] <= stage_source[3] == FROM_SECOND_HISTORY;
    select[3] <= stage_source[3] == FROM_BANK;
  end

  // bank read, skipped when the word is forwarded
  assign read_word = stage_word[3];

  // operands
  logic        clk_product;
  logic        clk_bank;
  logic [39:0] product;
  logic [63:0] bank_data;

  kano_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (reset | stage_valid[5]),
    .test_enable (scan_en),
    .clk_gated   (clk_product)
  );

  kano_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (reset | (stage_valid[5] & (stage_source[3] == FROM_BANK))),
    .test_enable (scan_en),
    .clk_gated   (clk_bank)
  );

  always_ff @(posedge clk_product) begin
    product <= {product_im, product_re};
  end

  always_ff @(posedge clk_bank) begin
    bank_data <= read_data;
  end

  // accumulate and forward
  logic        clk_sum;
  logic        clk_first_history;
  logic        clk_second_history;
  logic [63:0] sum;
  logic [63:0] first_history;
  logic [63:0] second_history;
  logic [63:0] operand;
  logic [63:0] sum_next;

  kano_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (reset | stage_valid[6]),
    .test_enable (scan_en),
    .clk_gated   (clk_sum)
  );

  kano_clock_gate u_first_history_gate (
    .clk         (clk),
    .enable      (reset | stage_valid[7]),
    .test_enable (scan_en),
    .clk_gated   (clk_first_history)
  );

  kano_clock_gate u_second_history_gate (
    .clk         (clk),
    .enable      (reset | stage_valid[8]),
    .test_enable (scan_en),
    .clk_gated   (clk_second_history)
  );

  assign operand = ({64{select[0]}} & sum)
                 | ({64{select[1]}} & first_history)
                 | ({64{select[2]}} & second_history)
                 | ({64{select[3]}} & bank_data);

  assign sum_next[31:0] = prefix_add(operand[31:0], {{12{product[19]}}, product[19:0]});
  assign sum_next[63:32] = prefix_add(operand[63:32], {{12{product[39]}}, product[39:20]});

  always_ff @(posedge clk_sum) begin
    sum <= sum_next;
  end

  always_ff @(posedge clk_first_history) begin
    first_history <= sum;
  end

  always_ff @(posedge clk_second_history) begin
    second_history <= first_history;
  end

  // bank write
  assign write_enable = stage_valid[7];
  assign write_word = stage_word[6];
  assign write_data = sum;

  assign busy = entry_valid | (|stage_valid[7:1]);

endmodule
