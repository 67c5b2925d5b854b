R13: release 1.1 run
====================

R13 ran in two passes in one build folder, with the flow at 8 threads and
the frozen RTL of commit 12ec628.

- **Pass 1, commit 21e06d0.** ``make signoff SIGNOFF_ARGS=--record`` in a
  fresh clone with an empty build folder and an empty ``HOME``, from 16:02
  to 17:52 (UTC). Every stage from synthesis to the leakage ECO ran once,
  the ECO stage in one attempt, and the closed database's sign-off run
  ended SIGNOFF PASS (28 passed) with every own check passing. Then
  ``make -j 6 views`` stopped at once::

      make[1]: *** No rule to make target 'build/sre_leak/7_leak.spef', needed by 'build/views/stamps/source'.  Stop.

  because the SPEF and GDS are written by the leakage database's rule
  without being its targets, which only a parallel make in an empty build
  folder shows. The leakage run's ``rebuilt`` check then found no views
  (``there is no file build/views/sre.lef``), and the run was stopped.
- **Pass 2, commit b5339f7,** which adds the rule and changes no stage
  input. ``make signoff SIGNOFF_ARGS=--record`` in the same clone, pulled,
  and the same build folder, with an empty ``HOME``, from 17:53 to 18:20:
  no stage reran (the content stamps were unchanged), the closed
  database's sign-off run ended SIGNOFF PASS (28 passed) and every own
  check passed. The views were written and read back, but their SDCs
  differed from the committed ones in the order of four memory derate
  lines: ``write_sdc`` gives them in a different order from run to run,
  and lists each twice. The run was stopped before the leakage sign-off,
  whose ``rebuilt`` check would have failed on them.
- **Pass 3, commit 21b4db7,** which sorts each run of derate lines in the
  written SDC and keeps each once, and commits R13's SDCs sorted the same
  way (the build before the run gives the same files once sorted).
  ``make -j 6 views`` and ``make signoff-leak SIGNOFF_ARGS=--record`` in
  the same clone and build folder, from 18:20 to 18:45. Both
  ended with status 0.

So no single uninterrupted ``make signoff`` from an empty build folder has
run at the release commit, which release 1.1 asked for. No stage input
changed between the passes, so each database is the one that pass 1 built. The databases up to the route stage are
byte-identical to R12's (SHA-256 of ``3_place.odb`` to ``5_route.odb``),
and the ECO database equals the one built before the run from R12's routed
database, from which the committed views were written.

What changed since R12
----------------------

**ECO routing in one attempt.** The ECO stage of R10 and R12 stopped in
detailed routing on the scan enable pin of an untouched net, and the
Makefile ran the stage again with that net routed too. R12's ECO stage,
rerun from its routed database in a copy of its build folder, failed the
same way::

    [INFO DRT-0199]   Number of violations = 129.
    Metal Spacing       52     70      0
    [INFO DRT-0199]   Number of violations = 122.
    [ERROR DRT-1231] Pin g_engine\[3\].u_engine.rotated_q\[2\]\[12\]$_SDFF_PN0_/SE does not have access point

The 14 cells that the ECO adds (10 hold cells, 4 reset delay cells) lie
35 µm or more from that flop, so no new cell took its pin access. A router
run on the stage's database before routing, stopped after the first
iteration, wrote the 122 spacing markers. Each lies between a supply rail
and one of the 38 upper clock nets (roots, gate outputs, delay nets,
``clknet_0_*``), which carry the tree builder's non-default rules
``CTS_NDR_*`` with 36 nm spacing on M1 and M2::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_g_engine\[2\].engine_clk
        bbox = (57.6940, 41.2740) - (57.7310, 41.3010) on Layer M2

The gaps are 27 nm on M2 (pin vias to the rail) and 18 nm on M1 (pins to
the rail). The route stage wrote these shapes with 0 markers, but read back
from the database the router counts them against the rule and clears each
marker by ripping up every net in its worker. The flop lies 4 µm from such
a marker at ``clkbuf_2_0_0_g_engine[2]``, and its scan enable net was
ripped up in the second iteration. The ECO stage now hands every net with a
non-default rule back to the router with the nets whose pins changed (50
nets instead of 12), and the Makefile runs it once. From R12's routed
database it passed in one attempt in 21.5 minutes (49 markers after the
first iteration, none of them M1 or M2 spacing, then 0).

