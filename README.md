# sre: cyclic-autocorrelation symbol-rate estimator

`sre` finds the symbol rate of one coherent optical receiver. It captures a
2,048-sample dual-polarization record from the front end, forms lag products
at four programmable lags, measures their cyclic spectrum on a coarse grid of
up to 144 bins and two zoom windows, and returns the peak frequency word and
powers on a 64-bit result bus. It is hardened flat in ASAP7, with two
256×128 capture SRAMs, four 256×32 spectrum SRAMs and four bin engines, in two
speed grades on the same outline and pins: `sre` at 1.125 GHz and `sre_1g25`
at 1.25 GHz (`make GRADE=sre_1g25 ...`; specification, speed grades).

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the design review is in `doc/design_review.rst`, and
the notes for the DSP top level are in `doc/integration.rst`.

<img src="runs/layout_final.png" alt="Routed layout by unit" height="600">

The routed block of run R14 (111.78 µm wide, 221.40 µm tall), drawn by the
finish stage from its final database with the cells coloured by unit, the
six memories, the upper levels of the clock tree and the pins; supply straps
are left out. R8's (`runs/layout_units_r8.png`) is read against the data
flow in `runs/r09_clean_rebuild.rst`. R14 places the same database as R10,
R12 and R13, and its picture is byte-identical to R13's. The 1.25 GHz
grade's routed block of run R19 (equal to R16's) is
`runs/layout_final_1g25.png`, with the same floorplan and unit placement.

## Status

The RTL is frozen at commit 12ec628 (specification, RTL freeze). Both grades
build from it.

- **Release 1.2, both grades signed off: run R18.** R18
  (`runs/r18_release_1_2.rst`) was one clean `make signoff
  SIGNOFF_ARGS=--record` of both grades at ed97132. It ended **SIGNOFF
  PASS** on `sre`, `sre_leak` and `sre_1g25`; `sre_1g25_leak` failed only
  `rebuilt`, against the grade's views committed from R16. R18's views of
  the grade were committed (441a2e1), and at that commit `signoff run
  --release` ended **SIGNOFF PASS** on all four configurations (section
  below).
- **Run R19 and the clock tree fix.** R19 (`runs/r19_mirroring.rst`) was
  the next clean `make signoff SIGNOFF_ARGS=--record`, in a fresh clone at
  ca6de07 (3 h 12 min). It ended **SIGNOFF PASS** on `sre`, `sre_leak` and
  `sre_1g25`, every own check of both grades passing, and `sre_1g25_leak`
  failed only `rebuilt` once more, now against R18's views: the grade's
  clock tree came out as R16's. The cause is the tree stage's
  `optimize_mirroring`, whose result followed where the session's objects
  lay in memory (two results from the same inputs). Since ff6d247 the step
  runs in a session of its own on the saved tree, and it then writes R14's
  tree of the 1.125 GHz grade and R16's of the 1.25 GHz grade byte for
  byte. R19's databases equal R14's and R16's at every stage, and so do its
  views and recorded figures, which are the ones committed since ff6d247.
  On R19's build folder at that commit `make signoff` (R19b) reran only the
  tree stage, which wrote the same databases, and ended with status 0 in
  36 min: **SIGNOFF PASS** on all four configurations (`record` 18 of 18,
  `rebuilt` 16 of 16 in both leakage configurations) and every own check
  of both grades passing. A clean run at a commit with the fix has not been
  made.
- **1.125 GHz grade (`sre`).** R17, R18 and R19 rebuilt R14's netlist, DEF,
  SPEF, layout picture, leakage ECO and every recorded figure;
  `runs/signoff.csv` did not change for it.
- **1.25 GHz grade (`sre_1g25`).** First closed in R16
  (`runs/r16_grade_1g25.rst`); the figures below are R19's, equal to R16's.
  Every hand-off margin is met: setup +19.2 ps at SS, hold +12.4 ps at FF,
  port skew 21.0 ps. The leakage ECO took 6 SLVT cells to LVT and 44,205
  LVT cells to RVT (64.3% RVT) and lost no worst slack at any corner in
  either mode. Release 1.2's views of the grade are R18's (setup +19.5 ps,
  hold +12.3 ps, port skew 24.3 ps), from the other mirroring result.

