module kano_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         header_load,
  input  logic         record_valid,
  output logic         record_take,
  input  logic [23:0]  header_step_u,
  input  logic [23:0]  header_step_v,
  input  logic [127:0] head_data,

  input  logic         tag_valid,
  input  logic [6:0]   tag_u,
  input  logic [6:0]   tag_v,
  input  logic         latest_u,
  input  logic         latest_v,

  output logic         channel_valid,
  input  logic         channel_take,
  output logic [1:0]   channel_index,
  output logic [31:0]  channel_visibility,
  output logic [2:0]   channel_rotation,
  output logic [7:0]   channel_columns,
  output logic [7:0]   channel_high,
  output logic [2:0]   channel_row_first,
  output logic [2:0]   channel_row_last,
  output logic [3:0]   channel_y_first,
  output logic [6:0]   channel_phase_u,
  output logic [6:0]   channel_phase_v,
  output logic         channel_read_u,
  output logic         channel_read_v,
  output logic         channel_buffer_u,
  output logic         channel_buffer_v,

  output logic         count_channels,
  output logic [6:0]   count_dropped,
  output logic         busy
);

  logic clk_coordinate;
  logic clk_channel;

  // channel step
  logic [1:0] channel;
  logic       step;

  assign step = record_valid & (~channel_valid | channel_take);
  assign record_take = step & (channel == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      channel <= '0;
    end else if (step) begin
      channel <= channel + 2'd1;
    end
  end

  // coordinates of the next channel
  logic [25:0] coordinate_u;
  logic [25:0] coordinate_v;
  logic [25:0] advanced_u;
  logic [25:0] advanced_v;

  kano_prefix_adder #(
    .WIDTH(26)
  ) u_advance_u (
    .a       (coordinate_u),
    .b       (26'(signed'(header_step_u))),
    .carry_in(1'b0),
    .sum     (advanced_u)
  );

  kano_prefix_adder #(
    .WIDTH(26)
  ) u_advance_v (
    .a       (coordinate_v),
    .b       (26'(signed'(header_step_v))),
    .carry_in(1'b0),
    .sum     (advanced_v)
  );

  kano_clock_gate u_coordinate_gate (
    .clk        (clk),
    .enable     (header_load | step | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_coordinate)
  );

  always_ff @(posedge clk_coordinate) begin
    if (header_load) begin
      coordinate_u <= 26'(signed'(head_data[23:0]));
      coordinate_v <= 26'(signed'(head_data[47:24]));
    end else begin
      coordinate_u <= advanced_u;
      coordinate_v <= advanced_v;
    end
  end

  // phase compare
  // a descriptor still waiting for the fetch holds the newest tag
  logic [6:0] phase_u;
  logic [6:0] phase_v;
  logic       newest_valid;
  logic [6:0] newest_u;
  logic [6:0] newest_v;
  logic       newest_buffer_u;
  logic       newest_buffer_v;
  logic       reuse_u;
  logic       reuse_v;

  assign phase_u = coordinate_u[11:5];
  assign phase_v = coordinate_v[11:5];
  assign newest_valid = channel_valid | tag_valid;
  assign newest_u = channel_valid ? channel_phase_u : tag_u;
  assign newest_v = channel_valid ? channel_phase_v : tag_v;
  assign newest_buffer_u = channel_valid ? channel_buffer_u : latest_u;
  assign newest_buffer_v = channel_valid ? channel_buffer_v : latest_v;
  assign reuse_u = newest_valid & (newest_u == phase_u);
  assign reuse_v = newest_valid & (newest_v == phase_v);

  // origin and range
  // cell x0 + k is in the grid when floor(u) lies in [3 - k, 18 - k], and the integer part is tested directly
  // (upper part all zeros or all ones, and a 5-bit remainder) to keep the subtraction of 3 off the path
  logic [13:0] whole_u;
  logic [13:0] whole_v;
  logic        small_u;
  logic        small_v;
  logic        negative_u;
  logic        negative_v;
  logic [2:0]  rotation;
  logic [3:0]  origin_y;
  logic [7:0]  columns;
  logic [7:0]  high;
  logic [7:0]  rows;

  assign whole_u = coordinate_u[25:12];
  assign whole_v = coordinate_v[25:12];
  assign small_u = (whole_u[13:5] == '0);
  assign small_v = (whole_v[13:5] == '0);
  assign negative_u = (whole_u[13:5] == '1);
  assign negative_v = (whole_v[13:5] == '1);
  assign rotation = whole_u[2:0] - 3'd3;
  assign origin_y = whole_v[3:0] - 4'd3;

  for (genvar offset = 0; offset < 8; offset++) begin : g_offset
    localparam int LOW = 3 - offset;
    localparam int HIGH = 18 - offset;

    if (LOW > 0) begin : g_positive
      assign columns[offset] = small_u & (whole_u[4:0] >= 5'(LOW)) & (whole_u[4:0] <= 5'(HIGH));
      assign rows[offset] = small_v & (whole_v[4:0] >= 5'(LOW)) & (whole_v[4:0] <= 5'(HIGH));
    end else if (LOW == 0) begin : g_zero
      assign columns[offset] = small_u & (whole_u[4:0] <= 5'(HIGH));
      assign rows[offset] = small_v & (whole_v[4:0] <= 5'(HIGH));
    end else begin : g_negative
      assign columns[offset] = (small_u & (whole_u[4:0] <= 5'(HIGH))) | (negative_u & (whole_u[4:0] >= 5'(32 + LOW)));
      assign rows[offset] = (small_v & (whole_v[4:0] <= 5'(HIGH))) | (negative_v & (whole_v[4:0] >= 5'(32 + LOW)));
    end

    assign high[offset] = (4'(whole_u[3:0] + 4'(offset - 3)) >= 4'd8);
  end

  // row range and counts
  logic [2:0] row_first;
  logic [2:0] row_last;
  logic [3:0] row_count;
  logic [3:0] column_count;
  logic       reaches_grid;

  always_comb begin
    row_first = '0;
    row_last = '0;
    row_count = '0;
    column_count = '0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (rows[offset]) begin
        row_first = 3'(offset);
      end
    end
    for (int offset = 0; offset < 8; offset++) begin
      if (rows[offset]) begin
        row_last = 3'(offset);
      end
      row_count = row_count + 4'(rows[offset]);
      column_count = column_count + 4'(columns[offset]);
    end
  end

  // footprint reaches the grid
  assign reaches_grid = ((small_u & (whole_u[4:0] <= 5'd18)) | (negative_u & (whole_u[4:0] >= 5'd28))) &
                        ((small_v & (whole_v[4:0] <= 5'd18)) | (negative_v & (whole_v[4:0] >= 5'd28)));

  // channel descriptor
  // loaded at every step, valid only for a footprint that reaches the grid
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= (step & reaches_grid) | (channel_valid & ~channel_take);
    end
  end

  kano_clock_gate u_channel_gate (
    .clk        (clk),
    .enable     (step | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_channel)
  );

  always_ff @(posedge clk_channel) begin
    channel_index <= channel;
    channel_visibility <= head_data[32*channel +: 32];
    channel_rotation <= rotation;
    channel_columns <= columns;
    channel_high <= high;
    channel_row_first <= row_first;
    channel_row_last <= row_last;
    channel_y_first <= origin_y + 4'(row_first);
    channel_phase_u <= phase_u;
    channel_phase_v <= phase_v;
    channel_read_u <= ~reuse_u;
    channel_read_v <= ~reuse_v;
    channel_buffer_u <= reuse_u ? newest_buffer_u : ~newest_buffer_u;
    channel_buffer_v <= reuse_v ? newest_buffer_v : ~newest_buffer_v;
  end

  // counter increments
  // the dropped count is formed a cycle later to keep the multiply off the walker's path
  logic       counted;
  logic [3:0] counted_rows;
  logic [3:0] counted_columns;

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
      counted_rows <= '0;
      counted_columns <= '0;
      count_channels <= 1'b0;
      count_dropped <= '0;
    end else begin
      counted <= step;
      counted_rows <= row_count;
      counted_columns <= column_count;
      count_channels <= step & reaches_grid;
      count_dropped <= counted ? 7'd64 - 7'(counted_rows) * 7'(counted_columns) : 7'd0;
    end
  end

  assign busy = channel_valid | (channel != 2'd0);

endmodule
