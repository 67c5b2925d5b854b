Symbol-rate estimator specification
===================================

The estimator finds the symbol rate of one coherent receiver from a snapshot of
its samples. It captures a 2,048-sample dual-polarization record, forms lag
products at four lags, measures the cyclic spectrum of each lag product on a
grid of candidate frequencies and reports the frequency at which the lag-summed
power peaks. The DSP carries one estimator per receiver. We harden it flat in
ASAP7 as the level ``sre``, clocked at 1.125 GHz, with six SRAM macros and
about 52,000 placed cells.

The pins, registers and result message are specified in the interface note
(doc/interface.rst). This document gives the function, the formats, the
search, the pipeline and the physical plan.

Units
-----

=================== ====================== ==========================================================
Unit                Module                 Contents
=================== ====================== ==========================================================
Top                 ``sre``                unit instances, reset synchronizers, clock gates
Ingress             ``sre_ingress``        sample registers, record alignment, capture write
Capture memory      ``sre_capture_ram``    ``fakeram_256x128`` wrapper, one per polarization
Lag unit            ``sre_lag``            capture read, rotating lines, conjugate products, rounding
Bin engine          ``sre_engine``         NCO, 64-phase table, four rotators, eight accumulators
Power unit          ``sre_power``          rounding to 14 bits, I² + Q², read-modify-write averaging
Spectrum memory     ``sre_spectrum_ram``   ``fakeram7_256x32`` wrapper, one per lag
Peak tracker        ``sre_peak``           lag sum, running maximum, peak bin and frequency
Controller          ``sre_ctrl``           phases, passes, bin frequencies, start and abort
Result port         ``sre_result``         result holding registers and the four-beat message
Register port       ``sre_csr``            register file, start snapshot, result copy (``csr_clk``)
Crossings           ``sre_cdc``            synchronizers of the handshake levels
Wrappers            ``sre_clock_gate``,    ICG cell, two-flop synchronizer, reset synchronizer
                    ``sre_sync``,
                    ``sre_reset_sync``
=================== ====================== ==========================================================

``NUM_ENGINES`` (E) sets the number of bin engines, from 4 to 8. It moves the
size most: each engine is about 6,500 cells. The plan assumed six, but the
trial synthesis gave 60,552 cells at E = 4, 72,452 at E = 6 and 86,055 at
E = 8, and the placed design at E = 4 holds 58,948 cells, so E = 4 comes
nearest the planned 52,000 and is the default. The run records give the
counts.

Data path and formats
---------------------

A record is 256 beats of the sample port. Beat k is written to word k of both
capture memories, so sample n of a polarization sits in word n/8, lane n mod 8.
Each sample is a complex number with 8-bit I and Q in two's complement.

Lag products
~~~~~~~~~~~~

The lag unit reads one word of each capture memory every eighth cycle and
shifts one sample per cycle through a rotating line holding the current sample
and the 15 before it. The line is cleared at the start of every pass, so samples
before the start of the record count as zero. For each of the four lags
τ\ :sub:`k` (0 to 15) it forms

.. math::

   L_k[n] = X[n]\,\overline{X[n-\tau_k]} + Y[n]\,\overline{Y[n-\tau_k]}

With X[n] = a + jb and X[n−τ] = c + jd, the product is (ac + bd) + j(bc − ad).
Each 8 × 8 product lies within ±16,384, each part of one polarization's
product within ±32,768, and each part of the sum within ±65,536, so both parts
are held as 18-bit signed numbers.

Each part is then rounded to 8 bits as the Q8 filters of *High Level
Transforms to Reduce Energy Consumption of Signal and Image Processing
Operators* (section 3) round: 2\ :sup:`S−1` is added and the sum is shifted
right arithmetically by S, after which it saturates to −128 to 127. S is the
``SHIFT`` register, 0 to 15, reset to 8. With S = 0 nothing is added.

Bin engines
~~~~~~~~~~~

Each engine holds a 24-bit frequency word f and the phase
φ[n] = n·f mod 2\ :sup:`24`, restarted at 0 for every pass. The top six bits
of φ[n] select an entry of a 64-entry table:

