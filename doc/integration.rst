================================
flycatcher-mus integration notes
================================

flycatcher-mus is delivered as one hard block, ``mus_top``, with its hardened
partitions inside: four placements of ``sig_bank`` and one ``correlator``. The
SoC places one engine per carrier, and each engine is independent, with its
own clocks, resets and registers. The outline is 254.016 x 238.14 um and was
fixed at RTL freeze. Ports, registers and reset behaviour are specified in
"flycatcher-mus interface", and the floorplan, clocking and budgets are
derived in "flycatcher-mus specification".

Clocks
======

The SoC drives ``clk`` at 1.0 GHz on the south edge. It is the only clock
input. The engine divides it by two to form its AXI clock and drives that
clock out on ``axi_clk_out``, on the south edge next to the AXI pins. The
SoC's AXI4-Lite master must run on ``axi_clk_out``, or on a clock with the
same phase at the boundary, because the AXI ports are timed against that pin,
with 1.0 ns of input and output delay (minimum 0) in the 2.0 ns period. The
crossings between ``clk`` and ``axi_clk_out`` inside the engine are
synchronous. ``axi_clk_out`` stays low while both resets are asserted and
follows ``clk`` in shift mode.

The difference ``d`` between the arrival of ``axi_clk_out`` at its pin and the
mean clock arrival at the AXI registers moves slack between the AXI ports'
setup and hold. The window within which ``d`` may lie at each corner is
derived in "flycatcher-mus specification", section Forwarded AXI clock. The
figures below come from scripts/clock_report.tcl on the final netlists with
extracted parasitics (release-5). Arrivals count from 0 at the ``clk`` port.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` at the top's registers, mean and skew
     - 392.8 ps, from 107.6 to 409.7 ps
     - 296.9 ps, from 77.2 to 320.6 ps
     - 248.3 ps, from 62.6 to 277.4 ps
   * - ``axi_clk_out`` at its pin
     - 479.6 ps
     - 334.5 ps
     - 256.3 ps
   * - AXI registers, mean and skew
     - 441.9 ps, skew 16.7 ps
     - 308.8 ps, skew 12.9 ps
     - 238.2 ps, skew 11.3 ps
   * - difference ``d``
     - +37.7 ps
     - +25.7 ps
     - +18.1 ps
   * - window on ``d``
     - -4.7 to +137.1 ps
     - +5.0 to +87.2 ps
     - +7.5 to +58.6 ps

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI side. Both are active
low, may be asserted asynchronously, and are released inside the engine
through synchronizers, so the SoC can release them at any time. ``clk`` must
run during every reset, because the synchronizers and the divider need its
edges. At power-on both resets must be asserted together, for at least the
longer of the two minimum lengths. Either domain can afterwards be reset alone
without stopping the other's clock. The table repeats "flycatcher-mus
interface", section Resets, which governs.

.. list-table:: Reset lengths and ports
   :header-rows: 1

   * - reset
     - minimum length
     - ports during the reset
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - ``csi_ready``, ``fb_ready`` and ``res_valid`` low from the assertion.
       ``s_axi_awready`` and ``s_axi_wready`` low from at most 4 ``clk``
       cycles after the assertion until 12 ``clk`` cycles after the release.
       AXI reads are served and ``axi_clk_out`` keeps running.
   * - ``axi_rst_n`` alone
     - 16 ``clk`` cycles
     - every AXI valid and ready output low, ``axi_clk_out`` running
   * - both
     - 16 ``clk`` cycles
     - both of the above, with ``axi_clk_out`` stopped low within 3 ``clk``
       cycles of the later assertion until either reset is released

The valid and ready outputs (``csi_ready``, ``fb_ready``, ``res_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid``) fall asynchronously when their domain's reset is asserted,
through the clear of a reset synchronizer and one gate. No transfer completes
at or after the assertion. The SoC must not count a transfer at an edge that
this fall may reach, and should drive each reset from a register on its own
clock, so that the path from the reset pin to these outputs can be timed in
the SoC. The engine's constraints bound that path to 1.0 ns from ``rst_n`` and
2.0 ns from ``axi_rst_n``. Sign-off's slack check holds both bounds at every corner (release-1).

Port budgets
============

Top
---

Every signal of an interface has the interface's budget, its ready included.
Budgets count from the mean clock arrival at the engine's port registers,
except the AXI4-Lite budgets, which count from the ``axi_clk_out`` pin. Every
minimum delay is 0. Every input is taken as driven by ``BUFx2_ASAP7_75t_R``,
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
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - south
     - ``clk`` at 100 MHz
     - 4.0 ns
     - 4.0 ns
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - minimum 0, setup not checked
     - 400 ps
   * - test control
     - ``scan_en``, ``test_mode``
     - south
     - none, constant in each mode
     -
     -
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - south
     - none, asynchronous
     -
     -

In shift mode the functional ports keep their functional budgets, and the
paths from the functional inputs are false: with ``scan_en`` high every scan
flip-flop takes its scan input, so no chain depends on them. The scan shift
check holds every functional input of the top at X through the whole shift
and fails unless each chain still flushes clean.

Partitions
----------

Each partition's constraints give every port group an input or output delay
of 600 ps (60% of the period, 6.0 ns in shift mode), counted from the mean
clock arrival at the partition's registers. Every port is registered on both
sides of the boundary, and the longest hop outside is the one to the far end
of a bank's cluster, so the same budgets hold in all four bank contexts
("flycatcher-mus specification", section Port budgets). Each input group has
a minimum input delay that stands on the top's earliest arrival, and every
output's minimum is 0. The top must keep each input group's earliest arrival,
on either edge and in every context, mode and corner, at or after its
minimum, counted from the early clock of the partition's reference register.
Flat timing reads it at the first cells inside each copy and fails a group
below its minimum. The partitions' timing views carry each minimum as a
floor of the input's hold check (section Timing views), so a top that meets
hold on the views meets every minimum.

.. list-table:: ``sig_bank`` port groups
   :header-rows: 1

   * - group
     - inputs
     - outputs
   * - CSI write
     - ``wr_valid``, ``wr_user``, ``wr_subband``, ``wr_rate``, ``wr_sig``
     - ``wr_done``
   * - feedback
     - ``fb_valid``, ``fb_user``, ``fb_subband``, ``fb_rate``
     - ``fb_done``
   * - read request
     - ``rq_valid``, ``rq_user``, ``rq_subband``
     -
   * - read data
     -
     - ``rd_valid``, ``rd_sig``, ``rd_norm``
   * - derate in
     - ``dr_valid``, ``dr_user``, ``dr_step``, ``dr_exclude``, ``dr_last``
     -
   * - metric out
     -
     - ``mt_valid``, ``mt_hit``, ``mt_user``, ``mt_metric``, ``mt_last``
   * - control and reset
     - ``ctl_*``, ``rst_n``
     -
   * - scan
     - ``scan_in``, ``test_mode``
     - ``scan_out``

.. list-table:: ``correlator`` port groups
   :header-rows: 1

   * - group
     - inputs
     - outputs
   * - control and reset
     - ``ctl_start``, ``ctl_subband``, ``ctl_member``, ``rst_n``
     -
   * - read request
     -
     - ``rq_valid``, ``rq_user``, ``rq_subband``
   * - read data
     - ``rd_valid``, ``rd_sig``, ``rd_norm``
     -
   * - derate out
     -
     - ``dr_valid``, ``dr_user``, ``dr_step``, ``dr_exclude``, ``dr_last``
   * - scan
     - ``scan_in``, ``test_mode``
     - ``scan_out``

``scan_en`` has no budget, because every level's constraints hold it constant
in each mode.

The tables below give the worst slack of the paths through each group's pins
in flat timing, in ps, setup at SS and hold at FF, each the worst of the two
modes, and each input group's least earliest arrival against its minimum.
They are generated from the flat timing report of the release run, which
gives each mode and corner apart.

.. include:: generated/budgets.rst

Hand-off views
==============

``make handoff`` collects the views of every level from its final database
into ``build/handoff/<level>/`` and the pin order into
``build/handoff/pin_order/``, and fails on a missing or empty view. The
partitions' views are handed over too, for flat timing and for the layout
checks of the SoC. Corners are SS (0.63 V, 100 C), TT and FF, named ``slow``,
``typical`` and ``fast`` in the file names.

.. list-table:: Hand-off files of each level
   :header-rows: 1

   * - file
     - content
     - valid for
   * - ``<level>.lef``
     - abstract with the outline, the signal and supply pins, and every layer
       that the level uses blocked over the whole outline
     - placement and routing around the level
   * - ``final.gds``
     - layout, the top's with the partitions' streams inside
     - layout checks and assembly, with the SRAMs as empty cells
   * - ``final.v``
     - gate-level netlist with the scan chains stitched
     - flat timing, simulation and equivalence
   * - ``<level>_<corner>.lib``
     - late timing view
     - late paths (setup) at that corner
   * - ``<level>_<corner>_early.lib``
     - early timing view
     - early paths (hold) at that corner
   * - ``final_<corner>.spef``
     - parasitics of the level's own nets, extracted with the kit's one set
       of rules at every corner
     - flat timing with the netlists
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of one mode, written by scripts/write_mode_sdc.tcl, with
       the port budgets referenced to the register clock pin nearest the
       mean clock arrival of the level's own registers, chosen on the
       extracted clock tree of that mode and corner
     - timing the level alone in that mode

The flat timing report is written by the project's own checks at the end of
``make signoff``, into ``build/checks/flat_timing/``: the worst paths of each
mode and corner (``<mode>_<corner>.rpt``), the worst slack of each path group
and boundary crossing (``.crossings``), the worst slack of each partition port
group in each placed context (``.budgets``), and an excerpt of all of them
(``flat_timing_excerpt.txt``). ``make handoff`` copies it into
``build/handoff/flat_timing``.

The final databases hold these hold buffers, by the cause that each one
repairs (scripts/hold_buffers.tcl).

.. include:: generated/hold_buffers.rst

Timing views
------------

OpenSTA's ``write_timing_model`` ignores the timing derates and adds about
30 ps to every clocked arc, so its arcs are nominal. Each view is therefore
measured again port by port, in the session that writes it, with one corner
loaded and the level routed and extracted. The measurement uses the level's
own on-chip variation (5%, and 10% on the SRAMs) and no clock uncertainty,
since the top adds its own. The session reads the level's constraints
without their driving cells: the clock port's would be counted into every
arc, and a data input's driving cell sets the input's slew whatever
``set_input_transition`` asks for.

.. list-table:: What each view is measured with
   :header-rows: 1

   * - arc
     - condition
     - late view
     - early view
   * - input setup check
     - input slew of 5, 20, 50, 100, 200 and 400 ps; clock port at 15 ps
     - table of the input's transition
     - the same table
   * - input hold check
     - input slew of 5, 20, 50, 100, 200 and 400 ps; clock port at 75 ps;
       at least the arrival that the input's minimum promises
     - table of the input's transition
     - the same table
   * - clock to output
     - the constraints' load of 10 fF; clock port at 75 ps (late) or
       15 ps (early)
     - late arrival
     - early arrival

An input's hold check is the later of the requirement measured inside the
level and the arrival that the input's minimum input delay promises, the
minimum after the reference register's early clock, measured in the same
session. The level is signed off on inputs that arrive no earlier than that,
so the top's hold repair and the top's sign-off on the views keep every
minimum in every placed context. The top's timer sets the check against the
clock's late arrival at the partition's clock pin and adds its own 10 ps of
hold uncertainty, so at the top a view asks 25 to 35 ps more than the
minimum that flat timing reads (release-5), and its hold slack through an
input pin lies that much below the flat figure (section Views against flat
timing).

The views are measured across the range that the top's tree gives, with
the clock port at 15 ps on early clock paths and 75 ps on late ones, and
each view holds over that range. The top's tree puts a clock buffer midway
along a partition's clock wire over 40 um long, and reaches the five copies'
clock pins at 23.2 to 50.0 ps of transition over the three corners
(release-5). The clock report reads each copy's clock port at every corner
and fails one outside the range.

The tables of a clock-to-output arc are indexed by the whole net's
capacitance, the pin's own capacitance (its net inside the level) included,
and the top's timer adds that capacitance to the load it sees. The measured
arrival therefore stands at 10 fF plus the pin's capacitance, and the table
is scaled and shifted to it there: each entry takes the later of the two in
the late view and the earlier in the early view. Read at 10 fF alone, a pin
with 5.6 fF inside (``sig_bank``'s ``mt_hit``) had its early arrival 12.8 ps
late at FF, and the top read its hold 11.0 ps optimistic (release-1). Away
from 10 fF of load and outside the slew tables the views are an
approximation, and flat timing is the judge.

The top reads each partition's late view for late paths and its early view
for early paths (``read_liberty -max`` and ``-min``) and sets the derate of
these cells to 1.0, since they carry their own variation. This replaces a
blanket early derate of 0.75 on the views, which had inserted 1,665 hold
buffers in the clock tree stage and 1,072 at global route (run top-run3).

The sign-off command takes one Liberty per corner, the late view at SS and
TT and the early view at FF. Its top-level hold at SS and its setup at FF on
paths from the partitions' outputs therefore read optimistic, and flat timing
is the judge of those.

The top's own late and early views are written the same way for the SoC,
except on the AXI ports, which are timed against ``axi_clk_out``, on the
resets, which are bounded as asynchronous inputs, and on ``scan_in``, whose
setup is checked only in shift mode. These keep the nominal arcs of
``write_timing_model``, so the SoC should time them from their budgets above.
The view session lists every arc kept nominal.

The SRAM timing models are characterized at the typical corner only, so every
slack through a macro arc, in a view or in flat timing, is an estimate.

Views against flat timing
-------------------------

Flat timing compares the slack that the top reads on the partitions' views
with the flat slack at the partition pins of each port group, in both modes
at SS and FF. The table gives the view's slack less the flat slack in ps,
setup and hold, the largest over the copies. A positive figure means that the
view is optimistic. The hold figures of the partitions' input groups lie far
below 0, because there the view checks the group's minimum and flat timing
the true hold requirement.

.. include:: generated/correlation.rst

Pin order
=========

The pins of each outer edge are placed in groups, centred as below.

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

``make handoff`` writes the full order of every edge with pins as a CSV,
``build/handoff/pin_order/<level>_<edge>.csv``, with each pin's layer and its
position in um from the west or south end of the edge in the level's own
frame. The edges are the top's west, east and south edges and each
partition's edge that faces the crossbar row. scripts/pin_order.tcl writes
nothing when a pin lies off its edge, stands on an edge that faces no
neighbour, or meets another pin on one layer. Its summary is below.

.. include:: generated/pin_order.rst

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
     - don't care, setup not checked
     - chain inputs
   * - ``scan_out[67:0]``
     - no information, to be ignored
     - chain outputs
   * - ``rst_n``, ``axi_rst_n``
     - as required
     - 1, released

The engine's timing in functional mode relies on ``scan_en`` and
``test_mode`` being low, and the testbench fails any functional run in which
either goes high. ``scan_out`` is tied low in the RTL, but in the delivered
netlist each bit follows the last register of its chain, as stated in
"flycatcher-mus specification", section Scan ports in functional mode.

The chains shift at 100 MHz on ``clk``. There are 68 chains of at most 300
flip-flops each. Bits 15:0 belong to the top's own logic, 25:16, 35:26, 45:36
and 55:46 to ``u_bank0`` to ``u_bank3``, and 67:56 to ``u_corr``. Each bank
has 10 chains of 261 to 262 flip-flops, the correlator 12 of 230 and the top
16 of 265 to 266 (runs scan-3 and top-run3). The SRAM macros are not covered
by scan.

Power
=====

The top's grid is on M8 and M9, and each partition's grid ends on M6 with its
supply pins there. The supply pins of the engine are ``VDD`` and ``VSS`` on
M9, over the whole block, and the SoC feeds them from its bumps. The drop is
computed with supply at source points on M9, at bumps taken as 16 um pads on
every second M9 strap of each rail, 43.2 um apart, in rows 50 um apart, with
VDD and VSS alternating along a row. The SoC's bump plan must match that
pitch or be denser, and the drop from the bumps to those points is the SoC's
own.

The static drop limit of 3% per rail is shared out as 2% at the top and 1%
inside each partition, because the drops add. Each 256x128 macro is taken at
3.0 mW and each 256x64 macro at 2.0 mW, which is 8.0 mW a bank and 32 mW in
all.

.. list-table:: Power figures
   :header-rows: 1

   * - level
     - power on the workload run, typical corner
     - static drop, VDD and VSS
     - run
   * - ``correlator``
     - 13.90 mW
     - 0.15%
     - release-5
   * - ``sig_bank``
     - 19.51 mW
     - 0.21%
     - release-5
   * - ``mus_top``
     - 96.7 mW with the partitions, 91.9 mW of them
     - 1.84% (sign-off); 1.56% VDD and 1.48% VSS (scripts/ir_top.tcl)
     - release-5

Checks skipped, sampled or unmet
================================

.. list-table:: Checks skipped, sampled or unmet
   :header-rows: 1

   * - check
     - state
     - reason
   * - DRC of the top
     - sampled, 125 of 624 windows (release-5)
     - the sign-off deck samples windows at the top
   * - SRAM timing
     - estimated
     - the SRAM models are characterized at the typical corner only, so
       every slack through a macro arc is an estimate
   * - SRAM layout
     - not in the GDS
     - the SRAMs are the kit's fakeram macros, held as empty cells
   * - sign-off timing of the top
     - on the partitions' views, not flat
     - the command takes one Liberty per corner, so hold at SS and setup at
       FF on partition outputs read optimistic and flat timing judges them
   * - flat timing
     - at SS and FF only
     - TT is timed flat only by the clock report
   * - top view on AXI ports, resets and ``scan_in``
     - nominal arcs
     - timed against ``axi_clk_out``, bounded as asynchronous, or checked
       for setup in shift mode only, so not measured again
   * - ``scan_out`` in the four-state simulation
     - not judged on the stitched netlists
     - each bit follows the last register of its chain
   * - port budget minimums
     - each partition input group's minimum stands on the top's earliest
       arrival in dev-1, less the movement of a top rebuild
     - the views carry each minimum as a floor of the input's hold check,
       so the top's hold repair keeps it; flat timing fails a group below
       its minimum (least spare 30.7 ps in release-5)
   * - utilization of the partitions
     - unmet, bank 59.6% and correlator 66.5% at the scan stage against
       56% and 62% +/- 2
     - the outlines were sized without scan flip-flops and are frozen
   * - detailed routing of the top
     - 293 router markers in the row west of the ingress (top-run3), now
       0 after the route stage and after every routed change (release-5)
     - sign-off's routing check found no short or open there
   * - clock transition at the partitions' clock pins
     - 23.2 to 50.0 ps in release-5; the views are measured from 15 to
       75 ps
     - the clock report fails a copy's clock port outside that range
