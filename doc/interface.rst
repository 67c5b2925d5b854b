Symbol-rate estimator interface
===============================

The estimator has three interfaces. The sample port and the result bus face the
front end on the west edge and run on ``clk``. The register port faces the host
on the east edge and runs on ``csr_clk``, which is asynchronous to ``clk``. The
scan ports sit on the east edge as well. Formats, bounds and the search sequence
are given in the specification; this note covers what is seen at the pins.

Ports
-----

=============== ===== ===== ======= ============ =========================================
Port            Dir   Width Clock   Edge         Description
=============== ===== ===== ======= ============ =========================================
``clk``         in    1     --      east         core clock, 888.8 ps
``rst_n``       in    1     --      east         core reset, active low, asynchronous
``csr_clk``     in    1     --      east         register-port clock, 4.0 ns
``csr_rst_n``   in    1     --      east         register-port reset, active low, asynchronous
``s_valid``     in    1     clk     west         a beat is on ``s_data``
``s_first``     in    1     clk     west         the beat is beat 0 of a record
``s_data``      in    256   clk     west         eight samples of each polarization
``s_ready``     out   1     clk     west         the estimator takes the beat
``res_valid``   out   1     clk     west         a result beat is on ``res_data``
``res_last``    out   1     clk     west         the beat is the last of its message
``res_data``    out   64    clk     west         result beat
``res_ready``   in    1     clk     west         the front end takes the beat
``csr_req``     in    1     csr_clk east         access request
``csr_we``      in    1     csr_clk east         1 for a write, 0 for a read
``csr_addr``    in    8     csr_clk east         byte address
``csr_wdata``   in    32    csr_clk east         write data
``csr_ack``     out   1     csr_clk east         access done, for one cycle
``csr_rdata``   out   32    csr_clk east         read data, valid while ``csr_ack`` is 1
``scan_en``     in    1     --      east         scan shift enable, 0 in functional mode
``scan_in``     in    16    --      east         scan chain inputs
``scan_out``    out   16    --      east         scan chain outputs
=============== ===== ===== ======= ============ =========================================

Every data input lands in a register and every data output leaves one. The
exceptions are the handshake signals: ``s_valid``, ``s_first`` and ``res_ready``
feed the handshake logic directly, and ``s_ready``, ``res_valid`` and
``csr_ack`` each pass one gate after their register, which forces them to 0
while their domain's synchronized reset is asserted.

Sample port
-----------

A beat is transferred on a rising ``clk`` edge at which ``s_valid`` and
``s_ready`` are both 1. ``s_ready`` does not depend on ``s_valid`` in the same
cycle. A beat carries eight consecutive samples of each polarization:

