Run 16: release 1.1 from one clean rebuild
==========================================

Commit d7bf527 (release 1.1's flow, views, record and documents). A clean
clone of main with ``build/`` a link to a new, empty folder, on a machine
whose caches had been laid anew:

1. ``make signoff NUM_CORES=8``: synthesis to GDS, ``make handoff``,
   ``signoff run``, the read-back fault, the scan shift simulation, the clock
   reports, the gated and SLVT shares, the floorplan check, the three power
   runs and the pictures, from 22:00 to 23:36 UTC (95 minutes), ending
   ``make rc=0``.
2. ``signoff run signoff/kano_grd.toml --release -j 8`` on the same build and
   checkout (``build/signoff/release``).

Nothing was reused from an earlier build. The working tree was clean after
step 1: the views that ``make handoff`` wrote (abstract and six timing
models) are byte for byte those committed in ``views/``, and the layout and
congestion pictures equal the committed ones.

Verdicts
--------

Step 1, ``signoff run`` inside ``make signoff-checks``::

    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_channel_cycles=8 bench_load_start_ns=4539.1 bench_load_end_ns=10357 synth_cells=47084
        die_area_um2=22610 core_area_um2=21927 cell_area_um2=6979.8 wire_length_um=2.6521e+05 power_mw=108.08
        period_ns=0.909 setup_slack_ns=0.025128 hold_slack_ns=0.004542 timed_endpoints=28691 exceptions=12
        excepted_endpoints=976 max_delays_ns=0.909

Step 2, the release run (23:37 to 23:47 UTC), with the same figures line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 16 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        33 of 33 items passed, 119 s
    PASS  corners      11 of 11 items passed, 121 s
    PASS  crossings    6 of 6 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  rtl          6 of 6 items passed, 283 s
    PASS  macros       11 of 11 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 323 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  sdc          23 of 23 items passed, 324 s
    PASS  routing      6 of 6 items passed, 347 s
    PASS  power        4 of 4 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  drc          3 of 3 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 568 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults

Worst slack
-----------

Sign-off's ``slack`` check (``build/signoff/full/report.json``), in ps:

.. list-table:: Worst slack per mode and corner, run 16
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func`` SS
     - +25.1
     - +20.9
     - +209.0
     - +68.4
   * - ``func`` TT
     - +159.2
     - +12.9
     - +307.6
     - +43.0
   * - ``func`` FF
     - +231.6
     - +4.5
     - +359.9
     - +28.4
   * - ``shift`` SS
     - +657.9
     - +20.9
     - +7155.6
     - +68.4
   * - ``shift`` TT
     - +735.5
     - +12.9
     - +7226.0
     - +43.0
   * - ``shift`` FF
     - +778.9
     - +4.5
     - +7255.9
     - +28.4

The worst setup path at SS, TT and FF is ``m_axis_tready`` to the enable of
``flush/g_store[1].u_entry_gate``; the worst hold path at FF is a scan hop,
``lanes[2].lane_unit/stage_carry_re[20]`` to the SI of
``lanes[1].lane_unit/stage_sum_im[20]``.

Power
-----

Sign-off's three ``power`` runs at TT and ``scripts/power_ratios.py``
(``build/handoff/reports/power.txt``), in mW:

.. list-table:: Power at TT, run 16
   :header-rows: 1

   * - Load
     - Total
     - Macros (estimate)
     - Cells
     - Cells against full load
   * - Full
     - 108.081
     - 79.435
     - 28.646
     - 100%
   * - Quarter
     - 50.989
     - 42.852
     - 8.137
     - 28.4% (at most 40%)
   * - Idle
     - 31.705
     - 30.660
     - 1.045
     - 3.6% (at most 15%)

Against run 15
--------------

Every figure compared equals run 15's:

* the sign-off figures line above, item for item, and ``record`` passes
  18 of 18 against ``runs/signoff.csv`` of run 15;
* worst slack in every mode and corner, port-register spread (27.0 / 17.8 /
  12.9 ps for ``clk`` at SS / TT / FF), register clock-pin slew at TT
  (36.4 ps), signal slew and capacitance (0.298 ns, 11.2 fF), static drop
  (1.34% VDD, 1.89% VSS);
* the clock tree stage: 4,048 hold buffers, ``clk`` skew 104.4 ps at SS
  (259.9 / 317.3 / 364.3 ps), setup +1.8 ps and hold +5.4 ps after its
  repair; the global route stage added 294 hold buffers, 4,342 in all;
* routed wire 265,206 um with 0 router violations; DRC, routing and LVS
  checks pass;
* 48,252 logic cells, SLVT 0.7% (320), gated flops 98.9% (7,012 of 7,089);
  scan shift passes all nine chains; ``make readback-fault`` fails on release
  1.0's models at SS, TT and FF as it must;
* the clock report on the final database: ``clk`` insertion 230.4 / 289.3 /
  334.2 ps at SS (skew 103.8 ps) and 132.5 / 167.5 / 194.2 ps at FF (skew
  61.7 ps); macro clock leads 60.6 to 82.0 ps at SS, 42.4 to 58.0 ps at TT and
  32.7 to 45.9 ps at FF; macro clock-pin slew 44.4 ps at TT;
* power at the three loads, to the microwatt.

Run 15's record gave the upper leads as 80.7 ps at SS and 57.0 ps at TT.
This build's clock report gives 82.0 ps (``banks[3]`` ``wclk``) and 58.0 ps,
and 80.7 and 57.0 ps are its second-highest pins. Run 15's report is not kept;
since this build equals run 15's in every compared figure and view, the
record most likely read the wrong line. The README carries this run's
figures.

Since no stage's inputs differ from run 15's (the stage hashes are over
content, and run 15's passes 2 and 3 ran the same inputs), no figure was
expected to differ, and none did.

Hold buffers by class
---------------------

``scripts/hold_account.py`` on this build's ``6_final.odb``, the baseline
for the scan re-order of release 1.2 (run 12's account was of a different
build and 4,573 buffers):

.. list-table:: Hold buffers of release 1.1 (run 16, final database)
   :header-rows: 1

   * - Class
     - At the end of the buffer chain
     - At the endpoints reached
   * - Scan inputs
     - 3,417
     - 3,417
   * - Flop data
     - 318
     - 536
   * - Logic gate inputs
     - 242
     - -
   * - Mixed
     - 365
     - 389
   * - All
     - 4,342 (9.0% of 48,252 logic cells), all ``BUFx2_ASAP7_75t_R``
     -

Of the mixed buffers, 365 feed logic gates and scan inputs at the end of
their chain; at the endpoints, 258 reach flop data and scan inputs, 103 flop
data, macro data and scan inputs, and 24 flop data and macro data. No hold
buffer serves macro inputs, clock-gate enables or ports alone.

Interface arcs
--------------

The read-back of ``make handoff`` in this build gives every port's model
slack within 0.01 ps of its flat slack at SS, TT and FF, setup and hold
(348 ports timed for setup and 364 for hold at each corner). The integration
notes' Timing models and Interface arcs sections gave this run's tables at
commit a5948bd (``doc/interface_arcs.inc``, written by
``scripts/arc_tables.py`` from ``build/handoff/readback``); from release 1.2
they give run 17's.

What was not run
----------------

No run was made at another thread count or on another machine, so the
rebuild shows that the flow repeats on one machine at 8 threads, not more.
