============================
flycatcher-mus specification
============================

flycatcher-mus is the multi-user MIMO pairing and proportional-fair
scheduling engine for one carrier of a 64T64R base-station SoC, which holds
two of them. For every slot the engine runs a pass over 8 subbands. In each
subband it picks up to 8 co-scheduled users out of 128, one layer at a time,
by the largest proportional-fair metric after each candidate has been derated
for its correlation with the users already picked. The engine is built in
ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports, registers, data formats, arithmetic and the outcome of requests
that meet on one resource are specified in "flycatcher-mus interface" and are
not repeated here. This document specifies how the engine is built.

Levels and partitions
=====================

The engine has two levels. The top ``mus_top`` contains four placements of
the hardened signature bank ``sig_bank``, one hardened ``correlator``, and its
own logic: the ingress queue for CSI and feedback, the crossbar, the selection
across banks, the slot sequencer, the result register, the AXI4-Lite register
file, and the clock and reset logic.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - macros
     - cells (estimate)
     - utilization
     - signal layers
   * - ``sig_bank``
     - ``u_bank0`` to ``u_bank3``
     - 2 x ``fakeram_256x128``, 1 x ``fakeram_256x64``
     - 18,000
     - 56%
     - M1 to M6
   * - ``correlator``
     - ``u_corr``
     - none
     - 25,000 at 8 lanes
     - 62%
     - M1 to M6
   * - ``mus_top``
     - one
     - the five partitions
     - 11,000
     - not set
     - M1 to M7

Utilization is defined in `Utilization`_. Bank ``b`` holds users ``32b`` to
``32b+31`` and sees only the local user number, 0 to 31. For each of its
users and each subband it keeps the signature in the two 256x128 macros and
one 64-bit PF word in the 256x64 macro. The correlator keeps no state from
one layer to the next.

The correlator has ``LANES`` complex multiply-accumulate lanes and takes
``16/LANES`` cycles for one candidate. ``LANES`` is 8 or 16. It is set after
the first synthesis, in the default of the ``correlator`` parameter, to the
value whose correlator cell count lies nearest 25,000. Four lanes would miss
the pass limit (see `Pass time`_). No parameter is overridden at an instance.

Partition ports
---------------

Every partition input goes straight into a register inside the partition, and
every output comes straight from a register, so each port has a whole cycle,
shared between the two sides as in `Port budgets`_, in every placed context.
The exceptions are ``clk``, ``scan_en``, ``test_mode`` and ``rst_n``. The
partition's ``rst_n`` is the top's ``rst_core_n`` and is used directly as the
synchronous reset of the partition's control registers, within the same
budget as a data input. Cycle numbers count rising edges of ``clk``.

.. list-table:: Ports of both partitions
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
     - synchronous reset, active low, driven by ``rst_core_n``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 (bank), 12 (correlator)
     - scan chains, stitched in the flow, with ``scan_out`` tied low in the RTL

.. list-table:: ``sig_bank`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wr_valid``
     - in
     - 1
     - one-cycle pulse for a CSI write
   * - ``wr_user``, ``wr_subband``, ``wr_rate``, ``wr_sig``
     - in
     - 5, 3, 16, 256
     - payload of the CSI write
   * - ``wr_done``
     - out
     - 1
     - one-cycle pulse when the CSI write has reached the macros
   * - ``fb_valid``
     - in
     - 1
     - one-cycle pulse for a feedback word
   * - ``fb_user``, ``fb_subband``, ``fb_rate``
     - in
     - 5, 3, 24
     - payload of the feedback word
   * - ``fb_done``
     - out
     - 1
     - one-cycle pulse when the feedback word has reached the macros or been
       dropped
   * - ``rq_valid``, ``rq_user``, ``rq_subband``
     - in
     - 1, 5, 3
     - read request for one entry
   * - ``rd_valid``, ``rd_sig``, ``rd_norm``
     - out
     - 1, 256, 20
     - read data, driven 4 edges after the edge that drove the request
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
     - one-cycle pulse that starts the setup of a subband
   * - ``ctl_pick``, ``ctl_pick_user``
     - in
     - 1, 5
     - one-cycle pulse that marks a user picked
   * - ``ctl_min_metric``, ``ctl_mask``, ``ctl_avg_init``, ``ctl_pf_shift``
     - in
     - 12, 32, 28, 4
     - configuration, held stable by the top while a pass runs

.. list-table:: ``correlator`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ctl_start``, ``ctl_subband``, ``ctl_member``
     - in
     - 1, 3, 7
     - one-cycle pulse that runs one layer against the newest member;
       ``ctl_subband`` and ``ctl_member`` are read only with ``ctl_start``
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
     - derate step of one candidate; ``dr_step`` is free when ``dr_exclude``
       is set, and for a candidate whose stored norm is not that of its
       signature (an entry never written)

``rq_user`` and ``rq_subband`` are undefined while ``rq_valid`` is low, and
every receiver of a request looks at them only with ``rq_valid``.

Pipeline
========

A pass
------

The slot sequencer in the top starts a pass when the core takes ``START`` and
runs subbands 0 to 7 in order. Each subband goes through the sequencer's
phases below.

A ``START`` write is accepted at an ``axi_clk`` edge, and its pulse reaches
the sequencer's edge detector four ``clk`` edges later. The sequencer keeps
``BUSY`` of its last three cycles and takes ``START`` only if no pass ran
after the accepting edge. A pass that ends while the pulse is on its way
therefore does not let a ``START`` written during it start another.