.. math::

   C[k] = \mathrm{round}(31\cos(2\pi k/64)), \quad S[k] = \mathrm{round}(31\sin(2\pi k/64))

No entry lies exactly halfway between two integers, so the rounding rule does
not matter. The engine rotates each lag product by −φ:

.. math::

   I' = I\,C + Q\,S, \qquad Q' = Q\,C - I\,S

and adds I' and Q' over the 2,048 samples of the record. The largest \|C\| + \|S\|
in the table is 44 (C = S = 22 at k = 8), so \|I'\| and \|Q'\| never exceed
128 · 44 = 5,632. Over 2,048 samples that is at most 11.6 million, inside the ±2\ :sup:`27` of a 28-bit
accumulator. The accumulators therefore never overflow, and their top four
bits only repeat the sign.

Power and averaging
~~~~~~~~~~~~~~~~~~~

At the end of a pass each accumulator a is rounded to 14 bits as
(a + 2\ :sup:`10`) >> 11, arithmetic. The rounded values are at most 5,632 in
magnitude, so the power P = I² + Q² stays below 2\ :sup:`26`. The first record
of a phase writes P to the spectrum memory of its lag, and each later record of
the phase adds to the stored word. After R records the word holds the sum over
the records, the average times R, below 2\ :sup:`29`. The lag-summed power of a
bin is the sum of its four words after the last record of a phase, below
2\ :sup:`31`. The peak of a phase is the bin with the largest lag-summed power,
and a tie goes to the lowest bin index. Results must match the reference model
(``model/``) bit for bit.

We chose 11 rather than 14 rounded bits because the accumulators use only
about 24 of their 28 bits. At S = 8 a typical record gives lag sums of a few
tens, and with 14 bits dropped the second-zoom powers would be a few LSBs and
the zoom would be decided by rounding. The model study under `Model studies`_
compares the rounded design with exact powers.

Search sequence
---------------

The host sets F_START, F_STEP, the coarse bin count B (1 to 144), the records
per average R (1, 2, 4 or 8), the four lags and S, then writes ``START``. A
search runs three phases:

- Coarse: bins b = 0 to B−1 at F_START + b·F_STEP. A pass covers E bins, with
  engine e taking bin pE + e in pass p, so a record takes ⌈B/E⌉ passes. In the
  last pass the engines with b ≥ B are masked: they write nothing and take no
  part in the peak.
- First zoom: E bins around the coarse peak, spaced F_STEP/4.
- Second zoom: E bins around the first zoom's peak, spaced F_STEP/16.

Zoom bin j (0 to E−1) lies at c + (2j − E + 1)·h mod 2\ :sup:`24`, where c is
the frequency of the previous phase's peak and h, half a zoom spacing, is
F_STEP >> 3 for the first zoom and F_STEP >> 5 for the second. The window is
symmetric about c for every E and reaches half a coarse spacing on each side
even at E = 4. All frequency arithmetic wraps modulo 2\ :sup:`24`.

Each phase averages R records. The coarse phase captures its first record, and
every later record of any phase is captured fresh, except that each zoom phase
starts on the record already held. A search is therefore R·(⌈B/E⌉ + 2) passes
and 3R − 2 captures. With B = 144, E = 4 and R = 1 it is 38 passes on one
record (26 at E = 6).

========================= =====================
Spectrum memory address   Bin
========================= =====================
b (0 to 143)              coarse bin b
160 + j                   first-zoom bin j
176 + j                   second-zoom bin j
========================= =====================

The result reports the second-zoom peak: its frequency word, the three peak
indices, its lag-summed power and its four lag powers. The message format is in
the interface note. A search does not start while the previous result is
unsent, and an abort ends a search with no result.

Pipeline and throughput
-----------------------

The product stream runs at one sample per cycle from the capture read to the
accumulators.

====== ===============================================================
Stage  Work
====== ===============================================================
C1     capture read, memory output registered beside the macro
L1     rotating line, a new word loaded every eighth cycle
L2     Booth partial products of the four 8 × 8 products of a part,
       reduced to four carry-save rows
