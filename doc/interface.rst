==========================
flycatcher-mus interface
==========================

flycatcher-mus schedules one carrier of a 64T64R base station. The SoC writes
channel state (CSI) and delivered-rate feedback into it, starts a pass over the
8 subbands through the AXI4-Lite registers, and takes one result for each
subband. This document gives everything that can be seen at the ports and
registers of ``mus_top``, with the arithmetic that the results depend on, so
that the engine can be verified from it alone.

Clocks and ports
================

All ports except the AXI4-Lite group are synchronous to ``clk`` (1.0 GHz).
The AXI4-Lite group is synchronous to ``axi_clk``, which is ``clk`` divided by
two inside the engine and driven out on ``axi_clk_out``. Every handshake is
valid/ready. A transfer happens at a rising edge at which both are high. Once
valid is raised, it stays high and the payload stays stable until the
transfer. Ready may rise and fall freely.

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion
   * - ``axi_clk_out``
     - out
     - 1
     - forwarded ``axi_clk``; AXI port timing counts from this pin
   * - ``csi_valid``, ``csi_ready``
     - in, out
     - 1, 1
     - CSI write handshake
   * - ``csi_user``
     - in
     - 7
     - user number, 0 to 127
   * - ``csi_subband``
     - in
     - 3
     - subband, 0 to 7
   * - ``csi_rate``
     - in
     - 16
     - single-user rate, unsigned
   * - ``csi_sig``
     - in
     - 256
     - beam-domain signature, 16 elements
   * - ``fb_valid``, ``fb_ready``
     - in, out
     - 1, 1
     - feedback handshake
   * - ``fb_user``
     - in
     - 7
     - user number
   * - ``fb_subband``
     - in
     - 3
     - subband
   * - ``fb_rate``
     - in
     - 24
     - delivered rate, unsigned, 0 where nothing was delivered
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``res_subband``
     - out
     - 3
     - subband of the result
   * - ``res_layer_valid``
     - out
     - 8
     - bit ``l`` is set when layer ``l`` holds a user
   * - ``res_user``
     - out
     - 56
     - user of layer ``l`` in bits ``7l+6:7l``
   * - ``res_metric``
     - out
     - 96
     - metric of layer ``l`` in bits ``12l+11:12l``, signed
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 8, 1, 1
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - write response, always OKAY (0)
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 8, 1, 1
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data, response always OKAY (0)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68, 68
     - scan chains, with no information on ``scan_out`` outside shift mode

The result payload is 3 + 8 + 56 + 96 = 163 bits. A layer whose valid bit is
clear has user 0 and metric 0.

The AXI4-Lite port has no protection signals. Addresses are byte addresses of
32-bit registers, and bits 1:0 are ignored. The port accepts one write and one
read at a time. A write is accepted only when address and data are both
valid, with ``s_axi_awready`` and ``s_axi_wready`` high in the same cycle, and
its response is given before the next write is accepted. ``s_axi_wstrb``
selects the bytes written.

Data formats
============

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
   * - signature element ``e``
     - I in ``csi_sig[16e+7:16e]``, Q in ``csi_sig[16e+15:16e+8]``, both
       8-bit two's complement, ``e`` = 0 to 15
   * - norm
     - 20-bit unsigned, the sum over the 16 elements of I^2 + Q^2
   * - single-user rate
     - 16-bit unsigned
   * - PF average
     - 28-bit unsigned with 4 fraction bits, never below 1 (1/16)
   * - metric, base metric, derate
     - 12-bit two's complement with 6 fraction bits (-32.0 to +31.984375)
   * - inner product
     - 21-bit signed I and Q, squared magnitude 42-bit unsigned

Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Writes
to unmapped addresses are ignored and reads of them return 0; both get an
OKAY response.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - W, reads 0
     - 0
     - bit 0 ``START``: writing 1 starts a pass; ignored while a pass runs
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 ``BUSY``: a pass runs; bit 1 ``DONE``: a pass has ended since
       the last ``START``
   * - 0x08
     - ``MIN_METRIC``
     - RW
     - 0xE00
     - bits 11:0, signed, the least metric that a user may be picked with
       (-8.0 at reset)
   * - 0x0C
     - ``PF_SHIFT``
     - RW
     - 7
     - bits 3:0, the averaging shift of the PF update
   * - 0x10
     - ``AVG_INIT``
     - RW
     - 0x100
     - bits 27:0, the PF average that a first CSI write gives a user
       (16.0 at reset); a written 0 reads back 0 and is used as 1
   * - 0x14
     - ``PASS_COUNT``
     - R
     - 0
     - bits 15:0, passes completed since the core reset, wrapping
   * - 0x18
     - ``ID``
     - R
     - 0x4D555301
     - constant
   * - 0x20, 0x24, 0x28, 0x2C
     - ``MASK0`` to ``MASK3``
     - RW
     - 0
     - bit ``i`` of ``MASKk`` masks user ``32k+i``; a masked user is never
       picked

