Symbol-rate estimator integration notes
=======================================

``sre`` is a flat hard block for the DSP top level. These notes give what the
top needs to place, power, clock and time it. The ports, registers and
protocols are in the interface note, and the design in the specification.
Figures name the run that measured them. Every figure that rests on the
memories' typical-only views is an estimate.

The block comes in two speed grades with the same function, outline, pins,
pin order and macro name: ``sre`` at 1.125 GHz, whose views are in
``views/``, and ``sre_1g25`` at 1.25 GHz, whose views are in
``views/sre_1g25/``. The grade's LEF and pin order are byte-identical to the
1.125 GHz grade's in runs R16 and R18, and ``make check-pins`` holds every built
abstract to them, so the top swaps one grade for the other by its views
alone. Its timing models, SDCs and power differ. Figures below are the
1.125 GHz grade's unless the 1.25 GHz grade is named.

Outline and pins
----------------

============ ============ ============ ============
Outline      Width (µm)   Height (µm)  Area (µm²)
============ ============ ============ ============
Die          111.780      221.400      24,748
Core         109.620      219.240      24,033
============ ============ ============ ============

The origin is the lower-left corner of the die, and the core is inset
1.08 µm on every side. The block is placed in R0 or MX only, because its
sample pins follow the capture memories on the west edge, and the abstract
allows MX (``SYMMETRY X``).

- West edge, 326 pins, facing the front end, in the order frozen with the
  RTL (interface note, west-edge pin order). ``s_data`` pins lie on M6
  where they pass over a capture memory, and every other west pin on M4.
- East edge, 112 pins on M4: south of the spectrum memories ``scan_out``,
  ``scan_in``, ``scan_en``, ``rst_n`` and ``clk``; north of them ``csr_clk``,
  ``csr_rst_n``, chain 0's scan ports and the register port.
- The pin order is delivered as ``pin_order.txt`` beside the views, in the
  form that the floorplan script reads.

Layers and blockages
--------------------

Signals route on M2 to M7 and the clock tree on M4 to M7. The block's grid
uses M1 and M2 rails, M5 and M6 straps at a 10.8 µm pitch, M7 straps, and M8
(horizontal) and M9 (vertical) straps 1.6 µm wide at a 10.8 µm pitch. The
LEF abstract obstructs M1 to M9 over the whole outline, because the block's
parasitics were extracted alone: the top must not route over it. Signal
pins are reached from outside the outline on their own layer, and the
abstract marks ``clk`` and ``csr_clk`` as clock pins.

Power
-----

There is one supply pair. ``VDD`` and ``VSS`` are pins on the block's own M8
and M9 straps, 20 horizontal and 10 vertical for each net. The top joins
them on M9, over the whole block, so that every strap is fed. The block's
own static drop, with every M9 pin shape held at the supply, is 1.42% of
VDD (9.9 mV at TT, leakage ECO database of run R13); the drop of the top's grid and bumps comes on
top of this, within the 3% that the specification gives the whole rail.
The workload's power at TT is given in the README with its run. The
memories' share rests on their Liberty and the specification's allowance
(4 mW for each capture memory and 1.5 mW for each spectrum memory) and is an
estimate.

Clocks and resets
-----------------

=========== =========== ======================================================
Clock       Period      Use
=========== =========== ======================================================
``clk``     888.8 ps    sample port, result bus, the whole core (800 ps in
                        the 1.25 GHz grade)
``csr_clk`` 4.0 ns      register port
=========== =========== ======================================================

The two clocks are asynchronous, and every crossing inside the block passes
a two-flop synchronizer or is a qualified bus. In shift mode both clock pins
carry the tester's 100 MHz clock and ``scan_en`` is 1. The tree inside the
block is balanced to its registers' mean arrival, about 285 ps at SS and
167 ps at FF on ``clk`` and 166 ps and 96 ps on ``csr_clk`` (views of run
R13), and about 282 ps at SS on ``clk`` in the 1.25 GHz grade (runs R16,
R18 and R19).
The top balances its own tree to these insertion delays, which the timing
models carry. The 1.25 GHz grade gives the front end 360 ps into the sample
port and 320 ps out of the result bus, 45% and 40% of its period.