.. list-table:: Sequencer phases
   :header-rows: 1

   * - phase
     - work
     - ends when
   * - ``IDLE``
     - no pass runs
     - the core takes ``START``
   * - ``PREP``
     - the ingress queue drains into the banks, with ``csi_ready`` and
       ``fb_ready`` low
     - the queue is empty and every bank has returned its ``wr_done`` or
       ``fb_done``
   * - ``SELECT``
     - setup chooses layer 0, then up to 7 correlator layers choose the
       others
     - 8 members are chosen, or a setup or layer ends with no hit
   * - ``OFFER``
     - the stored result is offered on the result port
     - the result is accepted

Setup
-----

The top sends ``ctl_setup`` to all four banks at once. Each bank then reads
the 32 PF words of subband ``ctl_subband`` back to back, for users 0 to 31,
and for each user ``u``:

- forms ``base[u]`` from the rate and the average as in "flycatcher-mus
  interface", section Arithmetic, and
  ``eligible[u] = valid[u] & !ctl_mask[u] & (base[u] >= ctl_min_metric)``,
- clears ``derate[u]``, ``picked[u]`` and ``excluded[u]``,
- emits one metric slot with ``mt_valid`` set, ``mt_hit = eligible[u]``,
  ``mt_user = u``, ``mt_metric = base[u]`` on a hit and 0 otherwise, and
  ``mt_last`` set for user 31.

The 32 slots leave every bank in 32 consecutive cycles, a fixed number of
cycles after ``ctl_setup``. The top sends no read request during a setup, and
writes to a bank wait while its setup reads run.

The selection logic compares the four slots of each cycle and keeps the
running maximum over the hits, with ties going to the lower user number. Its
result is layer 0. When no slot is a hit, the subband result has every layer
invalid and no layer runs. Otherwise the sequencer sends ``ctl_pick`` to the
member's bank and ``ctl_start`` with the member to the correlator.

Layers
------

After ``ctl_start`` the correlator requests the member, then the candidates
``k`` = 0 to 127, one every ``16/LANES`` cycles. Candidate ``k`` is user
``32 (k mod 4) + k div 4``, so consecutive requests rotate over the banks and
each bank sees one request every ``4 x 16/LANES`` cycles. Read data returns
in request order, so the first response is the member's. For each candidate
the correlator returns one derate step as in "flycatcher-mus interface",
section Arithmetic, in request order, with ``dr_last`` on candidate 127 (user
127, bank 3). A derate station in the top sends each step to the bank given by
``dr_user[6:5]``.

Each ``dr_valid`` gives exactly one metric slot a fixed number of cycles
later, the same for every bank. For user ``u = dr_user`` the bank

- sets ``excluded[u] |= dr_exclude`` and
  ``derate[u] = max(derate[u] + dr_step, -2048)`` if
  ``eligible[u] & !picked[u] & !excluded[u]``,
- forms ``metric = sat12(base[u] + derate[u])`` with the new derate,
- emits ``mt_hit = eligible[u] & !picked[u] & !excluded[u] &
  (metric >= ctl_min_metric)``, with every flag taken after the update,
  ``mt_metric = metric`` on a hit and 0 otherwise, and ``mt_last = dr_last``.

``ctl_pick`` sets ``picked[ctl_pick_user]``, and the top sends it long before
the first derate step of the next layer. The selection logic keeps the running
maximum of the hits as in setup. When the slot with ``mt_last`` has been
compared, the maximum becomes the next member, and the sequencer sends
``ctl_pick`` and ``ctl_start`` again. The layers end after 8 members or after
a layer with no hit. The result register is written one layer at a time as the
members are chosen.

Read path
---------

Read latency counts from the correlator's request register to its input
register. It is exactly 8 cycles for every bank, because a read always wins
the bank's macro port and every bank's path has the same stations.

.. list-table:: Read path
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
     - SRAM clock edge, at which the macros sample the address
   * - 4
     - capture register beside the macros, at most two gates after their
       outputs
   * - 5
     - bank output port register
   * - 6
     - crossbar station of that bank
   * - 7
     - crossbar output register, after the 4:1 select
   * - 8
     - correlator input register

All three macros of the bank read the same address, so the norm arrives with
the signature. ``rd_sig`` and ``rd_norm`` are 0 while ``rd_valid`` is low. The
bank stations hold their last read, so the 4:1 select masks each station with
its valid bit. Only one bank returns data in any cycle, because the requests
rotate over the banks.

Writes
------

CSI writes and feedback words share one ingress queue of four entries at the
west end of the crossbar row, in the order of acceptance, with a CSI write
ahead of a feedback word accepted in the same cycle. The queue sends its head
to the bank of ``user[6:5]`` as a ``wr_valid`` or ``fb_valid`` pulse. A bank
receives one write at a time and the next only after its ``wr_done`` or
``fb_done``, so it never holds more than one write, and two updates of one
word are never in flight together.

The 256x64 word holds the average in bits 63:36, the rate in bits 35:20 and
the norm in bits 19:0. The macro address is ``{subband, user}``. Signature
elements 0 to 7 (``sig[127:0]``) are stored in ``u_sram_lo`` and elements 8
to 15 in ``u_sram_hi``. The macros have no write mask, so every write reads
the 256x64 word, forms the new word and writes it back.

- A CSI write takes the word's average if the entry's valid bit is set, and
  ``ctl_avg_init`` otherwise. It writes ``{avg, wr_rate, norm}``, with the
  norm formed in the bank, writes the signature pair and sets the valid bit.
