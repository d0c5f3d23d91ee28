Kano-GRD interface
==================

Kano-GRD grids spectral-line visibilities for one band of channels. Records
arrive on a 128-bit AXI4-Stream input. Each record carries the uv coordinates of
one baseline and one complex visibility for each of four channels. The block
convolves every visibility with a separable 8 x 8 kernel read from a table and
adds the 64 weighted values into a 16 x 16 subgrid kept for each channel. A
flush command streams the subgrid out on a 128-bit AXI4-Stream output and
leaves it cleared. The kernel table, a control register, a status register and
seven counters are reached over APB, which runs on a clock of its own.

This document describes the block as it is seen at its ports and registers. The
internal organization is described in the specification
(``doc/specification.rst``).


Ports
-----

The main clock ``clk`` runs at 1.1 GHz (909 ps) and the APB clock ``pclk`` at
200 MHz. The two clocks are asynchronous. The APB handshake and its guard after
``apb_presetn`` need ``clk`` to run at least 5.5 times as fast as ``pclk``
(1.1 GHz against 200 MHz or slower). In scan shift both run at 100 MHz.
Both resets are active low and synchronous to their own clock. Every other
signal is active high.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Main clock, 1.1 GHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Main reset
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 200 MHz
   * - ``apb_presetn``
     - 1
     - in
     - ``pclk``
     - APB reset

.. list-table:: Record input (AXI4-Stream receiver)
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - Beat data
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - Beat kind, together with ``s_axis_tlast``
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Beat kind, together with ``s_axis_tuser``
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - A beat is offered
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - The block accepts the offered beat on this edge

.. list-table:: Flush output (AXI4-Stream transmitter)
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk``
     - Two grid cells
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last of the 512 beats of a flush
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - A beat is offered
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - The receiver accepts the offered beat on this edge

.. list-table:: APB (completer)
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - Byte address
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - Select
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - Access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - Write when high, read when low
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - The access completes on this edge
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - Error response, valid while ``apb_pready`` is high

.. list-table:: Scan
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``pclk``
     - Shift enable, held low in functional mode
   * - ``scan_in``
     - 9
     - in
     - see description
     - Chain inputs. Bits 0 to 7 are on ``clk``, bit 8 on ``pclk``.
   * - ``scan_out``
     - 9
     - out
     - see description
     - Chain outputs, clocked as ``scan_in``. The RTL ties them low and the
       flow connects them to the stitched chains, whose shift order is
       written with the views (``kano_grd_scan_chains.txt``; integration
       notes, Scan).

The parameter ``LANES`` sets the number of lanes. It takes the value 8 (the
default) or 4, and it changes only the throughput.

Both streams have all 16 bytes of every beat valid and carry no ``tkeep``,
``tstrb``, ``tid`` or ``tdest``. A transfer takes place on a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high.


Records
-------

The kind of an input beat follows from ``s_axis_tuser`` and ``s_axis_tlast``
alone, so the block need not discard a beat to find the next one.

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 12 12 30 46

   * - ``tuser``
     - ``tlast``
     - Kind
     - Data
   * - 0
     - 0
     - Header
     - u, v, du and dv
   * - 0
     - 1
     - Visibility
     - One complex value for each of channels 0 to 3
   * - 1
     - 1
     - Flush command
     - Ignored
   * - 1
     - 0
     - Invalid
     - Ignored

A record is a header followed by a visibility beat. The header is held as the
pending header until its visibility beat arrives, and the pair forms one
record. Other beats may come between them, with the outcomes given under
`Framing errors`_.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Meaning
   * - u
     - [23:0]
     - Column coordinate at the band's reference frequency (channel 0)
   * - v
     - [47:24]
     - Row coordinate at the band's reference frequency
   * - du
     - [71:48]
     - Change of u from one channel to the next
   * - dv
     - [95:72]
     - Change of v from one channel to the next
   * -
     - [127:96]
     - Ignored

Each header field is a 24-bit signed value with 12 fraction bits, in cells
relative to the current subgrid. Cell (x, y) lies at u = x, v = y.

.. list-table:: Visibility beat
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Meaning
   * - re(c)
     - [32c+15:32c]
     - Real part of channel c, 16-bit signed
   * - im(c)
     - [32c+31:32c+16]
     - Imaginary part of channel c, 16-bit signed


Gridding arithmetic
-------------------

The rules below define every flushed value bit for bit.

For each channel c from 0 to 3 the block forms the channel coordinates at
26 bits, a width at which the sums cannot wrap::

   u_c = u + c * du
   v_c = v + c * dv

