Kano-GRD integration notes
==========================

Kano-GRD is hardened as one flat ASAP7 block with nine SRAM macros. It runs on
a 1.1 GHz main clock (``clk``) and a 200 MHz APB clock (``pclk``), takes
records on its west edge, streams flushes out of its east edge below a notch
in its north-east corner, and has APB, scan, clocks and resets on its south
edge. Every table names the run that made it. The supply drop, the clocks,
the timing models, the interface arcs, the spares and power are from run 18
(release 1.3, commit 57b39cc, which adds spare-cell islands to release 1.2's
block, whose scan chains follow the clock tree and whose ECO moves logic
cells with setup slack to spare to RVT), which passes sign-off in both modes
(``func`` and ``shift``) at SS, TT and FF. The outline, pins, supply pins,
layers and crossings are from run 13 (commit 5cb3eb3, release 1.0) and were
not redrawn for releases 1.1 to 1.3, whose floorplan, pins and power grid are
unchanged.
The function at the ports is specified in the interface document.

``make handoff`` writes the views below from the routed database, and
``make signoff`` adds sign-off's worst paths for each mode and corner, the
clock reports and the power figures (``build/handoff/reports``). The
abstract and the six timing models are also kept in ``views/``, and sign-off
compares them with the ones that ``make handoff`` writes.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - Layout
     - ``kano_grd.gds``
     - The routed block. The SRAM macros are empty cells.
   * - Abstract
     - ``kano_grd.lef``
     - Outline, pins and obstructions, from ``write_abstract_lef``
   * - Netlist
     - ``kano_grd.v``
     - The final netlist with scan chains and hold buffers
   * - Parasitics
     - ``kano_grd.spef``
     - Extracted from the final database
   * - Timing models
     - ``kano_grd_SS_late.lib`` to ``kano_grd_FF_early.lib``
     - A late and an early model for each corner (see `Timing models`_)
   * - Constraints
     - ``func_SS.sdc`` to ``shift_FF.sdc``
     - One file for each mode and corner, with every port delay as a number
       (see `Port budgets`_)


Outline
-------

The die is a rectangle of 211.464 x 106.92 um less a notch of 69.768 x 41.85 um
at its north-east corner. The origin is the die's south-west corner, and every
coordinate in this document is in um from it. The core is inset 1.08 um from
every edge of the die, the notch's edges included, so the core measures
209.304 x 104.76 um before the notch is taken out.

.. list-table:: Die outline, counterclockwise from the origin
   :header-rows: 1
   :widths: 40 30 30

   * - Vertex
     - x (um)
     - y (um)
   * - South-west
     - 0
     - 0
   * - South-east
     - 211.464
     - 0
   * - East, at the notch
     - 211.464
     - 65.07
   * - Notch's inner corner
     - 141.696
     - 65.07
   * - North, at the notch
     - 141.696
     - 106.92
   * - North-west
     - 0
     - 106.92

The notch belongs to the chip, which places the transpose buffer of its
FFT engine there. Run 13's final database has no cell, pin, wire or supply
strap in it (``scripts/check_floorplan.py`` on the final database). The block
is placed in R0. The pin edges and the notch corner given here hold
for that orientation, and no other orientation was checked.

LEF gives a block a rectangular size, so the abstract states 211.464 x 106.92 um
and leaves the notch out of its obstructions. On every layer from M1 to M9 it
obstructs two rectangles, the die below the notch (0, 0 to 211.464, 65.07) and
the die west of it (0, 65.07 to 141.696, 106.92). A top level that checks
placement by bounding box must allow the transpose buffer to overlap the
block's box in the notch. ``make handoff`` reads the abstract back and fails if
any of its shapes lies in the notch.


Pins
----

The 367 signal pins sit on the west edge, the east edge below the notch and the
south edge. The north edge and the notch's edges carry none. Each group is
placed in bus order from bit 0, spread evenly over its stretch of edge, and
alternates between two layers, starting on the lower one. A pin is a 0.5 um
deep rectangle at the die edge, as wide as its layer's minimum width (0.024 um
on M4 and M5, 0.032 um on M6 and M7), centred on a routing track. The table
gives pin centres, measured along the edge, as they are in the final database
and the abstract of run 13.

