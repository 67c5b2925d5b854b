Leakage ECO with an SLVT step, tried on R14's database
======================================================

Commit 1dc56f1 makes the ECO's swaps a setting of the grade (``leak_swaps``
in ``flow/sre/leak.tcl``). The 1.125 GHz grade keeps its one swap, LVT to
RVT. The 1.25 GHz grade first takes SLVT cells with slack to LVT and then
swaps LVT to RVT, with the same guard, electrical checks and exclusions. A
cell taken to LVT stays a candidate for RVT, because the guard and the worst
slacks decide a swap and not the flavour the cell started in. A cell with
both swaps is listed twice in the swap lists, and a cell that goes back in
shift mode returns to its closed flavour.

We ran the four sessions directly (not through make) on a copy of R14's
closed database (``6_final.odb`` and ``6_final.spef``), at 4 threads, one
run at a time. Each run took 12 to 15 minutes.

1.125 GHz grade unchanged
-------------------------

The grade was run at f86d664, before the change, and at 1dc56f1:

=============================== ============================ =========================
File                            f86d664                      1dc56f1
=============================== ============================ =========================
``7_leak.odb`` (sha256)         ``f469aef182cb1f56...``      same
``7_leak_func_swaps.txt``       ``fd90fbc0a40f77d6...``      same
``7_leak_swaps.txt``            ``fd90fbc0a40f77d6...``      same
``7_leak_shift_kept.txt``       ``f88ff19c87c41463...``      same
``7_leak.def``, ``7_leak.v``    --                           same
``7_leak.spef``                 --                           same but for ``*DATE``
``7_leak.gds``                  --                           same but for time stamps
Reports                         --                           same but for elapsed seconds
=============================== ============================ =========================

The database also equals R14's own ``7_leak.odb`` byte for byte. The GDS was
compared with the BGNLIB and BGNSTR time stamps set to zero.

1.25 GHz grade at 800 ps
------------------------

R14's database fails setup at 800 ps by 49.2 ps at SS, so this trial shows
the mechanics of the SLVT step and not a result for the grade. The report of
the swap session::

    SLVT to LVT, 48 candidates; kept 0 clock tree cells, 2 flops, 0 in the shift window
    SLVT to LVT, round 70 ps: 15 tried, 0 short of the guard, 0 broke a limit, 0 lost timing, 15 kept, at 120 s
    SLVT to LVT, round 40 ps: 7 tried, 4 short of the guard, 0 broke a limit, 0 lost timing, 3 kept, at 122 s
    LVT to RVT, 60612 candidates; kept 881 clock tree cells, 6694 flops, 234 in the shift window
    ...
    49701 cells swapped (SLVT to LVT 18, LVT to RVT 49683), at 322 s

No swap went back in shift mode, and the functional check passed its DEF
and SPEF comparisons (49,701 components changed flavour, 0 other lines).
The own Vt mix check on the result::

    VT MIX PASS: SLVT 0.0% (at most 25%), RVT 72.6% (at least 30%)

The ECO holds the worst slack of every scene, but at 800 ps it raised the
failing endpoints at SS from 140 to 748 and the TNS from −2,309 to
−12,427 ps (timed at SS alone in functional mode, outside the stage). The
guard and the worst slack checks are taken from the closed database's worst
slack, so with a negative worst a swapped cell may take its paths down to
10 ps above it (−39 ps here). On a database that meets setup this cannot
make a failing endpoint. The ECO must therefore run only on a 1.25 GHz
database that meets setup, and the stage does not refuse one that fails.

SLVT step on the 1.125 GHz grade
--------------------------------

To see the SLVT step at a period that R14's database meets, the 1.125 GHz
grade was run once with both swaps set in a copy of the scripts. This
setting was not committed.

=============================== ============ ============ ============ ============
Figure                          R14 closed   ECO, f86d664 ECO, forced  1.25 GHz
=============================== ============ ============ ============ ============
SLVT                            50           50           34           32
LVT                             68,403       18,692       18,722       18,738
RVT                             12           49,723       49,709       49,695
SLVT to LVT swaps               --           --           16           18
LVT to RVT swaps                --           49,711       49,697       49,683
Setup at SS (ps)                +39.6        +40.7        +40.7        −48.1
Hold at FF (ps)                 +11.6        +11.6        +11.6        +11.6
Leakage at TT, cells (mW)       0.0657       0.0332       0.0331       0.0330
=============================== ============ ============ ============ ============

The last column is timed at 800 ps and its closed setup is −49.2 ps. The Vt
mix check passed on the forced run (SLVT 0.0%, RVT 72.6%). In both runs the
cells taken to LVT were among the LVT to RVT candidates (60,610 against
60,594 without the SLVT step), and none of them stood in those rounds. The
report does not say at which check they fell.

Lists
-----

A replay of a double swap was checked on an edited list. The 1.25 GHz list
with ``_064820_`` (``XNOR2x2``, SLVT to LVT) listed again at its end was
timed in the functional check session. The cell went from SLVT to RVT, and the stage
passed::

    49701 cells swapped (SLVT to LVT 18, LVT to RVT 49684), at 148 s
    DEF against the closed database: 49701 components changed flavour, 0 other lines differ

A list that names an instance the database does not hold, and a list of one
SLVT cell replayed in the 1.125 GHz grade, both stop the session::

    Error: leak_eco.tcl, 607 build/leak_bad_name/7_leak_swaps.txt names no_such_cell, which the database does not hold
    Error: leak_eco.tcl, 607 XNOR2x2_ASAP7_75t_SL has no twin in the swaps {L R}

Not run: sign-off of the three ECO databases, ``make compare-slack`` and
the views. The 1.25 GHz grade has no closed database of its own yet, so the
SLVT step has only been seen on R14's 50 SLVT cells.