- A feedback word is dropped if the valid bit is clear. Otherwise the average
  is updated as in "flycatcher-mus interface", section CSI and feedback, and
  the rest of the word is kept.

The valid bits, 32 users by 8 subbands in each bank, are flip-flops cleared by
the core reset, because the macros start with random contents. A read, from a
request or from setup, always wins the macro port, and the read and write
cycles of a write take the first free cycles. Outside setup a free cycle
comes at least every other cycle. During setup a write waits at most about 40
cycles.

Held writes and PREP
--------------------

From the end of ``PREP`` until the subband's result has been stored, a write
to the subband being scheduled is held at the head of the queue, and the
writes behind it wait too. The held writes are released as soon as the result
is stored, whether or not ``res_ready`` is high, so a SoC that accepts the
result only after its own writes have been taken cannot deadlock the engine.

``PREP`` starts in the cycle after the edge at which the previous result is
accepted, or after the core takes ``START`` for subband 0. It closes the
ingress, drains the queue into the banks, and sends ``ctl_setup`` once every
bank has reported its last write done. A subband therefore uses each accepted
write whole or not at all. ``PREP`` lasts at most 74 cycles, because a CSI
write holds its bank for 16 cycles while the bank forms the norm, and the
write that the bank has just started and four more can wait for one bank, at
most four of them CSI writes.

Floorplan
=========

The four banks sit in the corners of the die around a crossbar row that runs
from the west edge to the east edge. The correlator stands in the notch
between the north banks, and the control logic in the notch between the south
banks. No partition is rotated. R180 counts as a rotation, so the south-east
bank is placed MX and not as the mirror image of the north-east one.

::

   +------------+------------+------------+
   | u_bank0    | u_corr     | u_bank2    |
   | R0         | R0         | MY         |
   +------------+------------+------------+
   | CSI, fb in  crossbar row results out |
   +------------+------------+------------+
   | u_bank1    | sequencer, | u_bank3    |
   | MX         | AXI, clock | MX         |
   |            | and reset  |            |
   +------------+------------+------------+
                 south edge

.. list-table:: Placement
   :header-rows: 1

   * - instance
     - place
     - orientation
     - ports
   * - ``u_bank0``
     - north-west corner
     - R0
     - south edge, facing the row
   * - ``u_bank2``
     - north-east corner
     - MY
     - south edge, facing the row
   * - ``u_bank1``
     - south-west corner
     - MX
     - north edge, facing the row
   * - ``u_bank3``
     - south-east corner
     - MX
     - north edge, facing the row
   * - ``u_corr``
     - north notch, between ``u_bank0`` and ``u_bank2``
     - R0
     - south edge, at the centre of the row

In its own frame a bank has every port on its south edge, its inner edge, in
one cluster centred on that edge, so that MY leaves the cluster in place.
Under MY the pin order of the north-east cluster is reversed, while MX keeps
the order of the south-east cluster. On the east side the two read buses
therefore meet across the width of the cluster rather than face to face, and
the side select is placed at the middle of the cluster.

Crossbar row
------------

The row holds the CSI and feedback port registers and the ingress queue at
its west end, the result port registers at its east end, the request station
and the crossbar output register at the centre under the correlator's ports,
and each bank's read station beside its port cluster. On each side the north
and south clusters face each other across the row, so the two read buses of a
side are selected there and one 277-bit bus per side runs to the centre. M7 is
free over the partitions only for north-south runs and M8 carries power, so
every east-west net runs in the row. The row is about 30 um tall, which is set
by its east-west track count (see `Crossbar row height`_).

The south notch holds the sequencer, the selection logic, the AXI register
file and the clock and reset logic, and meets the south edge, where the AXI,
clock, reset and test pins are.

Channels
--------

.. list-table:: Channels
   :header-rows: 1

   * - channel
     - width
     - contents
   * - crossbar row
     - about 30 um
     - east-west buses, stations, ingress and egress registers
   * - between ``u_corr`` and each north bank
     - about 2 um, at most 10 um
     - none, a plain channel
   * - capture channel inside a bank
     - about 10 um
     - read capture registers and the hold buffers of the macro inputs

Pins
----

The CSI and feedback pins are placed on the west edge and the result pins on
the east edge, both on M4 and M6 and centred on the row, so that no top-level
port net crosses a bank. The AXI4-Lite, clock, reset and test pins are placed
on the south edge on M5 and M7, below the south notch. The pin order of each
outer edge is given in "flycatcher-mus integration notes", section Pin order.

.. list-table:: Pin counts
   :header-rows: 1

   * - edge or cluster
     - pins
     - layers
     - width at every other track
   * - top, west edge
     - 320 (CSI 284, feedback 36)
     - M4, M6
     - about 18 um
   * - top, east edge
     - 165
     - M4, M6
     - about 9 um
   * - top, south edge
     - 240 (clock and reset 4, AXI 98, test 138)
     - M5, M7
     - about 13 um
   * - bank cluster, inner edge
     - 752 (443 in, 309 out)
     - M3, M5
     - about 31 um
   * - correlator cluster, south edge
     - 349 (304 in, 45 out)
     - M3, M5
     - about 15 um

Every other track gives 18.2 pins per um on M4 and M6 (or M5 and M7) and
24.3 pins per um on M3 and M5.

Inside a bank
-------------

