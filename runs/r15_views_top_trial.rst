R15: abstract and models corrected by a trial top
=================================================

R15 reads the hand-off views of release 1.1 into a small top, as an
integrator would, and corrects what that showed in the abstract and the
models. It ran in a clone at the commits named below, on a copy of R14's
build folder, with OpenROAD at 8 threads and the views sessions at 2.

Trial top
---------

``make top-trial`` generates a top with one ``sre``, a register on each of
its 401 data pins and one behind each reset pin, places the block in R0 at
(34.56, 17.28) in a die of 180.90 × 255.96 µm, builds the top's clock tree,
routes the top to the abstract's pins and times it with the late and early
functional models at SS and FF. It reports every strip inside the outline
that the abstract's obstructions leave open and blocks it in the top.

On the release 1.1 abstract it found the obstructions of M1 to M9 stopping
1.057 µm short of the south and north edges (``RECT 0 1.057 111.78
220.343`` against ``SIZE 111.78 BY 221.4``), 18 open strips::

    TOP LEF M4 obstruction leaves the south strip open, 111.780 x 1.057 um
    TOP LEF open strips in the abstract's obstructions: 18, blocked in the top

An earlier version of the trial, which did not block them, routed two clock
nets (``clknet_2_0_0_clk_regs`` and ``delaynet_5_clk``) on M4 along the
south edge inside the outline, with no marker; its log was not kept. The abstract also gave the clock pins the use SIGNAL and the
macro no symmetry, though the integration notes allow MX. The models gave
the cell's area as its standard cells' (12,821.382 µm²), without the
closing semicolon.

Fix
---

The views stage now draws each metal obstruction over the whole outline,
gives ``clk`` and ``csr_clk`` the use CLOCK and the macro ``SYMMETRY X``, and
writes the outline's area (24,748.092 µm²) with its semicolon into each
model (commit d8159b2). ``make check-views`` checks all four, and ``make
check-bad-inputs`` shows it failing on a LEF with the old obstructions and
the clk pin a signal, and on a model with the old area line::

    bad input views-obstruction: the check failed, as it must
      FAIL  obstructions cover the whole outline on M1 to M9 (9 layers not: M1 M2 M3 M4 M5 M6 M7 M8 M9)
      FAIL  clock pins are of use CLOCK (clk SIGNAL, csr_clk CLOCK)
    bad input views-area: the check failed, as it must
      FAIL  sre_func_SS_late.lib ends every simple attribute with a semicolon (1 do not)

A new bad-input case shows the trial top's pin check failing on its routed
DEF with the wiring of the net on ``s_first`` taken out and a wire of the
net on ``s_valid`` moved into the outline::

    bad input top-trial: the check failed, as it must
      PIN REACH over the block: s_valid on M3
      PIN REACH over the block: s_valid on M4
      PIN REACH unreached s_first

Views rebuilt
-------------

``make -j 6 views`` on the copy of R14's build folder at d8159b2 reran only
the views stages (abstract, SDCs, nominal models, flat and nominal arcs and
the shifted pairs), and the views check and model correlation passed::

    VIEWS CHECK PASS: func
    VIEWS CHECK PASS: shift
    MODEL CORRELATION PASS: 10236 arcs, none more than 0.5 ps optimistic

Against the committed views only the abstract (the nine obstructions, two
pin uses and the symmetry line) and each model's area line differ. The
SDCs, the pin order and every timing arc are unchanged. The 16 files were
copied into ``views/`` as commit e4f8c9a; ``make update-views`` run later in
the same clone left the tree unchanged. Then ``make signoff
SIGNOFF_ARGS=--record`` at that commit in the same folder, with an empty
``HOME``, reran no stage and ended with status 0 after 38 minutes.
``runs/signoff.csv`` did not change::

    SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains, 685 bits shifted
    RESET SIM PASS: 12123 output samples known after reset
    CLOCK TREE PASS: latency at most 339.4 ps (limit 444), skew at most 61.4 ps (limit 89)
    VIEWS CHECK PASS: func
    VIEWS CHECK PASS: shift
    MODEL CORRELATION PASS: 10236 arcs, none more than 0.5 ps optimistic
    PASS  rebuilt      16 of 16 items passed, 2 s
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, levels, faults, record
    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 72.6% (at least 30%)
    SLACK COMPARE PASS: no worst slack is lower on build/sre_leak/7_leak.odb in func or shift mode at SS, TT, FF

and the floorplan check passed on both databases. Every sign-off figure
equals R14's (setup +39.6 ps and +40.7 ps, hold +11.6 ps, power 67.95 mW and
66.95 mW).

The trial top on the new views, from commit e4f8c9a, in 882 s (and again
from 6bf8ad7, whose trial scripts list the block's pins by one procedure, in 481 s,
with the same lines)::

    TOP LEF messages on loading sre.lef: 0
    TOP LEF open strips in the abstract's obstructions: 0, blocked in the top
    TOP block pins by layer: M4 182 M6 256; off track: 0
    TOP first after detailed route: setup SS 261.5 ps, hold FF -16.0 ps, hold SS 21.2 ps
    TOP first hold repair on extracted parasitics added 43 cells
    TOP second after detailed route: setup SS 262.0 ps, hold FF 4.7 ps, hold SS 21.2 ps
    TOP second detailed route markers: 0
    PIN REACH 438 of 438 block pins reached by a wire on their own layer
    PIN REACH 0 of 548 nets with two or more terminals have no route
    PIN REACH 0 nets run over the block's outline
    TOP TIMING PASS: model, every block pin timed with positive slack

=================== ================= ================= =================
Trial top           Release 1.1 views R15 views         Note
=================== ================= ================= =================
Open strips         18                0                 blocked in the top
Pins reached        438 of 438        438 of 438
Router markers      0                 0
Hold at FF (ps)     +4.7              +4.7              after 43 hold cells
Setup at SS (ps)    +262.0            +262.0
=================== ================= ================= =================

The release 1.1 column is ``make top-trial`` with ``TOP_VIEWS`` set to the
views of commit 4258625 (717 s). With the open strips blocked in the top,
the old and new views route and time the top the same way.

The hold miss before repair comes from the pin placement, not the views.
``clk`` enters on the east edge and the west registers' clock comes round
the block's end: the block's clk pin is clocked at 31.2 ps at FF and the
worst west capture register at 273.8 ps.

Not done
--------

- Flat timing of the top. With the block's netlist under the top and its
  SPEF read with ``read_spef -path u_sre``, the installed OpenSTA kept only
  the SPEF read last for each corner (230 top drivers unannotated in one
  order, 68,833 block drivers in the other), so the flat slacks are not a
  comparison and the script stops at its annotation check. Reading both
  files under one ``-name`` is no way round it: a named read leaves the
  corners without parasitics (the routed top's FF hold at ``res_ready`` then
  reads 24.1 ps, as with no SPEF at all, against 138.6 ps with the plain
  read), and the annotation report of the named set does not show it.
- Shift mode, the TT corner, a top grid joined to the block's M9 pins, and
  the DRC and LVS of a merged GDS.
- The models still carry no design-rule limits and no supply pins.
- No new ``make signoff`` from an empty build folder has run at these
  commits; only the views stages and the sign-off runs ran, on R14's
  databases.
