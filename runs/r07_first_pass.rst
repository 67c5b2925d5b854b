R7: first full pass and the first whole sign-off run
=====================================================

Commit 6b9f77e, flow at 8 threads. The RTL is the one of commit a6e9d2c, and
synthesis merges the Liberty files for ABC (R5). The stages ran on the
derived die of 114.858 µm × 227.610 µm (51.1% routed utilization).

Stages
------

============ ========= ========= ========== ========== ============ ======
Stage        WNS SS    TNS SS    Hold SS    Hold FF    Cells        Area
             (ps)      (ps)      (ps)       (ps)       (taps incl.) (µm²)
============ ========= ========= ========== ========== ============ ======
Placement    +26.5     0         --         --         67,468       8,277
Clock tree   +27.5     0         +22.5      +13.1      71,115       8,724
Global route +6.1      0         +24.9      +15.0      71,459       8,759
Route        +24.4     0         +24.9      +9.7       71,459       8,759
============ ========= ========= ========== ========== ============ ======

The tree has 869 buffers and the hold repair 3,106 cells. Its skew at the
registers, from placement parasitics, is 65.6 ps at SS over insertion delays
of 318 to 384 ps. Global routing ended without overflow. Detailed routing
reached 2 markers in its fifth iteration and kept them to the end::

    violation type: Metal Spacing
        srcs: inst:u_spectrum_0.u_macro net:u_spectrum_1.macro_data\[0\]
        bbox = (89.1940, 113.8080) - (89.2180, 113.8560) on Layer M4

The two memories of each spectrum column were abutted. The lowest pin of
the northern one lies 48 nm from the southern one's M4 obstruction, under
the spacing rule, so no route to it is clean. The ECO stage found no setup
or hold to repair at SS and FF on the extracted parasitics. Its marker
parser missed the two nets, whose names carry escapes, so nothing was
routed again.

Sign-off
--------

``signoff run signoff/sre.toml --record`` on this database and its GDS (both
modes, SS, TT and FF, extracted parasitics) ended ``SIGNOFF FAIL``: 21 checks
passed, 7 failed, and 6 had nothing to judge. Its figures are in
``runs/signoff.csv``, which ``--record`` wrote.

================= ========================================================
Figure            R7
================= ========================================================
Setup slack       +19.2 ps (func, SS, ``s_first`` to ``ingress_ready``)
Hold slack, func  +9.7 ps (FF), +25.4 ps (SS)
Hold slack, shift −43.9 ps (SS), −33.5 ps (FF), ``rst_n`` to the first stage
                  of the core reset synchronizer, 2 endpoints
Power             67.9 mW at TT on the workload
Static drop       7.61% on VDD, 6.21% on VSS, at ``u_spectrum_2``
Port skew         25.4 ps (clk, limit 44.4 ps)
Cells, synthesis  65,182
Cell area         8,656 µm²
Cycles per pass   2,059.9 (goal at most 2,090)
================= ========================================================

Passed: lock, size, structure, design, crossings, equiv, bench, coverage,
grid, placement, parasitics, corners, macros, power, exceptions,
constrained, sdc, gatesim (20 of 20 on both netlists), mutants, goals and
lock. Failed, with what we found:

- ``routing`` and ``drc``: thousands of corner-spacing markers on M2 to M4,
  20,323 of ``V1.M2.EN.2`` and a few end-of-line markers, where the router
  had reported 2. The checker notes that no wire has a patch. The ECO stage
  extracted parasitics before it wrote its database, and extraction drops the
  router's patches. The route's own 2 markers (M4 spacing at the spectrum
  columns) are in ``routing`` too.
- ``lvs`` and ``drc``, item ``gds/wires``: 11 M2 stubs of the database are
  missing from the GDS. Each ends a route with a 3 nm segment and no
  extension (``( 57000 * ) ( 56997 * 0 )``), and KLayout's DEF reader warns
  that it joins such paths. Opens and shorts are clean.
- ``ir``: 53.2 mV (7.6%) on VDD and 43.4 mV on VSS, against 21 mV. The drop
  is 10 to 15 mV over most of the core and 20 to 53 mV over the spectrum
  memories and the logic south of them. With M7 to M9 at a 21.6 µm pitch,
  the last M9 strap of each rail lies 14 to 22 µm west of the east column.
- ``slack``: hold in shift mode at the two reset synchronizers' first stages
  (``rst_n`` −43.9 ps, ``csr_rst_n`` −21.1 ps at FF). In shift mode the reset
  pins are inputs timed at the mean clock arrival, and these flops are clocked
  up to 55 ps after it. The flow times the functional mode, where the resets
  are crossings without a hold check.
- ``clocks``: clock slew of 76.2 ps at TT (limit 60 ps) at 11 registers, all
  on one leaf net that spans both capture memories (195 µm). Every other leaf
  stays under 36 ps at SS.
- ``electrical``: 30 pins up to 9 ps over the kit's 320 ps slew at SS, on two
  high-fanout nets, which the flow's estimate had kept under the limit.

The project's own checks passed on the final database: scan shift through
all 16 chains (685 bits), the four-state reset simulation (12,123 output
samples known), the floorplan (51.1% utilization, pin order and sides,
macros, keep-outs, chains, layers, supplies), the Vt mix (SLVT 0.2%, RVT not
judged before the leakage ECO) and the clock tree on the extracted
parasitics (clk insertion at most 353.1 ps, skew at most 60.0 ps). The
floorplan check first failed on the sample pins' alignment, because its
search from a pin to the write pin stopped after five cells, and the hold
buffers of the tree put more between them; it now searches sixteen.

Fixes for the next pass (run R8)
--------------------------------

- A 1.08 µm gap between the two memories of each spectrum column, and the
  outline fixed at 54% of the routed area (specification, floorplan).
- M7 to M9 straps at 10.8 µm.
- The ECO stage reads the route's parasitics instead of extracting, and its
  marker parser keeps escaped names.
- ECO edits: ``repair_design`` with a 10% slew margin, two delay cells in
  front of each reset synchronizer's first stage, and leaf nets with clock
  slew over 50 ps at SS cut into groups of at most 40 µm.
- The stream adds every routed segment of the database as a rectangle, so
  the joined path ends keep their metal.
