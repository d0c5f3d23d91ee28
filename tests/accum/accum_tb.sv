`timescale 1ns / 1ps

module accum_tb;

  localparam int CYCLES = 3000;
  localparam int WORDS = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic issue_valid = 1'b0;
  logic [1:0] issue_channel = '0;
  logic [3:0] issue_row = '0;
  logic lane_valid = 1'b0;
  logic lane_high = 1'b0;
  logic [19:0] product_re = '0;
  logic [19:0] product_im = '0;
  logic [63:0] read_data;
  logic read_enable;
  logic [6:0] read_word;
  logic write_enable;
  logic [6:0] write_word;
  logic [63:0] write_data;
  logic busy;

  kano_accum dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_channel(issue_channel),
    .issue_row    (issue_row),
    .lane_valid   (lane_valid),
    .lane_high    (lane_high),
    .product_re   (product_re),
    .product_im   (product_im),
    .read_data    (read_data),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .busy         (busy)
  );

  fakeregfile_128x64 bank (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_word),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_word),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  always #0.5 clk = ~clk;

  // stimulus and scoreboard, one entry per issue cycle
  bit          entry_issue [CYCLES];
  bit          entry_lane [CYCLES];
  bit [6:0]    entry_word [CYCLES];
  bit [19:0]   entry_re [CYCLES];
  bit [19:0]   entry_im [CYCLES];
  bit [63:0]   expected [CYCLES];
  bit [63:0]   reference [WORDS];
  bit [63:0]   initial_value [WORDS];
  int          distance_seen [1:4];
  int          product_delay = 5;
  int          errors = 0;
  int          writes = 0;

  function automatic bit [31:0] extend(input bit [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  function automatic bit [19:0] random_product();
    case ($urandom_range(5))
      0: return 20'h40000;
      1: return 20'hC0000;
      2: return 20'h80000;
      3: return 20'h7FFFF;
      default: return 20'($urandom);
    endcase
  endfunction

  task automatic put(input int cycle, input bit issue, input bit lane, input bit [6:0] word);
    entry_issue[cycle] = issue;
    entry_lane[cycle] = lane;
    entry_word[cycle] = word;
    entry_re[cycle] = random_product();
    entry_im[cycle] = random_product();
  endtask

  task automatic build();
    bit [6:0] favourite [3];

    for (int cycle = 0; cycle < CYCLES; cycle++)
      put(cycle, 1'b0, 1'b0, 7'($urandom));

    // distance 1, a run of six
    for (int cycle = 0; cycle < 6; cycle++)
      put(cycle, 1'b1, 1'b1, 7'd5);

    // distance 2, other words between
    for (int cycle = 20; cycle < 30; cycle++)
      put(cycle, 1'b1, 1'b1, cycle % 2 == 0 ? 7'd9 : 7'(40 + cycle));

    // distance 3, other words between
    for (int cycle = 40; cycle < 52; cycle++)
      put(cycle, 1'b1, 1'b1, cycle % 3 == 1 ? 7'd17 : 7'(80 + cycle));

    // distance 4, read from the bank after the write
    for (int cycle = 60; cycle < 76; cycle++)
      put(cycle, 1'b1, 1'b1, cycle % 4 == 0 ? 7'd33 : 7'(cycle));

    // distances 2 and 3 with skipped rows between
    for (int cycle = 80; cycle < 86; cycle += 2)
      put(cycle, 1'b1, 1'b1, 7'd65);
    for (int cycle = 100; cycle < 110; cycle += 3)
      put(cycle, 1'b1, 1'b1, 7'd66);

    // distances 1, 2 and 3 all matching, newest wins
    for (int cycle = 120; cycle < 125; cycle++)
      put(cycle, 1'b1, 1'b1, 7'd100);

    // a lane without a column, and a row without issue, on the same word
    put(140, 1'b1, 1'b1, 7'd101);
    put(141, 1'b1, 1'b0, 7'd101);
    put(142, 1'b0, 1'b1, 7'd101);
    put(143, 1'b1, 1'b1, 7'd101);

    // words near the wrap
    for (int cycle = 150; cycle < 158; cycle++)
      put(cycle, 1'b1, 1'b1, 7'd127);

    // random traffic on a few words
    for (int index = 0; index < 3; index++)
      favourite[index] = 7'($urandom);
    for (int cycle = 200; cycle < CYCLES - 20; cycle++) begin
      if ($urandom_range(9) < 8)
        put(cycle, 1'b1, $urandom_range(9) != 0,
            $urandom_range(3) == 0 ? 7'($urandom) : favourite[$urandom_range(2)]);
    end
  endtask

  task automatic score();
    for (int word = 0; word < WORDS; word++) begin
      initial_value[word] = {$urandom, $urandom};
      reference[word] = initial_value[word];
    end
    reference[127] = {32'hFFFF_FFF0, 32'h0000_0010};
    initial_value[127] = reference[127];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (entry_issue[cycle] && entry_lane[cycle]) begin
        for (int back = 1; back <= 4 && back <= cycle; back++)
          if (entry_issue[cycle - back] && entry_lane[cycle - back] && entry_word[cycle - back] == entry_word[cycle]) begin
            distance_seen[back]++;
            break;
          end
        reference[entry_word[cycle]][31:0] = reference[entry_word[cycle]][31:0] + extend(entry_re[cycle]);
        reference[entry_word[cycle]][63:32] = reference[entry_word[cycle]][63:32] + extend(entry_im[cycle]);
        expected[cycle] = reference[entry_word[cycle]];
      end
    end
  endtask

  // cycle t runs from edge t to edge t + 1
  int cycle = -1;
  bit running = 1'b0;

  always @(posedge clk) begin
    if (running) begin

      // outputs of the cycle that is ending
      if (cycle >= 7 && entry_issue[cycle - 7] && entry_lane[cycle - 7]) begin
        writes++;
        if (write_enable !== 1'b1 || write_word !== entry_word[cycle - 7] || write_data !== expected[cycle - 7]) begin
          errors++;
          if (errors <= 10)
            $display("cycle %0d: row of cycle %0d, expected write of word %0d = %h, got enable %b word %0d data %h",
                     cycle, cycle - 7, entry_word[cycle - 7], expected[cycle - 7], write_enable, write_word, write_data);
        end
      end else if (write_enable !== 1'b0) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: unexpected write enable %b word %0d", cycle, write_enable, write_word);
      end

      // inputs of the next cycle
      cycle = cycle + 1;
      if (cycle < CYCLES) begin
        issue_valid <= entry_issue[cycle];
        issue_channel <= entry_word[cycle][6:5];
        issue_row <= entry_word[cycle][4:1];
        lane_high <= entry_word[cycle][0];
        lane_valid <= entry_lane[cycle];
      end else begin
        issue_valid <= 1'b0;
        lane_valid <= 1'b0;
      end
      if (cycle >= product_delay && cycle - product_delay < CYCLES) begin
        product_re <= entry_re[cycle - product_delay];
        product_im <= entry_im[cycle - product_delay];
      end else begin
        product_re <= 20'($urandom);
        product_im <= 20'($urandom);
      end
    end
  end

  initial begin
    if ($value$plusargs("product_delay=%d", product_delay))
      $display("products driven %0d cycles after issue", product_delay);
    build();
    score();
    for (int word = 0; word < WORDS; word++)
      bank.memory[word] = initial_value[word];

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    running = 1'b1;
    wait (cycle == CYCLES + 10);
    @(negedge clk);

    if (busy !== 1'b0) begin
      errors++;
      $display("busy still %b after the last write", busy);
    end
    for (int word = 0; word < WORDS; word++)
      if (bank.memory[word] !== reference[word]) begin
        errors++;
        if (errors <= 20)
          $display("bank word %0d holds %h, expected %h", word, bank.memory[word], reference[word]);
      end

    $display("writes checked %0d; forwarding distance 1: %0d, 2: %0d, 3: %0d, 4 (from the bank): %0d",
             writes, distance_seen[1], distance_seen[2], distance_seen[3], distance_seen[4]);
    if (errors == 0 && distance_seen[1] > 0 && distance_seen[2] > 0 && distance_seen[3] > 0 && distance_seen[4] > 0)
      $display("ACCUM PASS");
    else
      $display("ACCUM FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("ACCUM FAIL: watchdog");
    $finish;
  end

endmodule
