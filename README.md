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

Run `signoff-1.9-final`'s wide outline (`make layout-image`), 1,821 x 1,138
um, cells by unit, keep-out grey, spare groups white;
`doc/keepout_clearance_corner.png` shows the keep-out's clearance.

## Release 1.9

Release 1.9 mends the offset flag, which missed a tone exactly at bin 256
(fs/2), checked by the extra case `nyquist`. The constraints bound the ring's
two handshake crossings at 1.25 ns, so every signed-off layout holds the ring
timing up to a `clk` period of 12.5 ns, and the integration notes' clock
figures come from the delivered layouts. All four layouts are new. Detail is
in the release notes (`doc/release.rst`).

## Targets and results

Figures from run `signoff-1.9-final`, a clean `make signoff` of commit
`86d7b0e`. Timing and power with fill come from the project's own
extraction (fill as ground wiring), as the sign-off's leaves the fill out. Power: typical corner, workload's running section;
release 1.8 in parentheses (clock network: its target).

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV, with fill | at least 0.2 ns at 7.142 / 6.25 ns | +0.387 ns | +0.235 ns | +0.337 ns | +0.447 ns |
| hold, fast corner, with fill | positive | +0.087 ns | +0.088 ns | +0.082 ns | +0.088 ns |
| scan shift, 25 MHz, with fill | met | +1.108 ns | +1.207 ns | +1.109 ns | +1.112 ns |
| handshake crossings, slow, with fill | 1.25 ns each (`clk` up to 12.5 ns) | 0.687 / 0.739 ns | 0.692 / 0.748 | 0.690 / 0.741 | 0.656 / 0.698 |
| block cycles | at most 2,380 | 2,376 | 2,376 | 2,376 | 2,376 |
| keep-out, fuse-bank DRC | clearances kept, 0 markers | 0 | 0 | 0 | 0 |
| placement density | at most 65% | 57.9% | 64.5% | 58.8% | 65.3%, missed |
| density | windows and maximums met, minimums met or reported | met | met | Metal5 34.78% reported | met |
| IR drop | 3% per rail | 0.08% | 0.08% | 0.11% | 0.10% |
| DRC, LVS | clean with fill | clean | clean | clean | clean |
| power, total | not above 1.7 | 39.973 mW (40.383) | 40.034 (39.682), missed | 46.039 (45.267) | 45.679 (45.189) |
| power, SRAMs | not above 1.7 | 18.979 mW (18.982) | 18.976 (18.977) | 21.699 (21.683), missed | 21.683 (21.679), missed |
| power, logic | 10% below 1.4, 0.2 mW headroom, not above 1.7 | 20.994 mW, -13.2% (21.401) | 21.058, -11.8%, missed (20.705) | 24.340, -11.1% (23.583) | 23.996, -12.5% (23.510) |
| clock network, with fill | at most 1.6's (+0.1 mW at 140 MHz) | 4.139 mW (4.851) | 4.230 (4.196) | 4.889 (5.082) | 4.686 (4.347), missed |
| fill cost | 0.05 ns worst, 0.10 ns an endpoint | 0.125 / 0.287 ns | 0.170 / 0.178 | 0.128 / 0.263 | 0.107 / 0.182 |
| ECO stage against sign-off | within 0.01 ns | met | met | met | met |
| spare groups | every cell within 150 um | 146.3 um | 142.4 um | 147.0 um | 146.5 um |

Cells: 43,184 synthesized (43,745 at 160 MHz), 51,077 to 52,660 placed,
against a planned 32,000 (release notes, Release 1.0).

## Status

Closed in run `signoff-1.9-final`: `SIGNOFF PASS` for `tical`,
`tical_narrow`, `tical_160` and `tical_narrow_160` on the filled layouts,
and `signoff lock` passing. Run `handoff-1.9` gave the views of all four
with their equivalence proofs and clock figures, and run `release-1.9` the
release sign-off. The extra case `nyquist` fails on the release 1.8 RTL
(run `nyquist-case-1.9`). CI runs `make test` (`.ci/run`).

Open (rows in `signoff/pending`):

- `floorplan-density-tical_narrow_160`: the own floorplan check fails at
  65.3% placement density, so `make signoff` exits with status 2; every
  other own check passes (9 of 9 in the other layouts).
- `power-1.7`, `clock-tical_narrow_160`: release 1.8's power targets,
  missed where the table says; not attempted.
- `fill-cost`: the fill's cost is over budget in every layout (table).
- `fill-extraction` (`tool:`): the sign-off's extraction leaves the fill
  out, tried again; the own extraction stands in.
- One global density minimum reported, not met (table).
- Bin 256's imaginary-major magnitude arm is reached by no run.
- Carried: Activ/GatPoly fill in no extraction, GatPoly unmarked, Metal5
  straps over SRAMs and ring only, three mutant survivors, saturation branch
  excluded, BUSY at exactly 2/3 of `ring_clk`, SG-3 not implemented, LEF
  antenna data listed only, power without glitches, fuse-bank stand-in
  without ThickGateOx or PWell:block.

## Using the repository

You need the tools that `tools/README.rst` lists with the step each runs,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Results go to `build/`, never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs: model tests, design and testbench under `signoff`, the extra cases, unit testbenches, the keep-out clearance derivation, and both grades to placement with their checks |
| `make signoff` | all four layouts to filled GDS, their sign-offs, own checks, timing and power with fill, the repeated fill, tone and simulator runs |
| `make grade GRADE=140` or `160` | both layouts of a grade, stage by stage with `OUTLINE=` |
| `make handoff [GRADE=160]` | a grade's views in `build/grade_*/handoff/`, checked |
| `make clock-figures FIGURES_RUN=run` | integration notes' clock tables from the views |
| `make keepout-clearance` | the clearance derived again and compared with the settings |

Release 1.8 is `a786c4f`, 1.7 `19b6bc3`, 1.6 `0433f3f`, 1.5 `f70e8d0`, 1.4 `3b6288e`;
check one out in a clone with its history and run `make signoff`. The
functional ECO of release 1.1, the spares of 1.2 and the metal-only change
of 1.3 left the build in release 1.5 and run at `3b6288e`. The specification,
interface, floorplan guide, integration notes, release notes and design
review are in `doc/`; `runs/` holds a record of each run that decided
something.
