R19: the clean two-grade build at ca6de07, and the clock tree's mirroring step
=============================================================================

R19 ran ``make signoff SIGNOFF_ARGS=--record`` once, uninterrupted, in a
fresh clone at commit ca6de07, with an empty build folder and an empty
``HOME``, both grades side by side (``sre`` at 8 threads, ``sre_1g25`` at 6)
with the routers taking turns at the route lock. The committed views of the 1.25 GHz grade were R18's. It started
at 09:35 and ended after 3 h 12 min (11,500 s) with status 2. No stage or
step was run by hand.

Stage times (end of each stage)::

    4_cts     09:41 (both)
    5_1_grt   09:47 sre, 09:48 sre_1g25
    5_route   sre 10:14, sre_1g25 11:05 (after the lock)
    5_2_eco   sre 11:27, sre_1g25 12:00
    6_final   sre 11:28, sre_1g25 12:01
    7_leak    sre 11:58, sre_1g25 12:27
    end       12:47

Sign-off and own checks
-----------------------

=================== ====================================================================
Configuration       Result in R19's ``make signoff``
=================== ====================================================================
``sre``             ``SIGNOFF PASS sre: 28 passed``
``sre_leak``        ``SIGNOFF PASS sre_leak: 30 passed``, ``rebuilt`` 16 of 16
``sre_1g25``        ``SIGNOFF PASS sre_1g25: 28 passed``
``sre_1g25_leak``   ``SIGNOFF FAIL sre_1g25_leak: 29 passed; failed: rebuilt`` (2 of 16)
=================== ====================================================================

Every own check passed on both grades: scan shift through all 16 chains
(685 bits), the reset simulation, floorplan and pin order, Vt mix (SLVT
0.1% closed; RVT 72.6% and 64.3% after the leakage ECO), clock tree
(339.4/61.4 ps against 444/89 for ``sre``, 325.1/50.4 ps against 400/80 for
``sre_1g25``), ``SLACK COMPARE PASS`` for both leakage ECOs, ``VIEWS CHECK
PASS`` in both modes, ``PIN COMPARE PASS`` and ``MODEL CORRELATION PASS``
(10,236 arcs, none more than 0.5 ps optimistic) for both grades.

``sre_1g25_leak`` failed ``rebuilt`` as R18 had, the other way round: the
grade's clock tree came out as R16's, not R18's, so 14 of the 16 views
committed from R18 (models and SDCs) differed from those just built; the
LEF and the pin order matched.

Cause: the mirroring step
-------------------------

The two clock tree logs of the grade, R18's and R19's, are equal up to the
last line of ``optimize_mirroring`` (``DPL-0022 HPWL after``: 263,601.2 µm
in R18, 263,601.1 µm in R19 and R16). R19's clock tree database
(a28f283b519c751d) is R16's byte for byte; R18's is 52e43923a8cfdd06. The
stage was then run again on R19's placed database of the grade (same
scripts, the grade's 6 threads, beside R19's routes):

================================================ ====== =====================
Run of the unchanged clock tree stage             HPWL   ``4_cts.odb``
================================================ ====== =====================
address randomization on, run 1                  .1     a28f283b519c751d
address randomization on, run 2                  .2     52e43923a8cfdd06
address randomization on, run 3                  .1     a28f283b519c751d
address randomization off (setarch -R), 1 to 3   .2     52e43923a8cfdd06
off, bare environment, from this checkout        .2     52e43923a8cfdd06
off, bare environment, from R19's checkout       .1     a28f283b519c751d
================================================ ====== =====================

So the step's result follows where the session's objects lie in memory, and
turning address randomization off does not fix it. Read from a database
saved just before it (the legalized tree), ``optimize_mirroring`` gave one
result in eight runs, four with address randomization on and four off
(HPWL 263,601.1 µm), and the placement it writes (name, location and
orientation of every instance) equals R16's and R19's tree. On the
1.125 GHz grade the same gives R14's placement. In the session that builds
the tree, the clock and hold buffers (890 and 2,726 in the grade) are
created while the threads allocate; in a session that reads the database,
every object lies in the database's order.

Fix (commit ff6d247): the clock tree stage saves the legalized tree as
``4_1_cts.odb``, and ``flow/stages/cts_mirror.tcl`` reads it in a second
session, mirrors, checks the placement, connects the supplies, reports and
saves ``4_cts.odb``. Run on R19's placed databases, the two sessions wrote
the 1.125 GHz grade's tree as 28e796ae7d484614 (R14's) and the 1.25 GHz
grade's as a28f283b519c751d (R16's), byte for byte. The grade's committed
views and recorded figures were set back to R16's at that commit, which are
R19's (below).

Databases against earlier runs
------------------------------

