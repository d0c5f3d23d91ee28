Kano-GRD
========

Kano-GRD is the visibility gridder slice of a radio imaging accelerator. It takes
records of four spectral channels on a 128-bit AXI4-Stream, convolves each
visibility with a separable 8 x 8 kernel from a 256 x 128 kernel table, and adds
the weighted values into a 16 x 16 complex subgrid per channel held in eight
128 x 64 register files. A flush streams the subgrid out on a second 128-bit
AXI4-Stream and clears it. Control, the kernel table and seven counters are
reached over APB on their own clock. The block is hardened flat in ASAP7 at
1.1 GHz in a notched outline.

![routed block](runs/routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`. Each
flow and sign-off run is recorded in `runs/`.

Status
------

The RTL, its reference model and its testbench are complete at full size
(`LANES` = 8), and RTL freeze is declared (below). Release 1.0 (below) is
commit 5cb3eb3. A clean rebuild of it with `make signoff` (run 13) takes the
block to GDS in its notched outline, with nine scan chains, a planned clock
tree and an ECO stage, writes the hand-off views, and signs off.
`signoff run signoff/kano_grd.toml --release` on that build ends **SIGNOFF
PASS**: 30 checks pass in both modes (`func`, `shift`) at SS, TT and FF, and
frozen, antenna, levels and faults do not apply. The project's
own targets in the table below are met as well, and nothing stands in
`signoff/pending`.

Figures below come from run 13 (`runs/13-release.rst`) unless a row names
another run. Run 13 rebuilt run 12's block exactly: every flow, sign-off and
power figure is the same. Runs 10 and 11 (`runs/10-routing-and-signoff.rst`,
`runs/11-closure-run.rst`) were the first two whole sign-off runs; what they
found is fixed at the commits they name.

Release 1.0
-----------

Release 1.0 is commit 5cb3eb3. From a clean checkout of it with `build/`
empty, `make signoff` ran the flow to GDS, wrote the hand-off views, signed
off and ran the project's own measurements in 87 minutes on 8 threads
(run 13), and `signoff run signoff/kano_grd.toml --release` on the same build
ended SIGNOFF PASS with nothing open.

Handed over, from `build/handoff` of that build: the GDS, the abstract LEF
(the outline less the notch obstructed on M1 to M9), the final netlist, the
SPEF, a Liberty timing model for SS, TT and FF, stand-alone constraints for
`func` and `shift` at each corner with every port delay as a number, and in
`reports/` sign-off's worst setup and hold paths for each mode and corner,
the clock report for each corner and the three power runs, the macros marked
as an estimate. The abstract and the three models are also committed in
`views/`, and sign-off's `rebuilt` check holds them to the ones that the
release build wrote. The integration notes are in `doc/integration.rst`.

What stays open is listed under Open items below: thin margins, SRAM timing
and power that rest on the fake macros, timing models that are optimistic at
the ports, DRC on a sample of windows, no chip top reading the views, three
surviving mutants, unenforced region guides and repeated code.

RTL freeze
----------

RTL freeze is declared at commit b0cb4d8, the last RTL change (the
accumulator's pipeline arrays indexed from 0, for the `rtl` check of run 10).
From this commit on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and the RTL's coverage runs in
CI with the bench (`make ci`).

The outline is fixed at RTL freeze as well: a 211.464 x 106.92 um die with a
69.768 x 41.85 um notch at its north-east corner, which leaves 19,006.9 um2
of core outside the notch, 53.7% used at floorplan (run 12). The
specification's limits hold it with a goal of at most 22,610 um2 on the die's
bounding box, which sign-off judges (`goals`).

Targets and results
-------------------

| target | specification | measured | from |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS: 30 checks pass; frozen, antenna, levels and faults not applicable; `--release` PASS | `make signoff` and `signoff run --release`, run 13 |
| testbench | BENCH PASS | 16 of 16 items, 12 runs | `signoff run`, run 13 |
| gate simulation, synthesized and final netlists | every run passes | 24 of 24 items (12 runs, three random starts and all ones, each netlist) | run 13 |
| equivalence, final netlist to synthesized and to RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | run 13 |
| throughput at 8 lanes | 8 cycles per channel | 8 (`bench_channel_cycles`) | run 13 |
| throughput at 4 lanes | 16 cycles per channel | 16.000 | `tests/lanes4`, cbaf0e6 |
| first cell write of a record into an idle block | at most 15 cycles | 11 at 8 and at 4 lanes | `tests/latency`, cbaf0e6 |
| RTL coverage | 90% of lines and branches | 100% and 100% | run 13 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | run 13 |
| placed cells | about 50,000 (estimate) | 47,031 synthesized; 48,423 logic cells placed and routed (41,504 without buffers and ties) | run 13 |
| setup slack at SS 0.63 V 100 C, 5% OCV | 0 at sign-off | +20.3 ps in `func`, +662.6 ps in `shift` | run 13 |
| setup slack at TT and FF | 0 | +166.2 and +247.3 ps in `func` | run 13 |
| hold slack at SS, TT and FF | 0 | +20.6, +10.1 and +3.8 ps in both modes | run 13 |
| port registers' clock arrival | within 45.45 ps of the mean | 39.0 ps at SS, 26.7 at TT, 19.9 at FF | run 13 |
| clock-pin slew at TT | at most 60 ps | 45.9 ps | run 13 |
| signal slew and capacitance | 0.32 ns, 23.04 fF | 0.275 ns and 8.5 fF at worst | run 13 |
| clock tree, `clk`, extracted | planned tree | insertion 237.8 / 289.6 / 341.3 ps at SS (min, mean, max), skew 103.5 ps; 138.3 / 166.8 / 194.5 ps at FF, skew 56.2 ps | `scripts/clock_report.tcl`, run 13 |
| macro clock lead | about 60 ps ahead of the flops that drive them | 22.1 to 84.9 ps at SS, 13.5 to 48.5 ps at FF, write and read clocks | `scripts/clock_report.tcl`, run 13 |
| hold buffers | about 10% of cells | 4,573 (9.4% of 48,423) | run 13 |
| scan | nine chains, none crossing a clock | 8 x 853 or 854 flops on `clk`, 261 on `pclk`; the shift simulation passes all nine on the final netlist | `scripts/scan_shift.py`, run 13 |
| global route overflow | 0 | 0 (343,751 um) | run 13 |
| detailed route, DRC, LVS | clean | 0 router violations, 264,688 um, 451,350 vias; sign-off `drc`, `routing`, `lvs` pass | run 13 |
| SLVT cells | at most 25% | 0.7% (349 of 48,423) | `scripts/slvt_share.py`, run 13 |
| flops behind clock gates | at least 85% | 98.9% (7,012 of 7,089) | `scripts/gated_share.py`, run 13 |
| utilization over the notched core | 54% at start | 53.7% at floorplan | `scripts/check_floorplan.py`, run 13 |
| nothing in the notch | no cell, pin, wire, via or strap | none | `scripts/check_floorplan.py` on the final database, run 13 |
| outline | about twice as wide as tall, notch a third by two fifths; fixed at RTL freeze | die 211.464 x 106.92 um, notch 69.768 x 41.85 um, core less notch 19,006.9 um2 | run 13 (unchanged since run 6) |
| die area | at most 22,610 um2 (goal) | 22,609.7 um2 | `signoff run`, run 13 |
| static IR drop | at most 3% per rail | 1.22% on VDD, 1.24% on VSS | run 13 |
| idle standard-cell power | at most 15% of full load | 4.1% (1.18 of 28.49 mW; total with the macros' estimate 82.15 mW) | `scripts/power_ratios.py`, run 13 |
| quarter-load standard-cell power | at most 40% of full load | 28.8% (8.19 of 28.49 mW; total 89.34 mW) | `scripts/power_ratios.py`, run 13 |

Open items
----------

- Nothing stands in `signoff/pending`: run 13 passes every check that
  applies, at the release bars too. Its figures are those of commit 5cb3eb3;
  later commits change only documents and records.
- The margins are thin: hold at FF is +3.8 ps, setup at SS +20.3 ps, and the
  port-register window 39.0 ps of 45.45 ps. Paths that touch the macros are
  estimates, since the fake macros have a typical view alone.
- The macro clock lead at the fast corner is 13.5 to 47.6 ps on the write
  clocks and 13.6 to 48.5 ps on the read clocks, short of the 63 ps of hold
  that the review found at each macro input (R11); hold buffers and the
  ECO's swaps cover the rest. Counted by the endpoint they protect, 3,446 of
  the 4,573 hold buffers serve scan inputs alone, 138 macro inputs alone and
  446 reach at least one macro input (run 12, `scripts/hold_account.py`,
  `runs/12-signed-off.rst`), a record for later area recovery.
- SRAM power is an estimate: the fake macros' Liberty, plus the
  specification's 3.5 mW per bank and 1.5 mW for the kernel table, which
  sign-off adds in every run, idle included. The macros draw 81.7 of 110.2 mW
  at full load (74%), 81.1 of 89.3 mW at quarter load (91%) and 81.0 of
  82.1 mW at idle (99%), run 13. Of the idle 81.0 mW, 50.3 mW is the macros'
  clocks: their Liberty charges 1.345 pJ on every edge of `rclk`, `wclk` and
  `clk` with no `when` condition, and the macro clock pins take `clk`
  ungated. Another 29.5 mW is sign-off's fixed addition and 1.2 mW leakage.
  Gating each macro's clocks in cycles without an access would remove up to
  50.3 mW of the estimate at idle; the design does not do it. The
  standard-cell ratios leave the macros out.
- The sign-off DRC deck ran on 49 of the die's 242 windows, as the command
  chooses, and leaves out 24,461 markers in 21 rules that the kit's stock
  blocks break too. ASAP7 has no LVS deck: the sign-off LVS traces metal and
  vias to the cells' pins and extracts no device.
- The congestion picture (`runs/congestion.png`) is the guides' demand per
  gcell against its tracks, without the straps, pins and capacity
  adjustments; the router's own figure is no overflow.
- The ECO mends only what a threshold swap can: a path whose cells are
  already at the end of the L, R, SL order, or whose setup slack is under
  12 ps, is left to the next flow run.
- No chip top has read the hand-off views. `make handoff` reads the abstract
  and each model back under a top that holds the block alone. There the
  models give more slack at the ports than flat timing does, up to 47 ps of
  setup and 25 ps of hold at SS and 17 ps of hold at FF (run 13,
  `doc/integration.rst`, Interface arcs), so a top that times the block
  through them must keep that margin at the ports, or time them flat.
- The `duplicates` tool lists repeated code that is not refactored: the
  real and imaginary multiplier instances in `kano_lane.sv` and
  `kano_row.sv` (D4), the fetched-kernel connections of two instances in
  `kano_grd.sv` (D2), the
  case builders in `tests/cases/gen_cases.py` (D1) and the set-up of the
  small test benches (D3, D7, D8), and the database set-up that
  `scripts/hold_account.py` shares with the gated and SLVT share scripts,
  which the tool marks as boilerplate. The RTL ones would be RTL changes after
  freeze, which need a reason from a report, a review or a failing test.
- The unit region guides (review finding R10) are computed from the per-unit
  area table and measured after placement, but not enforced: OpenROAD's global
  placer diverged with them as regions, and a start seeded from them cost 31 ps
  (`runs/05-seeded-placement.rst`).
- Three mutants survive (`mutants`, 28 of 30 and 19 of 20 in control, run 13,
  with the counter reads after a mid-traffic reset in `test=main_reset`). Their equivalence at the ports was reasoned,
  not tested:
  - `kano_counters`, the gate enable's reset term held at 1: `reset` reaches
    the counters one `clk` cycle after `rst_n` falls, and they clear
    synchronously on the gated clock. The mutant opens the gate in every
    cycle, so a counter reloads its own value in cycles that the gate would
    skip. Every count and every clear is unchanged; only clock activity
    differs. On copies of the RTL with the term held at 0 instead, the new
    reads were seen to fail on the dropped and framing counters, which no
    earlier case caught.
  - `kano_lane`, the operand gate's reset term inverted: the operand
    registers have no reset, and the extra loads change only products of
    lanes whose mark is not valid, which the accumulators discard.
  - `kano_accum`, the bank read enable's reset removed: bank 1 keeps reading
    until its row pipeline next moves. That data reaches `m_axis_tdata[127:64]`
    through the output register while `m_axis_tvalid` is low, where the
    specification leaves `m_axis_tdata` free, so no check that holds the
    ports to the specification can tell it apart.
- The bench's vectors are fixed per run (`+seed` only changes the
  `m_axis_tready` pattern), counter values during traffic are checked only
  for a clean response, and the 32-bit counter wrap is not reached. The
  post-reset guard of the APB handshake relies on `clk` being much faster than
  `pclk`, as it is here (5.5 to 1).
- The locked size limit sets `cells` to 100,000, which its own comment gives as
  twice the planned 50,000 placed cells, so the size check allows up to
  150,000 synthesized cells against the specification's 50,000 estimate. The
  project is held to the specification's figure in the table above.

Building and testing
--------------------

The project needs the machine's EDA tools: Yosys 0.69 (with its built-in
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Verilator 5, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off. Debian's `python3-pytest` and `python3-docutils` are installed by
`.ci/run`.

The test command, which CI runs, is

    make ci

It runs the reference model's tests, checks that the bench's vectors are what
the model gives, runs the project's own tests (accumulator forwarding, first-write
latency, four-state reset, the bench at `LANES` = 4), runs
`signoff run signoff/kano_grd.toml --only lock,design,bench,coverage,mutants`,
takes the block through synthesis, floorplan, placement and scan stitching, holds the
placed block to the floorplan and scan targets (`scripts/check_floorplan.py`),
shows each measurement script reporting a miss on a bad input
(`tests/measure/run.sh`), and runs `signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | hierarchical synthesis and the per-unit cell table |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | global and detailed placement, placed timing |
| `make check-floorplan` | floorplan and scan targets on the placed block |
| `make cts`, `make route`, `make finish` | clock tree, routing, the ECO, fill and GDS |
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` (87 minutes on 8 threads in run 13, outside CI) |
| `make signoff-checks` | `make handoff`, then `signoff run` on the block as built (which holds `views/` to the views just written) and the project's own measurements: scan shift, clock report per corner, gated and SLVT shares, floorplan and notch, the three power runs and their ratios, the layout and congestion pictures; sign-off's worst paths, the clock reports and the power figures go to `build/handoff/reports`; `RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | views for chip integration (`build/handoff`): GDS, abstract LEF, netlist, parasitics, stand-alone constraints for each mode and corner, each held to the project's port slacks, and a timing model per corner, each corner in sessions of its own; then reads the abstract and each model back under a one-instance top and reports the interface arcs and pin sides (`readback/arcs_*.tsv`) |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
