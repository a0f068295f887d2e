Interface
=========

This document gives every port and register of ``grysbok_cal`` and of its
partition ``cal_partition``, and what is seen at them. Numbers are in decimal
unless written as ``0x``. Bit 0 is the least significant bit.

Block ports
-----------

================== ===== ===== ====== ========== =====================================
Port               Dir   Width Side   Clock      Function
================== ===== ===== ====== ========== =====================================
``clk_core``       in    1     south             115.2 MHz core clock, also the test clock
``clk_ring``       in    1     south             25 MHz ring clock
``tck``            in    1     south             20 MHz test clock
``rst_core_n``     in    1     south  async      core reset, active low
``rst_ring_n``     in    1     south  async      ring reset, active low
``trst_n``         in    1     south  async      TAP reset, active low
``vec_data``       in    512   north  clk_core   four channel vectors
``vec_valid``      in    1     north  clk_core   vectors valid
``vec_sof``        in    1     north  clk_core   first vector of a frame
``beam_in_data``   in    256   west   clk_core   beam bus in
``beam_in_valid``  in    1     west   clk_core
``beam_out_data``  out   256   east   clk_core   beam bus out, three cycles later
``beam_out_valid`` out   1     east   clk_core
``wt_valid``       out   1     west   clk_core   weight word valid
``wt_data``        out   128   west   clk_core   weight word
``wt_tag``         out   9     west   clk_core   {partition, subband, element}
``wt_ready``       in    1     west   clk_core   beamformer ready
``ring_in_data``   in    16    south  clk_ring   ring flit in
``ring_in_valid``  in    1     south  clk_ring
``ring_out_data``  out   16    south  clk_ring   ring flit out
``ring_out_valid`` out   1     south  clk_ring
``tms``, ``tdi``   in    1+1   south  tck
``tdo``            out   1     south  tck        changes on the falling edge
``tdo_oe``         out   1     south  tck        high while shifting
``test_mode``      in    1     south  static     scan and test clocking
``scan_en``        in    1     south  clk_core   scan shift enable
``scan_in``        in    16    south  clk_core   chain inputs
``scan_out``       out   16    south  clk_core   chain outputs
================== ===== ===== ====== ========== =====================================

Channel vectors
~~~~~~~~~~~~~~~

Lane ``k`` is ``vec_data[128k+127:128k]``. In a lane, signal ``n = 2e + a``
(element ``e``, polarization ``a`` with X = 0 and Y = 1) occupies bits
``[8n+7:8n]``, with the real part in ``[8n+7:8n+4]`` and the imaginary part in
``[8n+3:8n]``, both 4-bit two's complement. A vector moves in every cycle with
``vec_valid`` high. ``vec_sof`` is high with the first vector of each 64-vector
frame, in which lane ``k`` of vector ``c`` carries band channel ``4c + k``.
Cycles with ``vec_valid`` low are ignored and do not count.

Lane ``k`` goes to partition ``k`` through two register stages for lanes 0 and 1
and three for lanes 2 and 3, so all four partitions see the same frame, shifted
by at most one cycle. Subband ``s`` of partition ``k`` holds band channels
``16s + k``, ``16s + 4 + k``, ``16s + 8 + k`` and ``16s + 12 + k``.

Beam bus
~~~~~~~~

``beam_out_data`` and ``beam_out_valid`` equal ``beam_in_data`` and
``beam_in_valid`` of three ``clk_core`` cycles earlier. During core reset
``beam_out_valid`` is low.

Weight port
~~~~~~~~~~~

A word moves in a cycle in which ``wt_valid`` and ``wt_ready`` are both high.
While ``wt_valid`` is high and ``wt_ready`` low, the word and its tag stay
unchanged. ``wt_data`` holds ``W[0][0]`` in ``[127:96]``, ``W[0][1]`` in
``[95:64]``, ``W[1][0]`` in ``[63:32]`` and ``W[1][1]`` in ``[31:0]``, each as
real part in the upper and imaginary part in the lower 16 bits, Q4.12.
``wt_tag`` is ``{partition[1:0], subband[3:0], element[2:0]}``. Words of one
partition leave in the order they were solved (subband ascending, element 0 to
7). Words of different partitions are interleaved round robin, so the order
between partitions is free. Each word leaves exactly once. During core reset
``wt_valid`` is low.

Partition ports
---------------

Every partition port has a register next to its pin on the partition side.