| Target | Limit, 1.125 GHz | `sre` closed (R19 = R14) | `sre` after ECO (R19 = R14) | Limit, 1.25 GHz | `sre_1g25` closed (R19 = R16) | `sre_1g25` after ECO (R19 = R16) |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, extracted | ≥ 0 at 888.8 ps (hand-off ≥ 10 ps) | +39.6 ps | +40.7 ps | ≥ 0 at 800 ps (hand-off ≥ 10 ps) | +19.2 ps | +19.2 ps |
| Hold, both modes, all corners | ≥ 0 (hand-off ≥ 10 ps) | +11.6 ps (FF) | +11.6 ps (FF) | ≥ 0 (hand-off ≥ 10 ps) | +12.4 ps (FF) | +12.4 ps (FF) |
| Sample port in, result bus out | 400 ps, 355 ps | met | met | 360 ps, 320 ps | met | met |
| Port skew at the clk port registers | ≤ 44.4 ps (hand-off ≤ 34.4 ps) | 32.8 ps | 32.8 ps | ≤ 40 ps (hand-off ≤ 30 ps) | 21.0 ps | 21.0 ps |
| Clock slew at TT | ≤ 60 ps | 38.1 ps | 38.1 ps | ≤ 60 ps | 26.5 ps | 26.5 ps |
| Static IR drop | ≤ 3% | 1.45% | 1.42% | ≤ 3% (memories at 4.45 and 1.67 mW) | 1.97% | 1.93% |
| DRC, routing rules, LVS | none beyond a stock block's | 0 | 0 | same | 0 | 0 |
| Power on the workload at TT | (estimate) | 67.95 mW | 66.95 mW | (estimate) | 75.64 mW | 74.67 mW |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,059.9 | 2,059.9 | ≤ 2,090 | 2,059.9 | 2,059.9 |
| Bench, gate-level simulation | all pass | 14 of 14, 20 of 20 | 14 of 14, 20 of 20 | all pass | 14 of 14, 20 of 20 | 14 of 14, 20 of 20 |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | 99.57%, 99.53% | ≥ 90% | 99.57%, 99.53% | 99.57%, 99.53% |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 96.7%, 100% | 100%, 100% (with the clock gate rule bench) | ≥ 85%, ≥ 70% | 96.7%, 95% (90%, 85% by the own bench alone) | 100%, 95% (with the clock gate rule bench) |
| Die area (goal) | ≤ 24,750 µm² | 24,748 µm² | 24,748 µm² | ≤ 24,750 µm² | 24,748 µm² | 24,748 µm² |
| Synthesized cells | ≤ 104,000 (size check) | 65,182 | 65,182 | ≤ 104,000 | 65,182 | 65,182 |
| Utilization | 54% | 54.1% | 54.1% | 54% | 54.2% | 54.2% |
| Clock insertion and skew at the registers (own check) | ≤ 444 ps, ≤ 89 ps | 339.4 ps, 61.4 ps | tree unchanged | ≤ 400 ps, ≤ 80 ps | 325.1 ps, 50.4 ps | tree unchanged |
| SLVT / RVT share (own check) | ≤ 25% / ≥ 30% after the ECO | 0.1% / 0.0% | 0.1% / 72.6% | ≤ 25% / ≥ 30% after the ECO | 0.1% / 0.0% | 0.1% / 64.3% |
| Pins against the 1.125 GHz abstract (own check) | equal | -- | equal | equal | -- | equal (440 pins) |
| Timing models against flat timing (own check) | none optimistic by > 0.5 ps | -- | 10,236 arcs, 1.0 ps pessimistic | same | -- | 10,236 arcs, none more than 0.5 ps optimistic |

All figures are from R19 (`runs/r19_mirroring.rst`), the clean two-grade
`make signoff` at commit ca6de07; the 1.125 GHz grade's equal R14's
(`runs/r14_clean_release.rst`) and the 1.25 GHz grade's equal R16's. The
mutant figures after the leakage ECO count the clock gate rule bench (R14's
1.125 GHz figures without it: 90% and 90%). Paths
through the memories and their power are estimates, because their views are
typical only. Each own check is seen to fail on a bad input (`make
check-bad-inputs`, `runs/r06_own_checks.rst`, `runs/r13_release_1_1.rst`,
`runs/r15_views_top_trial.rst`). Since release 1.1 the models of both
grades carry design-rule limits and supply pins (`doc/integration.rst`),
and the 1.125 GHz grade's views in `views/` were rewritten with them.