The footprint origin is the floor of each coordinate less 3, and the phase is
the top seven fraction bits::

   x0 = (u_c >>> 12) - 3        pu = u_c[11:5]
   y0 = (v_c >>> 12) - 3        pv = v_c[11:5]

The footprint holds the 64 cells (r, k) for r and k from 0 to 7. Cell (r, k)
lies at x = x0 + k and y = y0 + r and has the weight tv[r] * tu[k], where tv
holds the taps of kernel word {1, pv} and tu those of word {0, pu}. A cell lies
in the subgrid when 0 <= x <= 15 and 0 <= y <= 15. Any other cell is dropped
and counted.

Products are rounded to nearest with ties away from zero. For a product p and
a shift n::

   rnd(p, n) = (p + 2^(n-1)) >> n          when p >= 0
   rnd(p, n) = -((-p + 2^(n-1)) >> n)      when p < 0

For every cell in the subgrid, the real and the imaginary part are computed
separately from the visibility value ``vis`` of the channel::

   row  = sat16(rnd(vis * tv[r], 11))
   prod = rnd(row * tu[k], 8)
   cell = (cell + sext32(prod)) mod 2^32

``sat16`` limits its argument to the range -32768 to 32767. The only input
pair that reaches the limit is vis = -32768 with tv[r] = -2048, which gives
32767. The row value is rounded before the column tap is applied, so the weight
tv[r] * tu[k] is not formed as a product of its own. The lane result ``prod``
is a 20-bit value. Its magnitude cannot exceed 2^18, so the saturation to 20
bits that the rounding rule calls for cannot act, and it is not built. The
accumulators are 32 bits wide for each part and wrap modulo 2^32 without an
overflow indication.

The subgrid is zero after the clear that follows ``rst_n`` and after each
flush.


Kernel table
------------

The kernel table holds 256 words of 128 bits. Word address {axis, phase} holds
the taps for one axis (0 for u, 1 for v) and one of the 128 phases, so words 0
to 127 serve u and words 128 to 255 serve v.

.. list-table:: Kernel table word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - [12k+11:12k]
     - Tap k, for k from 0 to 7, 12-bit signed with 11 fraction bits
   * - [127:96]
     - Written as zero, ignored when read

The table is loaded and read back over APB while the block is idle (see
`Idle and hold`_). Its contents are unknown after power-up and kept through
either reset. They are unknown after a scan session as well, because the first
functional edges after a shift can write the table before ``rst_n`` takes
effect. After any use of ``scan_en`` the table must be loaded again before
records are sent.

The block keeps one tag for each axis, holding the phase whose taps it last
read. For each channel that has at least one cell in the subgrid, in record
order, the v axis is handled first and then the u axis. If the axis tag is valid
and equal to the channel's phase on that axis, the held taps are reused and
``KREUSES`` counts one. Otherwise the word is read from the table, ``KREADS``
counts one, and the tag takes the phase and becomes valid. A channel with no
cell in the subgrid makes no read and no reuse. Every kernel table write
carried out through ``KCMD`` invalidates both tags, and so does ``rst_n``. A
table read leaves them unchanged. The tags are kept across records and
flushes. It follows that at idle ``KREADS`` plus ``KREUSES`` is twice
``CHANNELS``.


Flush
-----

A flush command waits until every update from earlier records has been written
into the subgrid. It then streams 512 beats and writes zero to each cell after
reading it. Every record accepted before the flush command is contained in the
flushed data, and no record accepted after it. Records behind the flush command
wait and are added to the cleared subgrid.

.. list-table:: Flush beat i, for i from 0 to 511
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Channel c
     - i[8:7]
   * - Row y
     - i[6:3]
   * - Column x
     - 2 * i[2:0]
   * - ``m_axis_tdata[31:0]``
     - re of cell (c, y, x)
   * - ``m_axis_tdata[63:32]``
     - im of cell (c, y, x)
   * - ``m_axis_tdata[95:64]``
     - re of cell (c, y, x + 1)
   * - ``m_axis_tdata[127:96]``
     - im of cell (c, y, x + 1)
   * - ``m_axis_tlast``
     - 1 for beat 511, 0 otherwise

The beats therefore follow channel, then row, then column. A flush of a subgrid
that is all zero still streams 512 beats. With ``m_axis_tready`` high the 512
beats leave on 512 consecutive cycles. When ``m_axis_tready`` is low the flush
stalls, and no beat is lost or repeated.


Counters
--------