In the bank's own frame the outer edge is north. The two 256x128 macros stand
side by side against the outer edge, either side of the bank's north-south
centre line, with their pin edges facing the capture channel between them.
The channel runs from the outer edge to the port cluster. Each macro has all
of its pins on one edge, with the address, enable and clock pins at one end
and the read data at the other. The macros are oriented with the address end
toward the port cluster, so the hop from the bank input register to the
macros is short. The read data pins then lie at the outer end, and the capture
registers stand beside them.

.. list-table:: Macros in the bank's own frame
   :header-rows: 1

   * - macro
     - place
     - orientation
     - pin edge faces
   * - 256x128, west of the channel
     - against the outer edge
     - R180
     - east, into the capture channel
   * - 256x128, east of the channel
     - against the outer edge
     - MX
     - west, into the capture channel
   * - 256x64
     - against the outer edge, east of the pair
     - MX
     - west, toward the pair, across a gap of about 5 um that holds its
       capture registers

The macros are 84 um (256x128) and 42 um (256x64) tall and 16.72 um wide.
The band of about 20 um between the macros and the inner edge, and the strips
beside the macros, hold the port registers and the bank logic.

Routing layers
--------------

The partitions route signals on M1 to M6 and end their power grid on M6. The
top routes signals on M1 to M7. Over the partitions only M7 is used, for
north-south runs. M8 and M9 carry power only.

Clocking
========

The core clock ``clk`` runs at 1.0 GHz and enters on the south edge. The
clock wrapper ``mus_clock_wrapper`` in the south notch divides it by two in one
flip-flop, which forms ``axi_clk``. The flip-flop is held low while the
divider hold is asserted (see `Resets`_). ``axi_clk`` drives the AXI4-Lite
register file and is forwarded through one buffer to the output port
``axi_clk_out``, so the SoC receives the AXI clock with its phase at the
boundary. The AXI port budgets count from the ``axi_clk_out`` pin, as given in
"flycatcher-mus integration notes", section Port budgets.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - 10 ns
   * - ``axi_clk``
     - generated at the output of the test-mode select, ``clk`` divided by 2
     - 2.0 ns
     - not defined, because ``clk`` passes the select
   * - ``axi_clk_out``
     - generated on the port ``axi_clk_out`` from ``axi_clk``
     - 2.0 ns
     - follows ``clk``

In shift mode ``test_mode`` makes the select pass ``clk`` in place of the
divided clock, so every register of the engine shifts on ``clk``. The kit has
no mux cell, so the select is one AND-OR cell with a fixed instance name, on
whose output the generated clock is defined.

Crossings between ``clk`` and ``axi_clk`` are synchronous and are timed as
ordinary paths. A one-cycle pulse of ``axi_clk`` lasts two ``clk`` cycles and
is turned into a single ``clk`` pulse by an edge detector. A ``clk`` pulse
meant for the AXI domain is stretched to two ``clk`` cycles, which contain
exactly one ``axi_clk`` edge. Levels cross without change.

Clock gates are instances of ``mus_clock_gate``, which holds the kit's ICG
cell, in the RTL only. Their test enable is ``scan_en``, so every gated
register shifts in shift mode.

Forwarded AXI clock
-------------------

The AXI4-Lite ports are timed against ``axi_clk_out`` at its pin, with an
input and an output delay of 1.0 ns (minimum 0) in the 2.0 ns period. Inside
the engine these paths start and end at the AXI registers, so their slack
depends on the difference ``d`` between the arrival of ``axi_clk_out`` at the
pin and the mean clock arrival at the AXI registers. A later ``axi_clk_out``
takes time from the inputs' setup and the outputs' hold and gives it to the
inputs' hold and the outputs' setup. At each corner ``d`` may therefore move
within the window below, in which every slack is the worst of its kind over
the AXI ports in flat timing at that corner.

.. list-table:: Tolerance on the forwarded clock
   :header-rows: 1

   * - bound
     - value
   * - earliest
     - ``d - min(input hold slack, output setup slack)``
   * - latest
     - ``d + min(input setup slack, output hold slack)``

scripts/clock_report.tcl computes ``d`` and the window at SS, TT and FF and
fails where ``d`` lies outside it. The figures are given in "flycatcher-mus
integration notes", section Clocks.

Partition insertion delay
-------------------------

Each partition's clock tree is built inside the partition, and the stock clock
tree synthesis of the top treats the partition's ``clk`` pin as one more
sink. Left alone, the partition's registers would then be late against the
top's stations by the whole insertion delay of the partition. The insertion
delay of each partition, from its ``clk`` pin to its registers, is therefore
measured on the partition's routed and extracted database in the session that
writes its timing views (bank 0.183 ns at SS and 0.123 ns at FF, mean over its registers,
correlator 0.128 ns and 0.087 ns). The view gives it
to the top's clock tree synthesis as the delay behind that pin, so that the
top's tree reaches the pin early by that amount. The skew that remains at the
port registers counts against the outside share of the port budget, and flat
timing over both levels checks it.

Resets
======

Each domain has its own reset input, ``rst_n`` for the core and ``axi_rst_n``
for the AXI side. Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain. The assertion is also timed before
it reaches any logic, by two plain flip-flops after each synchronizer, because
an untimed assertion could leave a register metastable or half cleared (a
``START`` seen by one flip-flop and not another, or a partly reset
``PF_SHIFT``). Every logic register uses a timed reset synchronously, because
the ASAP7 scan flip-flops have no asynchronous reset. The synchronizers are the
``mus_reset_sync`` wrapper and are collected in ``top_reset``.