## Release 1.2

Release 1.2 is commit 441a2e1: the frozen RTL of 12ec628, the flow of
ed97132, and the databases and views of both speed grades from run R18, the
clean two-grade `make signoff SIGNOFF_ARGS=--record` (`runs/r18_release_1_2.rst`).
It adds the 1.25 GHz grade `sre_1g25` on release 1.1's outline, pins and pin
order, and corrects the models of both grades, which now carry
`max_transition` and `max_capacitance` at their pins and the supplies as
`pg_pin` with the corner's `voltage_map` (`doc/integration.rst`). The
1.125 GHz grade's netlist, DEF, SPEF, leakage ECO and figures are R14's,
those of release 1.1.

At that commit, on R18's build folder, `signoff run --release` ended:

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sre_1g25_leak: 31 passed; not applicable: antenna, levels, faults

with `record` matching `runs/signoff.csv` (18 of 18 in each) and, in the
two leakage configurations, `rebuilt` matching the committed views of each
grade (16 of 16). The two closed
configurations ran first and the two leakage ones after them, each with its
own `--out`, because four such runs at once held 41 of the machine's 47 GB.
Then `make signoff` ran again on R18's build folder at 1b6e902 (R18b): no
stage reran, and it ended with status 0, SIGNOFF PASS on all four
configurations and every own check passing.

Release 1.2's databases of the 1.25 GHz grade come from one of the two
results of the clock tree's mirroring step (`runs/r19_mirroring.rst`).
Since ff6d247 the flow gives the other one, R16's, every time, and the
grade's committed views and recorded figures are R16's, which R19 built
again. Release 1.2's views of the grade stay as signed off above; the flow
at later commits does not rebuild them.

## Release 1.1

Release 1.1 is commit 4258625: the frozen RTL of 12ec628, the flow of
21b4db7, the databases of run R14 (equal to those of R13) and their views.
It corrects three things in the hand-off of release 1.0:

- The timing models carry the block's own sign-off timing, with its derates
  and uncertainty, as a late and an early model for each mode at SS, TT and
  FF (`doc/integration.rst`, timing models). `make
  check-model-correlation`, run by `make signoff`, times the delivered
  netlist, SPEF and SDC flat against them: in R13 and R14 no arc of 10,236
  is optimistic, and on the release 1.0 models every arc is, by up to
  134 ps.
- The ECO stage routes in one attempt. The clock tree's non-default-rule
  nets are routed again with the changed nets, which removes the spacing
  markers that made the router stop on DRT-1231 (`runs/r13_release_1_1.rst`).
- The LEF, the SDCs, the pin order and the models are committed in `views/`
  and compared with the views just built by sign-off's `rebuilt` check. The
  abstract no longer obstructs the implant layers.

At that commit, on R14's build folder, `signoff run --release` ended:

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 31 passed; not applicable: antenna, levels, faults

with `rebuilt` matching the committed views (16 of 16) and the `record`
check matching `runs/signoff.csv` (18 of 18 in each). The same command at
d81dbc6 on R13's build folder had ended the same way.

## Release 1.0

Release 1.0 is commit 8558a5a: the frozen RTL of 12ec628, the flow of
381c39e (66694b6 with corrected comments), the closed database and the
leakage ECO's database of run R12, and their views. At that commit, on R12's
build folder, `signoff run --release` ended:

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the `record` check matching `runs/signoff.csv` of R12 in both, and no
pending row. Its views were built by `make views` and not committed, and
its timing models were nominal.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3 with numpy, and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Use

`build/` holds every result and is not committed. Test command (what CI runs):

    make ci

