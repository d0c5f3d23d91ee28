module kano_clock_gate (input clk, input enable, input test_enable, output clk_gated);
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(clk_gated));
endmodule