.. list-table:: Signal pins (run 13)
   :header-rows: 1
   :widths: 14 13 9 7 11 11 11 24

   * - Interface
     - Edge
     - Layers
     - Pins
     - First (um)
     - Last (um)
     - Pitch (um)
     - Order, first to last
   * - Records
     - West, x = 0
     - M4, M6
     - 132
     - y = 4.380
     - y = 102.544
     - 0.70 to 0.80
     - ``s_axis_tdata[0]`` to ``[127]`` from the south, then ``tlast``,
       ``tready``, ``tuser``, ``tvalid``
   * - Flushes
     - East, x = 211.464
     - M4, M6
     - 131
     - y = 4.236
     - y = 60.876
     - 0.39 to 0.48
     - ``m_axis_tdata[0]`` to ``[127]`` from the south, then ``tlast``,
       ``tready``, ``tvalid``
   * - APB
     - South, y = 0
     - M5, M7
     - 83
     - x = 20.460
     - x = 99.228
     - 0.91 to 1.01
     - From the west ``apb_paddr[0]`` to ``[11]``, ``apb_penable``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_presetn``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_pwrite``, ``pclk``
   * - Main clock and reset
     - South, y = 0
     - M5, M7
     - 2
     - x = 105.228
     - x = 106.256
     - 1.03
     - ``clk`` on M5, ``rst_n`` on M7
   * - Scan
     - South, y = 0
     - M5, M7
     - 19
     - x = 112.236
     - x = 131.148
     - 1.00 to 1.07
     - ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``

In each stream, even data bits are on M4 and odd ones on M6. The abstract marks
``clk`` and ``pclk`` as clock pins.


Supply
------

VDD and VSS leave the block as vertical M9 straps, which are its supply pins.
Run 13 has 22 pin shapes of VDD and 23 of VSS. The core mesh places a 1.6 um
VSS strap every 21.6 um from x = 2.28 um, with a VDD strap 3.2 um east of each.
Over each group of four banks the banks' own straps take the place of the core
mesh, one 1.6 um strap of each net over each bank.

.. list-table:: Supply pins on M9 (run 13)
   :header-rows: 1
   :widths: 30 12 12 46

   * - Straps
     - VDD
     - VSS
     - Extent in y (um)
   * - Core mesh
     - 14
     - 15
     - 1.071 to 105.849 west of the notch and 1.071 to 64.07 below it, broken
       where the bank straps take over. Two shapes lie off the 21.6 um pitch,
       VSS at x = 107.396 and a 0.4 um wide VDD shape at x = 194.716.
   * - Banks west of the notch
     - 4
     - 4
     - 72.52 to 99.32 (VDD), 69.32 to 96.12 (VSS)
   * - Banks below the notch
     - 4
     - 4
     - 31.48 to 58.28 (VDD), 28.28 to 55.08 (VSS)

The specification limits static drop inside the block to 3% of 0.7 V (21 mV)
on each rail, measured from the M9 pins with every pin shape held at the ideal
supply. The limit is the block's own. The drop in the chip grid above the pins
is outside it and adds to it, so the chip budgets that drop separately. With
the full-load power of 107.3 mW at TT, run 18 measured the drops below
(sign-off ``ir`` check).

.. list-table:: Static drop (run 18)
   :header-rows: 1
   :widths: 12 14 14 60

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.10% (7.69 mV)
     - 3% (21 mV)
     - A bank 6 accumulator flop at (159.327, 42.93)
   * - VSS
     - 1.39% (9.76 mV)
     - 3% (21 mV)
     - A bank 3 accumulator flop at (139.725, 68.04)

