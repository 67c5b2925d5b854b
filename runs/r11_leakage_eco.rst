R11: leakage ECO on R8's closed database
==========================================

The closed database of R8 (``6_final.odb`` and its extraction
``6_final.spef``) was taken as it stood. ``make leak-eco`` swapped its LVT
cells for their RVT twins of the same footprint wherever timing allowed, and
wrote ``build/sre_leak/7_leak.odb`` with its DEF, netlist, SPEF and GDS. No
cell was placed, moved or routed again. The stage ran on 4 threads in
13.0 minutes on a shared machine (14.6 minutes on 2 threads), and gave the
same 51,670 swaps both times.

Method
------

The stage runs in four OpenROAD sessions, each of which reads the closed
database at SS, TT and FF with the final extraction for each corner and one
sign-off mode's constraints, timed as sign-off times them (on-chip
variation, recovery, removal and clock gating checks):

- Shift mode marks the cells on or beside each shift path within 250 ps
  (setup) or 2 ps (hold) of the shift worst. 78 paths kept 1,531 cells out.
  Without this window a first trial had to take 127 swaps back in shift
  mode, on the crossing from ``u_core_reset_sync.reset_n_sync`` into
  ``u_cdc.u_core_reset``, whose shift slack fell from 414.8 to 389.1 ps.
- Functional mode swaps in six rounds, the cells with most setup slack
  first. A swapped cell must keep 10 ps over the closed worst setup at every
  corner, no slew or capacitance limit may break, and no scene's worst setup
  or hold may fall. Where a worst slack fell, the swaps on or beside that
  path went back.
- Shift mode makes the swaps again and checks its own worst slacks. None
  went back.
- Functional mode times the swaps that stand, then writes the views and
  compares them with the closed database.

The clock tree (878 buffers and gates) and all 6,692 flops keep LVT. In a
trial that swapped flops too, the lighter RVT clock pin moved clock
arrivals enough to lower the worst hold at FF from 5.045 to 4.798 ps, and
the port registers' spread about the mean stands 0.6 ps inside its limit.
The synchronizer flops would keep LVT in any case, for their MTBF.

Two effects decided the method. The timer carries the worst slew at a pin
from any of its inputs, so a swap beside a path slowed the path through a
side input. The first 17,600 swaps moved the worst setup at SS from 13.019
to 12.442 ps with no swap on that path::

    <   20.515 1114.004 ^ _120960_/Y (OA21x2_ASAP7_75t_SL)
    >   20.730 1114.393 ^ _120960_/Y (OA21x2_ASAP7_75t_SL)
    ...
                13.019   slack (MET)
    >           12.442   slack (MET)

A swapped cell's lighter input also speeds the neighbours on its net, which
lowered worst hold. Both were cured by taking back the swaps within one net
of the path that lost.

The stage's own checks on the result::

    DEF against the closed database: 51670 components changed flavour, 0 other lines differ
    SPEF against the closed database: 169557 lines name a swapped master, 0 other lines differ

The wire rectangles streamed into the GDS equal R8's file byte for byte.

Results
-------

================================ ============= =============
Figure                           R8 (closed)   R11 (ECO)
================================ ============= =============
Standard cells                   68,064        68,064
SLVT                             29 (0.0%)     29 (0.0%)
LVT                              68,023        16,353 (24.0%)
RVT                              12 (0.0%)     51,682 (75.9%)
Leakage at TT, sign-off          0.846 mW      0.807 mW
Leakage at TT, standard cells    0.0649 mW     0.0313 mW
Leakage at TT, macros (estimate) 0.7734 mW     0.7734 mW
Power at TT, sign-off            67.98 mW      66.94 mW
Static drop                      1.88%         1.86%
Port skew, clk                   43.8 ps       43.8 ps
================================ ============= =============

Sign-off's leakage comes from its power check on the workload. The split
into standard cells and macros is the stage's own, from OpenSTA at TT with
default activity. The macros' figure rests on the fakeram typical views
and is an estimate; their leakage dominates and does not change.

Worst slack in ps, from ``scripts/compare_slack.tcl`` (flow extraction, both
databases timed alike) and from sign-off (its own extraction):

====== ====== ===== ========= ========= ========== ==========
Mode   Corner Check Own, R8   Own, R11  Sign-off R8 Sign-off R11
====== ====== ===== ========= ========= ========== ==========
func   SS     setup 13.019    14.165    12.307     13.453
func   SS     hold  25.679    25.679    25.272     25.272
func   TT     setup 137.157   138.077   139.026    139.946
func   TT     hold  15.440    15.440    15.440     15.440
func   FF     setup 204.683   205.439   204.760    205.516
func   FF     hold  5.045     8.212     5.045      8.212
shift  SS     setup 414.810   414.810   414.810    414.810
shift  SS     hold  36.109    36.109    25.272     25.272
shift  TT     setup 559.252   559.252   559.252    559.252
shift  TT     hold  22.228    22.228    15.440     15.440
shift  FF     setup 640.638   640.638   640.638    640.638
shift  FF     hold  13.553    13.553    5.045      8.212
====== ====== ===== ========= ========= ========== ==========

No figure fell. Setup rose at SS because swaps beside the SLVT path into
``ingress_ready`` went back and left lighter loads than before. In shift
mode OpenSTA stops the clock at the kit's clock gates, whose test enable is
held at 1, so the own figures leave out the gated registers. Their shift
paths are the functional ones at a 10 ns period with the same hold checks,
and sign-off, which times them, gives the same hold in both modes.

The accumulate loops (register to register over the 800
``engine_accumulator`` flops of the 16 loops) lost most:

====== ============ ============
Corner R8 (ps)      R11 (ps)
====== ============ ============
SS     +207.9       +117.1
TT     +393.8       +346.3
FF     +496.4       +474.5
====== ============ ============

Sign-off
--------

``signoff run signoff/sre_leak.toml -j 2`` on this database and GDS passed
29 checks and failed only ``record``, both times it ran (59 minutes each on
the shared machine)::

    PASS  frozen       24 of 24 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sre_leak: run once with --record, and commit it
    SIGNOFF FAIL sre_leak (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Between the two runs, ``--record --only`` on the checks that give the main
figures wrote 16 rows for ``sre_leak`` (setup 0.013453 ns, hold 0.008212 ns,
power 66.9424 mW, the rest equal to R8's). They were not committed, and the
second run found no row because ``runs/signoff.csv`` had been rewritten in
the meantime, so the configuration is not yet signed off.

The frozen check gave cells resized 51,670, cells moved 0, added 0,
removed 0 and nets rerouted 0, with ports, pins, pin order, outline, logic,
placement, clock tree and the wires, vias and fill of M1 to M9 kept. The
project's own checks on the ECO database passed: the Vt mix with
``LEAKAGE_ECO=1`` (SLVT 0.0%, RVT 75.9%, at least 30%), the floorplan and pin
order, and the slack comparison. The comparison was seen to fail on its bad
input, R8's database with every LVT cell swapped to RVT.

Not checked
-----------

- The own shift figures leave out the registers behind clock gates, as
  described above; only sign-off times them.
- SRAM timing and leakage rest on typical-only views, so every path into or
  out of a memory and the macro leakage are estimates.
- The DRC deck ran on 56 of the die's 276 windows, as sign-off draws them.
- Dynamic power was not a target; it fell by 1.0 mW with the slower cells.
- The ECO was run on R8's database only. The flow at the current commit
  builds a different database, on which the stage has not run.

