Symbol-rate estimator integration notes
=======================================

``sre`` is a flat hard block for the DSP top level. These notes give what the
top needs to place, power, clock and time it. The ports, registers and
protocols are in the interface note, and the design in the specification.
Figures name the run that measured them. Every figure that rests on the
memories' typical-only views is an estimate.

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
sample pins follow the capture memories on the west edge.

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
LEF abstract obstructs M1 to M9 over the whole block, because its
parasitics were extracted alone: the top must not route over it. Signal
pins are reached from outside the outline on their own layer.

Power
-----

There is one supply pair. ``VDD`` and ``VSS`` are pins on the block's own M8
and M9 straps, 20 horizontal and 10 vertical for each net. The top joins
them on M9, over the whole block, so that every strap is fed. The block's
own static drop, with every M9 pin shape held at the supply, is 1.42% of
VDD (9.9 mV at TT, leakage ECO database of run R12); the drop of the top's grid and bumps comes on
top of this, within the 3% that the specification gives the whole rail.
The workload's power at TT is given in the README with its run. The
memories' share rests on their Liberty and the specification's allowance
(4 mW for each capture memory and 1.5 mW for each spectrum memory) and is an
estimate.

Clocks and resets
-----------------

========== =========== ======================================================
Clock      Period      Use
========== =========== ======================================================
``clk``    888.8 ps    sample port, result bus, the whole core
``csr_clk`` 4.0 ns     register port
========== =========== ======================================================

The two clocks are asynchronous, and every crossing inside the block passes
a two-flop synchronizer or is a qualified bus. In shift mode both clock pins
carry the tester's 100 MHz clock and ``scan_en`` is 1. The tree inside the
block is balanced to its registers' mean arrival, about 284 ps at SS and
166 ps at FF on ``clk`` and 166 ps and 96 ps on ``csr_clk`` (views of run
R12). The top balances its own tree to these insertion delays, which the
timing models carry.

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

============================================ ====== ========= =============
Ports                                        Mode   Clock     Window (ps)
============================================ ====== ========= =============
``s_valid``, ``s_first``, ``s_data``,        func   ``clk``   inputs arrive
``res_ready``                                                 0 to 400
``s_ready``, ``res_valid``, ``res_last``,    func   ``clk``   outputs valid
``res_data``                                                  0 to 355
``csr_req``, ``csr_we``, ``csr_addr``,       func   ``csr_clk`` 0 to 1,600
``csr_wdata``
``csr_ack``, ``csr_rdata``                   func   ``csr_clk`` 0 to 1,600
every port                                   shift  both      0 to 4,000
============================================ ====== ========= =============

The block closes every budget in both modes at every corner. A top whose
flat timing reads this block should expect hold inside it 4 to 6 ps worse
than the block alone, and the block is handed over with at least 10 ps of
hold at every corner for that reason (README, with its run).

Views
-----

``make views`` writes the views from the leakage ECO's database into
``build/views``; ``make check-views`` reads them back as a top would.

====================================== ========== ===================================================
File                                   Corners    How it is written
====================================== ========== ===================================================
``sre.gds``                            --         the database's stream
``sre.lef``                            --         ``write_abstract_lef -bloat_occupied_layers``
``sre.v``                              --         ``write_verilog``, fill and taps left out
``sre_SS.spef``, ``_TT``, ``_FF``      SS, TT, FF the database's extraction (the kit has one rule set)
``sre_func.sdc``, ``sre_shift.sdc``    --         ``write_sdc`` after the project's SDC of the mode
``sre_MODE_CORNER.lib``                SS, TT, FF ``write_timing_model``, one session for each
``pin_order.txt``                      --         the pin order frozen with the RTL
====================================== ========== ===================================================

- Each model is written with only its corner loaded, because with several
  loaded the fast model got the slow corner's clock-to-output (472.9 ps
  against 277.6 ps for ``res_data[0]``), which hides hold misses at the top.
- The models are written from an SDC without ``set_driving_cell``, because
  the writer counts the port's driver into every arc (35 ps on the ``clk``
  tree at SS).
- The writer ignores the SDC's derates and uncertainty, so the arcs are
  nominal. The block's 5% derates cost 20 ps of ``s_data`` hold at FF,
  40 ps of ``s_data`` setup at SS and 11 ps of register-port hold at FF in
  flat timing, which the models do not show. The top keeps that margin at
  these ports or times them flat with ``sre.v`` and the SPEF.
- The delivered SDC names the register nearest the mean arrival as the
  budgets' reference, so it reads with the netlist only.
- The kit's sequential libraries are read from copies without the clock
  gates' ``when`` condition, as sign-off reads them; with the stock files the
  shift models lost 11 of the 16 ``scan_in`` arcs.

No top-level flat timing, DRC or LVS of the block inside a top has been run,
and the abstract has not been placed in a top.
