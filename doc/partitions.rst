=====================
Partition interfaces
=====================

The engine has two hardened partitions under ``mus_top``: four copies of
``sig_bank`` (``u_bank0`` to ``u_bank3``) and one ``correlator``
(``u_corr``). Bank ``b`` holds users ``32b`` to ``32b+31`` and knows only the
local user number, 0 to 31. No parameter is overridden at an instance.

Every partition input goes straight into a register inside the partition, and
every partition output comes straight from a register, so each port has a
whole cycle on either side of the boundary in every placed context. Cycle
numbers below count rising edges of ``clk``.

Common ports
============

.. list-table::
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
     - synchronous reset, active low, from the top's synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 (bank), 12 (correlator)
     - scan chains, stitched in the flow; ``scan_out`` is tied low in the RTL

The top's ``scan_in[59:0]`` is split as: bits 15:0 the top's own chains, 23:16
``u_bank0``, 31:24 ``u_bank1``, 39:32 ``u_bank2``, 47:40 ``u_bank3``, 59:48
``u_corr``. ``scan_out`` is split alike.

sig_bank
========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wr_valid``
     - in
     - 1
     - one-cycle pulse: a CSI write
   * - ``wr_user``, ``wr_subband``, ``wr_rate``, ``wr_sig``
     - in
     - 5, 3, 16, 256
     - its payload
   * - ``wr_done``
     - out
     - 1
     - one-cycle pulse: the CSI write has reached the macros
   * - ``fb_valid``
     - in
     - 1
     - one-cycle pulse: a feedback word
   * - ``fb_user``, ``fb_subband``, ``fb_rate``
     - in
     - 5, 3, 24
     - its payload
   * - ``fb_done``
     - out
     - 1
     - one-cycle pulse: the feedback word has reached the macros or been
       dropped
   * - ``rq_valid``, ``rq_user``, ``rq_subband``
     - in
     - 1, 5, 3
     - read request for one entry
   * - ``rd_valid``, ``rd_sig``, ``rd_norm``
     - out
     - 1, 256, 20
     - read data, driven 4 edges after the request's driving edge
   * - ``dr_valid``, ``dr_user``, ``dr_step``, ``dr_exclude``, ``dr_last``
     - in
     - 1, 5, 12, 1, 1
     - one derate step for one candidate
   * - ``mt_valid``, ``mt_hit``, ``mt_user``, ``mt_metric``, ``mt_last``
     - out
     - 1, 1, 5, 12, 1
     - one metric slot
   * - ``ctl_setup``, ``ctl_subband``
     - in
     - 1, 3
     - one-cycle pulse: start the setup of a subband
   * - ``ctl_pick``, ``ctl_pick_user``
     - in
     - 1, 5
     - one-cycle pulse: mark a user picked
   * - ``ctl_min_metric``, ``ctl_mask``, ``ctl_avg_init``, ``ctl_pf_shift``
     - in
     - 12, 32, 28, 4
     - configuration, held stable by the top while a pass runs

Writes
------

The top sends one write, CSI or feedback, to a bank at a time, and sends the
next only after the matching ``wr_done`` or ``fb_done``. A bank therefore never
holds more than one write. A write reads the 256x64 word, forms the new word
and writes it back, and a CSI write also writes the signature pair:

- CSI: ``avg`` is the word's average if the entry's valid bit is set, else
  ``ctl_avg_init``; the new word is ``{avg, wr_rate, norm}``; the valid bit is
  set. The norm is formed in the bank.
- Feedback: dropped if the valid bit is clear; otherwise the average is
  updated as in the interface document and the rest of the word is kept.

The 256x64 word holds the average in bits 63:36, the rate in 35:20 and the
norm in 19:0. Macro address is ``{subband, user}``. The signature pair holds
elements 0 to 7 (``sig[127:0]``) in ``u_sram_lo`` and 8 to 15 in
``u_sram_hi``. A read, from ``rq_valid`` or from setup, always wins the macro
port; a write's read and write cycles take the first free cycles. The valid
bits (32 users by 8 subbands) are flip-flops cleared by reset.

