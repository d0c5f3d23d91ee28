module kano_booth_recode (
  input  logic [11:0] value,
  output logic [5:0]  one,
  output logic [5:0]  two,
  output logic [5:0]  negative
);

  logic [12:0] window;

  assign window = {value, 1'b0};

  // radix-4 digits
  // the window 111 gives a negated zero, which the partial product's correction bit restores
  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    assign one[digit] = window[2*digit+1] ^ window[2*digit];
    assign two[digit] = (window[2*digit+2] ^ window[2*digit+1]) & ~(window[2*digit+1] ^ window[2*digit]);
    assign negative[digit] = window[2*digit+2];
  end

endmodule