L3     reduction to two rows, with the rounding constant 2\ :sup:`S−1`
       added as a row
L4     carry-propagate add of the 18-bit sum
L5     arithmetic shift and saturation into the lag bus register
B1     broadcast register at each engine's input, with the table entry
       of the sample's phase, looked up one stage earlier
E1     six Booth rows of I·C + Q·S (and of Q·C − I·S), reduced to
       carry-save form
E2     14-bit carry-propagate add
E3     accumulate, one cycle by design
====== ===============================================================

The 4E accumulate loops (four lags in each engine, I and Q together) and the E
NCO phase loops are the only single-cycle feedback paths. Each loop is a flop,
a load multiplexer and an adder, with nothing else in it. The accumulators add
each rotated product offset by 2\ :sup:`13`, so that the addend is never
negative and the loop splits into a 14-bit add and a carry-select increment of
the upper 14 bits. After 2,048 samples the sum carries an extra
2\ :sup:`24`, which the power unit removes by inverting bit 24. The phase of
sample n reaches E1 with the product of sample n. The lag bus reaches every
engine through its own B1 register, so no engine logic sees the long bus wire.
The rotating line is not cleared between passes. Operands that would come from
before sample 0 are forced to zero as they leave the line, which gives the same
products.

At the end of a pass the power units read the accumulators one engine per cycle,
all four lags at once. The next pass starts its capture read as soon as the
readout no longer needs the accumulators, so a pass costs 2,048 cycles plus a
short gap. Only the last pass of a phase waits for the read-modify-write and
the peak, because the next phase's frequencies depend on the peak.

The throughput goal is at most 2,090 cycles per pass, counted from the edge at
which the start write takes effect to the last result beat of a search with
B = 144 and R = 1, with the front end offering beat 0 of a record when
``s_ready`` rises and ``res_ready`` held at 1. At E = 6 that allows 54,340
cycles for 26 passes, and at E = 4 it allows 79,420 cycles for 38 passes. The
capture takes 256 cycles at full rate and the passes 2,048 cycles of samples
each, which leaves 42 cycles a pass for the start crossing, the gaps between
passes, the two phase ends and the result message. The gap between two passes
of a phase is E − 1 cycles on a phase's first record and 2E − 2 on later
records (3 and 6 at E = 4). The workload run of the testbench prints
``FIGURE search_cycles`` and ``FIGURE search_passes``, and sign-off holds
their ratio to the goal. The bench measured 78,276 cycles for 38
passes (2,060 a pass) at E = 4.

Memories
--------

================================ =================== =============== ===================================
Instances                        Macro               Size (µm)       Use
================================ =================== =============== ===================================
``u_capture_x``, ``u_capture_y`` ``fakeram_256x128`` 16.72 × 84.0    one record, one polarization each
``u_spectrum_0`` to ``_3``       ``fakeram7_256x32`` 8.36 × 42.0     coarse and zoom sums, one lag each
================================ =================== =============== ===================================

Both macros have one read/write port, every pin on one edge (M4), and a single
typical timing view (218 ps clock to output, 50 ps setup and hold). Paths
through them carry a 10% derate, and every figure that rests on them is an
estimate. The kit's simulation model ORs a written word into the old one, so
the project supplies models that write (``rtl/macros/``).

Clocks, resets and modes
------------------------

=========== =========== ================================== ===================================
Clock       Port        Period                             Contents
=========== =========== ================================== ===================================
``clk``     ``clk``     888.8 ps (1.125 GHz, rounded down) everything but the register port
``csr_clk`` ``csr_clk`` 4.0 ns (250 MHz)                   register port and register file
=========== =========== ================================== ===================================

The 1.25 GHz grade clocks ``clk`` at 800 ps (speed grades).

The clocks are asynchronous to each other. ``rst_n`` and ``csr_rst_n`` each pass
a two-flop synchronizer and reset their own domain synchronously, because no
ASAP7 scan flop has an asynchronous reset. What each reset does alone is given
in the interface note.

