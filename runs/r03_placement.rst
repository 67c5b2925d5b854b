R3: first placement at E = 4
============================

Commit 5ea499a, ``make place``, 8 threads, 4 min 55 s from the netlist.

The outline was derived from the netlist's 7,702 µm² of cells at 54%
utilization, which gave a die of 114.858 × 227.610 µm. Every ``s_data`` pin
stands level with the ``wd_in`` pin it feeds. All 6,696 flops are scan flops
in 16 chains (chain 0 on ``csr_clk`` with 429 flops, chains 1 to 15 with 417 or
418).

================================ ==========================
Figure                           value
================================ ==========================
placed cells (taps aside)        63,947
taps                             3,521
utilization (cells, taps, macros) 49.2%
WNS / TNS at SS, ideal clocks    +26.5 ps / 0
SLVT / RVT cells                 17 / 12 (the clock gates)
trial global route overflow      0
WNS / TNS after trial route      −12.6 ps / −23.8 ps
================================ ==========================

The worst path runs from ``g_power[0].u_power.select[0]`` to the squarer rows of
``g_power[3]``. Synthesis merged the four power units' identical select
registers into one flop, which then drives three buffers with fanouts of 13,
56 and 31 (about 245 ps) before twelve logic stages::

    g_power[0].u_power.select[0]$_DFFE_PP_/QN   65.2   65.2
    place5403/Y (BUFx5)                          54.7  120.0
    place5397/Y (BUFx5)                          55.8  175.8
    place5396/Y (BUFx3 SLVT)                    132.8  308.6
    ...
    g_power[3].u_power.eighteen[258]/D                 800.0
    slack (MET)                                         26.5

The next paths are the engines' table lookup (+30.8 ps) and the lag unit's
product rows (+33.7 ps). The polarization sum (DR-10) is not among the worst
paths: the split into L4 and L5 and the 180-degree turn of ``u_capture_x`` hold.

Global placement left the worst 0.5% of bins at 0.86 density with one
overflowed bin. Global routing used 27.9% of M2 and 29.7% of M3 and under 10%
above, with no overflow, so DR-11's concern (a crowded spectrum channel and
centre) does not show at this size.

Not checked in this run: hold, the FF corner and the clock tree.
