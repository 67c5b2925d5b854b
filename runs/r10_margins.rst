R10: margin pass
================

Commit 7a25d5a and its ECO fixes up to 477dc34, flow at 8 threads, the
frozen RTL of commit 12ec628. ``make signoff SIGNOFF_ARGS=--record`` ran in
a fresh clone with an empty build folder. The stages up to routing ran
once; the ECO stage was changed three times after it failed (below), and
``make`` then reran the ECO stage alone, because no input of an earlier
stage changed.

The pass carries the fixes that run R9's record traced: each engine's NCO
registers fixed beside its engine for a second global placement, the
spectrum memories hung three tree levels above the leaves, each scan chain's
ends swapped for flops clocked near the mean, and hold repaired to 12 ps in
the ECO stage.

Stages
------

============ ========= ========= ========== ========== ============ ======
Stage        WNS SS    TNS SS    Hold SS    Hold FF    Cells        Area
             (ps)      (ps)      (ps)       (ps)       (taps incl.) (µm²)
============ ========= ========= ========== ========== ============ ======
Placement    +26.4     0         --         --         68,009       8,329
R8           +31.8     0         --         --         67,454       8,284
Clock tree   +28.1     0         +31.6      +6.7       71,467       8,757
R8           +24.9     0         +22.7      +9.7       71,341       8,755
Global route +14.9     0         +16.7      +15.0      71,791       8,790
R8           +4.3      0         +15.6      +15.0      71,401       8,761
Route        +47.6     0         +0.1       +4.6       71,791       8,790
R8           +9.9      0         +22.5      +5.1       71,401       8,761
============ ========= ========= ========== ========== ============ ======

Area is the design area of the stage report less the macros' 4,213 µm².
The clock tree has 870 buffers (R8: 865), and hold repair placed 2,575 cells
at the tree and 2,893 after global route (R8: 3,010 and 3,070). Detailed
routing reached 0 markers. The NCOs moved beside their engines::

    NCO engine 0: 48 registers fixed at (35.3, 192.1) beside 18 digit registers
    NCO engine 2: 48 registers fixed at (46.7, 28.1) beside 18 digit registers

and each chain end was replaced where it lay more than 10 ps from the mean::

    SCAN chain 15 first flop engine_accumulator_i\[339\]$_DFF_P_ 22.3 ps from the mean, replaced by g_engine\[0\].u_engine.phase\[9\]$_SDFF_PP0_ at 15.6 ps

ECO stage
---------

The ECO stage found 20 endpoints under the 12 ps hold margin and inserted
18 hold cells, split one capture leaf, and then stopped in detailed routing::

    ECO split clknet_leaf_10_capture_clk (10 sinks, 134.2 ps at SS) into groups of 6, 4
    [INFO RSZ-0032] Inserted 18 hold buffers.
    ECO 1015 nets to route again
    [ERROR DRT-1231] Pin u_lag.lagged\[1\]\[22\]$_SDFF_PN0_/SE does not have access point

The pin's net (a branch of the scan enable) was not among the nets to route.
Three changes followed:

- Unchanged cells are locked around the ECO's legalization, and the new
  ones keep a free site on each side. Only 21 nets then went back to the
  router, which stopped on the same pin.
- Retried in the same session after destroying that pin's net, the router
  counted the first attempt's markers again (203, 126, then 329) and was
  stopped.
- The Makefile now runs the stage again from the routed database with the
  pins that the log named, whose nets are routed again. Each attempt named a
  new pin of an untouched net (``g_engine[3].u_engine.pair_i[30]/SI``, then
  ``u_csr.f_step[6]/SI``).

The cause is not found. R8's ECO, on another placement, routed 514 nets
without it. The third attempt, with those three nets routed again (24 nets
in all), reached 0 markers in four iterations, and the run went on.

Sign-off
--------

``signoff run signoff/sre.toml --record`` on R10's final database ended::

    SIGNOFF PASS sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================= ================ ================
Figure            R9 (= R8)        R10
================= ================ ================
Setup slack, SS   +12.3 ps         +45.5 ps
Hold slack, FF    +5.0 ps          +8.6 ps
Port skew, clk    43.8 ps          35.8 ps (limit 44.4)
Clock slew, TT    26.6 ps          39.5 ps
Static drop, VDD  1.88%            1.46% (10.2 mV)
Power, TT         68.0 mW          68.0 mW
Cell area         8,664 µm²        8,695 µm²
================= ================ ================

The worst hold is now a scan shift path in ``u_capture_x`` (``write_data[89]``
to ``write_data[92]``, +8.6 ps at FF), between leaves of the capture branch
that the ECO split; the spectrum memories no longer lead. The worst port
register is ``u_capture_y.write_data[13]``, 35.8 ps after the mean at SS, on
the capture branch as well. Both miss the hand-off margins (10 ps of hold,
10 ps inside the port skew bound) by 1.4 ps and stay in
``signoff/pending``. The ECO's hold repair to 12 ps is judged on the
parasitics from before its wires are routed again, which is the likely
cause of the first; the leaf split, which moves these registers' clock
after the tree was balanced, is the common factor of both.

The own checks on R10's final database then ran::

    SCAN SHIFT FAIL: 2 of 16 chains wrong, 0 unknown outputs
    chain 13   416 flops, inverting 0  (expected  417, 1)  FAIL
    chain 14   417 flops, inverting 1  (expected  418, 0)  FAIL
    RESET SIM PASS: 12123 output samples known after reset

Chains 13 and 14 shift one flop fewer than the chain report says. Both had
their first and last flops swapped by the new chain-end step after the
tree, so that step most likely lost a flop from each chain or wrote the
report wrongly; the cause is not yet found. Their scan_out ports are driven
through port buffers, so a port left on the old tail is not the cause. R10
is therefore not signed off as a whole, although the sign-off command
passed: the command does not trace chains. The other own checks had not
finished when this record was written, and the leakage ECO and the views
have not run on R10's database. The layout picture of R10 is
``runs/layout_final.png``: the NCO registers no longer sit at the north edge.