``MIN_METRIC``, ``PF_SHIFT``, ``AVG_INIT`` and the masks live in the AXI
domain and are reset only by ``axi_rst_n``. The core keeps its own copy of
them. The copy follows the registers while no pass runs and is frozen from
the edge that accepts ``START`` until the pass ends, so register writes and an
AXI reset during a pass take effect for the next one. A register write
accepted before ``START`` is used by the pass that it starts, and one accepted
after it by the next pass. The core takes ``START``, and ``BUSY`` is set,
within 8 ``clk`` cycles of that edge. While no pass runs, the copy holds the
reset values from 8 ``clk`` cycles after ``axi_rst_n`` is asserted alone, and
a CSI or feedback write accepted before then may use either value. A CSI or
feedback write uses the ``AVG_INIT`` or ``PF_SHIFT`` of the copy at the edge at
which it is accepted, even if it reaches the macros after the pass has ended.

``STATUS`` and ``PASS_COUNT`` return the state of the core at most three
``axi_clk`` cycles before ``s_axi_rvalid`` rises. A ``STATUS`` read that
follows the response to a ``START`` write may therefore still show ``BUSY``
clear. ``DONE`` is cleared by a core reset and by an accepted ``START``. A read
accepted at or before the edge that accepts a write to its register returns
the value from before that write.

Operation
=========

CSI and feedback
----------------

A CSI write stores the signature and rate of one user in one subband, and
the norm of the signature, and marks the entry valid. If the entry was not
valid, the PF average is set to ``AVG_INIT``; otherwise the average is
kept. A feedback word updates the PF average of one entry:

.. code-block:: none

   r    = fb_rate * 16                        (28 bits)
   diff = r - avg                             (signed)
   step = diff                                if PF_SHIFT = 0
   step = (diff + 2^(PF_SHIFT-1)) >> PF_SHIFT  otherwise, arithmetic shift
   step = sign(diff)                          if step = 0 and diff != 0
   avg  = max(avg + step, 1)

Feedback for an entry that is not valid is accepted and dropped. Valid bits
are cleared by the core reset only. CSI writes and feedback words share one
ingress queue, so all writes take effect in the order in which they were
accepted, and a CSI write accepted in the same cycle as a feedback word is
ordered first.

A pass
------

Writing ``START`` starts a pass over subbands 0 to 7 in order. For each
subband the engine picks up to 8 users, one layer at a time, and offers the
result on the result port. The next subband starts after the result has been
accepted. The pass ends when the result of subband 7 has been accepted.

A user is eligible in subband ``s`` when its entry is valid, it is not
masked, and its base metric is at least ``MIN_METRIC``. Layer 0 is the
eligible user with the largest base metric. For each later layer, every
eligible user that has not been picked or excluded gets the derate of its
correlation with the newest member added to its running derate. A user whose
correlation with the newest member is 1 within the precision below is
excluded for the rest of the subband. The layer picks the largest metric
(base metric plus running derate) among the users left, provided it is at
least ``MIN_METRIC``. Ties go to the lower user number. The layers end after
8 members or at the first layer in which no user left reaches ``MIN_METRIC``;
that layer and all later ones are invalid in the result. A subband with no eligible user gives a
result with every layer invalid.

A subband uses exactly the writes accepted before it starts. Subband 0 uses
every write accepted up to the edge at which the ``START`` write is accepted;
writes accepted in the next 16 ``clk`` cycles race with its start, and either
outcome is correct. Each later subband uses every write accepted up to and
including the edge at which the previous result is accepted; ``csi_ready`` and
``fb_ready`` are low in the cycle after that edge. Before a subband starts,
the ingress queue is drained into the macros, so ``csi_ready`` and
``fb_ready`` stay low, and the subband waits to start, for up to 74 cycles
after the edge at which the previous result is accepted: a CSI write holds its
bank for 16 cycles, and the write that the bank has just started and four
more can wait for one bank, at most four of them CSI writes.

The reported metric of a layer is the metric with which its user was picked:
the base metric for layer 0, base plus running derate for later layers.

Arithmetic
----------

All arithmetic is exact on integers. Log values are unsigned integers in
units of 1/64.

The base-2 logarithm ``L(v)`` of an unsigned ``v > 0``:

.. code-block:: none

   p    = position of the leading one of v (0 for v = 1)
   k    = the 8 bits below the leading one, left aligned and padded with
          zeros when p < 8, so k = (v >> (p-8)) mod 256 for p >= 8 and
          k = (v << (8-p)) mod 256 otherwise
   L(v) = 64 p + T[k]
   T[k] = round(64 log2(1 + (k + 0.5) / 256)),   k = 0 to 255

``T`` is a 256-entry table with values 0 to 64. Rounding is to the nearest
integer, and no table entry lies on a tie. ``L`` differs from ``64 log2 v`` by
less than 0.7.

