# sre: cyclic-autocorrelation symbol-rate estimator

`sre` finds the symbol rate of one coherent optical receiver. It captures a
2,048-sample dual-polarization record from the front end, forms lag products
at four programmable lags, measures their cyclic spectrum on a coarse grid of
up to 144 bins and two zoom windows, and returns the peak frequency word and
powers on a 64-bit result bus. It is hardened flat in ASAP7 at 1.125 GHz, with
two 256×128 capture SRAMs, four 256×32 spectrum SRAMs and four bin engines.

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, and the design review is in `doc/design_review.rst`.

<img src="runs/layout_final.png" alt="Routed layout" height="300">

The routed block of run R8 (111.78 µm wide, 221.40 µm tall): capture
memories on the west edge, the spectrum memories in two columns on the east
edge, signal layers M2 to M7 and the supply straps on top.

## Status

The RTL is frozen at commit 12ec628 (specification, RTL freeze). The second
full pass (run R8, commit 9824538) was routed to a GDS, and a whole
`signoff run signoff/sre.toml` on it, in both modes at SS, TT and FF with
extracted parasitics, ended **SIGNOFF PASS** (28 checks passed, 6 with nothing to
judge). Its record is
`runs/r08_second_pass.rst`, and `runs/signoff.csv` holds its figures. The
first pass (R7, `runs/r07_first_pass.rst`) failed seven checks; R8 carries
the fixes for each. R8 was built stage by stage in one build folder, not by
`make signoff` from a clean checkout, and that whole rebuild has not been
run yet, so the block counts as signed off only once it repeats this
verdict.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, extracted | slack ≥ 0 at 888.8 ps | +12.3 ps | R8 sign-off |
| Hold, both modes, all corners | slack ≥ 0 | +5.0 ps (FF) | R8 sign-off |
| Port skew at the clk port registers | ≤ 44.4 ps | 43.8 ps | R8 sign-off |
| Clock slew at TT | ≤ 60 ps | 26.6 ps | R8 sign-off |
| Static IR drop | ≤ 3% | 1.88% (13.2 mV) | R8 sign-off |
| DRC, routing rules, LVS | none beyond a stock block's | 0 | R8 sign-off |
| Power on the workload at TT | (estimate) | 68.0 mW | R8 sign-off |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,059.9 | R8 sign-off |
| Bench, gate-level simulation | all pass | 14 of 14, 20 of 20 | R8 sign-off |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | R8 sign-off |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 90%, 90% | R8 sign-off |
| Synthesized cells | about 52,000 planned | 65,182 | R8 sign-off |
| Placed standard cells | | 68,064 and 3,346 taps | R8 sign-off |
| Utilization | 54% | 54.0% | R8 sign-off |
| Outline (die) | 2:1 at 54% | 111.780 × 221.400 µm | R8 |
| Clock insertion and skew at the registers | ≤ 444 ps, ≤ 89 ps | 365.0 ps, 73.1 ps | R8 own check |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.0% / 0.0% | R8 own check |

Paths through the memories and their power are estimates, because their
views are typical only. The own checks (scan shift through all 16 chains,
the four-state reset simulation, floorplan and pin order, Vt mix, clock
tree) passed on the final database of R8, and each is seen to fail on a bad
input (`runs/r06_own_checks.rst`).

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
`signoff run --early` on the globally placed database.

`make signoff` builds the design from the checkout to GDS (stages `synth`,
`floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`, each
with its database in `build/sre/`), runs `signoff run signoff/sre.toml` and
the own checks (`check-scan`, `check-reset`, `check-floorplan`,
`check-vt-mix`, `check-clock-tree`) on the final database. The flow takes about
an hour and a half on eight threads, and the sign-off run about 25 minutes. `make check-bad-inputs` shows each own check
failing on a bad input. `python3 model/make_cases.py` rewrites the bench
cases from the reference model.

## Open items

- `make signoff` from a clean checkout, which rebuilds R8 and must give
  SIGNOFF PASS again with the own checks passing.
- Thin margins in R8: hold at FF is +5.0 ps on a path into a spectrum memory
  (typical-only view), and the clk port registers spread 43.8 ps about the
  mean arrival against 44.4 ps. A top level that reads this block can see
  hold a few ps worse than the block alone.
- The leakage ECO has not run, so the Vt mix is still all LVT (RVT 0.0%
  against the 30% floor that applies after it).
- The design holds 68,064 placed cells against the plan's 52,000; the clock
  tree has 866 buffers and hold repair about 3,070 cells.
- Five mutant survivors that no port-visible behaviour shows
  (`runs/r04_bench.rst`).
- The locked limits give `cells = 104000`, twice the requirements' planned
  52,000 placed cells (`signoff/pending`).
- At global placement the tie net that the RTL's `scan_out[0]` drove keeps
  the port's name, and the netlist written there confuses the two, so CI
  proves the netlist after placement, where tie repair renames it.
- Weaknesses of the own checks: the constraint check takes no SDC path, the
  reset simulation reads `design.json` from the working tree, not from its
  copy, the Vt mix judges the RVT floor only with `LEAKAGE_ECO=1`, and the
  clock-tree check with `IDEAL_CLOCKS=1` gives no useful figure before the
  tree.
- Synthesis merges the Liberty files for ABC, because the installed ABC keeps
  only the last of several (`runs/r05_abc_library.rst`), and the stream adds
  the database's wire segments, because KLayout's DEF reader drops the
  extension of a joined path end (`runs/r07_first_pass.rst`).
