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

Release 1.2 (commit 44aa8a3) keeps release 1.1's RTL, floorplan and
clock tree and changes two flow steps. The clock-tree stage stitches every
scan chain again by clock arrival before its hold repair, which cuts the hold
buffers from 4,342 to 1,185 (on scan inputs alone from 3,417 to 443), and
the ECO moves 32,140 logic cells with setup slack to spare from LVT to RVT
for leakage. Run 17 (`runs/17-release-1.2.rst`) built it end to end from one
clean checkout (`make signoff`, 86 minutes on 8 threads) and ran
`signoff run signoff/kano_grd.toml --release` on that build:
**SIGNOFF PASS** in both modes (`func`, `shift`) at SS, TT and FF, with
nothing in `signoff/pending`. Power at TT is 107.22 / 50.76 / 31.67 mW (full,
quarter, idle), against 108.08 / 50.99 / 31.71 mW for release 1.1 (run 16) and
110.17 / 89.34 / 82.15 mW for release 1.0 (run 13). The figures below are run
17's unless they name another run.
RTL freeze is declared at commit b0cb4d8; an RTL change after it needs a
reason from a report, a review or a failing test (for release 1.1, run 13's
power report); release 1.2 changes no RTL.

The hand-off views (GDS, abstract, netlist, parasitics, stand-alone
constraints for each mode and corner, and an early and a late timing model
for each corner) are written by `make handoff`, and the abstract and models
are also kept in `views/`, which sign-off holds to the build, with each scan
chain's shift order (`views/kano_grd_scan_chains.txt`). The integration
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

Targets and results
-------------------

