module kano_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        accumulate_read_enable,
  input  logic [6:0]  accumulate_read_word,
  input  logic        accumulate_write_enable,
  input  logic [6:0]  accumulate_write_word,
  input  logic [63:0] accumulate_write_data,
  input  logic        flush_read_enable,
  input  logic [6:0]  flush_read_word,
  input  logic        zero_write_enable,
  input  logic [6:0]  zero_write_word,
  output logic [63:0] read_data
);

  logic        read_enable;
  logic [6:0]  read_word;
  logic        write_enable;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic        read_clock;
  logic        write_clock;

  // the flush unit owns the ports only while the accumulators are drained, so the enables never overlap
  assign read_enable = accumulate_read_enable | flush_read_enable;
  assign read_word = flush_read_enable ? flush_read_word : accumulate_read_word;

  assign write_enable = accumulate_write_enable | zero_write_enable;
  assign write_word = zero_write_enable ? zero_write_word : accumulate_write_word;
  assign write_data = zero_write_enable ? 64'd0 : accumulate_write_data;

  // macro clock gates
  // scan_en closes them and their test input is tied low, so a shift never clocks the macro
  kano_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable & ~scan_en),
    .test_enable(1'b0),
    .clk_gated  (read_clock)
  );

  kano_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable & ~scan_en),
    .test_enable(1'b0),
    .clk_gated  (write_clock)
  );

  fakeregfile_128x64 u_regfile (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