Every clock gate is enabled while its domain's synchronized reset is asserted,
so that gated registers take their reset values. The two banks that have no
reset are the exception: the start snapshot in the register-port domain and the
result holding registers in the core. Their gates open only on their own load,
because a reset that forced them open would load them with whatever their
inputs held, and the other domain may be copying them at that moment.

Start and abort cross as four-phase handshakes: a request level from
``csr_clk``, an acknowledge level from ``clk``, each through a two-flop
synchronizer. The result crosses as held data on a third handshake, a done
request from ``clk`` and an acknowledge from ``csr_clk``. The start snapshot
and the result holding registers do not change while their handshake is busy,
so the receiving side copies stable words. Every crossing path is bounded by
``set_max_delay`` of one core period (888.8 ps), with its hold check removed.

The modes are ``func`` and ``shift``. In ``shift`` both clock pins carry the
tester's 100 MHz clock and ``scan_en`` is 1. No scan chain mixes the two
domains.

Port budgets
------------

Every sample-port input is held to 400 ps of input delay and every output on
the west edge to 355 ps of output delay, counted from the mean clock arrival at
the port registers. The register port has 1.6 ns each way on ``csr_clk``.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.

================================================ ========= =========
Term (ps)                                         input     output
================================================ ========= =========
period                                            888.8     888.8
outside budget                                    −400.0    −355.0
setup uncertainty                                 −27.0     −27.0
register setup or clock to output at SS           −30.0     −50.0
clock OCV, 5% of about 300 ps of insertion        −15.0     −15.0
port-register spread about the mean arrival       −30.0     0
left for the wire and buffers                     386.8     441.8
================================================ ========= =========

A sample register whose pin lies over a capture macro stands at the macro's
east face, about 20 µm of M6 from its pin, which costs well under 100 ps.

Floorplan
---------

Size
~~~~

The plan assumed about 52,000 cells at an average of 0.145 µm² after scan,
repair and the clock tree, about 7,540 µm². The macros add
2 × 1,404.5 µm² + 4 × 351.1 µm² = 4,213 µm². At 54% utilization that gives a
core of (7,540 + 4,213) / 0.54 = 21,770 µm², about 104 µm by 209 µm with the
long edges west and east.

The design as built is larger, and the planned size is corrected to about
68,000 placed standard cells at E = 4. Synthesis gives 65,188 cells and
7,702 µm² (run R2). The routed block of run R8 places 68,064 standard cells
(8,664 µm²) and 3,346 taps. The lag unit and the engines hold two thirds of
them:

============== ========= ====== ===== ====== ====== ========
Unit           Registers Logic  Hold  Repair Cells  Area µm²
============== ========= ====== ===== ====== ====== ========
Lag unit       1,889     17,712 334   679    20,614 2,608
Engines (4)    2,624     25,250 759   549    29,182 3,587
Power units    520       7,649  135   212    8,516  1,008
Peak tracker   362       1,130  263   109    1,864  279
Controller     336       1,697  142   37     2,212  306
Ingress        276       337    1,024 273    1,910  245
Register port  417       822    201   88     1,528  253
Result port    252       553    119   112    1,036  155
Crossings      20        13     11    2      46     9
Clock tree                                   890    167
Shared buffers                  90    162    252    45
Tie cells                                    14     1
============== ========= ====== ===== ====== ====== ========

Each register is counted in the unit that its RTL path names, and every
other cell in the unit of the registers that it drives (``flow/lib/units.py``,
which the finish stage runs). E = 4 is the smallest engine count that the
plan allows, so the count cannot come nearer 52,000 through E. The lag unit
and the power units do not scale with E, and an engine adds about 7,300
cells. Hold repair adds about 3,000 delay cells, a third of them on the
sample inputs, whose registers are clocked after the port budget's
reference.

The routed design of that pass (run R7) holds 8,759 µm² of standard cells,
taps included, and 4,213 µm² of macros, 12,972 µm² in all, which is 51.1% of
its core. We fix the outline from this area at 54% utilization:

============ ============ ============ ============
Outline      Width (µm)   Height (µm)  Area (µm²)
============ ============ ============ ============
Core         109.620      219.240      24,033
Die          111.780      221.400      24,748
============ ============ ============ ============

