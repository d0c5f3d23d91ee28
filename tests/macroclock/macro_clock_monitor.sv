module macro_clock_monitor #(
  parameter string PIN = "clk",
  parameter string ENABLE = "ce_in"
) (
  input logic clk,
  input logic enable,
  input logic macro_clock
);

  localparam int SHOWN_MISSES = 5;

  string macro;
  longint unsigned accesses;
  longint unsigned edges;
  longint unsigned misses;
  realtime clock_rise;
  realtime pin_rise;
  bit access;
  string path;
  int dot;

  // the macro's path, without this instance's own name
  initial begin
    path = $sformatf("%m");
    dot = path.len() - 1;
    while (dot > 0 && path[dot] != ".") dot--;
    macro = path.substr(0, dot - 1);
    accesses = 0;
    edges = 0;
    misses = 0;
    clock_rise = -1.0;
    pin_rise = -1.0;
    access = 1'b0;
  end

  always @(posedge macro_clock) begin
    edges++;
    pin_rise = $realtime;
  end

  always @(posedge clk) begin
    clock_rise = $realtime;
    access = enable === 1'b1;
    if (access) accesses++;
  end

  // the pin may rise a delta before or after clk in the same time step, so the edge is looked for half a cycle later
  always @(negedge clk) begin
    if (access && pin_rise != clock_rise) begin
      misses++;
      if (misses <= SHOWN_MISSES)
        $display("macro_clock: MISS %s %s at %0.3f ns: %s high at the clk edge and no %s edge",
                 macro, PIN, clock_rise, ENABLE, PIN);
    end
    access = 1'b0;
  end

  final
    $display("macro_clock: %s %s accesses %0d edges %0d misses %0d", macro, PIN, accesses, edges, misses);

endmodule

// every instance of the two macro models, wherever the wrappers put them
bind fakeregfile_128x64 macro_clock_monitor #(.PIN("rclk"), .ENABLE("ren_in")) rclk_check (
  .clk(kano_grd_tb.dut.clk),
  .enable(ren_in),
  .macro_clock(rclk)
);

bind fakeregfile_128x64 macro_clock_monitor #(.PIN("wclk"), .ENABLE("wen_in")) wclk_check (
  .clk(kano_grd_tb.dut.clk),
  .enable(wen_in),
  .macro_clock(wclk)
);

bind fakeram_256x128 macro_clock_monitor #(.PIN("clk"), .ENABLE("ce_in")) clk_check (
  .clk(kano_grd_tb.dut.clk),
  .enable(ce_in),
  .macro_clock(clk)
);