================== ===== ===== ==========================================
Port               Dir   Width Function
================== ===== ===== ==========================================
``clk``            in    1     partition clock (gated ``clk_core``)
``rst_n``          in    1     reset, active low, released synchronously
``vec_data``       in    128   channel vector, layout as one lane above
``vec_valid``      in    1
``vec_sof``        in    1
``wt_valid``       out   1     weight beat valid
``wt_data``        out   32    one complex entry of a weight
``wt_tag``         out   7     {subband[3:0], element[2:0]}
``wt_last``        out   1     fourth beat of a weight
``wt_ready``       in    1     may send
``csr_req``        in    1     register request, one cycle
``csr_we``         in    1     write
``csr_addr``       in    8     register address
``csr_wdata``      in    32    write data
``csr_ack``        out   1     request done, one cycle
``csr_rdata``      out   32    read data, valid with ``csr_ack``
``bist_start``     in    1     BIST request, a level
``bist_done``      out   1     BIST finished
``bist_fail``      out   5     failing macros
``bist_fail_addr`` out   9     first failing address
``test_mode``      in    1
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
================== ===== ===== ==========================================

Weight beats
~~~~~~~~~~~~

A weight leaves as four beats, ``W[0][0]``, ``W[0][1]``, ``W[1][0]`` and
``W[1][1]``, with ``wt_last`` on the fourth and the same tag on all four. The
partition sends a beat in each cycle in which its registered copy of
``wt_ready`` is high and it has one. Every beat with ``wt_valid`` high is taken,
so the top must lower ``wt_ready`` early enough. Because ``wt_ready`` is
registered at both ends and the top registers the incoming beats, a beat can
arrive up to four cycles after the cycle in which the top decides to lower
``wt_ready``. The top therefore keeps ``wt_ready`` high only while at least five
entries of the partition's merge queue are free. The queue never overflows.

Register bus
~~~~~~~~~~~~

The top raises ``csr_req`` for one cycle with ``csr_we``, ``csr_addr`` and
``csr_wdata``, and raises no other request until ``csr_ack``. The partition
answers with ``csr_ack`` for one cycle, with ``csr_rdata`` (0 after a write),
within 64 cycles. A read of ``MEM_DATA_LO`` or ``MEM_DATA_HI`` is the exception:
it waits for a free memory cycle, which during a solve can take until the solve
ends. While ``rst_n`` is low a request is ignored and gets no
answer. A read of an unused address returns 0, and a write to it has no effect.

Memory self-test
~~~~~~~~~~~~~~~~

``bist_start`` is a level. While it is high the partition starts no new
integration. Once its sequencer is idle (no integration or solve running and
every weight beat sent) it runs March C- over its five macros and raises
``bist_done``. ``bist_done``, ``bist_fail`` and ``bist_fail_addr`` then hold
until ``bist_start`` falls, which clears ``bist_done``. ``bist_start`` falling
before ``bist_done`` aborts the test. Either way, every subband then restarts
from identity, and a new integration starts only on a new request.

Macro ``m`` is accumulator SRAM ``m`` for ``m`` from 0 to 3 (XX, XY, YX, YY) and
the Jones SRAM for ``m = 4``. Bit ``m`` of ``bist_fail`` is set when macro ``m``
failed. ``bist_fail_addr`` is the first failing address of the lowest failing
macro, and 0 when none failed. The macros are tested in order 0 to 4, so the
lowest failing macro is also the first to fail.

Partition registers
-------------------

All registers are 32 bits wide. Fields not named read as 0.

======= ================ ==== ================================================
Address Name             Type Fields
======= ================ ==== ================================================
0x00    CTRL             RW   [0] run, [1] start (reads 0), [2] restart (reads 0)
0x01    ROUNDS           RW   [7:0] rounds per integration R, 1 to 255 (0 acts as 1); reset 1
0x02    MAX_ITER         RW   [4:0] sweeps per subband, 1 to 31 (0 acts as 1); reset 8
0x03    TOLERANCE        RW   [15:0] convergence threshold, Q2.14; reset 16
0x04    FLOOR_G          RW   [31:0] floor of det(G); reset 0x0001_0000
0x05    FLOOR_J          RW   [31:0] floor of abs(det J)^2; reset 0x0000_0100
0x06    B_XX             RW   [15:0] B[0][0], Q2.14; reset 16384
0x07    B_YY             RW   [15:0] B[1][1], Q2.14; reset 16384
0x08    B_XY             RW   [31:16] re, [15:0] im of B[0][1], Q2.14; reset 0
0x09    STATUS           RO   [2:0] state, [3] busy, [4] bist active
0x0A    FAIL_MASK        RO   [15:0] subbands failed in the last solve
0x0B    SAT_MASK         RO   [15:0] subbands saturated in the last integration
0x0C    ITERATIONS       RO   [15:0] sweeps run in the last solve, all subbands
0x0D    INV_CYCLES       RO   [7:0] longest inversion of the last solve
0x0E    STEP_CYCLES      RO   [7:0] cycles between the last two samples, saturating at 255
0x0F    INFO             RO   [3:0] CORR_LANES, [15:8] vector step S, [23:16] 1
0x10    INTEGRATIONS     RO   [15:0] solves completed since reset
0x11    MEM_SELECT       RW   [8:0] address, [11:9] macro (0 to 4)
0x12    MEM_DATA_LO      RO   [31:0] selected word, bits 31:0
0x13    MEM_DATA_HI      RO   [31:0] selected word, bits 63:32 (Jones SRAM only)
======= ================ ==== ================================================