The chip grid must reach every M9 pin shape of both nets from above, the bank
straps included, through V9 from the Pad layer. The drop was computed with every
shape as a source. In run 11, before the bank straps were pins, the banks were
fed along M8 from the core straps and the drop at bank 3 reached 17.4%.
Because sign-off held every shape at the supply along its whole length, the
resistance of the M9 straps themselves falls in the chip's share, and the chip
grid must tap each shape at short intervals. The specification (Power grid)
puts the drop along a core strap at 2.2 mV when it is fed every 20 um and
14 mV when it is fed every 50 um. At full load the block draws about 157 mA on
each rail (107.30 mW at 0.7 V, of which 79.43 mW is the SRAM estimate, see
`Power`_).


Layers
------

Signals are routed on M1 to M7, and the power grid uses M1, M2 and M5 to M9.
In run 13's final database the highest signal layer is M7, with 993 um of
signal wire on 131 nets and 26 um of clock wire on 4 nets. No signal or clock
net has a wire or via on M8, M9 or Pad, and the block draws no shape on Pad.
Sign-off's routing check agrees (no net above M7, no supply above M9).

.. list-table:: Layer use over the block
   :header-rows: 1
   :widths: 12 58 30

   * - Layer
     - Block
     - Chip, over the block
   * - M1, M2
     - Cells, supply rails (0.018 um at 0.54 um pitch), signal wiring on M2
     - Nothing
   * - M3, M4
     - Signal wiring, macro pins and macro obstructions (M1 to M4)
     - Nothing
   * - M5, M6
     - Signal wiring, supply straps (5.4 um pitch), straps over each macro
     - Nothing
   * - M7
     - Signal wiring, south-edge pins, supply straps (0.544 um at 21.6 um
       pitch, denser over the banks)
     - Nothing
   * - M8
     - Supply mesh (1.6 um at 21.6 um pitch, denser over the banks)
     - Nothing
   * - M9
     - Supply mesh and supply pins
     - Vias to the supply pins
   * - Pad
     - Nothing
     - Free for the chip's grid and wiring

The notch is free on every layer, and the abstract obstructs M1 to M9 over the
block less the notch, and nothing on Pad (see `Outline`_).


Clocks
------

``clk`` and ``pclk`` each enter on one pin and drive a tree of their own. The
first table gives the insertion delay from the clock pin to every flop on the
clock, as the late rising arrival with the constraints' 5% derate on extracted
parasitics, one corner in each OpenROAD session (``scripts/clock_report.tcl``).
The nine macros' clock pins are left out. Each takes the clock through its
own clock gate, on a branch from an early point of the tree, about 70 ps (SS)
ahead of the flops that drive it (see the specification, Memories); in run 18
the lead is 56.8 to 91.4 ps at SS and 38.9 to 54.1 ps at FF. The clock gates
open only in cycles in which the macro is read or written, so a chip-level
clock check that expects a free-running clock at a macro pin does not apply.

.. list-table:: Insertion delay to the flops in ps (run 18)
   :header-rows: 1
   :widths: 14 14 12 12 12 12 24

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - Flops
   * - ``clk``
     - SS
     - 248.8
     - 296.0
     - 355.7
     - 107.0
     - 6,828
   * - ``clk``
     - TT
     - 182.6
     - 216.6
     - 261.4
     - 78.8
     - 6,828
   * - ``clk``
     - FF
     - 143.3
     - 171.4
     - 208.1
     - 64.8
     - 6,828
   * - ``pclk``
     - SS
     - 170.2
     - 187.4
     - 195.2
     - 25.0
     - 261
   * - ``pclk``
     - TT
     - 125.2
     - 137.9
     - 144.5
     - 19.2
     - 261
   * - ``pclk``
     - FF
     - 99.2
     - 109.5
     - 115.8
     - 16.6
     - 261

Port budgets count from the clock's mean arrival at its registers. Each
register's arrival is taken midway between its early and late arrival, the
macros are left out, and the mean is taken over the clock's registers.
Sign-off holds every port register, a flop that takes or drives a port, within
5% of the period of that mean. The second table is from sign-off's ``clocks``
check in ``func`` (406 port registers on ``clk``, 249 on ``pclk``).