The seven counters are 32 bits wide and wrap modulo 2^32. ``rst_n`` clears
them. ``apb_presetn`` and reads leave them unchanged.

.. list-table:: Counters
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Counts
   * - ``RECORDS``
     - Visibility beats accepted while a header was pending
   * - ``CHANNELS``
     - Channels with at least one footprint cell in the subgrid
   * - ``KREADS``
     - Kernel table reads made for channels (APB reads of the table are not
       counted)
   * - ``KREUSES``
     - Axis fetches skipped because the tag matched
   * - ``DROPPED``
     - Footprint cells outside the subgrid, over all four channels of every
       record
   * - ``FLUSHES``
     - Flushes completed, counted when the beat with ``m_axis_tlast`` is
       transferred
   * - ``FRAMING``
     - Framing errors (see `Framing errors`_)

For one channel, ``DROPPED`` grows by 64 - rows_in * cols_in, where rows_in is
the number of r from 0 to 7 with 0 <= y0 + r <= 15 and cols_in is the number of
k from 0 to 7 with 0 <= x0 + k <= 15. A channel with no cell in the subgrid
adds 64.

A counter read returns the value at one cycle during the access, and no
increment is lost. The values are exact for comparison once the block is idle.


Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 11 8 16 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B47_0100
     - Block identifier, a constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0 (``apb_presetn``)
     - [0] hold. While it is 1, ``s_axis_tready`` is held low.
   * - 0x008
     - ``STATUS``
     - RO
     - not reset
     - [0] idle, [1] ready. Both follow the main domain through
       synchronizers.
   * - 0x010
     - ``KADDR``
     - RW
     - 0 (``apb_presetn``)
     - [7:0] kernel table word address {axis, phase}
   * - 0x014
     - ``KDATA0``
     - RW
     - 0 (``apb_presetn``)
     - [31:0] table word bits [31:0]
   * - 0x018
     - ``KDATA1``
     - RW
     - 0 (``apb_presetn``)
     - [31:0] table word bits [63:32]
   * - 0x01C
     - ``KDATA2``
     - RW
     - 0 (``apb_presetn``)
     - [31:0] table word bits [95:64]
   * - 0x020
     - ``KCMD``
     - WO
     -
     - [0] command. Writing 1 writes {0, ``KDATA2``, ``KDATA1``, ``KDATA0``}
       to word ``KADDR``. Writing 0 reads word ``KADDR`` bits [95:0] into
       ``KDATA2`` to ``KDATA0``.
   * - 0x040
     - ``RECORDS``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x044
     - ``CHANNELS``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x048
     - ``KREADS``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x04C
     - ``KREUSES``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x050
     - ``DROPPED``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x054
     - ``FLUSHES``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter
   * - 0x058
     - ``FRAMING``
     - RO
     - 0 (``rst_n``)
     - [31:0] counter

``STATUS.ready`` is 1 when the main domain is out of reset and has finished
the clear that follows it. ``STATUS`` has no reset, so the first read after
``apb_presetn`` shows the true state. A ``STATUS`` read shows the main
domain's state of at most four ``pclk`` cycles before the read completes.

``ID``, ``CTRL``, ``STATUS``, ``KADDR`` and ``KDATA0`` to ``KDATA2`` are held
on ``pclk``. A ``KCMD`` write and a counter read while ``STATUS.ready`` is 1
are carried out by the main domain through a request and acknowledge handshake
across the clocks, and the APB access waits until the acknowledge returns.


APB transfers
-------------

``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops, so every
access has at least one wait state. An access answered on ``pclk`` has exactly
one. Every access other than a ``KCMD`` write or a counter read while
``STATUS.ready`` is 1, error responses included, is answered on ``pclk``. Its
access phase lasts two cycles, with ``apb_pready`` high in the second. An
access carried out by the main domain keeps ``apb_pready`` low until the
acknowledge has crossed back, which takes at most seven ``pclk`` cycles of
access phase at the rated clocks, apart from the waits around ``rst_n`` given
under `Main reset`_.
``apb_pslverr`` is low except in the cycle that completes an access with an
error, and ``apb_prdata`` is 0 whenever ``apb_pslverr`` is 1.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - Any address not in the map, including one with ``apb_paddr[1:0]`` not
       zero
     - PSLVERR, nothing changes
   * - Write to ``ID``, ``STATUS`` or a counter
     - PSLVERR, nothing changes
   * - Read of ``KCMD``
     - PSLVERR
   * - ``KCMD`` write while the block is not ready or not idle
     - PSLVERR. The table, ``KDATA0`` to ``KDATA2`` and the tags are
       unchanged.
   * - Counter read while the block is not ready
     - PSLVERR, read data 0

