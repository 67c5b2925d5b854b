# sre: cyclic-autocorrelation symbol-rate estimator

`sre` finds the symbol rate of one coherent optical receiver. It captures a
2,048-sample dual-polarization record from the front end, forms lag products
at four programmable lags, measures their cyclic spectrum on a coarse grid of
up to 144 bins and two zoom windows, and returns the peak frequency word and
powers on a 64-bit result bus. It is hardened flat in ASAP7 at 1.125 GHz, with
two 256×128 capture SRAMs, four 256×32 spectrum SRAMs and four bin engines.

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the design review is in `doc/design_review.rst`, and
the notes for the DSP top level are in `doc/integration.rst`.

<img src="runs/layout_final.png" alt="Routed layout by unit" height="600">

The routed block of run R14 (111.78 µm wide, 221.40 µm tall), drawn by the
finish stage from its final database with the cells coloured by unit, the
six memories, the upper levels of the clock tree and the pins; supply straps
are left out. R8's (`runs/layout_units_r8.png`) is read against the data
flow in `runs/r09_clean_rebuild.rst`. R14 places the same database as R10,
R12 and R13, and its picture is byte-identical to R13's.

## Status

The RTL is frozen at commit 12ec628 (specification, RTL freeze).

- **Signed off: R14.** `make signoff SIGNOFF_ARGS=--record` ran once, in a
  fresh clone with an empty build folder and an empty `HOME`, at commit
  ae66ef7, and ended with status 0 after 1 h 59 min on eight threads. The
  closed database ended **SIGNOFF PASS** (28 passed) and the leakage ECO's
  database **SIGNOFF PASS** (30 passed), its `rebuilt` check matching the
  committed views (16 of 16), and every own check passed, the model
  correlation included (`runs/r14_clean_release.rst`). Every figure equals
  that of R13, which built the same flow in three passes
  (`runs/r13_release_1_1.rst`).
- **Hand-off margins met.** Hold is +11.6 ps at FF (at least 10 ps asked),
  and the clk port registers lie within 32.8 ps of the mean (44.4 ps
  bound).
- **Release 1.1** at commit 4258625: `signoff run --release` passed on both
  configurations on R14's build folder (section below). Release 1.0 stays
  at 8558a5a.
- **Since release 1.1** the abstract obstructs the whole outline, marks the
  clock pins and allows MX, and the models give the outline's area in
  well-formed Liberty, after a trial top (`make top-trial`) routed clock
  wires inside the old abstract's outline. R15 rebuilt the views on a copy
  of R14's build folder, where no stage before the views reran, and ended
  **SIGNOFF PASS** on both configurations with `rebuilt` matching the new
  views (`runs/r15_views_top_trial.rst`). The timing models have since
  gained design rule limits at their pins and supply pins (integration
  notes, limits and supplies in the models), rewritten from the same
  database with their arcs unchanged; sign-off has not been rerun on them.
  These commits are not a release.

