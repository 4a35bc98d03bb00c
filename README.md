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
the same RTL: 140 MHz (`tical`) and 160 MHz for a 1.28 GS/s digitizer
(`tical_160`). Each grade is delivered in two outlines, the wide one and the
narrow one (`tical_narrow`, `tical_narrow_160`), whose east edge is 120 um
further west for the east neighbour. Every layout of an outline has the same
die, pins and abstract, so the chip can take either grade.

![Routed layout of tical](doc/layout.png)

The routed wide outline of run `signoff-1.6` (`make layout-image`),
1,821 x 1,138 um, with the cells coloured by unit: the capture SRAMs above the
fuse-bank keep-out (grey), the window and stage SRAMs in the north half and
the accumulator SRAM in the south-east. White squares mark the spare groups.
The fill is not drawn; `doc/fill_keepout_corner.png` shows it beside the
keep-out (`make fill-picture`).

## Release 1.6

Release 1.6 hands over all four layouts with their own metal fill, with the
RTL, function, pins and abstracts of release 1.5. Every layout ends with a
fill stage that fills Metal1 to Metal5 and TopMetal1 in the routed database
and adds Activ and GatPoly fill and the kit's no-fill marks to the GDS
(specification, section Metal fill). `tical_narrow` is a new implementation
whose repairs aim 0.25 ns above the clock; the other three keep their release
1.5 databases up to the fill stage (release notes, section Release 1.6).

## Targets and results

