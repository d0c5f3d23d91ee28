module kano_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_ENABLE = 1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  if (RESET_ENABLE) begin : with_reset
    always_ff @(posedge clk) begin
      if (reset) begin
        first_stage <= '0;
        q <= '0;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : without_reset
    always_ff @(posedge clk) begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
