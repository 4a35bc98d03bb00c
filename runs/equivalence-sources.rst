Equivalence against changing sources
====================================

The first equivalence checks of the placed netlist did not pass. One stopped
after 4 minutes without an answer, and a second, with both resets named, used
up its 1,200 s budget:

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _4197_[0]:data
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1179 s

A check of the synthesized netlist alone then failed outright, with a
reference register ``u_readout.u_port_clock_gate.u_cell`` that the netlist
lacked. The sources had changed between synthesis and the check, because the
RTL was still being written, so the reference was built from newer RTL than
the netlist.

Synthesis now reads a copy of the sources in its own folder, and the check
builds its reference from that copy. With the same sources, the placed
netlist proved equal in about 20 s, with ``scan_en`` held at 0, both resets
named and ``scan_out`` left out:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

=============================  ===========================  ========
netlist                        result                       time
=============================  ===========================  ========
placed, sources changed        inconclusive                 1,179 s
synthesized, sources changed   not equivalent               240 s
synthesized, same sources      equivalent                   12 s
placed, same sources           equivalent                   about 20 s
=============================  ===========================  ========
