module kano_kfetch #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   tags_clear,

  input  logic                   channel_valid,
  output logic                   channel_take,
  input  logic [1:0]             channel_index,
  input  logic [31:0]            channel_visibility,
  input  logic [2:0]             channel_rotation,
  input  logic [7:0]             channel_columns,
  input  logic [7:0]             channel_high,
  input  logic [2:0]             channel_row_first,
  input  logic [2:0]             channel_row_last,
  input  logic [3:0]             channel_y_first,
  input  logic [6:0]             channel_phase_u,
  input  logic [6:0]             channel_phase_v,
  input  logic                   channel_read_u,
  input  logic                   channel_read_v,
  input  logic                   channel_buffer_u,
  input  logic                   channel_buffer_v,

  output logic                   tag_valid,
  output logic [6:0]             tag_u,
  output logic [6:0]             tag_v,
  output logic                   latest_u,
  output logic                   latest_v,

  output logic                   fetch_enable,
  output logic                   fetch_clock_enable,
  output logic [7:0]             fetch_address,
  input  logic [95:0]            fetch_data,

  output logic                   fetched_valid,
  input  logic                   fetched_take,
  input  logic                   current_valid,
  output logic [1:0]             fetched_channel,
  output logic [31:0]            fetched_visibility,
  output logic [2:0]             fetched_rotation,
  output logic [7:0]             fetched_columns,
  output logic [7:0]             fetched_high,
  output logic [2:0]             fetched_row_first,
  output logic [2:0]             fetched_row_last,
  output logic [3:0]             fetched_y_first,
  output logic                   fetched_buffer_v,
  output logic                   fetched_buffer_u,

  input  logic                   row_buffer,
  input  logic [2:0]             row_index,
  output logic [11:0]            row_tap,
  input  logic                   column_buffer,
  input  logic                   column_half,
  output logic [LANES-1:0][11:0] column_tap,

  output logic                   count_kernel_reads,
  output logic [1:0]             count_kernel_reuses,
  output logic                   busy
);

  logic clk_fetched;

  // u read slot
  logic fetched_first;
  logic fetched_read_u;
  logic [6:0] fetched_phase_u;
  logic read_u_now;
  logic read_v_now;
  logic port_busy;

  assign read_u_now = fetched_valid & fetched_first & fetched_read_u;

  // channel entry
  // a channel enters only when the fetched register frees at this edge, so the buffers it fills are a whole
  // channel behind the row stage, and a v read also waits while the port serves the u read of the channel ahead
  assign port_busy = read_u_now & channel_read_v;
  assign channel_take = channel_valid & (~fetched_valid | fetched_take) & ~port_busy;
  assign read_v_now = channel_take & channel_read_v;

  // kernel table read port
  assign fetch_enable = read_v_now | read_u_now;
  assign fetch_address = read_u_now ? {1'b0, fetched_phase_u} : {1'b1, channel_phase_v};

  // table clock enable
  // the same function as fetch_enable, on flops alone: the row stage takes the fetched channel
  // unless it holds a current one, and a v read held back by port_busy falls in a cycle that
  // the u read enables anyway
  assign fetch_clock_enable = read_u_now | (channel_valid & channel_read_v & ~(fetched_valid & current_valid));

  // held tags
  always_ff @(posedge clk) begin
    if (reset | tags_clear) begin
      tag_valid <= 1'b0;
    end else if (channel_take) begin
      tag_valid <= 1'b1;
    end
  end

  kano_clock_gate u_fetched_gate (
    .clk        (clk),
    .enable     (channel_take | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_fetched)
  );

  always_ff @(posedge clk_fetched) begin
    if (reset) begin
      latest_u <= 1'b0;
      latest_v <= 1'b0;
    end else begin
      latest_u <= channel_buffer_u;
      latest_v <= channel_buffer_v;
    end
    tag_u <= channel_phase_u;
    tag_v <= channel_phase_v;
  end

  // fetched channel
  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_valid <= 1'b0;
      fetched_first <= 1'b0;
    end else begin
      fetched_valid <= channel_take | (fetched_valid & ~fetched_take);
      fetched_first <= channel_take;
    end
  end

  always_ff @(posedge clk_fetched) begin
    fetched_channel <= channel_index;
    fetched_visibility <= channel_visibility;
    fetched_rotation <= channel_rotation;
    fetched_columns <= channel_columns;
    fetched_high <= channel_high;
    fetched_row_first <= channel_row_first;
    fetched_row_last <= channel_row_last;
    fetched_y_first <= channel_y_first;
    fetched_buffer_v <= channel_buffer_v;
    fetched_buffer_u <= channel_buffer_u;
    fetched_read_u <= channel_read_u;
    fetched_phase_u <= channel_phase_u;
  end

  // read data capture
  logic capture_v;
  logic capture_u;
  logic capture_v_buffer;
  logic capture_u_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_v <= 1'b0;
      capture_u <= 1'b0;
      capture_v_buffer <= 1'b0;
      capture_u_buffer <= 1'b0;
    end else begin
      capture_v <= read_v_now;
      capture_u <= read_u_now;
      capture_v_buffer <= channel_buffer_v;
      capture_u_buffer <= fetched_buffer_u;
    end
  end

  // tap buffers, two per axis
  logic [1:0][95:0] taps_v;
  logic [1:0][95:0] taps_u;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic clk_taps_v;
    logic clk_taps_u;

    kano_clock_gate u_taps_v_gate (
      .clk        (clk),
      .enable     ((capture_v & (capture_v_buffer == 1'(buffer))) | reset),
      .test_enable(scan_en),
      .clk_gated  (clk_taps_v)
    );

    kano_clock_gate u_taps_u_gate (
      .clk        (clk),
      .enable     ((capture_u & (capture_u_buffer == 1'(buffer))) | reset),
      .test_enable(scan_en),
      .clk_gated  (clk_taps_u)
    );

    logic [95:0] held_v;
    logic [95:0] held_u;

    always_ff @(posedge clk_taps_v) begin
      held_v <= fetch_data;
    end

    always_ff @(posedge clk_taps_u) begin
      held_u <= fetch_data;
    end

    assign taps_v[buffer] = held_v;
    assign taps_u[buffer] = held_u;
  end

  // tap selection
  logic [95:0] row_word;
  logic [95:0] column_word;

  assign row_word = taps_v[row_buffer];
  assign row_tap = row_word[12*row_index +: 12];
  assign column_word = taps_u[column_buffer];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (LANES == 4) begin : g_half_rows
      assign column_tap[lane] = column_half ? column_word[12*(lane+4) +: 12] : column_word[12*lane +: 12];
    end else begin : g_full_rows
      assign column_tap[lane] = column_word[12*lane +: 12];
    end
  end

  if (LANES != 4) begin : g_no_halves
    logic unused_half;

    assign unused_half = column_half;
  end

  // counter increments
  always_ff @(posedge clk) begin
    if (reset) begin
      count_kernel_reads <= 1'b0;
      count_kernel_reuses <= '0;
    end else begin
      count_kernel_reads <= fetch_enable;
      count_kernel_reuses <= channel_take ? 2'({1'b0, ~channel_read_u} + {1'b0, ~channel_read_v}) : 2'd0;
    end
  end

  assign busy = fetched_valid | capture_v | capture_u;

endmodule
