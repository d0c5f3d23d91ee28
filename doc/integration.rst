Kano-GRD integration notes
==========================

Kano-GRD is hardened as one flat ASAP7 block with nine SRAM macros. It runs on
a 1.1 GHz main clock (``clk``) and a 200 MHz APB clock (``pclk``), takes
records on its west edge, streams flushes out of its east edge below a notch
in its north-east corner, and has APB, scan, clocks and resets on its south
edge. Figures in this document are from run 13 (commit 5cb3eb3, release 1.0),
a clean rebuild whose routed block passes sign-off in both modes (``func`` and
``shift``) at SS, TT and FF.
The function at the ports is specified in the interface document.

``make handoff`` writes the views below from the routed database, and
``make signoff`` adds sign-off's worst paths for each mode and corner, the
clock reports and the power figures (``build/handoff/reports``). The
abstract and the three timing models are also kept in ``views/``, and sign-off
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
     - ``kano_grd_SS.lib``, ``kano_grd_TT.lib``, ``kano_grd_FF.lib``
     - One per corner, from ``write_timing_model`` (see `Timing models`_)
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
the full-load power of 110.2 mW at TT, run 13 measured the drops below
(sign-off ``ir`` check).

.. list-table:: Static drop (run 13)
   :header-rows: 1
   :widths: 12 14 14 60

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.22% (8.51 mV)
     - 3% (21 mV)
     - ``macro_clock_buffer_7`` at (199.26, 62.37)
   * - VSS
     - 1.24% (8.69 mV)
     - 3% (21 mV)
     - A bank 3 accumulator flop at (139.617, 68.04)

