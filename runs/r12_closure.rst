R12: closure run
================

Commit 381c39e, flow at 8 threads, the frozen RTL of commit 12ec628.
``make signoff SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh
clone with an empty build folder and an empty ``HOME``, from 04:49 to
07:41 (UTC), 2 h 52 min: the closed database, its sign-off run and own checks, the
leakage ECO with its sign-off run and checks, and the views.

Commit 66694b6 after it changes only comments in ``flow/lib/scan.tcl``
(below). In a copy of R12's build folder, ``make final`` at 66694b6 reran
the stages that read that file: global placement and the clock tree wrote
databases byte-identical to R12's, so placement, global route, route, ECO
and finish found their inputs unchanged and did not run (``make final``
ended with status 0 after the two stages). The figures below therefore hold
for 66694b6 and the commits after it, which change no stage input.

What changed since R10
----------------------

**Scan chain ends (the own scan check's failure in R10).** The chain-end
step moved a flop to a chain's end by looking for the scan_out port's load
one buffer deep. On chains 12 to 15 placement had put one or two wire
buffers between the last flop and the output buffer::

    13: output9231(BUFx2) <- wire9243(BUFx12) <- u_ctrl.f_step[20](SDFHx2)
    14: output9232(BUFx2) <- wire9248(BUFx12) <- engine_accumulator_q[339](SDFHx2)

so on chains 13 and 14, the two of them whose last flop was replaced, the
search found no load, the port stayed on the old last flop, and the flop
moved to the end hung on a dead end: a trace from scan_out back to scan_in
read 416 and 417 flops, as the own scan check did. Chains 12 and 15 kept
their last flop and were not harmed. ``scan_output_loads`` now follows the
buffers to the port (or takes the port itself), and ``verify_chain`` traces
every chain from scan_out to scan_in before and after the moves and stops
the stage on any difference. ``scripts/chain_end_moves.tcl`` moves a flop
to each end of every chain of a placed database and traces it again
(``make check-chain-end-moves``, in CI; 16 chains pass on R10's placed
database), and its bad input, a chain cut after the moves, fails::

    Error: chain_end_moves.tcl, 29 scan chain 13 broken at an unconnected pin after 278 flops from its end

**Long clock leaf.** R10's worst hold (+8.6 ps) and worst port register
(35.8 ps) were both on the capture_clk leaf of ten west-edge registers that
spanned 200 µm, which the ECO stage split after routing, when the tree,
its hold repair and the routes were done. The clock tree stage now splits
every leaf whose sinks spread over more than 60 µm into groups of at most
40 µm (``flow/lib/clock_leaves.tcl``), before the chain ends, timing repair
and routing::

    CLOCK split clknet_leaf_10_capture_clk (10 sinks over 199.8 um) into groups of 6, 4

The ECO stage keeps its split by slew as a guard; in R12 it found no leaf to
split.

**Chain-end aim.** Commit 381c39e aims the chain ends at the mean arrival
of the registers that the data ports reach (354.4 ps at SS at the tree,
against 315.1 ps for all registers), read as the reference of sign-off's
port skew. That was a misreading: sign-off counts port skew from the mean
of all the clock's registers (``port_skew/func/SS/clk``: mean 0.2842 ns,
which is ``clock_arrival_clk_func_SS``). The aim was kept as built, with
its comments corrected in 66694b6. It moved the ends later, toward the
capture registers, and sign-off reads every port register of R12 within
33.4 ps of its mean, the worst a capture register.

Stages
------

============ ========= ========= ========== ========== ============ ======
Stage        WNS SS    TNS SS    Hold SS    Hold FF    Cells        Area
             (ps)      (ps)      (ps)       (ps)       (taps incl.) (µm²)
============ ========= ========= ========== ========== ============ ======
Placement    +26.4     0         --         --         68,009       8,329
Clock tree   +28.2     0         +21.2      +6.4       71,462       8,756
Global route +12.5     0         +15.8      +15.0      71,797       8,791
Route        +39.3     0         +3.1       +8.6       71,797       8,791
ECO          +39.7     0         +26.1      +12.1      71,811       --
============ ========= ========= ========== ========== ============ ======

The placed database is byte-identical to R10's. Area is the design area of
the stage report less the macros' 4,213 µm². The clock tree has 871
buffers; hold repair placed 2,569 cells at the tree, 326 after global route
and 10 in the ECO stage (2,905 in all). Detailed routing reached 0 markers
in 37 minutes. The ECO row is the finish stage's timing of the ECO's
database.

ECO stage
---------

The ECO stage found 10 endpoints under its 12 ps hold margin, inserted 10
hold cells and routed 12 nets again. Its first attempt stopped on a pin of
an untouched net without an access point::

    [ERROR DRT-1231] Pin g_engine\[3\].u_engine.rotated_q\[2\]\[12\]$_SDFF_PN0_/SE does not have access point

and the Makefile ran the stage again with that pin's net routed as well (13
nets), which reached 0 markers. Each attempt took about 28 minutes.

Sign-off of the closed database
-------------------------------

``signoff run signoff/sre.toml --record`` on R12's final database::

    SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures.

======================== ================ ================ ======================
Figure                   R10              R12              Limit
======================== ================ ================ ======================
Setup slack, SS          +45.5 ps         +39.7 ps         ≥ 0 (hand-off ≥ 10)
Hold slack, FF           +8.6 ps          +12.1 ps         ≥ 0 (hand-off ≥ 10)
Hold slack, TT / SS      --               +18.3 / +26.1 ps ≥ 0
Port skew, clk, SS       35.8 ps          33.4 ps          ≤ 44.4 (hand-off 34.4)
Port skew, clk, TT / FF  --               30.3 / 28.1 ps   ≤ 44.4
Clock slew, TT           39.5 ps          38.2 ps          ≤ 60
Static drop, VDD         1.46%            1.45% (10.1 mV)  ≤ 3%
Power, TT, workload      68.0 mW          67.95 mW         estimate
Cell area                8,695 µm²        8,694.6 µm²
Placed cells             --               68,465
======================== ================ ================ ======================