The core width is a whole number of 0.054 µm sites and its height a whole
number of 0.27 µm rows, and the die adds the 1.08 µm margin on every side.
The routed area gives 53.97% of this core. The floorplan uses this outline
from run R8 on.

Placement
~~~~~~~~~

- West edge, facing the front end: polarization X lanes along the southern
  half, Y lanes along the northern half, and the handshakes and result bus
  between them, in the order frozen in the interface note. Pins are on M6 where
  they pass over a capture macro and on M4 elsewhere.
- Capture memories: ``u_capture_x`` in the south and ``u_capture_y`` in the
  north, flush with the west core edge, pins facing east. The read pins lie on
  the lower 37 µm of a macro in R0, so ``u_capture_y`` is mirrored (MY) and
  ``u_capture_x`` rotated (R180), which brings both read sides to the middle of
  the die. The input registers face each macro's write pins, and the read
  registers, rotating lines and polarization sum sit between the two read sides.
- Engines: the centre, half north and half south of the polarization sum, with
  the lag bus running north and south from the sum.
- Spectrum memories: four macros against the east edge at mid-height, in two
  columns facing a shared channel at least 15 µm wide (west column MY, east
  column R0, flush with the core edge). The two memories of a column stand
  1.08 µm apart, because abutted, the lowest pin of the upper one lies under
  the M4 spacing from the lower one's obstruction. Only the read-modify-write logic sits in
  that channel.
- East strips north and south of the spectrum block: the squarers and readout
  multiplexers, the peak tracker, the controller, the register port and the
  crossings.
- East edge: register port, clocks, resets and scan, north and south of the
  spectrum block.
- A channel beside a macro is at least 14 µm wide or blocked, because shorter
  rows get no tap cells.

Power grid
~~~~~~~~~~

One VDD/VSS domain. Rails run on M1 and M2 and straps on M5 and M6 over the
core and the macros, whose supply pins are on M4. Straps on M8 and M9 are the
block's supply pins. The static drop must stay within 3% of each rail, 21 mV at
the typical corner (0.7 V), at the workload's power plus 4 mW for each capture
macro and 1.5 mW for each spectrum macro. Signals and clocks route on M2 to
M7.

Timing and threshold voltages
-----------------------------

- Setup is closed at SS (0.63 V, 100 °C) and hold at SS and FF (0.77 V, 0 °C),
  with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets.
- The capture read (218 ps plus 10%, then the wire to a register beside the
  macro) is the tightest macro path.
- Every stage is sized to close in LVT at placement with 5% of the period to
  spare. The 28-bit accumulate loop is about 480 ps in LVT and 620 ps in RVT.
  SLVT is used only on paths that need it, at most 25% of cells.
- The Vt shares are counted over the block's standard cells: logic, flops,
  buffers, the clock tree's buffers and gates, tie cells and hold cells. Tap
  and fill cells are physical cells and are not counted, nor are the macros,
  because their number follows the free row area and not the cells that
  timing and leakage depend on.
- The leakage ECO works on the closed database. It swaps LVT cells with slack
  to their RVT twins of the same footprint, leaving the clock tree and the
  flops in LVT, and loses no worst setup or hold slack at any corner in
  either mode.
- In the 1.25 GHz grade the ECO first takes SLVT cells with slack to their
  LVT twins, under the same guard and with the same cells left out, and then
  swaps LVT to RVT. A cell taken from SLVT can go on to RVT in the later
  rounds if it still has the slack.

Scan and clock gating
---------------------

- Full scan. Every flop becomes an ``SDFH`` scan flop, whose only output is
  inverting, so a chain inverts its data at each such flop. A database script of
  the project swaps the flops and stitches the chains by placement. There are 16
  chains, balanced within each domain: chain 0 holds the register-port domain
  and chains 1 to 15 the core. No chain ends on a synchronizer's first stage.
- Clock gating. ``sre_clock_gate`` wraps an ``ICGx1_ASAP7_75t_R`` cell with
  its test enable on ``scan_en``. There is one gate per engine, one for the lag
  unit, one for the power units and one for the capture write path, each
  enabled only while its unit works, and one per register bank, enabled by
  writes.

