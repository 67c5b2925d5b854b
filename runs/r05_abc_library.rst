R5: ABC keeps only the last library
====================================

On a fresh machine the synthesis of the unchanged RTL stopped in ABC::

    26.1. Extracting gate netlist of module `\sre' to `<abc-temp-dir>/input.blif'..
    ERROR: ABC failed with status B

Running ``yosys-abc`` on the script that Yosys had left in its temporary
folder, one command at a time, showed a segmentation fault in ``stime -c``,
the first command of ORFS's area script that uses ABC's gate-sizing timer,
and in ``buffer -c`` once ``stime`` was left out. ABC also warned::

    Warnings: genlib library reader cannot detect the invertor gate.

We first kept the mapping steps only (``strash; dch; map -B 0.9; topo``).
That run (commit 4a8cfe7) synthesized 54,558 cells and placed at +23.4 ps,
but sign-off's logic checks on its global-route database failed::

    FAIL  gatesim      0 of 20 items passed, 129 s
    FAIL  rtl          3 of 6 items passed, 196 s
            fail outputs: 98 of 100 outputs differ from the RTL: ...

The mapped netlist had no inverters. A two-line ABC script that reads the
ASAP7 INVBUF and SIMPLE libraries and writes the library back as genlib
shows why: the written library holds only the SIMPLE cells. Given several
libraries, the installed ABC keeps the last one, so the first (SEQ, then
INVBUF) are lost. An 8-bit adder and a mux mapped that way failed a Yosys
equivalence proof against the RTL. Mapped with one library merged from the
five, it passed, and the full area script ran without a crash.

Synthesis now merges the SS Liberty files of the flop flavour into one
library (``flow/lib/merge_liberty.py``) before ABC, and runs the area script
whole again. It gives 65,188 cells, as many as run R2. CI now also proves the
globally placed netlist against the RTL (sign-off's ``size``, ``equiv`` and
``rtl`` checks), which this fault would have failed.

======================================= ============ ============== ============
Figure                                  R3           mapping only   R5
======================================= ============ ============== ============
Synthesized cells                       65,188       54,558         65,188
Netlist equal to the RTL                yes          no             see runs
WNS at placement, SS (ps)               +26.5        +23.4          see runs
======================================= ============ ============== ============

The route of the wrong netlist was stopped in its first iteration.