For each grade, side by side, it synthesizes, floorplans and places the
design, checks the constraints and the floorplan at global placement, runs
the bench, coverage and mutants through `signoff run signoff/GRADE.toml
--only lock,design,bench,coverage,mutants`,
proves the placed netlist against the RTL (`size`, `equiv`, `rtl`), and runs
`signoff run --early` on the globally placed database, and it tries the
chain-end moves on every scan chain of the placed database
(`make check-chain-end-moves`). `.ci/run` passed in a clean clone with an
empty `HOME` at commits 9568ba5, 2f081b9, d4d01bd and 8df95b8, with both
grades, in 15, 19, 22 and 10 minutes (the third beside R18's routes).

`GRADE` selects the speed grade of every target below: `sre` (the default)
or `sre_1g25`, whose databases lie in `build/sre_1g25/` and
`build/sre_1g25_leak/`, views in `build/views_sre_1g25/` and committed views
in `views/sre_1g25/`. `make signoff` runs `make signoff-grade` for both
grades side by side (`sre` at 8 threads, `sre_1g25` at 6); the route and
ECO stages take a lock, because the detailed router holds about 22 GB.

`make signoff-grade` builds one grade from the checkout to GDS (stages `synth`,
`floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`, each
with its database in `build/sre/` for the 1.125 GHz grade), runs `signoff
run signoff/sre.toml` and
the own checks (`check-scan`, `check-reset`, `check-floorplan`,
`check-vt-mix`, `check-clock-tree`), then the leakage ECO (`leak-eco`,
database in `build/sre_leak/`), its sign-off run and checks
(`signoff-leak`: `signoff run signoff/sre_leak.toml`, the Vt mix and pin
order, and `compare-slack` against the closed database), and the hand-off
views (`views`, into `build/views/`, read back by `check-views`, held to
the committed 1.125 GHz abstract's pins by `check-pins` and compared with
flat timing by `check-model-correlation`). `make update-views` copies
the small text views into `views/`, where sign-off's `rebuilt` check
compares them.
`make top-trial` reads the committed views (or those in `TOP_VIEWS`) into a
generated top with a register on every data pin of one `sre`, places, clocks
and routes it to the abstract's pins, and times it with the late and early
models. It fails on a LEF pin off its track, an unreached pin, a wire inside
the outline, a router marker or negative slack at the block's pins. It is
not part of `make signoff`.
`SIGNOFF_ARGS=--record` records the sign-off figures in `runs/signoff.csv`.
A stage reruns when the content of any file that its script reads changes
(`scripts/stage_inputs.py`). R14's one-grade `make signoff` took 1 h 59 min
on eight threads, half of it in detailed routing and the ECO stage; R18's
two-grade run took 3 h 49 min, the second grade's route waiting 50 min for
the lock, and R19's 3 h 12 min. The clock tree stage runs in two sessions:
`4_1_cts` builds and repairs the tree and saves it, and `4_cts` mirrors the
cells on that saved database (`flow/stages/cts_mirror.tcl`).
`scripts/grade_paths.tcl` sums up a database's setup paths by class. `make check-bad-inputs` shows each own
check failing on a bad input. `python3 model/make_cases.py` rewrites the
bench cases from the reference model.

## Open items

- No clean `make signoff` has yet ended with status 0 on both grades. R18
  and R19 were clean and each failed only `rebuilt` of `sre_1g25_leak`,
  because the clock tree's mirroring step took a different one of its two
  results than the run that wrote the committed views. The step now runs on
  the saved tree and repeats (`runs/r19_mirroring.rst`); a clean run at a
  commit with that fix is still to be made (about 3 h 15 min to 3 h 50 min).
  R19b, which ended with status 0, reused R19's build folder.
- The databases' hashes repeat only through the clock tree. R14, R17,
  R18 and R19 built the 1.125 GHz grade's global route from the same clock
  tree database and gave three different hashes (R19's equals R14's), while
  the DEF and route guides written from R17's and R18's are byte-identical
  and every later netlist, DEF, SPEF and figure is R14's. The global route
  stage orders some of the database's internal data differently from run
  to run, as the tree's mirroring step did; we have not found which step.
  So DR-16's hash comparison holds up to the clock tree, and the later
  stages are compared by their written views
  (`runs/r17_grade_regression.rst`, `runs/r18_release_1_2.rst`,
  `runs/r19_mirroring.rst`).
- The flow's route, ECO and finish stages source the SDC before they read
  the extracted parasitics, so the register from whose clock arrival the
  port budgets count is chosen without wire parasitics. In the 1.25 GHz
  grade (R16) the flow's choice is clocked 12.7 ps before sign-off's, so the
  flow reads the sample port's setup 12.7 ps better and its hold 8.3 ps
  worse than sign-off does, and the ECO repaired port paths against that
  reference (`runs/port_reference_r16.rst`). Sourcing the SDC again after
  the parasitics would change both grades' databases, so release 1.2 is
  built without that change.
- At the grade's clock the bench leaves one more control mutant alive
  (survivor 90, `abort_ack` stuck at 0 in `rtl/sre_ctrl.sv`): 85% by the
  own bench alone, above the 70% bar. The bench is locked for the grade's
  work, so no test was added.
- The leakage ECO's guard counts from the closed database's worst slack, so
  on a database that fails setup it lets swapped paths fall to that worst
  (seen at 800 ps on R14's database, `runs/leak_slvt_trial.rst`). Both
  closed databases meet setup, so it does not bind them. The SLVT step took
  6 of 38 candidates in R16 (6 again in R18 and R19), because the others lie on
  the paths that needed them.
- The two grades' routes cannot run at once on this 48 GB machine (22 GB
  each), so `make signoff` serializes them with a lock, and the clean
  two-grade run takes longer than either grade alone.

- The chain ends are aimed at the mean arrival of the data ports'
  registers, which commit 381c39e chose on a misreading of sign-off's port
  skew; sign-off counts from the mean of all registers. R12's ends lie
  inside the bound and the worst port register is a capture register, so
  the aim was kept as built (`runs/r12_closure.rst`).
- The capture branch is clocked late: its registers set the worst port
  register (32.8 ps after the mean at SS in R14), and its gate and tree
  levels are the cause; the 1.125 GHz hand-off margin is met by 1.6 ps. In
  R19 (as in R16) the 1.25 GHz grade's worst port register lies 21.0 ps
  from the mean.
- The engines placed one north and three south of the lag unit, where the
  plan asked for two and two; each sits against the lag bus, so this was
  left as the placer chose.
- Mutant 23 (bit 25 of an engine's Q accumulator stuck at 0) survives: the
  offset sum of a pass never reaches 2^25. The clock gate rule that kills
  the other four survivors runs as an extra bench, which a release does not
  count (90% and 90% there).
- The Vt mix judges the RVT floor only with `LEAKAGE_ECO=1`, and the
  clock-tree check with `IDEAL_CLOCKS=1` gives no useful figure before the
  tree.
- `make check-bad-inputs` needs the views in `build/views`, the writer's
  nominal model and the last correlation's arcs for its views and model
  correlation cases, and the routed trial top of `make top-trial`.
- The trial top (`make top-trial`, R15) times the block only through its
  models. Flat timing of a top with the block's netlist and SPEF gave no
  result, because the installed OpenSTA keeps one SPEF for each corner. The
  trial leaves out shift mode, a grid joined to the block's M9 pins and the
  merged GDS's DRC and LVS.
- `clk` enters on the east edge and the clk domain's data pins lie on the
  west, so a top's clock comes round the block's end. In the trial top the
  result bus then missed hold by 16.0 ps at FF until 43 hold cells were
  added (`doc/integration.rst`, trial top).
- The timing models equal flat timing, plus 1 ps, only at the SDC's driver
  and load; away from it their slopes are nominal. The model correlation
  check uses the same timing procedure as the model writer, so it shows that
  the delivered files match flat timing there, not that the procedure is
  right. A top must read the early models for the early analysis: the late
  model alone reads hold at the outputs up to 134 ps better than flat
  timing (`doc/integration.rst`).
- Synthesis merges the Liberty files for ABC, because the installed ABC keeps
  only the last of several (`runs/r05_abc_library.rst`), and the stream adds
  the database's wire segments, because KLayout's DEF reader drops the
  extension of a joined path end (`runs/r07_first_pass.rst`).

Closed in release 1.1, by runs R13 and R14:

- The ECO stage's router stopped on DRT-1231 and the Makefile reran the
  stage (R12 two attempts, R10 three). The ECO stages of R13 and R14 routed
  in one attempt, and the retry is removed.
- The timing models carried nominal arcs, without the block's derates and
  uncertainty. The models of R13 and R14 pass the model correlation check.

Closed since release 1.1, by run R15:

- The abstract's obstructions left a 1.057 µm strip open along the south
  and north edges, where a trial top routed clock wires inside the outline,
  its clock pins were signals and it allowed no mirroring. The models gave
  the standard cells' area without its semicolon. `make check-views` now
  checks each of these.