Speed grades
------------

The block is built in two speed grades from the same frozen RTL, on the same
outline, with the same pins at the same places and the same pin order, so
that either drops into the DSP top. Make's ``GRADE`` selects one, and the
SDCs take the grade's period and front-end budgets from one table
(``constraints/sre_grade.tcl``).

============ ========= ========= ============== ============== =========================
Grade        Clock     Period    Sample port in Result bus out Sign-off configurations
============ ========= ========= ============== ============== =========================
``sre``      1.125 GHz 888.8 ps  400 ps         355 ps         ``sre``, ``sre_leak``
``sre_1g25`` 1.25 GHz  800.0 ps  360 ps (45%)   320 ps (40%)   ``sre_1g25``,
                                                               ``sre_1g25_leak``
============ ========= ========= ============== ============== =========================

The 1.25 GHz grade serves a front end that samples at 160 GSa/s, 128
samples per core cycle. The DSP top apportions the front-end interface by
share of the period, so both port budgets shrink with it. The register port
keeps 1.6 ns each way at 250 MHz, scan shift stays at 100 MHz, and the
uncertainty (27 ps setup, 8 ps hold) and the derates are those of the
1.125 GHz grade. The crossings and the reset pins are bounded by one core
period of the grade. The grade's design file (``design_1g25.json``) gives
``clk`` at 0.800 ns, so that the bench and the power workload run at the
grade's clock. Each grade has its own build folders (``build/GRADE`` and
``build/GRADE_leak``) and views.

We timed release 1.1's databases at 800 ps before planning the grade
(``runs/grade_1g25_paths.rst``). The closed database failed 140 endpoints by
up to 49.2 ps, in four classes: the lag products (122 endpoints, 23 cells
deep, 3% wire), ``power_select`` (13, with 19% wire and 73 ps of clock skew
against it), the accumulate loops (2) and the power units (2). The placed
database, repaired for 888.8 ps with 25 ps to spare, failed only
``power_select`` and the lag products at 800 ps. Most classes also lose 40
to 46 ps to skew against their worst path, because launch and capture split
at the clock port or at a unit's gate and the 5% derates act on nearly the
whole insertion of about 300 ps. From that table, the grade differs from
the 1.125 GHz grade only where a class fails:

- Synthesis is unchanged. No class fails for its depth alone at placement,
  and repair at placement closes the lag products, so the netlist is the
  same 65,188 cells.
- Placement repairs against 800 ps with the same 25 ps of margin. Repair may
  swap cells to SLVT on failing paths (it may do so in both grades).
  ``power_select``, which yosys merged for the four power units, drives 482
  loads over 130 µm, and the timing-driven placer leaves it near the logic
  that feeds it. It is moved to the centroid of its loads before its
  fan-out is buffered.
- The clock tree is built with the 1.125 GHz grade's settings, and its
  limits follow the period (insertion at most 400 ps and register skew at
  most 80 ps). ``power_select`` is hung one buffer above its leaf, because it
  launches on the ungated branch, which the latency balancer leaves later
  than the power units' gated branch that captures from it. A shallower
  tree would return part of the derate on every path, but it would move
  every path and the port registers against the mean, so it is kept for a
  class that repair cannot close.
- Routed setup is repaired to 12 ps, the 10 ps hand-off margin and 2 ps for
  sign-off's own extraction. The 1.125 GHz grade repairs to 0 ps, because it
  closes with more than 30 ps to spare.
- SLVT stays on the paths that repair chose, and the own Vt mix check holds
  it under the 25% cap. The leakage ECO first takes SLVT cells with slack
  back to LVT, then swaps LVT to RVT as in the 1.125 GHz grade.

In run R16 every class of the grade met setup with at least 19 ps at
placement and after routing, with 52 SLVT cells (0.1%), the port registers
within 21.0 ps of their mean and the tree's insertion at 325 ps. The clean
release build R18 gave +19.5 ps, 52 SLVT cells, 24.3 ps and 327 ps, from
the other result of the tree's mirroring step; R19, with R16's tree, gave
R16's figures.