.. list-table:: Mean clock arrival and port registers in ps (run 18)
   :header-rows: 1
   :widths: 14 14 24 28 20

   * - Clock
     - Corner
     - Mean arrival
     - Port register farthest from the mean
     - Limit
   * - ``clk``
     - SS
     - 275.9
     - 35.4
     - 45.45
   * - ``clk``
     - TT
     - 202.2
     - 25.1
     - 45.45
   * - ``clk``
     - FF
     - 160.2
     - 19.1
     - 45.45
   * - ``pclk``
     - SS
     - 174.7
     - 14.2
     - 250
   * - ``pclk``
     - TT
     - 128.8
     - 10.7
     - 250
   * - ``pclk``
     - FF
     - 102.4
     - 8.8
     - 250

To balance an interface, the chip delivers the clock to the block's pin
earlier than to its own registers at the other end by the mean arrival at that
corner.


Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers
(see `Clocks`_), not from the edge at the clock pin. A budget of 410 ps thus
leaves the chip 410 ps outside the block, counted from that mean arrival,
which every port register matches within 45.45 ps. The project's constraints
compute that reference from the routed block when they are read, through the
sign-off command's own Tcl. The hand-off constraints state each delay as a
number instead, for each corner. The number is the budget plus the block's
own clock arrival at the register nearest the mean (late arrival for a max
delay, early for a min delay), with clocks propagated from the pins and no
source latency. At SS, for example, the 410 ps on the record inputs becomes
691.30 ps. ``make handoff`` holds each of these files to the port slacks that
the project's constraints give on the routed block.

.. list-table:: Port delays in ``func`` (ps)
   :header-rows: 1
   :widths: 36 10 10 10 8 8 18

   * - Ports
     - Direction
     - Clock
     - Max
     - Min
     - Load (fF)
     - Note
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``rst_n``
     - in
     - ``clk``
     - 410
     - 0
     -
     -
   * - ``s_axis_tready``
     - out
     - ``clk``
     - 410
     - 0
     - 10
     -
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 360
     - 0
     -
     -
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk``
     - 360
     - 0
     - 4
     -
   * - ``apb_presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata``
     - in
     - ``pclk``
     - 2,500
     - 0
     -
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 2,500
     - 0
     - 5
     -
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - ``clk``
     - 2,500
     - 0
     -
     - No setup check on ``scan_in[7:0]``. ``scan_en`` is held at 0.
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 2,500
     - 0
     - 5
     - No setup check
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - ``pclk``
     - 2,500
     - 0
     - 5
     -

In ``func``, ``clk`` has a period of 909 ps with 27 ps of setup uncertainty and
``pclk`` a period of 5 ns with 150 ps. Hold uncertainty is 8 ps on both. Cells
and wires are derated by 5% early and late, and the SRAM macros by 10%. Every
input is driven by a ``BUFx4_ASAP7_75t_L`` in sign-off. The ``clk`` scan ports
have no setup check in ``func``, because the tester drives and strobes them
only in ``shift``.

In ``shift`` both clocks have a period of 10 ns with the same uncertainties,
``scan_en`` is held at 1, every port has 2.5 ns of input or output delay
(0 for hold), and every output drives 5 fF.


Resets
------

