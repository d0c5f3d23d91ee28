Run 18: release 1.3, spare cells in the base layers
====================================================

Release 1.3 is built from release 1.2 (44aa8a3) and changes no RTL, no limit
and no locked file. It puts spare-cell islands into the base layers
(specification, Spares), so that a functional change after tape-out can be
made in metal alone:

* ``flow/spares.tcl``, sourced by the placement stage's ``flow/resize.tcl``
  on the global placement before it is legalised, places the islands; it is
  part of the placement stage's hash;
* every project script that walks cells leaves the spares out by name and
  prints how many (R20, R21);
* ``scripts/check_spares.py`` checks the islands, ``tests/spares`` (``make
  spares``, in CI) sees it fail on bad copies, and ``make handoff`` writes the
  spare list (``scripts/spare_list.py``).

How the run was made
--------------------

The flow change was first built in full from a clean clone of f9f3721
(``make signoff NUM_CORES=8 RECORD=--record``, 05:08 to 06:47 UTC, with CI
and other work running beside it on the same machine). Its ``signoff run``
passed every check but ``rebuilt``, which held the new models against
release 1.2's views, as it must; that build wrote the views, the spare list,
the layout pictures and ``runs/signoff.csv`` that commit 57b39cc holds (with
53c0a7c, a fix to the measurement tests' bad copies, between them). Run 18
then rebuilt the release from nothing: a clean clone of 57b39cc with
``build/`` a link to a new, empty folder, ``make signoff NUM_CORES=8``
(06:49 to 08:18 UTC, 89 minutes, ending ``make rc=0``), and ``signoff run signoff/kano_grd.toml --release -j 8`` on
the same build (08:50 to 08:59 UTC). Every figure of run 18 equals the first build's: the sign-off figures line,
the views byte for byte (the ``signoff run`` inside ``make signoff`` passed
``rebuilt`` 7 of 7 and ``record`` 18 of 18 against the views and
``runs/signoff.csv`` of 57b39cc), the stage logs quoted below, the island
check and the power to the microwatt. The working tree was clean after
``make signoff``: the layout and congestion pictures equal the committed
ones.

Before that, the placement stage was tried on run 17's floorplan (equal in
content to this release's) and the clock-tree stage on that placement, to
judge the islands and the tree before routing (below).

The islands
-----------

An island is 16 LVT cells, 1.458 um2 in two rows of 2.7 um: 2 ``INVx2``,
2 ``NAND2xp5``, 2 ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``, ``OA21x2``,
``AO21x1``, ``AOI22xp5``, ``XOR2xp5``, ``BUFx4``, ``SDFHx1``, ``TIELOx1``
and ``TIEHIx1``. The inputs of the NAND2s, the AOI22, the OA21 and the AO21
are tied high, the rest low (the flop's ``CLK``, ``D``, ``SI`` and ``SE``
among them), and every output is open. The gates and ties are set
``dont_touch`` once ``global_connect`` has joined their supplies (it skips a
``dont_touch`` cell); the flop is left free.

The grid is a square grid turned 45 degrees with 24 um between nearest
islands. Distance is counted Manhattan, and on that lattice one island covers
the most (its interior lies within 17 um of an island), so it needs fewer
islands than a square grid of 20 um, whose interior lies within 20 um and
would leave no room at the edges. Of nine offsets the script takes the one
that needs the fewest islands (offset 1 0 here): 36 grid points, of which 20
moved out of a macro, a halo, a pin channel or a bin over 70% density, and 6
dropped (in the notch, or within 8 um of an island already placed). 24
islands were added where a row site was still over 18.5 um from one, most of
them in the channels between the banks, along the kernel table and at the
core's edges, and 3 for the control units; 8 were then found not needed and
taken out. The result is 55 islands, 880 cells and 80.2 um2, every row site
within 18.44 um of an island before legalisation and 18.85 um after it (the
check on the placed database). The plan's estimate was about 40 islands and
58 um2: the plan counted a plain 20 um grid over the open area, and the
banks' channels, the strip west of the kernel table and the core's edges
need islands of their own to keep every site within 20 um.

The placement stage's log, run 18::

    [INFO FLW-1005] Spare islands: 16 of 586 bins of 5.4 um over 70% placement density are avoided.
    [INFO FLW-1001] Spare islands: 55 islands, 880 cells, 80.2 um2; grid offset 1 0, 20 grid points moved, 6 dropped, 24 added for coverage (0 of them in a bin over the density bar), 3 for control units, 8 found not needed.
    [INFO FLW-1002] Spare islands: every row site within 18.44 um of an island before legalisation (bar 18.5 um, goal 20 um).
    [INFO FLW-0960] Scan stitch: 55 spare flops left out.
    [INFO FLW-0953] check_setup: 55 spare flop pins left out.

The island check
----------------

``scripts/check_spares.py`` reads a database and checks, for every island,
the 16 cells and their masters (LVT), that every input is on its own island's
tie nets and no tie net reaches outside it, that every output is open, that
the gates and ties are ``dont_touch`` and the flop is not, that every spare is
placed inside the core, that every row site lies within 20 um of an island's
centre (worst over all 984,148 sites, computed exactly row by row), and that
each control unit's centroid lies within 10 um of one. On the placed
database of this build it passes:

::

    check_spares: 55 islands (00 to 54), 880 spare cells, 0 used
    check_spares: placement: 880 placed or fixed, 880 inside the core
    check_spares: ties: 1815 spare inputs on their island's tie nets, 0 open, 0 on other nets, 0 tie net pins outside their island
    check_spares: open outputs: 770 of 770 unused spare outputs have no net
    check_spares: dont_touch: set on 825 of 825 unused gates and tie cells, clear on 55 of 55 flops
    check_spares: coverage: worst of 984148 row sites 18.846 um from island 50, at (130.059, 85.725) um (ROW_313_5 site 124), limit 20 um
    check_spares: unit apb: centroid of 1329 cells at (41.858, 45.803) um, island 26 at 0.207 um, limit 10 um
    check_spares: unit cdc: centroid of 730 cells at (40.764, 47.472) um, island 26 at 2.557 um, limit 10 um
    check_spares: unit counters: centroid of 1437 cells at (13.796, 20.195) um, island 09 at 2.051 um, limit 10 um
    check_spares: unit ingress: centroid of 699 cells at (4.823, 57.239) um, island 33 at 3.364 um, limit 10 um
    check_spares: unit flush: centroid of 1697 cells at (137.137, 39.328) um, island 25 at 0.511 um, limit 10 um
    check_spares: PASS

On the final database (``make signoff-checks``, ``build/handoff/reports/spares.txt``)
it passes with the worst row site 18.978 um from island 40, the control
units at 0.196 (``apb``), 2.554 (``cdc``), 1.975 (``counters``), 3.270
(``ingress``) and 0.394 um (``flush``), and every spare still LVT and of its
master, so the ECO swapped none (R20).

``tests/spares/run.sh`` writes bad copies of the placed database and needs
the check to fail on each, naming the fault:

.. list-table:: The island check on bad copies (run 18's placed database)
   :header-rows: 1

   * - Copy
     - The check's verdict
   * - island 27's 16 cells removed
     - ``FAIL island 27 missing from 00 to 54; coverage 23.247 um at (179.199, 33.345) um in ROW_119_4, over 20 um``
   * - every spare removed
     - ``FAIL no spare cells``
   * - ``spare_00_nand2_0/B`` left open
     - ``FAIL spare inputs open: 1 (spare_00_nand2_0/B)``
   * - ``spare_00_xor2`` swapped to RVT
     - ``FAIL spares of the wrong master: 1``
   * - ``dont_touch`` cleared on ``spare_00_aoi21``
     - ``FAIL dont_touch not set: 1 (spare_00_aoi21)``
   * - an input moved to another island's tie
     - ``FAIL spare inputs off their island's tie nets: 1``
   * - an inverter wired to another, not listed as used
     - ``FAIL ... unused spare outputs with a net: 1``; with both listed as
       used it passes, and the spare list counts 2 used
   * - no database
     - ``FAIL cannot read database``

Judged at placement and at the clock tree
-----------------------------------------

.. list-table:: The placement and the tree, run 18's build against run 17's
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 17
   * - Cells placed (standard cells, fill and taps aside)
     - 43,074, of which 880 spares (2.0%)
     - 42,194
   * - Cell area placed
     - 6,460.0 um2, of which 80.2 spares (1.2%)
     - 6,379.8 um2
   * - Cells and macros over the core less the notch, placed
     - 53.2%
     - 52.8%
   * - Setup at SS after placement (estimated)
     - +69.8 ps
     - +68.0 ps
   * - Scan re-stitch: hops over 15 ps late, before and after
     - 386 and 52
     - 402 and 49
   * - Scan inputs under the 10 ps hold margin, before and after
     - 2,301 and 279
     - 2,376 and 269
   * - Register skew after the tree, SS
     - 98.7 ps
     - 104.4 ps
   * - Setup after the stage's repair
     - +27.1 ps
     - +1.8 ps
   * - Hold buffers after the tree
     - 1,269 (370 on scan inputs alone, 496 on flop data)
     - 1,001 (349 on scan inputs alone)
   * - Cells and cell area after the tree
     - 46,053 and 6,835.1 um2
     - 44,901 and 6,734.1 um2

Placed cells and cell area rose by the spares exactly (880 cells,
80.2 um2). The placed setup moved by 1.8 ps, within the noise of a new
detailed placement. The tree differs: detailed placement put the cells around
the islands a little otherwise, the tree builder clustered the clock gates'
sinks otherwise, and its skew fell from 104.4 to 98.7 ps. The stage's
repair then added 268 more hold buffers than run 17's, most of them on flop
data and logic gate inputs, not on scan inputs (370 against 349); the cause
was not traced beyond this split. With 1,269 after the tree the 2,000 bar
stood, so the build went on to routing; global routing added 171 (run 17:
184).

Before and after
----------------

``scripts/hold_account.py`` and ``scripts/check_spares.py`` on each final
database, sign-off's figures, the clock reports on extracted parasitics and
the power runs. Run 17 is release 1.2's clean rebuild.

.. list-table:: Release 1.3 (run 18) against release 1.2 (run 17)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 17
   * - Spare islands, cells, area
     - 55, 880, 80.2 um2
     - none
   * - Spares by cell
     - 110 each of ``INVx2``, ``NAND2xp5``, ``NOR2xp33``; 55 each of
       ``AOI21xp5``, ``OAI21xp5``, ``OA21x2``, ``AO21x1``, ``AOI22xp5``,
       ``XOR2xp5``, ``BUFx4``, ``SDFHx1``, ``TIELOx1``, ``TIEHIx1``
     - none
   * - Worst row site to an island, final database
     - 18.98 um (limit 20)
     - -
   * - Control units to an island (``apb``, ``cdc``, ``counters``, ``ingress``, ``flush``)
     - 0.2, 2.6, 2.0, 3.3, 0.4 um (limit 10)
     - -
   * - Logic cells placed and routed (spares aside)
     - 45,352
     - 45,096
   * - Cells placed and routed, spares included
     - 46,232
     - 45,096
   * - Cell area (sign-off)
     - 6,849.3 um2
     - 6,749.5 um2
   * - Cells and macros over the core less the notch
     - 55.2% (53.8% at floorplan)
     - 54.7% (53.8% at floorplan)
   * - Hold buffers, all
     - 1,440 (3.2% of logic cells)
     - 1,185 (2.6%)
   * - on scan inputs alone
     - 432
     - 443
   * - on flop data (at the chain's end)
     - 499
     - 314
   * - on logic gate inputs
     - 481
     - 392
   * - mixed
     - 28
     - 36
   * - Routed wire
     - 279,779 um
     - 280,673 um
   * - Worst setup, ``func`` SS / TT / FF
     - +32.3 / +169.2 / +243.2 ps
     - +26.1 / +165.5 / +237.7 ps
   * - Worst hold, ``func`` SS / TT / FF
     - +11.4 / +10.0 / +4.1 ps
     - +22.7 / +14.1 / +5.3 ps
   * - Output setup, ``func`` SS / TT / FF
     - +214.7 / +313.1 / +366.5 ps
     - +213.2 / +307.9 / +359.1 ps
   * - Output hold, ``func`` SS / TT / FF
     - +59.9 / +36.2 / +23.1 ps
     - +76.7 / +47.1 / +30.6 ps
   * - Worst setup, ``shift`` SS / TT / FF
     - +651.4 / +729.3 / +775.0 ps
     - +653.2 / +731.5 / +776.5 ps
   * - Worst hold, ``shift`` SS / TT / FF
     - +11.4 / +10.0 / +4.1 ps
     - +22.7 / +14.1 / +5.3 ps
   * - Register skew, ``clk``, after the tree / final, SS
     - 98.7 / 107.0 ps
     - 104.4 / 109.2 ps
   * - Register skew, ``clk``, final, FF
     - 64.8 ps
     - 64.9 ps
   * - Macro clock lead, final, SS / FF
     - 56.8 to 91.4 / 38.9 to 54.1 ps
     - 55.5 to 82.4 / 29.6 to 48.6 ps
   * - Port register farthest from the mean, ``clk``, SS / TT / FF
     - 35.4 / 25.1 / 19.1 ps (limit 45.45)
     - 28.2 / 19.0 / 14.1 ps
   * - Clock-pin slew at TT, registers / macro pins
     - 36.3 / 44.3 ps
     - 37.8 / 44.7 ps
   * - Signal slew and capacitance, worst
     - 0.278 ns, 7.98 fF
     - 0.282 ns, 6.96 fF
   * - Static drop, VDD / VSS
     - 1.10% / 1.39%
     - 1.29% / 1.86%
   * - SLVT share, gated share (spares left out)
     - 0.6% (286), 98.9%
     - 0.7% (319), 98.9%
   * - LVT cells moved to RVT by the ECO (swapped back)
     - 32,009 (665)
     - 32,140 (783)
   * - Power at TT, full / quarter / idle
     - 107.297 / 50.805 / 31.707 mW
     - 107.225 / 50.762 / 31.675 mW
   * - Cells' power, full / quarter / idle
     - 27.870 / 7.955 / 1.047 mW
     - 27.781 / 7.909 / 1.015 mW
   * - The spares' power, every load
     - 0.747 uW, all leakage
     - -

Power rose by 0.072, 0.043 and 0.032 mW at full, quarter and idle load,
within the 0.2 mW allowed. The spares account for 0.75 uW of it
(sign-off's instance power, ``build/handoff/reports/power_instances_*.tsv``:
880 instances, no internal or switching power, 747.4 nW of leakage at every
load). The rest comes with the new placement and tree: 255 more hold buffers,
a tree with other clusters, and 131 fewer cells moved to RVT.

Setup is within 5 ps of run 17 or better in every mode and corner, and
hold at TT and FF within 4.1 and 1.2 ps. Hold at SS is 11.3 ps lower, and
output hold 16.8, 10.9 and 7.5 ps lower at SS, TT and FF: past the 5 ps that
the release allows (see What failed or went unchecked).

Sign-off
--------

The ``signoff run`` inside ``make signoff``::

    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_channel_cycles=8 bench_load_start_ns=4539.1 bench_load_end_ns=10357 synth_cells=47084
    die_area_um2=22610 core_area_um2=21927 cell_area_um2=6849.3 wire_length_um=2.7978e+05
    power_mw=107.3 period_ns=0.909 setup_slack_ns=0.032303 hold_slack_ns=0.00406 timed_endpoints=28691
    exceptions=12 excepted_endpoints=976 max_delays_ns=0.909

The release run on the same build (08:50 to 08:59 UTC)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 14 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        33 of 33 items passed, 107 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  crossings    6 of 6 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  macros       11 of 11 items passed, 186 s
    PASS  power        4 of 4 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  constrained  19 of 19 items passed, 362 s
    PASS  sdc          23 of 23 items passed, 362 s
    PASS  routing      6 of 6 items passed, 414 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  rtl          6 of 6 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 476 s
    PASS  drc          3 of 3 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 571 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_channel_cycles=8 bench_load_start_ns=4539.1 bench_load_end_ns=10357 synth_cells=47084 die_area_um2=22610 core_area_um2=21927 cell_area_um2=6849.3 wire_length_um=2.7978e+05 power_mw=107.3 period_ns=0.909 setup_slack_ns=0.032303 hold_slack_ns=0.00406 timed_endpoints=28691 exceptions=12 excepted_endpoints=976 max_delays_ns=0.909
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Worst slack per mode and corner, run 18, in ps
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func`` SS
     - +32.3
     - +11.4
     - +214.7
     - +59.9
   * - ``func`` TT
     - +169.2
     - +10.0
     - +313.1
     - +36.2
   * - ``func`` FF
     - +243.2
     - +4.1
     - +366.5
     - +23.1
   * - ``shift`` SS
     - +651.4
     - +11.4
     - +7132.9
     - +59.9
   * - ``shift`` TT
     - +729.3
     - +10.0
     - +7211.4
     - +36.2
   * - ``shift`` FF
     - +775.0
     - +4.1
     - +7250.2
     - +23.1

The worst paths: setup at SS from ``m_axis_tready`` to a flush store
entry's clock-gate enable; hold at SS a scan hop from
``flush/m_axis_tdata[124]`` to ``banks[6].accum/stage_word[5][2]``, at TT
and FF from ``scan_in[8]`` to the first flop of chain 8; output hold at
``scan_out[5]`` from the last flop of chain 5.

No sign-off check reports the spare flops, whose clocks are tied low:
``constrained`` finds no register clock pin without a clock and no register
clocked in no mode, ``equiv`` and ``rtl`` compare the same 7,106 and 7,157
registers as in run 17, ``structure`` lists no undriven net or unread
input, and ``size`` counts the synthesized netlist, which has no spares. So
nothing was changed for sign-off.

Power at TT (sign-off's three ``power`` runs and ``scripts/power_ratios.py``):
107.297 mW at full load (macros' estimate 79.427, cells 27.870),
50.805 mW at quarter load (42.850, 7.955) and 31.707 mW at idle (30.660,
1.047); the cells draw 3.8% of their full-load power at idle and 28.5% at
quarter load. The project's own measurements in ``make signoff-checks`` all
pass: the island check on the final database, the scan shift simulation
through all nine chains of the final netlist (7,089 flops, the 55 spare
flops on none), the clock reports with no miss at any corner, gated flops
98.9%, SLVT 0.6%, floorplan and notch clean, the read-back with every port's
model slack within 0.01 ps of flat, and ``make readback-fault`` failing on
release 1.0's models at every corner, as it must. The spare list in the views
holds 880 spares in 55 islands, none used.

What failed or went unchecked
-----------------------------

Failed on the way: the first placement stage stopped with ``FLW-0932`` (1,650
supply pins not connected), because ``global_connect`` skips a
``dont_touch`` cell (``ODB-0383``) and the islands were made ``dont_touch``
before the stage joined the supplies; ``flow/spares.tcl`` now joins them
first. The first island layouts dropped grid points that fell inside a macro
and added islands at the worst site itself, which gave 59 to 63 islands;
moving those points to the nearest free point and taking out the islands
that are not needed gave 55.

Missed: the release's target of every setup and hold figure within 5 ps of
run 17 or better. Hold at SS is +11.4 ps against +22.7 (in ``func`` and
``shift``), and output hold is +59.9 / +36.2 / +23.1 ps against +76.7 /
+47.1 / +30.6 at SS / TT / FF. Sign-off's hold passes everywhere. The flow's
hold repair works to a 10 ps margin at SS and FF alike, and at SS only one
path lies under +17.7 ps (the scan hop named above; the next is +18.0 ps),
so release 1.2's +22.7 ps at SS was margin that no step kept and this
placement's tree did not give. The output hold is the last flop of a chain to
its ``scan_out`` port, and follows that flop's clock arrival against the
ports' reference register, which moved with the tree. This is one attempt;
a floor in the ECO's hold repair at the previous release's figures, or
holding the tree, was not tried.

Not checked:

* Why the tree after placement with spares needed 268 more hold buffers than
  run 17's, beyond the split by sink class above.
* Where the 52 hops that still capture over 15 ps late lie.
* The island check places each island at the mean of its 16 cells; how far
  legalisation spread an island's cells is not measured (the coverage bar of
  18.5 um before legalisation left 1.5 um for it; the worst site moved from
  18.44 um before legalisation to 18.85 um after placement and 18.98 um on
  the final database).
* The spares are not simulated; they are tied off and on no path, and the
  sign-off netlist comparisons do not count them.