``rst_n`` and ``csr_rst_n`` are asynchronous at the pins. Each resets its own
domain only, from the second rising edge of its clock after the pin falls
until the second after it rises, and the clock must run meanwhile. A core
reset drops a search in flight and keeps the register port working; a
register-port reset keeps a search running and its result on the result
bus. The interface note gives each case.

Port budgets
------------

Each budget counts from the block's mean clock arrival, as the block's SDC
states it, at SS, TT and FF, with a BUFx4_ASAP7_75t_R driving each input and
5 fF on each output.

============================================ ====== =========== =============
Ports                                        Mode   Clock       Window (ps)
============================================ ====== =========== =============
``s_valid``, ``s_first``, ``s_data``,        func   ``clk``     inputs arrive
``res_ready``                                                   0 to 400
``s_ready``, ``res_valid``, ``res_last``,    func   ``clk``     outputs valid
``res_data``                                                    0 to 355
``csr_req``, ``csr_we``, ``csr_addr``,       func   ``csr_clk`` 0 to 1,600
``csr_wdata``
``csr_ack``, ``csr_rdata``                   func   ``csr_clk`` 0 to 1,600
every port                                   shift  both        0 to 4,000
============================================ ====== =========== =============

The block closes every budget in both modes at every corner. A top whose
flat timing reads this block should expect hold inside it 4 to 6 ps worse
than the block alone, and the block is handed over with at least 10 ps of
hold at every corner for that reason (README, with its run).

Views
-----

``make views`` writes the views from the leakage ECO's database into
``build/views``, ``make check-views`` reads them back as a top would, and
``make check-model-correlation`` compares every timing model with the block
timed flat. The small text views are also committed under ``views/``, and
sign-off's ``rebuilt`` check compares them with those just built. The GDS,
the netlist and the SPEF are large and stay built by ``make views`` only.

====================================== ========== ===================================================
File                                   Corners    How it is written
====================================== ========== ===================================================
``sre.gds``                            --         the database's stream
``sre.lef``                            --         ``write_abstract_lef -bloat_occupied_layers``, edited as below
``sre.v``                              --         ``write_verilog``, fill and taps left out
``sre_SS.spef``, ``_TT``, ``_FF``      SS, TT, FF the database's extraction (the kit has one rule set)
``sre_func.sdc``, ``sre_shift.sdc``    --         ``write_sdc`` after the project's SDC of the mode
``sre_MODE_CORNER_late.lib``           SS, TT, FF ``write_timing_model``, limits and supplies added, arcs moved onto flat timing
``sre_MODE_CORNER_early.lib``          SS, TT, FF the same, with the early clock-to-output
``pin_order.txt``                      --         the pin order frozen with the RTL
====================================== ========== ===================================================

The abstract writer's output is edited in three ways:

- Its metal obstructions stop 1.057 µm short of the south and north edges,
  where a trial top (below) routed two clock wires inside the outline, so
  each obstruction is drawn over the whole outline.
- It also obstructs the threshold implant layers (LVTN to SLVTP), which we
  take out: the top's placer keeps its cells off the block by the outline
  and its router reads only metal and cut layers, so no tool of the top
  reads them. Implant spacing across the block's edge is a matter of the
  merged GDS.
- It gives every pin the use SIGNAL and no symmetry. The clock pins get
  CLOCK and the macro ``SYMMETRY X``.

The model writer gives the cell's area as that of its standard cells and
without the closing semicolon, which OpenSTA reads and stricter Liberty
readers refuse. The models give the outline's area (24,748.092 µm²).
``make check-views`` checks each of these edits.

The 1.25 GHz grade (``GRADE=sre_1g25``) is built from the same RTL and
outline and must replace the 1.125 GHz grade in a top without any change
there. ``make check-pins`` compares the built ``sre.lef`` and
``pin_order.txt`` with those committed under ``views/``. It compares the
macro's name, SIZE and ORIGIN, and for every pin its name, direction, use
and the layer and coordinates of every shape, exactly in database units,
and the pin order edge by edge. Obstructions, symmetry and antenna data are
not compared. A file that cannot be read or has no pins fails the check.
The release 1.1 abstract fails it, because it gives ``clk`` and ``csr_clk``
the use SIGNAL.