Both resets are active low and synchronous to their own clock. Each is sampled
by one flop at its pin and is timed as an ordinary input, ``rst_n`` with the
records' 410 ps and ``apb_presetn`` with APB's 2.5 ns. The block has no reset
synchronizer, so the chip must assert and release each reset synchronously to
its clock. A reset of one domain leaves the other domain working, and no port
accepts a transfer while the logic behind it is in reset. The interface
document gives every outcome under Resets, and the table sums up what the chip
sees.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n``
     - ``apb_presetn``
   * - Ports closed
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first ``clk``
       edge that samples ``rst_n`` low until the 128-cycle clear after it ends
     - ``apb_pready`` is low while ``apb_presetn`` is low and for at least four
       ``pclk`` cycles after
   * - Work in progress
     - The pending header, records in progress and a waiting flush are
       discarded. A flush in progress is abandoned without ``m_axis_tlast``.
     - An access in progress is abandoned and its response discarded
   * - State
     - Counters and kernel tags clear, and the subgrid is cleared in 128
       cycles. The kernel table keeps its contents.
     - ``CTRL``, ``KADDR`` and ``KDATA0`` to ``KDATA2`` return to 0, which
       releases the hold. ``STATUS`` has no reset.
   * - Other domain
     - APB keeps answering. ``STATUS.ready`` reads 0, a ``KCMD`` write ends
       with PSLVERR, and a counter read ends with PSLVERR and data 0. One that
       starts within one ``pclk`` cycle after ``rst_n`` falls can wait until
       ``rst_n`` rises.
     - The main domain keeps running and takes ``CTRL.hold`` as 0
   * - First access after
     - ``s_axis_tready`` rises no earlier than 128 cycles after the first edge
       that samples ``rst_n`` high, and a beat offered then is accepted.
       ``CTRL.hold``, if set, applies again after the clear.
     - An access that starts during the guard waits, and completes with its
       own response once the acknowledge of any abandoned access has fallen

The flush receiver must accept a flush that ``rst_n`` cuts short without
``m_axis_tlast``. A beat that was pending when ``m_axis_tvalid`` fell is not
offered again. A record beat transferred on the edge that first samples
``rst_n`` low is discarded unprocessed and uncounted, and a flush beat
transferred on that edge counts as delivered (design review, S3). After
``rst_n``, software should read ``STATUS`` until ready is 1 before a ``KCMD``
write or a counter read. The first ``STATUS`` read after ``apb_presetn`` shows
the true state, and the guard after ``apb_presetn`` keeps an old acknowledge
from completing a new access (S2). A header accepted before ``CTRL.hold`` is set
counts as idle and is kept through a kernel table load (S1). The testbench runs
``test=main_reset`` and ``test=apb_reset`` pass on the RTL and on the final
netlist in run 13.


Crossings
---------

``clk`` and ``pclk`` are asynchronous and may take any phase. Every crossing is
one of the four kinds below, each listed with its reason in the sign-off
configuration. Sign-off's ``crossings`` check found 240 crossings in run 13 and
none outside these entries.

.. list-table:: Crossings between ``clk`` and ``pclk``
   :header-rows: 1
   :widths: 18 34 48

   * - Direction
     - Signals
     - Rule
   * - ``pclk`` to ``clk``
     - ``hold``, request
     - Levels from flops, taken by two-flop synchronizers
   * - ``clk`` to ``pclk``
     - Acknowledge, ``idle``, ``ready``
     - Levels from flops, taken by two-flop synchronizers without reset
   * - ``pclk`` to ``clk``
     - Request payload (counter select, write, address, data)
     - Held while the request is high. The staging registers load once, on
       the synchronized rising edge of the request.
   * - ``clk`` to ``pclk``
     - Response error and data
     - Held while the acknowledge is high, and taken only after the
       synchronized acknowledge

Both modes bound every path between the clocks with
``set_max_delay -ignore_clock_latency 909`` in each direction and remove the
hold check between them with ``set_false_path -hold``. No other exception lies
between the clocks. A chip that times the block flat, from its netlist and
parasitics, must keep these four exceptions and must not replace them by
asynchronous clock groups, which would drop the 909 ps bound.

The APB handshake and its guard after ``apb_presetn`` need ``clk`` to run at
least 5.5 times as fast as ``pclk`` (1.1 GHz against 200 MHz or slower).


Scan
----

All 7,089 flops are scan flops on nine chains. Chains 0 to 7 run on ``clk``
and chain 8 on ``pclk``, no chain crosses a clock, and the SRAM macros are not
on the chains. The chains are stitched by location after placement and, from
release 1.2, stitched again by clock arrival once the clock tree is built
(specification, Modes and scan), so the shift order follows the tree and not
the placement. Each chain keeps its scan ports, port buffers, first and last
flop through that step, and both ends of every chain lie near the south edge.

