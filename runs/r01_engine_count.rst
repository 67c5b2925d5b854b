R1: trial synthesis and the engine count
=========================================

The plan sized the block at about 52,000 placed cells with six bin engines and
left ``NUM_ENGINES`` free from 4 to 8 until the first synthesis. We synthesized
the full RTL at three engine counts with the flow's synthesis script (LVT, SS
libraries, ABC speed script at the time), setting the parameter on the Yosys
command line.

===== ========= ======= =========== ======================================
E     cells     flops   clock gates worst slack, ideal clocks, no wires
===== ========= ======= =========== ======================================
4     60,552    6,696   12          −54.5 ps (four-way lag sum in the peak)
6     72,452    8,015   14          +19.5 ps
8     86,055    9,325   16          +108 ps
===== ========= ======= =========== ======================================

Each engine costs about 6,500 cells, and the rest of the block about 34,000
(the lag unit about 20,000, each power unit about 2,000). An earlier version of
the engine, with separate 8 × 6 products and their own carry-propagate adders,
gave 86,789 cells at E = 6. Moving the rotation to Booth rows of the table
entries reduced to carry-save form before one adder brought that to 72,452.

A flow run at E = 6 placed 70,267 cells plus 4,051 taps at −7.3 ps. At E = 4
the first placement held 58,948 cells plus 3,528 taps. Placement and repair add
little, so the placed count follows the synthesized one.

Decision: E = 4, the count nearest 52,000. The plan's 52,000 was an estimate at
0.145 µm² a cell and six engines, and even four engines land about 20% above
it. A search with B = 144 then takes 38 passes instead of 26, and the
throughput goal, which is set per pass, still holds (R4). The bench cases were
regenerated for E = 4 by ``model/make_cases.py``.