| target | specification | measured | from |
| --- | --- | --- | --- |
| hand-off timing models | no port with more slack through the models than flat | every port bit within 0.05 ps of flat, setup and hold, SS, TT and FF; release 1.0's models fail the read-back | `make handoff` and `make readback-fault`, run 17 |
| sign-off | SIGNOFF PASS | PASS with `--release` on run 17's build, made end to end from one clean checkout | `signoff run --release`, run 17 |
| testbench | BENCH PASS | 16 of 16 items, 12 runs | `signoff run`, run 17 |
| gate simulation, synthesized and final netlists | every run passes | pass | run 17 |
| equivalence, final netlist to synthesized and to RTL | proved | pass | run 17 |
| throughput at 8 lanes | 8 cycles per channel | 8 (`bench_channel_cycles`) | run 17 |
| throughput at 4 lanes | 16 cycles per channel | 16.000 | `tests/lanes4`, cbaf0e6 |
| first cell write of a record into an idle block | at most 15 cycles | 11 at 8 and at 4 lanes | `tests/latency`, cbaf0e6 |
| RTL coverage | 90% of lines and branches | 100% and 100% | run 17 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | run 17 |
| placed cells | about 50,000 (estimate) | 47,084 synthesized; 45,096 logic cells placed and routed (40,813 without buffers and ties; release 1.1: 48,252) | run 17 |
| setup slack at SS 0.63 V 100 C, 5% OCV | 0 at sign-off | +26.1 ps in `func`, +653.2 ps in `shift` | run 17 |
| setup slack at TT and FF | 0 | +165.5 and +237.7 ps in `func` | run 17 |
| hold slack at SS, TT and FF | 0 | +22.7, +14.1 and +5.3 ps in `func` | run 17 |
| release 1.2 against release 1.1 | every setup and hold figure within 5 ps of run 16 | within 5 ps or better in both modes at SS, TT and FF (`shift` setup at SS 653.2 against 657.9 ps is the closest) | `runs/17-release-1.2.rst`, run 17 |
| port registers' clock arrival | within 45.45 ps of the mean | 28.2 ps at SS, 19.0 at TT, 14.1 at FF | run 17 |
| clock-pin slew at TT | at most 60 ps | 37.8 ps at registers (sign-off), 44.7 ps at the macro clock pins (clock report) | run 17 |
| signal slew and capacitance | 0.32 ns, 23.04 fF | 0.282 ns and 6.96 fF at worst | run 17 |
| clock tree, `clk`, extracted | planned tree | insertion 229.4 / 290.6 / 338.5 ps at SS (min, mean, max), skew 109.2 ps; 132.2 / 168.6 / 197.1 ps at FF, skew 64.9 ps | `scripts/clock_report.tcl`, run 17 |
| macro clock lead | about 70 ps (SS) ahead of the flops that drive them | 55.5 to 82.4 ps at SS, 29.6 to 48.6 ps at FF | `scripts/clock_report.tcl`, run 17 |
| hold buffers | about 10% of cells; at most 2,000 (release 1.2) | 1,185 (2.6% of 45,096; release 1.1: 4,342) | `scripts/hold_account.py`, run 17 |
| hold buffers on scan inputs alone | at most 500 (release 1.2) | 443 (release 1.1: 3,417) | `scripts/hold_account.py`, run 17 |
| cell area | lower than release 1.1's by at least the buffers removed | 6,749.5 um2 against 6,979.8 (3,157 buffers, 230.1 um2) | `signoff run`, run 17 |
| scan | nine chains, none crossing a clock | 8 x 853 or 854 flops on `clk`, 261 on `pclk`, ordered by clock arrival; the re-stitch's chain check passes and stops on four broken stitches; the shift simulation passes all nine on the final netlist | `tests/scan_order`, `scripts/scan_shift.py`, run 17 |
| global route overflow | 0 | 0 | run 17 |
| detailed route, DRC, LVS | clean | 0 router violations, 280,673 um; sign-off `drc`, `routing`, `lvs` pass | run 17 |
| SLVT cells | at most 25% | 0.7% (319 of 45,096) | `scripts/slvt_share.py`, run 17 |
| flops behind clock gates | at least 85% | 98.9% (7,012 of 7,089) | `scripts/gated_share.py`, run 17 |
| utilization over the notched core | 54% at start | 53.8% at floorplan | `scripts/check_floorplan.py`, run 17 |
| nothing in the notch | no cell, pin, wire, via or strap | none | `scripts/check_floorplan.py` on the final database, run 17 |
| outline | about twice as wide as tall, notch a third by two fifths; fixed at RTL freeze | die 211.464 x 106.92 um, notch 69.768 x 41.85 um, core less notch 19,006.9 um2 | run 13 (unchanged since run 6; run 17's die area is the same) |
| die area | at most 22,610 um2 (goal) | 22,609.7 um2 | `signoff run`, run 17 |
| static IR drop | at most 3% per rail | 1.29% on VDD, 1.86% on VSS | run 17 |
| full-load power at TT | below release 1.1's 108.08 mW (release 1.2) | 107.22 mW (cells 27.78, macros' estimate 79.44) | sign-off `power`, run 17 |
| idle standard-cell power | at most 15% of full load; total no higher than 31.71 mW (release 1.2) | 3.7% (1.01 of 27.78 mW); total with the macros' estimate 31.67 mW | `scripts/power_ratios.py`, run 17 |
| quarter-load standard-cell power | at most 40% of full load; total no higher than 50.99 mW (release 1.2) | 28.5% (7.91 of 27.78 mW); total 50.76 mW | `scripts/power_ratios.py`, run 17 |

Open items
----------

