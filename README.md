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

The routed wide outline of run `signoff-1.7` (`make layout-image`),
1,821 x 1,138 um, cells coloured by unit, the fuse-bank keep-out grey and
the spare groups white. `doc/keepout_clearance_corner.png` shows the
keep-out's clearance (`make -f flow/flow.mk keepout-picture`).

## Release 1.7

Release 1.7 keeps every block shape below Metal5 out of the fuse bank's
keep-out and back from its edge by each layer's clearance from the kit's
rules: rows start six sites (2.88 um) east of it and one row above it, and
Metal1 to Metal4 keep 0.60 um (floorplan guide, section Keep-out clearance).
All four layouts are placed and routed again, with the RTL, pins and
abstracts of release 1.6, and their repairs aim 0.2 ns plus the fill's cost
above the clock. Detail is in the release notes (`doc/release.rst`).

## Targets and results

Figures from run `signoff-1.7`, a clean `make signoff` of commit `19b6bc3`.
Timing and power with fill come from the project's own extraction, which
counts the fill as ground wiring, because the sign-off's extraction leaves
it out. Power: typical corner, workload's running section; release 1.4 in
parentheses.

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV, with fill | at least 0.2 ns at 7.142 / 6.25 ns | +0.757 ns | +0.620 ns | +0.266 ns | +0.288 ns |
| hold, fast corner, with fill | positive | +0.037 ns | +0.086 ns | +0.087 ns | +0.079 ns |
| scan shift, 25 MHz, with fill | met | +1.544 ns | +1.044 ns | +0.454 ns | +0.649 ns |
| block cycles | at most 2,380 | 2,376 | 2,376 | 2,376 | 2,376 |
| keep-out clearance | no shape below Metal5 within its layer's clearance | nearest NWell 2.64 um of 2.20 | 2.61 um | 2.64 um | 2.61 um |
| density | windows and maximums met, global minimums met or reported | met | met | Metal5 34.9% reported | Metal3 34.8%, Metal5 34.5% reported |
| IR drop | 3% per rail | 0.09% | 0.08% | 0.09% | 0.12% |
| DRC, LVS | clean with fill | clean | clean | clean | clean |
| power, total | not above release 1.4 | 40.488 mW (43.269) | 39.685 (42.966) | 46.283 (49.200) | 46.262 (49.255) |
| power, SRAMs | not above release 1.4 | 18.982 mW (19.089) | 18.979 (19.091) | 21.685 (21.831) | 21.681 (21.822) |
| power, logic | at least 10% below release 1.4 | 21.506 mW, -11.1% | 20.706, -13.3% | 24.597, -10.1% | 24.580, -10.4% |
| spare groups | every cell within 150 um | 145.5 um | 145.5 um | 143.4 um | 145.2 um |

Cells: 42,537 synthesized (43,318 at 160 MHz), 50,003 to 51,955 placed,
against a planned 32,000 (release notes, section Release 1.0).

## Status

Closed in run `signoff-1.7`: `SIGNOFF PASS` for `tical`, `tical_narrow`,
`tical_160` and `tical_narrow_160` on the filled layouts, every own check
passing (8 of 8 each), `make signoff` exit status 0, and `signoff lock`
passing. Run `handoff-1.7` gave the views of all four with their equivalence
proofs, and run `release-1.7` the release sign-off. Every finding of the
design review, KO-1 to KO-4 included, is closed. CI runs `make test`
(`.ci/run`).

Open:

- The sign-off's extraction leaves the metal fill out; the own extraction
  stands in (`signoff/pending`, row `fill-extraction`, reason `tool:`).
  Activ and GatPoly fill are in no extraction.
- Three global density minimums are reported, not met (table above).
- Thin margins: `tical_160` has 0.035 mW of logic power headroom, `tical`
  +0.037 ns of hold with fill.
- In `tical_narrow`, spare group `spare_g16`'s flip-flop stands 167.7 um
  from its group's centre at the crowded capture channel.
- The ECO stage reads `tical_160`'s readout paths 0.096 ns below the
  sign-off; the cause was not isolated.
- No DRC of the block with a fuse bank drawn against it was run.
- GatPoly carries no no-fill mark; Metal5 straps only over SRAMs and ring.
- Three mutants survive; the saturation branch is excluded from coverage;
  frames come back BUSY at exactly two thirds of the `ring_clk` period.
- SG-3 (narrow `coef_ready` tree) not implemented; LEF antenna data listed,
  not compared; capture SRAM lead 0.584 ns in `tical_narrow_160` (release
  1.5); power measured on the two-tone workload without glitches; `clk`
  bounds at a 50 MHz `ring_clk` derived, not simulated.

## Using the repository

You need the tools that `tools/README.rst` lists with the step each runs,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Results go to `build/`, never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, design and testbench under `signoff`, unit testbenches, the keep-out clearance derivation, and both grades to placement with their checks |
| `make signoff` | all four layouts to filled GDS, their sign-offs, own checks, timing and power with fill, the repeated fill, tone and simulator runs |
| `make grade GRADE=140` or `160` | both layouts of a grade, stage by stage with `OUTLINE=` |
| `make handoff [GRADE=160]` | a grade's views in `build/grade_*/handoff/`, checked |
| `make keepout-clearance` | the clearance derived again and compared with the settings |

Release 1.6 is `0433f3f`, 1.5 `f70e8d0`, 1.4 `3b6288e`; check one out in a
clone with its history and run `make signoff`. The specification,
interface, floorplan guide, integration notes, release notes and design
review are in `doc/`; `runs/` holds a record of each run that decided
something.
