# Lauter-TICAL

Lauter-TICAL is the interleave-spur monitor and mismatch solver of an
8-channel time-interleaved digitizer. It takes 512-sample snapshots of the
merged 1.12 GS/s stream, transforms each with a windowed radix-2 FFT, tracks
the strongest input tones, resolves each tone into eight per-channel complex
amplitudes, averages them over a programmed number of blocks and fits every
channel's offset, gain and skew by least squares. The results leave on a
64-bit valid/ready port to the correction filters, and a byte-wide register
ring controls the block. It is one flat level in IHP SG13G2, with eight kit
SRAMs, two clocks, full scan and clock gating, built in two speed grades of
the same RTL: 140 MHz (`tical`) and, since release 1.4, 160 MHz for a
1.28 GS/s digitizer (`tical_160`). Each grade is delivered in two outlines:
the wide one and the narrow one (`tical_narrow`, `tical_narrow_160`), whose
east edge is 120 um further west for the east neighbour. Both grades of an
outline have the same die, pins and abstract, so the chip can take either.

![Routed layout of tical](doc/layout.png)

The routed wide outline, 1,821 x 1,138 um, with the cells coloured by unit:
the capture SRAMs on the west above the fuse-bank keep-out (grey, south-west),
the window and stage SRAMs in the north half and the accumulator SRAM in the
south-east, with the logic in the channels between them. The white squares
are the groups of spare cells. The floorplan document shows both outlines,
and `doc/layout_tical_160.png` the wide 160 MHz layout. `make layout-image`
draws the pictures from the final DEFs (`GRADE=160` for the grade's).

## Release 1.4

Version 1.4 is the current release. It adds the 160 MHz speed grade of both
outlines, `tical_160` and `tical_narrow_160`, made from the release 1.3 RTL
with its own synthesis and layout. The clock `clk` runs at 6.25 ns, and
everything else is as in the 140 MHz grade: function, cycle counts, ports,
registers, port budgets in ns, uncertainty, OCV, die, keep-out, SRAM
positions, grid and every pin. The constraints now take the `clk` period from
one setting (design review, SG-1), synthesis and the wide grade's repair aim
at 6.05 ns so that the narrow grade, which can only repair the wide grade's
netlist, still meets 6.25 ns (SG-2), and the spare groups of release 1.2's
plan are placed in the grade's own flow. The 140 MHz layouts of release 1.3
stay as released and are rebuilt byte for byte.

The figures come from run `signoff-1.4`, `make signoff
SIGNOFF_RECORD=--record` on a clean clone of commit `3ae5195`: it rebuilt
releases 1.0 to 1.3 with every byte check, the final DEFs of release 1.3
among them, gave `SIGNOFF PASS` for `tical` and `tical_narrow`, built both
grade layouts, gave `SIGNOFF PASS` for `tical_160` and `tical_narrow_160`,
and every own check passed (`runs/signoff-1.4.rst`). In the same clone,
`make handoff` and `make handoff GRADE=160` wrote and checked the views of
all four layouts, with the one model miss listed below (run `handoff-1.4`,
`runs/handoff-160.rst`), and `signoff run --release` passed on all four
(`runs/release-1.4.rst`). The release note is `doc/release.rst`, section
Release 1.4.

To rebuild release 1.4, run `make signoff` and then `make handoff` and `make
handoff GRADE=160` on a clean clone of that commit. The clone needs its
history, because the flow rebuilds release 1.0 from commit `c069b8e` (`make
release-base`), patches it to release 1.1, adds the spares of release 1.2 and
makes the metal-only change of release 1.3, whose fix of finding V13-1 is
`eco/ring_reset.patch`. To rebuild an earlier release, run the same commands
without the grade on a clean clone of its commit: `fbaaee7` for release 1.3,
`f2d41d1` for release 1.2, `ebc488f` for release 1.1 and `c069b8e` for
release 1.0.

## Targets and results

Each figure comes from run `signoff-1.4` (commit `3ae5195`) unless the last
column names another source on the same layouts. The 140 MHz layouts are
those of release 1.3, rebuilt byte for byte, so their figures equal run
`signoff-1.3`'s.

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` | source |
|---|---|---|---|---|---|---|
| main clock, slow corner, 5% OCV | 7.142 ns (140 MHz) or 6.25 ns (160 MHz), setup uncertainty 0.21 ns | setup slack +0.899 ns, TNS 0 | +0.721 ns | +0.425 ns | +0.327 ns | |
| hold, fast corner | hold uncertainty 0.05 ns | +0.043 ns in both modes | +0.062 ns | +0.060 ns | +0.056 ns | |
| ring clock | 20 ns, asynchronous | met, crossings bounded at 7.142 ns | met, 7.142 ns | met, 6.25 ns | met, 6.25 ns | |
| scan shift | 25 MHz on both clocks | setup +1.66 ns | +2.15 ns | +1.40 ns | +0.68 ns | |
| port budgets | `smp_` 3.2 ns in, `coef_` 2.9 ns in and out, `ring_` 10 ns | met, port register skew 0.057 ns | met, 0.045 ns | met, 0.050 ns | met, 0.066 ns | |
| sustained throughput | at most 2,380 cycles between block starts | 2,376 cycles | same netlist | 2,376 cycles at 6.25 ns | same netlist | bench run `workload` |
| outline | die area at most 2,071,500 um2 (wide) and 1,935,000 um2 (narrow); wide 1.6:1 at 50% at freeze | 1,820.64 x 1,137.78 um, 1.600:1, 49.8% | 1,700.64 x 1,137.78 um, 54.7% | same die, 49.9% (reported) | same die, 54.9% (reported) | floorplan check |
| routed utilization | | 55.1% of the free area, spares included | 60.3% | 54.9% | 60.7% | `make own-checks` |
| pins and abstract | north, west and south pins fixed between outlines, east pins in order; a grade keeps its outline's pins | pin comparison passes | strip 120.00 um | every pin and the die identical to `tical`; LEF size, pins and obstructions identical | identical to `tical_narrow`; the same | `make own-checks`, `make handoff-compare GRADE=160` |
| spare cells | every logic cell within 150 um of a complete group; 1% to 3% of the cells | 70 groups (2.82%), 242.9 um to the complete groups after release 1.3 | 69 groups (2.79%), 204.2 um after release 1.3 | 70 groups, 1,400 cells (2.83%), reach 146.2 um, none used | 68 groups, 1,360 cells (2.71%), 145.9 um | `make own-checks` |
| metal-only change of release 1.3 | base layers of release 1.2 kept; no cell added, removed, moved or resized | `spare_g31_and2_1` used, 0 cells changed, 6 nets routed again | `spare_g30_and2_1`, the same | not applicable | not applicable | frozen check |
| masks of release 1.3 | only metal and via layers change | Via1 to Metal4 changed, base layers, Metal1 and Via4 up unchanged | the same | not applicable | not applicable | `check-masks` |
| keep-out | south-west, fixed at RTL freeze | 364.32 x 287.28 um, no cells, nothing on Metal1 to Metal4 | the same | the same | the same | `make own-checks` |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as specified | as specified | as specified | as specified | `make own-checks` |
| static IR drop | 3% per rail | 0.09% (1.06 mV) | 0.07% (0.84 mV) | 0.09% (1.13 mV) | 0.09% (1.08 mV) | |
| clock tree | SRAM clocks 0.6 to 0.8 ns early, leaves of 8 sinks | insertion 1.55 to 1.69 ns, SRAMs 0.66 to 0.73 ns early | 1.48 to 1.56 ns, 0.63 to 0.66 ns | 1.43 to 1.55 ns, 0.68 to 0.72 ns | 1.41 to 1.58 ns, 0.68 to 0.73 ns | `make own-checks` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0, clean | 0, clean | 0, clean | |
| cells | about 32,000 (limit 64,000) | 42,422 synthesized, 51,097 placed with the spares | 50,854 placed | 43,284 synthesized at 6.05 ns, 50,947 placed | 51,488 placed | |
| power | typical corner, workload | 37.6 mW, leakage 10.5 uW | 37.3 mW | 42.0 mW, leakage 10.5 uW | 42.0 mW | |
| verification | 90% lines and branches, mutant bars 85% and 70% | 100% lines, 100% branches with 2 points excluded (99.8% by the design's own bench), 97% and 95% of mutants | same bench | the same at 6.25 ns | same bench | |
| timing models | within 0.010 ns of the block's own timing | 7.4 ps worst | within 0.010 ns | `coef_ready` hold 54.9 ps above, pending | 29.3 ps above, pending | `make handoff` |

The planned 32,000 cells were an estimate. The first synthesis gave 42,286
cells at `TONES` = 16, 5,812 of them inverters and 1,748 buffers, and 41,771
at `TONES` = 8, so the tone count moves the size by about 1%. `TONES` stays at
the planned 16, because 8 tones would halve what the solver can fit for a
saving of 515 cells.

## Status

Release 1.4 is signed off in all four layouts: `SIGNOFF PASS` for `tical`,
`tical_narrow`, `tical_160` and `tical_narrow_160` in one `make signoff` from
a clean checkout, with the release 1.3 layouts rebuilt byte for byte and
signed off with their frozen checks against release 1.2, the narrow grade
with its frozen check against the wide grade's stitched netlist, and the own
checks of all four layouts passing, and `signoff run --release` passes on
all four. The hand-off views of all four are made, and the one miss of their
own check, the grade models' `coef_ready` hold figure, stands in
`signoff/pending`. The RTL was frozen at commit `2fe4609`.
Two review findings changed it afterwards, release 1.1 changed it for
finding V11-1 and release 1.3 for V13-1 (the specification, section RTL
freeze); release 1.4 leaves it as it is. The outline is fixed in the flow
settings since the freeze.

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
- The 160 MHz grade of both outlines (`make grade GRADE=160`): the `clk`
  period set once in the constraints and checked by `check-period`, which
  fails the split setting of release 1.3 (`runs/sdc-period.rst`);
  synthesis at 6.05 ns, placement with every unit group above 0.6 ns of
  slack, the ECO stage with nothing left to repair, the narrow grade from the
  wide grade's stitched database, and the spare groups in the grade's own
  flow (`runs/grade-160.rst`); the own checks of both grade layouts,
  with each grade layout's pins and die held to release 1.3
  (`runs/own-checks-160.rst`); its sign-off in both outlines
  (`runs/signoff-1.4.rst`), and its hand-off views with the abstract
  compared with release 1.3 (`runs/handoff-160.rst`). Findings SG-1 to SG-3
  of the design review are covered there.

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
- The 160 MHz grade's timing models miss the hand-off model check on one
  figure: the hold of `coef_ready` (falling input) is 54.9 ps (slow), 32.7 ps
  (typical) and 23.3 ps (fast) above the block's own timing in `tical_160`,
  and 29.3 ps and 11.7 ps (slow, fast) in `tical_narrow_160`, against the
  0.010 ns tolerance. The router's model writer takes another of a cell's
  state-dependent arcs than OpenROAD does; the model asks for more hold than
  the block needs. It stands in `signoff/pending` (`runs/handoff-160.rst`).
- The grade's LEF has the size, pins and obstructions of release 1.3, but
  its pins' antenna data are its own, from its own route.
- No setting holds the narrow grade's `coef_ready` enable tree at the east
  pins, as the review's fix for SG-3 asked: it stands with the coefficient
  registers, 320 to 390 um inside the east edge. The port budget is met with
  0.49 ns (`runs/grade-160.rst`).
- The four-state reset check runs its bench at the 140 MHz period on the
  grade's netlists as well. It is a zero-delay simulation, so the period
  only moves the phase between the two clocks, but it was not run at 6.25 ns.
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
| `make test` | what continuous integration runs: the model's tests, the design description and testbench under `signoff` (also at the 160 MHz grade's period), the unit testbenches, and for both grades synthesis and placement, the placed-design checks, equivalence of the placed netlist with the RTL, the early sign-off of both configurations and the floorplan and scan check |
| `make sim` | every testbench run in the simulator |
| `make tones-check` | the testbench at 8 and 24 tracked tones against the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database (`OUTLINE=tical_narrow` for the narrow outline) |
| `make eco OUTLINE=tical_narrow` | the narrow outline from the wide layout, to GDS |
| `make signoff` | release 1.0 rebuilt from its commit and checked, the functional ECO of release 1.1 and the spare cells of release 1.2 with their byte checks, the metal-only change of release 1.3 on both outlines to GDS with its byte check, both sign-offs with their frozen tables and the own checks of both layouts; then both 160 MHz grade layouts, their sign-offs and own checks; then the tone-count check and the simulator runs |
| `make grade GRADE=160` | both layouts of the 160 MHz grade to GDS in `build/grade_160`, with the ECO stage and the spare groups; `make grade-signoff OUTLINE=... GRADE=160` judges one |
| `make synth`, `make place`, `make eco` ... `GRADE=160` | the grade's flow stages, each saving its database |
| `make own-checks GRADE=160` | the own checks of both grade layouts, the pin comparisons with release 1.3 and between the outlines, and the constraints check `check-period` |
| `make handoff GRADE=160`, `make handoff-compare GRADE=160` | the grade's views in `build/grade_160/handoff/`, and their comparison with release 1.3's views of the same outline |
| `make group-paths [GRADE=160] [GROUP_STAGE=place]` | the worst path of each unit group at placement or on the final layout |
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
  formats, clocks, derived sizes, the outline change, the speed grades, the
  spare cells and unit contracts.
- `doc/interface.rst`: ports, the register ring, registers and every case
  where requests meet.
- `doc/floorplan.rst`: outline, keep-out, SRAM and pin placement of both
  outlines, the power grid with its derivation, and the places of the spare
  cells.
- `doc/integration.rst`: the hand-off views of both outlines and both
  grades, how to choose a grade, and what chip integration must know.
- `doc/release.rst`: the release notes of versions 1.4 to 1.0.
- `eco/`: the RTL changes of releases 1.1 and 1.3 as patches to the RTL of
  the release before.
- `doc/design_review.rst`: the faults found in the reviews and the test or
  run that covers each.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: which tool runs each step.