Read path
---------

A request driven onto the pins by a register clocked at edge ``t`` is taken
into the bank input register at edge ``t+1``, the macros sample the address at
edge ``t+2``, the capture register takes the macro outputs at edge ``t+3``
through at most two gates, and the output register drives ``rd_valid``,
``rd_sig`` and ``rd_norm`` from edge ``t+4``. All three macros read
the same address. ``rd_sig`` and ``rd_norm`` are 0 when ``rd_valid`` is low.
The top never sends ``rq_valid`` during a setup.

Setup
-----

``ctl_setup`` reads the 32 words of subband ``ctl_subband`` back to back, for
users 0 to 31, and for each user ``u``:

- forms ``base[u]`` as in the interface document and
  ``eligible[u] = valid & !ctl_mask[u] & (base >= ctl_min_metric)``,
- clears ``derate[u]``, ``picked[u]`` and ``excluded[u]``,
- emits one metric slot: ``mt_valid`` 1, ``mt_hit = eligible[u]``,
  ``mt_user = u``, ``mt_metric = base`` if hit else 0, ``mt_last`` on user 31.

The 32 slots come in 32 consecutive cycles, a fixed number of cycles after
``ctl_setup``. Writes wait while the setup reads run.

Layers
------

Each ``dr_valid`` gives exactly one metric slot a fixed number of cycles later
(the same for every bank). For user ``u = dr_user``:

- if ``eligible[u] & !picked[u] & !excluded[u]``: ``excluded[u] |=
  dr_exclude``, ``derate[u] = max(derate[u] + dr_step, -2048)``,
- ``metric = sat12(base[u] + derate[u])`` with the new derate,
- ``mt_hit = eligible & !picked & !excluded & (metric >= ctl_min_metric)``,
  all after the update, ``mt_metric = metric`` if hit else 0,
  ``mt_last = dr_last``.

``ctl_pick`` sets ``picked[ctl_pick_user]``; the top sends it long before the
next layer's first derate.

correlator
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ctl_start``, ``ctl_subband``, ``ctl_member``
     - in
     - 1, 3, 7
     - one-cycle pulse: run one layer against the newest member
   * - ``rq_valid``, ``rq_user``, ``rq_subband``
     - out
     - 1, 7, 3
     - read request
   * - ``rd_valid``, ``rd_sig``, ``rd_norm``
     - in
     - 1, 256, 20
     - read data, 8 cycles after the request
   * - ``dr_valid``, ``dr_user``, ``dr_step``, ``dr_exclude``, ``dr_last``
     - out
     - 1, 7, 12, 1, 1
     - derate step of one candidate

After ``ctl_start`` the correlator requests the member, then candidates
``k`` = 0 to 127, one every ``16/LANES`` cycles, candidate ``k`` being user
``32 (k mod 4) + k div 4``, so consecutive requests rotate over the banks.
Read data returns in request order, exactly 8 cycles after the request
register, so the first response is the member's. For each candidate it gives
one derate step as in the interface document, in request order, with
``dr_last`` on candidate 127 (user 127, bank 3). ``LANES`` is a parameter of 8
or 16; ``LANES`` complex multiply-accumulate lanes take ``16/LANES`` cycles for
one candidate.

Top read path
=============

The read latency from the correlator's request register (edge 0) to its input
register (edge 8) is the same for every bank:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - request register in the correlator
   * - 1
     - request station in the crossbar
   * - 2
     - bank input port register
   * - 3
     - SRAM clock edge
   * - 4
     - capture register beside the macros
   * - 5
     - bank output port register
   * - 6
     - crossbar station of that bank
   * - 7
     - crossbar output register after the 4:1 select
   * - 8
     - correlator input register

The derate path has one station in the top between ``u_corr`` and the banks,
which routes each step to the bank of ``dr_user[6:5]``.