Writing ``CTRL.start`` starts one integration. With ``CTRL.run`` set,
integrations follow each other until ``run`` is cleared. A start or run set
while an integration or solve is running takes effect after it ends.
``CTRL.restart`` clears every subband's valid bit.

STATUS.state: 0 idle, 1 waiting for ``vec_sof``, 2 integrating, 3 solving,
4 sending weights, 5 BIST.

A read of ``MEM_DATA_LO`` or ``MEM_DATA_HI`` reads the word that
``MEM_SELECT`` names. Accumulator words are read through port B in a cycle in
which neither the correlator nor the solver uses it, and the Jones SRAM in a
cycle in which the solver does not use it, so the read waits for such a cycle
(at most one vector step during an integration). Functional accesses are never
delayed by these reads. During BIST the read returns 0.

A write to a configuration register while an integration or solve runs takes
effect at once. Software is expected to write them while the partition is idle.

Register bridge and ring
------------------------

Ring packets
~~~~~~~~~~~~

A flit moves in every ``clk_ring`` cycle with ``ring_in_valid`` high. A packet
is a run of consecutive valid flits, as many as its kind gives. A packet may
follow another without an idle cycle, and a run that ends early is dropped.
After a ring reset the node ignores flits until it has seen a cycle with valid
low.

===== =======================================================================
Flit  Content
===== =======================================================================
0     header: [15:14] kind, [13:8] node, [7:4] tag, [3:0] status
1     register address
2     data [31:16] (write request and read reply only)
3     data [15:0] (write request and read reply only)
===== =======================================================================

Kinds: 0 read request (2 flits), 1 write request (4 flits), 2 read reply
(4 flits), 3 write reply (2 flits). A request names its destination node, a
reply its source node. The tag is returned unchanged, and the status of a
request is 0. Reply status: 0 done, 1 core in reset, 2 busy, 3 bad address.

A request whose node is ``NODE_ID`` is taken by the node, and its slots leave
as idle cycles. Every other flit, replies of any node included, is forwarded
unchanged exactly four ``clk_ring`` cycles after it arrived.

The node handles one request at a time. A request that arrives while an
earlier one has not yet been answered gets a reply with status busy and is not
performed, and a busy reply to a read carries data 0. The node holds up to two
replies, one for the request in service and one for a busy reply. A reply
starts on ``ring_out`` only after an idle output cycle and when none of the four
previous input cycles carried a flit to forward, so forwarded flits keep their
fixed delay. A forwarded packet may follow a reply directly. The ring master
must leave gaps of at least five idle cycles for replies to leave. A request
that finds both reply slots full is dropped, and each busy reply, dropped or
cut request and core-in-reset reply is counted in ``RING_STATUS``.

Addresses
~~~~~~~~~

============== ================================================================
Address        Register file
============== ================================================================
0x0000-0x00FF  ring node, ``clk_ring`` domain
0x1000-0x10FF  top core registers
0x2000-0x20FF  partition 0 (address bits [7:0] are the partition address)
0x3000-0x30FF  partition 1
0x4000-0x40FF  partition 2
0x5000-0x50FF  partition 3
0x6000-0x60FF  all partitions: a write goes to all four, a read returns partition 0
============== ================================================================

Any other address gets status bad address.

Ring node registers:

======= ============= ==== =====================================================
Address Name          Type Fields
======= ============= ==== =====================================================
0x0000  NODE_INFO     RO   [31:16] 0xCA10, [13:8] NODE_ID, [7:0] 1
0x0001  SCRATCH       RW   [31:0]
0x0002  RING_STATUS   RO   [0] core in reset, [1] bridge busy, [15:8] errors (busy, refused, dropped), saturating
======= ============= ==== =====================================================

Top core registers:

======= ============= ==== =====================================================
Address Name          Type Fields
======= ============= ==== =====================================================
0x1000  TOP_STATUS    RO   [3:0] merge queue overflow per partition, sticky
0x1001  WEIGHT_WORDS  RO   [31:0] words sent on the weight port since core reset
======= ============= ==== =====================================================

Bridge
~~~~~~