The base metric of an entry with rate ``R`` and PF average ``A`` (raw, 4
fraction bits) is

.. code-block:: none

   base = -2048                           if R = 0
   base = sat12(L(R) - L(A) + 256)        otherwise

where ``sat12`` limits to -2048 to 2047.

The derate of candidate ``c`` against the newest member ``m`` uses the inner
product over the 16 elements,

.. code-block:: none

   ip_i = sum over e of (m_i[e] c_i[e] + m_q[e] c_q[e])
   ip_q = sum over e of (m_i[e] c_q[e] - m_q[e] c_i[e])
   P    = ip_i^2 + ip_q^2

and the norms ``Nc`` and ``Nm`` stored with the signatures:

.. code-block:: none

   if P = 0:        derate step 0, not excluded
   if P = Nc Nm:    excluded (the signatures are parallel)
   x = L(P) - L(Nc) - L(Nm)               (signed)
   n = -x, limited to 0 or more
   if n = 0:        excluded
   if n >= 512:     derate step 0
   otherwise:       derate step D[n]
   D[n] = round(64 log2(1 - 2^(-n/64))),  n = 1 to 511

``D`` is 0 from ``n`` = 483 on. ``D[1]`` is -418, and no entry of ``D`` lies
on a rounding tie. The exact test ``P = Nc Nm`` catches parallel signatures
whose logarithms miss ``n = 0`` by a step (identical signatures of norm 5760,
for example, give ``n = 1``). Pairs whose true squared correlation is below
0.98 are never excluded. The running derate starts at
0 at setup and is ``max(derate + D[n], -2048)`` after each step. The metric
is ``sat12(base + derate)``.

The RTL's tables are generated by ``scripts/gen_tables.py``.

Meeting requests
================

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - case
     - outcome
   * - CSI or feedback to a subband that is not being scheduled
     - taken in order, used by the next setup of that subband
   * - CSI or feedback to the subband being scheduled
     - held at the ingress from the setup of that subband until its last
       member has been chosen and its result stored, whether or not the
       result has been accepted; writes behind it in the queue wait too
   * - a write that races the start of its subband
     - either used by that subband or held; the order is free
   * - two updates of one entry
     - applied in the order accepted, each read-modify-write complete before
       the next reads the entry
   * - CSI and feedback accepted in the same cycle
     - the CSI write is ordered first
   * - ``START`` while a pass runs
     - ignored, with an OKAY response; a ``START`` accepted at or after the
       edge that accepts the result of subband 7 starts a new pass
   * - ``START`` accepted while ``rst_n`` is asserted
     - discarded
   * - an AXI reset asserted within 2 ``clk`` cycles after a ``START`` write
       is accepted
     - the pass may or may not start; the order is free
   * - an AXI reset during a pass
     - the pass continues with its latched configuration
   * - a core reset during a pass
     - the pass ends, no further result is offered, ``START`` accepted before
       the reset is cancelled

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Inside the engine the assertion is also
synchronized, so no register except a synchronizer stage sees a reset edge
that is not timed. The valid and ready outputs of each domain are forced low
as soon as its reset is asserted, through one gate after their port
registers, and stay low until the logic behind them has left reset.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - effect
     - ports during reset
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - clears the pass, the valid bits, the ingress queues, the result and
       ``PASS_COUNT``; ``axi_clk`` keeps running
     - ``csi_ready``, ``fb_ready``, ``res_valid`` low from the assertion;
       ``s_axi_awready`` and ``s_axi_wready`` low from at most 4 ``clk``
       cycles after the assertion until 12 ``clk`` cycles after the release;
       reads are served
   * - ``axi_rst_n`` alone
     - 16 ``clk`` cycles
     - clears the AXI registers; a running pass keeps its configuration
     - every AXI valid and ready output low; ``axi_clk_out`` keeps running
   * - both
     - 16 ``clk`` cycles
     - both of the above; ``axi_clk_out`` stops low within 3 ``clk`` cycles
       of the later assertion and restarts when either reset is released;
       the AXI registers are cleared by the first ``axi_clk`` edges after the
       restart, before any AXI output shows ready
     - as both above

After a release, the first transfer can be made in the first cycle in which
the port shows ready. ``csi_ready`` and ``fb_ready`` rise at the fifth ``clk``
edge after ``rst_n`` is released, and the AXI port shows ready to a waiting
transfer within 20 ``clk`` cycles after the end of its reset or hold. ``START`` is never taken from an AXI register that has
not been cleared since power-up: after both resets, no pass starts until
software writes ``START``.

In shift mode (``test_mode`` high), ``axi_clk`` is replaced by ``clk`` and the
chains shift at 100 MHz with ``scan_en`` high. In functional use ``scan_en``
and ``test_mode`` must be low. The RTL ties ``scan_out`` low, but once the
chains are stitched each bit follows the last register of its chain, so
outside shift mode ``scan_out`` carries no information and must be ignored.