The chip grid must reach every M9 pin shape of both nets from above, the bank
straps included, through V9 from the Pad layer. The drop was computed with every
shape as a source. In run 11, before the bank straps were pins, the banks were
fed along M8 from the core straps and the drop at bank 3 reached 17.4%.
Because sign-off held every shape at the supply along its whole length, the
resistance of the M9 straps themselves falls in the chip's share, and the chip
grid must tap each shape at short intervals. The specification (Power grid)
puts the drop along a core strap at 2.2 mV when it is fed every 20 um and
14 mV when it is fed every 50 um. At full load the block draws about 157 mA on
each rail (110.17 mW at 0.7 V, of which 81.68 mW is the SRAM estimate, see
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
The nine macro clock pins are left out. They are taken from the tree ahead of
the flops that drive them (see the specification, Memories).

.. list-table:: Insertion delay to the flops in ps (run 13)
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
     - 237.8
     - 289.6
     - 341.3
     - 103.5
     - 6,828
   * - ``clk``
     - TT
     - 175.5
     - 211.3
     - 245.8
     - 70.2
     - 6,828
   * - ``clk``
     - FF
     - 138.3
     - 166.8
     - 194.5
     - 56.2
     - 6,828
   * - ``pclk``
     - SS
     - 167.9
     - 184.3
     - 189.9
     - 22.0
     - 261
   * - ``pclk``
     - TT
     - 123.6
     - 135.9
     - 140.5
     - 16.9
     - 261
   * - ``pclk``
     - FF
     - 98.0
     - 108.0
     - 112.6
     - 14.6
     - 261

Port budgets count from the clock's mean arrival at its registers. Each
register's arrival is taken midway between its early and late arrival, the
macros are left out, and the mean is taken over the clock's registers.
Sign-off holds every port register, a flop that takes or drives a port, within
5% of the period of that mean. The second table is from sign-off's ``clocks``
check in ``func`` (406 port registers on ``clk``, 249 on ``pclk``).

.. list-table:: Mean clock arrival and port registers in ps (run 13)
   :header-rows: 1
   :widths: 14 14 24 28 20

   * - Clock
     - Corner
     - Mean arrival
     - Port register farthest from the mean
     - Limit
   * - ``clk``
     - SS
     - 270.2
     - 39.0
     - 45.45
   * - ``clk``
     - TT
     - 197.4
     - 26.7
     - 45.45
   * - ``clk``
     - FF
     - 156.0
     - 19.9
     - 45.45
   * - ``pclk``
     - SS
     - 171.8
     - 13.3
     - 250
   * - ``pclk``
     - TT
     - 126.9
     - 10.2
     - 250
   * - ``pclk``
     - FF
     - 101.0
     - 8.4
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
       with PSLVERR, and a counter read ends with PSLVERR and data 0.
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

The guard on the APB handshake after ``apb_presetn`` assumes that ``clk`` is
much faster than ``pclk``. Only the planned ratio of 5.5 to 1 was simulated.


Scan
----

All 7,089 flops are scan flops on nine chains, stitched by location after
placement. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, no chain
crosses a clock, and the SRAM macros are not on the chains. Both ends of every
chain lie near the south edge. ASAP7's scan flop has only an inverting output,
and each flop's QN drives the next flop's scan input, so every stage inverts.
A chain of odd length therefore delivers ``scan_in`` inverted at ``scan_out``,
and flop k of a chain, counted from 1 at ``scan_in``, captures the shifted bit
inverted k - 1 times. Test patterns must allow for this.

.. list-table:: Scan chains (run 13)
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
source and carried a 96-bit pattern through all nine chains of run 13's final
netlist, with the inversion as in the table. No test patterns exist.


Timing models
-------------

``make handoff`` writes one Liberty model of the block for each corner, SS
(0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with OpenROAD's
``write_timing_model``. Each corner is written in an OpenROAD session of its
own, so that no model takes a delay from another corner. A model is made from
the routed database, its extracted parasitics and the ``func`` constraints,
with clocks propagated from the pins and no source latency. The ports' driving
cell is left out of those constraints, because the chip times its own drivers
into the model's input pins.

Run 13's models have the following limits:

* They describe ``func`` alone. No model was written for ``shift``.
* The SRAM macros' Liberty views are typical only, so at SS and FF the macros
  keep their typical delays. The constraints derate the macros by 10% early
  and late, twice the cells' 5%, and every arc that passes through a macro is
  an estimate.
* They give more slack at the ports than flat timing does, by up to 47 ps of
  setup and 25 ps of hold (see `Interface arcs`_).
* No chip top has read them. ``make handoff`` reads them back, with the
  abstract, only under a top that holds the block alone.


Interface arcs
--------------

``make handoff`` reads the abstract and each model back into OpenROAD under a
top that holds one instance of the block, links them, and times every port
with the hand-off constraints of the same corner, the model derated as any
other cell (``build/handoff/readback/arcs_*.tsv``). It fails if a view cannot
be read or linked, or if any shape of the abstract lies in the notch. The
tables give, for each port group, the model's arcs and the worst slack that
the model gives, beside the worst slack of the routed block timed flat with
the same constraints and its extracted parasitics, as sign-off times it.

For an input, the late arc is the setup time and the early arc the hold time
that the pin asks of its data, counted from the clock's edge at the top's
clock port, which the constraints drive as they drive every input.
A negative setup time means that data may arrive after that edge, because the
block's own tree delays the capture. For an output, the arcs are the latest
and earliest change after that edge. Every bus is given by its worst bit, and
every table is in ``func``.

.. csv-table:: Interface arcs and port slacks at SS (0.63 V, 100 C), in ps
   :header: "Port", "Bits", "Clock", "Arc, late", "Arc, early", "Setup, model", "Setup, flat", "Hold, model", "Hold, flat"
   :widths: 20 8 10 10 10 10 10 10 10

   "``apb_paddr``", "12", "pclk", "538.0", "-13.7", "1627.6", "1585.6", "123.4", "107.4"
   "``apb_penable``", "1", "pclk", "642.5", "-37.9", "1523.1", "1476.6", "189.4", "169.7"
   "``apb_prdata``", "32", "pclk", "377.8", "257.5", "2156.7", "2150.2", "90.0", "85.8"
   "``apb_pready``", "1", "pclk", "349.3", "307.7", "2185.2", "2176.6", "140.2", "137.9"
   "``apb_presetn``", "1", "pclk", "650.0", "84.5", "1515.5", "1469.0", "67.0", "52.7"
   "``apb_psel``", "1", "pclk", "643.8", "-44.9", "1521.8", "1475.6", "196.4", "175.8"
   "``apb_pslverr``", "1", "pclk", "308.9", "274.2", "2225.5", "2218.9", "106.7", "102.1"
   "``apb_pwdata``", "32", "pclk", "39.2", "38.0", "2126.4", "2108.7", "81.0", "69.7"
   "``apb_pwrite``", "1", "pclk", "584.4", "-12.6", "1581.1", "1535.4", "164.1", "147.9"
   "``m_axis_tdata``", "128", "clk", "572.9", "351.6", "238.3", "229.8", "92.3", "85.5"
   "``m_axis_tlast``", "1", "clk", "582.8", "502.2", "228.4", "217.5", "242.9", "234.1"
   "``m_axis_tready``", "1", "clk", "196.7", "132.9", "36.1", "20.3", "110.4", "85.1"
   "``m_axis_tvalid``", "1", "clk", "600.2", "526.3", "211.0", "200.3", "267.0", "245.8"
   "``rst_n``", "1", "clk", "92.2", "131.8", "90.5", "71.2", "111.5", "86.3"
   "``s_axis_tdata``", "128", "clk", "-104.4", "143.7", "287.2", "273.2", "65.8", "48.3"
   "``s_axis_tlast``", "1", "clk", "-133.7", "173.4", "316.5", "304.1", "69.9", "52.2"
   "``s_axis_tready``", "1", "clk", "455.8", "401.2", "305.4", "294.2", "141.9", "136.8"
   "``s_axis_tuser``", "1", "clk", "-133.5", "173.0", "316.3", "304.0", "70.3", "52.6"
   "``s_axis_tvalid``", "1", "clk", "31.8", "177.2", "151.0", "139.4", "66.0", "47.0"
   "``scan_in``", "9", "clk, pclk", "-37.0", "91.8", "2202.6", "2193.4", "55.9", "34.0"
   "``scan_out``", "9", "clk, pclk", "344.7", "308.8", "2189.7", "2183.2", "70.7", "63.9"

.. csv-table:: Interface arcs and port slacks at TT (0.7 V, 25 C), in ps
   :header: "Port", "Bits", "Clock", "Arc, late", "Arc, early", "Setup, model", "Setup, flat", "Hold, model", "Hold, flat"
   :widths: 20 8 10 10 10 10 10 10 10

   "``apb_paddr``", "12", "pclk", "361.4", "-2.3", "1852.5", "1821.4", "80.7", "70.1"
   "``apb_penable``", "1", "pclk", "428.5", "-15.1", "1785.4", "1751.5", "125.0", "112.8"
   "``apb_prdata``", "32", "pclk", "266.2", "186.5", "2219.9", "2217.3", "60.6", "55.8"
   "``apb_pready``", "1", "pclk", "249.0", "223.5", "2237.1", "2233.0", "97.6", "94.4"
   "``apb_presetn``", "1", "pclk", "436.9", "67.8", "1777.0", "1742.8", "42.1", "33.9"
   "``apb_psel``", "1", "pclk", "428.4", "-19.6", "1785.5", "1751.7", "129.6", "117.0"
   "``apb_pslverr``", "1", "pclk", "220.5", "198.4", "2265.6", "2262.9", "72.5", "67.7"
   "``apb_pwdata``", "32", "pclk", "18.2", "31.3", "2195.7", "2182.9", "52.0", "45.8"
   "``apb_pwrite``", "1", "pclk", "393.6", "-2.2", "1820.3", "1788.6", "112.1", "100.3"
   "``m_axis_tdata``", "128", "clk", "403.6", "257.8", "329.6", "324.5", "66.2", "60.0"
   "``m_axis_tlast``", "1", "clk", "407.9", "359.3", "325.3", "318.1", "167.6", "162.2"
   "``m_axis_tready``", "1", "clk", "134.5", "92.1", "176.2", "166.2", "83.6", "63.6"
   "``m_axis_tvalid``", "1", "clk", "423.6", "375.4", "309.6", "302.5", "183.8", "169.1"
   "``rst_n``", "1", "clk", "50.1", "107.9", "210.7", "196.5", "67.8", "51.0"
   "``s_axis_tdata``", "128", "clk", "-87.6", "116.8", "348.4", "337.8", "37.1", "25.3"
   "``s_axis_tlast``", "1", "clk", "-105.9", "135.6", "366.7", "357.1", "40.0", "28.0"
   "``s_axis_tready``", "1", "clk", "325.7", "290.7", "357.5", "350.2", "99.1", "95.2"
   "``s_axis_tuser``", "1", "clk", "-105.7", "134.9", "366.4", "356.9", "40.7", "28.7"
   "``s_axis_tvalid``", "1", "clk", "10.2", "136.0", "250.6", "241.9", "39.6", "26.3"
   "``scan_in``", "9", "clk, pclk", "-30.3", "63.1", "2244.1", "2235.4", "35.2", "20.8"
   "``scan_out``", "9", "clk, pclk", "249.2", "225.1", "2236.9", "2234.4", "46.7", "41.0"

.. csv-table:: Interface arcs and port slacks at FF (0.77 V, 0 C), in ps
   :header: "Port", "Bits", "Clock", "Arc, late", "Arc, early", "Setup, model", "Setup, flat", "Hold, model", "Hold, flat"
   :widths: 20 8 10 10 10 10 10 10 10

   "``apb_paddr``", "12", "pclk", "281.6", "3.2", "1960.4", "1935.0", "57.0", "49.7"
   "``apb_penable``", "1", "pclk", "317.2", "-0.4", "1924.8", "1897.5", "86.3", "78.6"
   "``apb_prdata``", "32", "pclk", "200.3", "144.7", "2257.7", "2257.2", "42.7", "38.1"
   "``apb_pready``", "1", "pclk", "191.9", "173.4", "2266.1", "2264.6", "71.4", "68.2"
   "``apb_presetn``", "1", "pclk", "326.1", "60.2", "1915.8", "1888.3", "25.8", "20.7"
   "``apb_psel``", "1", "pclk", "316.9", "-4.3", "1925.1", "1898.0", "90.3", "82.2"
   "``apb_pslverr``", "1", "pclk", "170.3", "153.8", "2287.7", "2287.0", "51.8", "47.2"
   "``apb_pwdata``", "32", "pclk", "8.5", "27.7", "2233.4", "2223.2", "35.8", "31.3"
   "``apb_pwrite``", "1", "pclk", "295.4", "5.8", "1946.6", "1922.4", "80.2", "71.0"
   "``m_axis_tdata``", "128", "clk", "309.6", "203.3", "379.2", "375.9", "50.0", "45.0"
   "``m_axis_tlast``", "1", "clk", "310.0", "277.6", "378.8", "373.0", "124.3", "120.9"
   "``m_axis_tready``", "1", "clk", "101.7", "76.6", "253.5", "247.3", "60.7", "43.4"
   "``m_axis_tvalid``", "1", "clk", "324.3", "289.4", "364.5", "359.0", "136.2", "125.1"
   "``rst_n``", "1", "clk", "27.3", "94.0", "277.9", "266.9", "43.3", "31.3"
   "``s_axis_tdata``", "128", "clk", "-75.7", "101.7", "380.9", "372.2", "20.2", "11.5"
   "``s_axis_tlast``", "1", "clk", "-88.7", "114.7", "393.9", "385.9", "22.6", "13.7"
   "``s_axis_tready``", "1", "clk", "252.2", "227.0", "386.6", "381.4", "73.8", "70.8"
   "``s_axis_tuser``", "1", "clk", "-88.3", "114.3", "393.6", "385.7", "23.0", "14.1"
   "``s_axis_tvalid``", "1", "clk", "3.1", "113.5", "302.2", "295.1", "23.8", "13.5"
   "``scan_in``", "9", "clk, pclk", "-19.8", "46.5", "2261.7", "2253.4", "20.7", "10.2"
   "``scan_out``", "9", "clk, pclk", "195.1", "175.0", "2263.0", "2262.4", "32.0", "27.4"

The model gives more slack than flat timing at every port. The difference
grows with the delay inside the block, as the constraints' 5% derate on the
block's own clock tree and data paths would if ``write_timing_model`` left it
out of the arcs, but the cause was not traced further. At the inputs it gives 6 to 47 ps
more setup slack and 4 to 25 ps more hold slack, and at the outputs up to
11 ps more setup and 21 ps more hold slack, the largest differences at SS.
At FF, where hold is closest, the model's hold slack is up to 17 ps larger
(``m_axis_tready``). A top that times the block through the models must
therefore keep 47 ps of setup and 25 ps of hold margin at the block's ports,
or time them flat from the netlist and parasitics, as sign-off does.


Power
-----

Power is measured at TT on the routed netlist with extracted parasitics, from
the activity of three testbench runs, each over a window that leaves out the
kernel table load and the flush. Figures are from run 13 (sign-off ``power``
runs and ``scripts/power_ratios.py``).

.. list-table:: Power at TT in mW (run 13)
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
     - 110.17
     - 81.68
     - 28.49
     - 100%
   * - Quarter (records in one slot in four)
     - ``test=quarter``
     - 89.34
     - 81.14
     - 8.19
     - 28.8%
   * - Idle
     - ``test=idle``
     - 82.15
     - 80.97
     - 1.18
     - 4.1%

The macro figure is an estimate. At full load it is 52.18 mW of the fake
macros' Liberty power plus the specification's per-macro figures (3.5 mW for
each bank and 1.5 mW for the kernel table, 29.5 mW in all), which sign-off
adds in every run, idle included. It hardly changes with load because the
macros' clock pins take ``clk`` ungated and their Liberty charges energy on
every clock edge, whether or not the macro is read or written. That part,
50.3 mW in all three runs, is the macros' clocks running every cycle
(specification, Power). The activity comes from simulation without cell
delays, so glitch power is left out. The specification's limits on
standard-cell power, idle at most 15% and quarter load at most 40% of full
load, are met.


What was not checked
--------------------

* No chip top has read the hand-off views. ``make handoff`` reads the
  abstract and the models back under a top that holds the block alone.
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
* The margins are small. Setup slack is +20.3 ps at SS and hold slack
  +3.8 ps at FF, and the farthest ``clk`` port register lies 39.0 ps from the
  mean, of the 45.45 ps allowed.
* Scan was simulated for shift alone. No test patterns exist, so fault
  coverage is not known.
* The handshake guard after ``apb_presetn`` was simulated at the planned clock
  ratio alone.
* Only orientation R0 was considered.
