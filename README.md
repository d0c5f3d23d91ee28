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

Release 1.3 (commit 57b39cc) keeps release 1.2's RTL, floorplan, clock tree
and scan order and adds spare cells to the base layers: 55 islands of 16 LVT
cells (880 cells, 80.2 um2), tied off and `dont_touch`, so that a functional
change after tape-out can be made in metal alone. Every row site lies within
18.98 um of an island (20 um asked) and each control unit within 3.3 um
(10 um asked); the project's island check passes on the placed and the final
database and fails on seven bad copies. Run 18 (`runs/18-release-1.3.rst`)
built it end to end from one clean checkout (`make signoff`) and ran
`signoff run signoff/kano_grd.toml --release` on that build: **SIGNOFF PASS** (30 checks) in both
modes (`func`, `shift`) at SS, TT and FF, with nothing in `signoff/pending`.
Power at TT is 107.30 / 50.81 / 31.71 mW (full, quarter, idle), within
0.08 mW of release 1.2's 107.22 / 50.76 / 31.67 (run 17); the spares leak
0.75 uW. One target of the release is missed: against release 1.2, hold at
SS in `func` and `shift` is 11.3 ps lower (+11.4 against +22.7 ps) and output
hold 16.8, 10.9 and 7.5 ps lower at SS, TT and FF, past the 5 ps allowed
(see Open items). The figures below are run 18's unless they name another
run.
RTL freeze is declared at commit b0cb4d8; an RTL change after it needs a
reason from a report, a review or a failing test (for release 1.1, run 13's
power report); releases 1.2 and 1.3 change no RTL.

The hand-off views (GDS, abstract, netlist, parasitics, stand-alone
constraints for each mode and corner, and an early and a late timing model
for each corner) are written by `make handoff`, and the abstract and models
are also kept in `views/`, which sign-off holds to the build, with each scan
chain's shift order (`views/kano_grd_scan_chains.txt`) and the spare list
(`views/kano_grd_spares.txt`). The integration
notes are in `doc/integration.rst`, the specification in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and each run in `runs/`.

Releases
--------

| release | commit | signed off by | changes |
| --- | --- | --- | --- |
| 1.0 | 5cb3eb3 | run 13 | first release: the block signed off at SS, TT and FF in both modes, with the hand-off views |
| 1.0.1 | b10a13e | run 14 | timing models that carry the block's derates in their arcs, an early and a late model per corner, never more optimistic than flat timing at any port; the read-back fails where one is; no change to the layout |
| 1.1 | d7bf527 | run 16 (one clean rebuild; first made in passes in run 15) | a clock gate on each SRAM macro clock pin, opened only in cycles with an access: 31.71 mW at idle and 50.99 mW at quarter load, from 82.15 and 89.34 |
| 1.2 | 44aa8a3 | run 17 (one clean rebuild) | scan chains ordered by clock arrival (hold buffers 1,185 from 4,342) and LVT cells with slack to spare moved to RVT: 107.22 / 50.76 / 31.67 mW; the shift order is written with the views |
| 1.3 | 57b39cc | run 18 (one clean rebuild) | spare cells in the base layers: 55 islands, 880 cells, every row site within 18.98 um of one; the spare list is written with the views; 107.30 / 50.81 / 31.71 mW |

Targets and results
-------------------