| Target | Limit | Closed (R14) | After the leakage ECO (R14) |
| --- | --- | --- | --- |
| Setup at SS, extracted | slack ≥ 0 at 888.8 ps (hand-off ≥ 10 ps) | +39.6 ps | +40.7 ps |
| Hold, both modes, all corners | slack ≥ 0 (hand-off ≥ 10 ps) | +11.6 ps (FF) | +11.6 ps (FF) |
| Port skew at the clk port registers | ≤ 44.4 ps (hand-off ≤ 34.4 ps) | 32.8 ps | 32.8 ps |
| Clock slew at TT | ≤ 60 ps | 38.1 ps | 38.1 ps |
| Static IR drop | ≤ 3% | 1.45% (10.1 mV) | 1.42% (9.9 mV) |
| DRC, routing rules, LVS | none beyond a stock block's | 0 | 0 |
| Power on the workload at TT | (estimate) | 67.95 mW | 66.95 mW |
| Leakage at TT | (estimate, memories typical only) | 0.847 mW | 0.809 mW |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,059.9 | 2,059.9 |
| Bench, gate-level simulation | all pass | 14 of 14, 20 of 20 | 14 of 14, 20 of 20 |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | 99.57%, 99.53% |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 96.7%, 100% (90%, 90% by the own bench alone) | 90%, 90% |
| Die area (goal) | ≤ 24,750 µm² | 24,748 µm² | 24,748 µm² |
| Synthesized cells | ≤ 104,000 (size check) | 65,182 | 65,182 |
| Placed standard cells | about 68,000 (specification, Size) | 68,465 and 3,346 taps | 68,465 |
| Utilization | 54% | 54.1% | 54.1% |
| Clock insertion and skew at the registers | ≤ 444 ps, ≤ 89 ps | 339.4 ps, 61.4 ps (own check) | not measured; the tree's cells and wires are unchanged (frozen check) |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.1% / 0.0% | 0.1% / 72.6% (own check) |
| Timing models against flat timing | none optimistic by more than 0.5 ps (own check) | -- | 10,236 arcs, each 1.0 ps pessimistic |

All figures are from run R14 (`runs/r14_clean_release.rst`), a clean
`make signoff` at commit ae66ef7. R15 repeated each of them on R14's
databases at commit e4f8c9a. Paths through the memories and their power are estimates, because
their views are typical only. The own checks (scan shift through all 16
chains, the four-state reset simulation, floorplan and pin order, Vt mix,
clock tree, the slack comparison of the ECO and the model correlation)
passed, and each is seen to fail on a bad input (`make check-bad-inputs`,
`runs/r06_own_checks.rst`, `runs/r13_release_1_1.rst`,
`runs/r15_views_top_trial.rst`).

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

It synthesizes, floorplans and places the design, checks the constraints and
the floorplan at global placement, runs the bench, coverage and mutants
through `signoff run signoff/sre.toml --only lock,design,bench,coverage,mutants`,
proves the placed netlist against the RTL (`size`, `equiv`, `rtl`), and runs
`signoff run --early` on the globally placed database, and it tries the
chain-end moves on every scan chain of the placed database
(`make check-chain-end-moves`). `.ci/run` passed in a clean clone with an
empty `HOME` at commit ae66ef7 in 14 minutes and at 27a236e in 12.

`make signoff` builds the design from the checkout to GDS (stages `synth`,
`floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`, each
with its database in `build/sre/`), runs `signoff run signoff/sre.toml` and
the own checks (`check-scan`, `check-reset`, `check-floorplan`,
`check-vt-mix`, `check-clock-tree`), then the leakage ECO (`leak-eco`,
database in `build/sre_leak/`), its sign-off run and checks
(`signoff-leak`: `signoff run signoff/sre_leak.toml`, the Vt mix and pin
order, and `compare-slack` against the closed database), and the hand-off
views (`views`, into `build/views/`, read back by `check-views` and compared
with flat timing by `check-model-correlation`). `make update-views` copies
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
(`scripts/stage_inputs.py`). R14's `make signoff` took 1 h 59 min on eight
threads, half of it in detailed routing and the ECO stage. `make check-bad-inputs` shows each own
check failing on a bad input. `python3 model/make_cases.py` rewrites the
bench cases from the reference model.

## Open items

- The chain ends are aimed at the mean arrival of the data ports'
  registers, which commit 381c39e chose on a misreading of sign-off's port
  skew; sign-off counts from the mean of all registers. R12's ends lie
  inside the bound and the worst port register is a capture register, so
  the aim was kept as built (`runs/r12_closure.rst`).
- The capture branch is clocked late: its registers set the worst port
  register (32.8 ps after the mean at SS in R14), and its gate and tree
  levels are the cause; the hand-off margin is met by 1.6 ps.
- `signoff/sre_leak.toml` names no extra bench, so the ECO's run counts
  mutants by the own bench alone (90%, 90%), as a release does.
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
