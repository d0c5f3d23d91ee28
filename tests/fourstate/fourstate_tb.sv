`timescale 1ns / 1ps

module fourstate_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KADDR = 12'h010;
  localparam logic [11:0] ADDR_KDATA0 = 12'h014;
  localparam logic [11:0] ADDR_KDATA1 = 12'h018;
  localparam logic [11:0] ADDR_KDATA2 = 12'h01C;
  localparam logic [11:0] ADDR_KCMD = 12'h020;
  localparam logic [11:0] ADDR_RECORDS = 12'h040;
  localparam int CELL = 4096;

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

  kano_grd dut (.*);

  always #0.4545 clk = ~clk;
  always #2.5 pclk = ~pclk;

  bit checking = 1'b0;
  int unknown_count = 0;
  int main_checks = 0;
  int apb_checks = 0;
  int flush_beats = 0;
  int reset_cycles = 8;

  // control outputs

  always @(negedge clk) begin
    if (checking) begin
      main_checks++;
      // icarus reports a concatenation as unknown even when every bit is known, so each bit is tested alone
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast)) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("%0t unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("%0t unknown: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      flush_beats++;
  end

  // output backpressure

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(3) != 0);
  end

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
    if (waited >= 400)
      $display("%0t APB access to %h never completed", $time, address);

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic beat(input logic [127:0] data, input logic user, input logic last);
    int waited;

    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end

    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic error;
    int polls;

    polls = 0;
    status = '0;
    while (status[1:0] !== 2'b11 && polls < 400) begin
      apb(1'b0, ADDR_STATUS, '0, status, error);
      polls++;
    end
  endtask

  function automatic logic [95:0] taps(input logic [11:0] tap);
    logic [95:0] word;
    for (int k = 0; k < 8; k++)
      word[12 * k +: 12] = tap;
    return word;
  endfunction

  task automatic kernel_write(input logic [7:0] address, input logic [95:0] word);
    logic [31:0] ignored;
    logic error;

    apb(1'b1, ADDR_KADDR, {24'd0, address}, ignored, error);
    apb(1'b1, ADDR_KDATA0, word[31:0], ignored, error);
    apb(1'b1, ADDR_KDATA1, word[63:32], ignored, error);
    apb(1'b1, ADDR_KDATA2, word[95:64], ignored, error);
    apb(1'b1, ADDR_KCMD, 32'd1, ignored, error);
  endtask

  function automatic logic [127:0] header(input int u, input int v, input int du, input int dv);
    logic [127:0] data;
    data = '0;
    data[23:0] = u[23:0];
    data[47:24] = v[23:0];
    data[71:48] = du[23:0];
    data[95:72] = dv[23:0];
    return data;
  endfunction

  initial begin
    logic [31:0] read_data;
    logic error;

    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      $display("reset held for %0d cycles", reset_cycles);

    // reset, or none at all for the negative check
    if (reset_cycles == 0) begin
      rst_n = 1'bx;
      apb_presetn = 1'bx;
      repeat (3) @(posedge pclk);
      checking = 1'b1;
      rst_n = 1'b1;
      apb_presetn = 1'b1;
    end else begin
      repeat (3) @(posedge pclk);
      checking = 1'b1;
      repeat (reset_cycles) @(posedge pclk);
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge pclk);
      apb_presetn = 1'b1;
    end

    // registers and kernel table
    wait_idle();
    apb(1'b0, ADDR_ID, '0, read_data, error);
    $display("ID %h error %b", read_data, error);
    kernel_write(8'd0, taps(12'h100));
    kernel_write(8'd128, taps(12'h400));
    apb(1'b0, ADDR_KCMD, '0, read_data, error);

    // two records, one framing error, then a flush under backpressure
    beat(header(3 * CELL, 3 * CELL, CELL, CELL), 1'b0, 1'b0);
    beat({4{32'h0004_0008}}, 1'b0, 1'b1);
    beat('0, 1'b1, 1'b0);
    beat(header(-2048, 9 * CELL, 2048, -CELL), 1'b0, 1'b0);
    beat({4{32'hFFFC_7FFF}}, 1'b0, 1'b1);
    beat('0, 1'b1, 1'b1);
    repeat (1200) @(negedge clk);

    // hold, counters, and a mid-traffic main reset
    apb(1'b1, ADDR_CTRL, 32'd1, read_data, error);
    apb(1'b1, ADDR_CTRL, 32'd0, read_data, error);
    wait_idle();
    apb(1'b0, ADDR_RECORDS, '0, read_data, error);
    $display("RECORDS %0d error %b", read_data, error);
    beat(header(3 * CELL, 3 * CELL, 0, 0), 1'b0, 1'b0);
    beat({4{32'h0004_0008}}, 1'b0, 1'b1);
    beat('0, 1'b1, 1'b1);
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();
    apb(1'b0, ADDR_STATUS, '0, read_data, error);
    repeat (50) @(negedge clk);

    checking = 1'b0;
    $display("checked %0d clk and %0d pclk cycles, %0d flush beats seen", main_checks, apb_checks, flush_beats);
    if (unknown_count == 0 && main_checks > 1000)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL: watchdog, %0d unknown control output samples so far", unknown_count);
    $finish;
  end

endmodule