Hold and setup are the same in both modes. The worst hold is a scan shift
path, ``u_peak.bin_frequency[10]`` to ``bin_frequency[10]`` through one hold
cell, +12.1 ps at FF; the worst port register is
``u_capture_y.write_data[120]``, 317.6 ps at SS against the mean of 284.2.
Both hand-off margins are met, so the project rows ``handoff_hold`` and
``handoff_port_skew`` are taken out of ``signoff/pending``, which then holds
no row and is removed.

The own checks on the final database, run by ``make signoff``::

    SCAN SHIFT PASS: 16 chains, 685 bits shifted
    RESET SIM PASS: 12123 output samples known after reset
    check_floorplan: pass
    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 0.0% (not judged)
    CLOCK TREE PASS: latency at most 339.4 ps (limit 444), skew at most 61.2 ps (limit 89)

Leakage ECO
-----------

The ECO stage (``make leak-eco``, four sessions on 4 threads, 15 minutes in
all) swapped cells of the closed database from LVT to RVT in
order of slack, with the clock tree and the synchronizer flops left alone.
Its own report (``build/sre_leak/reports/7_leak_func_check.rpt``)::

    closed standard cells 68465: SLVT 50 (0.1%) LVT 68403 (99.9%) RVT 12 (0.0%)
    closed leakage at TT: standard cells 0.0657 mW, macros 0.7734 mW (estimate)
    49734 cells swapped, at 139 s
    eco standard cells 68465: SLVT 50 (0.1%) LVT 18669 (27.3%) RVT 49746 (72.7%)
    eco leakage at TT: standard cells 0.0331 mW, macros 0.7734 mW (estimate)
    DEF against the closed database: 49734 components changed flavour, 0 other lines differ
    SPEF against the closed database: 162942 lines name a swapped master, 0 other lines differ

The accumulate loops of the four engines (800 registers) keep their setup
well clear: 188.5 to 137.8 ps at SS, 376.5 to 352.7 ps at TT, 480.1 to
467.8 ps at FF. ``make compare-slack`` timed both databases with their
extracted parasitics, corner by corner::

    mode   corner check   closed (ps)     eco (ps)     change
    func   SS     setup        39.696       40.498     +0.802
    func   SS     hold         26.130       26.130     +0.000
    func   TT     setup       163.486      164.207     +0.721
    func   TT     hold         18.326       18.326     +0.000
    func   FF     setup       211.316      212.113     +0.797
    func   FF     hold         12.123       12.190     +0.067
    shift  SS     setup       380.034      380.034     +0.000
    shift  SS     hold         36.848       36.848     +0.000
    shift  TT     setup       516.300      516.300     +0.000
    shift  TT     hold         21.114       21.114     +0.000
    shift  FF     setup       580.257      580.257     +0.000
    shift  FF     hold         12.190       12.190     +0.000
    SLACK COMPARE PASS: no worst slack is lower on build/sre_leak/7_leak.odb in func or shift mode at SS, TT, FF

``signoff run signoff/sre_leak.toml --record``::

    SIGNOFF PASS sre_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check, with the closed database as the start, found 0
changes in ports, pins, pin order, outline, logic, placement, clock tree and
each of the layers M1 to M9 and their vias: 49,734 cells resized, none moved
and no wire rerouted. Sign-off read leakage at TT as 0.847 mW before and
0.809 mW after, most of it the memories' typical views (an estimate), and
the workload's power as 67.95 and 66.95 mW. Hold is +12.2 ps at FF, setup
+40.5 ps at SS, port skew 33.4 ps and the static drop 1.42% (9.9 mV). The
own checks on the ECO database::

    VT MIX PASS: SLVT 0.1% (at most 25%), RVT 72.7% (at least 30%)
    check_floorplan: pass

The ECO's run counts mutants by the design's own bench alone (90%, 90%),
because ``signoff/sre_leak.toml`` names no extra bench.

Views
-----

``make views`` wrote the GDS, LEF, netlist, SPEF, the SDC of each mode and
the timing models of both modes at SS, TT and FF from the ECO's database,
each model in a session with its corner alone, and ``make check-views`` read
them back (``VIEWS CHECK PASS: func``, ``VIEWS CHECK PASS: shift``). The
functional models give::

    port                                 arc     clock                   SS                TT                FF
    clk                                  tree    clk          208.4 / 290.6     155.0 / 225.1     124.7 / 186.5
    csr_clk                              tree    csr_clk      128.7 / 162.8      95.0 / 120.5       76.1 / 99.1
    res_data                             out     clk          588.1 / 477.9     414.2 / 349.9     315.0 / 274.2
    s_data                               in      clk           84.2 / 100.9       16.4 / 97.0      -15.5 / 91.9

Not checked here: the views in a top (no top-level placement, flat timing,
DRC or LVS with this block has been run).


Layout
------

``runs/layout_final.png`` is drawn by the finish stage from R12's final
database, with the cells coloured by unit, the memories, the upper levels of
the clock tree and the pins. The floorplan is R10's: the placement is the
same database.

Release runs
------------

At commit 8558a5a, which records this run and removes the pending list,
``signoff run --release`` ran on both configurations against R12's build
folder, each with its own output folder::

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared 18 items of each with ``runs/signoff.csv``
and passed; the figures equal the recorded run's.
