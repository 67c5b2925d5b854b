Setup paths of release 1.1 at 800 ps
====================================

Before the 1.25 GHz grade was planned, we timed run R14's databases (release
1.1, commit 4258625) at the grade's constraints, with no flow step: the
functional SDC with ``SRE_GRADE=sre_1g25`` (clk at 800 ps, 360 ps into the
sample port, 320 ps out of the result bus), at SS, by
``scripts/grade_paths.tcl`` at commit f86d664. It takes the worst setup path
of every endpoint and sorts it into a path class by its start and end
(``classes`` in the script). For the worst path of each class it gives the
logic depth in cells, the share of the data delay spent in wires, and the
clock skew against the path (launch latency less capture latency, positive
when it costs setup).

Closed database
---------------

``6_final.odb`` with its extracted parasitics and propagated clocks::

    # setup at SS, grade sre_1g25, clk period 800 ps
    # database /var/cache/sre-r14/sre/6_final.odb, parasitics /var/cache/sre-r14/sre/6_final.spef, propagated clocks
    class          endpoints       < 0   < 10 ps  worst_ps  depth  wire_%  skew_ps  worst path
    crossing             273         0         0     291.2      4      27    151.8  u_core_reset_sync.reset_n_sync$_DFF_P_ -> u_cdc.u_core_reset.first_stage$_DFF_P_
    sample_port          339         0         0      19.8      8      13        -  res_ready -> res_data[27]$_SDFFE_PN0P_
    result_bus           129         0         0     119.4      4      24      5.7  u_core_reset_sync.reset_n_sync$_DFF_P_ -> res_valid
    register_port        136         0         0     414.8      3       0        -  csr_rst_n -> u_csr_reset_sync.u_sync.first_stage$_DFF_P_
    reset                  1         0         0     289.6      3       0        -  rst_n -> u_core_reset_sync.u_sync.first_stage$_DFF_P_
    scan_port             30         0         0     140.2      3       2        -  scan_in[3] -> engine_accumulator_q[190]$_DFF_P_
    capture_read         546         0         0     101.3      7      14     50.8  u_capture_x.write_enable$_SDFF_PN0_ -> u_capture_x.u_macro
    capture_write         32         1         1      -3.6      5      28    174.1  u_core_reset_sync.reset_n_sync$_DFF_P_ -> u_capture_gate.u_icg
    spectrum             162         0         0     347.3      4       3     69.2  g_power[3].u_power.power_word[19]$_DFF_P_ -> u_spectrum_3.u_macro
    power_select         107        13        16     -49.2     16      19     73.0  g_power[0].u_power.select[0]$_DFFE_PP_ -> g_power[1].u_power.eighteen[24]$_DFF_P_
    accumulate          1591         2         3     -15.6     16      13     44.2  g_engine[1].u_engine.rotated_first$_SDFF_PN0_ -> engine_accumulator_i[243]$_DFF_P_
    power_units          932         2         2      -5.5     18       2     42.8  g_power[3].u_power.magnitude_i[10]$_DFF_P_ -> g_power[3].u_power.pair[42]$_DFF_P_
    lag_broadcast         32         0         0     542.2      1       0     56.7  u_lag.sum_q[2][15]$_DFF_P_ -> g_engine[1].u_engine.pair_i[81]$_DFF_P_
    nco_tables           332         0         4       4.4     14       2     41.0  g_engine[0].u_engine.cosine_index[2]$_SDFF_PP0_ -> g_engine[0].u_engine.sine_digit[0][4]$_DFF_P_
    engine_rotate       3418         0         1       9.7     16       2     42.9  g_engine[3].u_engine.broadcast[26]$_DFF_P_ -> g_engine[3].u_engine.pair_i[80]$_DFF_P_
    lag_products        3105       122       167     -46.4     23       3     54.6  u_lag.current_i[2]$_DFF_P_ -> u_lag.product_i[117]$_DFF_P_
    register_bank       1101         0         0     413.7      3       1     47.0  peak_address[1]$_DFFE_PP_ -> hold_zoom2[1]$_DFF_P_
    control             1949         0         1       2.3     15       2     45.9  g_power[3].u_power.power_word[2]$_DFF_P_ -> u_peak.bin_power[27]$_DFF_P_
    # endpoints timed 14215, under 0: 140, worst -49.2 ps

- 140 endpoints fail and 196 lie under the 10 ps hand-off margin.
- The lag products (``u_lag.current`` to ``u_lag.product``) are the largest
  class: 122 failing endpoints, 23 cells deep, with 3% wire. They are logic,
  so sizing and SLVT are the levers.
- ``power_select`` (``g_power[0].u_power.select``, which yosys merged for the
  four units) fails by 49.2 ps with 19% wire and 73 ps of skew against it.
  It sits at (61.8, 162.5) µm in R14's placement, while its 482 loads span y
  = 32 to 164 µm around a centroid at (70.3, 88.6) µm, so its fan-out runs
  130 µm. It is launched on the ungated branch at 337 ps behind the latency
  balancer's three delay buffers and captured on the power units' gated
  branch.
