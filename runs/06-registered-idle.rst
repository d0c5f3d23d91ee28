Run 6: idle from a register
===========================

Commit d05d2c6 changed the CDC so that a kernel table access stalls the ingress
from the cycle after the request's synchronized edge and judges idle a cycle
later from a register. A record issued just before the stall still reads as busy,
and the idle cone now ends on a flop's D pin instead of a clock gate's enable.
The bench's twelve runs and the project's own tests pass on it.

::

    ok    utilization over the notched core at floorplan 53.8% (54% planned)
    worst slack max 83.3
    tns max 0.0
    [INFO FLW-0952] Cells by threshold: LVT 44689, RVT 1375, SLVT 0 (0.0% of 46064).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Run 4 (ps)
     - Run 6 (ps)
   * - Idle cone (``cdc/response_gate/gate/ENA``, then ``cdc/idle_register``)
     - +33.2, 22 stages
     - +83.3, 18 stages
   * - ``ingress/s_axis_tready``
     - +92.2
     - +102.2
   * - Accumulate-and-forward loop (``banks[7].accum/write_data[63]``)
     - +104.1
     - +119.5
   * - Worst clk and pclk crossing (909 ps bound)
     - +656
     - +650

Synthesis gave 47,295 cells, 7,089 flops and 105 clock gates, 6,243.7 um2 of
LVT cells. After placement there are 42,263 cells (6,383 um2), 3,801 taps and
endcaps and the nine macros. ``scripts/check_floorplan.py`` gave 0 misses, and
``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.

Not run here: scan stitching, the clock tree, hold, routing, IR drop and
``LANES`` = 4 through the flow.
