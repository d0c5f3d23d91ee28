Run 8: clock tree and the macro clock pins
==========================================

The tree is built with clock wire parasitics from M5 (``set_wire_rc -clock
-layer M5``), the 105 clock gates moved to the centre of their registers, and
the 17 macro clock pins taken off the net before the tree is built. Its root
buffer stands at (94.8, 48.1) um, near the middle of the block. After the tree
the SDC is read again with ``::clock_tree_built`` set and timing is repaired at
the slow and fast corners together with a 10 ps hold margin.

The first try hung the macro clock pins straight on leaf nets. Three banks
landed on one leaf, their clock came late, and hold at their inputs could not be
mended by buffers::

    1890 |  0 | 3639 | 0 | +2.5% | -264.150 |  -70450.297 | banks[6].bank_unit/u_regfile/wdata_in[58]

Each macro now has its own clock buffer beside its pins. The tap that feeds it
is chosen by measuring the delay from tap to pin, in several rounds, so that the
macro's clock comes about 60 ps before the mean of the flops that drive it
(review finding R11).

.. list-table::
   :header-rows: 1

   * -
     - Fixed guess (base)
     - Measured taps, BUFx4
     - Measured taps, BUFx8
   * - Hold buffers
     - 5,660
     - 4,086
     - 3,813
   * - Setup WNS, both corners
     - +2.9 ps
     - +8.4 ps
     - +8.0 ps
   * - Hold WNS (10 ps margin)
     - +7.8 ps
     - +9.6 ps
     - +9.3 ps
   * - Macro lead at the slow corner
     - -49.5 to -6.7 ps
     - -14.2 to 44.3 ps
     - 31.3 to 71.5 ps

With the last setting, from ``scripts/clock_report.tcl`` on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion min / mean / max (ps)
     - clk skew (ps)
     - pclk mean / skew (ps)
     - Macro lead (ps)
   * - slow
     - 272.7 / 321.1 / 368.6
     - 95.9
     - 220.3 / 28.5
     - 31.3 to 71.5
   * - typical
     - 204.0 / 239.7 / 273.9
     - 69.9
     - 168.2 / 23.0
     - 18.1 to 56.0
   * - fast
     - 164.8 / 193.4 / 222.7
     - 57.8
     - 137.9 / 20.1
     - 10.5 to 46.5

The hold buffers are 8.0% of the 47,778 logic cells, within the plan's 10%.
The lead at the fast corner is still below the review's 63 ps for six of the
nine macros, because the taps near a macro are all leaf nets. The skew of 96 ps
is the spread over all 105 gated branches and has not yet been judged against
the port-register window.
