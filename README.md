# Lauter-TICAL

Lauter-TICAL is the interleave-spur monitor and mismatch solver of an
8-channel time-interleaved digitizer. It takes 512-sample snapshots of the
merged 1.12 GS/s stream, transforms each with a windowed radix-2 FFT, tracks
the strongest input tones, resolves each tone into eight per-channel complex
amplitudes, averages them over a programmed number of blocks and fits every
channel's offset, gain and skew by least squares. The results leave on a
64-bit valid/ready port to the correction filters, and a byte-wide register
ring controls the block. It is one flat level, `tical`, in IHP SG13G2 at
140 MHz, with eight kit SRAMs, two clocks, full scan and clock gating. It is
delivered in two outlines of the same netlist: the wide `tical` and the
narrow `tical_narrow`, whose east edge is 120 um further west for the east
neighbour.

![Routed layout of tical](doc/layout.png)

The routed wide outline, 1,821 x 1,138 um, with the cells coloured by unit:
the capture SRAMs on the west above the fuse-bank keep-out (grey, south-west),
the window and stage SRAMs in the north half and the accumulator SRAM in the
south-east, with the logic in the channels between them. The white squares
are the groups of spare cells. The floorplan document shows both outlines.
`make layout-image` draws the pictures from the final DEFs.

## Release 1.3

Version 1.3 is the current release of both outlines. It fixes finding V13-1
of the design review: after `rst_n` fell, the ring node's copy of the main
reset stayed high for two more `ring_clk` edges, so a frame for the node
could be accepted while the main domain was already in reset. The copy is now
cleared at once by `main_rst_n` and still released through its two
flip-flops. The RTL change is the patch `eco/ring_reset.patch` to the release
1.2 RTL. Both layouts make it as a metal-only change of release 1.2: the
spare AND2 of the group nearest to the two flip-flops is rewired, no cell is
added, removed, moved or resized, and only Via1, Metal2, Via2, Metal3, Via3
and Metal4 change. Its figures come from commit `fbaaee7`: run `signoff-1.3`
rebuilt release 1.0 from a clean clone, patched it to release 1.1 and added
the spares of release 1.2, each byte for byte, made the change with `make
signoff` and gave `SIGNOFF PASS` for `tical` and `tical_narrow`, each with its
frozen check against the release 1.2 layout, and every own check, the mask
check among them, passed; `signoff run --release` passed on both
(`runs/metal-1.3.rst`, `runs/signoff-1.3.rst`, `runs/release-1.3.rst`). The
release note is `doc/release.rst`.

To rebuild release 1.3, run `make signoff` and then `make handoff` on a clean
clone of that commit. The clone needs its history, because the flow rebuilds
release 1.0 from commit `c069b8e` (`make release-base`), patches it to
release 1.1, adds the spares of release 1.2 and then makes the change. To
rebuild an earlier release, run the same two commands on a clean clone of its
commit: `f2d41d1` for release 1.2, `ebc488f` for release 1.1 and `c069b8e`
for release 1.0.

## Targets and results

Each figure comes from run `signoff-1.3` (commit `fbaaee7`, release 1.3)
unless the last column names another source on the same layouts.