.. list-table:: Reset signals
   :header-rows: 1

   * - signal
     - formed by
     - used by
   * - ``rst_sync_n``
     - ``mus_reset_sync`` on ``clk`` from ``rst_n``
     - the two plain flip-flops and the gates of the core valid and ready
       outputs
   * - ``rst_core_n``
     - two plain flip-flops on ``clk`` after ``rst_sync_n``
     - every core register and both partitions
   * - ``axi_rst_sync_n``
     - ``mus_reset_sync`` on ``axi_clk`` from ``axi_rst_n``
     - the gates of the AXI valid and ready outputs
   * - ``axi_rst_clk_n``
     - ``mus_reset_sync`` on ``clk`` from ``axi_rst_n``, then two plain
       flip-flops on ``clk``
     - the divider hold, ``axi_live`` and ``axi_rst_logic_n``
   * - ``axi_rst_logic_n``
     - ``axi_rst_clk_n`` and the same signal delayed by four ``clk``
       flip-flops, ANDed
     - every AXI register

The valid and ready outputs are ``csi_ready``, ``fb_ready`` and
``res_valid`` in the core domain, and ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` in the AXI domain.
Each is its port register ANDed with the domain's asynchronously asserted
reset and its timed reset, in one gate after the register, so it falls as soon
as the reset is asserted and rises only after the logic behind it has left
reset. These gates are the only logic that sees an untimed reset, and the SoC
sees these outputs fall asynchronously.

Divider hold
------------

The divider is held while ``rst_core_n`` and ``axi_rst_clk_n`` are both
asserted, which is the power-on case, so either domain can be reset alone
without stopping the other's clock. Releasing either reset restarts the
divider. The AXI registers take their synchronous reset ``axi_rst_logic_n``
from ``clk`` flip-flops, which never stop, so it is defined while the divider
is held, also in a four-state simulation from power-up. Its release trails
the release of ``axi_rst_clk_n``, and so the restart of the divider, by four
``clk`` cycles, which holds it asserted over at least one ``axi_clk`` rising
edge after the restart. The AXI registers are therefore cleared before any
AXI output shows ready. The path from these flip-flops to the AXI registers is
a synchronous crossing from ``clk`` to the divided clock and is timed.

START after a reset
-------------------

The flag ``axi_live`` is a ``clk`` register whose only reset is
``axi_rst_clk_n``, so a core reset alone leaves it unchanged. It is set when
the core sees ``axi_rst_logic_n`` asserted after the end of the AXI reset as
seen on ``clk``. Because ``axi_rst_logic_n`` is released only after it has
cleared the AXI registers, its release then proves that they are clean. The
core takes ``START`` only while ``axi_live`` is set and ``axi_rst_logic_n`` is
released, so a ``START`` left in an AXI register from before both resets is
never taken. A core reset cancels a ``START`` taken before it.

While the core is in reset, and for 8 ``clk`` cycles after ``rst_core_n`` is
released, the AXI write channels are held not ready, so that a ``START``
written during a core reset is not accepted and lost. AXI reads are served.

The core's copy of ``MIN_METRIC``, ``PF_SHIFT``, ``AVG_INIT`` and the masks
is held by a clock gate that closes while a pass runs. While the AXI registers
are in reset, as ``START`` sees it one cycle after ``axi_rst_logic_n``, the
copy loads their reset values. The AXI registers are cleared only once
``axi_clk`` runs, and ``csi_ready`` rises at the fifth edge after the release
of ``rst_n``, so without this the first CSI or feedback write after both
resets could take the values from before them. A pass whose ``START`` has been
taken keeps its copy through an AXI reset, because the gate is closed.

Reset lengths
-------------

The minimum lengths and what every port shows during each reset are given in
"flycatcher-mus interface", section Resets. They are derived from the chains
below, counted in ``clk`` edges from the assertion.

.. list-table:: Reset chains
   :header-rows: 1

   * - chain
     - edges
   * - core valid and ready outputs low
     - 0, through the asynchronous gate
   * - ``rst_core_n`` asserted
     - 2
   * - top and partition control registers cleared
     - 3
   * - AXI write channels held not ready
     - at most 4
   * - AXI valid and ready outputs low
     - 0, through the asynchronous gate
   * - ``axi_rst_logic_n`` asserted
     - 2
   * - AXI registers cleared
     - at most 4
   * - ``axi_rst_clk_n`` asserted, ``axi_live`` cleared
     - 2 and 3
   * - core copy of the configuration at its reset values, no pass running
     - 4

The core reset's minimum of 8 cycles covers the clearing of every core and
partition register and the AXI side's response to the core reset, with one
``axi_clk`` cycle to spare. The AXI reset's minimum of 16 cycles (8
``axi_clk`` cycles) covers the clearing of the AXI registers and the core's
view of the AXI reset. After a release, the core leaves reset 4 edges later
and the AXI registers at most 10 ``clk`` edges later.

Test
====

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is high,
``scan_en`` is high and the chains shift at 100 MHz on ``clk``. Both resets
are held released. Only shift is timed in test mode.

Chains stay within their level and hold at most 300 flip-flops each. The top's
``scan_in[67:0]`` and ``scan_out[67:0]`` are split by level as below. The
partitions' chains are stitched in the partition flow, so the partition LEF
and RTL carry the scan ports from the start.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flip-flops at most
   * - ``mus_top``, own logic
     - 16
     - 15:0
     - 4,800
   * - ``u_bank0``
     - 10
     - 25:16
     - 3,000
   * - ``u_bank1``
     - 10
     - 35:26
     - 3,000
   * - ``u_bank2``
     - 10
     - 45:36
     - 3,000
   * - ``u_bank3``
     - 10
     - 55:46
     - 3,000
   * - ``u_corr``
     - 12
     - 67:56
     - 3,600

A bank holds 2,616 flip-flops after its clock tree, the correlator 2,760 and
the top about 4,250. Eight bank chains would hold 327 each, so a bank has ten
chains of at most 262, the correlator's chains hold 230 and the top's 266.
The synchronizer stages of ``rst_sync_n``, ``axi_rst_sync_n`` and
``axi_rst_clk_n`` are not scanned. The macros are not tested by scan.

The chains are stitched first by location, once the flip-flops are placed,
and again once the clock tree is built, when each flip-flop's clock leaf and
latency are known. In the final order the flip-flops of one clock leaf follow
each other in nearest-neighbour order, and the leaves come in falling order of
their mean latency at FF, so that a scan link is captured no later than it
launches and needs no hold buffer. Among the leaves whose latency lies within
5 ps of the latest one left, the nearest comes next, which keeps the links
between leaves short. The 5 ps follow from the scan flip-flop at FF, which
gives at least 35 ps from ``CLK`` to ``QN`` and asks up to 7 ps of hold at
``SI``. With the early derate of 0.95 and the hold uncertainty of 10 ps, a
link between flip-flops clocked together holds by about 16 ps, of which the
flow's hold margin takes 10 ps. Each chain keeps its ports and its length.

Scan ports in functional mode
-----------------------------

In functional mode ``scan_en`` is held low, as every level's constraints
state by case analysis, and so is ``test_mode`` at the top. No register then
captures ``scan_in``, so the constraints of every level, and flat timing
with them, check no setup from ``scan_in`` in functional mode
(``set_false_path -setup -from scan_in*``, functional mode only, and in a
partition once its chains are stitched, since before that ``scan_in``
reaches nothing). Hold from
``scan_in`` stays checked. The testbench fails any functional run in which
``scan_en`` or ``test_mode`` goes high, and the deliberate fault
tests/faults/bench_scan_enable_pulse.patch shows it failing.

The RTL and the synthesized netlists tie ``scan_out`` low. Once the flow has
stitched the chains, each bit follows the last register of its chain, so in
functional use ``scan_out`` carries no information and the SoC must ignore it
outside shift mode. The four-state simulation (tests/xcheck_tb.sv) checks
that ``scan_out`` is 0 on the RTL and does not judge it on the stitched
netlists.

Power
=====

The top's grid is on M8 and M9. Each partition's grid ends on M6 with its
supply pins there, and the top reaches them through stacked vias that take an
M7 track at each crossing. The macros have their supply pins on M4, under the
partition's straps.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - partitions
     - top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um, a pair every 2.16 um
     - 0.12 um, a pair every 8.64 um
   * - M6
     - 0.288 um, a pair every 4.32 um
     - 0.288 um, a pair every 8.64 um
   * - M7
     -
     - 0.544 um, a pair every 3.6 um
   * - M8, M9
     -
     - 1.6 um, a pair every 21.6 um

The top's own cells draw little current, and its crossbar row is the most
crowded routing of the engine. The via stacks from M2 to M5 at each strap and
rail block M3 and M4 there, so the top's M5 and M6 straps stand four and two
times further apart than in the partitions. The M7 straps feed the
partitions' M6 pins and carry most of their current: a pair every 10.8 um
left 2.13% of drop at the top (run top-run1), a pair every 3.6 um 1.84%
(run top-signoff-1). M7 carries few of the top's signals.

The supply bumps are taken as 16 um pads, each rail's on every second M9
strap of that rail (43.2 um apart) and in rows 50 um apart, with VDD and VSS
alternating along a row.

The static drop limit of 3% per rail is shared out as 1% inside a partition
and 2% at the top, because the drops add. At the typical supply of 0.7 V this
is 7 mV and 14 mV. Each 256x128 macro is taken at 3.0 mW and each 256x64
macro at 2.0 mW, which gives 8.0 mW of macro power per bank and 32 mW in all.
The cell power comes from each partition's workload run (correlator 14.1 mW
in run corr-signoff-3). The top's drop is computed from source points on M9
at the bumps, not from every strap.

Sizes and margins
=================

The pass time, the row height and the budgets rest on the stage counts of
the pipeline and on estimates of wire and cell delay. The outlines were fixed
at RTL freeze from the first synthesis.

Pass time
---------

A pass takes about ``8 x (P + S + 7 x (128 x 16/LANES + T))`` cycles. ``P`` is
the ``PREP`` drain, 0 without write traffic and at most 74. ``S`` is the
setup time from ``ctl_setup`` to the first member's data at the correlator,
about 55 cycles. ``T`` is the tail of a layer from the last request to the
next member's data, about 45 cycles. ``res_ready`` is taken as high.

.. list-table:: Pass time against the 20,000-cycle limit
   :header-rows: 1

   * - lanes
     - cycles, no writes
     - cycles, ``P`` = 74
     - margin
   * - 4
     - over 28,672 (the correlation alone)
     - over 28,672
     - none
   * - 8
     - 17,296
     - 17,888
     - 2,112 (11%)
   * - 16
     - 10,128
     - 10,720
     - 9,280 (46%)

The measured figure is ``pass_cycles`` of the workload run, 16,987 cycles.

Outlines
--------

The outlines were fixed at RTL freeze and stand as die-area goals in each
level's limits. They were sized from the cell area of the first synthesis
(run synth-1), which has no scan flip-flops, with the macros, at the target
utilization.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - outline
     - die area (goal)
     - core area
     - cell area at synthesis
     - macro area
     - target
   * - ``sig_bank``
     - 90.744 x 103.14 um
     - 9,359.4 um2
     - 8,942.8 um2
     - 1,498 um2
     - 3,511 um2
     - 56%
   * - ``correlator``
     - 58.344 x 103.14 um
     - 6,017.7 um2
     - 5,671.0 um2
     - 3,518 um2
     - none
     - 62%
   * - ``mus_top``
     - 254.016 x 238.14 um
     - 60,491.4 um2
     - 58,923.3 um2
     - 1,819 um2, own cells
     - the partitions
     - not set

The die's width holds two banks and the correlator with the plain channels
between them, and its height two banks and the crossbar row. Its aspect
ratio is 1.07, against the limit of 1.3. The top's own cells have the row and
the south notch, far more than their area, because the row's height is set by
its wiring.

Utilization
-----------

Utilization is the placement density of the netlist as it is built, scan
flip-flops included. It is the area of the standard cells, with
taps counted and fill and decap cells not, plus the macros, over the core
area. It is measured on the legalized database of the scan stage, because the
flow swaps the flip-flops for their scan twins after global placement, so a
figure taken at placement counts plain flip-flops. scripts/check_levels.tcl
judges it there against the target within 2 points either way, and reports
the placement and final figures beside it. For the top it reports the own
area instead, its cells over its core less the partitions' outlines, which
leaves the crossbar row and the south notch.

.. list-table:: Utilization (run release-3, commit 0ae7b88; release-1 and release-2 gave the same figures)
   :header-rows: 1

   * - level
     - target
     - placement
     - scan stage, judged
     - final
   * - ``sig_bank``
     - 56% +/- 2
     - 56.9%
     - 59.6%, missed
     - 62.1%
   * - ``correlator``
     - 62% +/- 2
     - 62.1%
     - 66.5%, missed
     - 68.5%
   * - ``mus_top``, own area
     - not set
     - not reported
     - not reported
     - 19.2%

Both partitions miss their targets, the bank by 3.6 points and the correlator
by 4.5 points against a tolerance of 2. The outlines were sized from the
synthesized area without scan flip-flops, and the kit's scan flip-flop
(SDFHx1, 1.35 um wide) is a quarter larger than the plain one (DFFHQNx1,
1.08 um), so the scan swap raises the density by 2.7 points in the bank and
4.4 points in the correlator. The outlines are frozen, so the miss stands.

Crossbar row height
-------------------

The east half of the row carries the most east-west nets.

.. list-table:: East-west nets in the east half of the row
   :header-rows: 1

   * - bus
     - nets
   * - writes, CSI and feedback
     - 316
   * - read data to the centre
     - 277
   * - results
     - 165
   * - control, requests, derates and metrics
     - about 80
   * - total
     - about 840

M2, M4 and M6 give 27.8, 20.8 and 15.6 horizontal tracks per um, 64 in all, of
which about 48 are usable beside the stations' own wiring. The 840 nets need
about 18 um, and the stations and port registers bring the row to about
30 um.

Port budgets
------------

Every partition port is registered on both sides of the boundary, by the
partition's port register and by a top station. The cycle of 1,000 ps is
split into 600 ps outside the partition and 400 ps inside, taken from the mean
clock arrival at the partition's registers. Each partition's constraints
therefore give every port group an input or output delay of 600 ps (60% of
the period, 6.0 ns in shift mode). The minimum of each input group is given
below, and every output's minimum is 0. The groups and their ports are listed
in "flycatcher-mus integration notes", section Port budgets.
The inside share covers a port register within about 40 um of its pin. The
outside share covers a station's clock-to-output and up to about 150 um of
repeated row wire, together with the skew left after insertion-delay
balancing. The longest hop is from the request station at the centre of the
row to the far end of a bank's cluster. The four bank contexts differ only by
mirroring, each with its cluster centred on its inner edge and its station
beside it, so no context has a longer hop and the same budgets hold in all
four. The 30 ps setup uncertainty and the derates apply on each side.

A minimum of 0 would make each side meet hold on its own, and pad paths that
the other side already meets (for example a hold chain of 368 ps on a bank
scan input, run top-run3). Each input group's minimum therefore stands on
the earliest arrival that the top gives it, read on the routed top with the
partitions' views and the top's extraction, at every pin of the group, in
each of the four bank contexts, in both modes and at SS and FF, against the
mean clock arrival at the partition's registers
(runs/experiments/min_arrival.tcl). FF gives the least in every group. Two
builds of the top were read, release-2 and the development build dev-1, whose
clock tree, scan order and hold repair were built anew, and dev-1's arrivals
lie 8.9 to 55.7 ps earlier. Each minimum is the least of the two builds, less
a margin of 10 ps, rounded down to 5 ps. The margin is not yet a measured
figure, since no two builds of one flow have been compared, and flat timing
checks every minimum in the release run. The minimums count from the
reference register's early clock, which lies 8 to 11 ps ahead of the mean,
so each promise holds that much more than its figure.

.. list-table:: Minimum input delay of each partition input group (ps)
   :header-rows: 1

   * - level
     - group
     - earliest at FF, release-2 / dev-1
     - minimum
   * - ``sig_bank``
     - CSI write
     - 57.5 / 32.2
     - 20
   * - ``sig_bank``
     - feedback
     - 76.1 / 49.8
     - 20
   * - ``sig_bank``
     - read request
     - 123.2 / 67.5
     - 55
   * - ``sig_bank``
     - derate in
     - 83.0 / 74.1
     - 60
   * - ``sig_bank``
     - control and reset
     - 55.3 / 32.8
     - 20
   * - ``sig_bank``
     - scan
     - 63.5 / 21.1
     - 0
   * - ``correlator``
     - control and reset
     - 115.5 / 75.3
     - 65
   * - ``correlator``
     - read data
     - 46.1 / 27.7
     - 15
   * - ``correlator``
     - scan
     - 63.6 / 11.2
     - 0

The feedback inputs share the top's nets with the CSI write inputs (user,
subband and rate), so they take the CSI write group's minimum. The scan
inputs come straight from the top's own ``scan_in`` ports, whose arrival
rests on the top's choice of reference register, so their minimum stays 0.
``test_mode`` has no load in a partition. The typical corner is not timed
for hold, and lies between SS and FF. Flat timing fails a group whose
earliest arrival in any context, mode or corner falls below its minimum
("flycatcher-mus integration notes", section Port budgets). A minimum
changes no setup check. Each input's hold check in the partitions' timing
views is the later of its true hold requirement and the arrival that its
minimum promises, so the top's hold repair and the top's sign-off on the
views hold every minimum, and flat timing judges both the minimums and hold
at every pin.

The mean clock arrival is that of the level's own registers, with the
partitions counted as blocks, and a budget counts from the register whose
clock arrival lies nearest that mean (``at_mean_arrival``), chosen on the
routed and extracted clock tree, in each mode and at each corner. The mean
moves with the mode: in shift mode the AXI registers are clocked by ``clk``
too, and the top's reference register at FF lies about 15 ps earlier than in
functional mode (run top-run4). Flat timing uses the reference register
of the hand-off constraints of each mode and corner, and so does the top's
last hold repair, in shift mode at FF
("flycatcher-mus integration notes", section Hand-off views).

The top is implemented against the partitions' timing views, the late view on
late paths and the early view on early ones, each with the partition's own
on-chip variation ("flycatcher-mus integration notes", section Timing
views). Flat timing over both levels judges the split, and its worst slack
for each port group in each placed context is given in the integration
notes.

Hold margins
------------

Each hold repair works to a margin above 0 ps at FF, which covers what the
parasitics that it reads miss. The loss is measured on one routed database
of each level (scripts/hold_correlation.tcl): every endpoint within 40 ps of
hold once extracted is timed on placement estimates, on global-route
estimates and on the extraction, and the losses of the endpoints that the
estimate put within 25 ps of hold are the ones that a margin must cover. A
stage that a routed change on extracted parasitics follows covers the first
percentile of that loss and leaves the rest to the change. A last stage
covers the largest loss and the difference between flat timing and the
level timed alone.

.. list-table:: Hold margins (losses from dev-1, ps)
   :header-rows: 1

   * - level and stage
     - parasitics
     - loss near hold, worst / first percentile
     - margin
   * - ``sig_bank``, clock tree
     - placement
     - 11.2 / 4.2
     - 5
   * - ``sig_bank``, global route
     - global route
     - 9.0 / 4.3
     - 5
   * - ``sig_bank``, routed change
     - extracted
     - flat less alone 1.0, sign-off less flow 0.3 (release-3)
     - 5
   * - ``correlator``, clock tree
     - placement
     - 7.7 / 2.7
     - 5
   * - ``correlator``, global route (last)
     - global route
     - 5.2 / 2.9, flat less alone 0.4 (release-3)
     - 10
   * - ``mus_top``, clock tree
     - placement
     - 28.3 / 13.0
     - 15
   * - ``mus_top``, global route
     - global route
     - 35.6 / 9.5
     - 10
   * - ``mus_top``, hold stages
     - placement
     - 28.3 / 13.0
     - 15
   * - ``mus_top``, routed changes
     - extracted
     - flat less views 1.2, sign-off less flow 2.1 (release-3)
     - 5

Each margin is rounded up to 5 ps. The correlator has no routed change, so
its global-route stage covers its largest loss with the flat difference
(5.6 ps), and keeps 10 ps, since the bank's largest loss on the same
estimates is 9.0 ps. A routed change reads the extraction itself, so its
margin covers only what sign-off and flat timing read beyond it.

Read-latency budget
-------------------

Each hop of the read path has one cycle.

.. list-table:: Read-path hops
   :header-rows: 1

   * - hop
     - path
     - boundary
     - longest part
   * - 0 to 1
     - correlator request register to request station
     - correlator output
     - short, at the centre of the row
   * - 1 to 2
     - request station to bank input register
     - bank input
     - up to about 150 um to the farthest bank
   * - 2 to 3
     - bank input register to macro address pins
     - none
     - hold buffers for the 50 ps hold of the macro inputs
   * - 3 to 4
     - macro to capture register
     - none
     - macro access, 218 ps in the kit's model, and at most two gates
   * - 4 to 5
     - capture register to bank output register
     - none
     - up to the macro height, about 84 um
   * - 5 to 6
     - bank output register to the bank's station
     - bank output
     - short, beside the cluster
   * - 6 to 7
     - station through the 4:1 select to the output register
     - none
     - side select and about 100 um to the centre
   * - 7 to 8
     - crossbar output register to correlator input register
     - correlator input
     - short, at the centre of the row

The kit's SRAM model is characterized at the typical corner only, so the
slack of hops 2 to 4 at the slow corner is an estimate. The latency of every
bank is measured in netlist simulation, 8 cycles for every bank on the
synthesized netlists.
