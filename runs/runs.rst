Runs
====

One line for each run that reached a stage. Times are at SS with 5% OCV and
27 ps setup uncertainty, and hold at FF, unless a record says otherwise.
"Area" is the standard-cell area from the run's report, macros aside and
taps included after placement.

=== =========== =========== ======== ======== ========= ======== === ======== ========================================
Run Commit      Stage       WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area µm² Note
=== =========== =========== ======== ======== ========= ======== === ======== ========================================
R1  pre-a6e9d2c synthesis   −54.5    --       --        --       --  --       E = 4, 60,552 cells, speed script
R1  pre-a6e9d2c placement   −7.3     --       --        --       --  --       E = 6, 70,267 cells
R2  5ea499a     synthesis   +138.7   --       --        --       --  7,702    E = 4, 65,188 cells, area script
R3  5ea499a     placement   +26.5    0        --        --       --  8,277    63,947 cells, ideal clocks
R3  5ea499a     trial route −12.6    −23.8    --        0        --  8,277    global route only
R5  4a8cfe7     placement   +23.4    0        --        --       --  7,861    mapping only, netlist wrong
R7  4357f0d     placement   +26.5    0        --        --       --  8,277    67,468 cells, taps included
R7  4357f0d     clock tree  +27.5    0        +13.1     --       --  8,724    2,762 hold buffers
R7  4357f0d     global rte  +6.1     0        +15.0     0        --  8,759    71,459 cells
R7  4357f0d     det. route  +24.4    0        +9.7      --       2   8,759    extracted, M4 pin spacing
=== =========== =========== ======== ======== ========= ======== === ======== ========================================

Records: ``r01_engine_count.rst``, ``r02_abc_script.rst``,
``r03_placement.rst``, ``r04_bench.rst``, ``r05_abc_library.rst``,
``r06_own_checks.rst``, ``r07_first_pass.rst``.