The main domain judges idle and ready for itself when it carries out a
``KCMD`` write. An old ``STATUS`` value (see Registers_) can therefore cost an
error response but never a wrong result.


Idle and hold
-------------

``STATUS.idle`` is 1 when all of the following hold:

* the input buffer holds no beat,
* no record or channel is being processed and no update is waiting to be
  written to the subgrid,
* no flush is waiting, streaming or holding beats for the output,
* the clear after ``rst_n`` has finished.

A pending header alone counts as idle. It is kept while the input is held,
while the block is idle and through kernel table loads. Only a flush command, a
new header or ``rst_n`` removes it.

Writing 1 to ``CTRL.hold`` holds ``s_axis_tready`` low no later than four
``clk`` cycles after the write completes. Beats may still be accepted until
then. The hold applies to every beat kind, flush commands included, but work
already accepted runs to completion.
The block therefore always reaches idle while the input is held, provided that
the flush output is eventually drained. This gives software a safe order for
loading the kernel table:

#. Write 1 to ``CTRL.hold``.
#. Read ``STATUS`` until idle and ready are both 1.
#. For each word, write ``KADDR``, ``KDATA0``, ``KDATA1`` and ``KDATA2``,
   then write 1 to ``KCMD``. A command that ends with PSLVERR is repeated
   after ``STATUS.idle`` reads 1 again.
#. Write 0 to ``CTRL.hold``.

A header pending across the load is paired with the next visibility beat and
uses the new table. A kernel table access that completes without error lies
between two records. Records accepted before it used the old contents and
records accepted after it use the new. Without the hold, the crossing delay
decides which records fall on which side.


Performance
-----------

At eight lanes the block processes one footprint row per cycle. A channel whose
eight footprint rows all lie in the subgrid takes 8 cycles, so with the input
never empty the block sustains one channel every 8 cycles (137.5 million
channels per second) and one record every 32 cycles. At four lanes every row
takes two cycles, even when one half of it has no column in the subgrid, which
gives one channel every 16 cycles. A row outside the subgrid takes no cycle. A
channel that needs both table reads takes at least two cycles, and a record at
least five.

For the first channel of a record entering an idle block, the first cell write
into the subgrid comes at most 15 cycles after the visibility beat's handshake
(11 in the planned pipeline). The bound holds without contention. Later channels
of the record wait for the row stage. This write is internal and is measured at
the bank write port.

A flush streams its 512 beats in 512 cycles when ``m_axis_tready`` stays high.


Port timing
-----------

