R4: bench, coverage and mutants at E = 4
========================================

``signoff run signoff/sre.toml --only lock,design,bench,coverage,mutants``,
commit 029f109, 4 cores.

::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed        (lines 99.57 %, branches 99.53 %)
    PASS  mutants      2 of 2 items passed
            all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
            control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    figures: bench_search_cycles=78276 bench_search_passes=38

The workload search (B = 144, R = 1, E = 4) takes 78,276 cycles for 38 passes,
2,060 cycles a pass against the goal of 2,090.

The first mutant run left six survivors. One, an abort acknowledge in the
core that falls early, was visible at the ports: an abort followed at once by a
start must see the start refused, because the abort handshake cannot be idle
before the sixth register-port edge. The ``abort`` run now writes that pair at
four clock phases and catches it. The other five change nothing that the
documents let a port show, and they stay as survivors:

- ``u_power_gate`` enable with ``readout_busy`` stuck at 1: the power units'
  clock runs longer, and every register on it reloads before use.
- ``u_lag`` clock enable with an engine reset inverted: outside reset it only
  keeps the clock running while every stage flag is 0.
- bit 25 of an engine's Q accumulator stuck at 0 in the upper increment: the
  offset sum never exceeds 28,311,552, below 2\ :sup:`25`.
- ``part_valid`` and ``sum_valid`` set instead of cleared on a pass stop: one
  stale sample reaches accumulators that the next search's first sample clears
  before any readout.

These arguments come from reading the RTL and from port traces of all ten runs
with and without each mutant, which were identical. No formal proof was run.
