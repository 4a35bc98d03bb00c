# Lauter-TICAL

Lauter-TICAL is the interleave-spur monitor and mismatch solver of an
8-channel time-interleaved digitizer. It takes 512-sample snapshots of the
merged 1.12 GS/s stream, transforms each with a windowed radix-2 FFT, tracks
the strongest input tones, resolves each tone into eight per-channel complex
amplitudes, averages them over a programmed number of blocks and fits every
channel's offset, gain and skew by least squares. The results leave on a
64-bit valid/ready port to the correction filters, and a byte-wide register
ring controls the block. It is one flat level, `tical`, in IHP SG13G2 at
140 MHz, with eight kit SRAMs, two clocks, full scan and clock gating.

![Routed layout of tical](doc/layout.png)

The routed block, 1,814 x 1,134 um: the capture SRAMs on the west above
the fuse-bank keep-out (hatched, south-west), the window and stage SRAMs in
the north half and the accumulator SRAM in the south-east, with the logic in
the channels between them. The picture is drawn from the final DEF by
`make layout-image`.

## Targets and results

The figures come from the full sign-off run `signoff-base` (RTL of commit
`497bc1c`, flow of commit `f087595`), recorded in `runs/signoff-base.rst`,
unless the last column names another run.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with 5% OCV | 7.142 ns (140 MHz), setup uncertainty 0.21 ns | setup slack +0.615 ns | signoff-base |
| hold, fast corner | hold uncertainty 0.05 ns | hold slack +0.069 ns (func and shift) | signoff-base |
| ring clock | 20 ns, asynchronous | met, crossings bounded at 7.142 ns | signoff-base |
| scan shift | 25 MHz on both clocks | met | signoff-base |
| port budgets | 3.2 ns in (`smp_`), 2.9 ns in and out (`coef_`), 10 ns (`ring_`) | met, port register skew 0.05 ns | signoff-base |
| sustained throughput | at most 2,380 cycles between block starts | 2,376 cycles | bench workload |
| outline | rectangle 1.6:1, 50% utilization at RTL freeze | 1,814.40 x 1,134.00 um (2.058 mm2), 1.600:1, 49.7% | floorplan of signoff-base |
| routed utilization and density | | 54.0% of the free area, 60.3% density | route-base |
| keep-out | south-west, a fifth of the width by a quarter of the height | 362.88 x 283.50 um, no cells, no Metal1 to Metal4 | own layer check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified | own layer check |
| static IR drop | 3% per rail | 0.09% (0.88 mV VDD, 1.04 mV VSS) | signoff-base |
| cells | about 32,000 (limit 64,000) | 42,286 synthesized, 48,773 routed | synth-first, route-base |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | signoff-base |
| power | | 38.1 mW at the typical corner with the workload | signoff-base |

The planned count of 32,000 cells was an estimate. Synthesis gives 42,286
cells at `TONES` = 16, of which 5,812 inverters and 1,748 buffers, and
41,771 at `TONES` = 8, so the tone count moves the size by about 1%. The
tone count stays at the planned 16, because 8 tones would halve the number
of tones the solver can fit for a saving of 515 cells.

## Status

The RTL is frozen at commit `2fe4609` (see the specification, section RTL
freeze). The wide outline is routed to GDS and passed the full sign-off
(`SIGNOFF PASS`) in run `signoff-base` on the RTL of commit `497bc1c`;
`signoff-freeze` repeats it on the frozen RTL. `make signoff` rebuilds
everything from a clean checkout and runs the sign-off command, the own
checks, the tone-count check and the simulator runs.

Closed:

- The specification, interface description, reference model, RTL and
  testbench; all 12 testbench runs pass in Verilator and in the simulator,
  at 8, 16 and 24 tones, with 100% line and 99.6% branch coverage and the
  mutant bars met.
- Every fault of the design review, apart from the two below, with the test
  or run that covers it (`doc/design_review.rst`).
- Constraints for the `func` and `shift` modes, the designed floorplan,
  power grid, scan chains, clock tree with the early SRAM clock schedule,
  routing, the scripted ECO stage and GDS.
- The project's own checks: scan shift through all eight chains, the
  four-state reset check, clock skew and insertion delay, and the layer and
  pin check on the GDS (`runs/own-checks.rst`).

Open:

- Design review R3-2 and R3-3 (moderate): a main-lobe skirt can hide a
  disturbing tone from the pair rule, and the offset flag's guard is
  narrower than a Hann window's leakage into bin 0. Both are listed with
  their failing cases and suggested fixes, and no test covers them yet.
- The outline change for the east neighbour: the narrow outline has been
  placed with the same scripts (run `place-narrow`) but not routed or signed
  off, and no script yet compares the pin coordinates of the two outlines.
- The hand-off views (LEF, Liberty timing model, SPEF and SDC as make
  targets) are not built yet.
- The plan asked for Metal5 straps across the core; the grid tool failed on
  them, so Metal5 straps cover only the SRAMs and the core ring
  (`runs/floorplan-metal5-straps.rst`).
- Two mutant survivors are left that no port-level test reaches (a divider
  sign register that reloads an equal value, and a ring address register
  that only a main clock 2.5 times slower than the ring clock would expose).

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, the
router, the simulator and the equivalence checker, with their versions), the
open tools of OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make test` | what continuous integration runs: the model's tests, the design description and testbench under `signoff`, synthesis and placement, the placed-design checks, equivalence of the placed netlist with the RTL, the early sign-off in both modes, and the floorplan and scan check |
| `make sim` | every testbench run in the simulator |
| `make tones-check` | the testbench at 8 and 24 tracked tones against the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database |
| `make signoff` | the whole flow from a clean checkout to GDS and the full sign-off |

Build results go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with the data path, fixed-point
  formats, clocks, derived sizes and unit contracts.
- `doc/interface.rst`: ports, the register ring, registers and every case
  where requests meet.
- `doc/floorplan.rst`: outline, keep-out, SRAM and pin placement, and the
  power grid.
- `doc/design_review.rst`: the faults found in the review of the plan and
  the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: which tool runs each step.
