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

The routed block of run R10 (111.78 µm wide, 221.40 µm tall), drawn from its
final database with the cells coloured by unit, the six memories, the upper
levels of the clock tree and the pins; supply straps are left out. R8's
(`runs/layout_units_r8.png`) is read against the data flow in
`runs/r09_clean_rebuild.rst`.

## Status

The RTL is frozen at commit 12ec628 (specification, RTL freeze).

- **Signed off: R8/R9.** `make signoff` from a fresh clone with an empty
  build folder (run R9, commit 68d49fa) rebuilt every database of run R8
  byte for byte and ended **SIGNOFF PASS** (29 checks passed, the record
  check against R8's figures included, 5 with nothing to judge), with every
  own check passing (`runs/r09_clean_rebuild.rst`). The table below is
  R9's, with R10's beside it where it differs.
- **Margin pass: R10, sign-off command passed, own scan check failed.** Commits 7a25d5a to 044b1d7 place each
  engine's NCO beside its engine, clock the spectrum memories earlier, end
  each scan chain on a flop clocked near the mean, and repair hold to 12 ps
  after routing. Built from a fresh clone (the ECO stage rerun after three
  fixes for pins without an access point, the earlier stages unchanged),
  R10 ended **SIGNOFF PASS** (28 passed) with `--record`, so
  `runs/signoff.csv` holds its figures (`runs/r10_margins.rst`). Hold
  (+8.6 ps) and port skew (35.8 ps) miss the hand-off margins by 1.4 ps
  and stand in `signoff/pending`. The own scan shift check fails on R10:
  chains 13 and 14 shift one flop fewer than their report, after the new
  chain-end step, so R10 is not signed off as a whole and R9 stays the
  signed-off database.
- **Leakage ECO and views: built on R8's database only.** The ECO stage
  swapped 51,670 cells to RVT (75.9% RVT, SLVT 0.0%) with no loss of setup
  or hold at any corner by its own comparison, and `signoff run
  signoff/sre_leak.toml` on it passed every check except `record`, which
  needs a first recorded run of that configuration. `make views` wrote and
  read back every view from R8's closed database.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, extracted | slack ≥ 0 at 888.8 ps | +12.3 ps; R10 +45.5 ps | R9, R10 sign-off |
| Hold, both modes, all corners | slack ≥ 0 (hand-off: ≥ 10 ps) | +5.0 ps (FF); R10 +8.6 ps | R9, R10 sign-off |
| Port skew at the clk port registers | ≤ 44.4 ps (hand-off: ≤ 34.4 ps) | 43.8 ps; R10 35.8 ps | R9, R10 sign-off |
| Clock slew at TT | ≤ 60 ps | 26.6 ps; R10 39.5 ps | R9, R10 sign-off |
| Static IR drop | ≤ 3% | 1.88% (13.2 mV); R10 1.46% | R9, R10 sign-off |
| DRC, routing rules, LVS | none beyond a stock block's | 0 | R9 sign-off |
| Power on the workload at TT | (estimate) | 68.0 mW | R9 sign-off |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,059.9 | R9 sign-off |
| Bench, gate-level simulation | all pass | 14 of 14, 20 of 20 | R9 sign-off |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | R9 sign-off |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 90%, 90% (96.7%, 100% with the gate rule bench) | R9 sign-off; CI at 054e44e |
| Die area (goal) | ≤ 24,750 µm² | 24,748 µm² | R9 sign-off |
| Synthesized cells | ≤ 104,000 (size check) | 65,182 | R9 sign-off |
| Placed standard cells | about 68,000 (specification, Size) | 68,064 and 3,346 taps | R9 sign-off |
| Utilization | 54% | 54.0% | R9 sign-off |
| Clock insertion and skew at the registers | ≤ 444 ps, ≤ 89 ps | 365.0 ps, 73.1 ps | R9 own check |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.0% / 0.0% closed; 0.0% / 75.9% after the ECO on R8 | R9 own check; ECO on R8 |

Paths through the memories and their power are estimates, because their
views are typical only. The own checks (scan shift through all 16 chains,
the four-state reset simulation, floorplan and pin order, Vt mix, clock
tree) passed on R9's final database, and each is seen to fail on a bad
input (`make check-bad-inputs`, `runs/r06_own_checks.rst`).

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
`signoff run --early` on the globally placed database. CI passed at commit
054e44e in 19 minutes.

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
(`scripts/stage_inputs.py`). R9's flow and sign-off took 2 h 8 min on
eight threads on a shared machine. `make check-bad-inputs` shows each own
check failing on a bad input. `python3 model/make_cases.py` rewrites the
bench cases from the reference model.

## Open items

- R10's scan chains 13 and 14 are one flop short of their report (own scan
  shift check); the chain-end step added in commit 7a25d5a is the likely
  cause, not yet found.
- Hand-off margins: R10's hold at FF is +8.6 ps against 10 ps, and its
  port skew 35.8 ps against 34.4 ps, both on the capture branch whose leaf
  the ECO splits (`signoff/pending`). The ECO stage stops on pins of
  untouched nets without an access point (DRT-1231); the Makefile reruns it
  with those nets routed again, and R10 needed three attempts.
- R10 was not one uninterrupted `make signoff`: its ECO stage was rerun
  after the fixes above, from the same routed database.
- The leakage ECO, its sign-off run (`record` needs its first recorded
  figures) and the views have run on R8's closed database only, not on
  R10's; a second run of the ECO's sign-off on R9's database was killed in
  its routing check for want of memory while other runs shared the machine, and `make signoff` has not yet run them
  from a clean checkout. `signoff run --release` has not been run. Release
  1.0 is therefore not made.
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
