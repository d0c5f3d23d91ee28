`timescale 1ps / 1ps

bind fakeregfile_128x64 latency_probe probe (
  .clk(wclk),
  .enable(wen_in),
  .address(waddr_in)
);

module latency_tb #(
  parameter int LANES = 8
);

  localparam int BOUND = 15;
  localparam int CELL = 4096;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KADDR = 12'h010;
  localparam logic [11:0] ADDR_KDATA0 = 12'h014;
  localparam logic [11:0] ADDR_KDATA1 = 12'h018;
  localparam logic [11:0] ADDR_KDATA2 = 12'h01C;
  localparam logic [11:0] ADDR_KCMD = 12'h020;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  kano_grd #(.LANES(LANES)) dut (.*);

  always #455 clk = ~clk;
  always #2500 pclk = ~pclk;

  always @(posedge clk)
    latency_pkg::cycle <= latency_pkg::cycle + 1;

  int failures = 0;
  int worst = 0;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waited >= 400) begin
      $display("APB access to %h never completed", address);
      failures++;
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic error;
    int polls;

    polls = 0;
    status = '0;
    while (status[1:0] != 2'b11 && polls < 1000) begin
      apb(1'b0, ADDR_STATUS, '0, status, error);
      polls++;
    end
    if (status[1:0] != 2'b11) begin
      $display("block never became idle and ready");
      failures++;
    end
  endtask

  task automatic kernel_write(input logic [7:0] address, input logic [11:0] tap);
    logic [95:0] word;
    logic [31:0] ignored;
    logic error;

    for (int k = 0; k < 8; k++)
      word[12 * k +: 12] = tap;
    apb(1'b1, ADDR_KADDR, {24'd0, address}, ignored, error);
    apb(1'b1, ADDR_KDATA0, word[31:0], ignored, error);
    apb(1'b1, ADDR_KDATA1, word[63:32], ignored, error);
    apb(1'b1, ADDR_KDATA2, word[95:64], ignored, error);
    apb(1'b1, ADDR_KCMD, 32'd1, ignored, error);
    if (error) begin
      $display("kernel write to %0d refused", address);
      failures++;
    end
  endtask

  // returns the cycle whose closing edge transfers the beat
  task automatic beat(input logic [127:0] data, input logic user, input logic last, input bit arm,
                      output int handshake);
    int waited;

    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    handshake = latency_pkg::cycle;
    if (arm)
      latency_pkg::armed = 1'b1;

    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] header(input int u, input int v);
    logic [127:0] data;
    data = '0;
    data[23:0] = u[23:0];
    data[47:24] = v[23:0];
    return data;
  endfunction

  task automatic measure(input string name, input int u, input int v, input logic [6:0] word,
                         input bit wait_first);
    int ignored;
    int handshake;
    int latency;

    if (wait_first)
      wait_idle();
    latency_pkg::armed = 1'b0;
    latency_pkg::seen_any = 1'b0;
    latency_pkg::seen = 1'b0;
    latency_pkg::expected_address = word;

    beat(header(u, v), 1'b0, 1'b0, 1'b0, ignored);
    beat({4{32'h0100_0200}}, 1'b0, 1'b1, 1'b1, handshake);
    for (int waited = 0; waited < 2000 && !latency_pkg::seen; waited++)
      @(negedge clk);
    latency_pkg::armed = 1'b0;

    if (!latency_pkg::seen) begin
      $display("%-28s no write of word %0d within 2000 cycles", name, word);
      failures++;
      return;
    end
    latency = latency_pkg::write_cycle - handshake;
    if (latency > worst)
      worst = latency;
    $display("%-28s word %3d written %2d cycles after the handshake (%0d banks; first write of any word %0d)",
             name, word, latency, latency_pkg::banks_written, latency_pkg::any_cycle - handshake);
    if (latency > BOUND) begin
      $display("%-28s exceeds the bound of %0d cycles", name, BOUND);
      failures++;
    end
  endtask

  initial begin
    int ignored;
    bit busy;

    busy = $test$plusargs("busy");

    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    apb_presetn = 1'b1;

    wait_idle();
    kernel_write(8'd0, 12'h100);
    kernel_write(8'd128, 12'h400);
    kernel_write(8'd64, 12'h100);
    kernel_write(8'd192, 12'h400);

    // a record still in the row stage makes the next one wait
    if (busy) begin
      wait_idle();
      beat(header(3 * CELL, 3 * CELL), 1'b0, 1'b0, 1'b0, ignored);
      beat({4{32'h0100_0200}}, 1'b0, 1'b1, 1'b0, ignored);
      measure("behind a busy record", 3 * CELL, 13 * CELL, 7'd20, 1'b0);
    end

    measure("after reset, no reuse", 3 * CELL, 3 * CELL, 7'd0, 1'b1);
    measure("rows skipped, no reuse", 3 * CELL + 2048, 2048, 7'd0, 1'b1);
    kernel_write(8'd0, 12'h100);
    measure("after a table write", 3 * CELL, 8 * CELL, 7'd10, 1'b1);
    measure("both axes reused", 3 * CELL, 8 * CELL, 7'd10, 1'b1);
    measure("last row, high half", 11 * CELL, 18 * CELL, 7'd31, 1'b1);

    $display("FIGURE first_write_cycles %0d", worst);
    if (failures == 0)
      $display("LATENCY PASS (LANES %0d, worst %0d, bound %0d)", LANES, worst, BOUND);
    else
      $display("LATENCY FAIL (LANES %0d, %0d failures)", LANES, failures);
    $finish;
  end

  initial begin
    #50000000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
