run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
synth-first,2026-12-25,ba3c0b3,synth,0.13,,,,,628429,42105,,"first full synthesis at TONES 16, 5968 registers, slack by the synthesis estimate; see synth-first.rst"
floorplan-metal5-straps,2026-12-25,ba3c0b3,floorplan,,,,,,,,,"grid failed with PDN-0179 on 55 rail channels; Metal5 straps kept to the SRAMs; see floorplan-metal5-straps.rst"
place-no-repair,2026-12-25,ba3c0b3,place,-3.07,-236.76,-0.03,0.0994,,764124,47647,53.4,"no setup repair after placement; see place-repair.rst"
place-repair,2026-12-25,ba3c0b3,place,0.59,0.00,-0.03,0.0994,,757046,47237,52.9,"setup repair after detailed placement"
place-timing-driven,2026-12-25,ba3c0b3,place,0.79,0.00,-0.03,0.0987,,754812,47194,52.7,"timing-driven global placement and setup repair, adopted"
place-narrow,2026-12-25,ba3c0b3,place,0.84,0.00,-0.03,0.0989,,751165,47092,57.7,"narrow outline with the east edge 118.56 um in; same scripts"
equivalence-sources,2026-12-25,ba3c0b3,equivalence,,,,,,,,,"inconclusive, then not equivalent, while the RTL changed under the check; equal once synthesis kept its sources; see equivalence-sources.rst"
place-base,2026-12-25,7f47860,place,1.12,0.00,-0.04,0.0996,,753838,46910,52.2,"slow corner, ideal clocks with the early SRAM schedule; hold not judged before the tree"
