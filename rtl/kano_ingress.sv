module kano_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         hold,
  input  logic         main_ready,
  input  logic         issue_stall,

  output logic         header_load,
  output logic         record_valid,
  input  logic         record_take,
  output logic [23:0]  header_step_u,
  output logic [23:0]  header_step_v,
  output logic [127:0] head_data,

  output logic         flush_request,
  input  logic         flush_done,

  input  logic         walker_busy,
  input  logic         fetch_busy,
  input  logic         row_busy,
  output logic         front_busy,

  output logic         count_records,
  output logic         count_framing
);

  logic clk_header;

  // skid buffer, two entries
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic [1:0][129:0] entry;

  assign push = s_axis_tvalid & s_axis_tready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // rst_n is taken directly so that tready falls a cycle before reset does
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & ~reset & main_ready & ~hold & (count_next != 2'd2);
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         clk_entry;
    logic [129:0] held;

    kano_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push & (write_pointer == 1'(index))) | reset),
      .test_enable(scan_en),
      .clk_gated  (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      held <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end

    assign entry[index] = held;
  end

  // beat at the head
  logic         head_valid;
  logic         head_user;
  logic         head_last;
  logic         serve;
  logic         is_header;
  logic         is_visibility;
  logic         is_flush;
  logic         is_invalid;

  assign head_valid = (count != 2'd0);
  assign {head_user, head_last, head_data} = entry[read_pointer];
  assign serve = head_valid & ~issue_stall & ~flush_request;
  assign is_header = serve & ~head_user & ~head_last;
  assign is_visibility = serve & ~head_user & head_last;
  assign is_flush = serve & head_user & head_last;
  assign is_invalid = serve & head_user & ~head_last;

  // framing
  // a visibility beat with a pending header stays at the head until the walker takes its last channel
  logic header_pending;
  logic framing_error;

  assign header_load = is_header;
  assign record_valid = is_visibility & header_pending;
  assign framing_error = ((is_header | is_flush) & header_pending) | (is_visibility & ~header_pending) | is_invalid;
  assign pop = is_header | is_flush | is_invalid | (is_visibility & ~header_pending) | record_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
    end else if (is_header) begin
      header_pending <= 1'b1;
    end else if (is_flush | record_take) begin
      header_pending <= 1'b0;
    end
  end

  // header steps
  // u and v are loaded straight into the walker's coordinates
  kano_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (is_header | reset),
    .test_enable(scan_en),
    .clk_gated  (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header_step_u <= head_data[71:48];
    header_step_v <= head_data[95:72];
  end

  // flush handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
    end else if (is_flush) begin
      flush_request <= 1'b1;
    end else if (flush_done) begin
      flush_request <= 1'b0;
    end
  end

  // beats queued behind a pending flush are left out, so that the flush can drain
  assign front_busy = (head_valid & ~flush_request) | walker_busy | fetch_busy | row_busy;

  // counter increments
  always_ff @(posedge clk) begin
    if (reset) begin
      count_records <= 1'b0;
      count_framing <= 1'b0;
    end else begin
      count_records <= record_take;
      count_framing <= framing_error;
    end
  end

endmodule