================================ ==========================================
Bits                             Content
================================ ==========================================
``s_data[16i+7:16i]``            polarization X sample i, I (two's complement)
``s_data[16i+15:16i+8]``         polarization X sample i, Q
``s_data[128+16i+7:128+16i]``    polarization Y sample i, I
``s_data[128+16i+15:128+16i+8]`` polarization Y sample i, Q
================================ ==========================================

Sample i is earlier than sample i+1, for i from 0 to 7. A record is 256 beats,
and ``s_first`` is 1 on its first beat and 0 on the other 255.

``s_ready`` is 1 exactly while a capture is open, from its opening until word
255 is taken or an abort or core reset closes it. A capture stores exactly one
record. Beats transferred before the first beat with ``s_first`` set are taken
and discarded. The beat with ``s_first`` is written to word 0 of both capture
memories, and each following beat to the next word. A beat with ``s_first``
set that arrives before word 255 is written restarts the capture at word 0, so
a record cut short by the front end is dropped. ``s_ready`` falls in the cycle
after word 255 is taken. Gaps in ``s_valid`` only delay the capture.

Captures are opened by the search sequence (one for the coarse phase's first
record, one for every later record except the first of each zoom phase). The
front end must therefore keep records coming while a search runs; between
searches ``s_ready`` is 0.

Result bus
----------

A search that is not aborted ends with one four-beat message. A beat is
transferred on a rising ``clk`` edge at which ``res_valid`` and ``res_ready``
are both 1. ``res_valid`` does not depend on ``res_ready`` in the same cycle,
and once raised it stays 1 with ``res_data`` and ``res_last`` unchanged until
the beat is taken. The beats follow each other without a gap while
``res_ready`` is 1. Every beat carries its own index in ``res_data[63:62]``.

==== ================== =================================================
Beat Bits               Content
==== ================== =================================================
0    ``[23:0]``         peak frequency word (second-zoom peak)
0    ``[31:24]``        coarse peak index, 0 to B-1
0    ``[35:32]``        first-zoom peak index, 0 to E-1
0    ``[39:36]``        second-zoom peak index, 0 to E-1
1    ``[30:0]``         lag-summed power at the peak
2    ``[28:0]``         lag 0 power at the peak
2    ``[60:32]``        lag 1 power at the peak
3    ``[28:0]``         lag 2 power at the peak
3    ``[60:32]``        lag 3 power at the peak
all  ``[63:62]``        beat index, 0 to 3
==== ================== =================================================

All other bits are 0. ``res_last`` is 1 on beat 3 only. Powers are sums over
the phase's R records, as held in the spectrum memories.

Register port
-------------

The host holds ``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` steady
from the cycle in which it raises ``csr_req`` until it samples ``csr_ack`` high,
and then drops ``csr_req`` for at least one cycle. An access begins at the first
rising ``csr_clk`` edge at which ``csr_req`` is sampled 1 after having been
sampled 0. The register port's reset clears the sampled request, so a request
that is still high when that reset ends begins an access at the first edge
after it. If the access begins at edge k, ``csr_ack`` is 1 from edge k+2 to
edge k+3, and the host samples it at edge k+3, together with ``csr_rdata`` for
a read. A read returns the registers as they stand after edge k+1. A write
takes effect at edge k+3, so a register-port reset that hides the acknowledge
also cancels the write, and the host's retry after the reset is its only
effect. This latency is fixed, whatever the core is doing, including while the
core is in reset, while a start is pending and while ``res_ready`` is low.
``csr_rdata`` is 0 outside a read acknowledge, except in the first cycle of a
register-port reset, when ``csr_ack`` is already forced to 0 and ``csr_rdata``
may still hold a read word.

Addresses are byte addresses of 32-bit registers. An address that is not in
the table reads 0, and a write to it has no effect but is acknowledged.

======= ================ ====== ======= ========== ===============================================
Address Register         Bits   Access  Reset      Description
======= ================ ====== ======= ========== ===============================================
0x00    ``CONTROL``      0      W       --         ``START``: request a search
0x00    ``CONTROL``      1      W       --         ``ABORT``: end the search, drop a pending start
0x04    ``STATUS``       0      R       0          ``BUSY``: the core runs a search or holds an unsent result
0x04    ``STATUS``       1      R       0          ``START_PENDING``: the start handshake is not idle
0x04    ``STATUS``       2      R       0          ``ABORT_PENDING``: the abort handshake is not idle
0x04    ``STATUS``       3      R       --         ``CORE_RESET``: the core is in reset
0x04    ``STATUS``       4      R/W1C   0          ``DONE``: a result has reached the result registers
0x04    ``STATUS``       5      R/W1C   0          ``ERROR``: a start write was refused
0x08    ``F_START``      23:0   R/W     0          frequency word of coarse bin 0
0x0C    ``F_STEP``       23:0   R/W     0x000800   coarse bin spacing
0x10    ``BINS``         7:0    R/W     144        coarse bin count B, 1 to 144
0x14    ``RECORDS``      1:0    R/W     0          records per average, R = 2^value
0x18    ``LAGS``         15:0   R/W     0x4321     lag k in bits 4k+3:4k, 0 to 15 samples
0x1C    ``SHIFT``        3:0    R/W     8          lag-sum shift S
0x20    ``RESULT_FREQ``  23:0   R       0          peak frequency word
0x24    ``RESULT_INDEX`` 15:0   R       0          coarse [7:0], first zoom [11:8], second zoom [15:12]
0x28    ``RESULT_POWER`` 30:0   R       0          lag-summed power at the peak
0x2C    ``RESULT_LAG0``  28:0   R       0          lag 0 power at the peak
0x30    ``RESULT_LAG1``  28:0   R       0          lag 1 power at the peak
0x34    ``RESULT_LAG2``  28:0   R       0          lag 2 power at the peak
0x38    ``RESULT_LAG3``  28:0   R       0          lag 3 power at the peak
0x3C    ``ENGINES``      3:0    R       E          number of bin engines
======= ================ ====== ======= ========== ===============================================

Unused bits read 0 and ignore writes. ``CONTROL`` reads 0. Writing 1 to
``DONE`` or ``ERROR`` clears it, and a write of 0 leaves it. A result that
arrives in the same cycle as a write that clears ``DONE`` sets it again. ``CORE_RESET``
follows the core's synchronized reset through a two-flop synchronizer, so it
lags by up to three ``csr_clk`` cycles. ``BUSY``, ``START_PENDING`` and
``ABORT_PENDING`` lag the core by the same amount.

``DONE`` and the result registers are written together, at the latest at the
fourth rising ``csr_clk`` edge after the ``clk`` edge at which ``res_valid``
rises with beat 0, whether the message is taken or not. They are also written
if a core reset then cuts the message short, once ``rst_n`` falls one
``csr_clk`` cycle or more after ``res_valid`` rose; after a sooner reset the
result may or may not reach them. ``BUSY`` crosses separately and can read 0
for one ``csr_clk`` cycle before ``DONE`` reads 1, so a host finds the end of a
search with a result by ``DONE``.

Start and abort
---------------

A write to ``CONTROL`` with ``START`` set and ``ABORT`` clear is accepted when
both the start and the abort handshakes are idle and ``BINS`` holds 1 to 144.
An accepted start copies ``F_START``, ``F_STEP``, ``BINS``, ``RECORDS``,
``LAGS`` and ``SHIFT`` into the start snapshot and raises the start request. A
start write that is not accepted is still acknowledged, changes nothing and
sets ``ERROR``. The snapshot is what the core copies when it takes the start,
so configuration writes made after an accepted start never change the search
that it requests.

A write with ``ABORT`` set raises the abort request if the abort handshake is
idle, and otherwise has no further effect. With ``ABORT`` set, a ``START`` bit
in the same write is refused and sets ``ERROR``.

The core takes a start only when it is idle, meaning that no search runs and
no result beat is waiting. A start written during a search is therefore held
and served after the search's result has been sent. The core takes an abort at
once: within five ``clk`` cycles after the write takes effect, a running search
ends and an open capture closes, and ``s_ready`` is 0 one cycle later. An abort
also drops a start that the core has not yet taken. An abort that arrives once
beat 0 of the result has been presented does not stop the message, but it
still drops a pending start. An abort with no search running only drops a
pending start.

================================================ ===================================================
Case                                             Outcome
================================================ ===================================================
start, then abort, both while the core is reset  no search (the abort drops the start); an abort
                                                 that takes effect in the last four ``clk``
                                                 cycles of the core's reset may instead end a
                                                 capture that has just opened, with no result
abort, then start, while the abort is pending    the start is refused, ``ERROR`` is set
start while the previous result is unsent        held, then served after the last beat is taken
start while another start is pending             refused, ``ERROR`` is set
start with B of 0 or above 144                   refused, ``ERROR`` is set
configuration write during a search              acknowledged at once, used by the next start
abort during capture                             capture closed, ``s_ready`` falls, no result
abort during a pass                              search ends, no result
abort while the message is being sent            the message completes
register access while the core is in reset       acknowledged at the fixed latency
================================================ ===================================================

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer and resets its own domain synchronously, so a reset takes
effect at the second rising edge of its clock after the pin falls, and ends at
the second rising edge after the pin rises. The clock must run during reset.
At power-up ``rst_n`` and ``csr_rst_n`` are held low together for at least five
``csr_clk`` cycles, with both clocks running. Either may then be released
first.

While the core is in reset:

- ``s_ready`` and ``res_valid`` are 0 from the first cycle in which the
  synchronized reset is asserted. No beat is taken and none is offered.
- A search in flight is dropped, together with its capture and any unsent
  result beats. A message that was cut short is recognized by its beat indices.
- The register port keeps working. ``STATUS.CORE_RESET`` reads 1.
- A start that is pending when the core leaves reset is served then. This
  includes a start that the core had taken just before the reset, before the
  register port saw it taken, so such a start runs again from its snapshot.

While the register port is in reset:

- ``csr_ack`` is 0 from the first cycle in which the synchronized reset is
  asserted, so an access whose acknowledge would fall in that cycle is not
  acknowledged and the host keeps requesting. It is served after the reset.
- Every register returns to its reset value. The start snapshot is not reset
  and keeps its contents.
- The start and abort request levels fall. A search in flight continues on the
  configuration that the core copied, and its result is still sent on the
  result bus.
- A start that the core has not taken when the falling request reaches it is
  dropped, so a start waiting behind a search or an unsent result is dropped.
  A start that the core takes in those cycles runs on its snapshot.
- A result whose transfer to the register port was under way is copied into
  the result registers after the reset ends.

The first access after either reset is served normally: a request sampled at
the first edge after the synchronized reset is released begins an access, and
the first beat offered after a core reset is taken at the usual rate.

Scan
----

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1 and both
clock pins carry the tester's 100 MHz clock. There are 16 chains: chain 0 holds
the register-port domain and chains 1 to 15 the core. The scan flops have only
an inverting output, so each chain inverts its data an odd or even number of
times, as listed with the chains in the implementation notes. In the RTL
``scan_out`` is tied to 0 and the chains are stitched after placement.

West-edge pin order
-------------------

The west edge carries 326 pins. Listed from south to north:

- ``s_data[127:0]`` (polarization X), sample 7 at the south end down to sample
  0, each lane from its bit 15 to its bit 0 going north. This follows the write
  pins of ``u_capture_x``, which stands rotated by 180 degrees.
- ``s_valid``, ``s_first``, ``s_ready``, ``res_ready``, ``res_valid``,
  ``res_last`` and ``res_data[0]`` to ``res_data[63]``, in the middle of the
  edge between the two capture memories.
- ``s_data[255:128]`` (polarization Y), sample 0 at the south end up to sample
  7, each lane from its bit 0 to its bit 15. This follows the write pins of
  ``u_capture_y``, which is mirrored about its vertical axis.

Sample lanes therefore run in sample order outward from the middle of the edge.
The order is frozen with the RTL. The pin positions are set by the floorplan
script from this list.
