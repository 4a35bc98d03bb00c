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

Run `signoff-1.8-final`'s wide outline (`make layout-image`),
1,821 x 1,138 um, cells by unit, keep-out grey, spare groups white. `doc/keepout_clearance_corner.png` shows the
keep-out's clearance (`make -f flow/flow.mk keepout-picture`).

## Release 1.8

Release 1.8 builds all four layouts again from the RTL, pins and floorplan
of release 1.7: trees aimed at 0.20 ns of slew, an ECO stage that times as
the sign-off does, recovers power (tried again when the router takes a
recovery back) and bounds every data net's slew at about a tenth of the
clock period, margins of 0.2 ns plus the measured fill cost, Metal1 fill
kept back from the critical nets, and the kit's DRC of each layout against a
fuse-bank stand-in. Detail is in the release notes (`doc/release.rst`).

## Targets and results

Figures from run `signoff-1.8-final`, a clean `make signoff` of commit
`a786c4f`. Timing and power with fill come from the project's own
extraction, which counts the fill as ground wiring, because the sign-off's
extraction leaves it out. Power: typical corner, workload's running section;
release 1.7 in parentheses (clock network: its target).

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV, with fill | at least 0.2 ns at 7.142 / 6.25 ns | +0.463 ns | +0.281 ns | +0.394 ns | +0.514 ns |
| hold, fast corner, with fill | positive | +0.075 ns | +0.090 ns | +0.086 ns | +0.086 ns |
| scan shift, 25 MHz, with fill | met | +1.754 ns | +1.499 ns | +0.876 ns | +1.111 ns |
| block cycles | at most 2,380 | 2,376 | 2,376 | 2,376 | 2,376 |
| keep-out, fuse-bank DRC | clearances kept, 0 markers | 0 | 0 | 0 | 0 |
| density | windows and maximums met, minimums met or reported | met | met | Metal5 34.99% reported | Metal3 34.91%, Metal5 34.97% reported |
| IR drop | 3% per rail | 0.08% | 0.08% | 0.10% | 0.09% |
| DRC, LVS | clean with fill | clean | clean | clean | clean |
| power, total | not above 1.7 | 40.383 mW (40.488) | 39.682 (39.685) | 45.267 (46.283) | 45.189 (46.262) |
| power, SRAMs | not above 1.7 | 18.9818 mW (18.9816) | 18.977 (18.979) | 21.683 (21.685) | 21.679 (21.681) |
| power, logic | 10% below 1.4, 0.2 mW headroom, not above 1.7 | 21.401 mW, -11.5% (21.506) | 20.705, -13.3% (20.706) | 23.583, -13.8% (24.597) | 23.510, -14.3% (24.580) |
| clock network, with fill | at most 1.6's (+0.1 mW at 140 MHz) | 4.705 mW (4.851) | 4.171 (4.196) | 4.320 (5.082) | 4.381 (4.347) |
| fill cost | 0.05 ns worst, 0.10 ns an endpoint | 0.119 / 0.245 ns | 0.184 / 0.242 | 0.070 / 0.333 | 0.100 / 0.177 |
| ECO stage against sign-off | within 0.01 ns | met | met | met | met |
| spare groups | every cell within 150 um | 145.1 um | 146.0 um | 144.4 um | 145.8 um |

Cells: 42,537 synthesized (43,318 at 160 MHz), 50,325 to 52,122 placed, against a
planned 32,000 (release notes, section Release 1.0).

## Status

Closed in run `signoff-1.8-final`: `SIGNOFF PASS` for `tical`,
`tical_narrow`, `tical_160` and `tical_narrow_160` on the filled layouts,
every own check passing (9 of 9 each), `make signoff` exit status 0, and
`signoff lock` passing. Run `handoff-1.8-final` gave the views of all four
with their equivalence proofs, and run `release-1.8-final` the release
sign-off. The ECO stage's timing agrees with the sign-off, the fuse-bank DRC
is clean (and fails on release 1.6's GDS, run `fuse-bank-faults`), and the
power attempts are in run `power-1.8`. CI runs `make test` (`.ci/run`).

Open (rows in `signoff/pending`):

- `fill-cost`: the fill's cost is over budget in every layout (table).
- `clock-tical_narrow_160`: 0.034 mW above release 1.6's clock network.
- `power-1.7`: `tical`'s SRAMs 0.0002 mW above release 1.7's;
  `tical_narrow` meets 1.7's logic by 0.001 mW.
- `fill-extraction` (`tool:`): the sign-off's extraction leaves the fill
  out, tried again; the own extraction stands in.
- Three global density minimums reported, not met (table).
- Fuse-bank stand-in without ThickGateOx or PWell:block.
- Carried: Activ/GatPoly fill in no extraction, GatPoly unmarked, Metal5
  straps only over SRAMs and ring, three mutant survivors, saturation branch
  excluded, BUSY at exactly 2/3 of `ring_clk`, SG-3 not implemented, LEF
  antenna data listed only, power without glitches, `clk` bounds at a
  50 MHz `ring_clk` derived.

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

Release 1.7 is `19b6bc3`, 1.6 `0433f3f`, 1.5 `f70e8d0`, 1.4 `3b6288e`; check one out in a
clone with its history and run `make signoff`. The specification,
interface, floorplan guide, integration notes, release notes and design
review are in `doc/`; `runs/` holds a record of each run that decided
something.