**Timing models on flat timing.** The release 1.0 models were nominal,
because ``write_timing_model`` leaves out derates and uncertainty. The
views stage now times the block flat from the database with the delivered
SDC and the nominal model in a wrapper, each budget at zero, and moves each
arc by the difference plus 1 ps to the safe side. Each mode and corner has
a late and an early model, which differ in clock-to-output, because
OpenSTA keeps only the first of two arcs between the same pins: a single
file with a second, early clock-to-output arc read 388.1 ps for the early
``csr_ack`` at SS, the late arc's value. ``make check-model-correlation``
times the delivered netlist, SPEF and SDC flat against the delivered models
for every port in both modes at SS, TT and FF. On the release 1.0 models
(R12's views) it fails on every arc (10,236 problems)::

    mode  corner group              kind           arcs  least pessimistic arc            flat    model   pess.
    func  SS     result bus         early           130  res_valid fall                  500.8    634.6  -133.8
    func  SS     sample port        setup           516  s_data[141] fall                124.3     62.8   -61.5
    MODEL CORRELATION FAIL: 10236 problems

On R13's models it passes, every one of the 10,236 arcs exactly 1.0 ps on
the safe side (the writer's margin), which shows that the delivered netlist
times as the database does; both sides use the same timing procedure
(``flow/lib/port_arcs.tcl``), so the check does not test that procedure.
``scripts/bad_inputs.sh`` runs it on a copy of the views with the writer's
nominal slow functional model in place of the pair (1,704 problems) and on
an arc list with one setup arc taken out.

**Views committed.** The LEF, the two SDCs, the pin order and the twelve
models are committed under ``views/`` and named in ``[[rebuilt]]`` of
``signoff/sre_leak.toml``. They were written by ``make views`` from a build
of this commit's flow on R12's routed database (ECO, finish and leakage
stages), before this run. The views are now written before the leakage
ECO's sign-off run, which compares them. The abstract no longer obstructs
the implant layers (LVTN to SLVTP).

Results
-------

The closed database (``signoff run signoff/sre.toml --record``, pass 2)
and the leakage ECO's database (``signoff run signoff/sre_leak.toml
--record``, pass 3)::

    SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, levels, faults, record
    PASS  rebuilt      16 of 16 items passed, 2 s

Own checks::

    SCAN SHIFT PASS: 16 chains, 685 bits shifted
    RESET SIM PASS: 12123 output samples known after reset
    CLOCK TREE PASS: latency at most 339.4 ps (limit 444), skew at most 61.4 ps (limit 89)
    VIEWS CHECK PASS: func
    VIEWS CHECK PASS: shift
    MODEL CORRELATION PASS: 10236 arcs, none more than 0.5 ps optimistic
    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 72.6% (at least 30%)
    SLACK COMPARE PASS: no worst slack is lower on build/sre_leak/7_leak.odb in func or shift mode at SS, TT, FF

and the floorplan check passed on both databases. The model correlation's
summary, and the same check on the release 1.0 models, are in
``r13_model_correlation.txt``.

============================== ============ ============ ============ ============
Figure                         R12 closed   R13 closed   R12 leakage  R13 leakage
============================== ============ ============ ============ ============
Setup at SS (ps)               +39.7        +39.6        +40.5        +40.7
Hold, worst at FF (ps)         +12.1        +11.6        +12.2        +11.6
Port skew, clk (ps)            33.4         32.8         33.4         32.8
Clock slew at TT (ps)          38.2         38.1         38.2         38.1
IR drop                        1.45%        1.45%        1.42%        1.42%
Power at TT (mW)               67.95        67.95        66.95        66.95
Leakage at TT (mW)             0.847        0.847        0.809        0.809
Routed wire (µm)               312,408      312,405      312,408      312,405
Cells swapped to RVT           --           --           49,734       49,711
============================== ============ ============ ============ ============

The figures that moved did so through the ECO stage alone. Routing the 38
non-default-rule clock nets again after hold repair, which worked on the
old wires, moved the clock arrival by a few tenths of a ps: hold is 0.5 ps
lower (still 1.6 ps above the hand-off's 10 ps), the worst port register
0.6 ps earlier, and the leakage ECO made 23 fewer swaps. Everything else
is R12's, because the databases up to routing are byte-identical.

Not run here: the views in a top (no top-level placement, flat timing, DRC
or LVS with this block), and the model correlation away from the SDC's
driver and load.


Release runs
------------

At commit d81dbc6, which records this run, ``signoff run --release`` ran on
both configurations against R13's build folder, each with its own output
folder, from 18:47 to 19:06::

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 31 passed; not applicable: antenna, levels, faults

The ``record`` check compared 18 items of each with ``runs/signoff.csv``
and passed, and ``rebuilt`` passed 16 of 16.
