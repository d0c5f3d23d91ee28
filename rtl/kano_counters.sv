module kano_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        count_records,
  input  logic        count_channels,
  input  logic        count_kernel_reads,
  input  logic [1:0]  count_kernel_reuses,
  input  logic [6:0]  count_dropped,
  input  logic        count_flushes,
  input  logic        count_framing,
  input  logic [2:0]  read_index,
  output logic [31:0] read_value
);

  localparam int COUNTERS = 7;

  logic [6:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];

  // in register map order
  assign increment[0] = {6'b0, count_records};
  assign increment[1] = {6'b0, count_channels};
  assign increment[2] = {6'b0, count_kernel_reads};
  assign increment[3] = {5'b0, count_kernel_reuses};
  assign increment[4] = count_dropped;
  assign increment[5] = {6'b0, count_flushes};
  assign increment[6] = {6'b0, count_framing};

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic        counter_clock;
    logic [31:0] value;

    kano_clock_gate gate (
      .clk        (clk),
      .enable     (reset || increment[i] != 7'd0),
      .test_enable(scan_en),
      .clk_gated  (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset)
        value <= '0;
      else
        value <= value + {25'b0, increment[i]};
    end

    assign count[i] = value;
  end

  always_comb begin
    read_value = '0;
    if (read_index < 3'(COUNTERS))
      read_value = count[read_index];
  end

endmodule
