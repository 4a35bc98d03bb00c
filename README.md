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

The routed block, 1,821 x 1,138 um: the capture SRAMs on the west above
the fuse-bank keep-out (hatched, south-west), the window and stage SRAMs in
the north half and the accumulator SRAM in the south-east, with the logic in
the channels between them. The picture is drawn from the final DEF by
`make layout-image`.

## Targets and results

The figures come from run `signoff-final`: a clean clone of commit `d94fc8d`
rebuilt to GDS and judged by the full sign-off, which gave `SIGNOFF PASS`
(`runs/signoff-final.rst`). Where the last column names another source, the
figure comes from there, on the same layout.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | 7.142 ns (140 MHz), setup uncertainty 0.21 ns | setup slack +0.899 ns, TNS 0 | signoff-final |
| placed design (ideal clocks, SRAM schedule modelled) | WNS no worse than -0.36 ns | 47,278 cells, 758,996 um2 (52.1% of the free area), WNS +0.92 ns, TNS 0 | CI run on commit `26e23bd` |
| hold, fast corner | hold uncertainty 0.05 ns | hold slack +0.043 ns in both modes | signoff-final |
| ring clock | 20 ns, asynchronous | setup slack +0.899 ns overall; crossings bounded at 7.142 ns | signoff-final |
| scan shift | 25 MHz on both clocks | setup +1.60 ns, hold +0.043 ns | signoff-final |
| port budgets | `smp_` 3.2 ns in, `coef_` 2.9 ns in and out, `ring_` 10 ns | met; port register skew 0.058 ns | signoff-final |
| sustained throughput | at most 2,380 cycles between block starts | 2,376 cycles | bench run `workload` |
| outline | rectangle, 1.6:1, 50% utilization at RTL freeze | 1,820.64 x 1,137.78 um (2.071 mm2), 1.600:1, 49.8% | floorplan of signoff-final |
| routed utilization, density | | 53.9% of the free area, 60.2% density | `make own-checks` |
| edges | `smp_` west, `coef_` east, ring south, clocks, resets and scan north | as specified, `smp_` pins above the keep-out | `make own-checks` |
| keep-out | south-west, a fifth of the width by a quarter of the height | 364.32 x 287.28 um, no cells, nothing on Metal1 to Metal4 | `make own-checks` |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as specified | `make own-checks` |
| static IR drop | 3% per rail | 0.09% (1.06 mV) | signoff-final |
| clock tree | SRAM clocks 0.6 to 0.8 ns early, leaves of 8 sinks | latency 1.65 ns, skew 0.15 ns; SRAM clocks 0.66 to 0.73 ns early at slow | signoff-final, `make own-checks` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | signoff-final |
| cells | about 32,000 (limit 64,000) | 42,791 synthesized, 49,662 placed | signoff-final |
| power | | 37.6 mW at the typical corner with the workload | signoff-final |
| verification | 90% lines and branches, mutant bars (85% and 70%) | 100% lines, 99.7% branches, 97% and 95% of mutants | CI run on commit `26e23bd` |

The planned 32,000 cells were an estimate. The first synthesis gave 42,286
cells at `TONES` = 16, 5,812 of them inverters and 1,748 buffers, and 41,771
at `TONES` = 8, so the tone count moves the size by about 1%. `TONES` stays at
the planned 16, because 8 tones would halve what the solver can fit for a
saving of 515 cells.

## Status

The design is signed off on the wide outline: `SIGNOFF PASS` in run
`signoff-final`, and the project's own checks (`make own-checks`), the
tone-count check and the hand-off views pass on the same build. The RTL was
frozen at commit `2fe4609`, and two review findings changed it afterwards
(the specification, section RTL freeze).

Closed:

- The specification, interface description, reference model, RTL and
  testbench. All 12 testbench runs pass in Verilator and in the simulator,
  at 8, 16 and 24 tones.
- Every fault of the design review (`doc/design_review.rst`), each with the
  test or run that covers it.
- Constraints for the `func` and `shift` modes, the designed floorplan,
  power grid, scan chains, the clock tree with the early SRAM clock
  schedule, routing, the scripted ECO stage, GDS and the hand-off views
  (`make handoff`: GDS, LEF, Liberty for three corners, netlists, SPEF,
  constraints and the netlist's equivalence proof).
- The own checks: scan shift through all eight chains, the four-state reset
  check, clock skew and insertion delay, and the layer and pin check on the
  GDS (`runs/own-checks.rst`).

Open:

- The outline change for the east neighbour. The narrow outline has been
  placed with the same scripts (run `place-narrow`, 54.9% utilization), but
  it is not routed or signed off, it has no hand-off views, and no script yet
  compares the north, west and south pin coordinates of the two outlines.
- The plan asked for Metal5 straps across the core. The grid tool failed on
  them, so Metal5 straps cover only the SRAMs and the core ring, and the
  TopMetal1 straps feed the cell rails (`runs/floorplan-metal5-straps.rst`).
  The IR drop stays at 0.09%.
- Metal density was not checked and no metal fill is drawn.
- Two mutant survivors remain that no port-level test can reach: a divider
  sign register that reloads an equal value, and a ring address register
  that only a main clock 2.5 times slower than the ring clock would expose.
  Two branches are not covered: the accumulator's saturation, which no
  digitizer input reaches, and the `scan_mode` side of the reset
  synchronizer, which the functional bench holds at 0.
- `make signoff-full` synthesizes the RTL of the working tree, so run it on a
  clean checkout.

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
| `make signoff` | the whole flow from a clean checkout to GDS, the full sign-off, the own checks, the tone-count check and the simulator runs |
| `make handoff` | the hand-off views in `build/handoff`, checked against the layout |
| `make own-checks` | the project's own checks on the final layout |

Build results go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with the data path, fixed-point
  formats, clocks, derived sizes and unit contracts.
- `doc/interface.rst`: ports, the register ring, registers and every case
  where requests meet.
- `doc/floorplan.rst`: outline, keep-out, SRAM and pin placement, and the
  power grid.
- `doc/integration.rst`: the hand-off views and what chip integration must
  know.
- `doc/design_review.rst`: the faults found in the review of the plan and
  the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: which tool runs each step.