- The accumulate loops, the power units, the NCO tables, the rotation and
  the control paths lose 40 to 46 ps each to clock skew, though none of them
  is long in wire. Their launch and capture clocks split at the clock port or
  at their unit's gate, so the 5% derates act on nearly the whole insertion
  of about 300 ps at SS. The table below, from the same session, gives the
  mean latency at SS of the registers behind each gate.
- The capture write's worst endpoint is the capture gate's enable (−3.6 ps,
  174 ps of skew against it, by design of a gate clocked at the root).
- The sample port keeps +19.8 ps and the capture read +101.3 ps.

=============================== ========= ============ ===============
Registers behind                Registers Mean (ps)    Range (ps)
=============================== ========= ============ ===============
ungated ``clk`` branch          738       324.7        123.8 to 337.3
lag unit gate                   1,633     307.3        295.9 to 321.4
engine gates 0 to 3             4 × 656   291 to 309   278.0 to 328.0
power unit gate                 766       304.0        295.5 to 315.0
capture gate                    256       313.0        301.9 to 339.4
=============================== ========= ============ ===============

Placed database
---------------

``3_place.odb`` with placement estimates and ideal clocks, as repaired for
888.8 ps with 25 ps of margin::

    # setup at SS, grade sre_1g25, clk period 800 ps
    # database /var/cache/sre-r14/sre/3_place.odb, placement estimates, ideal clocks
    class          endpoints       < 0   < 10 ps  worst_ps  depth  wire_%  skew_ps  worst path
    crossing             273         0         0     286.2      4      19    ideal  u_core_reset_sync.reset_n_sync$_DFF_P_ -> u_cdc.u_core_reset.first_stage$_DFF_P_
    sample_port          340         2         9     -22.4     12      10    ideal  s_valid -> ingress_ready$_SDFFE_PN0P_
    result_bus           129         0         0      83.3      4      29    ideal  u_core_reset_sync.reset_n_sync$_DFF_P_ -> res_valid
    register_port        136         0         0     750.5      1       0    ideal  csr_rst_n -> u_csr_reset_sync.u_sync.first_stage$_DFF_P_
    reset                  1         0         0     750.2      1       0    ideal  rst_n -> u_core_reset_sync.u_sync.first_stage$_DFF_P_
    scan_port             31         0         0     181.2      3      24    ideal  engine_accumulator_q[421]$_DFF_P_ -> scan_out[15]
    capture_read         560         0         0     189.5      6      15    ideal  u_capture_x.write_enable$_SDFF_PN0_ -> u_capture_x.u_macro
    capture_write         18         0         0     223.5      5      20    ideal  u_core_reset_sync.reset_n_sync$_DFF_P_ -> u_capture_gate.u_icg
    spectrum             187         0         0     468.0      2       6    ideal  g_power[0].u_power.power_word[2]$_DFF_P_ -> u_spectrum_0.u_macro
    power_select         107         8         8     -52.5     16      15    ideal  g_power[0].u_power.select[0]$_DFFE_PP_ -> g_power[1].u_power.eighteen[258]$_DFF_P_
    accumulate          1593         0         1       8.5     18       9    ideal  g_engine[0].u_engine.rotated_first$_SDFF_PN0_ -> engine_accumulator_i[358]$_DFF_P_
    power_units          902         0         2       4.8     18       2    ideal  g_power[3].u_power.magnitude_i[1]$_DFF_P_ -> g_power[3].u_power.pair[42]$_DFF_P_
    lag_broadcast         32         0         0     605.2      0     100    ideal  u_lag.rounding[10]$_SDFF_PN0_ -> g_engine[1].u_engine.frequency[6]$_DFFE_PP_
    nco_tables           332         0         1       7.5     15       1    ideal  g_engine[0].u_engine.cosine_index[2]$_SDFF_PP0_ -> g_engine[0].u_engine.cosine_digit[0][7]$_DFF_P_
    engine_rotate       3419         0         0      32.8     19       1    ideal  g_engine[3].u_engine.broadcast[26]$_DFF_P_ -> g_engine[3].u_engine.pair_q[66]$_DFF_P_
    lag_products        3105        13        45     -14.8     21       4    ideal  u_lag.current_q[1]$_DFF_P_ -> u_lag.product_q[209]$_DFF_P_
    register_bank       1100         0         0     556.3      1      12    ideal  peak_frequency[20]$_DFFE_PP_ -> hold_freq[20]$_DFF_P_
    control             1950         0         0      46.8     13      17    ideal  frequency_word[2]$_DFFE_PP_ -> frequency_word[21]$_DFFE_PP_
    # endpoints timed 14215, under 0: 23, worst -52.5 ps

Here only ``power_select``, the lag products and two sample-port inputs
fail, so the repair at placement already meets most classes at 800 ps, and
most of what the closed database loses comes with the clock tree.
