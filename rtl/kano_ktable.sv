module kano_ktable (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        fetch_enable,
  input  logic        fetch_clock_enable,
  input  logic [7:0]  fetch_address,
  output logic [95:0] fetch_data,
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [95:0] access_write_data,
  output logic [95:0] access_read_data
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] unused_upper;
  logic [95:0] read_word;
  logic        table_clock;

  // access port wins, but it only runs while the block is idle
  assign chip_enable = fetch_enable | access_enable;
  assign write_enable = access_enable & access_write;
  assign address = access_enable ? access_address : fetch_address;

  // macro clock gate
  // fetch_clock_enable equals fetch_enable but is built from flops alone, to keep the fetch
  // handshake off the gate's enable. scan_en closes the gate and its test input is tied low,
  // so a shift never clocks the table.
  kano_clock_gate u_table_gate (
    .clk        (clk),
    .enable     ((fetch_clock_enable | access_enable) & ~scan_en),
    .test_enable(1'b0),
    .clk_gated  (table_clock)
  );

  fakeram_256x128 table_ram (
    .clk    (table_clock),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  ({32'b0, access_write_data}),
    .rd_out ({unused_upper, read_word})
  );

  assign fetch_data = read_word;
  assign access_read_data = read_word;

endmodule
