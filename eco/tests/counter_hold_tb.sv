module counter_hold_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KADDR = 12'h010;
  localparam logic [11:0] ADDR_KCMD = 12'h020;
  localparam logic [11:0] ADDR_RECORDS = 12'h040;
  localparam int APB_LIMIT = 400;
  localparam int BEAT_LIMIT = 4000;
  localparam logic [31:0] BIT31 = 32'h8000_0000;

  // register map order
  localparam int RECORDS = 0;
  localparam int CHANNELS = 1;
  localparam int KREADS = 2;
  localparam int KREUSES = 3;
  localparam int DROPPED = 4;
  localparam int FLUSHES = 5;
  localparam int FRAMING = 6;

  localparam int AXIS_U = 0;
  localparam int AXIS_V = 1;
  localparam int CELL = 4096;

  logic clk;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic pclk;
  logic apb_presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  kano_grd dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.455;
      clk = 1'b1;
      #0.454;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.313;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #200000;
    $display("counter_hold: FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

  // results
  string names [7] = '{"RECORDS", "CHANNELS", "KREADS", "KREUSES", "DROPPED", "FLUSHES", "FRAMING"};
  int passed;
  int failed;

  task automatic report(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("counter_hold: PASS %s", what);
    end else begin
      failed++;
      $display("counter_hold: FAIL %s", what);
    end
  endtask

  // expected counts, kept from the stimulus by the interface's rules
  logic [31:0] expected [7];
  logic [6:0] tag [2];
  bit tag_valid [2];

  function automatic bit held(input int index);
    return index == DROPPED || index == FRAMING;
  endfunction

  task automatic add(input int index, input int amount);
    if (held(index) && expected[index][31]) return;
    expected[index] = expected[index] + 32'(amount);
  endtask

  task automatic fetch(input int axis, input logic [6:0] phase);
    if (tag_valid[axis] && tag[axis] == phase) begin
      add(KREUSES, 1);
    end else begin
      add(KREADS, 1);
      tag[axis] = phase;
      tag_valid[axis] = 1'b1;
    end
  endtask

  function automatic int inside_count(input int origin);
    int count;
    count = 0;
    for (int tap = 0; tap < 8; tap++)
      if (origin + tap >= 0 && origin + tap <= 15) count++;
    return count;
  endfunction

  task automatic clear_expected();
    for (int index = 0; index < 7; index++) expected[index] = '0;
    tag_valid = '{1'b0, 1'b0};
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int count;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    count = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      count++;
      if (count > APB_LIMIT) begin
        $display("counter_hold: FAIL apb access to %h gets no pready", address);
        $finish;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_status(input logic [1:0] wanted);
    logic [31:0] rdata;
    bit error;
    int count;
    // status crosses through two pclk flops, so a read right after a transfer can show the state before it
    repeat (6) @(posedge pclk);
    count = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error);
      if (!error && (rdata[1:0] & wanted) == wanted) break;
      count++;
      if (count > 4000) begin
        $display("counter_hold: FAIL STATUS stays %h", rdata);
        $finish;
      end
    end
  endtask

  task automatic kernel_write(input logic [7:0] address);
    logic [31:0] rdata;
    bit error;
    wait_status(2'b11);
    apb_transfer(1'b1, ADDR_KADDR, {24'h0, address}, rdata, error);
    apb_transfer(1'b1, ADDR_KCMD, 32'h1, rdata, error);
    if (error) report(1'b0, "bench: kernel table write refused");
    tag_valid = '{1'b0, 1'b0};
  endtask

  // every counter against its expected value, once the block is idle
  task automatic compare(input string group, input string what);
    logic [31:0] rdata;
    bit error;
    string wrong;
    wrong = "";
    wait_status(2'b11);
    for (int index = 0; index < 7; index++) begin
      apb_transfer(1'b0, ADDR_RECORDS + 12'(4 * index), 32'h0, rdata, error);
      if (error)
        wrong = {wrong, $sformatf("; %s read gives pslverr", names[index])};
      else if (rdata !== expected[index])
        wrong = {wrong, $sformatf("; %s %h, expected %h", names[index], rdata, expected[index])};
    end
    if (wrong == "")
      report(1'b1, {group, ": ", what});
    else
      report(1'b0, {group, ": ", what, " (", wrong.substr(2, wrong.len() - 1), ")"});
  endtask

  // the bench's own figures against the hand-worked ones
  task automatic require(input int index, input logic [31:0] value);
    if (expected[index] !== value)
      report(1'b0, $sformatf("bench: %s expected %h, worked by hand %h", names[index], expected[index], value));
  endtask

  // counter deposit, between clock edges while the gate is closed
  task automatic deposit(input int index, input logic [31:0] value);
    @(negedge clk);
`ifdef NETLIST
`include "counter_deposit.svh"
`else
    case (index)
      0: dut.counters.counter[0].value <= value;
      1: dut.counters.counter[1].value <= value;
      2: dut.counters.counter[2].value <= value;
      3: dut.counters.counter[3].value <= value;
      4: dut.counters.counter[4].value <= value;
      5: dut.counters.counter[5].value <= value;
      6: dut.counters.counter[6].value <= value;
      default: ;
    endcase
`endif
    @(posedge clk);
    expected[index] = value;
  endtask

  // record input
  task automatic send_beat(input bit user, input bit last, input logic [127:0] data);
    int count;
    @(negedge clk);
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > BEAT_LIMIT) begin
        $display("counter_hold: FAIL s_axis_tready stays low");
        $finish;
      end
    end while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] header_data(input int u, input int v, input int du, input int dv);
    return {32'h0, 24'(dv), 24'(du), 24'(v), 24'(u)};
  endfunction

  task automatic record(input int u, input int v, input int du, input int dv);
    send_beat(1'b0, 1'b0, header_data(u, v, du, dv));
    send_beat(1'b0, 1'b1, {4{16'h0002, 16'h0002}});
    add(RECORDS, 1);
    for (int channel = 0; channel < 4; channel++) begin
      int u_channel;
      int v_channel;
      int cells;
      u_channel = u + channel * du;
      v_channel = v + channel * dv;
      cells = inside_count((u_channel >>> 12) - 3) * inside_count((v_channel >>> 12) - 3);
      add(DROPPED, 64 - cells);
      if (cells != 0) begin
        add(CHANNELS, 1);
        fetch(AXIS_V, 7'(v_channel >>> 5));
        fetch(AXIS_U, 7'(u_channel >>> 5));
      end
    end
  endtask

  // 64 cells dropped a channel, 256 a record
  task automatic outside_record();
    record(100 * CELL, 8 * CELL, 0, 0);
  endtask

  // x0 = -3 leaves five columns in, so 24 cells are dropped a channel
  task automatic partial_record();
    record(0, 8 * CELL, 0, 0);
  endtask

  task automatic inside_record(input int step);
    record(8 * CELL, 8 * CELL, step, step);
  endtask

  int unsigned flushes_out;
  int unsigned beats_out;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) flushes_out++;
    end
  end

  task automatic flush();
    int unsigned previous;
    int count;
    previous = flushes_out;
    send_beat(1'b1, 1'b1, '0);
    count = 0;
    while (flushes_out == previous) begin
      @(posedge clk);
      count++;
      if (count > BEAT_LIMIT) begin
        $display("counter_hold: FAIL flush never ends");
        $finish;
      end
    end
    add(FLUSHES, 1);
  endtask

  // one framing error of each kind
  task automatic orphan_visibility();
    send_beat(1'b0, 1'b1, '0);
    add(FRAMING, 1);
  endtask

  task automatic invalid_beat();
    send_beat(1'b1, 1'b0, '0);
    add(FRAMING, 1);
  endtask

  task automatic replaced_header();
    send_beat(1'b0, 1'b0, header_data(100 * CELL, 8 * CELL, 0, 0));
    add(FRAMING, 1);
    outside_record();
  endtask

  task automatic flush_after_header();
    send_beat(1'b0, 1'b0, header_data(100 * CELL, 8 * CELL, 0, 0));
    add(FRAMING, 1);
    flush();
  endtask

  // rst_n low for a number of edges, where one low sample is a full reset
  task automatic main_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    clear_expected();
    wait_status(2'b10);
  endtask

  // three records and a flush: 3 records, 12 channels and one flush, with
  // 10 reads and 14 reuses when the tags start invalid
  task automatic rate_load();
    inside_record(32);
    inside_record(0);
    inside_record(0);
    flush();
  endtask

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    passed = 0;
    failed = 0;
    flushes_out = 0;
    beats_out = 0;
    clear_expected();

    fork
      begin
        repeat (4) @(negedge pclk);
        apb_presetn = 1'b1;
      end
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_status(2'b10);
    compare("start", "every counter is 0 after rst_n");

    // dropped and framing driven across 2^31
    wait_status(2'b11);
    deposit(DROPPED, BIT31 - 300);
    deposit(FRAMING, BIT31 - 3);
    compare("hold", "deposit just below 2^31 reads back");

    outside_record();
    orphan_visibility();
    invalid_beat();
    require(DROPPED, BIT31 - 44);
    require(FRAMING, BIT31 - 1);
    compare("hold", "DROPPED and FRAMING count up to 2^31");

    outside_record();
    orphan_visibility();
    require(DROPPED, BIT31 + 20);
    require(FRAMING, BIT31);
    compare("hold", "DROPPED stops at 2^31 + 20 within a record, FRAMING at 2^31");

    repeat (3) outside_record();
    partial_record();
    inside_record(32);
    orphan_visibility();
    invalid_beat();
    replaced_header();
    flush_after_header();
    require(DROPPED, BIT31 + 20);
    require(FRAMING, BIT31);
    compare("hold", "both hold while drops and framing errors continue, the others count");

    main_reset(4);
    compare("hold", "rst_n clears both held counters");

    outside_record();
    partial_record();
    orphan_visibility();
    invalid_beat();
    orphan_visibility();
    require(DROPPED, 352);
    require(FRAMING, 3);
    compare("hold", "both count again after rst_n");

    // the bounds of the stop
    wait_status(2'b11);
    deposit(DROPPED, BIT31 - 128);
    deposit(FRAMING, BIT31 - 1);
    outside_record();
    orphan_visibility();
    require(DROPPED, BIT31);
    require(FRAMING, BIT31);
    compare("hold", "DROPPED stops at exactly 2^31 when a channel lands on it");

    main_reset(1);
    compare("hold", "a single low sample of rst_n clears both");

    wait_status(2'b11);
    deposit(DROPPED, BIT31 - 1);
    deposit(FRAMING, BIT31 - 1);
    outside_record();
    outside_record();
    invalid_beat();
    invalid_beat();
    require(DROPPED, BIT31 + 63);
    require(FRAMING, BIT31);
    compare("hold", "DROPPED stops at 2^31 + 63 after a whole channel");

    main_reset(1);
    partial_record();
    orphan_visibility();
    require(DROPPED, 96);
    compare("hold", "both count again after a single low sample of rst_n");

    // rate counters driven across 2^32 and 2^31
    main_reset(4);
    wait_status(2'b11);
    deposit(RECORDS, 32'hFFFF_FFFE);
    deposit(CHANNELS, 32'hFFFF_FFFB);
    deposit(KREADS, 32'hFFFF_FFFD);
    deposit(KREUSES, 32'hFFFF_FFF9);
    deposit(FLUSHES, 32'hFFFF_FFFF);
    compare("wrap", "deposit just below 2^32 reads back");

    rate_load();
    require(RECORDS, 1);
    require(CHANNELS, 7);
    require(KREADS, 7);
    require(KREUSES, 7);
    require(FLUSHES, 0);
    compare("wrap", "rate counters wrap through 0");

    rate_load();
    require(RECORDS, 4);
    require(CHANNELS, 19);
    require(KREADS, 15);
    require(KREUSES, 23);
    require(FLUSHES, 1);
    compare("wrap", "rate counters keep counting after the wrap");

    kernel_write(8'd0);
    deposit(RECORDS, BIT31 - 2);
    deposit(CHANNELS, BIT31 - 5);
    deposit(KREADS, BIT31 - 3);
    deposit(KREUSES, BIT31 - 7);
    deposit(FLUSHES, BIT31 - 1);
    rate_load();
    rate_load();
    require(RECORDS, BIT31 + 4);
    require(FLUSHES, BIT31 + 1);
    compare("wrap", "rate counters pass 2^31 without stopping");

    if (failed == 0 && passed != 0)
      $display("counter_hold: PASS all %0d checks in %0.1f us", passed, $realtime / 1000.0);
    else
      $display("counter_hold: FAIL %0d of %0d checks in %0.1f us", failed, passed + failed, $realtime / 1000.0);
    $finish;
  end

endmodule