| target | specification | `tical` | `tical_narrow` | source |
|---|---|---|---|---|
| main clock, slow corner, 5% OCV | 7.142 ns (140 MHz), setup uncertainty 0.21 ns | setup slack +0.899 ns, TNS 0 | +0.721 ns, TNS 0 | |
| hold, fast corner | hold uncertainty 0.05 ns | +0.043 ns in both modes | +0.062 ns | |
| ring clock | 20 ns, asynchronous | met, crossings bounded at 7.142 ns; main reset to the ring node's clears: recovery slack +3.523 ns | met; +4.485 ns | |
| scan shift | 25 MHz on both clocks | setup +1.66 ns | setup +2.15 ns | |
| port budgets | `smp_` 3.2 ns in, `coef_` 2.9 ns in and out, `ring_` 10 ns | met, port register skew 0.057 ns | met, 0.045 ns | |
| sustained throughput | at most 2,380 cycles between block starts | 2,376 cycles | same netlist | bench run `workload` |
| outline | die area at most 2,071,500 um2; wide 1.6:1 at 50% | 1,820.64 x 1,137.78 um, 1.600:1, 49.8% | 1,700.64 x 1,137.78 um, 1.495:1, 54.7% | floorplan check of the release 1.0 placement |
| routed utilization | | 55.1% of the free area, spares included | 60.3% | `make own-checks` |
| outline change | east edge in by 9% of the free area; north, west and south pins fixed, east pins in order | | strip 120.00 um; pin comparison passes | `make own-checks` |
| spare cells of release 1.2 | metal-only changes possible; every logic cell within 150 um of a complete group; 1% to 3% of the cells | 70 groups, 1,400 cells (2.82%), reach 145.8 um to the groups as placed; 242.9 um to the 69 complete groups after release 1.3 | 69 groups, 1,380 cells (2.79%), reach 148.2 um; 204.2 um to the 68 complete groups | `make own-checks` |
| metal-only change of release 1.3 | base layers of release 1.2 kept; no cell added, removed, moved or resized; setup and hold within 5 ps of release 1.2 | `spare_g31_and2_1` used; ports, pins, outline, placement, base layers and clock tree of release 1.2 unchanged, Via4 to TopMetal2 unchanged; 0 cells added, removed, moved or resized; 6 nets routed again; setup and hold equal to release 1.2 | `spare_g30_and2_1`; the same against the narrow 1.2 layout | frozen check |
| masks of release 1.3 | only metal and via layers change | Via1, Metal2, Via2, Metal3, Via3, Metal4 changed; every base layer, Metal1 and Via4 up unchanged | the same | `make own-checks` (`check-masks`) |
| keep-out | south-west, fixed at RTL freeze | 364.32 x 287.28 um, no cells, nothing on Metal1 to Metal4 | the same | `make own-checks` |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as specified | as specified | `make own-checks` |
| static IR drop | 3% per rail | 0.09% (1.06 mV) | 0.07% (0.84 mV) | |
| clock tree | SRAM clocks 0.6 to 0.8 ns early, leaves of 8 sinks | insertion 1.55 to 1.69 ns, SRAMs 0.66 to 0.73 ns early | 1.48 to 1.56 ns, 0.63 to 0.66 ns early | `make own-checks` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | |
| cells | about 32,000 (limit 64,000) | 42,422 synthesized from the release 1.3 RTL, 51,097 placed with the spares | 50,854 placed with the spares | |
| power | | 37.6 mW, typical corner, workload; leakage 10.5 uW | 37.3 mW; leakage 10.5 uW | |
| verification | 90% lines and branches, mutant bars 85% and 70% | 100% lines, 100% branches with 2 points excluded (99.8% by the design's own bench, which binds at a release), 97% and 95% of mutants | same bench | |

The planned 32,000 cells were an estimate. The first synthesis gave 42,286
cells at `TONES` = 16, 5,812 of them inverters and 1,748 buffers, and 41,771
at `TONES` = 8, so the tone count moves the size by about 1%. `TONES` stays at
the planned 16, because 8 tones would halve what the solver can fit for a
saving of 515 cells.

## Status

Release 1.3 is signed off in both outlines: `SIGNOFF PASS` for `tical` and
`tical_narrow` in one `make signoff` from a clean checkout, each with its
frozen check against the release 1.2 layout (ports, pins, outline,
placement, base layers, clock tree, and every layer from Via4 up) and its
worst setup and hold slack equal to release 1.2's, with the own checks of
both layouts, the mask check among them, and the pin comparison passing.
The RTL was frozen at commit `2fe4609`. Two review findings changed it
afterwards, release 1.1 changed it for finding V11-1 and release 1.3 for
V13-1 (the specification, section RTL freeze). The outline is fixed in the
flow settings since the freeze.

Closed:

- The specification, interface description, reference model, RTL and
  testbench. All 12 testbench runs pass in Verilator and in the simulator,
  at 8, 16 and 24 tones, and five more runs check the clock-ratio range and
  the scan-mode reset bypass. The `window` run holds the sequence of words
  past the 256th, and fails 30 of its 25,812 checks on the release 1.0 RTL
  (`runs/window-overrun.rst`).
- Every fault of the design review (`doc/design_review.rst`), the outline
  change's OC-1 to OC-3, release 1.1's V11-1, release 1.2's V12-1 and V12-2
  and release 1.3's V13-1 included, each with the test or run that covers it.
  The `resets` run drops `rst_n` alone at each `ring_clk` edge around a
  write's fourth byte and fails 48 of its checks on the release 1.2 RTL
  (`runs/resets-1.3.rst`).
- Constraints for the `func` and `shift` modes, the designed floorplan,
  power grid (with its strap width and pitch derived in the floorplan
  document), scan chains, the clock tree with the early SRAM clock schedule,
  routing, the scripted ECO stage and GDS.
- The narrow outline as an ECO of the wide layout (`OUTLINE=tical_narrow`),
  started from the scan-stitched wide database before repair.
- Release 1.1 as a functional ECO of both released layouts (`make patch`):
  the release rebuilt and checked byte for byte, the changed registers found
  by the equivalence checker, their cones copied from the new netlist, dead
  gates removed, new cells placed with every start cell locked, and only
  changed nets routed again (`runs/eco-1.1.rst`).
- Release 1.2's spare cells in both layouts (`make spare-plan`, `make
  spares`): the release 1.1 layouts checked byte for byte, the grid pitch
  derived from the 150 um reach, groups kept off the SRAMs, the keep-out and
  the congested Metal2, placed with every cell of release 1.1 locked, and
  only their tie nets routed (`runs/spares-1.2.rst`). The own check
  `check-spares` holds the ties, the open outputs, the clock trees, the scan
  chains and the reach, and was seen to fail on a layout without one group
  and on one with an open spare input (`runs/spare-check.rst`).
- Release 1.3's metal-only change in both layouts (`make metal-eco`): the
  release 1.2 layouts checked byte for byte, the nearest spare AND2 rewired,
  the new wire held to Metal2 and Metal3 while the old wires stay, and
  antennas cured in metal (`runs/metal-1.3.rst`). The own check
  `check-masks` compares each GDS with release 1.2's layer by layer and was
  seen to fail on a moved cell and on a removed filler
  (`runs/mask-check.rst`); `check-spares` holds the used spare to the
  change's record and prints the reach left for later changes
  (`runs/spare-check-1.3.rst`).
- The hand-off views of both outlines (`make handoff`: GDS, LEF with the
  keep-out open below Metal5, Liberty for three corners with the block's
  leakage, netlists with and without supplies with the equivalence proof,
  SPEF, constraints, the spare-cell list), checked against each layout, with
  every timing model compared with the block's own timing at every port and
  corner (tolerance 0.010 ns, run model-compare).
- The own checks: scan shift through all eight chains, the four-state reset
  check, clock skew and insertion delay, the layer and pin check on the GDS,
  the spare-cell check, the floorplan check and the pin comparison
  (`runs/own-checks.rst`), and a unit testbench of the accumulator's
  saturation.

Open:

- The plan asked for Metal5 straps across the core. The grid tool failed on
  them, so Metal5 straps cover only the SRAMs and the core ring, and the
  TopMetal1 straps feed the cell rails (`runs/floorplan-metal5-straps.rst`).
- The block carries no fill, so alone it is under the kit's minimum
  density on Activ, Metal1 to Metal5 and TopMetal1 in both outlines
  (`runs/density.rst`, `make density-report`). The integration notes say
  what chip fill must do.
- Two mutant survivors remain. A divider sign register reloads a value that
  is always equal, so the mutant is equivalent. A ring address register
  shows only with a main clock over 4/3 times slower than the ring clock,
  outside the supported ratio of 2/3 (`tests/README.rst`). None of the drawn
  mutants lies in the logic that release 1.1 changed; ten mutants of that
  logic made by hand are all caught by the `window` run
  (`runs/window-overrun.rst`).
- The accumulator's saturation cannot be reached from the ports, so its
  branch is excluded from the sign-off's coverage and tested by a unit
  testbench instead.
- The sign-off judges the static drop against the locked 3% per rail, not
  against the 1% share that the floorplan document derives for the block.
  The block meets both.
- A group is 20 cells, not the 10 to 14 cells and one or two ties first
  asked for: the requested kinds come to 15 cells with 34 inputs, and the
  kit's fanout limit of 8 needs five ties. The reach is measured to a
  group's centre; the cells of a group lie up to 36.1 um (wide) and 40.7 um
  (narrow) from it. The measured reach leaves 4.2 um (wide) and 1.8 um
  (narrow) below the 150 um limit.
- The frozen tables cannot name the 2,302 and 2,029 filler cells that gave
  way to the spares, because the frozen check does not count filler cells as
  changes and fails on a name that matches none (`runs/spares-1.2.rst`).
  They are counted in each table's comment.
- Release 1.3 changes Via3 and Metal4 as well as the planned Metal2 and
  Metal3: the stubs that the changed nets no longer need are removed there
  (a tie net's jumper to the used gate in both layouts, and in the wide one
  the ring reset's branch to the two clears). Holding those nets to Metal3
  would have removed their Metal5 wires too (`runs/metal-1.3.rst`).
- After release 1.3 the reach to the complete groups is 242.9 um (wide) and
  204.2 um (narrow) around the used group, above the 150 um of the plan. The
  specification, section Spare cells, says what a later change there does.
- The clock-ratio runs show the ring timing only strictly below two thirds of
  the `ring_clk` period: at exactly two thirds, frames come back BUSY where
  the clock edges coincide (`runs/clock-ratio-bound.rst`). The layout bound
  on the main clock is 12.8 ns at a 50 MHz `ring_clk`, derived from the
  crossings' delays, and was not simulated with those delays.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, the
router, the simulator and the equivalence checker, with their versions), the
open tools of OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make test` | what continuous integration runs: the model's tests, the design description and testbench under `signoff`, the unit testbenches, synthesis and placement, the placed-design checks, equivalence of the placed netlist with the RTL, the early sign-off of both configurations and the floorplan and scan check |
| `make sim` | every testbench run in the simulator |
| `make tones-check` | the testbench at 8 and 24 tracked tones against the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database (`OUTLINE=tical_narrow` for the narrow outline) |
| `make eco OUTLINE=tical_narrow` | the narrow outline from the wide layout, to GDS |
| `make signoff` | release 1.0 rebuilt from its commit and checked, the functional ECO of release 1.1 and the spare cells of release 1.2 with their byte checks, the metal-only change of release 1.3 on both outlines to GDS, both sign-offs with their frozen tables, the own checks of both layouts, the pin comparison, the tone-count check and the simulator runs |
| `make release-base`, `make patch OUTLINE=...` | release 1.0 rebuilt in `build/release`, and the functional ECO of release 1.1 of one outline |
| `make spare-plan OUTLINE=...`, `make spares OUTLINE=...` | the spare-cell plan of one outline from its release 1.1 layout, and its spare cells to GDS |
| `make metal-eco OUTLINE=...` | the metal-only change of release 1.3 on one outline's release 1.2 layout, to GDS, with the synthesized release 1.3 RTL |
| `make handoff-compare HANDOFF_PREVIOUS=...` | the views in `build/handoff/` compared with an earlier release's views |
| `make patch-paths` | worst paths into the registers that the ECO touched |
| `make handoff` | the hand-off views of both outlines in `build/handoff/`, checked against the layouts |
| `make own-checks` | the project's own checks on both final layouts |
| `make layout-report` | worst paths and congestion of a layout, for run records |

Build results go to `build/`, which is never committed. `tools/README.rst`
says which tool runs each step.

## Documents

- `doc/spec.rst`: the specification, with the data path, fixed-point
  formats, clocks, derived sizes, the outline change, the spare cells and
  unit contracts.
- `doc/interface.rst`: ports, the register ring, registers and every case
  where requests meet.
- `doc/floorplan.rst`: outline, keep-out, SRAM and pin placement of both
  outlines, the power grid with its derivation, and the places of the spare
  cells.
- `doc/integration.rst`: the hand-off views of both outlines and what chip
  integration must know.
- `doc/release.rst`: the release notes of versions 1.2, 1.1 and 1.0.
- `eco/`: the RTL change of release 1.1 as a patch to the release 1.0 RTL.
- `doc/design_review.rst`: the faults found in the reviews and the test or
  run that covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: which tool runs each step.