``make handoff`` writes each chain's order from the final netlist to
``kano_grd_scan_chains.txt`` (also kept in ``views/``): a line
``chain K scan_in[K] scan_out[K] CLOCK COUNT`` for each chain, followed by one
line ``K POSITION INSTANCE`` per flop, position 0 nearest ``scan_in``, with the
flat instance names of ``kano_grd.v``. A test program takes the shift order
from that file, not from the placement. Hold buffers that the flow put on a
hop are not listed; they carry the bit unchanged. ASAP7's scan flop has only an inverting output,
and each flop's QN drives the next flop's scan input, so every stage inverts.
A chain of odd length therefore delivers ``scan_in`` inverted at ``scan_out``,
and flop k of a chain, counted from 1 at ``scan_in``, captures the shifted bit
inverted k - 1 times. Test patterns must allow for this.

.. list-table:: Scan chains (run 18)
   :header-rows: 1
   :widths: 14 16 16 54

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6
     - ``clk``
     - 853
     - Inverted
   * - 1, 3, 5, 7
     - ``clk``
     - 854
     - Same
   * - 8
     - ``pclk``
     - 261
     - Inverted

In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is held at 1.
``scan_en`` drives the scan enable of every flop and the test input of every
clock gate, so every gated flop shifts. The block has no other test-mode pin.
The shift simulation (``scripts/scan_shift.py``) drove both clocks from one
source and carried a 96-bit pattern through all nine chains of run 18's final
netlist, with the inversion as in the table. The spare flops (see `Spares`_)
are on no chain. No test patterns exist.

The SRAM macros' clock gates are closed in ``shift`` (their enables are ANDed
with the inverse of ``scan_en``), so shift itself neither writes a macro nor
draws SRAM clock power. The macros' contents do not survive a scan session,
though: on the first ``func`` edges after shift the gates follow the enables
that were shifted in, so a bank or the kernel table can take a stray write
before ``rst_n`` clears the control flops. The banks are cleared by the
128-cycle clear after ``rst_n``. The kernel table must be loaded again over APB
after any scan session, before records are sent (interface, Kernel table).


Spares
------

From release 1.3 the block carries 55 spare islands, 880 cells
and 80.2 um2 in all (specification, Spares), in the base layers of every
release from then on. ``make handoff`` writes the list of the final database
to ``kano_grd_spares.txt`` (also kept in ``views/``): one line per cell with
its island, instance, master, the lower-left corner of its placement in um
and ``free`` or ``used``. A cell is used once its output has a load or an
input has left its island's tie nets.

A metal-only change takes the free cells nearest the logic that it changes:
every row site lies within 18.98 um of an island's centre on run 18's
final database (the specification asks 20 um), and each control unit within
3.3 um. The gates and tie cells are ``dont_touch``: a change clears
``dont_touch`` on the cells it wires and on no others, disconnects their inputs
from the tie nets, and leaves every other spare as it is. The spare flop is an
``SDFHx1`` with ``CLK``, ``D``, ``SI`` and ``SE`` tied low; wired into the
design it needs a clock from the tree and a place on a chain, which a
metal-only change can give it only where a clock net runs near.

The spares draw leakage alone: 0.75 uW (all 880 cells) at TT (sign-off's power report of run
18, idle load). Sign-off needs no entry for them, and the project's scripts
that walk cells leave them out by name and print how many.


Timing models
-------------

``make handoff`` writes two Liberty models of the block for each corner, SS
(0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C): a late model
(``kano_grd_SS_late.lib``) for setup and an early model
(``kano_grd_SS_early.lib``) for hold. OpenSTA reads them as a pair with
``read_liberty -max`` and ``read_liberty -min``. They describe ``func``. Each
corner is written in OpenROAD sessions of its own, so that no model takes a
delay from another corner.

The block's on-chip variation is already in the models' arcs, so the chip
must not derate the block's cell again::

    read_liberty -max kano_grd_SS_late.lib
    read_liberty -min kano_grd_SS_early.lib
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */kano_grd]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */kano_grd]

