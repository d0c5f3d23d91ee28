module kano_apb (
  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        hold,
  output logic        request,
  output logic        request_counter,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [95:0] request_data,
  input  logic        acknowledge_synced,
  input  logic        response_error,
  input  logic [95:0] response_data,
  input  logic        idle_synced,
  input  logic        ready_synced
);

  localparam logic [31:0] IDENTITY = 32'h4B47_0100;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [2:0]  quiet_count;
  logic        settled;
  logic        error_captured;
  logic [7:0]  kernel_address;
  logic [95:0] kernel_data;

  // address decode
  logic       word_aligned;
  logic       select_identity;
  logic       select_control;
  logic       select_status;
  logic       select_kernel_address;
  logic [2:0] select_kernel_data;
  logic       select_kernel_command;
  logic       select_counter;

  assign word_aligned = apb_paddr[1:0] == 2'b00;
  assign select_identity = apb_paddr == 12'h000;
  assign select_control = apb_paddr == 12'h004;
  assign select_status = apb_paddr == 12'h008;
  assign select_kernel_address = apb_paddr == 12'h010;
  assign select_kernel_data[0] = apb_paddr == 12'h014;
  assign select_kernel_data[1] = apb_paddr == 12'h018;
  assign select_kernel_data[2] = apb_paddr == 12'h01C;
  assign select_kernel_command = apb_paddr == 12'h020;
  assign select_counter = apb_paddr[11:5] == 7'd2 && apb_paddr[4:2] != 3'd7 && word_aligned;

  logic readable;
  logic writable;
  logic crossing;
  logic local_error;

  assign readable = select_identity | select_control | select_status | select_kernel_address | (|select_kernel_data);
  assign writable = select_control | select_kernel_address | (|select_kernel_data);
  assign crossing = apb_pwrite ? select_kernel_command : select_counter;
  assign local_error = apb_pwrite ? !writable : !readable;

  // access phase
  logic access_start;
  logic local_start;
  logic refuse_start;
  logic crossing_start;
  logic complete;

  // an access waits here after apb_reset, and a crossing one also until the last acknowledge has fallen
  assign access_start = apb_presetn & !apb_reset & settled & state == IDLE & apb_psel & apb_penable & !apb_pready;
  assign local_start = access_start & !crossing;
  assign refuse_start = access_start & crossing & !ready_synced;
  assign crossing_start = access_start & crossing & ready_synced & !acknowledge_synced;

  assign complete = apb_presetn & (local_start | refuse_start | state == RESPOND);

  // handshake
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (crossing_start) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_synced) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // every use below reads this one flop, to avoid two samples of the crossing bit that disagree
  always_ff @(posedge pclk) begin
    if (state == WAIT && acknowledge_synced)
      error_captured <= response_error;
  end

  // the acknowledge of a request abandoned by apb_reset can still be on its way
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      quiet_count <= QUIET_CYCLES;
      settled <= 1'b0;
    end else begin
      if (quiet_count != 3'd0)
        quiet_count <= quiet_count - 3'd1;
      if (quiet_count == 3'd0 && !acknowledge_synced)
        settled <= 1'b1;
    end
  end

  // request payload
  logic payload_clock;

  kano_clock_gate payload_gate (
    .clk        (pclk),
    .enable     (crossing_start | apb_reset),
    .test_enable(scan_en),
    .clk_gated  (payload_clock)
  );

  // these keep their value through apb_reset because the main domain may still be taking the word
  always_ff @(posedge payload_clock) begin
    if (crossing_start) begin
      request_counter <= !apb_pwrite;
      request_write <= apb_pwrite & apb_pwdata[0];
      request_address <= apb_pwrite ? kernel_address : {5'b0, apb_paddr[4:2]};
      request_data <= kernel_data;
    end
  end

  // registers
  logic register_clock;
  logic register_write;
  logic table_read_done;

  assign register_write = local_start & apb_pwrite;
  assign table_read_done = state == RESPOND & !request_counter & !request_write & !error_captured;

  kano_clock_gate register_gate (
    .clk        (pclk),
    .enable     (register_write | state == RESPOND | apb_reset),
    .test_enable(scan_en),
    .clk_gated  (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (apb_reset) begin
      hold <= 1'b0;
      kernel_address <= '0;
      kernel_data <= '0;
    end else if (table_read_done) begin
      kernel_data <= response_data;
    end else if (register_write) begin
      if (select_control)
        hold <= apb_pwdata[0];
      if (select_kernel_address)
        kernel_address <= apb_pwdata[7:0];
      for (int i = 0; i < 3; i++) begin
        if (select_kernel_data[i])
          kernel_data[32*i +: 32] <= apb_pwdata;
      end
    end
  end

  // read data
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (select_identity)
      local_read_data = IDENTITY;
    if (select_control)
      local_read_data = {31'b0, hold};
    if (select_status)
      local_read_data = {30'b0, ready_synced, idle_synced};
    if (select_kernel_address)
      local_read_data = {24'b0, kernel_address};
    for (int i = 0; i < 3; i++) begin
      if (select_kernel_data[i])
        local_read_data = kernel_data[32*i +: 32];
    end
  end

  logic [31:0] completion_data;
  logic        completion_error;

  always_comb begin
    completion_data = '0;
    completion_error = 1'b0;
    if (state == RESPOND) begin
      completion_error = error_captured;
      if (request_counter && !error_captured)
        completion_data = response_data[31:0];
    end else if (refuse_start) begin
      completion_error = 1'b1;
    end else begin
      completion_error = local_error;
      if (!apb_pwrite)
        completion_data = local_read_data;
    end
  end

  // response, zero outside the completing cycle
  logic output_clock;

  kano_clock_gate output_gate (
    .clk        (pclk),
    .enable     (complete | apb_pready | apb_reset),
    .test_enable(scan_en),
    .clk_gated  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (apb_reset || !complete) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= completion_data;
      apb_pslverr <= completion_error;
    end
  end

  // pready also clears on the pin itself to keep a transfer from completing in the first cycle of a reset
  always_ff @(posedge pclk) begin
    if (!apb_presetn || apb_reset)
      apb_pready <= 1'b0;
    else
      apb_pready <= complete;
  end

endmodule
