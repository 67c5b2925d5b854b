R16: the 1.25 GHz grade closed
==============================

R16 is the first build of the 1.25 GHz grade (``GRADE=sre_1g25``, clk at
800 ps, 360 ps into the sample port and 320 ps out of the result bus). It
ran ``make GRADE=sre_1g25 signoff-grade`` in the working checkout, started
at commit 6f77d04 with OpenROAD at 6 threads, beside run R17 of the
1.125 GHz grade. Its clock tree stage was not run again: a trial of the same
commands, stopped after the tree, had written ``4_cts.odb`` from a placed
database and scripts of the same content, and the stage's content stamp
matched it. The make was stopped once as the finish stage began and
restarted with ``SIGNOFF_ARGS=--record``, because the grade had no recorded
figures yet. The stage inputs of synthesis to the finish stage are those of
commit 9568ba5, and the leakage ECO and the views ran on that commit's
scripts.

Cause and change
----------------

At 800 ps, release 1.1's closed database failed 140 endpoints by up to
49.2 ps (``runs/grade_1g25_paths.rst``): the lag products (122),
``power_select`` (13), the accumulate loops and the power units (2 each).
The placed database, repaired for 888.8 ps, failed only ``power_select``
and the lag products, so we changed only what the grade needs:

- The SDCs take the grade's period and budgets from one table, so
  placement, the tree, routing and the ECO repair against 800 ps. Repair
  at placement closed the lag products (+27.0 ps at placement, 20 cells
  deep) with 24 SLVT cells.
- ``power_select`` moves from (65.1, 102.1) µm, where the timing-driven
  placer left it, to the centroid of its 482 loads at (70.8, 74.4) µm,
  before its fan-out is buffered, and its clock pin is hung one buffer above
  its leaf (``clknet_leaf_87_clk_regs`` to ``clknet_3_2_0_clk_regs``). Its
  class went from −52.5 to +56.4 ps at placement and from −49.2 to +47.9 ps
  closed, with 23.2 ps of skew against its worst path instead of 73.0 ps.
- Routed setup is repaired to 12 ps. The ECO's setup repair found nothing
  to do (+32.2 ps routed).

Stages
------

============ ======== ======== ========= ====== ============================
Stage        WNS (ps) TNS (ps) Hold (ps) SLVT   Note
============ ======== ======== ========= ====== ============================
placement    +27.0    0        --        24     68,389 cells, ideal clocks
clock tree   +30.0    0        +12.5     44     2,726 hold cells
global route +10.5    0        +14.7     52     +1.8 ps before repair
det. route   +32.2    0        +7.7      52     0 violations
ECO          +31.9    0        +12.2     52     8 buffers, 47 nets rerouted
sign-off     +19.2    0        +12.4     52     all checks pass
============ ======== ======== ========= ====== ============================

The flow's stage reports read register paths at +31.9 ps. Sign-off's worst
setup path is the sample-port input ``res_ready`` into ``message_busy`` at
+19.2 ps, which ``scripts/grade_paths.tcl`` also reads on the closed
database. We have not traced why the finish stage's own report reads that
path above +31.9 ps.

Closed database by class
------------------------

``scripts/grade_paths.tcl`` on ``6_final.odb`` with its parasitics::

    # setup at SS, grade sre_1g25, clk period 800 ps
    # database build/measure/r16/6_final.odb, parasitics build/measure/r16/6_final.spef, propagated clocks
    class          endpoints       < 0   < 10 ps  worst_ps  depth  wire_%  skew_ps  worst path
    crossing             273         0         0     354.5      4      39    169.9  u_core_reset_sync.reset_n_sync$_DFF_P_ -> u_cdc.u_core_reset.first_stage$_DFF_P_
    sample_port          341         0         0      19.2      4      11        -  res_ready -> message_busy$_SDFFE_PN0P_
    result_bus           129         0         0     146.9      4      27      4.3  u_core_reset_sync.reset_n_sync$_DFF_P_ -> res_valid
    register_port        137         0         0     426.8      3       0        -  csr_rst_n -> u_csr_reset_sync.u_sync.first_stage$_DFF_P_
    reset                  1         0         0     294.6      3       0        -  rst_n -> u_core_reset_sync.u_sync.first_stage$_DFF_P_
    scan_port             30         0         0     132.2      3       2        -  scan_in[4] -> engine_accumulator_i[360]$_DFF_P_
    capture_read         539         0         0     206.3      6      16     35.6  u_capture_x.write_enable$_SDFF_PN0_ -> u_capture_x.u_macro
    capture_write         33         0         0     225.5      6      18     29.5  read_address[3]$_SDFFE_PP0P_ -> u_capture_x.u_macro
    spectrum             163         0         0     350.9      4       3     70.4  g_power[3].u_power.power_word[28]$_DFF_P_ -> u_spectrum_3.u_macro
    power_select         106         0         0      47.9     14      10     23.2  g_power[0].u_power.select[1]$_DFFE_PP_ -> g_power[0].u_power.eighteen[258]$_DFF_P_
    accumulate          1592         0         0      51.8     12      18     21.3  g_engine[0].u_engine.rotated_first$_SDFF_PN0_ -> engine_accumulator_i[416]$_DFF_P_
    power_units          932         0         0      43.7     18       1     31.7  g_power[3].u_power.magnitude_i[10]$_DFF_P_ -> g_power[3].u_power.pair[42]$_DFF_P_
    lag_broadcast         39         0         0     535.5      1       0     67.0  u_lag.part_i[49]$_DFF_P_ -> g_engine[1].u_engine.pair_q[68]$_DFF_P_
    nco_tables           328         0         0      49.5     16       2     36.4  g_engine[0].u_engine.cosine_index[2]$_SDFF_PP0_ -> g_engine[0].u_engine.cosine_digit[0][7]$_DFF_P_
    engine_rotate       3415         0         0      46.1     15       1     51.8  g_engine[3].u_engine.cosine_digit[0][5]$_DFF_P_ -> g_engine[3].u_engine.pair_i[25]$_DFF_P_
    lag_products        3104         0         0      32.1     17       4     63.2  u_lag.current_q[4]$_DFF_P_ -> u_lag.product_q[46]$_DFF_P_
    register_bank       1100         0         0     504.9      2       1     50.5  peak_address[1]$_DFFE_PP_ -> hold_zoom2[1]$_DFF_P_
    control             1953         0         0      47.5     15       5     39.0  peak_power[21]$_DFFE_PP_ -> peak_frequency[1]$_DFFE_PP_
    # endpoints timed 14215, under 0: 0, worst 19.2 ps

