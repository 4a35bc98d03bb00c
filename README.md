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

Run `signoff-1.11`'s wide outline (`make layout-image`), 1,821 x 1,138
um, cells by unit, keep-out grey, spare groups white;
`doc/keepout_clearance_corner.png` shows the keep-out's clearance.

## Release 1.11

Release 1.11 makes the ECO stage's power recovery work: it excepts the two
handshake crossings, keeps the registers and sizes flip-flops of drive 2 to
drive 1, which brings `tical_narrow`'s logic and total power under
release 1.7's. Tests added since: the extra case `twiddle`. Detail is in the
release notes (`doc/release.rst`).

## Targets and results

Figures from run `signoff-1.11`, a clean `make signoff` of commit
`bdcd6d1`. Timing and power with fill come from the project's own
extraction (fill as ground wiring), as the sign-off's leaves the fill out.
Power: typical corner, workload's running section; target in parentheses
(release 1.7's figure; clock network: release 1.6's, 1.8's for
`tical_narrow_160`).

| target | specification | `tical` | `tical_narrow` | `tical_160` | `tical_narrow_160` |
|---|---|---|---|---|---|
| setup, slow corner, 5% OCV, with fill | at least 0.2 ns at 7.142 / 6.25 ns | +0.332 ns | +0.284 ns | +0.378 ns | +0.334 ns |
| hold, fast corner, with fill | positive | +0.082 ns | +0.083 ns | +0.076 ns | +0.089 ns |
| scan shift, 25 MHz, with fill | met | +1.358 ns | +1.759 ns | +0.927 ns | +1.408 ns |
| handshake crossings, slow, with fill | 1.25 ns each (`clk` up to 12.5 ns) | 0.702 / 0.724 ns | 0.673 / 0.738 | 0.660 / 0.766 | 0.916 / 0.733 |
| block cycles | at most 2,380 | 2,376 | 2,376 | 2,376 | 2,376 |
| keep-out, fuse-bank DRC | clearances kept, 0 markers | 0 | 0 | 0 | 0 |
| placement density | at most 65% | 57.3% | 64.1% | 58.1% | 64.4% |
| density | windows and maximums met, minimums met or reported | met | met | met | Metal3 34.83% reported |
| IR drop | 3% per rail | 0.09% | 0.14% | 0.09% | 0.09% |
| DRC, LVS | clean with fill | clean | clean | clean | clean |
| power, total | not above 1.7 | 39.700 mW (40.488) | 39.661 (39.685) | 45.781 (46.283) | 45.540 (46.262) |
| power, SRAMs | not above 1.7 | 18.974 mW (18.982) | 18.976 (18.979) | 21.674 (21.685) | 21.679 (21.681) |
| power, logic | 10% below 1.4, 0.2 mW headroom, not above 1.7 | 20.726 mW, -14.3% (21.506) | 20.685, -13.4% (20.706) | 24.107, -11.9% (24.597) | 23.861, -13.0% (24.580) |
| clock network, with fill | at most the target (+0.1 mW at 140 MHz) | 4.070 mW (4.851) | 4.100 (4.196) | 4.682 (5.082) | 4.461 (4.381), missed |
| fill cost | 0.05 ns worst, 0.10 ns an endpoint | 0.166 / 0.266 ns | 0.155 / 0.320 | 0.101 / 0.244 | 0.018 / 0.209 |
| ECO stage against sign-off | within 0.01 ns | met | met | met | met |
| spare groups | every cell within 150 um | 144.2 um | 143.3 um | 147.4 um | 147.6 um |

Cells: 42,596 synthesized (43,493 at 160 MHz), 50,704 to 51,676 placed,
against a planned 32,000 (release notes, Release 1.0).

## Status

Closed in run `signoff-1.11`: `SIGNOFF PASS` for all four filled layouts,
every own check passing but the fill cost (pending), `make signoff` exit 0,
`signoff lock` passing. Run `handoff-1.11` gave the views and their proofs,
run `release-1.11` the release sign-off. Since `8884fd5` the fill analysis
holds each clock network to its target (`fill-clock`); `tical_narrow_160`
misses it, so `make signoff` now exits 1 (run `tree-1.12`). CI runs `make
test` (`.ci/run`).

Open (rows in `signoff/pending`):

- `clock-tical_narrow_160`: its clock network, 0.080 mW above release
  1.8's; nine tree measures drew more or the same (runs `power-1.11`,
  `tree-1.12`).
- `fill-cost`: the fill's cost is over budget in every layout (table).
- `fill-extraction` (`tool:`): the sign-off's extraction leaves the fill
  out, tried again; the own extraction stands in.
- One global density minimum reported, not met (table).
- Tests: 150 of 258 one-LSB twiddle-table errors change no case's data (run
  `twiddle-faults`).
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

Release 1.10 is `0933973`, 1.9 `86d7b0e`, 1.8 `a786c4f`, 1.7 `19b6bc3`, 1.6 `0433f3f`, 1.5
`f70e8d0`, 1.4 `3b6288e`; check one out in a clone with its history and run
`make signoff`. The scripts and patches of release 1.1's functional ECO,
1.2's spares and 1.3's metal-only change are kept in `retired/`, outside the
build and CI, and run at `3b6288e` (`retired/README.rst`). The specification,
interface, floorplan guide, integration notes, release notes and design
review are in `doc/`; `runs/` holds a record of each run that decided
something.