A top that derates the cell anyway stays safe: the output arcs then grow
later in the late model and earlier in the early one, and the input checks
are not derated.

The models are made in three steps. ``write_timing_model`` writes a raw
model from the routed database, its extracted parasitics and the ``func``
constraints with numeric port delays, without the ports' driving cells, since
these would otherwise be counted into every arc. The block is then timed
flat with the hand-off constraints of that corner, and for each arc of the
raw model (port, clock, edge) the worst late and early figure is taken: the
arrival at an output, and the slack of the worst setup or hold check from an
input. The raw model is timed the same way under a top that holds one
instance of it. Each arc's tables are then moved by the difference, the
output arcs to the late figure in the late model and to the early figure in
the early one, and the setup and hold checks to their own figures in both.
The slopes of the output tables against load remain those that
``write_timing_model`` gives.

The raw model is moved for three reasons, found on a rebuild of release 1.0
(commit 556ed4c, whose flow equals run 13's):

* ``write_timing_model`` leaves the constraints' derates out of its arcs. Its
  model is the same file with the derates set or removed. An input's setup
  check is a late data path less an early clock path inside the block, so a
  derate on the top's side cannot restore it. At SS the setup checks move by
  9.1 to 46.5 ps, and the hold checks by 9.1 to 25.9 ps.
* A Liberty arc has one table for the late and the early arrival at an
  output. At SS the flat late and early arrival at ``m_axis_tvalid`` differ
  by 85 ps (594.5 and 509.2 ps, rising, derated), and the raw model gives
  572.2 and 571.0 ps under the same constraints. The output arcs move by 0
  to 38.8 ps in the late models and by -16.9 to -48.2 ps in the early ones
  at SS. The difference of the raw late arrival from the underated flat one
  was not traced to its parts.

The models have these limits:

* They describe ``func`` alone. No model was written for ``shift``.
* They equal flat timing at the hand-off constraints' drivers and loads
  (``BUFx4_ASAP7_75t_L`` on every input, 4 to 10 fF on the outputs). A chip
  with other drivers gets the raw model's slopes against output load, and
  input checks that do not vary with the input's slew.
* The SRAM macros' Liberty views are typical only, so at SS and FF the macros
  keep their typical delays. The constraints derate the macros by 10% early
  and late, twice the cells' 5%, and every arc that passes through a macro is
  an estimate.
* No chip top has read them. ``make handoff`` reads them back, with the
  abstract, only under a top that holds the block alone.


Interface arcs
--------------

``make handoff`` reads the abstract and each pair of models back into
OpenROAD under a top that holds one instance of the block, links them, and
times every port with the hand-off constraints of the same corner, the cell
not derated (``build/handoff/readback``). It fails if a view cannot be read
or linked, if any shape of the abstract lies in the notch, or if any port's
setup or hold slack through the models exceeds its flat slack by more than
0.5 ps. ``make readback-fault`` runs the same read-back on release 1.0's
models and requires it to fail. The tables give, for each port group, the
models' arcs and the worst slack that they give, beside the worst slack of
the routed block timed flat with the same constraints and its extracted
parasitics, as sign-off times it.

For an input, the late arc is the setup time and the early arc the hold time
that the pin asks of its data, counted from the clock's edge at the top's
clock port, which the constraints drive as they drive every input.
A negative setup time means that data may arrive after that edge, because the
block's own tree delays the capture. For an output, the arcs are the latest
and earliest change after that edge. A bus's row gives the largest late arc
and the smallest early arc over its bits, and the worst slack of any bit. For
an output that smallest early arc is the worst bit's; for an input it is the
least hold that any bit asks, and each bit's own hold time is in the models.
Every table is in ``func``.

.. include:: interface_arcs.inc

Through the models every port has its flat slack, bit by bit, to within
0.01 ps at each corner for setup and hold (run 18,
``build/handoff/readback/ports_*.tsv``; the first table above; runs 16 and 17
gave the same for releases 1.1 and 1.2), so the models
cost the chip no slack at any port and give none away. Read the same way,
release 1.0's models gave up to 46.5 ps more setup slack and 48.2 ps more hold
slack than flat timing at SS, and 27.5 and 26.0 ps at FF (run 14), and
``make readback-fault`` shows the read-back missing port checks on them at
each corner (run 18).


Power
-----

Power is measured at TT on the routed netlist with extracted parasitics, from
the activity of three testbench runs, each over a window that leaves out the
kernel table load and the flush. Figures are from run 18 (sign-off ``power``
runs and ``scripts/power_ratios.py``).

.. list-table:: Power at TT in mW (run 18)
   :header-rows: 1
   :widths: 26 18 12 18 14 12

   * - Load
     - Testbench run
     - Total
     - SRAM macros (estimate)
     - Standard cells
     - Cells against full load
   * - Full
     - ``test=workload``
     - 107.30
     - 79.43
     - 27.87
     - 100%
   * - Quarter (records in one slot in four)
     - ``test=quarter``
     - 50.81
     - 42.85
     - 7.96
     - 28.5%
   * - Idle
     - ``test=idle``
     - 31.71
     - 30.66
     - 1.05
     - 3.8%

Release 1.2's ECO moves 32,140 logic cells whose setup slack allows it from
LVT to RVT, whose leakage is about a tenth, and its scan order removes 3,157
hold buffers; against release 1.1 (run 16) the cells draw 0.865 mW less at
full load, and their leakage at idle falls from 76.9 to 39.8 uW (run 17).
Release 1.3 adds 880 spare cells, which leak 0.75 uW at TT and switch
nothing (run 18); against release 1.2 the block draws 0.07, 0.04 and
0.03 mW more at full, quarter and idle load, the spares' leakage and a new
placement and tree (1,440 hold buffers against 1,185).

The macro figure is an estimate: the fake macros' Liberty power plus the
specification's per-macro figures (3.5 mW for each bank and 1.5 mW for the
kernel table, 29.5 mW in all), which sign-off adds in every run, idle
included. The macros' Liberty charges 1.345 pJ on every edge of a clock pin,
so each macro clock pin has a clock gate that passes only the edges of cycles
with an access. In run 15 the banks' clock pins rise in every cycle at full
load, in one cycle in four at quarter load and never at idle, and the kernel
table's in 23.6%, 6.0% and 0% of cycles. Release 1.0 (run 13), whose macro
clocks ran in every cycle, drew 110.17, 89.34 and 82.15 mW. The activity comes
from simulation without cell delays, so glitch power is left out. The
specification's limits on standard-cell power, idle at most 15% and quarter
load at most 40% of full load, are met.


