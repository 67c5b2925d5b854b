R2: ABC script and the accumulate loops
========================================

The first placements used ORFS's ``abc_speed.script``. Its worst paths were the
accumulate loops, mapped as near-ripple chains of about 810 ps at placement,
and the four-way lag sum of the peak tracker, −54.5 ps before placement at
E = 4. The ``-D`` period reaches neither ORFS script, so ABC was not aiming at
888.8 ps at all.

ORFS's ``abc_area.script`` is the one that maps for delay. With it, the same
RTL at E = 4 went from −54.5 ps to +138.7 ps before placement, for 65,188 cells
against 60,552 (+7.7%, buffers and ties included).

========================= ============ =============
Script                    cells        WNS before placement
========================= ============ =============
``abc_speed.script``      60,552       −54.5 ps
``abc_area.script``       65,188       +138.7 ps
========================= ============ =============

Decision: synthesis uses ``abc_area.script`` (``flow/stages/synth.tcl``).