| target | specification | measured | from |
| --- | --- | --- | --- |
| hand-off timing models | no port with more slack through the models than flat | every port bit within 0.01 ps of flat, setup and hold, SS, TT and FF; release 1.0's models fail the read-back | `make handoff` and `make readback-fault`, run 18 |
| sign-off | SIGNOFF PASS | PASS with `--release` on run 18's build, made end to end from one clean checkout of 57b39cc | `signoff run --release`, run 18 |
| testbench | BENCH PASS | 16 of 16 items, 12 runs | `signoff run`, run 18 |
| gate simulation, synthesized and final netlists | every run passes | pass | run 18 |
| equivalence, final netlist to synthesized and to RTL | proved | pass (7,106 registers to synthesis, 7,157 to RTL; the spares are not registers of either) | run 18 |
| throughput at 8 lanes | 8 cycles per channel | 8 (`bench_channel_cycles`) | run 18 |
| throughput at 4 lanes | 16 cycles per channel | 16.000 | `tests/lanes4`, cbaf0e6 |
| first cell write of a record into an idle block | at most 15 cycles | 11 at 8 and at 4 lanes | `tests/latency`, cbaf0e6 |
| RTL coverage | 90% of lines and branches | 100% and 100% | run 18 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | run 18 |
| placed cells | about 50,000 (estimate) | 47,084 synthesized; 46,232 placed and routed: 45,352 logic cells and 880 spares (release 1.2: 45,096 logic cells) | run 18 |
| spare cells (release 1.3) | islands of 16 LVT cells within 20 um of every row site and 10 um of each control unit | 55 islands, 880 cells, 80.2 um2 (1.2% of cell area); worst row site 18.98 um from an island on the final database; `apb`, `cdc`, `counters`, `ingress`, `flush` within 0.2, 2.6, 2.0, 3.3 and 0.4 um; every spare LVT, unresized, tied, open and `dont_touch` (flops free) | `scripts/check_spares.py` on the final database, run 18 |
| island check | fails on a bad input | fails on an island removed, every spare removed, an input left open, an RVT swap, `dont_touch` cleared, an input on another island's tie, an unlisted wired output and a missing database | `tests/spares`, run 18's placed database and CI |
| setup slack at SS 0.63 V 100 C, 5% OCV | 0 at sign-off | +32.3 ps in `func`, +651.4 ps in `shift` | run 18 |
| setup slack at TT and FF | 0 | +169.2 and +243.2 ps in `func` | run 18 |
| hold slack at SS, TT and FF | 0 | +11.4, +10.0 and +4.1 ps in `func` | run 18 |
| release 1.3 against release 1.2 | every setup and hold figure within 5 ps of run 17 or better | **missed**: setup within 5 ps or better everywhere (`shift` SS 651.4 against 653.2 ps), hold at TT and FF within 4.1 and 1.2 ps; hold at SS 11.4 against 22.7 ps, output hold 59.9 / 36.2 / 23.1 against 76.7 / 47.1 / 30.6 ps at SS / TT / FF | `runs/18-release-1.3.rst`, run 18 |
| port registers' clock arrival | within 45.45 ps of the mean | 35.4 ps at SS, 25.1 at TT, 19.1 at FF | run 18 |
| clock-pin slew at TT | at most 60 ps | 36.3 ps at registers (sign-off), 44.3 ps at the macro clock pins (clock report) | run 18 |
| signal slew and capacitance | 0.32 ns, 23.04 fF | 0.278 ns and 7.98 fF at worst | run 18 |
| clock tree, `clk`, extracted | planned tree | insertion 248.8 / 296.0 / 355.7 ps at SS (min, mean, max), skew 107.0 ps; 143.3 / 171.4 / 208.1 ps at FF, skew 64.8 ps | `scripts/clock_report.tcl`, run 18 |
| macro clock lead | about 70 ps (SS) ahead of the flops that drive them | 56.8 to 91.4 ps at SS, 38.9 to 54.1 ps at FF | `scripts/clock_report.tcl`, run 18 |
| hold buffers | about 10% of cells; at most 2,000 (release 1.2) | 1,440 (3.2% of 45,352; release 1.2: 1,185) | `scripts/hold_account.py`, run 18 |
| hold buffers on scan inputs alone | at most 500 (release 1.2) | 432 (release 1.2: 443) | `scripts/hold_account.py`, run 18 |
| cell area | above release 1.2's by the spares | 6,849.3 um2 against 6,749.5: the spares 80.2 um2, 255 more hold buffers 18.6 um2, the rest 1.0 um2 | `signoff run`, run 18 |
| scan | nine chains, none crossing a clock | 8 x 853 or 854 flops on `clk`, 261 on `pclk`, ordered by clock arrival, no spare flop on a chain; the re-stitch's chain check passes and stops on four broken stitches; the shift simulation passes all nine on the final netlist | `tests/scan_order`, `scripts/scan_shift.py`, run 18 |
| global route overflow | 0 | 0 | run 18 |
| detailed route, DRC, LVS | clean | 0 router violations, 279,779 um; sign-off `drc`, `routing`, `lvs` pass | run 18 |
| SLVT cells | at most 25% | 0.6% (286 of 45,352; the spares left out) | `scripts/slvt_share.py`, run 18 |
| flops behind clock gates | at least 85% | 98.9% (7,012 of 7,089; the 55 spare flops left out) | `scripts/gated_share.py`, run 18 |
| utilization over the notched core | 54% at start | 53.8% at floorplan; cells and macros 55.2% of the core less the notch on the final database (release 1.2: 54.7%) | `scripts/check_floorplan.py`, run 18 |
| nothing in the notch | no cell, pin, wire, via or strap | none | `scripts/check_floorplan.py` on the final database, run 18 |
| outline | about twice as wide as tall, notch a third by two fifths; fixed at RTL freeze | die 211.464 x 106.92 um, notch 69.768 x 41.85 um, core less notch 19,006.9 um2 | run 13 (unchanged since run 6; run 18's die area is the same) |
| die area | at most 22,610 um2 (goal) | 22,609.7 um2 | `signoff run`, run 18 |
| static IR drop | at most 3% per rail | 1.10% on VDD, 1.39% on VSS | run 18 |
| power at TT (release 1.3) | within 0.2 mW of release 1.2's at each load, with the spares' leakage given | 107.30 / 50.81 / 31.71 mW against 107.22 / 50.76 / 31.67 (+0.07, +0.04, +0.03); the spares leak 0.75 uW | sign-off `power`, run 18 |
| full-load power at TT | below release 1.1's 108.08 mW (release 1.2) | 107.30 mW (cells 27.87, macros' estimate 79.43) | sign-off `power`, run 18 |
| idle standard-cell power | at most 15% of full load; total no higher than 31.71 mW (release 1.2) | 3.8% (1.05 of 27.87 mW); total with the macros' estimate 31.71 mW (31.707) | `scripts/power_ratios.py`, run 18 |
| quarter-load standard-cell power | at most 40% of full load; total no higher than 50.99 mW (release 1.2) | 28.5% (7.96 of 27.87 mW); total 50.81 mW | `scripts/power_ratios.py`, run 18 |

