R9: clean rebuild of R8
=======================

Commit 68d49fa, which holds R8's design and flow with the new locked limits
(``s_first`` in the sample port's budget and a goal of at most 24,750 µm² of
die). ``make signoff`` ran in a fresh clone with an empty build folder, at 8
threads, from 21:30 to 23:38 while other work shared the machine. It ended::

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 16 chains, 685 bits shifted
    RESET SIM PASS: 12123 output samples known after reset
    check_floorplan: pass
    VT MIX PASS: SLVT 0.0% (at most 25%), RVT 0.0% (not judged)
    CLOCK TREE PASS: latency at most 365.0 ps (limit 444), skew at most 73.1 ps (limit 89)

Reproduction
------------

Every database, the synthesized netlist and the final netlist are equal to
R8's byte for byte (MD5 of ``1_synth.v``, ``2_floorplan.odb`` to
``6_final.odb`` and ``6_final.v``). The GDS has R8's size and differs in 588
bytes, from byte 18 on, where the stream's header holds its dates; its
shapes were not compared apart from that. The ``record`` check compared the
run's 18 figures with ``runs/signoff.csv`` from R8 and passed, with setup
+12.3 ps at SS and hold +5.0 ps at FF as before.

The stage stamps now list each stage's inputs as its script names them,
followed through every file it sources or runs (``scripts/stage_inputs.py``),
so a change to a shared procedure file reruns each stage that reads it.

============ ========= =====================================================
Stage        Wall time Note
============ ========= =====================================================
Synthesis    1.5 min
Floorplan    0.3 min
Global place 2.4 min
Placement    1.0 min
Clock tree   3.3 min
Global route 9.0 min
Route        47 min    R8: 31 min; the machine was shared here
ECO          37 min    514 nets routed again
Final        3.1 min
Sign-off     17 min    whole ``signoff run``
Own checks   6 min
============ ========= =====================================================

Findings on R8's layout
-----------------------

The R8 database was drawn by the new picture generator
(``runs/layout_units_r8.png``), with the cells coloured by unit. Read
against the data flow:

- The capture memories sit on the west edge, the ingress registers against
  their east faces, and the lag unit between the two read sides, as planned.
- Engine 0 placed north of the lag unit, engine 1 east of it beside
  ``u_spectrum_0``, and engines 2 and 3 south. The plan asked for two north
  and two south. Each engine sits against the lag bus and within about 60 µm
  of the power units, so this was left as the placer chose.
- The power units surround the spectrum memories, and the peak tracker,
  controller, register port and crossings take the north-east strip.
- All four engines' NCOs (frequency, phase and cosine index registers, 48 a
  engine) sat beside the controller at the north edge (y 195 to 209 µm), up
  to 180 µm from their engines, because the 24-bit frequency word from the
  controller outweighs the six index bits that reach the engine. They were
  clocked from the far end of their engine's gated branch, up to 43.8 ps
  after the mean at SS.
- The result port's holding and output registers sit in the middle, beside
  the peak tracker, 55 to 63 µm from their west-edge pins. The serializer's
  64 bits cross that distance whichever side it sits on, and next to the
  holding registers the 187-bit holding bank stays local. The output budget
  is met with 170 ps to spare (``output_setup``), so this was left.

The port skew of 43.8 ps came from one register: scan chain 15 ended on
``g_engine[2].u_engine.phase[1]``, one of those NCO registers, and a chain's
last flop is a port register of ``scan_out`` in functional mode. Of the
sample and result registers none lay more than 15.4 ps from the mean at SS.

The worst hold (+5.0 ps at FF) ran from ``g_power[2].u_power.power_word[28]``
into ``u_spectrum_2``'s ``wd_in[28]``. The power units' gated branch clocked
the launching register at 158.0 ps at FF, and the memory's own buffer at
174.5 ps, against the memory's 50 ps hold time. The spectrum memories' reads
had 564 to 571 ps of setup slack at SS, and their writes 428 to 476 ps. The
next worst were four scan shift paths in ``u_capture_x`` at +8.2 to +9.7 ps,
across leaves of the capture branch that the ECO split. Of 152 endpoints under
15 ps at FF in the flow's own timing, 125 were scan inputs (SI).

R3 named ``g_power[0].u_power.select[0]`` as a register that synthesis had
merged from four copies. The RTL holds one such register, the controller's
``power_select``, which the four power units read, and flattening names it
after the first unit's input. There are no copies to keep apart. In R9 it
heads the second to fifth worst paths at placement (+43.5 ps) and the fourth
at global route (+12.4 ps). In the final database its worst path has
+49.5 ps at SS, 56th among the clk endpoints, so it was left.

Fixes for the next run
----------------------

These went into commit 7a25d5a, and run R10 builds them from a clean
checkout:

- Global placement runs twice. The first finds each engine by its digit
  registers, and the second places the design around each engine's NCO
  registers fixed beside them. Tried on R8's floorplan to global route:
  setup +14.9 ps against +4.3 ps, 2,893 hold cells against 3,070.
- The spectrum memories hang three levels above the leaves, about 40 ps
  before the registers' mean at SS (estimated after the tree), which trades
  some of their read slack for hold at their inputs.
- After the tree, each chain's first and last flop is swapped for the flop
  among the nearest 40 of the same chain whose clock arrives closest to the
  mean. Tried on R8's placement, the chain ends lay within 23.5 ps of the
  mean at global route, against 40.0 ps.
- The ECO stage repairs hold to 12 ps, keeping setup 10 ps clear, so that
  sign-off reads at least 10 ps at every corner.

Other findings
--------------

- Mutants. A checker bound into the clock gate cell holds the engine, lag,
  power and capture gates closed while the core is idle out of reset, as the
  specification's scan and clock gating section requires. It runs as an extra
  bench and catches four of R4's five survivors (12, 18, 102, 106). With it,
  29 of 30 drawn and 20 of 20 in control logic are caught; at a release the
  extra bench does not count and the figures stay at 27 of 30 and 18 of 20.
  Survivor 23 (bit 25 of an engine's Q accumulator stuck at 0) cannot be
  caught: the offset sum of a pass stays at or below 28,311,552, under 2\
  :sup:`25`, so that bit is always 0 once a pass has started.
- Own checks. The constraint check takes its SDC from ``SDC``, and the reset
  simulation reads ``design.json`` from ``RTL_ROOT``. Each fails when its
  file is missing, and ``scripts/bad_inputs.sh`` holds a case for each.
- The scan stitch renamed nothing, so the tie net that drove the RTL's
  ``scan_out`` kept the name ``scan_out[0]`` and the netlist written at global
  placement joined it to that port. The stitch now renames it.

Not checked: the GDS's shapes against R8's beyond size and the differing
bytes.