What was not checked
--------------------

* No chip top has read the hand-off views. ``make handoff`` reads the
  abstract and the models back under a top that holds the block alone, where
  every port's slack through the models equals its flat slack.
* The SRAM macros are the kit's fake macros. The layout holds them as empty
  cells, their timing views are typical only, and every figure that rests on
  them (timing at the macro pins, SRAM power, and the drop that this power
  causes) is an estimate.
* The sign-off DRC deck ran on 49 of the die's 242 windows, and 24,461 markers
  in 21 rules that the kit's stock blocks also break were not judged.
* ASAP7 has no LVS deck. Sign-off traced the layout's metal and vias to the
  cells' pins and extracted no device.
* The drop is static, with ideal supplies at the M9 pins. Dynamic drop and
  electromigration were not judged.
* The margins are small. Setup slack is +32.3 ps at SS and hold slack
  +4.1 ps at FF, and the farthest ``clk`` port register lies 35.4 ps from the
  mean, of the 45.45 ps allowed (run 18).
* Scan was simulated for shift alone. No test patterns exist, so fault
  coverage is not known.
* The handshake guard after ``apb_presetn`` was simulated at the planned clock
  ratio alone.
* The testbench's vectors are fixed for each run (a seed changes only the
  ``m_axis_tready`` pattern), counter values read during traffic are checked
  only for a clean response, and no counter reaches its 32-bit wrap.
* Only orientation R0 was considered.
