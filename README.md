# sre: cyclic-autocorrelation symbol-rate estimator

`sre` finds the symbol rate of one coherent optical receiver. It captures a
2,048-sample dual-polarization record from the front end, forms lag products
at four programmable lags, measures their cyclic spectrum on a coarse grid of
up to 144 bins and two zoom windows, and returns the peak frequency word and
powers on a 64-bit result bus. It is hardened flat in ASAP7 at 1.125 GHz, with
two 256×128 capture SRAMs, four 256×32 spectrum SRAMs and four bin engines.

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, and the design review is in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the flow through placement are in place. The clock tree (setup +27.5 ps,
hold +22.5 ps at SS and +13.1 ps at FF, 2,762 hold buffers) and global routing
(WNS +6.1 ps, no overflow) have run, and detailed routing ended with 2
violations; the finish stage, the GDS and a whole `signoff run` are the next
work. A picture of the placed design after the clock tree is in
`runs/layout_cts.png`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, placed, ideal clocks | 888.8 ps, WNS ≥ −44 ps at placement | WNS +26.5 ps, TNS 0 | R3 |
| Placed cells | about 52,000 (estimate) | 63,947 at E = 4 | R3 |
| Cycles per pass (B = 144, R = 1) | ≤ 2,090 | 2,060 (78,276 cycles, 38 passes) | R4 |
| Bench runs | all pass | 10 of 10 | R4 |
| Coverage, lines and branches | ≥ 90% | 99.57%, 99.53% | R4 |
| Mutants caught, all and control | ≥ 85%, ≥ 70% | 90%, 90% | R4 |
| Utilization | 54% | 49.2% placed (outline fixed at RTL freeze) | R3 |
| Hold at SS and FF | ≥ 0 | not yet measured | |
| IR drop | ≤ 3% | not yet measured | |
| SLVT / RVT share | ≤ 25% / ≥ 30% after the leakage ECO | 0.03% / 0.02% placed | R3 |

Figures come from commit 5ea499a (flow) and 029f109 (bench); the run records
are in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3 with numpy, and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Use

`build/` holds every result and is not committed. Test command (what CI runs):

    make ci

It synthesizes, floorplans and places the design globally, checks the
constraints and the floorplan, runs the bench, coverage and mutants through
`signoff run signoff/sre.toml --only lock,design,bench,coverage,mutants`, and
runs `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make early`. `python3 model/make_cases.py` rewrites
the bench cases from the reference model.

## Open items

- The clock tree, routing, GDS and a whole sign-off run in both modes.
- RTL freeze and the final outline from the routed cell area.
- Five mutant survivors that no port-visible behaviour shows (`runs/r04_bench.rst`).
- The locked limits give `cells = 104000`, twice the requirements' planned
  52,000 placed cells (`signoff/pending`).
