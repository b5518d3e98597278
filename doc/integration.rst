================================
flycatcher-mus integration notes
================================

flycatcher-mus is delivered as one hard block, ``mus_top``, with its two
hardened partitions inside. The SoC places one engine per carrier, and each
engine is independent, with its own clocks, resets and registers. The outline
is about 254 x 238 um, an estimate until the first synthesis, and is fixed at
RTL freeze. Ports, registers and reset behaviour are specified in
"flycatcher-mus interface".

Figures marked "to be filled from the runs" are not measured yet.

Clocks
======

The SoC drives ``clk`` at 1.0 GHz on the south edge. It is the only clock
input. The engine divides it by two to form its AXI clock and drives that
clock out on ``axi_clk_out``, on the south edge next to the AXI pins. The
SoC's AXI4-Lite master must run on ``axi_clk_out``, or on a clock with the
same phase at the boundary, because the AXI port timing counts from that pin.
The crossings between ``clk`` and ``axi_clk_out`` inside the engine are
synchronous.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - value
   * - delay from ``clk`` to ``axi_clk_out``, slow and fast corner
     - to be filled from the runs
   * - insertion delay of ``clk`` to the port registers
     - to be filled from the runs
   * - ``axi_clk_out`` while both resets are asserted
     - stopped low
   * - ``axi_clk_out`` in shift mode
     - follows ``clk``

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI side. Both are active
low, may be asserted asynchronously, and are released inside the engine
through synchronizers, so the SoC can release them at any time. The minimum
lengths and what each port shows during a reset are given in
"flycatcher-mus interface", section Resets. ``clk`` must run during every
reset, because the synchronizers and the divider need its edges.

At power-on both resets must be asserted together, for at least the longer of
the two minimum lengths. Either domain can afterwards be reset alone without
stopping the other's clock.

The valid and ready outputs (``csi_ready``, ``fb_ready``, ``res_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid``) fall asynchronously when their domain's reset is asserted,
through the clear of a reset synchronizer and one gate. No transfer completes
at or after the assertion. The SoC must not count a transfer at an edge that
this fall may reach, and should drive each reset from a register on its own
clock, so that the path from the reset pin to these outputs can be timed in
the SoC. Its delay is to be filled from the runs.

Port budgets
============

Every signal of an interface has the interface's budget, its ready
included. Budgets count from the mean clock arrival at the engine's port
registers, except the AXI4-Lite budgets, which count from the
``axi_clk_out`` pin. Every input is taken as driven by ``BUFx2_ASAP7_75t_R``,
and every output drives 10 fF.

.. list-table:: Top port budgets
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input delay
     - output delay
   * - CSI write
     - ``csi_``
     - west
     - ``clk``
     - 450 ps
     - 450 ps
   * - feedback
     - ``fb_``
     - west
     - ``clk``
     - 400 ps
     - 400 ps
   * - result
     - ``res_``
     - east
     - ``clk``
     - 450 ps
     - 450 ps
   * - AXI4-Lite
     - ``s_axi_``
     - south
     - ``axi_clk_out``, at its pin
     - 1.0 ns
     - 1.0 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - ``clk``, shift mode
     - 5.0 ns
     - 5.0 ns
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - south
     - none, asynchronous
     -
     -

Hand-off views
==============

Make builds every view from a clean checkout. The partitions' views are
handed over too, for flat timing and for the layout checks of the SoC.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - levels
     - corners or modes
   * - GDS
     - ``mus_top``, ``sig_bank``, ``correlator``
     - one
   * - LEF abstract
     - ``mus_top``, ``sig_bank``, ``correlator``
     - one
   * - Liberty timing model
     - ``mus_top``
     - SS 0.63 V 100 C, TT, FF, one corner per file
   * - gate-level netlist
     - every level
     - one
   * - SPEF
     - every level
     - slow with max RC, typical, fast with min RC
   * - SDC
     - ``mus_top``
     - ``func`` and ``shift``
   * - port budgets and flat timing report
     - every level
     - every mode and corner

The Liberty model of the top is written without the driving cell of the
clock port, one corner to a session. A model has one clock-to-output table,
which follows the late path: for the partitions, the early arrival at the
fast corner is 0.78 to 0.94 of the model's value. The top's constraints
therefore derate the partitions' models to 0.75 on early paths, and an SoC
that times the top by its model should derate it the same way for hold. Paths to the files are to be filled from
the flow.

Pin order
=========

The pins of each outer edge are placed in groups, centred as below. The order
inside each group is to be filled from the flow.

.. list-table:: Pin groups by edge
   :header-rows: 1

   * - edge
     - groups, in order
     - place
   * - west
     - CSI write, feedback
     - centred on the crossbar row
   * - east
     - result
     - centred on the crossbar row
   * - south
     - clock and resets, ``axi_clk_out``, AXI4-Lite, test
     - below the control notch
   * - north
     - none
     -

Scan
====

.. list-table:: Scan ports and modes
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_in[67:0]``
     - don't care
     - chain inputs
   * - ``scan_out[67:0]``
     - 0
     - chain outputs
   * - ``rst_n``, ``axi_rst_n``
     - as required
     - 1, released

The chains shift at 100 MHz on ``clk``. There are 68 chains of at most 300
flip-flops each. Bits 15:0 belong to the top's own logic, 25:16, 35:26, 45:36
and 55:46 to ``u_bank0`` to ``u_bank3``, and 67:56 to ``u_corr``. The length
of every chain is to be filled from the runs. The SRAM macros are not covered
by scan.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9, over the whole block. The SoC
feeds them from its bumps. The engine's static drop is held to 2% at the top
and 1% inside each partition, computed with supply at source points on M9.
Each rail's bumps are taken as 16 um pads on every second M9 strap of that
rail, 43.2 um apart, in rows 50 um apart, with VDD and VSS alternating along a
row. The SoC's bump plan must match that pitch or be denser, and the drop
from the bumps to those points is the SoC's own.

.. list-table:: Power figures
   :header-rows: 1

   * - figure
     - value
   * - SRAM macros, taken for the drop
     - 32 mW (four banks of 8.0 mW)
   * - total power in the workload run, typical corner
     - correlator 14.1 mW (run corr-signoff-1); bank and top not yet measured
   * - static drop, top and partitions
     - to be filled from the runs
