R17: the 1.125 GHz grade on the grade's scripts
===============================================

R17 rebuilt the 1.125 GHz grade (``GRADE=sre``) on the scripts that carry
the speed-grade parameter, to see whether the grade's changes leave the
released databases alone (DR-16). It ran ``make GRADE=sre final`` in the
working checkout from an empty ``build/sre``, started at commit 1d40f86 with
OpenROAD at 8 threads, beside R16, and was stopped once after placement and
restarted at 9568ba5, whose only change was the route lock in the Makefile.
The stage inputs equal those of 9568ba5. ``make GRADE=sre signoff-grade``
followed on the same build folder.

Databases against R14
---------------------

================ ================== ================== ====================
Database         R17 (SHA-256)      R14 (SHA-256)      Same
================ ================== ================== ====================
``3_place.odb``  f16e5d97f8e03cb0   f16e5d97f8e03cb0   yes
``4_cts.odb``    28e796ae7d484614   28e796ae7d484614   yes
``5_1_grt.odb``  295bcec16a06669e   9c376e7b9b24d5b2   no, 1,456 bytes
``5_route.odb``  842efa009230f95d   9dd13cbf410e0d2c   no
``5_2_eco.odb``  5afdfd1a1bc835a9   77b0df5e5ff28404   no
``6_final.odb``  c17a6e8c76f71396   2df9cccf81619d22   no
``6_final.v``    --                 --                 byte-identical
``6_final.def``  --                 --                 byte-identical
``6_final.spef`` --                 --                 identical but for the date
layout picture   --                 --                 byte-identical
================ ================== ================== ====================

The global route database is the first to differ. It has R14's size, its
log equals R14's but for one run time, and its 1,456 differing bytes are
short swaps of the same values, mostly in one region of the file, so the
database holds the same design in another internal order. Every later
stage reports R14's figures (setup +39.6 ps at SS, hold +11.6 ps at FF,
2,905 hold cells), and the final netlist, DEF and SPEF are those of R14.
We did not find what orders the global route's data differently. R12 and
R13 had given byte-identical databases, R14's were not compared with R13's
before the route, and R17 ran its global route beside another OpenROAD run
at 6 threads.

So the 1.125 GHz grade's design is unchanged by the grade's scripts, while
the hash comparison asked for holds only up to the clock tree.

Sign-off
--------

``make GRADE=sre signoff-grade`` (without ``--record``, so that ``record``
compares with R14's figures) ended with status 0:

- ``SIGNOFF PASS sre: 29 passed``, ``record`` matching R14's figures.
- The own checks passed: scan shift through 16 chains, reset, floorplan
  and pin order, Vt mix, clock tree (339.4 ps and 61.4 ps, limits 444 and
  89 ps).
- The leakage ECO ran on the swap setting, and its netlist, DEF and swap
  list equal R14's (49,711 swaps, 72.6% RVT). ``SLACK COMPARE PASS``.
- The views, written with the models' new limits and supply pins, equal the
  committed ``views/``. ``check-views``, ``check-pins`` and the model
  correlation passed.
- ``SIGNOFF PASS sre_leak: 31 passed``, with ``rebuilt`` 16 of 16, the
  clock gate rule bench now counted (mutants 96.7% and 100%), and
  ``record`` matching R14's figures (setup +40.7 ps, hold +11.6 ps,
  66.95 mW, IR drop 1.42%).

No class fails in this grade, so nothing was changed for it.