Each figure comes from run `signoff-1.6`, a clean `make signoff` of commit
`0433f3f`, unless the last column names another. The sign-off's extraction
leaves the fill out, so timing and power with fill come from the project's
own extraction in the same run, which counts the fill as ground wiring.
Power is taken at the typical corner over the workload's running section,
with release 1.4's figure in parentheses (run `power-baseline-1.4`).

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` | source |
|---|---|---|---|---|---|---|
| main clock, slow corner, 5% OCV | 7.142 ns (140 MHz) or 6.25 ns (160 MHz), setup uncertainty 0.21 ns; with fill at least 0.2 ns | setup slack +0.723 ns with fill (+0.880 without) | +0.248 ns (+0.375) | +0.398 ns (+0.609) | +0.264 ns (+0.610) | own extraction with fill |
| hold, fast corner | hold uncertainty 0.05 ns | +0.070 ns with fill (+0.061 without) | +0.058 ns (+0.046) | +0.086 ns (+0.080) | +0.061 ns (+0.047) | |
| ring clock | 20 ns, asynchronous, crossings bounded at the `clk` period | met, crossings bounded at 7.142 ns | met, 7.142 ns | met, 6.25 ns | met, 6.25 ns | |
| scan shift | 25 MHz on both clocks | setup +1.570 ns with fill | +1.312 ns | +0.874 ns | +1.642 ns | |
| block cycles | at most 2,380 cycles between block starts | 2,376 | same netlist | 2,376 at 6.25 ns | same netlist | bench run `workload` |
| die | at most 2,071,500 um2 (wide) and 1,935,000 um2 (narrow), pins and die of release 1.4 | 1,820.64 x 1,137.78 um | 1,700.64 x 1,137.78 um | as `tical` | as `tical_narrow` | `make own-checks` |
| density | every 800 um window and global maximum of the kit's rules; global minimums aimed at | all met, Activ 35.4%, lowest metal 36.8% | all met, Activ 35.8%, lowest metal 35.7% | all met, Activ 35.4%, lowest metal 35.9% | all met, Activ 35.8%, lowest metal 35.2% | `make density-report` |
| static IR drop | 3% per rail | 0.10% | 0.08% | 0.09% | 0.10% | |
| DRC, LVS | clean, no waiver, with fill | 0 markers, LVS clean | clean | clean | clean | |
| cells | about 32,000 (limit 64,000) | 42,537 synthesized, 50,176 placed with the spares | 50,256 placed | 43,318 synthesized at 6.05 ns, 51,382 placed | 51,423 placed | |
| power, total | not above release 1.4 | 40.619 mW with fill (43.269) | 39.747 mW (42.966) | 46.063 mW (49.200) | 45.313 mW (49.255) | own extraction with fill |
| power, SRAMs | not above release 1.4 | 18.985 mW (19.089) | 18.979 mW (19.091) | 21.684 mW (21.831) | 21.685 mW (21.822) | own extraction with fill |
| power, logic | at least 10% below release 1.4 | 21.635 mW (24.180), -10.5% | 20.768 mW (23.875), -13.0% | 24.379 mW (27.369), -10.9% | 23.628 mW (27.433), -13.9% | own extraction with fill |

The planned 32,000 cells were an estimate (release notes, section Release
1.0). The record of the fill gives each layer's density before and after fill
in every window, the figures without fill and the sign-off's DRC time with
fill (runs `fill-1.6`, `signoff-1.6`).

## Status

Run `signoff-1.6` gave `SIGNOFF PASS` for `tical`, `tical_narrow`,
`tical_160` and `tical_narrow_160` on the filled layouts, with `signoff lock`
passing. Of the own checks, all passed on all four layouts but one item of
the layers check, listed below. The hand-off views of all four layouts
passed their checks, with every timing model within 7.8 ps of the block and
each LEF equal to release 1.4's (run `handoff-1.6`), and the release
sign-off passed on all four (run `release-1.6`). CI runs `make test`
(`.ci/run`).

The sign-off's density option is not set: its deck also holds the block to
the TopMetal2 minimum of 25%, which a block that leaves TopMetal2 to the chip
cannot meet. The project's density report (`make density-report`) runs the
kit's density rules on each filled GDS instead.

Closed:

- The specification, interface, model, RTL and the testbench, which passes
  unchanged.
- Every finding of the design review, FL-1 to FL-5 included.
- The fill of all four layouts, with every window rule, global maximum and
  global minimum of the kit's density rules met, and the same fill when the
  stage runs again.
- Setup slack with fill of at least 0.2 ns and the release 1.5 power aim
  with fill in every layout.

Open:

- The sign-off's extraction leaves the metal fill out, so its timing and
  power are those without fill; the own extraction with the fill as ground
  wiring stands in (`signoff/pending`, row `fill-extraction`, whose reason
  starts with `tool:`; run `fill-extraction`). Activ and GatPoly fill are in
  no extraction.
- The layers check fails its keep-out item on all four layouts: cells along
  the keep-out's east edge reach 0.24 um into it with NWell and 0.07 um with
  pSD, as they have since release 1.0 (`signoff/pending`, row
  `check-layers-keepout`). `make signoff` therefore ends with exit status 1.
- GatPoly is filled but carries no no-fill mark, because the kit allows no
  GatPoly:nofill area over 400 x 400 um.
- The tree of `tical_narrow` is as the tree builder made it: sizing the
  readout branch's leaves could not narrow its arrivals (run
  `narrow-tree-1.6`), and the repair margin gives the slack.
- Margins are thin in places: `tical_narrow` keeps 0.248 ns with fill,
  `tical` 0.127 mW of its power headroom, and `tical_narrow_160`'s Metal3
  35.2% against 35%.
- Metal5 straps only over the SRAMs and the ring.
- Three mutants survive the testbench: the solver divider's start, the ring
  node's start, and `u_fft.window_read` stuck at 1 in the port gate's enable,
  which changes only power and which the unit testbench `fft_gates_tb` kills.
- The saturation branch is excluded from coverage and has a unit testbench,
  and frames come back BUSY at exactly two thirds of the `ring_clk` period.
- No setting holds the narrow `coef_ready` enable tree at the east pins
  (SG-3).
- The LEF antenna data are each layout's own and listed, not compared, and
  leakage is reported, not held.
- The capture SRAMs of `tical_narrow_160` lead the register mean by 0.584 ns,
  short of the planned 0.7 ns, and pass sign-off (run `signoff-1.5`).
- Power is measured at the typical corner on the two-tone workload without
  glitches; the savings with every tone slot filled are argued from each
  gate's enable, not simulated (run `power-1.5`).
- The layout bounds on the `clk` period at a 50 MHz `ring_clk` (12.8 and
  12.5 ns) are derived from the crossings' delays and not simulated.

## Using the repository

You need the installed tools that `tools/README.rst` lists with the step that
each runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Build results go to `build/`, which is never committed.

| command | what it does |
|---|---|
| `make test` | what continuous integration runs: the model's tests, the design description and testbench under `signoff` (also at 6.25 ns), the unit testbenches, and for both grades synthesis, placement, the placed-design checks, equivalence with the RTL, the early sign-off of both outlines and the floorplan and scan check |
| `make signoff` | both outlines of both grades to filled GDS, their sign-offs, own checks, timing and power with fill and the repeated fill stage, then the tone-count check and the simulator runs |
| `make grade GRADE=140` or `GRADE=160` | both layouts of a grade to GDS in `build/grade_140` or `build/grade_160`, stage by stage with `make synth`, `make place` ... `make eco` and `OUTLINE=` |
| `make grade-signoff OUTLINE=... GRADE=...` | the sign-off of one layout |
| `make own-checks GRADE=...` | the own checks of a grade's layouts, the pin comparisons and `check-period` |
| `make handoff [GRADE=160]`, `make handoff-compare [GRADE=160]` | a grade's views in `build/grade_*/handoff/`, checked, and their abstracts held to release 1.4's |
| `make unit-tests`, `make unit-gate-faults`, `make sim`, `make tones-check` | the unit testbenches, each gate bench with its gate forced open and closed, every testbench run in the simulator, and the testbench at 8 and 24 tones |
| `make grade-fill`, `make fill-repeat`, `make density-report` | the fill stage of one layout, the stage run again on its result, and the kit's density rules on a grade's filled GDS |
| `make -f scripts/fill_analysis.mk fill-analysis GRADE=...` | the own extraction, timing and power of a grade's layouts with and without fill |
| `make group-paths`, `make layout-report`, `make layout-image`, `make fill-picture` | worst paths by unit group, worst paths and congestion, the layout pictures and the fill beside the keep-out |

To rebuild release 1.5 or an earlier one, check out its commit in a clone
with its history and run `make signoff` and `make handoff`. Release 1.5 is
`f70e8d0`, release 1.4 is `3b6288e`, whose README adds `make handoff GRADE=160`, and releases 1.3 to 1.0
are `fbaaee7`, `f2d41d1`, `ebc488f` and `c069b8e`.

The specification, interface description, floorplan guide, integration notes,
release notes and design review are in `doc/`, and `runs/` holds a record of
each run that decided something.
