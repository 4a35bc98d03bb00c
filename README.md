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

The routed wide outline of run `signoff-1.5` (`make layout-image`),
1,821 x 1,138 um, with the cells coloured by unit: the capture SRAMs above the
fuse-bank keep-out (grey), the window and stage SRAMs in the north half and
the accumulator SRAM in the south-east. White squares mark the spare groups.

## Release 1.5

Release 1.5 lowers the power with the function, cycle counts, outlines, pins
and abstracts of release 1.4. Six new clock gates stop the clock of registers
that held their value, and the clock tree is built to a looser slew aim of
0.15 ns, from inverters alone in the 140 MHz narrow layout. All four layouts are new implementations of the release 1.5 RTL by
one grade flow. The aim is logic power at least 10% below release 1.4 in each
layout, with the SRAM power and the total not above it (release notes, section
Release 1.5).

## Targets and results

Each figure comes from run `signoff-1.5`, a clean `make signoff` of commit
`f70e8d0`, unless the last column names another. Power is taken at the
typical corner over the workload's running section, with release 1.4's figure
over the same window in parentheses (run `power-baseline-1.4`).

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` | source |
|---|---|---|---|---|---|---|
| main clock, slow corner, 5% OCV | 7.142 ns (140 MHz) or 6.25 ns (160 MHz), setup uncertainty 0.21 ns | setup slack +0.880 ns | +0.040 ns | +0.609 ns | +0.610 ns | |
| hold, fast corner | hold uncertainty 0.05 ns | +0.061 ns | +0.043 ns | +0.080 ns | +0.047 ns | |
| ring clock | 20 ns, asynchronous, crossings bounded at the `clk` period | met, crossings bounded at 7.142 ns | met, 7.142 ns | met, 6.25 ns | met, 6.25 ns | |
| scan shift | 25 MHz on both clocks | setup +1.800 ns | +1.550 ns | +1.142 ns | +1.764 ns | |
| port budgets | `smp_` 3.2 ns in, `coef_` 2.9 ns in and out, `ring_` 10 ns | met, port register skew 0.101 ns, `coef_ready` +0.933 ns | met, 0.051 ns, +0.996 ns | met, 0.060 ns, +0.714 ns | met, 0.187 ns, +0.649 ns | |
| block cycles | at most 2,380 cycles between block starts | 2,376 | same netlist | 2,376 at 6.25 ns | same netlist | bench run `workload` |
| die | at most 2,071,500 um2 (wide) and 1,935,000 um2 (narrow), pins and die of release 1.4 | 1,820.64 x 1,137.78 um | 1,700.64 x 1,137.78 um | as `tical` | as `tical_narrow` | `make own-checks` |
| utilization | reported, not held | 49.7% synthesized, 55.0% routed | 54.6%, 60.0% | 49.9%, 55.1% | 54.9%, 60.5% | own checks |
| static IR drop | 3% per rail | 0.1% (1.19 mV) | 0.1% (1.00 mV) | 0.1% (1.13 mV) | 0.1% (1.24 mV) | |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | clean | clean | clean | |
| cells | about 32,000 (limit 64,000) | 42,537 synthesized, 50,176 placed with the spares | 50,268 placed | 43,318 synthesized at 6.05 ns, 51,382 placed | 51,423 placed | |
| power, total | not above release 1.4 | 40.205 mW (43.269) | 39.330 mW (42.966) | 45.616 mW (49.200) | 44.904 mW (49.255) | |
| power, SRAMs | not above release 1.4 | 18.978 mW (19.089) | 18.973 mW (19.091) | 21.679 mW (21.831) | 21.680 mW (21.822) | |
| power, logic | at least 10% below release 1.4 | 21.227 mW (24.180), -12.2% | 20.357 mW (23.875), -14.7% | 23.938 mW (27.369), -12.5% | 23.223 mW (27.433), -15.3% | |

The planned 32,000 cells were an estimate (release notes, section Release
1.0). The floorplan guide compares the clock trees with release 1.4.

## Status

Run `signoff-1.5` gave `SIGNOFF PASS` for `tical`, `tical_narrow`,
`tical_160` and `tical_narrow_160`, and every own check of the four layouts
passed. The release sign-off of the same layouts (run `release-1.5`) passed
on all four. The specification, section RTL freeze, lists every RTL change
since the freeze with its reason.

Closed:

- The specification, interface, model, RTL and the testbench, which passes
  unchanged on the 1.5 RTL.
- Every finding of the design review, PR-1 to PR-5 included, and a unit
  testbench for each new gate that fails with the gate forced open or closed.
- Both grades from one RTL by the grade flow, with power judged over the
  workload window and each narrow layout frozen to its wide start.
- The own checks of all four layouts (scan shift, the four-state reset check
  at the layout's own period, clocks, layers, spares, floorplan and pins) and
  their hand-off views, with pins, die and LEF abstract held to release 1.4.
- The timing models of all four layouts, which agree with the block's own
  timing within 8.5 ps, `coef_ready` included (run `handoff-1.5`).

Open:

- No metal fill, so chip fill must close the density (integration notes,
  section Metal fill), and Metal5 straps only over the SRAMs and the ring.
- Three mutants survive the testbench: the solver divider's start, the ring
  node's start, and `u_fft.window_read` stuck at 1 in the port gate's enable,
  which changes only power and which the unit testbench `fft_gates_tb` kills.
- The saturation branch is excluded from coverage and has a unit testbench,
  and frames come back BUSY at exactly two thirds of the `ring_clk` period.
- No setting holds the narrow `coef_ready` enable tree at the east pins
  (SG-3).
- The LEF antenna data are each layout's own and listed, not compared, and
  leakage is reported, not held.
- `tical_narrow` keeps only +0.040 ns of setup slack, in the readout's
  inverse DFT, and the capture SRAMs of `tical_narrow_160` lead the register
  mean by 0.584 ns, short of the planned 0.7 ns; both pass sign-off (run
  `signoff-1.5`).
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
| `make signoff` | both outlines of both grades to GDS, their sign-offs and own checks, then the tone-count check and the simulator runs |
| `make grade GRADE=140` or `GRADE=160` | both layouts of a grade to GDS in `build/grade_140` or `build/grade_160`, stage by stage with `make synth`, `make place` ... `make eco` and `OUTLINE=` |
| `make grade-signoff OUTLINE=... GRADE=...` | the sign-off of one layout |
| `make own-checks GRADE=...` | the own checks of a grade's layouts, the pin comparisons and `check-period` |
| `make handoff [GRADE=160]`, `make handoff-compare [GRADE=160]` | a grade's views in `build/grade_*/handoff/`, checked, and their abstracts held to release 1.4's |
| `make unit-tests`, `make unit-gate-faults`, `make sim`, `make tones-check` | the unit testbenches, each gate bench with its gate forced open and closed, every testbench run in the simulator, and the testbench at 8 and 24 tones |
| `make group-paths`, `make layout-report`, `make layout-image` | worst paths by unit group, worst paths and congestion, and the layout pictures |

To rebuild release 1.4 or an earlier one, check out its commit in a clone
with its history and run `make signoff` and `make handoff`. Release 1.4 is
`3b6288e`, whose README adds `make handoff GRADE=160`, and releases 1.3 to 1.0
are `fbaaee7`, `f2d41d1`, `ebc488f` and `c069b8e`.

The specification, interface description, floorplan guide, integration notes,
release notes and design review are in `doc/`, and `runs/` holds a record of
each run that decided something.
