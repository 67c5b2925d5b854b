Design review
=============

The plan was reviewed by reading it against the requirements, before any RTL
was written, and a second set of cases was later worked through the plan in
the same way. Each row gives the failing case, its severity, the fix that is
now in the specification or the interface note, and the bench run or flow run
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With both ``res_ready`` and ``res_valid`` registered, no correct
       transfer exists: a receiver that raises ``res_ready`` for one cycle
       loses beat 0 or takes it twice.
     - high
     - ``s_valid`` and ``res_ready`` feed the handshake logic directly, and the
       result registers load only on ``res_valid`` and ``res_ready``.
     - ``stalls``: ``res_ready`` random and toggling every cycle, each message
       exactly four beats in order
   * - DR-2
     - Rounding powers by 14 bits leaves second-zoom powers of a few LSBs at
       S = 8, so rounding decides the second zoom.
     - medium
     - Round away 11 bits. P < 2\ :sup:`26`, sums < 2\ :sup:`29`, lag sums
       < 2\ :sup:`31`.
     - ``model/study_rounding.py``, and bit-exact bench cases from the model
   * - DR-3
     - With E = 4 and offsets j − ⌊E/2⌋ the zoom covers −0.5 to +0.25 coarse
       spacings, so a peak at +0.45 ends two second-zoom spacings off.
     - medium
     - Symmetric offsets (2j − E + 1) half-spacings for every E.
     - ``model/study_zoom.py`` for E = 4 to 8, and case ``offset`` in the
       ``access`` run
   * - DR-4
     - A goal of 2,120 cycles per pass allows 55,120 cycles for a search that
       should take about 54,000.
     - medium
     - Goal of 2,090 cycles per pass (54,340 for 26 passes).
     - ``workload``, its ``FIGURE`` lines judged by the locked goal
   * - DR-5
     - Register banks behind write-enabled clock gates keep their values
       through a register-port reset and are unknown after power-up.
     - high
     - Every clock gate is enabled while its domain's reset is asserted
       (except the two banks without reset, see SR-3).
     - ``csr_reset``: every register written, each domain reset alone, every
       register read back; the four-state reset simulation
   * - DR-6
     - A register-port reset during a pending start changes the configuration
       on the edge that drops the request, so the core copies torn words.
     - high
     - A start snapshot, loaded only while the handshakes are idle and not
       reset. The result holding registers are not reset by ``rst_n``. The
       core checks B again on its copy.
     - ``csr_reset``: register-port reset at eight offsets around a pending
       start
   * - DR-7
     - Holding back acknowledges while a start is pending stalls the register
       port for a whole search, a core reset or a stalled result bus.
     - high
     - Every access is acknowledged at a fixed latency.
     - ``access``: writes and reads while a start is pending, the core is in
       reset and ``res_ready`` is low
   * - DR-8
     - A core reset leaves ``s_ready`` high for one cycle in which a beat is
       taken and lost, and a reset or abort in mid-message leaves beats
       without ``res_last``.
     - medium
     - ``s_ready`` and ``res_valid`` are gated by the synchronized reset. Every
       beat carries its index. An abort has no effect once beat 0 is presented.
     - ``core_reset`` and ``abort``: reset in mid-capture, mid-pass and in
       each beat, abort in each beat
   * - DR-9
     - 0.11 µm² a cell is 25% low, so the planned core would end at 62 to 68%.
     - high
     - 0.145 µm² a cell, core about 21,800 µm², die about 104 × 209 µm; the
       outline is fixed from the routed area of the first full pass.
     - the utilization check on the placed and routed design
   * - DR-10
     - The polarization sum with rounding and saturation in one stage is about
       817 ps at SS in LVT, and a mirrored ``u_capture_x`` puts its read pins
       50 to 90 µm from the sum.
     - medium
     - The sum and the shift with saturation are separate stages (L4, L5), and
       ``u_capture_x`` is rotated by 180 degrees.
     - placed timing at SS (run records)
   * - DR-11
     - The spectrum channel would be 71 to 87% full and the centre 67 to 77%,
       while the east strips hold 4%.
     - medium
     - Only the read-modify-write logic sits in the channel. Squarers, readout
       multiplexers, peak tracker and controller go in the east strips.
     - placement density and congestion maps (run records)
   * - DR-12
     - Port budgets of about 460 ps in and 500 ps out left out setup, clock OCV
       and register spread, and the lanes over the capture macros cannot have
       registers beside their pins.
     - medium
     - About 387 ps in and 442 ps out (specification, port budgets). Registers
       of lanes over a macro stand at its east face.
     - port budgets and port skew in the sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After an abort or a core reset during a capture, the front end still
       holds the rest of the interrupted record, and counting 256 beats from
       there splices two records into every later capture without any error.
     - high
     - A west-edge input ``s_first`` marks beat 0 of a record. Beats before it
       are taken and discarded, and an ``s_first`` in mid-capture restarts the
       capture.
     - ``abort`` and ``first``: capture cut short, junk beats before
       ``s_first``, then the next record checked through the result
   * - SR-2
     - With separate start and abort handshakes, start-then-abort and
       abort-then-start written during a core reset look alike to the core.
     - medium
     - An abort also drops a start that the core has not taken. A start write
       is refused, with ``ERROR``, unless both handshakes are idle.
     - ``abort``: both orders during a core reset
   * - SR-3
     - Forcing every clock gate open in reset lets a register-port reset load
       the start snapshot from the configuration registers while the core may
       still copy it.
     - high
     - The gates of the start snapshot and of the result holding registers have
       no reset term.
     - ``csr_reset``: register-port reset around a pending start after a
       configuration write
   * - SR-4
     - ``csr_ack`` rises on the edge at which the register-port reset asserts
       and stays high for the first reset cycle, so the host completes a write
       that the reset then loses.
     - medium
     - ``csr_ack`` is gated by the register port's synchronized reset after its
       register.
     - ``csr_reset``: reset at four offsets around a write, including its
       acknowledge cycle

