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
=== =========== =========== ======== ======== ========= ======== === ======== ========================================

Records: ``r01_engine_count.rst``, ``r02_abc_script.rst``,
``r03_placement.rst``, ``r04_bench.rst``.
