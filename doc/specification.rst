Kano-GRD specification
======================

Kano-GRD is the visibility gridder slice of the radio imaging accelerator. The
accelerator carries 32 slices beside its HBM3E stacks, and each slice grids one
band of spectral channels. A slice takes records of four channels, convolves
each visibility with a separable 8 x 8 kernel and adds the 64 weighted values
into a 16 x 16 subgrid held for each channel. A flush streams the subgrid to
the memory controller's write combiner and clears it.

The block is hardened flat in ASAP7 at 1.1 GHz, one eighth of the 8.8 Gb/s
HBM3E pin rate, so a flush matches the memory controller's word clock. It has
about 50,000 placed cells and nine SRAM macros inside a notched outline. The
ports, beat formats, arithmetic, registers and every outcome seen at the ports
are specified in the interface document (``doc/interface.rst``). This document
describes how the block is built.


Data flow
---------

A record enters on the west edge as a header beat and a visibility beat. The
ingress checks the framing and holds the header until its visibility beat
arrives. The walker steps through the four channels, adding du and dv for each,
and splits every coordinate into a footprint origin and one of 128 phases. It
also works out which footprint rows and columns fall inside the subgrid and
counts the cells that do not.

Each channel's phases are compared with the phases whose taps are held. On a
mismatch the kernel fetch reads a word from the kernel table, which is a single
256 x 128 SRAM with the u taps in the lower half and the v taps in the upper
half. The row stage then issues the footprint rows that lie in the subgrid, one
per cycle, and scales the visibility by the row tap. The lanes scale the row
value by the column taps, one lane for each column.

The products are rotated from lane order into bank order and added into the
subgrid. The subgrid is spread over eight 128 x 64 register files so that the
eight columns of a footprint row always fall in eight different banks. Each
bank has its own accumulator, which forwards updates still in flight so that
none is lost. A flush reads two cells per cycle through the read-side rotator,
writes zero behind itself and streams the cells out on the east edge, below the
notch.

Control, status, the kernel table port and the counters are reached over APB on
``pclk``. The APB register file sits on the south edge and reaches the main
domain through synchronizers and a request and acknowledge handshake.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``kano_ingress``
     - Two-entry skid buffer at the pins, framing, header register
   * - Walker
     - ``kano_walker``
     - Channel coordinates, origin and phase split, row and column range,
       dropped-cell count, registered phase compare
   * - Kernel fetch
     - ``kano_kfetch``
     - Tags, up to two table reads per channel, two tap buffers for each axis
   * - Kernel table
     - ``kano_ktable``
     - Wrapper of ``fakeram_256x128``, shared between the fetch and APB
   * - Row stage
     - ``kano_row``
     - Row issue, visibility times row tap, rounding and saturation to 16 bits
   * - Lanes
     - ``kano_lane`` x ``LANES``
     - Row value times column tap, rounding to 20 bits
   * - Rotators
     - ``kano_rotator`` x 2
     - Write side turns lane products into bank order. Read side turns bank
       words into flush beat order.
   * - Accumulators
     - ``kano_accum`` x 8
     - One per bank. 32-bit complex add with forwarding from a sum register
       and two history registers.
   * - Grid banks
     - ``kano_bank`` x 8
     - Wrapper of ``fakeregfile_128x64``
   * - Flush and clear
     - ``kano_flush``
     - Drain wait, 512-cycle read and zero walk, four-entry output skid
       buffer, 128-cycle clear after reset
   * - Counters
     - ``kano_counters``
     - The seven event counters
   * - APB
     - ``kano_apb``
     - Register file on ``pclk``
   * - Crossings
     - ``kano_cdc``
     - Request and acknowledge handshake, status synchronizers
   * - Wrappers
     - ``kano_sync``, ``kano_clock_gate``
     - Two-flop synchronizer, integrated clock gate

Each module is in its own file, ``rtl/<module>.sv``, and ``kano_grd`` is the
top level. ``LANES`` is 8 as planned and may be 4. The banks stay at eight for
either value.

The units from the ingress to the lanes form the front end, and the rotators,
accumulators, banks and flush unit form the back end. Every signal that crosses
between them comes from a flop.

.. list-table:: Front end to back end
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Cycle
     - Meaning
   * - ``issue_valid``
     - R
     - A row is issued
   * - ``issue_channel[1:0]``
     - R
     - Channel
   * - ``issue_row[3:0]``
     - R
     - Row y
   * - ``issue_rotation[2:0]``
     - R
     - Bank of lane 0, (x0 + 4h) mod 8 for half-row h
   * - ``issue_lane_valid[LANES-1:0]``
     - R
     - The lane's column lies in the subgrid
   * - ``issue_lane_high[LANES-1:0]``
     - R
     - Bit 3 of the lane's column
   * - ``product_re``, ``product_im``
     - R+5
     - 20-bit products of each lane, in lane order
   * - ``front_busy``
     - any
     - A record or channel is held in the front end beyond the header
       register
   * - ``flush_request``
     - any
     - A flush command is waiting, held until ``flush_done``
   * - ``flush_done``
     - any
     - Pulse from the flush unit at the end of a flush
   * - ``back_busy``
     - any
     - A row is issued but not yet written, or a flush or the clear runs
   * - ``main_ready``
     - any
     - The main domain is out of reset and the clear has finished


Pipeline
--------

At eight lanes one footprint row is issued per cycle. The table follows the
first channel of a record through an empty pipeline, counting from the
visibility beat's handshake (cycle 0), with both kernel words read from the
table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Row cycle
     - Stage
   * - 1
     -
     - Walker. Coordinates, origin, phases and row range are registered, and
       so is the phase compare, so the table's chip enable comes from a flop.
   * - 2
     -
     - Kernel read of the v word
   * - 3
     -
     - Kernel read of the u word
   * - 4
     - R
     - Row issue. The row descriptor is registered.
   * - 5, 6
     - R+1, R+2
     - Row multiply, rounding and saturation
   * - 7
     - R+3
     - Lane multiply. The bank read address is loaded at the end of the
       cycle.
   * - 8
     - R+4
     - Lane rounding, products registered. The bank captures the read address
       at the end of the cycle.
   * - 9
     - R+5
     - Bank read data. Products are rotated into bank order and registered,
       and so are the forward match flags.
   * - 10
     - R+6
     - Accumulate and forward into the sum register
   * - 11
     - R+7
     - The sum register drives the write port. The bank writes at the end of
       the cycle.

The first cell write comes at cycle 11, within the bound of 15 given in the
interface document. A channel with all eight rows in the subgrid occupies the
row stage for 8 cycles, and a record for 32. The kernel fetch runs one channel
ahead of the row issue, so its two reads cost no cycle while a channel takes
two or more row cycles.

At four lanes every issued row takes two half-row cycles, columns 0 to 3 and
then 4 to 7, each timed as its own row cycle in the table. Half-row h is
rotated by (x0 + 4h) mod 8. A half-row with no column in the subgrid still
takes its cycle, which keeps the issue logic the same for every row.


Bank mapping and forwarding
---------------------------

Cell (c, y, x) lives in bank x mod 8 at word {c[1:0], y[3:0], x[3]}. The bank
word holds {im[31:0], re[31:0]}. The eight columns of a footprint row are eight
consecutive values of x, so they fall in eight different banks, and the
rotation of a row is the bank of its lane 0, x0[2:0]. Each bank sees at most one
read and one write per cycle. A negative or crossing x0 needs nothing special,
because only x0[2:0] and bit 3 of each in-range column are used.

The accumulators work in bank order. The write-side rotator turns the lane
products into bank order before the add, so the values of one cell stay in one
accumulator and every forward is local to one bank.

A row issued in cycle R has its read address captured at the end of R+4 and
its write at the end of R+7. A later row issued at R+d reads at the end of
R+d+4. For d of 1 or 2 that read comes before the earlier write and returns an
old value. For d of 3 it falls on the same edge as the write, and the macro
returns an unknown value. From d of 4 on the read sees the write. Rows and
whole channels outside the subgrid take no cycle, so the same channel of two
consecutive records can update one cell 1, 2 or 3 row cycles apart.

Each accumulator therefore keeps three registers with their word addresses and
valid bits: the sum register (distance 1) and two history registers (distances
2 and 3). It takes the newest register whose word matches, or else the bank
data, and adds the product. The match is computed from the row descriptor at
issue and registered at R+5, so the loop from the sum register through the
four-way select and the 32-bit adder back to the sum register closes in one
cycle. The adders are parallel-prefix adders, for the reason given in
Exercises in DAT110 Methods for Electronic System Design and Verification,
section 3.1.


Kernel fetch and reuse
----------------------

The walker compares each channel's phases with the held tags in the cycle
before the fetch and registers the result. The fetch then reads at most two
words, v first, into one of the two tap buffers of each axis. One buffer serves
the row stage and lanes for the current channel while the other is filled for
the next.

A matching tag reuses the buffer that holds those taps without a read.
Consecutive channels land on the same phase when the step between them does
not cross a phase boundary, which is common on short baselines. The tag rules
and their counters are given in the interface document.

The kernel table has one port. APB reaches it only while the block is idle,
and while an APB table access runs the ingress issues nothing, so the fetch and
APB do not compete for the port. A table write invalidates both tags.


Flush and clear
---------------

A flush command leaves the ingress as ``flush_request``. The flush unit waits
until the front end and back end are empty, which means that every earlier
update has been written. It then reads two banks in each of 512 cycles, beat i
reading banks 2 * i[1:0] and 2 * i[1:0] + 1 at word {i[8:7], i[6:3], i[2]}.
Each word is written to zero in the cycle after its read, never on the same
edge, and the next read of that bank comes four beats later at another word.

The read-side rotator places the two bank words in beat order, and the beats go
through a four-entry skid buffer to ``m_axis``. The output flops drive the pins
directly. The read stalls on the skid buffer's registered fill level, so
``m_axis_tready`` reaches only the skid buffer's own control flops. Records
behind a flush wait until it ends.

After ``reset`` falls the flush unit runs the clear. In cycle n of the 128 every
bank writes zero to word n. ``main_ready`` rises when the clear ends.


Clocks, resets and crossings
----------------------------

``clk`` drives everything except the APB register file, which runs on
``pclk``. The two clocks are asynchronous.

``rst_n`` is sampled by one flop at the pin, whose output ``reset`` resets every
register on ``clk`` one cycle later. The flops of ``s_axis_tready`` and
``m_axis_tvalid`` clear directly from the raw ``rst_n``, so both ports close on
the first edge that samples it low. Gating the port with ``rst_n`` after the
flop would leave 62 ps (see `Budgets`_). ``apb_presetn`` likewise gives
``apb_reset`` through one pin flop, and the flop of ``apb_pready`` clears
directly from the raw ``apb_presetn``. Every register has a synchronous reset
or none. Datapath registers, handshake payloads and the ``pclk`` synchronizers
of main-domain status have no reset.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - ``hold``
     - pclk to clk
     - ``kano_sync``, reset by ``reset``
   * - ``idle``, ``ready``
     - clk to pclk
     - ``kano_sync`` without reset
   * - Request
     - pclk to clk
     - ``kano_sync``, reset by ``reset``. The main domain acts once, on its
       rising edge.
   * - Acknowledge
     - clk to pclk
     - ``kano_sync`` without reset
   * - Request payload (kind, address, 96-bit data)
     - pclk to clk
     - Held while the request is high, no reset
   * - Response payload (error, 96-bit data or 32-bit counter)
     - clk to pclk
     - Held while the acknowledge is high, no reset

A ``KCMD`` write or a counter read raises the request with its payload. The
main domain checks ``main_ready`` and idle, carries out the access or returns an
error, loads the response and raises the acknowledge. The APB side completes
the access when it sees the acknowledge, then lowers the request, and the main
domain lowers the acknowledge in turn. Because payloads have no reset and the
main domain acts only on a rising request, a reset of either side in the middle
of a handshake never delivers a cleared word as valid. After ``apb_presetn``
the APB side keeps the request and ``apb_pready`` low for at least four
``pclk`` cycles and then until the synchronized acknowledge is low, so an old
acknowledge cannot complete a new access.

The crossings are constrained by ``set_max_delay -ignore_clock_latency`` of
0.909 ns in both directions and ``set_false_path -hold`` between the clocks.
The bound of one ``clk`` period keeps every payload bit settled before the
synchronized request or acknowledge that follows it is used, two destination
edges after it arrives. No other exception is set between the clocks.


Modes and scan
--------------

The block has two modes. In ``func`` the clocks run at 1.1 GHz and 200 MHz. In
``shift`` both clocks run at 10 ns and ``scan_en`` is high.

Every flop is a scan flop with a synchronous reset. Nine chains are stitched by
location after placement, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``, and
no chain crosses a clock. The RTL declares the scan ports and ties
``scan_out`` low, and the flow connects them. From release 1.2 the clock-tree
stage stitches each chain again once the tree is built, before any hold
repair (``flow/scan_order.tcl``): the chain keeps its flops, count, clock,
scan ports, port buffers, first flop and last flop; the rest is cut along the
placement-time path into stretches of 128 flops, and inside a stretch the
flops are grouped by the net on their clock pin and the groups go in
decreasing mean clock arrival at the fast corner, each in its placement
order. On the groups' means a hop's capturing clock then comes no later
than its launching clock, except where one stretch gives way to the next and
at the fixed first and last flops. No flop moves. The stage traces the
result from the scan ports and stops unless every chain kept its flops,
count, clock and ends. The shift order therefore follows the clock tree, and
``make handoff`` writes it from the final netlist
(``kano_grd_scan_chains.txt``, kept in ``views/``). ``scan_en`` drives the test input
of every register clock gate, so every gated flop shifts. The SRAM macros are
not in the chains, and their clock gates stay closed in ``shift`` (see `Clock
gating`_), so a shift neither reads nor writes them. In ``func`` ``scan_en`` is
0.

The memories' contents do not survive a scan session. On the first ``func``
edges after a shift the macro gates follow enables that were scanned in, so a
bank or the kernel table can take a stray write before ``rst_n`` clears the
control flops. The banks are zeroed by the clear that follows ``rst_n`` (see
`Flush and clear`_). The kernel table must be loaded again after any scan
session.


Clock gating
------------

Every register group with an enable sits behind a ``kano_clock_gate``: the
ingress, walker, tap buffers, multiplier input registers, lane and accumulator
registers, bank write data, flush unit and counters. The multiplier input
registers hold their value while no row is issued, which gives the multipliers
operand isolation without extra gates. The wrapper is a latch
that is transparent while the clock is low, and an AND gate. Synthesis maps it
to the kit's integrated clock gate.

Every register gate's enable includes its own domain's reset (``reset`` or
``apb_reset``), because a synchronous reset needs a clock edge. Flops without
an enable, such as the synchronizers and the reset pin flops, are not gated.
At least 85% of flops must be gated.

Each macro clock pin has a gate of its own in the macro's wrapper, 17 in all.
The macros' models charge energy on every clock edge whatever their enables
do (see `Power`_), so these gates remove the edges of cycles without an
access.

.. list-table:: Macro clock gates
   :header-rows: 1
   :widths: 18 20 16 10 36

   * - Macro
     - Gate
     - Gated clock
     - Pin
     - Enable, ANDed with ``~scan_en``
   * - Bank b
     - ``banks[b].bank_unit.u_read_gate``
     - ``read_clock``
     - ``rclk``
     - Accumulate read enable or flush read enable
   * - Bank b
     - ``banks[b].bank_unit.u_write_gate``
     - ``write_clock``
     - ``wclk``
     - Accumulate write enable or zero write enable
   * - Kernel table
     - ``ktable.u_table_gate``
     - ``table_clock``
     - ``clk``
     - ``fetch_clock_enable`` or ``access_enable``

The macros' own enables (``ren_in``, ``wen_in``, ``ce_in``, ``we_in``) are the
same as without the gates, so a gate that opens in a cycle without an access
changes nothing. A gate's enable must therefore be true in every cycle in
which its macro's enable is true, and may be true in others. A missed edge
would show as a lost update or a stale kernel word. The bank enables are flops
of the accumulators and the flush unit, and each bank gate takes the same OR of
them that drives the macro's ``ren_in`` or ``wen_in``. ``access_enable`` is a
flop of the crossing logic.