Every output is driven from a flop. ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tdata``, ``m_axis_tlast``, ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` pass no logic between that flop and the pin. The record inputs
are captured in registers next to the pins. There is no combinational path from
any input to any output.

.. list-table:: External delays in functional mode
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``s_axis_*``, ``rst_n``
     - ``clk``
     - 410 ps
     - 410 ps
     - 10 fF
   * - ``m_axis_*``
     - ``clk``
     - 360 ps
     - 360 ps
     - 4 fF
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 5 fF
   * - ``scan_*``
     - chain clock
     - 2.5 ns
     - 2.5 ns
     - 5 fF

In scan shift every port has 2.5 ns input and output delay against a 10 ns
clock. Every input is driven by a ``BUFx4_ASAP7_75t_L`` cell.


Framing errors
--------------

Each case below counts one framing error in ``FRAMING``.

.. list-table:: Framing errors
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - Header while a header is pending
     - The new header replaces the pending one.
   * - Visibility beat with no pending header
     - The beat is dropped.
   * - Flush command while a header is pending
     - The pending header is dropped and the flush runs.
   * - Invalid beat (``tuser`` = 1, ``tlast`` = 0)
     - The beat is dropped. A pending header is kept.

A dropped beat leaves the subgrid and every other counter unchanged. A flush
that drops a header is counted in ``FLUSHES`` like any other when its last
beat is transferred.


Resets
------

No port accepts a transfer while the logic behind it is in reset. A reset of
one clock domain leaves the other domain working.

Main reset
~~~~~~~~~~

``rst_n`` is sampled by a flop at the pin, and that flop resets the main domain
one cycle later. ``s_axis_tready`` and ``m_axis_tvalid`` are cleared directly
from ``rst_n``. Both are low from the first ``clk`` edge that samples ``rst_n``
low, and they stay low while ``rst_n`` is low and through the 128-cycle clear
that follows it. A beat transferred on that first edge enters logic that is not
yet in reset and is discarded one cycle later without being processed or
counted. A flush beat transferred on that edge has been delivered.
``m_axis_tvalid`` falls in reset although a beat may be pending, and that beat
is not offered again.

A single low sample of ``rst_n`` is a full reset. It does the following:

* The pending header, every record and channel in progress and any waiting
  flush command are discarded.
* A flush in progress is abandoned without ``m_axis_tlast``.
* The counters and the kernel tags are cleared.
* After the first edge that samples ``rst_n`` high, a clear of 128 cycles
  writes zero to every cell. ``s_axis_tready`` rises no earlier than 128
  cycles after that edge, and not at all while ``CTRL.hold`` is 1.
* The kernel table keeps its contents.

The APB side keeps working. ``CTRL``, ``KADDR`` and ``KDATA0`` to ``KDATA2``
keep their values and answer as usual, so a hold that was set applies again
after the clear. ``STATUS.ready`` reads 0 during the reset and the clear. A
``KCMD`` write in that time ends with PSLVERR and changes nothing, and a counter
read ends with PSLVERR and read data 0. A ``KCMD`` write or counter read that
starts before ``rst_n`` falls, or within one ``pclk`` cycle after, can wait
while ``rst_n`` is low and then completes.

APB reset
~~~~~~~~~

``apb_presetn`` is sampled by a flop at the pin, and that flop resets the APB
domain one cycle later. ``apb_pready`` is cleared directly from
``apb_presetn``. It is low while ``apb_presetn`` is low and for at least the
four ``pclk`` cycles that follow the first edge that samples it high. After
that it stays low until the acknowledge of any access abandoned by the reset
has fallen. An access that starts while ``apb_presetn`` is low or in this time
waits and then completes with its own response.

``CTRL``, ``KADDR`` and ``KDATA0`` to ``KDATA2`` return to 0, which releases the
hold. An access in progress is abandoned. The main domain keeps running
throughout. Records, flushes, counters, tags and the table are not affected,
apart from a ``KCMD`` write caught in the handshake as described below. While
``apb_presetn`` is low the main domain takes ``CTRL.hold`` as 0.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two updates of one cell in flight, one, two, three or more row cycles
       apart
     - Both are applied. The order is free because addition modulo 2^32
       commutes.
   * - A read and a write of one bank word on one clock edge
     - Never made by the design. Updates in flight are forwarded, and a flush
       writes zero to a word one cycle after reading it. The macro returns an
       unknown value in this case, and so does its simulation model, which
       makes any such access visible as unknown flushed data.
   * - ``KCMD`` write while records flow or a flush waits or runs
     - PSLVERR. Nothing changes.
   * - ``KCMD`` write and a record arriving near the same time
     - The table access is placed between two records, as described under
       `Idle and hold`_.
   * - Flush command with updates in flight
     - The flush waits until all of them are written (see Flush_).
   * - Flush command while a flush streams
     - It waits for the last beat of the first. Records between the two
       commands are in the second flush.
   * - APB access while ``rst_n`` is low or during the clear after it
     - A ``KCMD`` write ends with PSLVERR and changes nothing. A counter read
       ends with PSLVERR and read data 0. Other registers answer as usual.
       One that starts within one ``pclk`` cycle after ``rst_n`` falls can
       instead wait until ``rst_n`` rises (see `Main reset`_).
   * - APB access while ``apb_presetn`` is low, or in the following cycles
     - Not accepted while ``apb_presetn`` is low. An access that starts while
       it is low or just after it waits, as described under `APB reset`_.
   * - ``rst_n`` during a ``KCMD`` write or counter read
     - The access completes after ``rst_n`` rises. If it completes without
       error, it took effect. If it ends with PSLVERR, a counter read returns
       0, a table read leaves ``KDATA0`` to ``KDATA2`` unchanged, and a table
       write may or may not have been applied. The word then holds either its
       old or its new contents in full, and software writes it again.
   * - ``apb_presetn`` during a ``KCMD`` write or counter read
     - The access is abandoned and its response discarded. A table write may
       or may not have been applied. The word then holds either its old or its
       new contents in full, and software writes it again. The main domain
       completes its side of the handshake and is then ready for the next
       access.
   * - ``CTRL.hold`` written while a beat is offered
     - ``s_axis_tready`` may fall while ``s_axis_tvalid`` is high. The beat
       waits and is accepted after the hold is released.
   * - Counter read while the counted events occur
     - The read returns the value at one cycle. No increment is lost.
