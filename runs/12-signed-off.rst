Run 12: the whole flow and sign-off with the banks' M9 pins and the split ECO
=============================================================================

The whole flow at commit 3e9960c with ``NUM_CORES`` = 8 (synthesis taken from
run 11, whose inputs are unchanged; the flow's content stamps agreed), then
``make signoff-checks RECORD=--record``. Against run 11 it adds the banks' M9
straps as supply pins (``flow/supply_pins.tcl``) and applies the ECO's swaps
to a database that was never extracted (``flow/eco.tcl``, chosen in a session
of its own).

Flow
----

The extra pins change neither placement nor routing: the tree, global route
and detailed route came out as in run 11 (4,288 hold buffers after the tree,
343,751 um of global route with no overflow, detailed route 11,497 → 1,190 →
740 → 14 → 0 violations, 264,688 um and 451,350 vias). ``flow/supply_pins.tcl``
made 22 VDD and 23 VSS pin shapes on M9, 8 of each the banks' own straps.

The ECO found setup +28.2 ps and hold +1.7 ps on the flow's extraction and
applied 4 swaps from L to R::

    [INFO FLW-0980] ECO start: setup 28.2 ps, hold 1.7 ps (margin 3.0 ps)
    [INFO FLW-0981] ECO end: 4 swaps, setup 28.2 ps, hold 3.3 ps
    [INFO FLW-0983] ECO: 4 threshold swaps applied

The final database keeps all 76,543 of the router's patches.

Sign-off
--------

``SIGNOFF PASS kano_grd: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, recorded into ``runs/signoff.csv`` (record is N/A in
the recording run itself). The not-applicable checks: nothing is frozen in
the configuration, the kit has no antenna rules, no view is listed as rebuilt,
no macro is a hardened block, no fault is listed.

Worst slack (ns), extracted parasitics, one corner a session:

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

The worst setup path at SS runs from ``m_axis_tready`` to the enable of
``flush/g_store[2].u_entry_gate``; the worst hold path at FF from
``banks[4].accum/stage_word[2][1]`` to the scan input of
``flush/fetch_valid[1]``. Paths that touch the macros are estimates, since
their timing views are typical only.

Other figures: port skew 39.0 ps at SS (at most 45.45 ps, 0 of 406 port
registers over), clock-pin slew 45.9 ps at TT (at most 60 ps), worst signal
slew 0.275 ns at SS (at most 0.32 ns), static IR drop 1.22% on VDD and 1.24%
on VSS (at most 3%), DRC 0 judged markers (the deck ran on 49 of 242 windows
and leaves out 24,461 markers in 21 rules that stock blocks break too), LVS
7 of 7 items (ASAP7 has no LVS deck: metal and vias traced to the cells'
pins), router rules 0, 48,582 signal nets with no open, coverage 100% of
lines and branches, mutants 93.3% (28 of 30) and 95% in control (19 of 20).
Power on ``test=workload``: 110.2 mW, of which 81.7 mW is the macros' Liberty
estimate.

Power and own measurements
--------------------------

Power at TT on the routed netlist with extracted parasitics, each window from
the run's own marks, SRAM power from the macros' Liberty views (an
estimate)::

    power_ratios: full 110.167 mW, macros 81.681 mW, cells 28.487 mW
    power_ratios: quarter 89.337 mW, macros 81.142 mW, cells 8.195 mW
    power_ratios: idle 82.146 mW, macros 80.966 mW, cells 1.180 mW
    power_ratios idle 4.1% (at most 15%), quarter 28.8% (at most 40%) of full-load cell power: pass

::

    scan_shift 9 of 9 chains deliver the 96-bit pattern, 7089 of 7089 scan flops on chains: pass
    clock_report slow clk insertion min 237.8 mean 289.6 max 341.3 ps, skew 103.5 ps, 6828 flops
    clock_report slow pclk insertion min 167.9 mean 184.3 max 189.9 ps, skew 22.0 ps, 261 flops
    clock_report typical clk insertion min 175.5 mean 211.3 max 245.8 ps, skew 70.2 ps, 6828 flops
    clock_report typical pclk insertion min 123.6 mean 135.9 max 140.5 ps, skew 16.9 ps, 261 flops
    clock_report fast clk insertion min 138.3 mean 166.8 max 194.5 ps, skew 56.2 ps, 6828 flops
    clock_report fast pclk insertion min 98.0 mean 108.0 max 112.6 ps, skew 14.6 ps, 261 flops
    clock_report slow hold buffers 4573 (9.4% of 48423 logic cells)
    gated_share 98.9% (7012 of 7089 flops behind a clock gate), target at least 85%: pass
    slvt_share 0.7% (349 of 48423 logic cells; L 42034, R 6040, SRAM 0), target at most 25%: pass
    ok    utilization over the notched core at floorplan 53.7% (54% planned)
    ok    no cell in the notch (0: )
    ok    no pin in the notch (0)
    ok    no wire or strap in the notch (0 shapes)
    congestion_picture: 370 x 184 gcells of 0.57 um, 9174 at 70% or more of their tracks on some layer, worst 171%

The macros' clock leads on extracted parasitics are 22.1 to 83.9 ps at the
slow corner and 13.5 to 47.6 ps at the fast one (``ktable/table_ram`` 35.0
and 21.9 ps). ``runs/routed.png`` and ``runs/congestion.png`` are this run's.

Sign-off under the die-area goal
--------------------------------

The limits gained a goal on ``die_area_um2`` (at most 22,610 um2, the outline's
bounding box at RTL freeze) after run 12. The same block, with every stage's
content stamp still matching, was signed off again as a whole at commit 83ddadc
(``signoff run signoff/kano_grd.toml -j 8``, 21 minutes)::

    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=22610 ... setup_slack_ns=0.020308 hold_slack_ns=0.003777 ...
    SIGNOFF PASS kano_grd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die is 22,609.7 um2. Every other figure is as in the first sign-off above.

Hold buffers by endpoint
------------------------

Hold repair names its buffers ``holdN``, inside the module of the pin it
mends (4,250 at the top level and 323 in modules, 90 of them in ``cdc``).
Run 12's final database holds 4,573 of them, all ``BUFx2_ASAP7_75t_R``, which
is the 4,288 inserted after the tree and the 285 at global routing. The master
alone does not mark them, since the placement and port buffers (``placeN``,
``inputN``, ``outputN``) use it too.

Each hold buffer is followed forward through buffers, other hold buffers
included, to the pins its chain ends on, and each pin is classed by its cell
and pin name. The bank inputs are driven by the wrapper's gates (AND2 on write
data, AO21 on addresses, OR2 on enables) and 64 of the table's 96 write-data
bits by inverters, so a buffer that serves them mostly stands before a gate.
The walk therefore goes on through combinational cells to the first flop,
clock gate, macro or output port, which gives the second pair of columns. A
buffer whose pins fall in more than one class is counted once, as mixed. The
script stops with exit 2 on a pin that it cannot class and on a database
without hold buffers. It did so on a copy in which ``hold2906`` also drives a
flop's clock pin, and on run 12's ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Class
     - At the chain's end
     - Share
     - Through logic to the endpoint
     - Share
   * - Macro data inputs
     - 32
     - 0.7%
     - 122
     - 2.7%
   * - Macro address and control inputs
     - 0
     - 0%
     - 16
     - 0.3%
   * - Scan inputs (``SI``)
     - 3,446
     - 75.4%
     - 3,446
     - 75.4%
   * - Flop data inputs (``D``)
     - 321
     - 7.0%
     - 421
     - 9.2%
   * - Clock-gate enables
     - 0
     - 0%
     - 0
     - 0%
   * - Output ports
     - 0
     - 0%
     - 0
     - 0%
   * - Scan enables of flops and clock gates
     - 0
     - 0%
     - 0
     - 0%
   * - Logic gate inputs
     - 291
     - 6.4%
     - not a class
     -
   * - Mixed
     - 483
     - 10.6%
     - 568
     - 12.4%
   * - Total
     - 4,573
     - 100%
     - 4,573
     - 100%

