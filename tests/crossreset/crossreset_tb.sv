`timescale 1ns / 1ps

// KCMD and counter accesses caught by rst_n, and APB accesses while rst_n is low, seen at kano_grd's ports
// and judged against the Kano-GRD interface (APB transfers, Main reset, APB reset, Requests that meet).
// clk runs at 1.1 GHz and pclk at 200 MHz, the rated clocks. rst_n changes on a pclk falling edge only.
module crossreset_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KADDR = 12'h010;
  localparam logic [11:0] ADDR_KDATA0 = 12'h014;
  localparam logic [11:0] ADDR_KDATA1 = 12'h018;
  localparam logic [11:0] ADDR_KDATA2 = 12'h01C;
  localparam logic [11:0] ADDR_KCMD = 12'h020;
  localparam logic [11:0] ADDR_RECORDS = 12'h040;
  localparam logic [31:0] IDENTITY = 32'h4B47_0100;
  localparam int TIMEOUT = 400;
  localparam int RESET_HOLD = 40;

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

  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("%0t ok: %s", $time, what);
    end else begin
      failures++;
      $display("%0t FAIL: %s", $time, what);
    end
  endtask

  // one APB transfer; waited counts the falling pclk edges of the access phase before the one that sees
  // apb_pready high, so 1 is an access answered on pclk (one wait state), and done is 0 after TIMEOUT
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waited,
                     output bit done, output realtime ready_time);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    done = apb_pready === 1'b1;
    // apb_pready comes from a flop, so it rose on the rising edge half a cycle earlier
    ready_time = $realtime - 2.5;
    read_data = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // an access that the interface answers on pclk: exactly one wait state, with the given response
  task automatic on_pclk(input logic write, input logic [11:0] address, input logic [31:0] data,
                         input logic [31:0] expect_data, input logic expect_error, input string what);
    logic [31:0] read_data;
    logic error;
    int waited;
    bit done;
    realtime ready_time;

    apb(write, address, data, read_data, error, waited, done, ready_time);
    check(done && waited == 1 && read_data === expect_data && error === expect_error,
          $sformatf("%s: answered on pclk with data %h error %b (got %0s after %0d cycles, data %h error %b)",
                    what, expect_data, expect_error, done ? "an answer" : "no answer", waited, read_data, error));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic error;
    int waited;
    bit done;
    realtime ready_time;
    int polls;

    polls = 0;
    status = '0;
    while (status[1:0] !== 2'b11 && polls < 100) begin
      apb(1'b0, ADDR_STATUS, '0, status, error, waited, done, ready_time);
      polls++;
    end
    check(status[1:0] === 2'b11, "STATUS shows ready and idle after the clear that follows rst_n");
  endtask

  task automatic table_write(input logic [7:0] address, input logic [95:0] word, input string what);
    on_pclk(1'b1, ADDR_KADDR, {24'd0, address}, '0, 1'b0, {what, ", KADDR write"});
    on_pclk(1'b1, ADDR_KDATA0, word[31:0], '0, 1'b0, {what, ", KDATA0 write"});
    on_pclk(1'b1, ADDR_KDATA1, word[63:32], '0, 1'b0, {what, ", KDATA1 write"});
    on_pclk(1'b1, ADDR_KDATA2, word[95:64], '0, 1'b0, {what, ", KDATA2 write"});
  endtask

  // a KCMD table read of one word, then the word from KDATA0 to KDATA2
  task automatic table_read(input logic [7:0] address, output logic [95:0] word, output bit ok);
    logic [31:0] read_data;
    logic error;
    int waited;
    bit done;
    realtime ready_time;

    on_pclk(1'b1, ADDR_KADDR, {24'd0, address}, '0, 1'b0, "table read, KADDR write");
    apb(1'b1, ADDR_KCMD, 32'd0, read_data, error, waited, done, ready_time);
    ok = done && error === 1'b0;
    apb(1'b0, ADDR_KDATA0, '0, word[31:0], error, waited, done, ready_time);
    apb(1'b0, ADDR_KDATA1, '0, word[63:32], error, waited, done, ready_time);
    apb(1'b0, ADDR_KDATA2, '0, word[95:64], error, waited, done, ready_time);
  endtask

  // a KCMD write or counter read whose setup phase starts on a falling pclk edge, with rst_n falling on the
  // next one, together with apb_penable; rst_n rises RESET_HOLD pclk cycles later
  task automatic caught_by_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic error, output bit done,
                                 output realtime ready_time, output realtime rise_time);
    int waited;

    fork
      apb(write, address, data, read_data, error, waited, done, ready_time);
      begin
        @(negedge pclk);
        @(negedge pclk);
        rst_n = 1'b0;
        repeat (RESET_HOLD) @(negedge pclk);
        rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;
    bit done;
    bit read_ok;
    realtime ready_time;
    realtime rise_time;
    logic [95:0] word;
    logic [95:0] old_word;
    logic [95:0] new_word;
    int waited;

    $timeformat(-9, 1, " ns", 0);
    old_word = 96'h0123_4567_89AB_CDEF_0246_8ACE;
    new_word = 96'hFEDC_BA98_7654_3210_F0E1_D2C3;

    // A: apb_presetn released while rst_n stays low; the APB side keeps working (Main reset)
    repeat (8) @(negedge pclk);
    apb_presetn = 1'b1;
    repeat (12) @(negedge pclk);
    on_pclk(1'b0, ADDR_ID, '0, IDENTITY, 1'b0, "A1 ID read while rst_n is low");
    on_pclk(1'b0, ADDR_STATUS, '0, 32'd0, 1'b0, "A2 STATUS read while rst_n is low");
    on_pclk(1'b1, ADDR_CTRL, 32'd1, '0, 1'b0, "A3 CTRL write while rst_n is low");
    on_pclk(1'b0, ADDR_CTRL, '0, 32'd1, 1'b0, "A4 CTRL read while rst_n is low");
    on_pclk(1'b1, ADDR_CTRL, 32'd0, '0, 1'b0, "A5 CTRL write while rst_n is low");
    on_pclk(1'b1, ADDR_KCMD, 32'd1, '0, 1'b1, "A6 KCMD write while rst_n is low");
    on_pclk(1'b0, ADDR_RECORDS, '0, '0, 1'b1, "A7 counter read while rst_n is low");

    // B: apb_presetn pulsed while rst_n stays low; no access is abandoned, so after the four quiet cycles
    // the APB side answers as usual (APB reset)
    @(negedge pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge pclk);
    apb_presetn = 1'b1;
    repeat (12) @(negedge pclk);
    on_pclk(1'b0, ADDR_ID, '0, IDENTITY, 1'b0, "B1 ID read after apb_presetn while rst_n is low");
    on_pclk(1'b0, ADDR_STATUS, '0, 32'd0, 1'b0, "B2 STATUS read after apb_presetn while rst_n is low");

    rst_n = 1'b1;
    wait_ready();

    // C: a KCMD table write caught by rst_n completes after rst_n rises; without error it took effect, and
    // with PSLVERR the word holds its old or new contents in full (Requests that meet)
    table_write(8'd5, old_word, "C0 old word");
    apb(1'b1, ADDR_KCMD, 32'd1, read_data, error, waited, done, ready_time);
    check(done && error === 1'b0, "C0 KCMD write of the old word while ready ends without error");
    table_write(8'd5, new_word, "C0 new word");
    caught_by_reset(1'b1, ADDR_KCMD, 32'd1, read_data, error, done, ready_time, rise_time);
    check(done, "C1 KCMD write caught by rst_n completes");
    check(!done || ready_time > rise_time,
          $sformatf("C2 KCMD write caught by rst_n completes after rst_n rises (apb_pready at %0t, rst_n rose at %0t)",
                    ready_time, rise_time));
    check(!done || error !== 1'b1 || read_data === '0, "C3 KCMD write caught by rst_n: read data 0 with PSLVERR");
    wait_ready();
    table_read(8'd5, word, read_ok);
    check(read_ok, "C4 table read of the word after the clear ends without error");
    if (error === 1'b0)
      check(word === new_word, $sformatf("C5 KCMD write caught by rst_n ended without error and took effect (word %h)", word));
    else
      check(word === old_word || word === new_word,
            $sformatf("C5 KCMD write caught by rst_n ended with PSLVERR and the word is old or new in full (word %h)", word));

    // D: a counter read caught by rst_n completes after rst_n rises; the counters are cleared by the reset
    // before the read can be carried out, and a PSLVERR comes with read data 0 (Requests that meet)
    caught_by_reset(1'b0, ADDR_RECORDS, '0, read_data, error, done, ready_time, rise_time);
    check(done, "D1 counter read caught by rst_n completes");
    check(!done || ready_time > rise_time,
          $sformatf("D2 counter read caught by rst_n completes after rst_n rises (apb_pready at %0t, rst_n rose at %0t)",
                    ready_time, rise_time));
    check(!done || read_data === '0,
          $sformatf("D3 counter read caught by rst_n returns 0 (data %h error %b)", read_data, error));
    wait_ready();

    if (failures == 0)
      $display("CROSSRESET PASS: %0d checks", checks);
    else
      $display("CROSSRESET FAIL: %0d of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #400000;
    $display("CROSSRESET FAIL: watchdog after %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule
