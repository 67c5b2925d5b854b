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

The routed block of run R7 (115 µm wide, 228 µm tall): capture memories on
the west edge, the spectrum memories in two columns on the east edge, signal
layers M2 to M7 and the M8/M9 supply straps on top.

## Status

The design is **not signed off**. The RTL is frozen at commit 12ec628
(specification, RTL freeze). The first full pass (run R7, commit 6b9f77e)
went to a routed database and a GDS, and a whole `signoff run` in both modes
at SS, TT and FF on it ended `SIGNOFF FAIL`: 21 checks passed and 7 failed,
each listed in `signoff/pending` with its figure. Its record is
`runs/r07_first_pass.rst`, and its figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, extracted | slack ≥ 0 at 888.8 ps | +19.2 ps | R7 sign-off |
| Hold, functional mode | slack ≥ 0 | +9.7 ps (FF), +25.4 ps (SS) | R7 sign-off |
| Hold, shift mode | slack ≥ 0 | −43.9 ps at SS (reset synchronizers) | R7 sign-off |
| Port skew at the port registers | ≤ 44.4 ps | 25.4 ps | R7 sign-off |
| Clock slew at TT | ≤ 60 ps | 76.2 ps (one leaf, 11 registers) | R7 sign-off |
| Static IR drop | ≤ 3% | 7.61% VDD, 6.21% VSS | R7 sign-off |
| DRC, routing rules, GDS wires | none | see `signoff/pending` | R7 sign-off |
| Power on the workload at TT | (estimate) | 67.9 mW | R7 sign-off |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,059.9 | R7 sign-off |
| Bench, gate-level simulation | all pass | 14 of 14, 20 of 20 | R7 sign-off |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | R4 |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 90%, 90% | R7 sign-off |
| Synthesized cells | about 52,000 planned | 65,182 | R7 sign-off |
| Routed standard cells | | 67,938 and 3,521 taps | R7 |
| Utilization | 54% | 51.1% routed (outline now fixed at 54%) | R7 |
| Clock insertion and skew at the registers | ≤ 444 ps, ≤ 89 ps | 353.1 ps, 60.0 ps | R7 own check |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.2% / 0.0% | R7 own check |

Paths through the memories are estimates, because their timing views are
typical only. The own checks (scan shift through all 16 chains, the
four-state reset simulation, floorplan and pin order, Vt mix, clock tree)
passed on the final database of R7, and each is seen to fail on a bad input
(`runs/r06_own_checks.rst`).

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

- The seven sign-off misses of R7 in `signoff/pending`. The next pass fixes
  the floorplan (a gap between the stacked spectrum memories, the outline at
  54%), the upper supply straps (M7 to M9 at 10.8 µm) and the ECO stage
  (router patches kept, slew repair, delay cells at the reset synchronizers,
  long clock leaves split); the 11 M2 stubs lost in streaming have no fix yet.
- The clock tree has 869 buffers and hold repair 3,106 cells, and the design
  holds 67,938 routed cells against the plan's 52,000.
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
  only the last of several (`runs/r05_abc_library.rst`).
