# LEAKAGE ECO
# Cells go to their twins of the same footprint in a higher threshold. The
# thread count is fixed, so that the stage's run time is known.
set leak_threads 4
set leak_corners {SS TT FF}
set leak_kept_masters {^(SDF|DFF)}

# Swaps, in order, each as {from to} flavour. The 1.25 GHz grade's closed
# database keeps SLVT on its critical paths, and timing repair leaves SLVT
# cells that no longer need the speed, so these first go back to LVT. A cell
# taken to LVT may then go on to RVT like any other LVT cell, because the
# guard and the worst slacks decide a swap and not where the cell started.
set leak_swaps {{L R}}
if {$sre_grade eq "sre_1g25"} {
  set leak_swaps {{SL L} {L R}}
}

# A swapped cell keeps 10 ps of setup slack over the closed database's worst
# at every corner. Sign-off extracts the layout again, and its worst setup
# read up to 2 ps apart from the flow's on the closed database.
set leak_guard_ps 10

# Thresholds over the guard, in ps, of the rounds of swaps
set leak_rounds_ps {300 200 140 100 70 40}

# Shift paths this close to the shift mode's own worst slack, in ps, keep
# their cells out of the swaps. RVT made a path of LVT cells about a third
# slower, so a crossing under the 888.8 ps bound with more than 250 ps over
# the worst keeps it even with every cell swapped. Hold moves only through
# the loads beside a path, by a fraction of a picosecond.
set leak_shift_window_ps {setup 250 hold 2}

# Registers of the one-cycle accumulate loops of the bin engines
set leak_loop_registers {engine_accumulator_i* engine_accumulator_q*}
