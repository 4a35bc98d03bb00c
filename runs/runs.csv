run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
synth-first,2026-12-25,ba3c0b3,synth,0.13,,,,,628429,42105,,"first full synthesis at TONES 16, 5968 registers, slack by the synthesis estimate; see synth-first.rst"
floorplan-metal5-straps,2026-12-25,ba3c0b3,floorplan,,,,,,,,,"grid failed with PDN-0179 on 55 rail channels; Metal5 straps kept to the SRAMs; see floorplan-metal5-straps.rst"
place-no-repair,2026-12-25,ba3c0b3,place,-3.07,-236.76,-0.03,0.0994,,764124,47647,53.4,"no setup repair after placement; see place-repair.rst"
place-repair,2026-12-25,ba3c0b3,place,0.59,0.00,-0.03,0.0994,,757046,47237,52.9,"setup repair after detailed placement"
place-timing-driven,2026-12-25,ba3c0b3,place,0.79,0.00,-0.03,0.0987,,754812,47194,52.7,"timing-driven global placement and setup repair, adopted"
place-narrow,2026-12-25,ba3c0b3,place,0.84,0.00,-0.03,0.0989,,751165,47092,57.7,"narrow outline with the east edge 118.56 um in; same scripts"
equivalence-sources,2026-12-25,ba3c0b3,equivalence,,,,,,,,,"inconclusive, then not equivalent, while the RTL changed under the check; equal once synthesis kept its sources; see equivalence-sources.rst"
place-base,2026-12-25,7f47860,place,1.12,0.00,-0.04,0.0996,,753838,46910,52.2,"slow corner, ideal clocks with the early SRAM schedule; hold not judged before the tree"
cts-first,2026-12-25,7f47860,cts,0.92,0.00,0.05,,,,,,"stock tree; the SRAM clock pins kept their -0.7 ns latency as ideal clocks; 25 hold cells; see cts-sram-schedule.rst"
cts-distance,2026-12-25,7f47860,cts,1.08,0.00,0.10,,,780486,48778,54.0,"leaves of 8 sinks, 100 um buffer distance, early SRAM clocks built: 23 to 34 levels, 2.9 ns insertion; 378 hold cells"
cts-no-schedule,2026-12-25,7f47860,cts,0.87,0.00,0.10,,,775487,48858,53.7,"leaves of 8 sinks, 100 um buffer distance, SRAM clocks not scheduled; 428 hold cells"
cts-base,2026-12-25,7f47860,cts,1.09,0.00,0.10,,,772410,48315,53.5,"leaves of 8 sinks, early SRAM clocks built: 6 to 13 levels, 1.5 ns insertion, SRAMs 0.70 to 0.75 ns early; 321 hold cells; adopted"
route-first,2026-12-25,60508e9,final,1.13,0.00,0.06,0,0,775184,48591,53.7,"first routed GDS; no overflow over the real tracks; see route-base.rst"
signoff-first,2026-12-25,60508e9,signoff,1.085,0.00,0.053,0,0,775180,,53.7,"SIGNOFF FAIL: crossings unlisted, ring_in_valid without a port buffer, RTL newer than the layout, no record; DRC and LVS clean; see signoff-first.rst"
route-base,2026-12-25,f087595,final,0.71,0.00,0.08,0,0,779192,48773,54.0,"RTL of 497bc1c, input buffers restored after the tree; see route-base.rst"
eco-base,2026-12-25,f087595,eco,0.71,0.00,0.08,0,0,779192,48773,54.0,"the scripted ECO found nothing to repair"
slack-base,2026-12-25,f087595,signoff,0.615,0.00,0.069,,,779192,48773,54.0,"sign-off slack and electrical checks on eco-base: both pass"
signoff-base,2026-12-25,f087595,signoff,0.615,0.00,0.069,0,0,779192,48773,54.0,"SIGNOFF PASS with 29 checks; figures recorded in signoff.csv; see signoff-base.rst"
signoff-clean,2026-12-25,9022f5c,signoff,0.615,0.00,0.069,0,0,779192,48773,54.0,"make signoff-full in a fresh clone: synthesis to GDS and the full sign-off in 21 minutes; SIGNOFF PASS with 30 checks, record included"
signoff-freeze,2026-12-25,0b865e5,signoff,0.529,0.00,0.055,0,0,777376,48423,53.8,"make signoff-full in a clean clone at the frozen RTL 2fe4609: every check passes but record (excepted endpoints 738 against 554, from the window-reload path of R3-1); see signoff-freeze.rst"
signoff-final,2026-12-25,d94fc8d,signoff,0.899,0.00,0.043,0,0,784908,49662,53.9,"clean clone, RTL after R3-2 and R3-3, flow to the ECO stage and full sign-off with --record: SIGNOFF PASS; see signoff-final.rst"
ci-place,2026-12-25,26e23bd,place,0.92,0.00,-0.03,,,758996,47278,52.1,"continuous-integration flow in a clean clone with an empty home: placement, placed-design check, equivalence, early sign-off and floorplan check pass; hold is not judged before the tree"
outline-frozen,2026-12-25,2560fd4,eco,0.95,0.00,0.04,,,,,49.8,"die, margins and keep-out from the settings; final DEF byte-identical to signoff-final; a 47% target stops with FLW-0906; see outline-frozen.rst"
narrow-first,2026-12-25,b9c559e,signoff,0.927,0.00,0.049,0,0,779366,48875,54.7,"narrow outline, first build: SIGNOFF FAIL on frozen (285 remap cells from setup repair) and record; all else passes; see narrow-first.rst"
narrow-keep-logic,2026-12-25,244cce8,eco,0.731,0.00,0.068,0,0,,,54.7,"narrow floorplan keeps the logic through repair: no remap cell, frozen and equiv pass; see narrow-first.rst"
pdn-derivation,2026-12-25,d94fc8d,floorplan,,,,,,,,,"TopMetal1 straps derived on the signoff-final layout: 2.2 um and 75.6 um kept; static drop 1.42 mV typical, 3.2 mV fast in the narrow outline with one TopVia2 cut; see pdn-derivation.rst"
signoff-both,2026-12-25,dfc89cb,signoff,0.899,0.00,0.043,0,0,784908,49662,49.8,"tical: make signoff --record in a clean clone, SIGNOFF PASS 29 checks; own checks pass; see signoff-both.rst"
signoff-both-narrow,2026-12-25,dfc89cb,signoff,0.721,0.00,0.062,0,0,781478,49433,54.7,"tical_narrow from the same make signoff: SIGNOFF PASS 30 checks, frozen passes; own checks and pin comparison pass; see signoff-both.rst"
handoff-both,2026-12-25,4d83589,handoff,,,,,,,,,"make handoff on the layouts of signoff-both: views of both outlines, 33 and 35 check items pass, keep-out open below Metal5"
ci-release,2026-12-25,c069b8e,place,0.92,0.00,,,,,,52.1,"continuous integration in a clean clone with an empty home: model, unit bench, lock/design/bench/coverage/mutants, placement, checks, equivalence, early sign-off of both configurations; passed in 4 min 18 s"
signoff-release,2026-12-25,c069b8e,signoff,0.899,0.00,0.043,0,0,784908,49662,49.8,"tical: make signoff in a clean clone, SIGNOFF PASS 30 checks with the record; DEF identical to signoff-both; see signoff-release.rst"
signoff-release-narrow,2026-12-25,c069b8e,signoff,0.721,0.00,0.062,0,0,781478,49433,54.7,"tical_narrow: same make signoff, SIGNOFF PASS 31 checks; own checks, pin comparison, tones and simulator pass"
handoff-release,2026-12-25,c069b8e,handoff,,,,,,,,,"make handoff on the layouts of signoff-release: 33 and 35 check items pass"
release-1.0,2026-12-25,c069b8e,release,0.899,0.00,0.043,0,0,784908,49662,49.8,"signoff run --release on tical: SIGNOFF PASS; see release-1.0.rst"
release-1.0-narrow,2026-12-25,c069b8e,release,0.721,0.00,0.062,0,0,781478,49433,54.7,"signoff run --release on tical_narrow: SIGNOFF PASS; see release-1.0.rst"
density,2026-12-25,c069b8e,density,,,,,,,,,"kit density rules alone on both final GDS files: every metal layer, TopMetal1 and Activ under their global minimum without fill, none over a maximum; see density.rst"
window-overrun-1.0,2026-12-25,b36a62d,bench,,,,,,,,,"run overrun on the RTL of release 1.0 with the new bench, model and cases: 30 of 8992 checks fail in Verilator and in the simulator (pointer, WINDOW_ERROR, STATUS in six blocks, all 16 words of the two sets before the reload); see window-overrun.rst"
window-overrun,2026-12-25,b36a62d,bench,,,,,,,,,"working tree with the release 1.1 register file: overrun passes 8992 checks in Verilator and in the simulator, also at clk 13.33 ns and at 20 ns with a 30 ns ring_clk; the twelve runs of the design description pass; see window-overrun.rst"
window-overrun-function,2026-12-25,b36a62d,function,,,,,,,,,"signoff --only bench,coverage,mutants with overrun as a thirteenth run on a copy of the working tree: lines 100% (1175), branches 100% (572), mutants 96.7% and 95%, survivors only in the divider and the ring node, none drawn in the changed logic; see window-overrun.rst"
window-overrun-mutants,2026-12-25,b36a62d,bench,,,,,,,,,"ten hand mutants of window_store, window_refused and window_error, all thirteen runs in the simulator on each: all caught, nine of them by overrun; see window-overrun.rst"
model-compare,2026-12-25,c069b8e,handoff,,,,,,,,,"make handoff-model-check on the views of handoff-release: 198 ports and 792 figures a corner, worst 7.5 ps (ring_in_data hold, slow corner) against the 0.010 ns tolerance in both outlines; a model with one setup value moved by 0.020 ns fails; see model-compare.rst"
release-base-1.0,2026-12-25,1b7cea7,release-base,,,,,,,,,"make release-base: release 1.0 rebuilt from c069b8e in build/release in 3 min 8 s; both final DEFs equal the released ones (73408db4, 0bfd3c03)"
eco-1.1-first,2026-12-25,4f79916,eco,0.899,0.00,0.074,0,0,785349,49715,49.8,"tical: functional ECO of the release 1.0 layout, 42 registers touched, 167 cone cells, 186 added, 133 removed, 0 moved, 468 nets rerouted (sign-off count); 17 hold buffers on released paths; see eco-1.1-first.rst"
eco-1.1-first-narrow,2026-12-25,4f79916,eco,0.721,0.00,0.081,0,0,781839,49477,54.7,"tical_narrow: functional ECO of the narrow release 1.0 layout, 171 added, 127 removed, 0 moved, 429 nets rerouted; 3 hold buffers on released paths; see eco-1.1-first.rst"
signoff-1.1-first,2026-12-25,4f79916,signoff,0.899,0.00,0.074,0,0,785349,49715,49.8,"tical: make signoff SIGNOFF_RECORD=--record in a clean clone, SIGNOFF PASS 30 checks with the frozen check against release 1.0; record written; see signoff-1.1-first.rst"
signoff-1.1-first-narrow,2026-12-25,4f79916,signoff,0.721,0.00,0.081,0,0,781839,49477,54.7,"tical_narrow: same make signoff, SIGNOFF PASS 30 checks with the frozen check; own checks, pin comparison, tones (39) and simulator (13) pass"
handoff-1.1-first,2026-12-25,4f79916,handoff,,,,,,,,,"make handoff on the layouts of signoff-1.1-first: 33 and 35 items pass, every timing model within 0.0074 ns of the block's timing at 198 ports a corner; superseded with those layouts"
eco-repair-nets,2026-12-25,ebc488f,eco,0.899,0.00,0.043,0,0,,,,"wide ECO with the nets that no new cell touches held during repair: 168 cells added (no hold buffer), signoff --only electrical,slack,frozen,equiv,parasitics passes; a margin of 0 alone still gave 2 hold buffers; see eco-1.1-first.rst"
eco-1.1,2026-12-25,ebc488f,eco,0.899,0.00,0.043,0,0,785211,49697,49.8,"tical: functional ECO of the release 1.0 layout with repair held to the new cells' nets: 42 registers, 167 cone cells, 168 added, 133 removed, 0 moved or resized, 430 nets rerouted (sign-off count); every 1.0 figure kept; see eco-1.1.rst"
eco-1.1-narrow,2026-12-25,ebc488f,eco,0.721,0.00,0.062,0,0,781818,49474,54.7,"tical_narrow: the same ECO of the narrow release 1.0 layout: 168 added, 127 removed, 0 moved, 424 nets rerouted; see eco-1.1.rst"
signoff-1.1,2026-12-25,ebc488f,signoff,0.899,0.00,0.043,0,0,785211,49697,49.8,"tical: make signoff SIGNOFF_RECORD=--record in a clean clone, SIGNOFF PASS 30 checks with the frozen check against release 1.0; record written; see signoff-1.1.rst"
signoff-1.1-narrow,2026-12-25,ebc488f,signoff,0.721,0.00,0.062,0,0,781818,49474,54.7,"tical_narrow: same make signoff, SIGNOFF PASS 30 checks with the frozen check; own checks, pin comparison, tones (39) and simulator (13) pass"
handoff-1.1,2026-12-25,ebc488f,handoff,,,,,,,,,"make handoff on the layouts of signoff-1.1: 33 and 35 items pass, netlists proved equal to the RTL, every timing model within 0.0074 ns of the block's timing at 198 ports a corner; see signoff-1.1.rst"
release-1.1,2026-12-25,ebc488f,release,0.899,0.00,0.043,0,0,785211,49697,49.8,"signoff run --release on tical (patched): SIGNOFF PASS 31 checks, record check against signoff-1.1; see release-1.1.rst"
release-1.1-narrow,2026-12-25,ebc488f,release,0.721,0.00,0.062,0,0,781818,49474,54.7,"signoff run --release on tical_narrow (patched): SIGNOFF PASS 31 checks; see release-1.1.rst"
eco-flow-faults,2026-12-25,9f52a60,eco,,,,,,,,,"scratch clone: a wrong release MD5 stops make release-base, and an edited rtl/ stops the patched RTL copy; each with its FAIL line; see eco-1.1.rst"
window-fold-1.0,2026-12-25,21bc9c8,bench,,,,,,,,,"window run with the words past the 256th folded in, on the release 1.0 RTL: 30 of 25,812 checks fail in Verilator (30 of 25,811 in the simulator); see window-overrun.rst"
window-fold,2026-12-25,21bc9c8,bench,,,,,,,,,"the same window run on the current RTL: 25,812 checks pass in Verilator, 25,811 in the simulator, also at clk 13.33 and 20 ns; the 12 runs take 1.4 to 1.5 s of the 40 s; see window-overrun.rst"
window-fold-mutants,2026-12-25,21bc9c8,bench,,,,,,,,,"the ten hand mutants of the release 1.1 logic, each caught by the window run; see window-overrun.rst"
window-fold-function,2026-12-25,21bc9c8,function,,,,,,,,,"signoff --only bench,coverage,mutants: lines 100%, branches 100% (99.8% by the 12 runs), mutants 96.7% and 95%; see window-overrun.rst"
spares-first,2026-12-25,6ce1cf5,eco,,,,,,,,,"working tree after 6ce1cf5: first spare step on copies of the release 1.1 layouts: a spare flip-flop moved 77.8 um (wide) and 63.5 um (narrow) from its point; widest cells first, room and gap in the plan, rows under blockages, five-row start; see spares-1.2.rst"
spares-frozen-fillers,2026-12-25,6ce1cf5,signoff,0.899,0.00,0.043,,0,802484,51097,49.8,"working tree after 6ce1cf5: sign-off of a development spare layout with the 2,174 fillers that gave way under frozen.except: frozen fails (names that match no change), record fails (+2.2% cell area), all else passes; see spares-1.2.rst"
spare-check,2026-12-25,a4f7f2b,check,,,,,,,,,"check-spares on the development spare layouts: both pass; see spare-check.rst"
spare-check-group-removed,2026-12-25,a4f7f2b,check,,,,,,,,,"check-spares on a development DEF without group spare_g25: fails, worst reach 243.5 um; see spare-check.rst"
spare-check-open-input,2026-12-25,a4f7f2b,check,,,,,,,,,"check-spares on a development DEF with spare_g07_sdfrbpq_1 CLK open: fails; see spare-check.rst"
spares-1.2,2026-12-25,f2d41d1,eco,0.899,0.00,0.043,0,0,802484,51097,49.8,"tical: 70 groups, 1,400 spares on the release 1.1 layout, reach 145.8 of 150 um, 0 removed/moved/resized, 558 nets rerouted; see spares-1.2.rst"
spares-1.2-narrow,2026-12-25,f2d41d1,eco,0.721,0.00,0.062,0,0,798844,50854,54.7,"tical_narrow: 69 groups, 1,380 spares, reach 148.2 of 150 um, 609 nets rerouted; see spares-1.2.rst"
signoff-1.2,2026-12-25,f2d41d1,signoff,0.899,0.00,0.043,0,0,802484,51097,49.8,"tical: make signoff SIGNOFF_RECORD=--record in a clean clone, SIGNOFF PASS 30 checks with the frozen check against release 1.1; record written; 54 min for both; see signoff-1.2.rst"
signoff-1.2-narrow,2026-12-25,f2d41d1,signoff,0.721,0.00,0.062,0,0,798844,50854,54.7,"tical_narrow: same make signoff, SIGNOFF PASS 30 checks; own checks (6 each, check-spares included), pin comparison, tones (36) and simulator (12) pass"
handoff-1.2,2026-12-25,f2d41d1,handoff,,,,,,,,,"make handoff on the layouts of signoff-1.2: 37 and 39 items pass, spare lists equal to the layouts, models within 0.0074 ns with the block's leakage; see signoff-1.2.rst"
release-1.2,2026-12-25,f2d41d1,release,0.899,0.00,0.043,0,0,802484,51097,49.8,"signoff run --release on tical (spares): SIGNOFF PASS 31 checks; see release-1.2.rst"
release-1.2-narrow,2026-12-25,f2d41d1,release,0.721,0.00,0.062,0,0,798844,50854,54.7,"signoff run --release on tical_narrow (spares): SIGNOFF PASS 31 checks; see release-1.2.rst"
spare-check-group-removed-1.2,2026-12-25,f2d41d1,check,,,,,,,,,"check-spares on the wide release DEF without group spare_g33: fails, worst reach 217.1 um; see spare-check.rst"
spare-check-open-input-1.2,2026-12-25,f2d41d1,check,,,,,,,,,"check-spares on the wide release DEF with spare_g07_sdfrbpq_1 CLK open: fails; see spare-check.rst"
scan-shift-spare-clocked,2026-12-25,f2d41d1,check,,,,,,,,,"scan-shift check on the wide spare netlist with spare_g07_sdfrbpq_1 clocked by clk: fails (6046 of 6047); see own-checks.rst"
scan-shift-spare-renamed,2026-12-25,f2d41d1,check,,,,,,,,,"the same with that flip-flop renamed out of the spare prefix: fails (6046 of 6047); see own-checks.rst"
spares-start-fault,2026-12-25,c91184c,eco,,,,,,,,,"make spare-start with a zeroed MD5 and on an edited copy of the patched DEF: both stop with their FAIL lines; see spares-1.2.rst"
spare-check-1.3,2026-12-25,adcb313,check,,,,,,,,,"check-spares with the 1.3 record on hand-edited 1.2 DEFs with spare_g31_and2_1 (wide) and spare_g30_and2_1 (narrow) used: both pass; reach to complete groups 242.9 and 204.2 um reported; see spare-check-1.3.rst"
spare-check-1.2-kept,2026-12-25,adcb313,check,,,,,,,,,"check-spares on the release 1.2 DEFs without a record: both pass with the lines of release 1.2; see spare-check-1.3.rst"
spare-check-1.3-unchanged-layout,2026-12-25,adcb313,check,,,,,,,,,"check-spares on the release 1.2 DEFs with the 1.3 records: both fail, the recorded AND2 still tied; see spare-check-1.3.rst"
spare-check-1.3-wrong-group,2026-12-25,adcb313,check,,,,,,,,,"check-spares on the wide test DEF with a record naming spare_g37_and2_1: fails; see spare-check-1.3.rst"
spare-check-1.3-output-open,2026-12-25,adcb313,check,,,,,,,,,"check-spares on the wide test DEF with spare_g31_and2_1 X open: fails; see spare-check-1.3.rst"
spare-check-1.3-group-removed,2026-12-25,adcb313,check,,,,,,,,,"check-spares on the wide test DEF without group spare_g33: fails, reach as placed 217.1 um; see spare-check-1.3.rst"
xprop-1.3,2026-12-25,adcb313,check,,,,,,,,,"unknown-state check with rst_n asserted alone on the RTL and both test netlists: passes; see spare-check-1.3.rst"
xprop-1.3-release-1.2,2026-12-25,adcb313,check,,,,,,,,,"the same on the release 1.2 netlists: fails in both, the copy of the main reset 11 1 ns after rst_n fell; see spare-check-1.3.rst"
scan-shift-1.3,2026-12-25,adcb313,check,,,,,,,,,"scan-shift check on both test netlists with the spare AND2 used: passes, 8 chains; see spare-check-1.3.rst"
mask-check-identical,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the GDS of release 1.2 against itself: tical passes with 33 layers and tical_narrow with 34, no changed layer, 19.6 and 18.8 s; see the record Mask check of the metal-only change"
mask-check-moved-cell,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the wide release 1.2 GDS with sg13g2_inv_1 at (900.96 559.44) um moved one site: fails, Activ, GatPoly, Cont and pSD changed"
mask-check-removed-filler,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the wide release 1.2 GDS without sg13g2_fill_1 at (914.40 567.00) um: fails, Activ, GatPoly and pSD changed"
mask-check-removed-via,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the wide release 1.2 GDS without one VIA_Via1_YY: passes, Metal2 and Via1 changed"
mask-check-1.1-1.2,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks of release 1.1 against release 1.2, both outlines: fail, spares in place of fillers change Activ, GatPoly, Cont, pSD and NWell; 30.5 and 25.2 s"
mask-check-metal-dev,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on a development build of base_metal: passes, 8 changed layers, Metal2 to Metal5 and Via1 to Via4; not release 1.3"
mask-check-missing,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on tical_narrow without a narrow_metal layout: fails, missing GDS"
mask-check-redrawn-cell,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the wide release 1.2 GDS with an Activ square added inside sg13g2_fill_1: fails, Activ changed at 11886 placements"
mask-check-top-text,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on the wide release 1.2 GDS with a text added on TEXT 63/0: fails"
mask-check-unreadable,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check-masks on a truncated GDS and on a text file: both fail, cannot read"
mask-check-wrong-top,2026-12-25,d3547e4,check,-,-,-,-,-,-,-,-,"check_masks.py with --top tical_narrow on the wide GDS: fails, no such cell"
resets-1.3-on-1.2,2026-12-25,088e5eb,bench,-,-,-,-,-,-,-,-,"bench of 088e5eb on the release 1.2 RTL (d852cf7^): resets fails 48 of 11,266 checks in Verilator and 48 of 11,410 in the simulator, where 12 of the 30 writes with their fourth byte at the first or second ring_clk edge after rst_n falls come back ACCEPTED and then DROPPED; window fails 1 frame; see resets-1.3.rst"
resets-1.3,2026-12-25,088e5eb,bench,-,-,-,-,-,-,-,-,"resets with the rst_n sweep passes 11,258 checks in Verilator and 11,407 in the simulator, also at clk 13.33 ns, at 19.99 ns with a 30 ns ring_clk and in scan mode; the twelve runs pass in both; bench check 16 s with 1.58 s of simulation against 40 s; see resets-1.3.rst"
resets-1.3-mutants,2026-12-25,088e5eb,bench,-,-,-,-,-,-,-,-,"four hand changes of the ring node's reset copy and withdrawal, seventeen runs each in Verilator: three caught by resets (DROPPED and read-back checks of the sweep seen failing), the copy cleared by main_rst_n alone equivalent at the ports; see resets-1.3.rst"
resets-1.3-function,2026-12-25,088e5eb,function,-,-,-,-,-,-,-,-,"signoff --only bench,coverage,mutants with the sweep and the 19.99 ns extra runs: lines 100%, branches 100% (99.8% by the 12 runs), mutants 96.7% and 95%, survivors 17 and 108; see resets-1.3.rst"
clock-ratio-bound,2026-12-25,088e5eb,bench,-,-,-,-,-,-,-,-,"ring and resets at and past a clk period of two thirds of ring_clk in both simulators: pass while three clk periods are shorter than two ring_clk periods (down to 4 ps), BUSY at exactly two thirds where the edges meet, and past it in one of four runs at 2 and 10 ps and in all four from 20 ps; the extra bench moved from 20 to 19.99 ns against 30 ns; see clock-ratio-bound.rst"
handoff-compare-1.1-1.2,2026-12-25,538ea95,handoff,,,,,,,,,"make handoff-compare of release 1.2's views against release 1.1's, both outlines: passes in 10 s, LEF size, pins and obstructions equal; models differ by up to 28.9 ps (setup) and 4.3 fF, 48 to 137 of 408 arcs beyond 1 ps a corner; see handoff-compare.rst"
handoff-compare-dev13-netlist,2026-12-25,538ea95,handoff,,,,,,,,,"make handoff-compare with the flow netlists of development base_metal and narrow_metal in copies of release 1.2's views: names exactly the nets of each change record, plus one antenna diode that the flow netlist leaves out; not release 1.3"
handoff-compare-moved-pin,2026-12-25,538ea95,handoff,,,,,,,,,"make handoff-compare with clk moved 0.48 um in a copy of release 1.2's wide LEF: fails on the pin shapes of clk"
handoff-compare-unreadable,2026-12-25,538ea95,handoff,,,,,,,,,"make handoff-compare without HANDOFF_PREVIOUS, with a missing folder, a removed model, a truncated model and an unknown LEF statement: each fails"
spare-list-1.3,2026-12-25,f543b33,handoff,,,,,,,,,"spare_list.py with the change records on development 1.3 layouts: one used spare an outline, list otherwise equal to release 1.2's; check_handoff spare items pass on both outlines, release 1.2's views pass 38 items; not release 1.3"
spare-list-faults,2026-12-25,f543b33,handoff,,,,,,,,,"check_handoff spare use on four bad lists (release 1.2's list on the 1.3 DEF, wrong driven net, an unused spare marked used, the 1.3 list on release 1.2's DEF) and spare_list.py on mismatched records: each fails"
metal-1.3-first-held,2026-12-25,0331a1b,eco,,,,,,,,,"metal-only change with every changed net held to Metal2-Metal3 (development build): nets with Metal4/Metal5 wires routed anew, their upper wires removed; rejected; see metal-1.3.rst"
metal-1.3-first-free,2026-12-25,0331a1b,eco,,,,,,,,,"metal-only change with only the new net held: gate inputs joined through new Metal4 and, in the narrow layout, Metal5 wire; rejected; see metal-1.3.rst"
metal-start-fault,2026-12-25,4df593c,check,,,,,,,,,"metal-start with the recorded MD5 zeroed and on a DEF with one line added: both stop the step; see metal-1.3.rst"
metal-rtl-fault,2026-12-25,4df593c,check,,,,,,,,,"rtl/ with one comment line added: the release 1.3 patch check stops the step; see metal-1.3.rst"
metal-1.3-frozen-metal1,2026-12-25,4df593c,signoff,,,,,,,,,"frozen check with Metal1 listed as unchanged: fails on 3 Via1 changes (wide); Metal1 stays out of the table; see metal-1.3.rst"
signoff-1.3-first,2026-12-25,14c2c14,signoff,0.899,0,0.043,,0,802484,51097,,"development sign-off of both 1.3 layouts: every check passes but record (excepted endpoints 762 against 758 recorded); see signoff-1.3.rst"
metal-1.3,2026-12-25,fbaaee7,eco,0.899,0,0.043,,0,802484,51097,,"metal-only change of release 1.3 in run signoff-1.3: spare_g31_and2_1 / spare_g30_and2_1 used, 6 nets routed again in each outline, masks Via1 Metal2 Via2 Metal3 Via3 Metal4; see metal-1.3.rst"
signoff-1.3,2026-12-25,fbaaee7,signoff,0.899,0,0.043,,0,802484,51097,,"make signoff SIGNOFF_RECORD=--record on a clean clone: SIGNOFF PASS tical and tical_narrow (narrow +0.721/+0.062), own checks 7/7 each, pins, tones 36/36, sim 12/12; see signoff-1.3.rst"
handoff-1.3,2026-12-25,fbaaee7,handoff,,,,,,,,,"make handoff: 38 and 40 items pass; models within 7.4 ps; handoff-compare against release 1.2: LEF unchanged, arcs within 4.2 ps, ring_clk minimum period up to 11.1 ps; see signoff-1.3.rst"
release-1.3,2026-12-25,fbaaee7,signoff,0.899,0,0.043,,0,802484,51097,,"signoff run --release on both 1.3 layouts: SIGNOFF PASS 31 each; see release-1.3.rst"
synth-160,2026-12-25,8959e94,synth,0.09,,,,,638966,43284,49.9,"160 MHz grade synthesized at 6.05 ns: 862 cells (2.0%) and 0.8% area more than the release 1.3 RTL at 7.142 ns, slack by the synthesis estimate; see grade-160.rst"
grade-160-dev-tical,2026-12-25,8959e94,signoff,0.425,0,0.060,466,0,799080,50947,,"first wide grade layout at 6.25 ns: every check but record passes (no recorded figures yet); placed slack +0.651 ns, ECO found nothing to repair; see grade-160.rst"
grade-160-dev-narrow,2026-12-25,8959e94,signoff,0.327,0,0.056,,0,804382,51488,,"first narrow grade layout (built on 4 threads): frozen fails on 68 spare flip-flops counted as added registers, excepted in 4311736; butterfly multiply worst, coef_ready +0.494 ns; see grade-160.rst"
sdc-period,2026-12-25,071c203,check,,,,,,,,,"check-period fails the release 1.3 split setting in all three views and passes the current constraints; see sdc-period.rst"
own-checks-160,2026-12-25,071c203,check,,,,,,,,,"own checks of both development grade layouts: 7 of 7 each, pins and die equal to release 1.3; see own-checks-160.rst"
density-160,2026-12-26,1391778,check,,,,,,,,,"kit density rules alone on both grade GDS files: no fill, Activ 30.7% and 30.9%, Metal1 to Metal5 12.1% to 28.5%, the same rules missed as at 140 MHz; see density-160.rst"
signoff-1.4,2026-12-26,3ae5195,signoff,0.327,0,0.056,,0,804382,51488,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 106 min: release 1.3 layouts byte for byte and SIGNOFF PASS, SIGNOFF PASS tical_160 (+0.425/+0.060) and tical_narrow_160 (+0.327/+0.056), own checks 7/7 on all four, pins, check-period, tones 36/36, sim 12/12; see signoff-1.4.rst"
handoff-1.4,2026-12-26,490f3fb,handoff,,,,,,,,,"make handoff and make handoff GRADE=160 in the clone of signoff-1.4: 38, 40, 40 and 42 items pass; 140 MHz models within 7.4 ps; grade models miss only coef_ready hold by 54.9 ps (wide) and 29.3 ps (narrow), pending; handoff-compare GRADE=160 passes with antenna data listed; see handoff-160.rst"
release-1.4,2026-12-26,490f3fb,signoff,0.327,0,0.043,,0,,,,"signoff run --release on all four layouts in the clone of signoff-1.4: SIGNOFF PASS tical (31), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); see release-1.4.rst"
power-baseline-1.4,2026-12-26,3b6288e,signoff,,,,,,,,,"power check of the four release 1.4 layouts over the workload window (44041 ns to the workload end): logic 24.180, 23.875, 27.369 and 27.433 mW, SRAMs 19.09 and 21.83 mW; breakdown by unit and class; see power-baseline-1.4.rst"
power-1.5-dev,2026-12-26,d38e3f5,signoff,0.880,,0.057,,,,,,"wide layouts of the 1.5 RTL: gates alone -9.5% (140) and -10.4% (160) logic; power recovery after the tree not kept (setup +0.814 to +0.173 ns for 0.17 mW); tree slew aim 0.15 ns kept (-12.3% and -12.6%); see power-1.5-dev.rst"
signoff-1.5-dev,2026-12-26,2bd2556,signoff,0.609,0,0.047,,0,,,,"first make signoff of release 1.5 on a clean clone, 57 min: SIGNOFF PASS on all four and own checks 7/7, but tical_narrow logic only 9.4% below release 1.4 (buf_16 padding in its tree); see power-1.5.rst"
signoff-1.5,2026-12-26,f70e8d0,signoff,0.040,0,0.043,,0,800207,51423,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 54 min: SIGNOFF PASS tical (+0.880/+0.061), tical_narrow (+0.040/+0.043), tical_160 (+0.609/+0.080), tical_narrow_160 (+0.610/+0.047); own checks 7/7 on all four; tones 36/36, sim 12/12; logic power 12.2% to 15.3% below release 1.4; see signoff-1.5.rst and power-1.5.rst"
handoff-1.5,2026-12-26,f70e8d0,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.5: 40, 42, 40 and 42 items pass; every model within 8.5 ps of the block, coef_ready within 0.6 ps; LEF size, pins and obstructions equal to release 1.4; see handoff-1.5.rst"
gate-benches,2026-12-26,b0db188,check,,,,,,,,,"unit testbenches of the six new clock gates: 5 unit benches pass, all 12 runs with a gate forced open or closed fail; see gate-benches.rst"
records-1.4,2026-12-26,8f58670,check,,,,,,,,,"records of release 1.4 pins and abstracts; compare-pins-release and handoff-compare fail on a record with clk moved 0.48 um; see records-1.4.rst"
release-1.5,2026-12-26,f70e8d0,signoff,0.040,0,0.043,,0,,,,"signoff run --release on all four layouts in the clone of signoff-1.5: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); signoff lock passes; see release-1.5.rst"
fill-trial-1.6,2026-12-26,c94d590,fill,,,,,,,,,"fill rules tried on the wide 140 MHz layout of release 1.5: the flow's own 2 x 5 um shapes reach 1.9% Metal1 and 6.8% Metal2 and draw TopMetal2; kept Metal1 5 x 2 to 1 um at 0.6 um (10.6%), Metal2 and Metal3 4 to 1 um at 0.42 um (24.8%, 20.7%); see fill-1.6.rst"
density-unfilled,2026-12-26,3b2b1cb,check,,,,,,,,,"density report on the unfilled release 1.5 wide GDS: fails M1Fil.h to M5Fil.h (lowest windows 24.5%, 11.2%, 14.4%, 11.1%, 10.7%), deck and own figures agree; see density-1.6.rst"
density-unfilled-1.6,2026-12-26,74140d0,check,,,,,,,,,"density report on the four layouts before the fill stage: Metal window minimums fail in every layout as they must; the before figures of fill-density-1.6.rst"
fill-gds-faults,2026-12-26,9baaef6,check,,,,,,,,,"each new floorplan item of the layers check fails on its faulted GDS copy (fill in and near the keep-out, near the die edge, TopMetal2, a mark missing or extra); see fill-gds-1.6.rst"
fill-repeat-fault,2026-12-26,8772400,check,,,,,,,,,"make fill-repeat with Metal1 fill 1.0 um apart for the second run: 542126 against 550463 shapes, FAIL the fill differs; see fill-1.6.rst"
fill-start-fault,2026-12-26,f47c696,check,,,,,,,,,"check-fill-start given the narrow layout's DEF for tical: FAIL start 6cde0063..., release 1.5 ebe0fa6c...; see signoff-1.6.rst"
fill-extraction,2026-12-26,ef5d537,signoff,0.880,,0.061,,,,,,"sign-off timing alone on the filled tical: 362965 wires extracted as without fill, SPEF and slack equal to release 1.5 (net13664 76.116 fF both); own extraction with fill as VSS wiring 104.670 fF; see fill-extraction-1.6.rst"
fill-timing-1.6,2026-12-26,ef5d537,signoff,0.248,0,0.058,,,,,,"own timing and power with and without fill on all four layouts, validated against the release 1.5 sign-off to 0.001 ps and 0.001 mW; see fill-extraction-1.6.rst"
narrow-tree-1.6,2026-12-26,8003f6f,cts,0.375,0,0.046,,,,,,"tical_narrow rebuilt from its tree on: leaf sizing of the readout branch widened its spread or found nothing to size and was dropped; repair margin 0.25 ns gives +0.375 ns at sign-off, +0.248 ns with fill; see narrow-tree-1.6.rst"
signoff-1.6,2026-12-26,0433f3f,signoff,0.248,0,0.046,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 88 min: SIGNOFF PASS on all four filled layouts; own checks 8 of 9 on each (filled_keepout fails on the cells' well overhang); density report passes every rule; with fill setup +0.723/+0.248/+0.398/+0.264 ns, logic power 10.5% to 13.9% below release 1.4; see signoff-1.6.rst and fill-1.6.rst"
handoff-1.6,2026-12-26,0433f3f,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.6, with the own extraction's parasitics with fill: 40, 42, 40 and 42 items pass; every model within 7.8 ps of the block; LEF size, pins and obstructions equal to release 1.4; see handoff-1.6.rst"
release-1.6,2026-12-26,0433f3f,signoff,0.375,0,0.046,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.6: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); signoff lock passes; see release-1.6.rst"
fill-gds-checks,2026-12-26,9baaef6,check,,,,,,,,,"layers check with --filled on the filled GDS of the fill stage: filled_keepout fails on the cells' well overhang and fill_die_spacing on metal fill 0.32 um from the die edge, which the stage now clears; see fill-gds-1.6.rst"
fill-classes-1.6,2026-12-26,30b0f6a,power,,,,,,,,,"own power with and without fill split by class on the four layouts of signoff-1.6; without fill it gives release 1.5's classes to the microwatt; fill adds 0.19 to 0.21 mW to the clock network; see fill-1.6.rst"
keepout-1.7,2026-12-26,3d37393,check,,,,,,,,,"keep-out clearance derived from the kit's DRC settings and the 84 cells' overhangs: NWell 2.20 um (NBL.d) + 0.30 um overhang = six sites (2.88 um) east, one row north, Metal1-4 strips 0.42 um; make keepout-clearance seen failing on five sites and on an NW.b1 NWell clearance; see keepout-1.7.rst"
keepout-faults,2026-12-26,cf0957b,check,,,,,,,,,"layers check on faulted copies of the filled wide layout: NWell 1.18 um, Metal2 0.38 um, pSD 0.22 um north, nBuLay and an unnamed layer 3.00 um from the keep-out each fail keepout_clearance; NWell at 2.30 um passes; release 1.6's GDS fails keepout_cells and keepout_clearance; see keepout-1.7.rst"
spare-plan-1.7,2026-12-26,e14b145,spares,,,,,,,,,"the new tical_narrow's spare plan found no place with a gap for the group flip-flop within reach of 32 cells at the capture channel's west end (158-173 um); places with room alone are taken near them: pitch 129 um, 65 groups, worst reach 144.9 um; see signoff-1.7.rst"
eco-1.7,2026-12-26,08030d6,eco,0.288,0,0.079,,,,,,"ECO stage with sign-off-like extraction and the repair margin: tical_narrow_160 from +0.159 to +0.288 ns with fill; with the 0.1 ns hold margin it put 496 hold buffers into tical_160 (+0.10 mW, over the power aim), so the stage repairs hold with 0.02 ns; see signoff-1.7.rst"
signoff-1.7,2026-12-26,19b6bc3,signoff,0.266,0,0.037,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 76 min, exit 0: SIGNOFF PASS on all four filled layouts, own checks 8 of 8 each; with fill setup +0.757/+0.620/+0.266/+0.288 ns, logic power -11.1/-13.3/-10.1/-10.4% against release 1.4; Metal5 34.9% (tical_160), Metal3 34.8% and Metal5 34.5% (tical_narrow_160) reported; see signoff-1.7.rst"
handoff-1.7,2026-12-26,19b6bc3,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.7: 40, 42, 40 and 42 items pass, netlists proved equal, models within 7.8 ps, LEF size, pins and obstructions equal to release 1.4; see handoff-1.7.rst"
release-1.7,2026-12-26,19b6bc3,signoff,0.459,0,0.034,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.7: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; signoff lock passes; see release-1.7.rst"
fill-keepback-1.8,2026-12-26,24eeaf6,fill,,,,,,,,,"fill stage with the keep-back on release 1.7's spare-cell databases: window worst + 0.65 ns selects 10,409 to 17,425 nets; every candidate but Metal1 takes a layer below its density allowance; Metal1 0.6 um off the critical Metal2 wires chosen, cost 0.096/0.252/0.192/0.249 ns on the worst slack; fill-repeat passes; see fill-keepback-1.8.rst"
fill-cost-1.7,2026-12-26,9722e0c,check,,,,,,,,,"fill-cost check on release 1.7's filled layouts: fails on all four (59/10/27/39 costs over the 0.05/0.10 ns budget); see fill-keepback-1.8.rst"
eco-correlation,2026-12-26,b4b9647,eco,,,,,,,,,"ECO stage timing of release 1.7's layouts without fill against the sign-off: the router's own extractor read 3.6% more capacitance (the 0.096 ns of tical_160); with the sign-off's extractor, scan_en at 0 and the reference pins picked again every figure within 0.009 ns; release 1.7's method fails; see eco-correlation-1.8.rst"
fuse-bank-drc,2026-12-26,e04bd94,check,,,,,0,,,,"kit's DRC of release 1.7's four filled layouts merged with the fuse-bank stand-in, clipped 50 um around the keep-out: 0 markers within 30 um of the keep-out, about 2.5 min each; stand-in alone clean; see fuse-bank-drc-1.8.rst"
fuse-bank-faults,2026-12-26,e04bd94,check,,,,,,,,,"the fuse-bank DRC fails on release 1.6's tical (282 markers, NW.d, NW.f, NBL.e and more on the east edge) and on the stand-in's nBuLay grown 0.5 um (NBL.c, NBL.d); a stand-in with contacts 0.14 um apart fails Cnt.b; see fuse-bank-drc-1.8.rst"
tree-1.8,2026-12-26,c7d10d8,cts,,,,,,,,,"release 1.7's power by class against 1.6: only the 160 MHz clock networks moved (+0.165, +1.087 mW); deeper trunks carried the registers 0.7 ns behind later SRAM branches; workload estimate at the tree step: SRAM clock branch -0.25 to +0.39 mW by placement (dropped), slew aim 0.20 ns 8 to 12% less (kept); power recovery -0.16 mW on tical_160; development build with fill: setup +0.429/+0.338/+0.474/+0.545 ns, clock network 3.949/3.990/4.474/4.317 mW; see tree-1.8.rst"
signoff-1.8-first,2026-12-26,cc54548,signoff,0.168,0,0.069,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 118 min, exit 2: SIGNOFF PASS on all four, own checks 9 of 9 each, but tones-check failed on the fuse-bank stand-in's table in tests/cases and tical_160 ended at +0.168 ns with fill (0.53 ns lost on one endpoint behind weak drivers at 0.9 to 1.8 ns of slew); see slew-bound-1.8.rst"
slew-bound-1.8,2026-12-26,a704cf7,eco,0.363,0,,,,,,,"ECO stage with a data slew bound of about a tenth of the clock period, development builds: largest fill cost on one endpoint 0.17 to 0.31 ns (from 0.28 to 0.53), tical_160 +0.428 ns with fill, logic power +0.10 to +0.16 mW; margins 0.50/0.50/0.45 ns; tical_narrow_160 at 0.45 ns ended +0.1996 ns with fill and keeps 0.65; the second build kept an earlier floorplan (stamp fixed in b3acc31); see slew-bound-1.8.rst"
signoff-1.8,2026-12-26,f3bb45f,signoff,0.390,0,0.066,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 113 min, exit 0: SIGNOFF PASS on all four filled layouts, own checks 9 of 9 each (fuse-bank DRC 0 markers), ECO correlation within 0.01 ns, fill-repeat same fill; with fill setup +0.848/+0.404/+0.390/+0.516 ns, clock network 4.700/4.183/4.322/4.384 mW, logic -11.1/-13.2/-13.8/-14.3% against release 1.4; fill cost over budget (pending); see signoff-1.8.rst"
handoff-1.8,2026-12-26,f3bb45f,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.8: 40, 42, 40 and 42 items pass, netlists proved equal, models within 8.3 ps, LEF size, pins and obstructions equal to release 1.4, fill net lists handed off; see handoff-1.8.rst"
release-1.8,2026-12-26,f3bb45f,signoff,0.458,0,0.064,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.8: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; signoff lock passes; see release-1.8.rst"
power-1.8,2026-12-27,a786c4f,eco,0.281,0,,,,,,,"power attempts on tical_narrow from run signoff-1.8's databases at seven threads: inverter tree at 0.20 ns -0.016 mW of logic, margin 0.40 ns +0.018, clock-net fill keep-back -0.035 mW but Metal2 33.42% (dropped), both first two 20.705 mW logic and 39.682 mW total with +0.281 ns with fill (kept); the ECO power recovery had been taken back whole in tical and had no slack in the 160 MHz layouts, now retried 0.01 ns higher (tical logic -0.095 mW); release 1.7's tical rebuilt at 19b6bc3 gives its SRAM power 18.981593 mW, 0.0002 below release 1.8's; see power-1.8.rst"
signoff-1.8-final,2026-12-27,a786c4f,signoff,0.281,0,0.075,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 149 min (release runs beside it), exit 0: SIGNOFF PASS on all four filled layouts, own checks 9 of 9 each, ECO correlation within 0.01 ns, fill-repeat same fill; with fill setup +0.463/+0.281/+0.394/+0.514 ns, logic 21.401/20.705/23.583/23.510 mW, total 40.383/39.682/45.267/45.189 mW, all at or below release 1.7 but tical's SRAMs (+0.0002 mW, pending); see signoff-1.8-final.rst"
handoff-1.8-final,2026-12-27,a786c4f,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.8-final: 40, 42, 40 and 42 items pass, netlists proved equal, models within 8.0 ps, LEF size, pins and obstructions equal to release 1.4, fill net lists handed off; see handoff-1.8-final.rst"
release-1.8-final,2026-12-27,a786c4f,signoff,0.464,0,0.070,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.8-final: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; see release-1.8-final.rst"
nyquist-case-1.9,2026-12-27,d73c70e,sim,,,,,,,,,"extra case nyquist (flat window, channel offsets, tone exactly at bin 256) as the bench's case run offset: fails 13 of 2,779 checks at 16 tones and 13 of 3,003 at 24 on the RTL of c0088c1, passes on d071775's; model test fails on a flag scanning bins 1 to 255; see nyquist-case-1.9.rst"
signoff-1.9,2026-12-27,75463d8,signoff,0.065,0,,,0,,,,"first builds of release 1.9 at a 0.8 ns handshake bound: two stopped tries (bound on the whole flip-flop caught scan_en, -3.329 ns; ECO margin judged with the crossings, no power recovery); clean clone of 75463d8, 119 min, exit 2: SIGNOFF PASS on all four, tical_narrow_160 placement density 65.1% over the floorplan check's 65%, crossings the worst paths with fill at +0.065 to +0.102 ns (below 0.2 ns), so the bound moved to 1.25 ns; see signoff-1.9.rst"
signoff-1.9-final,2026-12-27,86d7b0e,signoff,0.235,0,0.082,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone at a 1.25 ns handshake bound, 114 min (release runs beside it), exit 2 on one own check: SIGNOFF PASS on all four filled layouts, tical_narrow_160 placement density 65.3% over the floorplan check's 65% (pending), ECO correlation within 0.01 ns, fill-repeat same fill; with fill setup +0.387/+0.235/+0.337/+0.447 ns, logic 20.994/21.058/24.340/23.996 mW, total 39.973/40.034/46.039/45.679 mW; crossings 1.35 to 1.44 ns together; see signoff-1.9-final.rst"
handoff-1.9,2026-12-27,86d7b0e,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.9-final: 40, 42, 40 and 42 items pass, both handshake bounds at 1.25 ns in the views, netlists proved equal, models within 7.8 ps, LEF equal to release 1.4; clock report and make clock-figures write the integration notes' tables; see handoff-1.9.rst"
release-1.9,2026-12-27,86d7b0e,signoff,0.405,0,0.075,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.9-final: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; see release-1.9.rst"
nyquist-case-1.10,2026-12-27,f4ec02e,sim,,,,,,,,,"extra case nyquist from tests/cases/nyquist on the RTL that keeps only the deciding bin-256 logic: PASS at 16 (2,779 checks) and 24 tones (3,003); release 1.8's RTL fails 13 of 2,779; model test test_bin_256_is_real fails with the sine of twiddle 0 set to 100; see nyquist-case-1.10.rst"
signoff-1.10,2026-12-27,f4ec02e,signoff,0.298,0,0.076,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 87 min, exit 2: SIGNOFF PASS on all four, placement density 57.3/64.1/58.1/64.4%, tical_160 ECO correlation FAIL (router's port hold 0.0721 against 0.0847 ns), no power recovery in any layout; tical_narrow logic 20.751 and total 39.729 mW over 20.706/39.685, tical_narrow_160 clock network 4.461 over 4.381 mW; see signoff-1.10.rst"
signoff-1.10-final,2026-12-27,0933973,signoff,0.332,0,0.076,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 80 min, every step of the target passing (the exit status line was lost when its wrapper shell was stopped): SIGNOFF PASS on all four filled layouts, ECO correlation within 0.01 ns in all four, placement density 57.3/64.1/58.1/64.4%; with fill setup +0.332/+0.511/+0.378/+0.334 ns, logic 20.726/20.727/24.107/23.861 mW, total 39.700/39.704/45.781/45.540 mW; tical_narrow's logic and total 0.021/0.019 mW and tical_narrow_160's clock network 0.080 mW above their targets (pending); see signoff-1.10-final.rst"
handoff-1.10,2026-12-27,0933973,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.10-final: 40, 42, 40 and 42 items pass, both handshake bounds at 1.25 ns in the views, netlists proved equal, models within 8.7 ps, LEF equal to release 1.4; crossings 0.660 to 0.916 ns; make clock-figures writes the integration notes' tables; see handoff-1.10.rst"
release-1.10,2026-12-27,0933973,signoff,0.332,0,0.076,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.10-final: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; see release-1.10.rst"
power-1.11,2026-12-27,8072300,eco,,,,,,,,,"ECO recovery on tical_narrow: the router took back every recovery while a handshake crossing (+0.513 ns) was the worst endpoint; with the crossings excepted it sized 172 flip-flops up and logic power with fill rose 20.727 to 20.753 mW; with the registers kept and those of drive 2 sized to drive 1 first: logic 20.684, total 39.661 mW, setup with fill +0.282 ns; tical_narrow_160 clock network: inverter tree 4.664, no non-default rule 4.477 mW (release 1.10: 4.461), tree balance option no change; see power-1.11.rst"
signoff-1.11,2026-12-28,bdcd6d1,signoff,0.284,0,0.076,,0,,,,"make signoff SIGNOFF_RECORD=--record on a clean clone, 119 min, exit 0: SIGNOFF PASS on all four filled layouts, ECO correlation within 0.01 ns in all four, tical, tical_160 and tical_narrow_160 byte for byte release 1.10's layouts; tical_narrow with fill: setup +0.284 ns, logic 20.685, total 39.661 mW (targets 20.706, 39.685); tical_narrow_160 clock network 4.461 mW, 0.080 above its target (pending); a first build of 34c6618 lost the handshake bounds in the ECO stage after the recovery (mended in bdcd6d1); see signoff-1.11.rst"
handoff-1.11,2026-12-28,bdcd6d1,handoff,,,,,,,,,"make handoff and handoff-compare in both grades in the clone of signoff-1.11: 40, 42, 40 and 42 items pass, both handshake bounds at 1.25 ns in the views, netlists proved equal, models within 8.7 ps, LEF equal to release 1.4; tical_narrow's crossings 0.673/0.738 ns; make clock-figures writes the integration notes' tables; see handoff-1.11.rst"
release-1.11,2026-12-28,bdcd6d1,signoff,0.284,0,0.076,,0,,,,"signoff run --release on all four filled layouts in the clone of signoff-1.11: SIGNOFF PASS tical (30), tical_narrow (31), tical_160 (30), tical_narrow_160 (31); record check 18 of 18 each; see release-1.11.rst"
twiddle-case,2026-12-28,a0ed28d,test,,,,,,,,,"extra case twiddle (tones at bins 9, 119, 137, 247) as run images: PASS on the RTL with 7,139 checks at 16 tones and 8,483 at 24; with the sine of twiddle entry 9 one LSB high FAIL with 72 and 40 failures (9 and 5 coefficient sets), while all twelve bench runs pass on that fault; see twiddle-case.rst"
twiddle-faults,2026-12-28,a0ed28d,test,,,,,,,,,"python3 -O tests/twiddle_faults.py: of 258 one-LSB errors of the twiddle table's first octant, 108 change some case's expected data and 150 in 44 entries change none; the twiddle case alone sees 14; see twiddle-case.rst"
tree-1.12,2026-12-28,8884fd5,cts,,,,,,,,,"tical_narrow_160 of 37c28b9 rebuilt (clock network with fill 4.461 mW, fill-clock FAIL at 4.381) and release 1.8 rebuilt from a786c4f (4.381 mW, same 5,988 sinks); five tree measures: SRAM branch 5.696, buffers alone deeper (not built), rule on every level 4.442 (total +0.029), gate copies refused, small leaves 4.714 mW; none meets the figure; see tree-1.12.rst"