==================== ================== ========================= =========================
Result               R19                1.125 GHz: R14            1.25 GHz: R16 (R18)
==================== ================== ========================= =========================
``sre`` 4_cts        28e796ae7d484614   same                      --
``sre`` 5_1_grt      9c376e7b9b24d5b2   same (R17, R18 differ)    --
``sre`` 5_route      9dd13cbf410e0d2c   same                      --
``sre`` 5_2_eco      77b0df5e5ff28404   same                      --
``sre`` 6_final      2df9cccf81619d22   same                      --
grade 4_cts          a28f283b519c751d   --                        same (52e43923a8cfdd06)
grade 5_1_grt        ad10737a74ba5984   --                        same (7df143a0c6276ac5)
grade 5_route        49962cf613161678   --                        same (013d26a8a85f9b69)
grade 5_2_eco        24ea811cebefdaf9   --                        same (c8072f4d442fbf3e)
grade 6_final        764eba07edaf1384   --                        same (16bd21fb4b6fa07f)
==================== ================== ========================= =========================

The netlists and DEFs of both grades' final and leakage ECO databases equal
R14's and R16's; the layout pictures of both grades equal R14's and R16's
byte for byte. The 16 small views that R19 built for each grade (LEF, pin
order, both SDCs, twelve models) equal the views now committed: R14's for
the 1.125 GHz grade and R16's for the 1.25 GHz grade. R19's recorded
figures (``runs/signoff.csv`` written by ``--record``) equal R14's and
R16's, so the file at ff6d247 is R19's.

The global route of the 1.125 GHz grade has given two database hashes from
the same tree, R14's and R19's (9c376e7b9b24d5b2) and R17's and R18's
(295bcec16a06669e and caef4b9f38802a88), while every written view after it
repeats. This is the same kind of variation in the database's internal
order; it was not traced to a step, and the stage was not changed.

1.25 GHz grade figures (R19 = R16)
-----------------------------------

============================ ============================ ===========================
Figure                       R19                          Hand-off margin
============================ ============================ ===========================
Setup at SS                  +19.2 ps (+19.2 after ECO)   at least 10 ps
Hold, both modes, worst (FF) +12.4 ps (+12.4 after ECO)   at least 10 ps
Port skew, clk               21.0 ps                      at most 30 ps (bound 40 ps)
Clock slew at TT             26.5 ps                      at most 60 ps
Static IR drop               1.97%, 1.93% after the ECO   at most 3%
Power on the workload at TT  75.64 mW, 74.67 after ECO    estimate
Clock insertion, skew (own)  325.1 ps, 50.4 ps            at most 400, 80 ps
Leakage ECO                  6 SLVT→LVT, 44,205 LVT→RVT   RVT at least 30% (64.3%)
============================ ============================ ===========================

The tree stage's own report now comes from the second session, which reads
the SDC after hold repair and so counts the port budgets from another
register (the cause in ``runs/port_reference_r16.rst``). On the same
database of the grade it reads SS hold +3.8 ps (``scan_in[13]`` into
``u_ctrl.offset[3]``, a shift path that the flow times with scan enable
free) and FF hold +9.9 ps, where the building session had read +16.7 and
+12.5 ps. The databases are the same, so no later stage and no sign-off
figure moves.

Second pass (R19b)
------------------

R19's clone was moved to ff6d247 (the fix, the grade's views and figures
set back to R16's) and ``make signoff`` (``record`` compared, not written)
ran on R19's build folder with an empty ``HOME``. Only the clock tree stage
of each grade reran, because its scripts changed; it wrote the same
``4_cts.odb`` as R19 (28e796ae7d484614 and a28f283b519c751d), so no later
stage reran. It ended with status 0 after 36 min (2,190 s):

=================== ====================================================================
Configuration       Result in R19b's ``make signoff``
=================== ====================================================================
``sre``             ``SIGNOFF PASS sre: 29 passed``, ``record`` 18 of 18
``sre_1g25``        ``SIGNOFF PASS sre_1g25: 29 passed``, ``record`` 18 of 18
``sre_leak``        ``SIGNOFF PASS sre_leak: 31 passed``, ``record`` 18 of 18, ``rebuilt`` 16 of 16
``sre_1g25_leak``   ``SIGNOFF PASS sre_1g25_leak: 31 passed``, ``record`` 18 of 18, ``rebuilt`` 16 of 16
=================== ====================================================================

and every own check of both grades passed again: scan shift (16 chains,
685 bits), reset simulation, floorplan and pin order, Vt mix (SLVT 0.1%;
RVT 72.6% and 64.3% after the ECO), clock tree (339.4/61.4 ps and
325.1/50.4 ps), slack comparison, views check in both modes, pin comparison
and model correlation (10,236 arcs). R19b is not a clean build: it judges
R19's databases, built at ca6de07, with the views committed at ff6d247.

What this run does not show
---------------------------

R19 ran at ca6de07, before the fix, and its grade took R16's tree by one of
the two outcomes. A clean ``make signoff`` at a commit with the fix, ending
with status 0, has not been made: it takes about 3 h 15 min to 3 h 50 min,
and the cause above was found too late in the session for it. The second
pass below judges R19's databases at ff6d247 instead.
