.. Sign-off summary of tical_160 in run signoff-1.11, copied from its log

Sign-off of ``tical_160`` (run signoff-1.11)
============================================

::

    signoff 1.6d: tical_160 (block, ihp-sg13g2); logs in /var/cache/tical/c111/signoff/tical_160
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 121 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 122 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 175 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     4 of 4 items passed, 210 s
            note: 2 of 750 points left out, in tical_readout: 12-bit samples keep |Z_c| within 2^15, so 2^6 blocks keep every accumulator word below 2^22 and no port input reaches the clipping arm of saturate. The unit testbench readout_saturation_tb drives each channel and component of the accumulator to both rails and checks every word.
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 301 s
    PASS  corners      12 of 12 items passed, 303 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        36 of 36 items passed, 303 s
    PASS  constrained  19 of 19 items passed, 398 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 399 s
    PASS  exceptions   3 of 3 items passed, 399 s
    PASS  sdc          23 of 23 items passed, 400 s
    PASS  macros       19 of 19 items passed, 425 s
    PASS  power        4 of 4 items passed, 516 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 44041 to 272521 ns of the run's 272682
    PASS  gatesim      24 of 24 items passed, 521 s
    PASS  routing      6 of 6 items passed, 586 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 651 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal1; VSS over its 29 pin shapes on TopMetal1
    PASS  lvs          13 of 13 items passed, 839 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 963 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 17 (all): rtl/tical_solver_divider.sv:31: u_solver.u_divider.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_solver.u_divider.negative_held
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 92 (control): rtl/tical_fft.sv:120: u_fft.window_read stuck at 1 in 'window_write || window_read', in the logic of u_fft.u_port_gate.enable
            note: survivor 109 (control): rtl/tical_ring_node.sv:129: u_ring_node.start inverted as the condition of 'if (start) begin', in the logic of u_ring_node.address
    PASS  rtl          7 of 7 items passed, 1121 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 380 of 19692 compare points rest on 20000 random cycles (u_fft.u_butterfly.high_product[0][10], u_fft.u_butterfly.high_product[0][11], u_fft.u_butterfly.high_product[0][12] and 377 more)
    PASS  drc          3 of 3 items passed, 1971 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (2376) is not judged; this run gives 2376
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