All 483 mixed chains end on a scan input and a logic gate. Of the 568 mixed
buffers at the endpoints, 260 reach flop data and scan inputs, and 308 reach a
macro input together with flops::

    hold_account mixed at endpoints, flop data + scan inputs: 260
    hold_account mixed at endpoints, flop data + macro data + scan inputs: 218
    hold_account mixed at endpoints, flop data + macro data: 85
    hold_account macro inputs: 138   3.0% of hold buffers reach macro inputs alone, 446   9.8% reach one at all

The buffers sit mostly on the scan paths. 3,446 serve scan inputs alone,
where the design review (R11) expected about 1,850 on scan paths and about
3,700 at the macro inputs if the macros were clocked with their flops. At the
macros, 138 buffers (3.0%) reach macro inputs alone and 446 (9.8%) reach at
least one. The macro clock leads at the fast corner, from
``scripts/clock_report.tcl`` on the same database and parasitics, are 13.5 to
47.6 ps on the write clocks (13.6 to 48.5 ps on the read clocks), against the
63 ps of hold that R11 finds at each macro input:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at FF, write / read clock (ps)
     - Buffers on its inputs alone
     - With other endpoints
     - Inputs reached
   * - ``banks[0]``
     - 40.4 / 41.3
     - 0
     - 0
     - 0 of 80
   * - ``banks[1]``
     - 33.8 / 34.5
     - 0
     - 115
     - 64 of 80
   * - ``banks[2]``
     - 47.6 / 48.5
     - 0
     - 88
     - 64 of 80
   * - ``banks[3]``
     - 44.2 / 45.1
     - 8
     - 9
     - 17 of 80
   * - ``banks[4]``
     - 31.3 / 31.9
     - 0
     - 0
     - 0 of 80
   * - ``banks[5]``
     - 39.5 / 38.6
     - 0
     - 48
     - 33 of 80
   * - ``banks[6]``
     - 37.1 / 37.2
     - 0
     - 27
     - 23 of 80
   * - ``banks[7]``
     - 13.5 / 13.6
     - 8
     - 18
     - 24 of 80
   * - ``ktable/table_ram``
     - 21.9
     - 122
     - 3
     - 100 of 106

The kernel table takes 122 of the 138, on its write data from
``cdc/access_write_data``. The banks take 16 on addresses and enables, 8 each
on banks 3 and 7. The 308 mixed buffers that reach a macro input also reach
flops (at the banks, the accumulator's own), and this count cannot tell which
endpoint needed the delay, since that needs the slack of each path. Nothing
in the design was changed. The figures came from::

    openroad -python -no_init -exit -threads 4 scripts/hold_account.py \
        build/flow/results/asap7/kano_grd/base/6_final.odb
    CLOCK_REPORT_DB=build/flow/results/asap7/kano_grd/base/6_final.odb \
        CLOCK_REPORT_SPEF=build/flow/results/asap7/kano_grd/base/6_final.spef \
        CLOCK_REPORT_CORNER=fast FLOW_HOME=$FLOW_HOME \
        openroad -no_init -exit -threads 4 scripts/clock_report.tcl
