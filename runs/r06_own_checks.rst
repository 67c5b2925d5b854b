R6: the own checks on bad inputs
================================

The block has six checks of its own besides the sign-off command: the scan
shift simulation, the four-state reset simulation, and the Vt mix, clock tree,
floorplan and constraints scripts. Each must be seen to fail on an input that
is wrong in a known way. ``make check-bad-inputs`` runs
``scripts/bad_inputs.sh``, which makes every bad input under
``build/checks/bad_inputs`` from the placed database (``DB``, by default
``build/sre/3_place.odb``) and a copy of the RTL. It then runs each check and
requires it to fail with a line that names the fault. A check that fails for
another reason, or a bad input that cannot be made, fails the target.

We first ran it on the placed database of the mapping-only synthesis (R5),
whose netlist was wrong, and ran it again on the placed database of run R7
(67,468 cells, taps included). Both times every check failed on its bad input
with the lines below, and the target passed in about four minutes on three
cores.

Bad inputs
----------

=========== ================================================ =========================================
Check       Bad input                                        Command
=========== ================================================ =========================================
Scan shift  Netlist written from the database, SI of          ``NETLIST=…/scan_shift/sre_scan.v``
            ``hold_freq[5]`` (the middle scan flop of the     ``scripts/scan_shift/run.sh DB REPORT``
            netlist) tied to ``1'b0``
Reset       Copy of ``rtl/``, ``valid <= 1'b0`` removed from  ``RTL_ROOT=…/rtl_copy``
            the reset branch of ``sre_result``                ``scripts/reset_sim/run.sh``
Vt mix      Copy of the database with LVT cells swapped to    ``make check-vt-mix DB=…/vt_mix_slvt.odb``
            their SLVT twins until SLVT is 30.0%
Vt mix      The placed database, judged as after the leakage  ``make check-vt-mix DB=… LEAKAGE_ECO=1``
            ECO
Clock tree  The placed database, which has no tree            ``make check-clock-tree CTS_DB=…``
Floorplan   Copy with ``s_valid`` and ``s_first`` swapped on  ``make check-floorplan DB=…/floorplan_pins.odb``
            the west edge
Floorplan   Copy with ``u_capture_x`` turned from R180 to R0  ``make check-floorplan DB=…/floorplan_orient.odb``
            on the same footprint
Constraints Copy of ``flow/`` and ``constraints/`` whose      ``check_constraints.tcl`` with ``MODE=func``,
            functional SDC ends with a delay on               run from the copy
            ``get_ports {s_valid s_strobe}``
=========== ================================================ =========================================

The constraints script reads ``constraints/sre_$mode.sdc`` from the working
directory and takes no SDC path, so the bad SDC can reach it only through a
copy of the tree. A variable that names the SDC, with the mode's file as the
default, would let the copy go.

The RVT floor is judged only when ``LEAKAGE_ECO=1`` is set, and no database
after the leakage ECO exists yet, so that case uses the flag on the placed
database.

Failing lines
-------------

Scan shift::

    chain 11  pattern not seen at scan_out[11]  (expected  418, 0)  FAIL
    SCAN SHIFT FAIL: 1 of 16 chains wrong, 0 unknown outputs

Reset::

    83.472 ns  res_valid is X
    84.300 ns  res_valid is X
    RESET SIM FAIL: 1646 of 12123 output samples unknown after reset

Vt mix::

    SLVT    17051   30.0%
    VT MIX FAIL: SLVT 30.0% (at most 25%), RVT 0.0% (not judged)
    VT MIX FAIL: SLVT 0.0% (at most 25%), RVT 0.0% (at least 30%)

Clock tree::

    CLOCK TREE FAIL: a clk net drives 1634 pins, so the tree is not built (IDEAL_CLOCKS=1 before it)

Floorplan::

    FAIL  west pins in the listed order (1 out of order)
    FAIL  u_capture_x.u_macro R180 in the south-west corner of the core (R0 at 1.08 1.08)

The turned memory also failed ``signal pins on M4 tracks (267 off)``,
``sample pins level with the write pin that they feed (128 not)`` and the
VDD and VSS grid connection, because its pins and supply shapes moved with
it. The swapped pins failed the order line only.

Constraints::

    FAIL sdc: [WARNING STA-0366] port 's_strobe' not found.
    check_constraints func: 1 failures

Good inputs
-----------

=========== ============================================== =================================================
Check       Input                                          Result
=========== ============================================== =================================================
Scan shift  ``3_place.odb`` of R5                          PASS, 16 chains, lengths as in the chain report
Reset       the committed RTL                              PASS, 12,123 output samples known
Vt mix      ``3_place.odb`` of R5                          PASS, SLVT 0.0%, RVT 0.0% not judged
Clock tree  ``4_cts.odb`` of R5, parasitics from placement FAIL, clk skew 109.8 ps at SS and 93.5 ps at FF
Clock tree  ``4_cts.odb`` of R7, parasitics from placement PASS, clk skew 65.6 ps at SS, latency ≤ 383.7 ps
Floorplan   ``3_place.odb`` and ``3_1_gplace.odb`` of R5   PASS on both
Constraints ``3_place.odb`` and ``3_1_gplace.odb`` of R5   PASS in both modes on both
=========== ============================================== =================================================

The good runs on the final database of R7 are part of ``make signoff`` and
are recorded with the sign-off run.

On the tree of R5 the clock tree check failed on skew only, against the 89 ps
limit (a tenth of the period)::

    SS        317.7    351.7    427.5    109.8  engine_accumulator_q[154]$_DFF_P_/CLK
    FF        180.6    204.7    274.1     93.5  engine_accumulator_q[154]$_DFF_P_/CLK
    CLOCK TREE FAIL: clk SS skew 109.8 ps, clk FF skew 93.5 ps over the limits of 444 ps latency and 89 ps skew

Three leaf nets of engine 2 hung on one branch buffer that sat beside the
clock gate, about 80 µm south of their registers. With ``SKEW_LIMIT_PS=200``
the same database passes, which shows that the pass branch works.

``IDEAL_CLOCKS=1`` on the placed database failed on the limits, with clk
latencies of 852.8 to 6253.1 ps at SS. These are the delays of the unbuffered
nets, not ideal latencies, so that mode gives no useful figure before the
tree.

Not run
-------

- No good run of the Vt mix check with ``LEAKAGE_ECO=1``, because no database
  after the leakage ECO exists.
- The clock tree check on extracted parasitics, because no routed database
  and SPEF existed at the time.
