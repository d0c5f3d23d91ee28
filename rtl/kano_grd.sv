module kano_grd #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // the flow stitches the chains
  assign scan_out = '0;

  // reset pin flops
  logic reset;
  logic apb_reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge pclk) begin
    apb_reset <= !apb_presetn;
  end

  // ingress
  logic         input_hold;
  logic         main_ready;
  logic         issue_stall;
  logic         header_load;
  logic         record_valid;
  logic         record_take;
  logic [23:0]  header_step_u;
  logic [23:0]  header_step_v;
  logic [127:0] head_data;
  logic         flush_request;
  logic         flush_done;
  logic         walker_busy;
  logic         fetch_busy;
  logic         row_busy;
  logic         front_busy;
  logic         count_records;
  logic         count_framing;

  kano_ingress ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .hold         (input_hold),
    .main_ready   (main_ready),
    .issue_stall  (issue_stall),
    .header_load  (header_load),
    .record_valid (record_valid),
    .record_take  (record_take),
    .header_step_u(header_step_u),
    .header_step_v(header_step_v),
    .head_data    (head_data),
    .flush_request(flush_request),
    .flush_done   (flush_done),
    .walker_busy  (walker_busy),
    .fetch_busy   (fetch_busy),
    .row_busy     (row_busy),
    .front_busy   (front_busy),
    .count_records(count_records),
    .count_framing(count_framing)
  );

  // walker
  logic        tag_valid;
  logic [6:0]  tag_u;
  logic [6:0]  tag_v;
  logic        latest_u;
  logic        latest_v;
  logic        channel_valid;
  logic        channel_take;
  logic [1:0]  channel_index;
  logic [31:0] channel_visibility;
  logic [2:0]  channel_rotation;
  logic [7:0]  channel_columns;
  logic [7:0]  channel_high;
  logic [2:0]  channel_row_first;
  logic [2:0]  channel_row_last;
  logic [3:0]  channel_y_first;
  logic [6:0]  channel_phase_u;
  logic [6:0]  channel_phase_v;
  logic        channel_read_u;
  logic        channel_read_v;
  logic        channel_buffer_u;
  logic        channel_buffer_v;
  logic        count_channels;
  logic [6:0]  count_dropped;

  kano_walker walker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .header_load       (header_load),
    .record_valid      (record_valid),
    .record_take       (record_take),
    .header_step_u     (header_step_u),
    .header_step_v     (header_step_v),
    .head_data         (head_data),
    .tag_valid         (tag_valid),
    .tag_u             (tag_u),
    .tag_v             (tag_v),
    .latest_u          (latest_u),
    .latest_v          (latest_v),
    .channel_valid     (channel_valid),
    .channel_take      (channel_take),
    .channel_index     (channel_index),
    .channel_visibility(channel_visibility),
    .channel_rotation  (channel_rotation),
    .channel_columns   (channel_columns),
    .channel_high      (channel_high),
    .channel_row_first (channel_row_first),
    .channel_row_last  (channel_row_last),
    .channel_y_first   (channel_y_first),
    .channel_phase_u   (channel_phase_u),
    .channel_phase_v   (channel_phase_v),
    .channel_read_u    (channel_read_u),
    .channel_read_v    (channel_read_v),
    .channel_buffer_u  (channel_buffer_u),
    .channel_buffer_v  (channel_buffer_v),
    .count_channels    (count_channels),
    .count_dropped     (count_dropped),
    .busy              (walker_busy)
  );

  // kernel fetch and table
  logic                   tags_clear;
  logic                   fetch_enable;
  logic                   fetch_clock_enable;
  logic [7:0]             fetch_address;
  logic [95:0]            fetch_data;
  logic                   access_enable;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [95:0]            access_write_data;
  logic [95:0]            access_read_data;
  logic                   fetched_valid;
  logic                   fetched_take;
  logic                   current_valid;
  logic [1:0]             fetched_channel;
  logic [31:0]            fetched_visibility;
  logic [2:0]             fetched_rotation;
  logic [7:0]             fetched_columns;
  logic [7:0]             fetched_high;
  logic [2:0]             fetched_row_first;
  logic [2:0]             fetched_row_last;
  logic [3:0]             fetched_y_first;
  logic                   fetched_buffer_v;
  logic                   fetched_buffer_u;
  logic                   row_buffer;
  logic [2:0]             row_index;
  logic [11:0]            row_tap;
  logic                   column_buffer;
  logic                   column_half;
  logic [LANES-1:0][11:0] column_tap;
  logic                   count_kernel_reads;
  logic [1:0]             count_kernel_reuses;

  kano_kfetch #(
    .LANES(LANES)
  ) kfetch (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .tags_clear         (tags_clear),
    .channel_valid      (channel_valid),
    .channel_take       (channel_take),
    .channel_index      (channel_index),
    .channel_visibility (channel_visibility),
    .channel_rotation   (channel_rotation),
    .channel_columns    (channel_columns),
    .channel_high       (channel_high),
    .channel_row_first  (channel_row_first),
    .channel_row_last   (channel_row_last),
    .channel_y_first    (channel_y_first),
    .channel_phase_u    (channel_phase_u),
    .channel_phase_v    (channel_phase_v),
    .channel_read_u     (channel_read_u),
    .channel_read_v     (channel_read_v),
    .channel_buffer_u   (channel_buffer_u),
    .channel_buffer_v   (channel_buffer_v),
    .tag_valid          (tag_valid),
    .tag_u              (tag_u),
    .tag_v              (tag_v),
    .latest_u           (latest_u),
    .latest_v           (latest_v),
    .fetch_enable       (fetch_enable),
    .fetch_clock_enable (fetch_clock_enable),
    .fetch_address      (fetch_address),
    .fetch_data         (fetch_data),
    .fetched_valid      (fetched_valid),
    .fetched_take       (fetched_take),
    .current_valid      (current_valid),
    .fetched_channel    (fetched_channel),
    .fetched_visibility (fetched_visibility),
    .fetched_rotation   (fetched_rotation),
    .fetched_columns    (fetched_columns),
    .fetched_high       (fetched_high),
    .fetched_row_first  (fetched_row_first),
    .fetched_row_last   (fetched_row_last),
    .fetched_y_first    (fetched_y_first),
    .fetched_buffer_v   (fetched_buffer_v),
    .fetched_buffer_u   (fetched_buffer_u),
    .row_buffer         (row_buffer),
    .row_index          (row_index),
    .row_tap            (row_tap),
    .column_buffer      (column_buffer),
    .column_half        (column_half),
    .column_tap         (column_tap),
    .count_kernel_reads (count_kernel_reads),
    .count_kernel_reuses(count_kernel_reuses),
    .busy               (fetch_busy)
  );

  kano_ktable ktable (
    .clk               (clk),
    .scan_en           (scan_en),
    .fetch_enable      (fetch_enable),
    .fetch_clock_enable(fetch_clock_enable),
    .fetch_address     (fetch_address),
    .fetch_data        (fetch_data),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // row stage
  logic             issue_valid;
  logic [1:0]       issue_channel;
  logic [3:0]       issue_row;
  logic [2:0]       issue_rotation;
  logic [LANES-1:0] issue_lane_valid;
  logic [LANES-1:0] issue_lane_high;
  logic [15:0]      row_re;
  logic [15:0]      row_im;
  logic [LANES-1:0] lane_load;
  logic             lane_stage_enable;
  logic             lane_product_enable;

  kano_row #(
    .LANES(LANES)
  ) row (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .fetched_valid      (fetched_valid),
    .fetched_take       (fetched_take),
    .current_valid      (current_valid),
    .fetched_channel    (fetched_channel),
    .fetched_visibility (fetched_visibility),
    .fetched_rotation   (fetched_rotation),
    .fetched_columns    (fetched_columns),
    .fetched_high       (fetched_high),
    .fetched_row_first  (fetched_row_first),
    .fetched_row_last   (fetched_row_last),
    .fetched_y_first    (fetched_y_first),
    .fetched_buffer_v   (fetched_buffer_v),
    .fetched_buffer_u   (fetched_buffer_u),
    .row_buffer         (row_buffer),
    .row_index          (row_index),
    .row_tap            (row_tap),
    .column_buffer      (column_buffer),
    .column_half        (column_half),
    .issue_valid        (issue_valid),
    .issue_channel      (issue_channel),
    .issue_row          (issue_row),
    .issue_rotation     (issue_rotation),
    .issue_lane_valid   (issue_lane_valid),
    .issue_lane_high    (issue_lane_high),
    .row_re             (row_re),
    .row_im             (row_im),
    .lane_load          (lane_load),
    .lane_stage_enable  (lane_stage_enable),
    .lane_product_enable(lane_product_enable),
    .busy               (row_busy)
  );

  // lanes
  logic [1:0][LANES-1:0][19:0] lane_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    kano_lane lane_unit (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .load          (lane_load[lane]),
      .stage_enable  (lane_stage_enable),
      .product_enable(lane_product_enable),
      .row_re        (row_re),
      .row_im        (row_im),
      .tap           (column_tap[lane]),
      .product_re    (lane_product[0][lane]),
      .product_im    (lane_product[1][lane])
    );
  end

  // products to bank order
  logic [1:0][7:0]       bank_mark;
  logic [1:0][7:0][19:0] bank_product;

  kano_rotator #(
    .INPUTS  (LANES),
    .OUTPUTS (8),
    .MARKS   (2),
    .PLANES  (2),
    .WIDTH   (20),
    .DELAY   (5),
    .TO_BANKS(1'b1)
  ) product_rotator (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (issue_valid),
    .rotation(issue_rotation),
    .mark_in ({issue_lane_high, issue_lane_valid}),
    .mark_out(bank_mark),
    .data_in (lane_product),
    .data_out(bank_product)
  );

  // accumulators and banks
  logic [7:0]       accumulate_busy;
  logic [7:0]       flush_read_enable;
  logic [6:0]       flush_read_word;
  logic [7:0]       zero_write_enable;
  logic [6:0]       zero_write_word;
  logic [7:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic        read_enable;
    logic [6:0]  read_word;
    logic        write_enable;
    logic [6:0]  write_word;
    logic [63:0] write_data;

    kano_accum accum (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid),
      .issue_channel(issue_channel),
      .issue_row    (issue_row),
      .lane_valid   (bank_mark[0][bank]),
      .lane_high    (bank_mark[1][bank]),
      .product_re   (bank_product[0][bank]),
      .product_im   (bank_product[1][bank]),
      .read_data    (bank_read_data[bank]),
      .read_enable  (read_enable),
      .read_word    (read_word),
      .write_enable (write_enable),
      .write_word   (write_word),
      .write_data   (write_data),
      .busy         (accumulate_busy[bank])
    );

    kano_bank bank_unit (
      .clk                    (clk),
      .scan_en                (scan_en),
      .accumulate_read_enable (read_enable),
      .accumulate_read_word   (read_word),
      .accumulate_write_enable(write_enable),
      .accumulate_write_word  (write_word),
      .accumulate_write_data  (write_data),
      .flush_read_enable      (flush_read_enable[bank]),
      .flush_read_word        (flush_read_word),
      .zero_write_enable      (zero_write_enable[bank]),
      .zero_write_word        (zero_write_word),
      .read_data              (bank_read_data[bank])
    );
  end

  // bank words to flush beat order
  logic             beat_start;
  logic [2:0]       beat_rotation;
  logic [0:0][1:0]  unused_beat_mark;
  logic [0:0][1:0][63:0] beat_words;

  kano_rotator #(
    .INPUTS  (8),
    .OUTPUTS (2),
    .MARKS   (1),
    .PLANES  (1),
    .WIDTH   (64),
    .DELAY   (2),
    .TO_BANKS(1'b0)
  ) beat_rotator (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (beat_start),
    .rotation(beat_rotation),
    .mark_in ('0),
    .mark_out(unused_beat_mark),
    .data_in (bank_read_data),
    .data_out(beat_words)
  );

  // flush and clear
  logic count_flushes;
  logic back_busy;

  kano_flush flush (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush_request    (flush_request),
    .front_busy       (front_busy),
    .accumulate_busy  (accumulate_busy),
    .flush_read_enable(flush_read_enable),
    .flush_read_word  (flush_read_word),
    .zero_write_enable(zero_write_enable),
    .zero_write_word  (zero_write_word),
    .beat_start       (beat_start),
    .beat_rotation    (beat_rotation),
    .beat_data        (beat_words),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .main_ready       (main_ready),
    .flush_done       (flush_done),
    .count_flushes    (count_flushes),
    .back_busy        (back_busy)
  );

  // counters
  logic [2:0]  counter_index;
  logic [31:0] counter_value;

  kano_counters counters (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .count_records      (count_records),
    .count_channels     (count_channels),
    .count_kernel_reads (count_kernel_reads),
    .count_kernel_reuses(count_kernel_reuses),
    .count_dropped      (count_dropped),
    .count_flushes      (count_flushes),
    .count_framing      (count_framing),
    .read_index         (counter_index),
    .read_value         (counter_value)
  );

  // front_busy leaves out beats queued behind a flush, and the flush request covers them
  logic main_idle;

  assign main_idle = !front_busy & !back_busy & !flush_request & main_ready;

  // apb and crossings
  logic        hold;
  logic        request;
  logic        request_counter;
  logic        request_write;
  logic [7:0]  request_address;
  logic [95:0] request_data;
  logic        acknowledge_synced;
  logic        response_error;
  logic [95:0] response_data;
  logic        idle_synced;
  logic        ready_synced;

  kano_apb apb (
    .pclk              (pclk),
    .apb_presetn       (apb_presetn),
    .apb_reset         (apb_reset),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .hold              (hold),
    .request           (request),
    .request_counter   (request_counter),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_synced(acknowledge_synced),
    .response_error    (response_error),
    .response_data     (response_data),
    .idle_synced       (idle_synced),
    .ready_synced      (ready_synced)
  );

  kano_cdc cdc (
    .clk               (clk),
    .reset             (reset),
    .pclk              (pclk),
    .scan_en           (scan_en),
    .hold              (hold),
    .request           (request),
    .request_counter   (request_counter),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_synced(acknowledge_synced),
    .response_error    (response_error),
    .response_data     (response_data),
    .idle_synced       (idle_synced),
    .ready_synced      (ready_synced),
    .main_idle         (main_idle),
    .main_ready        (main_ready),
    .input_hold        (input_hold),
    .issue_stall       (issue_stall),
    .tags_clear        (tags_clear),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .counter_index     (counter_index),
    .counter_value     (counter_value)
  );

endmodule
