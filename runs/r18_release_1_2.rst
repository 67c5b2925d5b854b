R18: the clean two-grade release build of release 1.2
=====================================================

R18 is the clean build of both speed grades for release 1.2. It ran ``make
signoff SIGNOFF_ARGS=--record`` once, uninterrupted, in a fresh clone at
commit ed97132, with an empty build folder and an empty ``HOME``. The two
grades ran side by side (``sre`` at 8 threads, ``sre_1g25`` at 6), and the
detailed route and ECO stages took turns at the route lock. It started at
04:12 and ended after 3 h 49 min (13,733 s) with status 2: every check
passed except sign-off's ``rebuilt`` check of ``sre_1g25_leak``, which
compared the grade's freshly built models and SDCs with the ones committed
from R16 (below). No stage or step was run by hand.

Stage times (end of each stage; the router holds the lock)::

    4_cts     04:25 (both)
    5_1_grt   04:35 (both)
    5_route   sre 05:25, sre_1g25 06:19 (waited 50 min for the lock)
    5_2_eco   sre 06:43, sre_1g25 07:16
    6_final   sre 06:46, sre_1g25 07:18
    end       08:01

Sign-off and own checks
-----------------------

=================== ====================================================================
Configuration       Result in R18's ``make signoff``
=================== ====================================================================
``sre``             ``SIGNOFF PASS sre: 28 passed``
``sre_leak``        ``SIGNOFF PASS sre_leak: 30 passed``, ``rebuilt`` 16 of 16
``sre_1g25``        ``SIGNOFF PASS sre_1g25: 28 passed``
``sre_1g25_leak``   ``SIGNOFF FAIL sre_1g25_leak: 29 passed; failed: rebuilt`` (2 of 16)
=================== ====================================================================

``--record`` makes the ``record`` check not applicable in this run and
writes the figures instead. The own checks passed on both grades:

- scan shift through all 16 chains (685 bits), the four-state reset
  simulation, floorplan and pin order, on both closed databases and on both
  leakage ECO databases;
- Vt mix: SLVT 0.1% closed in both grades; RVT 72.6% (``sre``) and 64.5%
  (``sre_1g25``) after the leakage ECO;
- clock tree: 339.4 ps and 61.4 ps (limits 444 and 89 ps) for ``sre``,
  327.2 ps and 52.1 ps (limits 400 and 80 ps) for ``sre_1g25``;
- ``SLACK COMPARE PASS`` for both leakage ECOs, at SS, TT and FF in both
  modes;
- ``VIEWS CHECK PASS`` in both modes, ``PIN COMPARE PASS`` (440 pins, the
  order of 438 signal pins) and ``MODEL CORRELATION PASS`` (10,236 arcs,
  none more than 0.5 ps optimistic) for both grades.

The 1.125 GHz grade
-------------------

``runs/signoff.csv`` did not change for ``sre`` or ``sre_leak``: every
recorded figure equals R14's (setup +39.6 ps, +40.7 ps after the ECO, hold
+11.6 ps, port skew 32.8 ps, IR drop 1.45% and 1.42%, 67.95 and 66.95 mW).
The leakage ECO swapped 49,711 cells, as in R14.

=================== ================== ================== =========================
Result              R18                R14                Same
=================== ================== ================== =========================
``3_place.odb``     f16e5d97f8e03cb0   f16e5d97f8e03cb0   yes
``4_cts.odb``       28e796ae7d484614   28e796ae7d484614   yes
``5_1_grt.odb``     caef4b9f38802a88   9c376e7b9b24d5b2   no (R17: 295bcec16a06669e)
``5_route.odb``     12846551c32141e4   9dd13cbf410e0d2c   no
``5_2_eco.odb``     1d6be84c28a0cbb3   77b0df5e5ff28404   no
``6_final.odb``     eb1b142bfe9b8a96   2df9cccf81619d22   no
``6_final.v``       --                 --                 byte-identical
``6_final.def``     --                 --                 byte-identical
``6_final.spef``    --                 --                 identical but for the date
layout picture      --                 --                 byte-identical
``7_leak.v``        --                 --                 byte-identical
``7_leak.def``      --                 --                 byte-identical
=================== ================== ================== =========================

R14, R17 and R18 built the global route from the same clock tree database
and gave three different hashes; R17 and R18 ran the same scripts. The DEF
and the route guides that OpenROAD writes from R17's and R18's global route
databases (``write_def``, ``write_guides``, one thread) are byte-identical,
and the 840 bytes in which the two databases differ lie in a few regions of
the file. So the global route stage orders some of the database's internal
data differently from run to run, while the design, its routing guides and
every later written view repeat. We have not found which step orders it.
DR-16's comparison therefore holds by hash through the clock tree, and by
the written netlist, DEF, SPEF and picture after it.

The 1.25 GHz grade
------------------

