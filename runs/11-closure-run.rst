Run 11: the routed block after the fixes of run 10
==================================================

The whole flow from synthesis at commit 0782b00 (its RTL, constraints and flow
are those of commit 939e872 plus the ECO of commits 00b271f and 0782b00), with
``NUM_CORES`` = 8, then ``make signoff-checks RECORD=--record``: the whole
sign-off run, recorded into ``runs/signoff.csv``, and the project's own
measurements.

Flow
----

Synthesis of the re-indexed accumulator gave 47,031 cells (47,295 in run 10).
The clock tree hung every macro on a tap of ``clk`` (``flow/cts_after.tcl``,
message FLW-0972), with leads at the slow corner of 24.0 to 86.0 ps on
placement parasitics, 10.4 to 48.5 ps at the fast corner. Hold repair after
the tree inserted 4,288 buffers (8.9% of 48,138 logic cells).

Global routing, with repair now over-fixing setup by 10 ps and slew by 20%::

    M2   286005  118485  41.43%  0 / 0 / 0
    M3   507014  150430  29.67%  0 / 0 / 0
    M4   431207  111121  25.77%  0 / 0 / 0
    M5   432135   33237   7.69%  0 / 0 / 0
    M6   361921   49998  13.81%  0 / 0 / 0
    M7   379116    1809   0.48%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 343751 um
    [INFO RSZ-0032] Inserted 285 hold buffers.

Timing on global-route parasitics at both corners: setup +13.0 ps, hold
+9.8 ps. Detailed routing took 35 minutes (17.8 GB at its peak)::

    Number of violations = 11497.   (first pass)
    Number of violations = 1190.
    Number of violations = 740.
    Number of violations = 14.
    Number of violations = 0.
    Total wire length = 264688 um.   (451,350 vias)

The ECO before the final report (``flow/eco.tcl``, report
``6_eco.rpt``) found setup +28.2 ps and hold +1.7 ps on the flow's own
extraction, under its 3 ps margin, and made four swaps from L to R (three
flops and one scan-input buffer), which left hold at +3.3 ps and setup
unchanged.

``runs/congestion.png`` is drawn from this run's guides by
``scripts/congestion_picture.py``, and ``runs/routed.png`` from its final
database by ``scripts/layout_picture.py``.

Sign-off
--------

Verdict FAIL, from ``build/signoff/full/report.json``; recorded into
``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       crossings, equiv, rtl, placement, macros, grid, corners, parasitics,
       slack, clocks, electrical, sdc, constrained, exceptions, power, goals
     - pass
   * - routing
     - fail: 20,172 rule markers, most of them minimum area on M2 (15,755)
       and corner spacing on M3 (2,397); opens and shorts 0
   * - drc
     - fail: 15,962 markers (V1 enclosure by M2 15,040, M3 and M2 corner
       spacing 915, V1 spacing 7), and 6 wire shapes of the database missing
       from the GDS
   * - lvs
     - fail: the same 6 wire shapes missing from the GDS; opens, shorts,
       wells and port labels pass
   * - ir
     - fail: static drop 17.4% on VDD and 12.6% on VSS at
       ``banks[3].bank_unit/u_regfile``, against 3%
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A

Worst slack (ns) on the final netlist:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +0.0203
     - +0.1662
     - +0.2473
     - +0.0206
     - +0.0101
     - +0.0038
   * - ``shift``
     - +0.6626
     - +0.7384
     - +0.7809
     - +0.0206
     - +0.0101
     - +0.0038

Port skew 39.0 ps at SS (limit 45.45 ps), clock-pin slew 45.9 ps at TT
(limit 60 ps), worst signal slew 0.275 ns at SS (limit 0.32 ns).

The routing, DRC and LVS failures come from the ECO, not from the router: the
database that the final report wrote had been extracted in the same session
by the ECO, and extraction drops the router's patches. Run 11's routed
database held 76,543 patches and its final database none. The ECO now chooses
its swaps in an openroad session of its own and the final report applies
them to a database that was never extracted (commit 04a05b7); rerun on run
10's routed block, that kept 76,422 patches and made the same 20 swaps.

The drop is at the banks next to the notch. The banks' power grid has its
own M7 to M9 straps, which replace the core's over both bank groups, and
pdngen made supply pins of the core's M9 straps alone. The core straps at
x = 113.5 and 135.1 um stop at the banks, so the banks were fed along M8
from the neighbouring straps. The banks' M9 straps are now supply pins too
(``flow/supply_pins.tcl``, commit 3e9960c).

Power at TT on this routed netlist with extracted parasitics, each window
from the run's own marks, SRAM power from the macros' Liberty views (an
estimate):

.. list-table::
   :header-rows: 1

   * - Run
     - Total (mW)
     - Macros, estimate (mW)
     - Standard cells (mW)
     - Share of full load
   * - full load (``test=workload``)
     - 110.17
     - 81.68
     - 28.49
     - 100%
   * - quarter load (``test=quarter``)
     - 89.34
     - 81.14
     - 8.20
     - 28.8% (at most 40%)
   * - idle (``test=idle``)
     - 82.15
     - 80.97
     - 1.18
     - 4.1% (at most 15%)

Own measurements
----------------

::

    scan_shift 9 of 9 chains deliver the 96-bit pattern, 7089 of 7089 scan flops on chains: pass
    clock_report slow clk insertion min 237.8 mean 289.6 max 341.3 ps, skew 103.5 ps, 6828 flops
    clock_report typical clk insertion min 175.5 mean 211.3 max 245.8 ps, skew 70.2 ps, 6828 flops
    clock_report fast clk insertion min 138.3 mean 166.8 max 194.5 ps, skew 56.2 ps, 6828 flops
    clock_report slow hold buffers 4573 (9.4% of 48423 logic cells)
    gated_share 98.9% (7012 of 7089 flops behind a clock gate), target at least 85%: pass
    slvt_share 0.7% (349 of 48423 logic cells; L 42034, R 6040, SRAM 0), target at most 25%: pass
    power_ratios idle 4.1% (at most 15%), quarter 28.8% (at most 40%) of full-load cell power: pass

``scripts/check_floorplan.py`` on the final database stopped with a Python
error where it first read routed wires (it had only ever run on placed
blocks); it now reads them by their path points and was seen to miss on a
copy with a wire through the notch.
