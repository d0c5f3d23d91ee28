module kano_prefix_adder #(
  parameter int WIDTH = 28,
  parameter int SUM_LOW = 0
) (
  input  logic [WIDTH-1:0]       a,
  input  logic [WIDTH-1:0]       b,
  input  logic                   carry_in,
  output logic [WIDTH-1:SUM_LOW] sum
);

  // prefix span, the bits that carry into a higher sum bit
  localparam int SPAN = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  // the group terms are kept so that logic optimization cannot fold the tree back into a ripple chain
  logic [WIDTH-1:0]                       propagate;
  (* keep *) logic [LEVELS:0][SPAN-1:0]   group_generate;
  (* keep *) logic [LEVELS-1:0][SPAN-1:0] group_propagate;

  // bit terms, carry in folded into bit 0
  assign propagate = a ^ b;
  assign group_generate[0] = {a[SPAN-1:1] & b[SPAN-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate[SPAN-1:0];

  // sklansky parallel-prefix tree, after "Exercises in DAT110 Methods for Electronic System Design and
  // Verification", section 3.1
  // at each level the upper half of every block takes the group terms of the lower half's top bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_combine
        localparam int LOWER = ((i >> level) << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
        end
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        if (level + 1 < LEVELS) begin : g_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // sum bits below SUM_LOW are not built
  if (SUM_LOW == 0) begin : g_full
    assign sum = propagate ^ {group_generate[LEVELS], carry_in};
  end else begin : g_upper
    assign sum = propagate[WIDTH-1:SUM_LOW] ^ group_generate[LEVELS][WIDTH-2:SUM_LOW-1];
  end

endmodule
