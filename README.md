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

![placed block](runs/placed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

Status
------

The RTL, its reference model and its testbench are complete at full size
(`LANES` = 8). The block is placed on its notched floorplan with positive setup
slack at the slow corner, its nine scan chains are stitched, its clock tree is
built and it is globally routed with no overflow. Detailed routing, fill, GDS
and a whole sign-off run are not done yet, so the block is **not signed off**.

Figures below come from commit cbaf0e6 (run 6 in `runs/`) unless a row names a
later run (runs 7 to 9 are at commit 366f78a). Timing at placement uses ideal
clocks and placement parasitics; after the clock tree it uses propagated clocks
and placement parasitics.

Targets and results
-------------------

| target | specification | measured | from |
| --- | --- | --- | --- |
| testbench, 12 runs | BENCH PASS | 12 of 12 pass | `signoff --only lock,design,bench`, cbaf0e6 |
| throughput at 8 lanes | 8 cycles per channel | 8.000 (`bench_channel_cycles` 8) | `test=workload`, cbaf0e6 |
| throughput at 4 lanes | 16 cycles per channel | 16.000 | `tests/lanes4`, cbaf0e6 |
| first cell write of a record into an idle block | at most 15 cycles | 11 at 8 and at 4 lanes | `tests/latency`, cbaf0e6 |
| RTL coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, cbaf0e6 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20) | `signoff --only mutants`, cbaf0e6 |
| placed cells | about 50,000 (estimate) | 47,295 synthesized; 42,263 logic cells and 3,801 taps placed, before clock tree and hold repair | run 6 |
| setup slack, SS 0.63 V 100 C, 5% OCV | at placement no worse than -45 ps; 0 at sign-off | +83.3 ps, TNS 0 (placed, ideal clocks) | run 6 |
| setup and hold after the clock tree, slow and fast corners | 0 | setup +8.0 ps, hold +9.3 ps with a 10 ps margin, 3,813 hold buffers (8.0% of cells) | run 8 |
| clock tree, slow corner | macro clock pins about 60 ps ahead of their flops | insertion 321 ps mean, skew 95.9 ps, macro lead 31 to 72 ps (10 to 46 ps at fast) | run 8 |
| scan | nine chains, none crossing a clock | 8 x 853 or 854 flops on `clk`, 261 on `pclk`; shift simulation passes all nine | run 7 |
| global route overflow | 0 | 0 (348,128 um of wire) | run 9 |
| hold slack at FF, routed | 0 | not yet run | |
| SLVT cells | at most 25% | 0.0% (0 of 42,263) | `scripts/slvt_share.py`, run 6 |
| flops behind clock gates | at least 85% | 98.9% (7,012 of 7,089) | `scripts/gated_share.py`, run 6 |
| utilization over the notched core | 54% at start | 53.8% at floorplan | `scripts/check_floorplan.py`, run 6 |
| outline | about twice as wide as tall, notch a third by two fifths | die 211.464 x 106.92 um, notch 69.768 x 41.85 um, core less notch 19,006.9 um2 | run 6 |
| static IR drop | 3% per rail | not yet run | |
| idle standard-cell power | at most 15% of full load | not yet run | |
| quarter-load standard-cell power | at most 40% of full load | not yet run | |

Open items
----------

- Detailed routing was started on run 9's database and had come down to 1,073
  violations after its second pass when the work stopped. Fill, GDS, the
  routed database and a whole `signoff run` in both modes and at every corner
  have not been run, so every routed-stage check (slack and clocks on
  extracted parasitics, electrical, power, IR drop, DRC, LVS, equivalence,
  gate simulation, crossings and structure on the final netlist) is open.
  `make signoff` is written and not yet run.
- Power at TT on the routed netlist and the idle and quarter-load ratios have
  their script (`scripts/power_ratios.py`) but no routed design to run on.
- The macro clock lead at the fast corner is 10 to 46 ps, short of the 63 ps of
  hold that the review found at each macro input (R11) for six of the nine
  macros; hold repair covers the rest with buffers.
- The unit region guides (review finding R10) are computed from the per-unit
  area table and measured after placement, but not enforced: OpenROAD's global
  placer diverged with them as regions, and a start seeded from them cost 31 ps
  (`runs/05-seeded-placement.rst`).
- Four mutants survive (`signoff --only mutants`): two clock-gate enables
  (`kano_counters`, `kano_lane`) and two bank read enables (`kano_accum`). Each
  changes only when a register group is clocked or a bank is read, never a
  value at the ports, so no port-level test can catch them. The sign-off
  command could not prove them equivalent at this size.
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
and runs `signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | hierarchical synthesis and the per-unit cell table |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | global and detailed placement, placed timing |
| `make check-floorplan` | floorplan and scan targets on the placed block |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and GDS |
| `make signoff` | a clean rebuild to GDS, then `signoff run` and the project's own measurements (hours, outside CI) |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
