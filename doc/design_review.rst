Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review of
the plan added the cases R2-1 to R2-6. The changes that the specification
later made to the plan (the survey spectrum, the line and pair rules of the
peak search, the power grid and the ring status) had the same kind of review,
which gave R3-1 to R3-5. The outline change had its own review, given the
requirements and the plan's outline-change section, which gave OC-1 to OC-3.
V11-1 is a fault that the interface description of release 1.0 stated itself,
in its section Window loading, and release 1.1 fixes it in the RTL. V12-1 and
V12-2 came from a reading of release 1.1, and release 1.2 fixes them in the
layouts and the testbench. V13-1 came from a reading of the ring node against
the requirements, and release 1.3 fixes it in the RTL and in the metal layers
of both released layouts. The 160 MHz speed grade of release 1.4 had a review
of its plan, which gave SG-1 to SG-3, and the grade's constraints and flow
settings fix them. The power recovery of release 1.5 had a review of its plan,
given the requirements, the plan with its section Power recovery, the locked
limits and testbench and the landed design, which gave PR-1 to PR-5. The
metal fill of release 1.6 had a review of its plan, given the requirements,
the plan with its section Metal fill and the signed-off release 1.5, which
gave FL-1 to FL-5. The keep-out clearance of release 1.7 had a review of its
plan, given the requirements, the plan with its section Keep-out clearance,
the landed keep-out, narrow floorplan, fill, abstract and check scripts, the
release 1.6 records and the kit's rules, which gave KO-1 to KO-4. Release
1.8, which keeps the fill back from the critical nets, builds the trees anew
and recovers power, had a review of its plan, given the requirements, the plan
with its section Fill kept from the critical nets, the landed fill, ECO and
fill-timing scripts, the grade settings and the release 1.5 to 1.7 records,
which gave TF-1 to TF-5. CK-1 was found in release 1.8's stated ``clk``
range, EC-1 by the ECO correlation check of run ``signoff-1.10``, and EC-2
by the ECO logs of run ``signoff-1.11``'s first build.
Every other fault below was fixed in the plan
or in the specification, and the last column names
the test or run that covers it. A run named ``+test=NAME`` is a run of the top-level testbench, and
``model`` means the reference model's own tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Snapshots start 19,008 samples apart, so a tone at bin 37 turns by
       225 degrees a block and a plain sum over eight blocks cancels.
     - serious
     - Each channel amplitude is aligned to the conjugate of its tone bin in
       the same block before it is accumulated; offsets stay raw.
     - ``+test=drift`` (bins 37 and 37.3 over 8 blocks, words equal to the
       model's); model test of the estimates against the injected mismatch
   * - DR-2
     - Two equal tones swap rank from block to block, so accumulator slots
       mix tones and the skew comes out 16% low.
     - serious
     - The tone list is latched at the survey of each run and held until the
       solve.
     - ``+test=rank`` (tones at 20.3 and 52.3 with level wander, list read
       back in every block)
   * - DR-3
     - With the plain ``b mod 64`` key, the images of one tone take a second
       slot whose channel mean is near zero.
     - serious
     - Group key ``min(b mod 64, 64 - b mod 64)``; the largest member is the
       tone.
     - ``+test=images`` (one tone at bin 10, one list entry); model test
   * - DR-4
     - Lines near a multiple of 32, pairs whose sum or difference is near a
       multiple of 64, a tone near the offset bins and two tones in one group
       corrupt the estimates.
     - serious
     - D/2 rule, pair rule and floor in the peak search; the readout skips a
       group whose other bins exceed a fraction of the tone; the offset flag
       skips the offset group.
     - ``+test=guard`` (bins 32.457, 20.3 with 110.3, 64.457, 10 with 74);
       model test
   * - DR-5
     - A ring read cannot return its data in its own frame, and a second
       frame meets an open handshake.
     - serious
     - Posted reads returned in the next frame to this node; BUSY for a frame
       that meets an open access.
     - ``+test=ring`` (back-to-back frames, read after write, other nodes'
       frames, several clock phases)
   * - DR-6
     - Only 16 tone groups fit in the readout window, but the requirements
       allow up to 24 tones.
     - serious
     - Above 16 tones the two halves of the list are accumulated on alternate
       blocks.
     - Builds at ``TONES`` = 8 and 24 compared with the model
       (``make tones-check``)
   * - DR-7
     - A ring reset cleared the held fields of a write that the main domain
       had already seen; a main reset left a raised request that was
       executed on fresh registers.
     - serious
     - The held fields have no reset; the ring node withdraws a request when
       its copy of ``rst_n`` shows the main domain in reset and reports it as
       dropped.
     - ``+test=resets`` (each reset alone and both, at 80 ns, in every cycle
       of a transfer, first access after each reset)
   * - DR-8
     - SRAM setup and hold were swapped; with a balanced tree about 372 SRAM
       input pins miss hold.
     - serious
     - SRAM clock pins scheduled 0.6 to 0.8 ns ahead of the flip-flops.
     - Post-tree timing at both corners and the hold-buffer count in the runs
       table
   * - DR-9
     - A 60 um capture channel holds less cell area than its registers need.
     - serious
     - 100 um channel, 5 um halos on pin faces, an open west mouth.
     - Floorplan check (density in the channel) and input-path slack after
       placement
   * - DR-10
     - The first outline missed 50% and 1.6:1, and a keep-out taken from the
       narrow core would expose part of the fuse bank.
     - moderate
     - Outline sized from the synthesized area; the keep-out is fixed in size
       and position in both outlines.
     - Floorplan check for both outlines
   * - DR-11
     - A crossing bound of 20 ns is looser than the synchronizer's two clk
       periods, so held fields could be captured unsettled.
     - moderate
     - Every crossing path is bounded at one ``clk`` period.
     - The crossing paths in the timing reports, in both directions
   * - DR-12
     - The clock-gate test pin was named two ways.
     - moderate
     - The test pin is on ``scan_en``; ``scan_mode`` only bypasses the reset
       synchronizers.
     - Scan shift simulation through every chain
   * - DR-13
     - Ports were unconstrained in mode ``shift`` and ``scan_out`` in
       ``func``.
     - moderate
     - Every port is constrained in ``shift``; ``scan_out`` has a false path
       with its reason in ``func``.
     - Early sign-off in both modes with no unconstrained endpoint
   * - DR-14
     - A node reset mid-frame loses byte alignment for every later frame.
     - moderate
     - Frames are separated by an idle cycle, which always starts the next
       frame.
     - ``+test=resets`` (ring reset mid-frame, then a complete access)
   * - R2-1
     - Accumulators keep old sums after a skipped solve, a reset or at
       power-up, so the next run adds to them.
     - serious
     - All accumulator words are zeroed at the survey of every run.
     - ``+test=skip`` (a skipped solve, then a run that must equal a fresh
       one)
   * - R2-2
     - A tone at a multiple of 64 bins is rejected by the peak search but
       accumulated coherently as an offset.
     - serious
     - The offset flag, raised by any line within D of a multiple of 64 above
       ``OFFSET_LIMIT``, skips the offset group in that block. The flag
       also takes bin 256, the second output of the first stage-9
       butterfly, which the offset group reads; bin 256 of a real input is
       real, so its ``|re|`` is compared with the limit.
     - ``+test=offset`` (tone at bin 64 with D = 4); extra case ``nyquist``
       in ``tests/cases/nyquist`` (tone exactly at bin 256 through a flat
       window, which fails on release 1.8's RTL, runs ``nyquist-case-1.9``
       and ``nyquist-case-1.10``); model tests
       ``test_tone_at_256_raises_offset_flag`` and ``test_bin_256_is_real``
   * - R2-3
     - A correction with no data is sent as zero or as 0/0 and replaces a good
       one.
     - serious
     - A result without data repeats the channel's last value with data, or
       zero before the first.
     - ``+test=nodata`` (tone at bin 67 with D = 4, no input above the floor)
   * - R2-4
     - The offset passes through the window, whose gain the solver did not
       know, so a Hann window halves it.
     - serious
     - The window sum is taken while loading, and the offset is divided by it
       and by the number of blocks.
     - ``+test=offset`` (Hann window, 20 LSB offset); model test
   * - R2-5
     - A main reset during an SRAM access can disturb the window SRAM.
     - moderate
     - ``rst_n`` clears WINDOW_VALID, and the engine does not run until all
       256 words are loaded again.
     - ``+test=window``
   * - R2-6
     - A ring reset released mid-frame forwards a headless frame that a later
       node can execute.
     - serious
     - After a ring reset the node neither parses nor forwards until an idle
       cycle; an access starts only after the fourth byte.
     - ``+test=resets``
   * - R3-1
     - The window can be reloaded during a run or a solve. A reload while the
       solver divides makes the window sum a few thousand, so the offset
       clips at 2,048 LSB with its data flag set; a run that spans two windows
       is divided by the second window's sum alone (25% error).
     - serious
     - Window writes are refused while the engine runs or the solver works,
       and an accepted WINDOW_ADDRESS write ends the run in progress without
       a solve.
     - ``+test=window`` (refused reloads, a reload after RUN is cleared in
       mid-run, then a fresh run under the new window)
   * - R3-2
     - A group keeps only its largest member, so the main-lobe skirt of a
       strong tone (bin 22 of a Hann tone at 20.5) can hide a real tone of
       the same group (at 106.4), which then never meets the pair rule and
       leaks into the strong tone's read bins (about 4e-3 on gain and skew).
     - moderate
     - A group's candidate is its largest local peak, so the skirt bin is
       passed over, the hidden tone becomes a line and the pair rule drops
       both.
     - ``+test=guard`` (Hann tones at 20.5 and 106.4); model test
   * - R3-3
     - The offset flag uses the guard D, which is narrower than the reach of
       a Hann window's leakage into bin 0: a 1,500 LSB tone at bin 6.465 adds
       about 1.8 LSB to every offset while no checked bin exceeds the limit.
     - moderate
     - The offset flag has its own guard, OFFSET_GUARD, 8 bins at reset,
       which keeps the leakage of a 1,500 LSB Hann line below 0.5 LSB.
     - ``+test=offset`` (Hann tone at bin 6.465); model test
   * - R3-4
     - A main reset that falls after the ring node has seen an acknowledge
       resets the posted read data, so the next frame returns 0x00 with
       READ_VALID.
     - moderate
     - The main domain's read-data register has no reset.
     - ``+test=resets`` (reset swept across the acknowledge of a read of ID)
   * - R3-5
     - The interface gave the run length as 2^n spectra and the selection time
       as 1,100 cycles, against 1 + 2^n and 1,221 in the specification.
     - minor
     - Both documents give 1 + 2^n spectra (2^n accumulated) and 1,221 cycles.
     - Document change
   * - OC-1
     - A script that derives every position from the core gives the narrow
       die (1,700.64 um) a keep-out of a fifth of its width, 340.32 um
       instead of 364.32 um, and moves a ring pin at core x 700 um to
       652.8 um and a north pin at 1,450 um to 1,352.3 um.
     - serious
     - The narrow floorplan takes the north, west and south pins, the
       keep-out and the capture SRAMs from the wide final layout unchanged,
       and moves only the east pins and the east-tied SRAMs, by exactly the
       120.00 um strip.
     - Pin comparison of both final layouts (``make compare-pins``); floorplan
       and layer checks of the narrow layout (keep-out size and position)
   * - OC-2
     - The narrow die is 1,700.64 x 1,137.78 um, 1.495:1, at 54.7%
       utilization, with the keep-out 21.4% of its width, so a check that
       holds it to 1.6:1, 50% or a keep-out of a fifth of its own width fails
       it without any fault.
     - serious
     - The locked outline entry is only the ceiling on die area. The ratio
       and 50% are targets of the wide outline, the floorplan and layer checks
       take each outline's figures from its own settings, and the narrow
       configuration has its own die-area goal.
     - ``signoff run`` of ``tical_narrow``; floorplan check of both layouts
   * - OC-3
     - The wide final netlist, with fill and buffers removed, still holds the
       wide repair's sizes and antenna diodes, and the narrow routing adds
       its own diodes, which a rule of "only buffers and sizes may change"
       forbids.
     - minor
     - The start is the scan-inserted netlist after stitching and before
       repair. The specification lists what the layout may add (buffers,
       clock-tree cells, antenna diodes, tie cells, fill, and resizing as
       repair).
     - ``[frozen]`` check of ``tical_narrow``; equivalence proof of the
       narrow netlist against the RTL
   * - V11-1
     - A WINDOW_DATA_HIGH write after the 256th word replaces the word at the
       pointer and is added to the window sum again, while WINDOW_VALID stays
       set. Written again, the Hann word ``w[128]`` (32,969) adds 0.39% to
       the window sum of 8,388,480, so every later offset is 0.39% low, and
       nothing at the ports shows it.
     - moderate
     - While WINDOW_VALID is set, a WINDOW_DATA_HIGH write is refused and
       sets WINDOW_ERROR, and the pointer, the load count, the window and its
       sum stay as they are (release 1.1).
     - ``+test=window`` (after its second rst_n, one word equal to the word
       at the pointer, then a burst of five, each followed by a run whose
       words equal the model's, a word refused while RUN is set without a
       window, then a reload); model test
   * - V12-1
     - The layouts of release 1.1 hold no spare cell, so once the base layers
       are on a mask set no logic change can be made in the metal layers
       alone, and every fix after tapeout costs a full mask set.
     - moderate
     - Release 1.2 adds groups of spare cells on a grid to both layouts, with
       every input tied low and every output open, within 150 um of every
       logic cell (specification, section Spare cells).
     - own check ``check-spares`` of both layouts; ``[frozen]`` check of both
       sign-offs against release 1.1; run ``spares-1.2``
   * - V12-2
     - The run that covers V11-1 stood as an extra run of the sign-off
       configuration, outside the design description's twelve runs, so the
       testbench and gate-level runs of a release never exercised the change
       of release 1.1.
     - minor
     - Its sequence is folded into the ``window`` run, after a further rst_n,
       with every check of both runs kept (release 1.2).
     - ``+test=window``, which fails 30 of its checks on the release 1.0 RTL
       (run ``window-fold-1.0``)
   * - V13-1
     - The ring is idle and rst_n falls. main_rst_n asserts at once, but the
       ring node's copy of it (``u_main_reset_sync``, cleared only by the
       ring domain's reset) stays high for two more ring_clk edges. A frame
       for the node whose fourth byte is sampled on one of those edges
       returns ACCEPTED with NOT_READY clear, the request is withdrawn on
       the next edge, and the next frame reports DROPPED. No port may accept
       a transfer while the logic behind it is in reset.
     - serious
     - The copy's clear is the AND of the ring domain's reset and
       main_rst_n, so it clears at once and still releases through its two
       flip-flops (release 1.3, one spare AND2 in each layout).
     - ``+test=resets`` (rst_n alone falling 0.5 to 19.3 ns before each
       ring_clk edge from three before to one after a write's fourth byte,
       then the register read back at its reset value), which fails 48 checks
       on the release 1.2 RTL, and ``+test=window``, which fails 1 (runs
       ``resets-1.3-on-1.2``, ``resets-1.3``); own check ``check-xprop``,
       which fails on the release 1.2 netlists; ``[frozen]`` check of both
       sign-offs against release 1.2; own check ``check-masks``; run
       ``metal-1.3``
   * - SG-1
     - The bounds on the crossings and the reset inputs were written as
       7.142 ns, apart from ``create_clock``. A grade that sets only the clock
       to 6.25 ns lets a held field of the ring crossing arrive up to 0.89 ns
       after one ``clk`` period, so it can be captured unsettled.
     - moderate
     - The constraints set the period once, from ``CLK_PERIOD_NS``, and
       ``create_clock``, every crossing and reset bound and the scan inputs'
       half-period delay follow it.
     - ``max_delay_ns`` and the crossings of the sign-offs of ``tical_160``
       and ``tical_narrow_160``; own check ``check-period`` (run
       ``sdc-period``)
   * - SG-2
     - The narrow grade can only repair and buffer the wide grade's
       scan-inserted netlist, so it inherits that netlist's margin. At
       140 MHz the narrow layout ended 0.18 ns behind the wide one, and at
       6.25 ns its butterfly multiply path would miss setup by 0.17 ns.
     - serious
     - Synthesis and the wide grade's repair aim at about 6.05 ns, the
       narrow repair keeps 0.05 ns in hand, and both are signed off at
       6.25 ns.
     - ``signoff run`` of ``tical_narrow_160`` (run ``signoff-1.4``, setup
       +0.327 ns, the butterfly multiply worst); run ``grade-160-dev``
       (synthesis and placement of the grade)
   * - SG-3
     - ``coef_ready`` keeps about 2.6 ns inside the block after its 2.9 ns
       budget, the uncertainty, the scan flip-flop's setup and the derate.
       Its 12 stages end in the enable of the 64 coefficient output
       registers, a net of 65 loads, which in the narrow outline is
       predicted at about -0.05 ns.
     - serious
     - The synthesis constraints carry the port budgets, so the 6.05 ns aim
       covers the port paths, and the narrow repair was to keep the enable's
       buffer tree at the east pins. No setting does so: the tree stands with
       the coefficient registers, 320 to 390 um inside the east edge, and the
       path meets its budget without it.
     - The port budgets of the sign-offs of ``tical_160`` and
       ``tical_narrow_160`` (run ``signoff-1.4``; ``coef_ready`` +0.679 ns
       wide and +0.546 ns narrow)
   * - PR-1
     - The sign-off averaged power over the whole workload run, whose first
       44,041 ns (14% at 140 MHz, 16% at 160 MHz) are the resets and the
       window loading with the engine stopped, and the workload tracks two
       tones, so the readout handles 3 of 17 groups a block. A gate on the
       trunk while the engine is stopped, or work skipped on empty slots,
       would lower the figure with no saving in a running digitizer.
     - serious
     - Power is measured from the workload's ``workload_start_ns`` to its
       ``workload_end_ns``, set as every level's power window, and release
       1.4 was measured again over the same windows. Every counted measure
       saves in every cycle of back-to-back blocks with all slots filled.
     - Run ``power-baseline-1.4``; the power check of every 1.5 sign-off
       (run ``signoff-1.5``); the measures table of run ``power-1.5``
   * - PR-2
     - The FFT, solver, readout, peak and capture units were already gated
       and the SRAMs' share (about 18 and 20 mW) is set by the function, so
       10% of the total would be about 19% of the logic, from measures that
       nobody had quantified.
     - serious
     - The aim is on the logic power (total less the eight SRAMs), at least
       10% below release 1.4 over the same window, with the SRAM power and
       the total not above it. The breakdown came first and named what
       release 1.4 lacked.
     - Runs ``power-baseline-1.4`` and ``power-1.5`` (before and after by
       unit and class, all four layouts)
   * - PR-3
     - The 140 MHz configurations included the frozen tables of release 1.3,
       which hold a layout to release 1.2's placement, and their equivalence
       reference was the release 1.3 RTL. A new layout fails that table, and
       dropping it leaves the narrow layout without a check that it kept its
       wide start's logic.
     - serious
     - ``tical`` is judged against its own synthesis with no frozen table,
       and ``tical_narrow`` has a frozen check of ports, logic and pin order
       against the wide 1.5 scan-stitched database, the spare flip-flops
       excepted, as the 160 MHz pair has.
     - Sign-off of ``tical`` and ``tical_narrow`` (run ``signoff-1.5``)
   * - PR-4
     - The 64 coefficient registers invite a gate, but a gate's clock pin
       leads its registers by about 1 ns, and the narrow grade's
       ``coef_ready`` path had +0.494 ns, so an enable from that port fails
       its budget.
     - serious
     - No gate enable comes from a port input. The coefficient registers are
       gated on the solver's publish and on a held word, and ``coef_ready``
       stays in their load select.
     - The ``coef_ready`` port budgets of all four sign-offs (run
       ``signoff-1.5``); the unit testbench of the coefficient gate (run
       ``gate-benches``)
   * - PR-5
     - Registers sit at 1.67 to 1.83 ns of insertion with the SRAM clock pins
       about 0.7 ns earlier, and the accumulator SRAM lies about 1 mm from
       the clock pin. Taking 0.4 ns out of the register branches alone
       leaves a lead of about 0.3 ns, so the SRAM reads at 6.25 ns fail and
       the SRAM inputs' hold needs buffers.
     - serious
     - The SRAM lead stays at about 0.7 ns, so a register's insertion is at
       least its SRAM branch's delay plus 0.7 ns, and levels come out of the
       register branches only as far as the SRAM branches lose the same
       delay.
     - The clock check of the own checks and the SRAM read paths of the
       sign-off of all four layouts (run ``signoff-1.5``); the tree against
       release 1.4 in the floorplan document, section Clock tree
   * - FL-1
     - The wide die needs about 163,600 um2 more Metal1 to reach 35%. The
       rows are 3.78 um tall with a 3.34 um gap between the rails, and the
       fill command's 2 um shapes with 1.0 um to other metal need 4.0 um, so
       no fill fits over a row.
     - serious
     - Fill is drawn to the kit's fill sizes and spacings. Metal1 takes
       5 x 2, 2 x 2 and 1 x 1 um shapes at 0.6 um from other metal, which fit
       between the rails over filler cells, and the gain of each layer was
       measured on the wide 140 MHz layout before the shapes were fixed.
     - The density report of each filled layout (Metal1 37.9%, 37.7%, 37.8%
       and 37.7%, run ``signoff-1.6``); the shape trials of run
       ``fill-trial-1.6``
   * - FL-2
     - Rows are full of cells and filler cells, decap cells break M1.b and
       the keep-out is barred, so Activ fill fits only in the core margins
       and the SRAM halos, about 34.7% of the wide die at best.
     - serious
     - The block meets every window rule and global maximum and aims at each
       global minimum. Activ fill is drawn slab by slab of the free region,
       each slab from its own corner, which fits 8,459 squares where one grid
       from the die corner fits 6,459, so Activ reaches 35.4% wide and 35.8%
       narrow. A minimum that a layout missed would go to the chip as a
       figure in the integration notes.
     - The density report of each filled layout (run ``signoff-1.6``); the
       integration notes' density table; run ``fill-gds-faults``
   * - FL-3
     - The fill command avoids neither block obstructions nor earlier fill,
       and takes one area for every layer, so a plain run fills the keep-out
       below Metal5 and a second run after a change doubles the fill.
     - serious
     - Fill is the last stage of every layout, after the ECO and the spare
       groups. It removes all fill first, fills the die, deletes the Metal1 to
       Metal4 fill inside the keep-out grown by 1.0 um and all fill within its
       layer's spacing of the die edge. A later change removes the fill and
       runs the stage again.
     - The floorplan items of the layers check on each filled GDS (run
       ``signoff-1.6``); ``make fill-repeat`` on every layout (runs
       ``signoff-1.6`` and ``fill-repeat-fault``)
   * - FL-4
     - No-fill marks over the whole die would also cover the keep-out, so
       chip fill could not fill the 104,662 um2 around the fuse bank, 16.4%
       of the south-west 800 um window, and fill could reach the keep-out
       edge where the fuse bank's metal may be drawn.
     - serious
     - Below Metal5 the keep-out is cut out of the marks, and fill stays its
       layer's full fill-to-other spacing back from the keep-out edge. The
       integration notes say where the chip may still fill.
     - The marks and keep-out items of the layers check on each filled GDS
       (run ``signoff-1.6``; each seen failing in run ``fill-gds-faults``)
   * - FL-5
     - ``tical_narrow`` signed off release 1.5 with +0.040 ns, and fill only
       adds capacitance, so its release 1.5 netlist cannot keep 0.2 ns.
     - serious
     - ``tical_narrow`` is a new implementation with its own netlist. The
       0.16 ns between its launch and capture clocks was mostly the 5% derate
       on the unshared part of the readout branch (21 ps at nominal), and
       sizing the branch's leaves could not narrow it, so the layout's
       repairs aim 0.25 ns above the clock instead. The other three layouts
       enter the fill stage with release 1.5's final DEFs.
     - The own timing with fill of ``tical_narrow`` and its power against the
       aim (run ``signoff-1.6``); runs ``narrow-tree-1.6`` and
       ``check-fill-start`` of the own checks
   * - KO-1
     - The GDS fill, the fill stage, the narrow floorplan, the floorplan and
       layers checks and the clock check take the keep-out as the rectangle
       at the die's south-west corner; grown rectangles there stop the GDS
       fill, fail the floorplan check's keep-out size, and make the narrow
       floorplan add the clearance a second time.
     - serious
     - The keep-out stays one 364.32 x 287.28 um rectangle at the die origin
       on the placement layer and on Metal1 to Metal4. The clearance is a
       placement blockage strip from (364.32, 0) to (367.20, 291.06) um and
       Metal1 to Metal4 strips 0.42 um wide along the east and north edges,
       none starting at the die origin; the rows start behind the strip. The
       narrow floorplan leaves the wide layout's strip out and draws it from
       the floorplan settings, and stops on any other blockage on the
       keep-out's east edge.
     - The floorplan check in CI and on each outline (``keepout_size``,
       ``keepout_rows``, ``keepout_clearance_strip``,
       ``keepout_routing_clearance``; the narrow rows start at x = 367.20 um
       as the wide ones); the layers check on each filled GDS (run
       ``signoff-1.7``); run ``keepout-1.7``
   * - KO-2
     - Rule NBL.d asks 2.20 um of PWell between a foreign nBuLay and the
       block's NWell, more than NW.b1's 1.80 um, and the clock gate
       ``sg13g2_slgcp_1`` reaches 0.30 um past its boundary with NWell, so
       five sites (2.40 um) leave 2.10 um where 2.50 um is needed.
     - serious
     - Each layer's clearance is the largest of the kit's spacings between
       that layer and a foreign shape, read from the kit's DRC settings, and
       the rows keep the largest overhang plus spacing of any layer, both
       measured by ``scripts/keepout_clearance.py``: NWell 0.30 + 2.20 um,
       six sites (2.88 um) east and one row (3.78 um) north. The generated
       clearance file holds every layer with its rule, and the settings must
       equal the derivation.
     - ``make keepout-clearance`` in CI (seen failing on five sites and on
       an NWell clearance from NW.b1, run ``keepout-1.7``); the
       ``keepout_clearance`` item of the layers check on each filled GDS
       (run ``signoff-1.7``; seen failing on the release 1.6 GDS and on
       shapes inside a clearance, run ``keepout-faults``)
   * - KO-3
     - The own checks held ``tical``, ``tical_160`` and
       ``tical_narrow_160`` to release 1.5's final DEFs before the fill, so
       with every layout placed again they fail and ``make signoff`` exits
       1.
     - serious
     - Every layout of release 1.7 is a new implementation, and
       ``check-fill-start`` is retired from the own checks; the release notes
       say so.
     - ``make signoff`` from a clean checkout (run ``signoff-1.7``)
   * - KO-4
     - The fill took 0.157, 0.127, 0.211 and 0.346 ns of setup from the four
       layouts in release 1.6, whose repairs aimed 0, 0.25, 0.2 and 0.05 ns
       above the clock, so a rebuilt layout whose repair stops at its margin
       would end near -0.16, +0.12, -0.01 and -0.30 ns with fill.
     - serious
     - The repairs aim 0.2 ns plus release 1.6's fill cost above the clock,
       rounded up: 0.40, 0.35, 0.45 and 0.55 ns. The other remedy, a wider
       fill spacing beside the critical nets, was not tried, because the
       margins kept 0.2 ns with fill and the power aim in every layout.
     - The own timing and power with fill of each layout (run
       ``signoff-1.7``)

   * - TF-1
     - A net window taken from the 0.2 ns aim plus the 0.33 ns bound stops at
       0.53 ns, so the reset path of ``tical_narrow_160`` (+0.590 ns without
       fill, +0.288 ns with it) keeps its fill and loses 0.30 ns against a
       budget of 0.10 ns.
     - serious
     - The fill stage takes every net on a path whose slack without fill is
       below the layout's worst slack without fill plus 0.3 ns plus 0.35 ns
       (``FILL_KEEPBACK_WINDOW``, 0.65 ns), and the fill analysis prints each
       endpoint's cost within 0.3 ns of the worst with fill and fails above
       0.05 ns on the worst slack or 0.10 ns on an endpoint
       (``make -f scripts/fill_analysis.mk fill-cost``). The budget is missed
       in every layout and stands in the pending row ``fill-cost``.
     - The fill analysis of each layout in the release run (run
       ``signoff-1.8``); seen failing on release 1.7's fill (run
       ``fill-cost-1.7``)
   * - TF-2
     - From release 1.6 to 1.7 the margins rose by 0.10 to 0.50 ns while the
       repair buffers' power moved by less than 0.08 mW; the 160 MHz layouts
       rose in their new trees instead, so a 1% target would be met or missed
       by the chance of a tree.
     - serious
     - Release 1.7's power was broken down by class against release 1.6: only
       the 160 MHz clock networks moved beyond the 0.1 mW spread. Their deeper
       trunks carried every register 0.7 ns behind later SRAM branches, with
       larger cells and twice the padding. Each measure was estimated at the
       tree step with the workload's activity before the layouts were built:
       an SRAM clock branch from the port (built once, dropped because it
       cost power on two of three new placements) and a slew aim of 0.20 ns
       for the buffer trees (kept, 8 to 12% less in every buffer tree).
     - Run ``tree-1.8``; the power breakdown by class of the release run
       against releases 1.6 and 1.7 (run ``signoff-1.8``)
   * - TF-3
     - Hold buffers sit on short paths with nanoseconds of setup slack, so a
       power-recovery ECO that takes out buffers with spare slack takes them
       first, and ``tical`` had +0.037 ns of hold with fill.
     - serious
     - The ECO stage's power recovery sizes cells down and takes out
       setup-repair buffers only, with every hold buffer, clock network cell
       and port buffer held by ``set_dont_touch``. Hold is repaired afterwards
       with 0.02 ns at both corners, on the functional paths and again with
       scan_en free on the scan paths, and a later round repairs setup again
       where new routes took the layout below its margin. The recovery took
       0.16 mW out of ``tical_160`` beside a new implementation alone (run
       ``tree-1.8``), so both are used, and the margins are 0.2 ns plus the
       largest fill cost on one endpoint plus 0.05 ns, because the recovery
       brings many paths to the margin. The first clean build put a driver
       that the recovery had sized down, and a synthesis cell, on long wires
       at 0.9 to 1.8 ns of slew, and the fill took 0.53 ns from one endpoint
       and ``tical_160`` to +0.168 ns; the ECO stage now mends every data
       net above about a tenth of the clock period, before and after the
       recovery. The logs of run ``signoff-1.8`` then showed that the router
       had taken the whole recovery back in ``tical`` (one endpoint 1 ps
       under the aim) and that the 160 MHz layouts had no slack above the
       aim: the stage now tries a recovery that changed nothing 0.01 ns
       higher and leaves it out where the worst slack is not above the aim,
       and ``tical``'s logic fell by 0.095 mW. ``tical_narrow`` repairs to
       0.39 ns, 0.2 ns plus the fill's cost on its worst slack (0.135 ns in
       run ``signoff-1.10``) plus 0.05 ns. In release 1.10 its recovery
       sized nothing, because a handshake crossing was its worst endpoint:
       aimed below the crossing's slack the recovery was taken back, aimed
       above it the crossing missed the aim. The two crossing endpoints are
       now excepted for the recovery alone. The recovery then sized 172
       flip-flops up to drive 2 to size their logic down and cost power, so
       the registers are kept too, and each flip-flop of a larger drive is
       sized to drive 1 first where all its pins keep the aim.
     - The sign-off's hold in both modes at the fast corner and the power
       breakdown's repair-buffer class (runs ``signoff-1.8`` and
       ``signoff-1.8-final``); the first build and the slew bound (run
       ``slew-bound-1.8``); the recovery's fault and the attempts on
       ``tical_narrow``'s power (run ``power-1.8``); the crossing, the
       probes of the recovery and the build with the change (run
       ``power-1.11``)
   * - TF-4
     - Release 1.7 was below the 35% global minimum on Metal5 in
       ``tical_160`` and on Metal3 and Metal5 in ``tical_narrow_160``, and
       keeping fill off 3 to 4 mm of critical Metal4 and Metal5 wire uses up
       a 0.5-point allowance.
     - serious
     - The keep-back of each layer was chosen from a table made on the
       release 1.7 layouts (fill area removed, density and cost for each
       candidate). Every layer but Metal1 falls below its allowance at any
       useful distance, so only Metal1 keeps 0.6 um back from the critical
       Metal2 wires, and the cost stays pending.
     - Run ``fill-keepback-1.8``; the density report of each filled layout
       (run ``signoff-1.8``)
   * - TF-5
     - The net set was derived again from timing at every run of the stage,
       so a later metal-only change on Metal1 to Metal3 would change the
       fill of Metal4, Metal5 and TopMetal1 far from the edit.
     - serious
     - The stage writes the selected nets with their layers to
       ``fill_nets.txt`` (handed off as ``tical_fill_nets.txt``), and takes a
       given list in place of timing (``FILL_NET_LIST``), so a metal-only
       change keeps the list and adds only the nets it rewires, on the layers
       that it changes (specification, section Metal fill).
     - The fill-repeat check with its net list (run ``signoff-1.8``); the
       stage on a given list gives the same fill (run ``fill-keepback-1.8``)
   * - CK-1
     - The longest ``clk`` period of each layout was measured on release
       1.5's layouts, and the one-period bound on every crossing guaranteed
       the ring timing only up to 8.57 ns, so a later layout could miss the
       stated range.
     - serious
     - The constraints bound the request and the acknowledge crossing at
       1.25 ns each, so three periods of 12.5 ns and both crossings fit into
       two ``ring_clk`` periods in every layout that passes sign-off
       (specification, section Register-ring crossing). The integration
       notes take their clock figures from the delivered layouts.
     - The sign-off's path-delay timing of every layout; the hand-off's
       clock report of both crossings and the view check of the bounds
       (runs ``signoff-1.9-final`` and ``handoff-1.9``)
   * - EC-1
     - The ECO stage timed an output port's hold against the late clock
       arrival of the port's reference pin, less the reconvergence credit,
       where the sign-off takes the pin's early arrival: up to 0.05 ns
       apart, so the stage repaired against other figures than those judged,
       and ``tical_160``'s ECO correlation failed (0.0721 against 0.0847 ns).
     - minor
     - The stage's minimum output delays count from the ideal clock edge
       plus the fast corner's early arrival of the pin (specification,
       section Building a grade).
     - ``make signoff``'s ECO correlation of every layout (fails in run
       ``signoff-1.10``, passes in its second build and in
       ``signoff-1.10-final``)
   * - EC-2
     - The power recovery's exception on the two handshake pins, taken off
       after the recovery, took the crossings' 1.25 ns bounds with it, so the
       rest of the ECO stage repaired against the clock-to-clock bound:
       ``tical_narrow_160``'s stage ran one round fewer and gave another
       layout. The sign-off still held the crossings to their bounds.
     - minor
     - The stage reads the two bounds from the constraints that the session
       wrote, sets them again after the recovery, and stops if a crossing's
       slack moved by more than 0.05 ns (specification, section Building a
       grade).
     - The ECO logs of run ``signoff-1.11``'s first build (worst slack with
       the crossings equal to that without them) and of its final build
       (``tical_narrow_160`` as in release 1.10); the check stopped the
       stage with the bounds left off (run ``power-1.11``)

The same review also noted that at 6.25 ns the read of the 256x48 keeps about
0.65 ns for its wire, once the 0.33 ns setup of the scan flip-flop and the
derate on the early SRAM clock are counted (specification, section Speed
grades), and that the utilization check of the 140 MHz freeze, which holds the
synthesized cells within a point of 50% of the free area, would stop the
grade's flow. The grade therefore reports its utilization and does not hold
it.

The review of the power-recovery plan also noted that a gate left open
changes only power, so the block's testbench cannot see it, and each new gate
has a unit testbench that fails on the gate forced open and on it forced closed
(run ``gate-benches``). A new gate over registers without a reset is open
while ``rst_n`` is low, which the same benches check. Leakage is reported
rather than held to release 1.4, because every new gate adds to it. The
release 1.4 record said that the SRAMs' share did not scale with the clock,
which held only for the whole-run average (run ``power-baseline-1.4``). A
layout compared with release 1.4 needs release 1.4's pins and abstract, which
the 1.5 flow no longer builds, so they stand in committed records written by
a script from release 1.4's layouts.
