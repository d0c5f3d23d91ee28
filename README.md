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

@STATUS@

Targets and results
-------------------

@TARGETS@

Open items
----------

@OPEN@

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
takes the block through synthesis, floorplan and global placement, holds the
placed block to the floorplan and scan targets (`scripts/check_floorplan.py`),
and runs `signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | hierarchical synthesis and the per-unit cell table |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | global and detailed placement, placed timing |
| `make check-floorplan` | floorplan and scan targets on the placed block |

Builds go to `build/`, which is never committed. `NUM_CORES` (default 8) fixes
the thread count, so that runs repeat exactly.