Points the first review left to the design, and how they were settled:

- A start and an abort both pending: the abort wins and the start is dropped.
- Surplus engines when B is not a multiple of E: masked in the last coarse
  pass (case ``partial`` in the ``average`` run).
- The register map: the interface note.

Review of the 1.25 GHz grade
----------------------------

The plan of the 1.25 GHz grade (specification, speed grades) was reviewed
once against its budgets, in the same way, before its flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - With the front-end budgets kept at 400 ps in and 355 ps out, the
       sample-port inputs lose the whole 88.8 ps: ``s_data[141]`` goes from
       +59.0 ps to −29.8 ps, ``res_ready`` to −25.5 ps, ``s_valid`` and
       ``s_first`` to about −15 ps, 24 to 40 ps short of the 10 ps hand-off
       margin. These pins lie over the capture macros and reach their
       registers on the macros' east face.
     - high
     - The front-end budgets are a share of the period, as the top
       apportions them at 1.125 GHz: 45% in (360 ps) and 40% out (320 ps).
       The sample-port inputs are a path class of their own in the timing
       table by class, with the capture branch's clock arrival.
     - sign-off's port budgets and port skew in run R16, the grade's first
       placed and routed run, and the sample-port class of its timing tables
   * - DR-14
     - The sign-off bench and power run take the clock period from the
       design file, which gives 0.8888 ns. The workload at 888.8 ps against
       an SDC at 800 ps fails the power check, or judges power and IR drop
       at 1.125 GHz activity.
     - high
     - The grade has its own design file with ``clk`` at 0.800 ns, named by
       both of its configurations.
     - ``power`` and ``ir`` in R16's sign-off run of ``sre_1g25``, with the
       workload's period in its log
   * - DR-15
     - The worst path of the 1.125 GHz grade starts at ``power_select``, one
       register that drives the four power units. A keep in synthesis cannot
       make copies of it.
     - high
     - It is placed at the centroid of its loads before its fan-out is
       buffered, and hung one buffer above its leaf. Copies would be an RTL
       change under the freeze rule.
     - the power-select class in R16's placed and closed timing tables
   * - DR-16
     - The SDCs write 888.8 ps in six places, so a period parameter reruns
       every 1.125 GHz stage, and a change for the new grade that is not tied
       to it moves the released databases.
     - medium
     - One table gives both SDCs the grade's period and budgets, and every
       flow setting of the grade is made in the grade's section of the flow
       settings. The 1.125 GHz stages rerun and must rebuild R14's databases.
     - runs R17 and R18, which rebuilt the 1.125 GHz grade on these
       scripts: their databases equal R14's through the clock tree, and
       their netlist, DEF, SPEF, picture and figures equal R14's. From
       global routing on, the database's internal order differs from run to
       run with the same scripts (R17 and R18), while the DEF and route
       guides written from it are identical, so the hashes are compared
       only through the clock tree; run R19, whose 1.125 GHz databases
       equal R14's at every stage, and whose clock tree stage, run again
       with the mirroring in a session of its own, wrote R14's tree
   * - DR-17
     - The leakage ECO swaps only LVT to RVT, so SLVT cells are never swapped
       back. The accumulate loops (+49 to +100 ps at 800 ps in LVT) and the
       capture read (mostly the memory's fixed 240 ps access) gain little
       from SLVT.
     - medium
     - SLVT goes only to paths that fail, by repair's own choice. For the
       1.25 GHz grade the leakage ECO first takes SLVT cells with slack back
       to LVT, then LVT to RVT.
     - the own Vt mix check before and after the grade's leakage ECO, and
       its slack comparison

The same review corrected two figures of the plan: at four engines there are
16 accumulate loops, not 24, and the size check allows 1.5 times the
``cells`` setting.