The kernel fetch's table enable, ``fetch_enable``, is formed through the fetch
handshake (``channel_take``, which takes in the row stage's ``fetched_take``).
The table gate takes ``fetch_clock_enable`` instead, the same function written
on six flops in two levels of logic::

   fetch_clock_enable = (fetched_valid & fetched_first & fetched_read_u)
                      | (channel_valid & channel_read_v & ~(fetched_valid & current_valid))

The first term is the u read of the channel that entered the fetch register at
the last edge. The second is the v read of the walker's channel, which the
fetch register takes unless it is full and the row stage still holds a current
channel (``fetched_take`` is ``fetched_valid & ~current_valid``). A v read
held back because the port serves a u read falls in a cycle that the first
term enables anyway. ``current_valid`` is the row stage's own flop, so no
enable passes through the row stage's logic. An enable built from the fetch
register's valid bits alone would be wrong, because a channel taken into an
empty fetch stage reads its v word in a cycle in which only the walker's valid
is set, and the row taps would then be stale. The looser condition of either
valid bit is correct but keeps the table clock running in every cycle at full
load.

The macro gates are closed in ``shift``: the enable is ANDed with the inverse
of ``scan_en`` and the test input is tied low. Their enables leave the reset
out, because the macros have none. The gates are not flops, so they do not
change the gated share.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 18 24

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Grid banks, 128 x 64, one read and one write port
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247
   * - Kernel table, 256 x 128, single port
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - 1,404

The nine macros take 3,651 um2. Their pins are on the left edge on M4, and
they obstruct M1 to M4. The kit's model of the register file has the wrong
ports, so the project keeps its own simulation models in ``sim/``. The bank
model returns an unknown value when one word is read and written on the same
edge. Each bank's write mask is tied to all ones.

The macros' Liberty models are typical only. Sign-off derates them by 10%, and
every figure that rests on them, timing at the macro pins and all SRAM power,
is an estimate.

The macros have about 750 live inputs (80 per bank and 106 on the table), and
each needs about 63 ps of hold at the fast corner. Their clock pins are
clocked about 70 ps (slow corner) ahead of the mean of the flops that drive
them. This removes most of the several thousand hold buffers that the inputs
would otherwise need, and the inputs have setup slack to spare.

Each macro's clock gates (see `Clock gating`_) stand beside its clock pins,
just outside the pin channel's placement blockage: west of each bank and east
of the mirrored kernel table. They are ICGx4, which gives about 45 ps of slew
at a 25 fF clock pin at TT against the 60 ps limit; the ICGx2 that synthesis
picks gives about 80 ps. The gates are kept off the clock while the register
tree is built. Then each macro's gates hang on a branch of their own from a
point of the tree early enough for the lead, 20 to 110 um away: a tap buffer
(BUFx8) at the tree point drives the wire to the gates, and past 55 um a
second buffer repeats it halfway. The tree net thus sees one buffer input.
When the gates hung on the tree net directly, their wire loaded it, a subtree
came 40 ps late and the register skew at the slow corner rose from 101 to
130 ps (a trial before run 15, recorded with it). Both gates of a bank share one branch, so ``rclk`` and ``wclk`` stay
within a few ps of each other. The tree point is chosen on measured delay in
eight rounds (``flow/cts_after.tcl``).


Floorplan
---------

The outline is a rectangle about twice as wide as tall with a notch in the
north-east corner, a third of the width by two fifths of the height. The notch
holds the transpose buffer of the shared FFT engine and contains no cells,
pins, wires or straps.

The first estimate is 6,600 um2 of cells and 3,651 um2 of macros. At the
starting utilization of 54% that needs (6,600 + 3,651) / 0.54, about 19,000 um2
of core. With width W = 2H the notched area is 2H^2 - (2H/3)(2H/5) =
26H^2/15, so H is about 105 um, W about 210 um and the notch about 70 x 42 um.
Trial synthesis replaced these figures (see `Trial synthesis`_), and the
outline was then fixed at RTL freeze with the sizes below. The core lies 1.08 um
inside the die on every edge, the notch's included, and the notch is the same
size in both.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 211.464 x 106.92 um
   * - Notch, north-east corner
     - 69.768 x 41.85 um
   * - Core
     - 209.304 x 104.76 um
   * - Core less notch
     - 19,006.9 um2
   * - Utilization over the notched core at floorplan
     - 53.7% (run 12)

The specification's limits hold the outline with a goal on the sign-off figure
``die_area_um2``, the die's bounding box with the notch included, of at most
22,610 um2. Run 12 reports 22,609.7 um2. Its first sign-off ran before the goal
was added, and a second whole sign-off of the same block under the new limits
passes the goal (run 12, second sign-off). Signals route on M1 to M7.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 46 12 22

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``s_axis_*``
     - 132
     - M4, M6
   * - East, below the notch
     - ``m_axis_*``
     - 131
     - M4, M6
   * - South
     - ``apb_*``, ``pclk``, ``apb_presetn``, ``scan_*``, with ``clk`` and
       ``rst_n`` near the middle
     - 104
     - M5, M7

Data flows from west to east. The kernel table stands in the west third,
mirrored so that its pins face the kernel fetch. Signals that cross it use M5
to M7 or the strip it leaves free. The eight banks wrap the notch's inner corner
in two groups of four, one below the notch and one west of it. All bank pins
face west, with a routing channel on each pin side. The banks are placed in R0
and the kernel table in MY.

.. list-table:: Regions
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West third
     - Ingress next to the record pins, walker, kernel fetch, kernel table
   * - Middle third
     - Row stage and lanes, the lanes in column order starting just east of
       the kernel table, and the bank group west of the notch with its
       accumulators
   * - Pocket south-west of the notch's inner corner
     - Write-side rotator
   * - East third, below the notch
     - Bank group below the notch with its accumulators, read-side rotator,
       flush unit and output skid buffer next to the flush pins
   * - South strip
     - APB register file and crossings above the APB pins

Each accumulator sits at its bank's pins. Pipeline registers are grouped by
data flow as in Exercises in DAT110 Methods for Electronic System Design and
Verification, section 4.2, so that each lane's registers stay with the lane.
The lane multipliers and both rotators converge on the bank pins near the
notch's inner corner, where the worst congestion is expected. The middle third
holds four banks with their channels (about 2,000 um2) as well as the lanes
(about 3,600 um2 before repair) in about 7,350 um2, so it fills first. Region
sizes come from the per-unit table of trial synthesis, with room for repair,
clock and hold buffers.


Spares
------

From release 1.3 the base layers carry spare cells, so that a functional
change after tape-out can be made in metal alone. A spare island is 16 LVT
cells placed together: 2 ``INVx2``, 2 ``NAND2xp5``, 2 ``NOR2xp33``,
``AOI21xp5``, ``OAI21xp5``, ``OA21x2``, ``AO21x1``, ``AOI22xp5``,
``XOR2xp5``, ``BUFx4`` and one ``SDFHx1`` (the block's own scan flop), with a
``TIELOx1`` and a ``TIEHIx1`` for their inputs, 1.46 um2 in two rows of
2.7 um. LVT, because a metal-only change cannot change a cell's threshold and
a patch on a near-critical path needs the faster cell. The cells are named
``spare_<island>_<cell>``, with the island a two-digit number and the cell
one of ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
``nor2_1``, ``aoi21``, ``oai21``, ``oa21``, ``ao21``, ``aoi22``, ``xor2``,
``buf``, ``flop``, ``tielo`` and ``tiehi``.

Every input is tied (the inputs of the NAND2s, the AOI22, the OA21 and the
AO21 high, the rest low) and every output is open. The gates and tie cells are
``dont_touch``, so that no repair removes or resizes them; the spare flop is
not, since the tree builder stops on a ``dont_touch`` flop, and its ``CLK``,
``D``, ``SI`` and ``SE`` are tied low, so it is neither a clock sink nor on a
chain.

Every row site lies within 20 um (Manhattan) of an island's centre, and each
control unit (``apb``, ``cdc``, ``counters``, ``ingress``, ``flush``) has an
island within 10 um of its cells' centroid. The islands stand on a square grid
turned 45 degrees with 24 um between nearest islands, the lattice that covers
most per island with distance counted Manhattan (its interior lies within
17 um of an island). A grid point in a macro, a halo, a pin channel or a bin
of 5.4 um over 70% placement density moves to the nearest free point; islands
are then added where the macros' channels and the edges leave a site over
18.5 um from one (1.5 um is left for legalisation) or a control unit's
centroid over 8 um from one, and islands that neither reach needs are taken
out again. The islands are created on the global placement, before it is
legalised (``flow/spares.tcl``, part of the placement stage).

Spares draw leakage only, since no input switches. Every project script that
walks the block's cells leaves them out by name and prints how many: the
placement stage's ``check_setup``, the scan stitch and re-stitch with its
chain check, the ECO's threshold swaps and leakage recovery, the gated and
SLVT shares, the hold account and the scan shift simulation. The project's own
check (``scripts/check_spares.py``) holds the placed and the final database to
this section; ``make handoff`` writes the spare list (``kano_grd_spares.txt``).


Power
-----

Run 12 gives the power below at full load, quarter load and idle. The macros'
figures are estimates, since they rest on the fake macros' typical Liberty.

.. list-table:: Power at TT, run 12 (mW)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Block
     - Standard cells
     - Macros
     - Macros' share
   * - Full
     - 110.17
     - 28.49
     - 81.68
     - 74.1%
   * - Quarter
     - 89.34
     - 8.20
     - 81.14
     - 90.8%
   * - Idle
     - 82.15
     - 1.18
     - 80.97
     - 98.6%

The macros' figure hardly follows the load, because most of it does not
depend on accesses. The Liberty of both macros gives ``rclk`` and ``wclk``
(``fakeregfile_128x64``) and ``clk`` (``fakeram_256x128``) a rise and a fall
energy of 1.345 pJ each, with no ``when`` condition. Every clock edge is
charged whatever the enables do, 2.69 pJ a cycle on each clock pin, or
2.96 mW at 1.1 GHz. A bank has two clock pins, so the nine macros draw
50.3 mW from their clocks in all three runs.

.. list-table:: Macro power, run 12 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Full
     - Quarter
     - Idle
   * - Clock pins, 8 x 5.92 + 2.96
     - 50.31
     - 50.31
     - 50.31
   * - Leakage, 9 x 0.129
     - 1.16
     - 1.16
     - 1.16
   * - Read data nets driven by the macros
     - 0.71
     - 0.17
     - 0.00
   * - Added by sign-off, 8 x 3.5 + 1.5
     - 29.50
     - 29.50
     - 29.50

Sign-off adds the specification's per-macro figures (3.5 mW for each bank and
1.5 mW for the kernel table at full rate) to the Liberty power in every run,
idle included. At idle, therefore, 50.3 mW of the macros' 81.0 mW is their
clocks running. Whether a production memory also charges every clock edge must
be read from its own Liberty. The idle and quarter-load targets are ratios of
standard-cell power and leave the macros out.

The figures above were measured before the macro clock gates were added, and
run 13 gave the same. The clock edges of cycles without an access, 50.3 mW of
the macros' 81.0 mW at idle, are the reason for those gates (see `Clock
gating`_). Each gate removes its macro's clock edges in cycles without an
access. The 29.5 mW added by sign-off does not depend on the clocks and stays.

Run 15, with the gates, gives the power below. The banks' clock pins rise in
every cycle at full load, in one cycle in four at quarter load and never at
idle, and the kernel table's in 23.6%, 6.0% and 0% of cycles, so the macros'
clock power falls from 50.3 mW in every run to 48.1, 12.0 and 0 mW.

.. list-table:: Power at TT with the macro clock gates, run 15 (mW)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Block
     - Standard cells
     - Macros
     - Block in run 12
   * - Full
     - 108.08
     - 28.65
     - 79.44
     - 110.17
   * - Quarter
     - 50.99
     - 8.14
     - 42.85
     - 89.34
   * - Idle
     - 31.71
     - 1.05
     - 30.66
     - 82.15

Release 1.2 (run 17) stitches the scan chains by clock arrival, which removes
3,157 hold buffers, and its ECO moves 32,140 logic cells with setup slack to
spare from LVT to RVT, whose leakage is about a tenth (see `Modes and scan`_
and the run record).

.. list-table:: Power at TT, release 1.2, run 17 (mW)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Block
     - Standard cells
     - Macros
     - Block in run 16
   * - Full
     - 107.22
     - 27.78
     - 79.44
     - 108.08
   * - Quarter
     - 50.76
     - 7.91
     - 42.85
     - 50.99
   * - Idle
     - 31.67
     - 1.01
     - 30.66
     - 31.71

Release 1.3 (run 18) adds 880 spare cells (see `Spares`_), which draw 0.75 uW
of leakage at TT and switch nothing; the block's power stays within 0.08 mW of
release 1.2's at every load, the spares and a new placement and tree together.

.. list-table:: Power at TT, release 1.3, run 18 (mW)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Block
     - Standard cells
     - Macros
     - Block in run 17
   * - Full
     - 107.30
     - 27.87
     - 79.43
     - 107.22
   * - Quarter
     - 50.81
     - 7.96
     - 42.85
     - 50.76
   * - Idle
     - 31.71
     - 1.05
     - 30.66
     - 31.67


Power grid
----------

The block has one supply pair, VDD and VSS. ``flow/pdn.tcl`` builds three
grids with pdngen: a core grid that follows the notched outline, so that no
strap enters the notch, a grid over each bank, and a grid over the kernel
table. Straps come in pairs, VSS first and VDD one width plus the spacing
further on. An offset is measured to the centre of the first VSS strap, from
the core's south-west corner in the core grid and from the macro's in a macro
grid. A pitch runs from one strap of a net to the next strap of that net.

.. list-table:: Core grid (um)
   :header-rows: 1
   :widths: 10 14 10 12 10 10 34

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Offset
     - Joined to
   * - M1
     - horizontal
     - 0.018
     -
     - 0.54
     - 0
     - M2, along the rail
   * - M2
     - horizontal
     - 0.018
     -
     - 0.54
     - 0
     - M5, at every crossing
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - M6
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - M7, cut pitch 0.078
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 21.6
     - 2.0
     - M8
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - 4.0
     - M9, cut pitch 0.114
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - 2.0
     - Supply pins

The M1 and M2 rails follow the 0.27 um cell rows, so each net has a rail every
0.54 um. The rails join M5 through a stack of V2, V3 and V4 with three, two and
two cuts. The vias from M6 to M7 and from M8 to M9 are given a cut pitch
because pdngen's default arrays break the V6 spacing and the M8 to M9 cut
rules.

.. list-table:: Grid over each bank (um)
   :header-rows: 1
   :widths: 10 14 10 12 10 10 34

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Offset
     - Joined to
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 1.08
     - 0.3
     - The bank's M4 supply pins, M6
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 4.18
     - 0.5
     - M6, cut pitch 0.078, and M8
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 8.4
     - 1.0
     - M9, cut pitch 0.114
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 8.36
     - 1.0
     - Supply pins

The bank grid covers the macro and a 1.08 um halo around it and replaces the
core grid's M7 to M9 over both bank groups. Each bank gets eight M5 pairs
across its 45 pairs of M4 supply pins, two M7 pairs, four M8 pairs and one M9
pair. The core grid's M6 straps cross the banks and join the bank grid's M5
and M7. Over the kernel table, M5 straps of the same width at a 1.08 um pitch
(offset 0.3) tie its M4 supply pins to the core grid's M6, and the core grid's
M6 to M9 pass over it.

The block's supply pins are the M9 straps. pdngen makes pins of the core
grid's straps alone, so ``flow/supply_pins.tcl`` makes every other M9 strap of
VDD and VSS a pin too, which adds the banks' straps. In run 12 VDD has 22 pin
shapes and VSS 23, eight of each over the banks. Sign-off holds every pin shape
at the supply.

Static drop is limited to 3% of 0.7 V, 21 mV, on each rail. The block is flat,
so the whole 21 mV is its own, measured from its M9 supply pins. The grid is
sized for the full-load power of run 12 (see `Power`_), 110.2 mW or 157 mA on
each rail, with the macros' estimate included.

* The standard cells draw 28.5 mW, 40.7 mA over the 15,355 um2 of core outside
  the macros, a mean of 2.65 uA/um2. The core grid is sized for twice the mean,
  J = 5.3 uA/um2, to allow for clustering (run 12's hottest 21.6 um square of
  cells draws 5.3 uA/um2).
* A bank draws 9.6 to 9.7 mW, 13.8 mA over its 8.36 x 33.6 um, or 49 uA/um2.
  The kernel table draws 4.6 mW over 1,404 um2, which is close to J, so the
  core grid serves it.

Sheet resistances are those of the sign-off drop analysis for ASAP7: M1
1.268, M2 0.832, M4 0.487, M5 0.463, M6 0.380 and M7 to M9 0.401 ohm/square,
and per cut V2 and V3 17.2, V4 and V5 11.8, V6 and V7 8.2, and V8 6.3 ohm. A
strap of width w at pitch p, loaded at J and fed at points L apart, drops
J p (R / w) L^2 / 8 at its middle, where R is the sheet resistance. A via
array of n cuts that feeds a p x L patch drops J p L R_cut / n.

.. list-table:: Drop estimate of the core grid at J = 5.3 uA/um2
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Fed every (um)
     - Drop (mV)
   * - M1 and M2 rails, 27.9 ohm/um together
     - 5.4 (M5)
     - 0.29
   * - V2 to V4 stack, 20.2 ohm
     -
     - 0.31
   * - M5
     - 5.4 (M6)
     - 0.40
   * - V5, two cuts
     -
     - 0.91
   * - M6
     - 21.6 (M7)
     - 2.20
   * - V6, 28 cuts
     -
     - 0.18
   * - M7
     - 21.6 (M8)
     - 4.92
   * - V7, 147 cuts
     -
     - 0.14
   * - M8, up to 2.1 um from an M9 strap to its M7 strap
     -
     - 1.30
   * - V8, 196 cuts
     -
     - 0.08
   * - Total
     -
     - 10.7 (1.5%)

The sum takes the worst point of every level at once, so it bounds the drop
from above. The largest term is M7, and with M7 to M9 at one pitch p it is
J R p^3 / (8 w). At 0.544 um, the widest entry of the M7 width table, a share
of 7 mV allows p up to 24.3 um, so 21.6 um (four M6 pitches) is used, and at
twice that pitch the M7 term alone would be 39 mV. M6 spans 21.6 um between M7
straps, and a 3 mV share allows an M6 pitch of up to 7.4 um at 0.288 um. M5
sets the span of the rails, and 0.5 mV on the rails allows an M5 pitch of up
to 7.1 um. Both use 5.4 um, 20 rows, so that M5 and M6 form a square mesh. The
pairs take 6% of the M5 tracks, 12% of M6 and 8% of M7, which also route
signals. M8 and M9 are 1.6 um wide, below the 1.805 um at which the kit's
minimum-cut rule starts, at the M7 pitch, so that each M7 pair lies within
about 2 um of an M9 pair.

A bank needs a grid of its own. With the core grid alone, a bank would be
reached by one M7 pair at most, and M6 would carry its 13.8 mA up to 10.8 um
sideways, about 16 mV on that level alone. Even with M7 straps over the bank,
M8 at the core pitch would feed them only every 21.6 um, which leaves 8.8 mV on
M7. The bank grid halves the bank's width for M6, feeds M7 every 8.4 um and
gives the bank its own M9 pins.

.. list-table:: Drop estimate of the grid over a bank at 13.8 mA
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Fed every (um)
     - Drop (mV)
   * - V4, two cuts at each of 360 crossings with the bank's M4 pins
     -
     - 0.23
   * - M5, 1.08 um pitch
     - 5.4 (M6)
     - 0.75
   * - V5, two cuts at about 50 crossings
     -
     - 1.64
   * - M6
     - 4.18 (M7)
     - 0.77
   * - V6, 28 cuts
     -
     - 0.33
   * - M7, two straps
     - 8.4 (M8)
     - 1.34
   * - V7, 147 cuts
     -
     - 0.10
   * - M8, from the M9 strap to the farther M7 strap (VDD 2.6 um, VSS 3.7 um)
     -
     - 1.13 (VDD), 1.60 (VSS)
   * - Total
     -
     - 6.3 (VDD), 6.7 (VSS)

Run 12 measured 8.5 mV (1.22%) on VDD and 8.7 mV (1.24%) on VSS. The worst VDD
point is a clock buffer above bank 7, under the notch's south edge, and the
worst VSS point an accumulator flop at the south-east corner of bank 3, next to
the notch's inner corner. Both lie at the edge of a bank grid, where the core
grid has no M7 to M9. Run 11, in which the banks' M9 straps were not yet pins,
fed the banks along M8 from the core's straps and measured 17.4% on VDD and
12.6% on VSS at bank 3.

Because sign-off holds the M9 pins at the supply, M9's own resistance, 0.401 ohm/square or 0.25 ohm/um for a 1.6 um strap, enters only
the chip's share of the drop, which is budgeted at chip level. At full load a
core M9 strap carries about 0.18 mA per um of its length (the block's mean of
8.3 uA/um2 over 21.6 um), and a bank's M9 strap about 0.5 mA per um. Fed by
the chip at points s apart, a core strap drops 0.18 mA/um x 0.25 ohm/um x
s^2 / 8, which is 2.2 mV at s = 20 um and 14 mV at s = 50 um, so the chip
grid must reach every M9 pin at short intervals along its length.


Budgets
-------

The main clock period is 909 ps. Setup uncertainty takes 27 ps, leaving
882 ps. The 5% derate raises late paths by 1.05, so a register-to-register
path has about 882 / 1.05 = 840 ps of nominal delay for clock to output, logic
and setup, less the derate on the unshared part of the clock tree. The budget
applies with scan flops and clock gates in place and with the synchronous reset
in every flop's data path.

.. list-table:: Port budgets at the slow corner
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Outside
     - Inside
   * - ``s_axis_*`` and ``rst_n`` in
     - 410 ps
     - 909 - 27 - 410 = 472 ps to the first register
   * - ``s_axis_tready`` out
     - 410 ps
     - 472 ps from the clock root to the pin
   * - ``m_axis_tready`` in
     - 360 ps
     - 909 - 27 - 360 = 522 ps into the skid buffer
   * - ``m_axis_*`` out
     - 360 ps
     - 522 ps from the clock root to the pin
   * - ``apb_*`` in and out
     - 2.5 ns
     - 5,000 - 150 - 2,500 = 2,350 ps

The clock insertion delay of a port register adds to an input budget and is
taken from an output budget. The port registers therefore sit at the pins on
short clock branches. A combinational path from ``rst_n`` to ``s_axis_tready``
would have 909 - 27 - 410 - 410 = 62 ps, which is why those flops clear from
the pin instead. A combinational path from an APB input to an APB output would
have 5,000 - 2,500 - 2,500 - 150 = -150 ps before any logic, which is why the
APB outputs come from flops.

.. list-table:: Other budgets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Hold, fast corner
     - 8 ps uncertainty
   * - Crossings
     - 909 ps maximum delay, no hold check
   * - Scan shift
     - 10 ns on both clocks, 2.5 ns at every port
   * - SLVT cells
     - At most 25% of cells, LVT unrestricted
   * - Hold buffers
     - About 10% of cells, mostly at macro inputs and on scan paths
   * - Idle standard-cell power
     - At most 15% of full load
   * - Quarter load (records in one slot in four)
     - At most 40% of full load
   * - Gated flops
     - At least 85%
   * - Static IR drop
     - 21 mV on each rail

The paths expected to limit the clock are the accumulate and forward loop, the
lane multipliers and rotators at the bank pins near the notch corner, and the
phase compare that enables the kernel table, which is registered in the walker
so that it resolves at the start of the cycle.


Trial synthesis
---------------

The figures below come from the first synthesis at full size. They set the
region sizes and the outline, which is then fixed at RTL freeze.

.. list-table:: Units after synthesis (LANES = 8, LVT, before scan replacement)
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - Unit
     - Instances
     - Cells
     - Area (um2)
     - Flops
   * - ``kano_ingress``
     - 1
     - 723
     - 130.4
     - 317
   * - ``kano_walker``
     - 1
     - 1,703
     - 189.1
     - 153
   * - ``kano_kfetch``
     - 1
     - 1,292
     - 206.3
     - 476
   * - ``kano_ktable`` (wrapper)
     - 1
     - 117
     - 9.0
     - 0
   * - ``kano_row``
     - 1
     - 2,864
     - 359.9
     - 280
   * - ``kano_lane``
     - 8
     - 20,656
     - 2,561.7
     - 1,632
   * - ``kano_rotator``
     - 2
     - 3,933
     - 388.6
     - 28
   * - ``kano_accum``
     - 8
     - 9,523
     - 1,559.0
     - 2,928
   * - ``kano_bank`` (wrappers)
     - 8
     - 832
     - 77.4
     - 0
   * - ``kano_flush``
     - 1
     - 1,796
     - 268.1
     - 572
   * - ``kano_counters``
     - 1
     - 1,523
     - 191.3
     - 224
   * - ``kano_apb``
     - 1
     - 1,556
     - 197.4
     - 254
   * - ``kano_cdc``
     - 1
     - 757
     - 103.7
     - 223
   * - ``kano_grd`` (pin flops)
     - 1
     - 20
     - 1.7
     - 2
   * - Total
     -
     - 47,295
     - 6,243.7
     - 7,089

The table is from the synthesis of run 6 (``runs/06-registered-idle.rst``).
There are 105 clock gates, and 98.9% of the flops sit behind one of them.
Scan replacement adds 517 um2. After placement the block has 42,263 logic
cells (6,383 um2), 3,801 taps and endcaps and the nine macros, so with the
clock tree and hold buffers still to come the placed count lands near the
planned 50,000.

.. list-table:: Sizing decisions
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Chosen
   * - ``LANES``
     - 8
     - 8
   * - Core area (um2)
     - 19,000
     - 19,006.9 (21,926.7 less the notch's 2,919.8)
   * - Outline width x height (um)
     - 210 x 105
     - die 211.464 x 106.92, core 209.304 x 104.76
   * - Notch width x height (um)
     - 70 x 42
     - 69.768 x 41.85 (die)
   * - Utilization over the notched core
     - 54%
     - 53.8% at floorplan (run 6)
   * - Scan chain length, ``clk`` chains and ``pclk`` chain (flops)
     -
     - to be measured


Verification
------------

The specification and a bit-exact reference model in ``model/`` come first.
The self-checking top-level testbench is written from the interface document,
independently of the RTL. Every run compares every flushed cell and every
counter with the reference model.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Sustained full load with every footprint inside the subgrid. Prints
       ``FIGURE channel_cycles N`` and gives the activity for full-load power.
   * - ``test=quarter``
     - Records in one slot in four, for quarter-load power
   * - ``test=idle``
     - Clocks running with no records, for idle power
   * - ``test=forward``
     - Updates of one cell at distances 1, 2 and 3 row cycles, made by
       skipped rows and channels
   * - ``test=edges``
     - Footprints on and beyond every edge, negative coordinates, channels
       wholly outside, dropped-cell counts
   * - ``test=rounding``
     - Rounding ties of both signs, the row saturation case, extreme taps and
       values
   * - ``test=kernel``
     - Table load and read-back, reuse and tag invalidation, ``KCMD`` while
       busy
   * - ``test=flush``
     - Flush under ``m_axis_tready`` backpressure, flush of an empty subgrid,
       flush with updates in flight, flushes back to back
   * - ``test=framing``
     - Every pair of beat kinds
   * - ``test=main_reset``
     - ``rst_n`` alone in mid-traffic, mid-flush and at each handshake phase,
       one-cycle resets, a beat and an access in the first cycle after the
       clear
   * - ``test=apb_reset``
     - ``apb_presetn`` alone in mid-traffic and at each handshake phase,
       one-cycle resets across the phases of ``clk`` and ``pclk``, an access
       in the first cycle after
   * - ``test=hold``
     - Hold between header and visibility, a table load with a header
       pending, idle reached under hold

.. list-table:: Project tests
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Content
   * - ``tests/accum``
     - Accumulator alone. Forwarding at each distance, newest match,
       bank data path.
   * - ``tests/latency``
     - First cell write of a record into an idle block, measured at the
       datapath boundary against the bound of 15 cycles
   * - ``tests/fourstate``
     - Short four-state simulation in Icarus. No control output is unknown
       after reset.
   * - ``tests/lanes4``
     - The testbench built with ``LANES`` = 4
   * - ``tests/crossreset``
     - Icarus, at the ports of ``kano_grd``. APB accesses while ``rst_n`` is
       low, after the first ``apb_presetn`` and after a second one, each
       answered on ``pclk``. A ``KCMD`` table write and a counter read caught
       by ``rst_n``, each completing after ``rst_n`` rises, and the table word
       and read data that follow. Its bad copy, with the crossing's
       acknowledge set instead of cleared by reset, must fail it.

The project's own scripts also run a scan shift simulation through every chain
on the netlist, and compute the targets that the sign-off command does not
report: the two power ratios, the gated share, the SLVT share, utilization over
the notched core, and clock skew and insertion delay. A check in CI holds the
placed design to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).

Test inputs written by the project are kept in ``tests/cases/`` and files taken
from elsewhere in ``tests/fixtures/``.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Target
     - Value
     - Measured by
   * - Main clock
     - 1.1 GHz at SS 0.63 V 100 C with 5% OCV, hold also at FF
     - sign-off
   * - APB clock
     - 200 MHz, asynchronous
     - sign-off
   * - Setup uncertainty
     - 27 ps on ``clk``, 150 ps on ``pclk``
     - sign-off
   * - Hold uncertainty
     - 8 ps
     - sign-off
   * - Port delays
     - 410 ps records, 360 ps flushes, 2.5 ns APB
     - sign-off
   * - Modes
     - ``func``, and ``shift`` at 100 MHz
     - sign-off
   * - Throughput
     - One channel every 8 cycles at eight lanes, 16 at four
     - ``test=workload``
   * - Flush length
     - 512 cycles
     - ``test=flush``
   * - Latency
     - At most 15 cycles to the first cell write
     - ``tests/latency``
   * - Accumulate and forward
     - One cycle
     - ``test=forward``, ``tests/accum``
   * - SLVT share
     - At most 25% of cells
     - project script
   * - Starting utilization
     - 54%
     - project script
   * - Static IR drop
     - 3% of 0.7 V, 21 mV, per rail
     - sign-off
   * - Idle standard-cell power
     - At most 15% of full load
     - project script, ``test=idle``
   * - Quarter-load power
     - At most 40% of full load
     - project script, ``test=quarter``
   * - Gated flops
     - At least 85%
     - project script
   * - Routing layers
     - Signals on M1 to M7, power grid up to M9
     - CI floorplan check, sign-off

Power is measured at TT on the routed netlist with extracted parasitics, from
the activity of ``test=workload``, ``test=quarter`` and ``test=idle``. SRAM
power rests on typical-only models and is marked as an estimate.
