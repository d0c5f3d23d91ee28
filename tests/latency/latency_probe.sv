module latency_probe (
  input logic       clk,
  input logic       enable,
  input logic [6:0] address
);

  always @(posedge clk) begin
    if (enable === 1'b1)
      latency_pkg::note_write(address);
  end

endmodule
