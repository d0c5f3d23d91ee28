module kano_rotator #(
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 8,
  parameter int MARKS = 2,
  parameter int PLANES = 2,
  parameter int WIDTH = 20,
  parameter int DELAY = 5,
  parameter bit TO_BANKS = 1'b1
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic                                         start,
  input  logic [2:0]                                   rotation,
  input  logic [MARKS-1:0][INPUTS-1:0]                 mark_in,
  output logic [MARKS-1:0][OUTPUTS-1:0]                mark_out,
  input  logic [PLANES-1:0][INPUTS-1:0][WIDTH-1:0]     data_in,
  output logic [PLANES-1:0][OUTPUTS-1:0][WIDTH-1:0]    data_out
);

  localparam int SPAN = 8;

  // output p takes input (p - amount) mod 8 toward the banks and input (p + amount) mod 8 from the banks.
  // inputs are first spread over all eight positions with zeros, so a bank that gets no lane reads zero
  function automatic logic [OUTPUTS-1:0] rotate_marks(input logic [SPAN-1:0] value, input logic [2:0] amount);
    logic [SPAN-1:0] result;
    int              step;
    result = value;
    for (int level = 0; level < 3; level++) begin
      step = TO_BANKS ? 1 << level : SPAN - (1 << level);
      if (amount[level])
        result = (result << step) | (result >> (SPAN - step));
    end
    return result[OUTPUTS-1:0];
  endfunction

  function automatic logic [OUTPUTS*WIDTH-1:0] rotate_data(input logic [SPAN*WIDTH-1:0] value, input logic [2:0] amount);
    logic [SPAN*WIDTH-1:0] result;
    int                    step;
    result = value;
    for (int level = 0; level < 3; level++) begin
      step = TO_BANKS ? 1 << level : SPAN - (1 << level);
      if (amount[level])
        result = (result << (step * WIDTH)) | (result >> ((SPAN - step) * WIDTH));
    end
    return result[OUTPUTS*WIDTH-1:0];
  endfunction

  // rotation delay line
  logic             clk_delay;
  logic [DELAY-1:0] delay_valid;
  logic [2:0]       delay_rotation [DELAY];
  logic [2:0]       data_rotation;

  kano_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (reset | start | (|delay_valid)),
    .test_enable (scan_en),
    .clk_gated   (clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    if (reset)
      delay_valid <= '0;
    else begin
      delay_valid[0] <= start;
      for (int stage = 1; stage < DELAY; stage++)
        delay_valid[stage] <= delay_valid[stage-1];
    end
  end

  always_ff @(posedge clk_delay) begin
    delay_rotation[0] <= rotation;
    for (int stage = 1; stage < DELAY; stage++)
      delay_rotation[stage] <= delay_rotation[stage-1];
  end

  assign data_rotation = delay_rotation[DELAY-1];

  // marks, rotated in the cycle of the rotation
  for (genvar plane = 0; plane < MARKS; plane++) begin : g_mark
    logic [SPAN-1:0] spread;

    always_comb begin
      spread = '0;
      spread[INPUTS-1:0] = mark_in[plane];
    end

    assign mark_out[plane] = rotate_marks(spread, rotation);
  end

  // data, rotated DELAY cycles later
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_data
    logic [SPAN*WIDTH-1:0] spread;

    always_comb begin
      spread = '0;
      spread[INPUTS*WIDTH-1:0] = data_in[plane];
    end

    assign data_out[plane] = rotate_data(spread, data_rotation);
  end

endmodule