Timing models
-------------

Each mode has a pair of models at each corner. A top reads the late model
for the late analysis and the early one for the early analysis, for example
``read_liberty -corner SS -max sre_func_SS_late.lib`` and
``read_liberty -corner SS -min sre_func_SS_early.lib``. The two differ only
in clock-to-output. OpenSTA keeps only the first of two arcs between the
same pins, so one file cannot carry both, and a top that reads the late
model alone reads hold at the outputs up to 134 ps better than flat timing
(``res_valid`` at SS).

The arcs carry the block's own sign-off timing, with its 5% derates (10% on
the memories) and its clock uncertainty, by a stated margin that the
writer's script sets:

- ``write_timing_model`` gives nominal arcs, because it leaves out derates
  and uncertainty. It is run with one corner loaded and without the SDC's
  driving cells, since with several corners the fast model got the slow
  clock-to-output and the writer counts a driving cell into every arc.
- The block is then timed flat from the database with the delivered SDC,
  and the nominal model in a wrapper with the same SDC, each port budget
  set to zero at the clock port's edge. Every arc is the worst over the
  port's paths, for each data edge, and the reset pins are timed against
  their clock without the SDC's path delay limit.
- Each arc's table moves by the difference plus 1 ps to the safe side:
  setup, hold, late clock-to-output and the latest insertion move up, and
  the early clock-to-output and the earliest insertion down.

What the model gives up against flat timing:

- It matches flat timing, plus 1 ps, only at the SDC's BUFx4 driver and
  5 fF load. Setup and hold are single values that ignore the top's input
  slew, and clock-to-output keeps the nominal slope over load.
- Setup and hold at the inputs hold the block's own uncertainty (27 ps and
  8 ps), and the top adds its own on top of it.
- The insertion on each clock pin spans the earliest to the latest register
  or memory, not the mean to which the budgets count.
- The models carry no internal or leakage power.

``make check-model-correlation`` times the delivered netlist, SPEF and SDC
flat and reads the delivered models in a wrapper, for every port in both
modes at SS, TT and FF, and fails where a model arc is more than 0.5 ps
optimistic or a port has no arc. The constant bits (``res_data[61]``,
``csr_rdata[31]``), the unread ``csr_wdata[31:24]`` and ``scan_en`` carry
none. It uses the same timing procedure as the writer, so it shows that the
files match flat timing at the SDC's driver and load, not that the
procedure is right elsewhere. On the release 1.0 models it fails on every
arc, up to 134 ps optimistic (run R13 record).

The worst pessimism per group over both modes and the three corners, in run
R13 (a negative figure would be optimistic):

==================== ====================== ====== ========== ==========
Group                Arc                      Arcs Least (ps)  Most (ps)
==================== ====================== ====== ========== ==========
clock tree           latest insertion           24        1.0        1.0
clock tree           earliest insertion         24        1.0        1.0
register port in     hold                      408        1.0        1.0
register port in     setup                     408        1.0        1.0
register port out    early clock-to-output     384        1.0        1.0
register port out    late clock-to-output      384        1.0        1.0
reset                hold                       12        1.0        1.0
reset                setup                      24        1.0        1.0
result bus           early clock-to-output     780        1.0        1.0
result bus           hold                       12        1.0        1.0
result bus           late clock-to-output      780        1.0        1.0
result bus           setup                      12        1.0        1.0
sample port          early clock-to-output      12        1.0        1.0
sample port          hold                    3,096        1.0        1.0
sample port          late clock-to-output       12        1.0        1.0
sample port          setup                   3,096        1.0        1.0
scan in              hold                      192        1.0        1.0
scan in              setup                     192        1.0        1.0
scan out             early clock-to-output     192        1.0        1.0
scan out             late clock-to-output      192        1.0        1.0
==================== ====================== ====== ========== ==========

Every arc sits 1.0 ps on the safe side, the writer's margin, because the
delivered netlist times as the database does.

Limits and supplies in the models
---------------------------------