============ ======== ======== ====== ============================
Stage        WNS (ps) TNS (ps) SLVT   Note
============ ======== ======== ====== ============================
placement    +27.0    0        24     68,389 cells, ideal clocks
clock tree   +30.0    0        44     72,015 cells
global route +10.5    0        52
det. route   +32.4    0        52     0 violations
ECO          +31.8    0        52     6 hold buffers
sign-off     +19.5    0        52     all checks pass
============ ======== ======== ====== ============================

The flow's stage reports read the sample port 12.7 ps better than sign-off,
for the cause in ``runs/port_reference_r16.rst``.

R18's clock tree database of the grade (52e43923a8cfdd06) differs from
R16's (a28f283b519c751d), although the placed databases are identical
(683e1c9e16560e3a) and the stage's stamped inputs were the same. The two
clock tree logs differ in one line only, the wire length after the last
legalization (263,601.1 µm in R16, 263,601.2 µm in R18). Run again on
R18's placed database after R18 (same scripts, 6 threads), the stage wrote
R18's database byte for byte. R16's tree came from a trial that ran before
R16's make; what differed in it lies outside the stage's stamp and was not
found. From the tree on, R18's grade differs slightly from R16's:

============================ ================= ================= ===========================
Figure                       R18               R16               Hand-off margin
============================ ================= ================= ===========================
Setup at SS                  +19.5 ps          +19.2 ps          at least 10 ps
Hold, both modes, worst (FF) +12.3 ps          +12.4 ps          at least 10 ps
Port skew, clk, worst corner 24.3 ps           21.0 ps           at most 30 ps (bound 40 ps)
Clock slew at TT             26.4 ps           26.5 ps           at most 60 ps
Static IR drop               1.97%             1.97%             at most 3%
Power on the workload at TT  75.63 mW          75.64 mW          estimate
Clock insertion, skew (own)  327.2, 52.1 ps    325.1, 50.4 ps    at most 400, 80 ps
Setup after the leakage ECO  +19.6 ps          +19.2 ps          at least 10 ps
Hold after the leakage ECO   +12.4 ps          +12.4 ps          at least 10 ps
IR drop, power after the ECO 1.93%, 74.67 mW   1.93%, 74.67 mW   at most 3%; estimate
============================ ================= ================= ===========================

The grade's leakage ECO took 6 SLVT cells to LVT and 44,326 LVT cells to
RVT (44,331 resized)::

    44331 cells swapped (SLVT to LVT 6, LVT to RVT 44326), at 96 s
    eco standard cells 68748: SLVT 46 (0.1%) LVT 24364 (35.4%) RVT 44338 (64.5%)

Because the tree moved, the grade's models (by a few ps of clock insertion,
for example clk to output at FF 182.8 ps in R16's against 185.9 ps in
R18's) and its SDCs (the register nearest the mean, from which the port
budgets count) differ from the views committed from R16. Sign-off's
``rebuilt`` check in ``sre_1g25_leak`` therefore failed 14 of 16 views; the
LEF and the pin order matched. R18's views were then copied by ``make
GRADE=sre_1g25 update-views`` and committed with R18's recorded figures
(commit 441a2e1), and the release runs below judge them.

Release runs
------------

``signoff run --release`` on R18's build folder at commit 441a2e1, each with
its own ``--out``; the two closed configurations first, then the two
leakage configurations, because four runs at once held 41 of the 47 GB::

    signoff run signoff/sre.toml           --release -j 4 --out build/signoff/release_sre
    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (1,185 s)
    signoff run signoff/sre_1g25.toml      --release -j 4 --out build/signoff/release_sre_1g25
    SIGNOFF PASS sre_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (1,149 s)
    signoff run signoff/sre_leak.toml      --release -j 7 --out build/signoff/release_sre_leak
    SIGNOFF PASS sre_leak: 31 passed; not applicable: antenna, levels, faults                      (734 s)
    signoff run signoff/sre_1g25_leak.toml --release -j 7 --out build/signoff/release_sre_1g25_leak
    SIGNOFF PASS sre_1g25_leak: 31 passed; not applicable: antenna, levels, faults                 (741 s)

In each, ``record`` passed 18 of 18 against ``runs/signoff.csv``, and in
both leakage configurations ``rebuilt`` passed 16 of 16 against the
committed views. A first attempt to run all four at once was stopped two
minutes in, before any check had ended, when it held 41 GB; the two leakage
runs were started again after the closed ones.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at d4d01bd,
whose stage inputs are R18's, in 1,297 s, beside R18's routes.

Second pass (R18b)
------------------

``make signoff`` (``record`` compared, not written) ran once more on R18's
build folder at commit 1b6e902, whose committed views are R18's, with an
empty ``HOME``. No stage ran again: every content stamp matched. It ended
with status 0 in 35 min: ``SIGNOFF PASS`` on ``sre`` (29), ``sre_1g25``
(29), ``sre_leak`` (31) and ``sre_1g25_leak`` (31), ``record`` 18 of 18 and
``rebuilt`` 16 of 16 where listed, and every own check of both grades
passed again (scan shift, reset, floorplan, Vt mix before and after the
ECO, clock tree, views, pin comparison, model correlation, slack
comparison). R18b is not a clean build: it judges R18's databases with the
views committed from them.
