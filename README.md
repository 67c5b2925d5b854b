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

The routed block of run R12 (111.78 µm wide, 221.40 µm tall), drawn by the
finish stage from its final database with the cells coloured by unit, the
six memories, the upper levels of the clock tree and the pins; supply straps
are left out. R8's (`runs/layout_units_r8.png`) is read against the data
flow in `runs/r09_clean_rebuild.rst`; R12 places the same database as R10.

## Status

The RTL is frozen at commit 12ec628 (specification, RTL freeze).

- **Signed off: R12.** `make signoff SIGNOFF_ARGS=--record` ran once,
  uninterrupted, in a fresh clone with an empty build folder at commit
  381c39e (`runs/r12_closure.rst`). The closed database ended **SIGNOFF
  PASS** (28 passed, 6 with nothing to judge) with every own check passing,
  and the leakage ECO's database ended **SIGNOFF PASS** (29 passed) with its
  Vt mix, floorplan and pin order, and slack comparison passing; the views
  were written and read back. `runs/signoff.csv` holds both runs' figures.
  Commit 66694b6 changed only comments in a flow file; rebuilt from R12's
  build folder, its stages wrote byte-identical databases, and no later
  commit changes a stage input.
- **Hand-off margins met.** Hold is +12.1 ps at FF (at least 10 ps asked),
  and the clk port registers lie within 33.4 ps of the mean (44.4 ps bound,
  11.0 ps inside), so the pending list (`signoff/pending`) is removed.
- **Release 1.0** at commit 8558a5a: `signoff run --release` passed on both
  configurations (section below).

| Target | Limit | Closed (R12) | After the leakage ECO (R12) |
| --- | --- | --- | --- |
| Setup at SS, extracted | slack ≥ 0 at 888.8 ps (hand-off ≥ 10 ps) | +39.7 ps | +40.5 ps |
| Hold, both modes, all corners | slack ≥ 0 (hand-off ≥ 10 ps) | +12.1 ps (FF) | +12.2 ps (FF) |
| Port skew at the clk port registers | ≤ 44.4 ps (hand-off ≤ 34.4 ps) | 33.4 ps | 33.4 ps |
| Clock slew at TT | ≤ 60 ps | 38.2 ps | 38.2 ps |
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
| Clock insertion and skew at the registers | ≤ 444 ps, ≤ 89 ps | 339.4 ps, 61.2 ps (own check) | not measured; the tree's cells and wires are unchanged (frozen check) |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.1% / 0.0% | 0.1% / 72.7% (own check) |

All figures are from run R12 at commit 381c39e: the sign-off runs of
`signoff/sre.toml` and `signoff/sre_leak.toml`, and the own checks where
marked. Paths through the memories and their power are estimates, because
their views are typical only. The own checks (scan shift through all 16
chains, the four-state reset simulation, floorplan and pin order, Vt mix,
clock tree, and the slack comparison of the ECO) passed, and each is seen
to fail on a bad input (`make check-bad-inputs`, `runs/r06_own_checks.rst`,
`runs/r12_closure.rst`).

## Release 1.0

Release 1.0 is commit 8558a5a: the frozen RTL of 12ec628, the flow of
381c39e (66694b6 with corrected comments), the closed database and the
leakage ECO's database of run R12, and their views. At that commit, on R12's
build folder, `signoff run --release` ended:

    SIGNOFF PASS sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the `record` check matching `runs/signoff.csv` in both, and no pending
row. The hand-off views are those that `make views` writes into
`build/views` (`doc/integration.rst`); they are not committed. Later
commits change only records and documents.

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
(`make check-chain-end-moves`). `.ci/run` passed at commit 8558a5a in a
clean clone with an empty `HOME` in 13 minutes.

`make signoff` builds the design from the checkout to GDS (stages `synth`,
`floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`, each
with its database in `build/sre/`), runs `signoff run signoff/sre.toml` and
the own checks (`check-scan`, `check-reset`, `check-floorplan`,
`check-vt-mix`, `check-clock-tree`), then the leakage ECO (`leak-eco`,
database in `build/sre_leak/`), its sign-off run and checks
(`signoff-leak`: `signoff run signoff/sre_leak.toml`, the Vt mix and pin
order, and `compare-slack` against the closed database), and the hand-off
views (`views`, into `build/views/`, read back by `check-views`).
`SIGNOFF_ARGS=--record` records the sign-off figures in `runs/signoff.csv`.
A stage reruns when the content of any file that its script reads changes
(`scripts/stage_inputs.py`). R12's `make signoff` took 2 h 52 min on
eight threads (the ECO stage twice), of which the closed database and its
sign-off took 2 h 7 min. `make check-bad-inputs` shows each own
check failing on a bad input. `python3 model/make_cases.py` rewrites the
bench cases from the reference model.

## Open items

- The ECO stage's router can stop on a pin of an untouched net without an
  access point (DRT-1231); the Makefile then reruns the stage with that
  net routed again. R12 needed two attempts (about 28 minutes each), R10
  three. The cause is not found.
- The chain ends are aimed at the mean arrival of the data ports'
  registers, which commit 381c39e chose on a misreading of sign-off's port
  skew; sign-off counts from the mean of all registers. R12's ends lie
  inside the bound and the worst port register is a capture register, so
  the aim was kept as built (`runs/r12_closure.rst`).
- The capture branch is clocked late: its registers set the worst port
  register (33.4 ps after the mean at SS), and its gate and tree levels are
  the cause; the hand-off margin is met by 1.0 ps.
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
- `make check-bad-inputs` needs the views in `build/views` for its views
  case.
- The timing models carry nominal arcs: the block's 5% derates are not in
  them (`doc/integration.rst`).
- Synthesis merges the Liberty files for ABC, because the installed ABC keeps
  only the last of several (`runs/r05_abc_library.rst`), and the stream adds
  the database's wire segments, because KLayout's DEF reader drops the
  extension of a joined path end (`runs/r07_first_pass.rst`).