Every model carries the block's own design rule limits at its pins, so
that a top's repair keeps within what the cells behind each pin accept. The
model writer takes them with OpenSTA from the leakage ECO database and its
SPEF at the model's corner, before the SDC is read, and writes them in the
model's units (ps and fF):

- ``max_transition`` on each input, clock pins included, is the smallest
  ``max_transition`` of the cell inputs on the port's net, as the kit
  Liberty of that corner gives it on the pin or as its library default.
- ``max_capacitance`` on each output is the driving cell's
  ``max_capacitance`` at that corner less the block's own load on the net,
  which is the SPEF's wire capacitance plus any other cell inputs.

=========== ===================== ================== =====================================
Pins        Attribute             SS, TT and FF      Set by
=========== ===================== ================== =====================================
314 inputs  ``max_transition``    320 ps             input, hold and clock root buffers
114 outputs ``max_capacitance``   92.03 to 92.10 fF  output buffers (BUFx2, 92.16 fF)
=========== ===================== ================== =====================================

The kit gives these cells the same limits at every corner, and the block
has one SPEF, so the figures do not move with the corner. The output
buffers sit at the pins, and their own wire takes 0.06 to 0.13 fF. The
tied-off outputs ``res_data[61]`` and ``csr_rdata[31]`` carry no
``max_capacitance``, because the kit's tie cell has none, and the unread
``csr_wdata[31:24]`` reach no cell and carry no ``max_transition``.

The cell has the supply pins ``VDD`` (``primary_power``) and ``VSS``
(``primary_ground``), and every signal pin names them as its
``related_power_pin`` and ``related_ground_pin``. Each library's
``voltage_map`` gives ``VDD`` at the nominal voltage of the kit Liberty of
its corner (0.63 V at SS, 0.70 V at TT, 0.77 V at FF) and ``VSS`` at 0 V.
The model writer gives ``VDD`` and ``VSS`` as signal inputs, which OpenSTA
would take over the supply pins, so the writer's script removes them.

``make check-views`` fails on a model that lacks any of these, gives a
``VDD`` other than its corner's, or states a limit outside 1 ps to 1 ns or
0.1 fF to 2 pF, which would point to a unit slip.

Trial top
---------

``make top-trial`` reads the committed views as a top would. A generated
top of 180.90 × 255.96 µm holds the block in R0 at (34.56, 17.28), whose
corner lies on the M4 and M6 tracks, a register on each of its 401 data
pins and one behind each reset pin. The top is placed, gets its own clock
tree, is routed to the abstract's pins and is timed with the late and early
functional models at SS and FF, with both clocks at the block's periods. In
run R15:

- The LEF reads without a message, and each of the 438 signal pins lies on
  its layer's track. Every pin is reached by a wire on its own layer, no
  wire runs inside the outline, and detailed routing ends with 0 markers.
- ``clk`` enters on the east edge, while 327 of the clk domain's data pins
  lie on the west edge. The top's clock must therefore come round the
  block's end to the west registers, which the tree builder's estimate does
  not see. On extracted parasitics at FF the top's clock reached the
  block's clk pin at 31.2 ps and the worst west capture register at
  273.8 ps, and the result bus missed hold by 16.0 ps. Hold repair on extracted parasitics added 43 cells,
  and the top then closed with the slacks below.
- An earlier version of the trial, which read the abstract of release 1.1
  without blocking anything itself, routed two clock nets along the south
  edge inside the outline, where that abstract left a 1.057 µm strip open.
  The abstract now obstructs the whole outline.

============================ ================ ================
Block pins                   Setup at SS (ps) Hold at FF (ps)
============================ ================ ================
clk inputs                   +262.0           +114.8
clk outputs                  +452.5           +8.4
csr_clk inputs               +3,566.5         +61.3
csr_clk outputs              +3,755.0         +13.3
reset pins                   +365.6           --
============================ ================ ================

The trial leaves out shift mode, the TT corner, a top grid joined to the
block's M9 pins, and the DRC and LVS of a merged GDS. Flat timing of the top
(the block's netlist and SPEF under the top) was tried and gave no result:
the OpenSTA installed here keeps one SPEF for each corner, so reading the
block's parasitics drops the top's own and the other way round, and the
script stops at its annotation check. A merged SPEF would be needed.
