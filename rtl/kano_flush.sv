module kano_flush (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush_request,
  input  logic         front_busy,
  input  logic [7:0]   accumulate_busy,
  output logic [7:0]   flush_read_enable,
  output logic [6:0]   flush_read_word,
  output logic [7:0]   zero_write_enable,
  output logic [6:0]   zero_write_word,
  output logic         beat_start,
  output logic [2:0]   beat_rotation,
  input  logic [127:0] beat_data,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         main_ready,
  output logic         flush_done,
  output logic         count_flushes,
  output logic         back_busy
);

  // the output register and three stored beats make the four entries of the skid buffer
  localparam int STORE_DEPTH = 3;
  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [6:0] LAST_WORD = 7'd127;

  logic       clearing;
  logic [6:0] clear_word;
  logic       walking;
  logic       streaming;
  logic [8:0] beat;
  logic [2:0] outstanding;
  logic [1:0] fetch_valid;
  logic [1:0] fetch_last;
  logic       drained;
  logic       start;
  logic       issue;
  logic       transfer;
  logic       arrive_valid;
  logic       arrive_last;

  logic [1:0] store_count;
  logic [1:0] store_read;
  logic [1:0] store_write;
  logic       store_empty;
  logic       head_free;
  logic       head_from_store;
  logic       head_from_arrival;
  logic       head_load;
  logic       store_push;
  logic [STORE_DEPTH-1:0][127:0] store_data;
  logic [STORE_DEPTH-1:0]        store_last;

  assign clearing = ~main_ready;
  assign drained = ~front_busy & ~(|accumulate_busy);
  assign start = flush_request & drained & main_ready & ~streaming & ~flush_done;
  assign transfer = m_axis_tvalid & m_axis_tready;

  // a beat is read only when the skid buffer has room for it and every beat still in flight
  assign issue = walking & (outstanding != 3'd4);

  assign beat_start = issue;
  assign beat_rotation = {beat[1:0], 1'b0};

  assign arrive_valid = fetch_valid[1];
  assign arrive_last = fetch_last[1];

  // skid buffer moves
  assign store_empty = store_count == 2'd0;
  assign head_free = ~m_axis_tvalid | m_axis_tready;
  assign head_from_store = head_free & ~store_empty;
  assign head_from_arrival = head_free & store_empty & arrive_valid;
  assign head_load = head_from_store | head_from_arrival;
  assign store_push = arrive_valid & ~head_from_arrival;

  function automatic logic [1:0] store_next(input logic [1:0] pointer);
    if (pointer == 2'(STORE_DEPTH - 1))
      return 2'd0;
    return pointer + 2'd1;
  endfunction

  // control
  logic clk_control;

  kano_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | ~rst_n | clearing | flush_request | streaming | flush_done | (|zero_write_enable)),
    .test_enable (scan_en),
    .clk_gated   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      main_ready <= 1'b0;
      clear_word <= '0;
      walking <= 1'b0;
      streaming <= 1'b0;
      beat <= '0;
      outstanding <= '0;
      fetch_valid <= '0;
      fetch_last <= '0;
      flush_read_enable <= '0;
      zero_write_enable <= '0;
      store_count <= '0;
      store_read <= '0;
      store_write <= '0;
      flush_done <= 1'b0;
    end
    else begin
      if (clearing) begin
        clear_word <= clear_word + 7'd1;
        main_ready <= clear_word == LAST_WORD;
      end

      if (start) begin
        walking <= 1'b1;
        streaming <= 1'b1;
      end
      if (issue) begin
        beat <= beat + 9'd1;
        if (beat == LAST_BEAT)
          walking <= 1'b0;
      end
      if (transfer && m_axis_tlast)
        streaming <= 1'b0;
      outstanding <= outstanding + 3'(issue) - 3'(transfer);

      for (int bank = 0; bank < 8; bank++)
        flush_read_enable[bank] <= issue && (bank / 2 == int'(beat[1:0]));
      fetch_valid <= {fetch_valid[0], issue};
      fetch_last <= {fetch_last[0], beat == LAST_BEAT};

      // each flushed cell is zeroed on the edge after its read, the clear zeroes a word of every bank
      if (clearing)
        zero_write_enable <= '1;
      else
        zero_write_enable <= flush_read_enable;

      if (store_push)
        store_write <= store_next(store_write);
      if (head_from_store)
        store_read <= store_next(store_read);
      store_count <= store_count + 2'(store_push) - 2'(head_from_store);

      flush_done <= transfer & m_axis_tlast;
    end
  end

  always_ff @(posedge clk_control) begin
    flush_read_word <= beat[8:2];
    if (clearing)
      zero_write_word <= clear_word;
    else
      zero_write_word <= flush_read_word;
  end

  // the port closes on the first edge that samples rst_n low
  always_ff @(posedge clk_control) begin
    if (!rst_n || reset)
      m_axis_tvalid <= 1'b0;
    else if (head_free)
      m_axis_tvalid <= head_load;
  end

  always_ff @(posedge clk_control) begin
    if (reset)
      m_axis_tlast <= 1'b0;
    else if (head_free) begin
      if (store_empty)
        m_axis_tlast <= arrive_valid & arrive_last;
      else
        m_axis_tlast <= store_last[store_read];
    end
  end

  // skid buffer store
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic clk_entry;

    kano_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset | (store_push & (store_write == 2'(entry)))),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    logic [127:0] data;
    logic         last;

    always_ff @(posedge clk_entry) begin
      data <= beat_data;
      last <= arrive_last;
    end

    assign store_data[entry] = data;
    assign store_last[entry] = last;
  end

  // output register
  logic clk_head;

  kano_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset | head_load),
    .test_enable (scan_en),
    .clk_gated   (clk_head)
  );

  // the data select uses registered state only, so m_axis_tready reaches just the gate enables
  always_ff @(posedge clk_head) begin
    if (store_empty)
      m_axis_tdata <= beat_data;
    else
      m_axis_tdata <= store_data[store_read];
  end

  assign count_flushes = flush_done;
  assign back_busy = reset | clearing | streaming | (|accumulate_busy);

endmodule
