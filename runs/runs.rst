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
R7  6b9f77e     placement   +26.5    0        --        --       --  8,277    67,468 cells, taps included
R7  6b9f77e     clock tree  +27.5    0        +13.1     --       --  8,724    2,762 hold buffers
R7  6b9f77e     global rte  +6.1     0        +15.0     0        --  8,759    71,459 cells
R7  6b9f77e     det. route  +24.4    0        +9.7      --       2   8,759    extracted, M4 pin spacing
R7  6b9f77e     sign-off    +19.2    0        −43.9     --       \*  8,656    FAIL, 7 checks (record R7)
R8  9824538     placement   +31.8    0        --        --       --  8,284    outline fixed at 54%
R8  9824538     clock tree  +24.9    0        +9.7      --       --  8,755    3,010 hold cells
R8  9824538     global rte  +4.3     0        +15.0     0        --  8,761
R8  9824538     det. route  +9.9     0        +5.1      --       0   8,761
R8  9824538     ECO         +15.4    0        +5.0      --       0   8,762    leaf split, reset delays
R8  9824538     sign-off    +12.3    0        +5.0      --       0   8,664    all checks pass (record R8)
R9  68d49fa     sign-off    +12.3    0        +5.0      --       0   8,664    clean make signoff, equal to R8
R10 7a25d5a     placement   +26.4    0        --        --       --  8,329    NCOs beside their engines
R10 7a25d5a     clock tree  +28.1    0        +6.7      --       --  8,757    2,575 hold cells
R10 7a25d5a     global rte  +14.9    0        +15.0     0        --  8,790    2,893 hold cells
R10 7a25d5a     det. route  +47.6    0        +4.6      --       0   8,790
R10 044b1d7     ECO         +45.5    0        +8.6      --       0   8,695    third attempt, DRT-1231 twice
R10 044b1d7     sign-off    +45.5    0        +8.6      --       0   8,695    all checks pass (record R10)
R12 381c39e     placement   +26.4    0        --        --       --  8,329    same database as R10
R12 381c39e     clock tree  +28.2    0        +6.4      --       --  8,756    capture leaf split, 2,569 hold cells
R12 381c39e     global rte  +12.5    0        +15.0     0        --  8,791    326 hold cells
R12 381c39e     det. route  +39.3    0        +8.6      --       0   8,791    +3.1 ps of hold at SS
R12 381c39e     ECO         +39.7    0        +12.1     --       0   --       second attempt, DRT-1231 once
R12 381c39e     sign-off    +39.7    0        +12.1     --       0   8,695    all checks pass (record R12)
R13 21e06d0     det. route  +39.3    0        +8.6      --       0   8,791    databases byte-identical to R12's
R13 21e06d0     ECO         +39.6    0        +11.6     --       0   --       one attempt, 50 nets routed again
R13 b5339f7     sign-off    +39.6    0        +11.6     --       0   8,695    all checks pass (record R13)
R14 ae66ef7     det. route  +39.3    0        +8.6      --       0   8,791    clean make signoff, other machine
R14 ae66ef7     ECO         +39.6    0        +11.6     --       0   --       one attempt
R14 ae66ef7     sign-off    +39.6    0        +11.6     --       0   8,695    all checks pass, equal to R13 (record R14)
R15 e4f8c9a     sign-off    +39.6    0        +11.6     --       0   8,695    views edited on R14's databases (record R15)
R16 6f77d04     placement   +27.0    0        --        --       --  8,366    1.25 GHz grade, 800 ps, 24 SLVT cells
R16 6f77d04     clock tree  +30.0    0        +12.5     --       --  8,812    2,726 hold cells
R16 6f77d04     global rte  +10.5    0        +14.7     0        --  8,820    +1.8 ps before repair
R16 6f77d04     det. route  +32.2    0        +7.7      --       0   8,820    0 router violations
R16 6f77d04     ECO         +31.9    0        +12.2     --       0   --       47 nets routed again
R16 9568ba5     sign-off    +19.2    0        +12.4     --       0   8,723    all checks pass (record R16)
R17 9568ba5     ECO         +39.6    0        +11.6     --       0   --       1.125 GHz grade, figures of R14 (record R17)
R18 ed97132     sign-off    +39.6    0        +11.6     --       0   8,695    clean two-grade build, equal to R14 (record R18)
R18 ed97132     placement   +27.0    0        --        --       --  --       1.25 GHz grade, 24 SLVT cells
R18 ed97132     det. route  +32.4    0        --        --       0   --       0 router violations
R18 ed97132     ECO         +31.8    0        --        --       0   --       6 hold buffers
R18 ed97132     sign-off    +19.5    0        +12.3     --       0   8,723    1.25 GHz grade, all checks pass (record R18)
R19 ca6de07     sign-off    +39.6    0        +11.6     --       0   8,695    clean two-grade build, equal to R14 (record R19)
R19 ca6de07     clock tree  +30.0    0        +12.5     --       --  --       1.25 GHz grade, R16's tree (other mirroring result)
R19 ca6de07     sign-off    +19.2    0        +12.4     --       0   8,723    1.25 GHz grade, equal to R16, leak rebuilt fails
=== =========== =========== ======== ======== ========= ======== === ======== ========================================

Records: ``r01_engine_count.rst``, ``r02_abc_script.rst``,
``r03_placement.rst``, ``r04_bench.rst``, ``r05_abc_library.rst``,
``r06_own_checks.rst``, ``r07_first_pass.rst``, ``r08_second_pass.rst``,
``r09_clean_rebuild.rst``, ``r10_margins.rst``, ``r11_leakage_eco.rst``,
``r12_closure.rst``, ``r13_release_1_1.rst``, ``r14_clean_release.rst``,
``r15_views_top_trial.rst``, ``r16_grade_1g25.rst``,
``r17_grade_regression.rst``, ``r18_release_1_2.rst``,
``r19_mirroring.rst``; the probe
``port_reference_r16.rst`` reads R16's database. Before R16, ``grade_1g25_paths.rst`` times R14's
databases at 800 ps, and ``leak_slvt_trial.rst`` tries the leakage ECO's SLVT
step on R14's database. The R16 rows and the 1.25 GHz rows of R18 and R19 are at 800 ps.
In the sign-off rows the hold column is the worst of both modes and all
corners, and \* marks 21,563 judged DRC markers and 2 router markers.
