package latency_pkg;

  int cycle = 0;
  bit armed = 1'b0;
  logic [6:0] expected_address = '0;
  bit seen_any = 1'b0;
  int any_cycle = 0;
  bit seen = 1'b0;
  int write_cycle = 0;
  int banks_written = 0;

  function automatic void note_write(input logic [6:0] address);
    if (armed && !seen_any) begin
      seen_any = 1'b1;
      any_cycle = cycle;
    end
    if (armed && address == expected_address) begin
      if (!seen) begin
        seen = 1'b1;
        write_cycle = cycle;
        banks_written = 1;
      end else if (cycle == write_cycle) begin
        banks_written++;
      end
    end
  endfunction

endpackage