- Thin margins: hold +5.3 ps at FF, setup +26.1 ps at SS (run 17; `doc/integration.rst`, What was not checked).
- The route stage repairs the scan inputs to 10 ps more hold than the constraints ask, because sign-off picks the ports' reference register on extracted parasitics one corner at a time and the stages before do not (`flow/global_route_before.tcl`).
- SRAM timing and power are estimates on the kit's fake macros, typical views alone (`doc/integration.rst`, What was not checked and Power).
- Macro clock lead at FF is 29.6 to 48.6 ps, short of the review's 63 ps (R11); sign-off's hold passes at every macro input (run 17; 32.7 to 45.9 ps in run 16).
- DRC ran on 49 of 242 windows, and ASAP7 has no device LVS (`doc/integration.rst`, What was not checked).
- No chip top has read the hand-off views (`doc/integration.rst`, What was not checked).
- The timing models equal flat timing only at the hand-off constraints' drivers and loads, and cover `func` alone (`doc/integration.rst`, Timing models).
- The congestion picture shows guide demand, not the router's capacity (`runs/09-global-route.rst`).
- The ECO mends only what a threshold swap can (`runs/11-closure-run.rst`).
- Three mutants survive, each reasoned equal at the ports (`runs/14-release-1.0.1.rst`, Mutants; the same three in runs 15 to 17).
- Bench limits: fixed vectors per run, counter wrap not reached (`doc/integration.rst`, What was not checked).
- Unit region guides are measured, not enforced (`runs/05-seeded-placement.rst`).
- Repeated code listed by the `duplicates` tool is not refactored (`runs/14-release-1.0.1.rst`, Repeated code).
- Register skew on `clk` is 104.4 ps at SS after the tree (109.2 ps final): the tree builder clusters the 102 register clock gates four to a cluster within 168 um; tighter clusters cut the skew but gave more hold buffers and less macro lead, so the default stays (`runs/17-release-1.2.rst`, Register skew; run 14's tighter tree was not traced).
- The re-stitch leaves 49 hops capturing over 15 ps late at the fast corner; where they lie was not traced (`runs/17-release-1.2.rst`).
- The ECO's leakage recovery holds its floors at SS and FF only; TT is not timed in the ECO (sign-off's TT figures pass and are within 5 ps of release 1.1's).
- The scan shift order follows the clock tree, not the placement: a test program must take it from `views/kano_grd_scan_chains.txt` (`doc/integration.rst`, Scan).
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
macro access and that check's miss on a bad copy), runs
`signoff run signoff/kano_grd.toml --only lock,design,bench,coverage,mutants`,
takes the block through synthesis, floorplan, placement and scan stitching, holds the
placed block to the floorplan and scan targets (`scripts/check_floorplan.py`),
shows each measurement script reporting a miss on a bad input
(`tests/measure/run.sh`), runs the clock-tree stage's scan re-stitch on the
placed block and shows its chain check stopping on four broken stitches
(`tests/scan_order/run.sh`), and runs `signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | hierarchical synthesis and the per-unit cell table |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | global and detailed placement, placed timing |
| `make check-floorplan` | floorplan and scan targets on the placed block |
| `make scan-order` | the scan re-stitch on the placed block, and its chain check on four broken stitches |
| `make cts`, `make route`, `make finish` | clock tree and scan re-stitch, routing, the ECO (threshold swaps for the last misses and for leakage), fill and GDS |
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` (86 minutes on 8 threads in run 17, outside CI) |
| `make signoff-checks` | `make handoff`, then `signoff run` on the block as built (which holds `views/` to the views just written) and the project's own measurements: scan shift, clock report per corner, gated and SLVT shares, floorplan and notch, the three power runs and their ratios, the layout and congestion pictures; sign-off's worst paths, the clock reports and the power figures go to `build/handoff/reports`; `RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | views for chip integration (`build/handoff`): GDS, abstract LEF, netlist, parasitics, stand-alone constraints for each mode and corner, each held to the project's port slacks, and a late and an early timing model per corner moved to flat timing, each corner in sessions of its own; then reads the abstract and the models back under a one-instance top, reports the interface arcs and pin sides (`readback/arcs_*.tsv`), and fails if any port's slack through the models exceeds its flat slack by more than 0.5 ps; writes each scan chain's shift order from the final netlist (`kano_grd_scan_chains.txt`) |
| `make readback-fault` | the same read-back on release 1.0's models (commit 5cb3eb3), which must fail; part of `make signoff-checks` |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