Core registers are reached through a request and acknowledge toggle pair. The
ring side holds address, data and direction stable and changes its request
toggle. The core side performs the access once and changes its acknowledge
toggle. Each side knows when the other is in reset, through a flag that is set
asynchronously by the other side's reset pin and released through a
synchronizer in its own clock domain. The flag therefore rises before any
toggle change caused by that reset can be seen.

* While the core is in reset, a request for a core register is answered at once
  with status core in reset.
* When the core enters reset during an access, the ring side ends that access
  with status core in reset and ignores the acknowledge toggle. After the core
  leaves reset, the ring side loads its record of the acknowledge toggle from
  its synchronized value.
* While the ring is in reset, the core side ignores the request toggle. After
  the ring leaves reset, it loads its record of the request toggle from its
  synchronized value, so no access is repeated or invented.

Ring requests for the ring node's own registers and REG_READ of the TAP can
meet on the ring register file in one cycle. Both are served in that cycle. A
read that meets a write of the same register returns either the old or the new
value, and the order is free.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0b0001``. Test-Logic-Reset selects IDCODE. There is no boundary register.

============ ====== ===== ==========================================================
Instruction  Code   DR    Content
============ ====== ===== ==========================================================
IDCODE       0001   32    0x1CA1_0001 (version 1, part 0xCA10, manufacturer 0)
MBIST_CTRL   1000   8     [0] start, [5:1] macro select, [7:6] algorithm (0 March C-)
MBIST_STATUS 1001   70    see below, captured in Capture-DR
REG_READ     1010   49    [15:0] address, [47:16] data, [48] data valid
BYPASS       1111   1
others              1     as BYPASS
============ ====== ===== ==========================================================

MBIST_CTRL: an Update-DR with ``start`` set requests BIST in every partition.
Every macro is tested, and the select field chooses which macros' results
MBIST_STATUS reports (all five when it is 0). The request is
held until every partition is idle, then all four partitions run. A request
while a test runs is ignored. Algorithm codes 1 to 3 act as 0. Once all four
partitions report done, the BIST sequencer lowers ``bist_start``, and
MBIST_STATUS.done stays set until the next start. The capture value is the last
written value with ``start`` cleared.

MBIST_STATUS, bit 0 first: [0] done, [1] busy, [21:2] fail bits with macro
``m`` of partition ``k`` at bit ``2 + 5k + m``, then for each partition ``k``
a 12-bit field at ``[33+12k:22+12k]`` holding the first failing macro in its
top 3 bits (7 when none) and its first failing address in the low 9.

REG_READ: Update-DR starts a read of the ring node register named by ``[15:0]``.
An address outside the ring node's file reads 0.
The next Capture-DR loads the data and sets ``[48]`` if the read has finished,
which takes up to three ``clk_ring`` cycles and three ``tck`` cycles after
Update-DR, so a Capture-DR that follows straight after Update-DR shows ``[48]``
low.

``tdo`` changes on the falling edge of ``tck`` and ``tdo_oe`` is high in
Shift-IR and Shift-DR.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Every reset must be held for at least 200 ns, which is four
``tck`` periods, five ``clk_ring`` periods and 23 ``clk_core`` periods. That
lets every other domain see it and clears every pipeline and handshake.

============== ==================================================================
Reset          What it does alone
============== ==================================================================
``rst_core_n`` Clears the partitions, the dealer, beam valid, weight merge and
               output stage, the core side of the bridge and BIST control. The
               ring node answers core-register requests with status core in
               reset. BIST in progress is aborted. Every subband restarts from
               identity.
``rst_ring_n`` Clears the ring node, its register file and the ring side of the
               bridge. An access in flight is completed or not in the core, and
               is neither repeated nor invented. The core keeps running.
``trst_n``     Resets the TAP to Test-Logic-Reset. A BIST request or test in
               progress is aborted, and then every subband restarts from
               identity. Without a BIST request the core is not affected.
============== ==================================================================

No port accepts a transfer while the logic behind it is in reset: vectors are
ignored, ``wt_valid`` and ``beam_out_valid`` are low, ring flits are ignored and
``ring_out_valid`` is low, and the TAP stays in Test-Logic-Reset.

Scan
----

``test_mode`` is held high for scan. In shift (``scan_en`` high) the five shift
clocks pulse in turn, p0, p1, p2, p3 and top, one ``clk_core`` cycle apart, so
each pulses once in five cycles, and a shift burst must be a whole number of
five-cycle rounds. Chain ``i`` runs from ``scan_in[i]`` through a segment of the
top and then segment ``i mod 4`` of partition ``i / 4`` to ``scan_out[i]``. In
capture (``scan_en`` low) every clock pulses on every ``clk_core`` edge. The
reset pins must be held high during shift.