Open items
----------

- Release 1.3 misses its target of every hold figure within 5 ps of release 1.2: hold at SS is +11.4 ps against +22.7 (in both modes; the worst path is a scan hop from the flush unit's `m_axis_tdata[124]` to bank 6's accumulator, the only path at SS under +17.7 ps), and output hold is +59.9 / +36.2 / +23.1 ps against +76.7 / +47.1 / +30.6 at SS / TT / FF. The flow repairs hold to a 10 ps margin at SS and FF alike, so release 1.2's +22.7 ps at SS was margin no step kept; the worst output hold is at `scan_out[5]`, from the last flop of chain 5 (run 17: `scan_out[4]`), and follows that flop's clock arrival against the ports' reference, which moved with the tree that the new placement gave. One attempt (run 18); not traced further (`runs/18-release-1.3.rst`).
- Thin margins: hold +4.1 ps at FF, setup +32.3 ps at SS (run 18; `doc/integration.rst`, What was not checked).
- The route stage repairs the scan inputs to 10 ps more hold than the constraints ask, because sign-off picks the ports' reference register on extracted parasitics one corner at a time and the stages before do not (`flow/global_route_before.tcl`).
- SRAM timing and power are estimates on the kit's fake macros, typical views alone (`doc/integration.rst`, What was not checked and Power).
- Macro clock lead at FF is 38.9 to 54.1 ps, short of the review's 63 ps (R11); sign-off's hold passes at every macro input (run 18; 29.6 to 48.6 ps in run 17).
- DRC ran on 49 of 242 windows, and ASAP7 has no device LVS (`doc/integration.rst`, What was not checked).
- No chip top has read the hand-off views (`doc/integration.rst`, What was not checked).
- The timing models equal flat timing only at the hand-off constraints' drivers and loads, and cover `func` alone (`doc/integration.rst`, Timing models).
- The congestion picture shows guide demand, not the router's capacity (`runs/09-global-route.rst`).
- The ECO mends only what a threshold swap can (`runs/11-closure-run.rst`).
- Three mutants survive, each reasoned equal at the ports (`runs/14-release-1.0.1.rst`, Mutants; the same three in runs 15 to 18).
- Bench limits: fixed vectors per run, counter wrap not reached (`doc/integration.rst`, What was not checked).
- Unit region guides are measured, not enforced (`runs/05-seeded-placement.rst`).
- Repeated code listed by the `duplicates` tool is not refactored (`runs/14-release-1.0.1.rst`, Repeated code).
- Register skew on `clk` is 98.7 ps at SS after the tree in run 18 (107.0 ps final; release 1.2: 104.4 and 109.2): the tree builder clusters the 102 register clock gates four to a cluster within 168 um; tighter clusters cut the skew but gave more hold buffers and less macro lead, so the default stays (`runs/17-release-1.2.rst`, Register skew; run 14's tighter tree was not traced).
- The re-stitch leaves 52 hops capturing over 15 ps late at the fast corner (run 18; 49 in run 17); where they lie was not traced (`runs/17-release-1.2.rst`).
- Release 1.3 needs 55 spare islands where the plan estimated about 40: the banks' channels, the strip west of the kernel table and the core's edges need islands of their own to keep every row site within 20 um (`runs/18-release-1.3.rst`, The islands). The spare flop has no clock and no chain; wired in by a metal-only change it needs both (`doc/integration.rst`, Spares).
- Hold buffers rose from 1,185 to 1,440 with release 1.3's new placement and tree (1,269 after the tree against 1,001), most on flop data and logic gate inputs; the cause was not traced.
- The ECO's leakage recovery holds its floors at SS and FF only; TT is not timed in the ECO (sign-off's TT figures pass; run 18's setup at TT is within 5 ps of run 17's or better, hold at TT 4.1 ps lower).
- The scan shift order follows the clock tree, not the placement: a test program must take it from `views/kano_grd_scan_chains.txt` (`doc/integration.rst`, Scan).
- Release 1.3.1 (DROPPED and FRAMING held at 2^31, as a metal-only change on release 1.3's spares) is not built yet. In place: the RTL and model patches and the counter test in `eco/` (15 of 15 checks on the patched RTL; the hold checks fail on the frozen RTL, as they must; 15 of 15 mutants of the new term killed by `make eco-mutants`, none of which the locked bench catches), and `signoff/kano_grd_eco.toml` with the locked bench passing on the patched design (`make eco-function`, in CI). Not yet: the ECO stage on the routed block as part of the flow, its `[frozen]` table, its sign-off and views.
- The locked `cells` limit of 100,000 is twice the specification's 50,000 estimate; the table above holds the project to 50,000.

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
latency, four-state reset, the bench at `LANES` = 4, a clock edge for every
macro access and that check's miss on a bad copy, APB accesses while `rst_n`
is low and `KCMD` and counter accesses caught by `rst_n`, and that test's
failures on a bad copy), runs
`signoff run signoff/kano_grd.toml --only lock,design,bench,coverage,mutants`,
takes the block through synthesis, floorplan, placement and scan stitching, holds the
placed block to the floorplan and scan targets (`scripts/check_floorplan.py`),
shows each measurement script reporting a miss on a bad input
(`tests/measure/run.sh`), runs the clock-tree stage's scan re-stitch on the
placed block and shows its chain check stopping on four broken stitches
(`tests/scan_order/run.sh`), checks the spare islands on the placed block and
shows that check failing on seven bad copies (`tests/spares/run.sh`), and runs
`signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | hierarchical synthesis and the per-unit cell table |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | global placement, the spare islands, detailed placement, scan stitch, placed timing |
| `make check-floorplan` | floorplan and scan targets on the placed block |
| `make scan-order` | the scan re-stitch on the placed block, and its chain check on four broken stitches |
| `make spares` | the spare-island check on the placed block, and that check on seven bad copies and a missing database |
| `make cts`, `make route`, `make finish` | clock tree and scan re-stitch, routing, the ECO (threshold swaps for the last misses and for leakage), fill and GDS |
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` (89 minutes on 8 threads in run 18, outside CI) |
| `make signoff-checks` | `make handoff`, then `signoff run` on the block as built (which holds `views/` to the views just written) and the project's own measurements: scan shift, clock report per corner, gated and SLVT shares, the spare islands, floorplan and notch, the three power runs and their ratios, the layout and congestion pictures; sign-off's worst paths, the clock reports and the power figures go to `build/handoff/reports`; `RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | views for chip integration (`build/handoff`): GDS, abstract LEF, netlist, parasitics, stand-alone constraints for each mode and corner, each held to the project's port slacks, and a late and an early timing model per corner moved to flat timing, each corner in sessions of its own; then reads the abstract and the models back under a one-instance top, reports the interface arcs and pin sides (`readback/arcs_*.tsv`), and fails if any port's slack through the models exceeds its flat slack by more than 0.5 ps; writes each scan chain's shift order from the final netlist (`kano_grd_scan_chains.txt`) and the spare list from the final database (`kano_grd_spares.txt`) |
| `make readback-fault` | the same read-back on release 1.0's models (commit 5cb3eb3), which must fail; part of `make signoff-checks` |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