Sign-off
--------

``signoff run signoff/sre_1g25.toml --record`` ended ``SIGNOFF PASS
sre_1g25: 28 passed`` (not applicable: frozen, antenna, rebuilt, levels,
faults, record), and wrote the grade's 16 figures to ``runs/signoff.csv``.

============================ ================= ===========================
Figure                       R16               Hand-off margin
============================ ================= ===========================
Setup at SS                  +19.2 ps          at least 10 ps
Hold, both modes, worst (FF) +12.4 ps          at least 10 ps
Port skew, clk, SS/TT/FF     21.0/18.4/17.0 ps at most 30 ps (bound 40 ps)
Clock slew at TT             26.5 ps           at most 60 ps
Static IR drop               1.97% (13.8 mV)   at most 3%
Power on the workload at TT  75.64 mW          estimate
Clock insertion, skew (own)  325.1, 50.4 ps    at most 400, 80 ps
============================ ================= ===========================

The power check printed the workload's clocks: ``the workload
test=workload runs clk at 0.8 ns, and the mode func signs it off at 0.8
ns`` (DR-14). The grade's design file runs the bench at 800 ps, and its
mutant run lost one control mutant that the 1.125 GHz grade's run kills:
survivor 90, ``abort_ack`` stuck at 0 in ``rtl/sre_ctrl.sv``. Control
mutants reach 85.0% by the own bench alone (95.0% with the clock gate rule
bench), above the 70% bar. The bench is locked for this grade, so no test
was added.

Own checks on the closed database: scan shift through all 16 chains (685
bits), the four-state reset simulation, floorplan and pin order, Vt mix
(SLVT 0.1%) and the clock tree passed.

Leakage ECO and views
---------------------

The ECO took SLVT to LVT first and then LVT to RVT (``leak_swaps``). Of 38
SLVT candidates, 6 went to LVT; the others lie on the paths that needed
them. 44,205 LVT cells went to RVT::

    SLVT to LVT, 38 candidates; kept 0 clock tree cells, 10 flops, 4 in the shift window
    44210 cells swapped (SLVT to LVT 6, LVT to RVT 44205), at 101 s
    eco standard cells 68752: SLVT 46 (0.1%) LVT 24489 (35.6%) RVT 44217 (64.3%)
    eco leakage at TT: standard cells 0.0378 mW, macros 0.7734 mW (estimate)
    SLACK COMPARE PASS: no worst slack is lower on build/sre_1g25_leak/7_leak.odb in func or shift mode at SS, TT, FF

The views were written from the ECO's database. ``check-views`` passed in
both modes, ``check-pins`` passed (``PIN COMPARE PASS: 440 pins of sre
(111.78 BY 221.4) and the order of 438 signal pins match views/sre.lef and
views/pin_order.txt``; the grade's LEF and pin order are byte-identical to
the 1.125 GHz grade's), and the model correlation passed (``10236 arcs, none
more than 0.5 ps optimistic``). The first sign-off run of
``signoff/sre_1g25_leak.toml`` failed only ``rebuilt``, because
``views/sre_1g25/`` did not exist yet. The views were committed (dd09c8f)
and ``make GRADE=sre_1g25 signoff-leak SIGNOFF_ARGS=--record`` ended
``SIGNOFF PASS sre_1g25_leak: 30 passed`` with ``rebuilt`` 16 of 16, setup
+19.2 ps, hold +12.4 ps, IR drop 1.93% and 74.67 mW.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed at 9568ba5
in 15 minutes, with both grades through placement side by side.

Not done here: the clean two-grade ``make signoff`` from a fresh clone, and
``signoff run --release``. R16 is not a clean build, because its clock tree
stage was taken from the trial and its make was restarted once.