Every setting of the grade is made in the grade's section of
``flow/sre/setup.tcl``, and the leakage ECO's swaps in ``flow/sre/leak.tcl``,
so the 1.125 GHz grade's stages run the same commands as before and rebuild
the same databases.

RTL freeze
----------

The RTL is frozen at commit 12ec628: the files under ``rtl/`` and
``design.json`` as they stand there, with ``NUM_ENGINES`` = 4. They are
unchanged since. From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it. The 1.25 GHz grade
builds from the same RTL. Its design file differs from ``design.json`` only
in the period of ``clk``.

Model studies
-------------

The reference model carries two studies that the design review asked for.
Their tables are printed by ``model/study_rounding.py`` and
``model/study_zoom.py``.

Power rounding
~~~~~~~~~~~~~~

``model/study_rounding.py`` runs 48 records a row (B = 144, F_STEP = 0x1800,
R = 1, E = 6) and compares the second-zoom peak found with rounded powers
against the peak found by squaring the exact accumulators. Moves and errors are
in second-zoom spacings (F_STEP/16).

=== = ========== ============ ============ ===== ======= ====================== ====================
rms S mean \|L\| dropped bits median power moved largest median error (rounded) median error (exact)
=== = ========== ============ ============ ===== ======= ====================== ====================
20  8 2.6        11           46           29    5       1.19                   1.19
20  8 2.6        14           1            46    1927    7.94                   1.19
20  6 10.4       11           618          18    4       0.93                   0.99
20  6 10.4       14           11           41    1355    2.67                   0.99
40  8 10.4       11           688          26    3       1.13                   1.00
40  8 10.4       14           14           41    1625    2.57                   1.00
=== = ========== ============ ============ ===== ======= ====================== ====================


Dropping 14 bits wrecks the second zoom at every level. Dropping 11 bits never
moves the result by as much as a first-zoom spacing and leaves the median error
against the true rate unchanged, but it still moves the second-zoom peak by up
to five spacings in 18 to 29 of 48 records. The second-zoom bins are far closer
than the record's frequency resolution, so near the top of the peak their powers
differ by less than one rounded LSB. The host should lower S for weak signals
(S = 6 raises the median power from 46 to 618 at an rms of 20).

Zoom symmetry
~~~~~~~~~~~~~

``model/study_zoom.py`` places a cyclic feature 0.45 coarse spacings above and
below bin 5 (B = 12, F_STEP = 0x2000, R = 1, S = 8, 16 records each) and reports
the final error in second-zoom spacings. "Grid" is the error of a search that
picks the bin nearest the feature in every phase.

====== === ========== ========== ========== ========== ========== ==========
Signal E   +0.45 grid +0.45 mean +0.45 max  −0.45 grid −0.45 mean −0.45 max
====== === ========== ========== ========== ========== ========== ==========
line   4   +0.30      +0.30      0.30       −0.30      −0.30      0.30
line   5   −0.20      −0.14      0.80       +0.20      +0.20      0.20
line   6   +0.30      +0.30      0.30       −0.30      −0.30      0.30
line   7   −0.20      −0.20      0.20       +0.20      +0.20      0.20
line   8   +0.30      +0.30      0.30       −0.30      −0.30      0.30
QPSK   4   +0.30      −0.14      1.70       −0.30      +0.14      0.70
QPSK   5   −0.20      −0.14      1.20       +0.20      +0.39      1.20
QPSK   6   +0.30      +0.11      1.30       −0.30      +0.01      1.70
QPSK   7   −0.20      +0.24      0.80       +0.20      −0.11      1.20
QPSK   8   +0.30      +0.30      1.30       −0.30      +0.01      1.70
====== === ========== ========== ========== ========== ========== ==========

Both signs resolve to the grid error for every E with a clean line, and shaped
QPSK spreads by about ±1.7 spacings on either side. Worked by hand
rather than in the study, offsets of j − ⌊E/2⌋ would leave a feature at +0.45
about 2.2 spacings off at E = 4.
