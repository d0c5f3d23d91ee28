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
(`LANES` = 8), and RTL freeze is declared (below). The block is routed to
GDS in its notched outline, with nine scan chains, a planned clock tree and
an ECO stage. The whole `signoff run signoff/kano_grd.toml`, in both modes
(`func`, `shift`) at SS, TT and FF, on the block built at commit 3e9960c
(run 12) ends **SIGNOFF PASS**: 28 checks pass, and frozen, antenna,
rebuilt, levels, faults and record do not apply. The project's own targets
in the table below are met as well, and nothing stands in `signoff/pending`.

Figures below come from run 12 unless a row names another run. Runs 10 and
11 (`runs/10-routing-and-signoff.rst`, `runs/11-closure-run.rst`) were the
first two whole sign-off runs; what they found is fixed at the commits they
name.

RTL freeze
----------

RTL freeze is declared at commit b0cb4d8, the last RTL change (the
accumulator's pipeline arrays indexed from 0, for the `rtl` check of run 10).
From this commit on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message, and the RTL's coverage runs in
CI with the bench (`make ci`).

Targets and results
-------------------

| target | specification | measured | from |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | `make signoff-checks RECORD=--record`, run 12 |
| testbench | BENCH PASS | 16 of 16 items, 12 runs | `signoff run`, run 12 |
| gate simulation, synthesized and final netlists | every run passes | 24 of 24 items (12 runs, three random starts and all ones, each netlist) | run 12 |
| equivalence, final netlist to synthesized and to RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | run 12 |
| throughput at 8 lanes | 8 cycles per channel | 8 (`bench_channel_cycles`) | run 12 |
| throughput at 4 lanes | 16 cycles per channel | 16.000 | `tests/lanes4`, cbaf0e6 |
| first cell write of a record into an idle block | at most 15 cycles | 11 at 8 and at 4 lanes | `tests/latency`, cbaf0e6 |
| RTL coverage | 90% of lines and branches | 100% and 100% | run 12 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | run 12 |
| placed cells | about 50,000 (estimate) | 47,031 synthesized; 48,423 logic cells placed and routed (41,504 without buffers and ties) | run 12 |
| setup slack at SS 0.63 V 100 C, 5% OCV | 0 at sign-off | +20.3 ps in `func`, +662.6 ps in `shift` | run 12 |
| setup slack at TT and FF | 0 | +166.2 and +247.3 ps in `func` | run 12 |
| hold slack at SS, TT and FF | 0 | +20.6, +10.1 and +3.8 ps in both modes | run 12 |
| port registers' clock arrival | within 45.45 ps of the mean | 39.0 ps at SS, 26.7 at TT, 19.9 at FF | run 12 |
| clock-pin slew at TT | at most 60 ps | 45.9 ps | run 12 |
| signal slew and capacitance | 0.32 ns, 23.04 fF | 0.275 ns and 8.5 fF at worst | run 12 |
| clock tree, `clk`, extracted | planned tree | insertion 237.8 / 289.6 / 341.3 ps at SS (min, mean, max), skew 103.5 ps; 138.3 / 166.8 / 194.5 ps at FF, skew 56.2 ps | `scripts/clock_report.tcl`, run 12 |
| macro clock lead | about 60 ps ahead of the flops that drive them | 22.1 to 83.9 ps at SS, 13.5 to 47.6 ps at FF | `scripts/clock_report.tcl`, run 12 |
| hold buffers | about 10% of cells | 4,573 (9.4% of 48,423) | run 12 |
| scan | nine chains, none crossing a clock | 8 x 853 or 854 flops on `clk`, 261 on `pclk`; the shift simulation passes all nine on the final netlist | `scripts/scan_shift.py`, run 12 |
| global route overflow | 0 | 0 (343,751 um) | run 12 |
| detailed route, DRC, LVS | clean | 0 router violations, 264,688 um, 451,350 vias; sign-off `drc`, `routing`, `lvs` pass | run 12 |
| SLVT cells | at most 25% | 0.7% (349 of 48,423) | `scripts/slvt_share.py`, run 12 |
| flops behind clock gates | at least 85% | 98.9% (7,012 of 7,089) | `scripts/gated_share.py`, run 12 |
| utilization over the notched core | 54% at start | 53.7% at floorplan | `scripts/check_floorplan.py`, run 12 |
| nothing in the notch | no cell, pin, wire, via or strap | none | `scripts/check_floorplan.py` on the final database, run 12 |
| outline | about twice as wide as tall, notch a third by two fifths | die 211.464 x 106.92 um, notch 69.768 x 41.85 um, core less notch 19,006.9 um2 | run 6 |
| static IR drop | at most 3% per rail | 1.22% on VDD, 1.24% on VSS | run 12 |
| idle standard-cell power | at most 15% of full load | 4.1% (1.18 of 28.49 mW; total with the macros' estimate 82.15 mW) | `scripts/power_ratios.py`, run 12 |
| quarter-load standard-cell power | at most 40% of full load | 28.8% (8.20 of 28.49 mW; total 89.34 mW) | `scripts/power_ratios.py`, run 12 |

Open items
----------

- Nothing stands in `signoff/pending`: run 12 passes every check that applies.
  Run 12's figures are those of commit 3e9960c; later commits change only
  documents and records.
- The margins are thin: hold at FF is +3.8 ps, setup at SS +20.3 ps, and the
  port-register window 39.0 ps of 45.45 ps. Paths that touch the macros are
  estimates, since the fake macros have a typical view alone.
- The macro clock lead at the fast corner is 13.5 to 47.6 ps, short of the
  63 ps of hold that the review found at each macro input (R11); hold
  buffers, 9.4% of the cells, and the ECO's swaps cover the rest.
- SRAM power is the fake macros' Liberty estimate: 81.7 mW of the 110.2 mW at
  full load and 81.0 mW at idle, since the banks are clocked every cycle.
  Whether gating the banks' clocks would save power cannot be judged from
  these views; the standard-cell ratios leave the macros out.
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
- `make handoff` ran on run 12's block and wrote its views (GDS, abstract
  LEF, netlist, SPEF, a Liberty timing model for SS, TT and FF, each from a
  session of its own, and the SDCs); no top level has read them yet, so they
  are unchecked by a user. `make signoff` as a whole (clean rebuild, then
  `signoff-checks`) last ran at commit 58386a7 (run 10); runs 11 and 12 ran
  the same stages through `make route`, `make finish` and
  `make signoff-checks`.
- The `duplicates` tool lists repeated code that is not refactored: the
  real and imaginary multiplier instances in `kano_lane.sv` and
  `kano_row.sv` (D4), the fetched-kernel connections of two instances in
  `kano_grd.sv` (D2), the
  case builders in `tests/cases/gen_cases.py` (D1) and the set-up of the
  small test benches (D3, D7, D8). The RTL ones would be RTL changes after
  freeze, which need a reason from a report, a review or a failing test.
- The unit region guides (review finding R10) are computed from the per-unit
  area table and measured after placement, but not enforced: OpenROAD's global
  placer diverged with them as regions, and a start seeded from them cost 31 ps
  (`runs/05-seeded-placement.rst`).
- Three mutants survive (`signoff --only mutants`, run 12): the reset term of
  two clock-gate enables (`kano_counters`, `kano_lane`) and the reset of a
  bank read enable (`kano_accum`). Each changes only when a register group is
  clocked or a bank is read while its data is not used, never a value at the
  ports, so no port-level test can catch them.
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
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` (about two hours on 8 threads, outside CI) |
| `make signoff-checks` | `signoff run` on the block as built, then the project's own measurements: scan shift, clock report per corner, gated and SLVT shares, floorplan and notch, the three power runs and their ratios, the layout and congestion pictures; `RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | views for chip integration: GDS, netlist, parasitics, constraints, and a timing model per corner, each in a session of its own |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
