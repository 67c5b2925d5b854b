R14: clean release run
======================

R14 is the release 1.1 flow built once from nothing. ``make signoff
SIGNOFF_ARGS=--record`` ran at commit ae66ef7 in a fresh clone, with an
empty build folder and an empty ``HOME``, on another machine than R13, with
OpenROAD at 8 threads and the frozen RTL of commit 12ec628. It started at
19:29 and ended at 21:29 (UTC) with status 0, after 7,165 s, and no stage
or step was run by hand. The only change since R13's last pass (commit
21b4db7) is in records and documents, so every stage ran on the same inputs.

Stage times, from the stage logs:

=================== ========= ==========================================
Stage               Time      Note
=================== ========= ==========================================
Synthesis           1.3 min
Floorplan to place  5.2 min   global and detailed placement
Clock tree          2.4 min
Global route        8.3 min
Detailed route      30.7 min  0 markers, 0 antenna violations
ECO                 17.5 min  one attempt, 49 markers after the first
                              iteration, then 0
Finish              1.7 min
Sign-off and checks 12 min    closed database
Leakage ECO         11 min
Views               7 min     written side by side (``make -j 6 views``)
Leakage sign-off    23 min    with its checks and the slack comparison
=================== ========= ==========================================

Results
-------

Every figure equals R13's. ``runs/signoff.csv`` was written again and did
not change, and the routed layout picture is byte-identical to R13's::

    SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains, 685 bits shifted
    RESET SIM PASS: 12123 output samples known after reset
    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 0.0% (not judged)
    CLOCK TREE PASS: latency at most 339.4 ps (limit 444), skew at most 61.4 ps (limit 89)
    VIEWS CHECK PASS: func
    VIEWS CHECK PASS: shift
    MODEL CORRELATION PASS: 10236 arcs, none more than 0.5 ps optimistic
    PASS  rebuilt      16 of 16 items passed, 2 s
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, levels, faults, record
    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 72.6% (at least 30%)
    SLACK COMPARE PASS: no worst slack is lower on build/sre_leak/7_leak.odb in func or shift mode at SS, TT, FF

and the floorplan check passed on both databases. The model correlation's
summary table is line for line the one of R13 (``r13_model_correlation.txt``).

============================== ============ ============ ============ ============
Figure                         R13 closed   R14 closed   R13 leakage  R14 leakage
============================== ============ ============ ============ ============
Setup at SS (ps)               +39.6        +39.6        +40.7        +40.7
Hold, worst at FF (ps)         +11.6        +11.6        +11.6        +11.6
Port skew, clk (ps)            32.8         32.8         32.8         32.8
Clock slew at TT (ps)          38.1         38.1         38.1         38.1
IR drop                        1.45%        1.45%        1.42%        1.42%
Power at TT (mW)               67.95        67.95        66.95        66.95
Leakage at TT (mW)             0.847        0.847        0.809        0.809
Cells swapped to RVT           --           --           49,711       49,711
Routed wire (µm)               312,405      312,405      312,405      312,405
Model arcs, pessimism (ps)     --           --           1.0 each     1.0 each
============================== ============ ============ ============ ============

The databases' SHA-256 prefixes, for comparison by later runs: ``3_place.odb``
f16e5d97f8e03cb0, ``4_cts.odb`` 28e796ae7d484614, ``5_route.odb``
9dd13cbf410e0d2c, ``5_2_eco.odb`` 77b0df5e5ff28404, ``6_final.odb``
2df9cccf81619d22. R13's were not kept, so they are not compared here.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at ae66ef7 in
814 s, beside the first stages of this run.

Not run here: the views in a top (no top-level placement, routing or flat
timing with this block).
