module kano_cdc (
  input  logic        clk,
  input  logic        reset,
  input  logic        pclk,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        request,
  input  logic        request_counter,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [95:0] request_data,
  output logic        acknowledge_synced,
  output logic        response_error,
  output logic [95:0] response_data,
  output logic        idle_synced,
  output logic        ready_synced,
  input  logic        main_idle,
  input  logic        main_ready,
  output logic        input_hold,
  output logic        issue_stall,
  output logic        tags_clear,
  output logic        access_enable,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [95:0] access_write_data,
  input  logic [95:0] access_read_data,
  output logic [2:0]  counter_index,
  input  logic [31:0] counter_value
);

  logic request_synced;
  logic request_previous;
  logic acknowledge;
  logic idle_register;
  logic ready_register;

  // pclk to clk
  kano_sync #(
    .WIDTH       (1),
    .RESET_ENABLE(1)
  ) hold_sync (
    .clk  (clk),
    .reset(reset),
    .d    (hold),
    .q    (input_hold)
  );

  kano_sync #(
    .WIDTH       (1),
    .RESET_ENABLE(1)
  ) request_sync (
    .clk  (clk),
    .reset(reset),
    .d    (request),
    .q    (request_synced)
  );

  // clk to pclk, without reset so that the first access after apb_presetn sees the true state
  kano_sync #(
    .WIDTH       (1),
    .RESET_ENABLE(0)
  ) acknowledge_sync (
    .clk  (pclk),
    .reset(1'b0),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  kano_sync #(
    .WIDTH       (2),
    .RESET_ENABLE(0)
  ) status_sync (
    .clk  (pclk),
    .reset(1'b0),
    .d    ({ready_register, idle_register}),
    .q    ({ready_synced, idle_synced})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_register <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      idle_register <= main_idle;
      ready_register <= main_ready;
    end
  end

  // request edge
  // the ingress is stalled from the cycle after the edge, and idle is judged a cycle later from its register,
  // so a record issued just before the stall shows as busy and the idle cone stays off the enables
  logic start;
  logic started;
  logic checked;
  logic staging_counter;
  logic table_start;
  logic counter_capture;
  logic refuse;
  logic read_capture;
  logic respond;

  assign start = request_synced & !request_previous;
  assign table_start = checked & !staging_counter & ready_register & idle_register;
  assign counter_capture = checked & staging_counter & ready_register;
  assign refuse = checked & !table_start & !counter_capture;
  assign respond = refuse | counter_capture | (access_enable & access_write) | read_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b0;
      started <= 1'b0;
      checked <= 1'b0;
      access_enable <= 1'b0;
      read_capture <= 1'b0;
      tags_clear <= 1'b0;
      issue_stall <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_synced;
      started <= start;
      checked <= started;
      access_enable <= table_start;
      read_capture <= access_enable & !access_write;
      tags_clear <= table_start & access_write;
      issue_stall <= start | started | table_start | access_enable;
      acknowledge <= request_synced & (acknowledge | respond);
    end
  end

  // staging
  logic staging_clock;

  kano_clock_gate staging_gate (
    .clk        (clk),
    .enable     (start | reset),
    .test_enable(scan_en),
    .clk_gated  (staging_clock)
  );

  // the payload is held while the request is up, and it is taken on the rising edge
  always_ff @(posedge staging_clock) begin
    staging_counter <= request_counter;
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_data;
  end

  assign counter_index = access_address[2:0];

  // response
  logic response_clock;

  kano_clock_gate response_gate (
    .clk        (clk),
    .enable     (respond | reset),
    .test_enable(scan_en),
    .clk_gated  (response_clock)
  );

  // no reset, and a refusal changes only the error bit, because a refusal after rst_n can meet pclk sampling the
  // answer given before it
  always_ff @(posedge response_clock) begin
    if (respond)
      response_error <= refuse;
    if (read_capture)
      response_data <= access_read_data;
    else if (counter_capture)
      response_data[31:0] <= counter_value;
  end

endmodule
