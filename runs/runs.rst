====
Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps
setup uncertainty unless the column says otherwise. Placement figures use
ideal clocks and estimated wires; global-route figures use the built clock
tree and global-route parasitics. The fakeram macros have a typical view
only, so every slack that includes a macro arc is an estimate. Utilization is
cells and macros over the core.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells)
     - commit
   * - synth-1
     - sig_bank
     - synthesis
     -
     -
     -
     -
     -
     - 1,498 (10,548 cells)
     - 5c7dc6d
   * - synth-1
     - correlator
     - synthesis
     -
     -
     -
     -
     -
     - 3,518 (27,104 cells)
     - 5c7dc6d
   * - synth-1
     - mus_top
     - synthesis
     -
     -
     -
     -
     -
     - 1,819 (11,012 cells)
     - 5c7dc6d
   * - place-1
     - sig_bank
     - placement
     - +60.7
     - 0
     - not timed
     -
     -
     - 1,574 (12,808 cells), 56.9%
     - 5c7dc6d
   * - place-1
     - correlator
     - placement
     - +43.0
     - 0
     - not timed
     -
     -
     - 3,521 (27,708 cells), 62.1%
     - 5c7dc6d
   * - place-1
     - mus_top
     - placement
     - +45.0
     - 0
     - not timed
     -
     -
     - 1,947 (14,553 cells), 77.1% with partitions
     - 5c7dc6d
   * - place-2
     - mus_top
     - placement
     - -315.2
     - -1,531
     - not timed
     -
     -
     - as place-1
     - b4a9cbb
   * - grt-1
     - sig_bank
     - global route
     - +10.4
     - 0
     - see record
     - 0
     -
     - 2,011 (14,542 cells), 61.7%
     - 2c661a0
   * - route-1
     - sig_bank
     - detailed route, stopped
     -
     -
     -
     -
     - 31 after 13 iterations
     -
     - 2c661a0
   * - route-2
     - sig_bank
     - routed, filled, GDS
     - -2.5 (extracted)
     - -4.9
     - not yet signed
     - 0
     - 0 router markers
     - 2,011 (14,542 cells), 61.7%
     - 5d7d49a
   * - route-1
     - correlator
     - routed, filled, GDS
     - +105.9 (extracted)
     - 0
     - see corr-signoff-1
     - 0
     - 0 router markers
     - 3,894 (28,817 cells), 68.7%
     - a4e778e
   * - corr-signoff-1
     - correlator
     - whole sign-off run
     - -3.5
     - -4.1
     - +7.3
     - 0
     - DRC and LVS pass
     - 3,861 (cells), core 5,671
     - a4e778e
   * - grt-1
     - mus_top
     - global route
     - +12.2
     - 0
     - -193.2 SS, -134.6 FF
     - 0
     -
     - 3,179 (23,960 cells), 79.1% with partitions
     - a4e778e
   * - route-1
     - mus_top
     - detailed route, stopped
     -
     -
     -
     -
     - 28,213 after iteration 0
     -
     - a4e778e
   * - corr-signoff-2
     - correlator
     - whole sign-off run, recorded
     - -3.5
     - -4.1
     - +7.3
     - 0
     - DRC and LVS pass
     - 3,861 (cells), core 5,671
     - 8ea2e23
   * - bank-signoff-1
     - sig_bank
     - whole sign-off run, partial when recorded here
     - -6.1 (port), -2.5
     - -10.9
     - not read
     - 0
     - LVS passes
     - 2,011 (14,542 cells)
     - 8ea2e23
   * - route-3
     - correlator
     - routed, filled, GDS and views
     - +30.1 (flow)
     - 0
     - 
     - 0
     - 0 markers
     - 3,887 (28,756 cells)
     - 98ae110
   * - corr-signoff-3
     - correlator
     - whole sign-off run, SIGNOFF PASS, recorded
     - +30.0
     - 0
     - +7.6
     - 0
     - DRC and LVS pass
     - 3,855 (cells), core 5,671
     - 98ae110
   * - scan-3
     - sig_bank
     - scan, ten chains of 262 flops
     - +13.7
     - 0
     - 
     - 
     - 
     - 1,814 (13,039 cells)
     - df093e5
   * - grt-2
     - mus_top
     - trial global route on bank views from its global route
     - +11.7
     - 0
     - +5.0 (flow, FF)
     - 0
     - 16,571 after iteration 0, 3,873 after 1
     - 2,704 (17,635 cells)
     - 994348d
   * - grt-3
     - mus_top
     - trial as grt-2 with the sparser M5 and M6 straps
     - +2.2
     - 0
     - +5.0 (flow, FF)
     - 0
     - 9,170 after iteration 0, 1,729 after 1, 1,120 after 2
     - 2,683 (17,467 cells)
     - 994348d
   * - grt-3
     - sig_bank
     - global route, ten chains
     - +20.2
     - 0
     - +10 (flow)
     - 0
     - 
     - 2,046 (14,868 cells)
     - df093e5
   * - route-3
     - sig_bank
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 16 after a second pass
     - 
     - 98ae110
   * - route-4
     - sig_bank
     - detailed route at 12 threads, stopped
     - 
     - 
     - 
     - 
     - 5 after 20 iterations, 2,635 after the rounds
     - 
     - 27b9c60
   * - route-5
     - sig_bank
     - detailed route, 20 iterations
     - +6.9 (flow, extracted)
     - 0
     - 
     - 
     - 5 markers, 1 of them a short
     - 
     - ca96b9c
   * - route-2
     - mus_top
     - trial detailed route on grt-3
     - 
     - 
     - 
     - 
     - 0 after 5 iterations (27 min at 8 threads)
     - 
     - 27b9c60
   * - timing-2
     - mus_top
     - trial sign-off timing on route-2
     - -9.8
     - -9.8
     - -117 SS, -53 FF
     - 
     - 
     - 2,590 (cells)
     - 27b9c60
   * - grt-4
     - mus_top
     - trial global route and single-corner hold stage
     - +10.5
     - 0
     - +15 (flow, each corner alone)
     - 0
     - 
     - 2,699 (17,633 cells) before the hold stage
     - 749cc81
   * - route-3
     - mus_top
     - trial detailed route on grt-4, filled
     - -32.2 (flow)
     - -84.3
     - 
     - 0
     - 0 markers
     - 2,921 (19,520 cells)
     - ca96b9c
   * - timing-3
     - mus_top
     - trial sign-off timing, electrical, structure and crossings on route-3
     - -32.2
     - -84.3
     - -7.3 FF func, -7.9 FF shift
     - 
     - 
     - 
     - ca96b9c
   * - bank-signoff-2
     - sig_bank
     - whole sign-off run, recorded
     - +6.9
     - 0
     - +2.2
     - 0
     - 5 markers, 1 short in LVS, DRC passes
     - 1,984 (cells), core 8,943
     - a23f522
   * - top-run1
     - mus_top
     - the flow's top on the bank's route-5 views, routed, filled, GDS
     - +0.8 (sign-off)
     - 0
     - -5.2 FF shift (sign-off)
     - 0
     - 0 markers after 18 min at 12 threads
     - 2,970 (19,993 cells)
     - cdc2d09
   * - eco-1
     - sig_bank
     - change on route-5: leaf split, hold, grid stacks, reroute
     - +6.3 (flow)
     - 0
     - +4.6 (flow)
     - 
     - 0 markers after 17 iterations (71 min at 8 threads)
     - 2,047 (14,878 cells)
     - 84f9c9d
   * - bank-signoff-3
     - sig_bank
     - whole sign-off run on eco-1
     - +6.3
     - 0
     - +5.2
     - 
     - routing and LVS pass; 25 loose grid pads
     - 1,985 (cells), core 8,943
     - 84f9c9d
   * - top-run2
     - mus_top
     - denser M7 straps, routed, hold change on the routed top, GDS
     - +6.1 (flow)
     - 0
     - 
     - 0
     - 0 markers; change: 97 hold buffers, 1,476 nets routed again to 0
     - 2,941 (19,700 cells)
     - 4a751a0
   * - top-signoff-1
     - mus_top
     - whole sign-off run on top-run2, recorded
     - +6.1
     - 0
     - +6.5
     - 0
     - 2 markers (M6.AUX.3) in 125 sampled windows
     - 2,841 (cells), die 60,491
     - 4a751a0
   * - bank-signoff-4
     - sig_bank
     - whole sign-off run on eco-1 with the loose pads removed, recorded
     - +6.3
     - 0
     - +5.2
     - 
     - 0 markers; DRC, LVS, grid pass
     - 1,985 (cells), core 8,943
     - a383ee2
   * - eco2
     - sig_bank
     - second clock-leaf split by side on eco-1, reroute, GDS
     - +6.2 (sign-off)
     - 0
     - +5.7 (sign-off)
     -
     - 0 markers after 9 iterations (19 min at 12 threads)
     - 1,985 (cells), core 8,943
     - 0ba6c37
   * - bank-signoff-6
     - sig_bank
     - whole sign-off run on eco2, recorded, SIGNOFF PASS
     - +6.2
     - 0
     - +5.7
     -
     - 0 markers; DRC, LVS, grid, clock slew pass
     - 1,985 (cells), core 8,943
     - 0ba6c37
   * - top-run3
     - mus_top
     - derated partition views, hold and setup changes on the routed top, GDS
     - +10.9 (flow, after the setup change)
     - 0
     -
     - 0
     - 293 router markers after the changes
     - 2,947 (19,794 cells)
     - 0946788
   * - top-signoff-2
     - mus_top
     - whole sign-off run on top-run3, recorded, SIGNOFF PASS
     - +9.8
     - 0
     - +7.1
     - 0
     - 0 judged markers in 125 sampled windows; 0 shorts, 0 opens
     - 2,847 (cells), die 60,491
     - 0946788

   * - release-1
     - sig_bank
     - ``make signoff`` at a15c09e, SIGNOFF PASS
     - +6.2
     - 0
     - +5.7
     -
     - 0 markers after the routed changes
     - 1,985 (cells), core 8,943
     - a15c09e
   * - release-1
     - correlator
     - ``make signoff`` at a15c09e, SIGNOFF PASS
     - +30.0
     - 0
     - +7.6
     -
     - 0 markers
     - 3,855 (cells), core 5,671
     - a15c09e
   * - release-1
     - mus_top
     - measured views, GDS; SIGNOFF FAIL (crossings, sdc)
     - +10.1
     - 0
     - +8.6
     - 0
     - 0 markers after route, eco and eco_setup
     - 2,874 (20,007 cells)
     - a15c09e
   * - top-signoff-3
     - mus_top
     - whole sign-off run on release-1's database with the listed crossing and depth derates
     - +10.1
     - 0
     - +8.6
     - 0
     - 0 judged markers in 125 sampled windows; 0 shorts, 0 opens
     - 2,874 (cells), die 60,491
     - ef2ac4d

Records
=======

First synthesis and the lane count
----------------------------------

The first synthesis of every level (run synth-1) gave 10,548 cells for the
bank, 27,104 for the correlator at 8 lanes and 11,012 for the top, 80,308 for
the whole engine with four banks. A trial synthesis of the correlator at 16
lanes gave 42,803 generic cells, so 8 lanes lies nearest the planned 25,000
cells, and the workload run's ``FIGURE pass_cycles 16987`` keeps the pass
within 20,000 cycles. ``LANES`` stays 8. The bank came out smaller than the
planned 18,000 cells, so its outline was recomputed from the synthesized area
at 56% (90.744 x 103.14 um), and the correlator's at 62% (58.344 x 103.14
um). The die stays at 254.016 x 238.14 um (aspect 1.07).

Placement of every level
------------------------

Run place-1 placed all three levels at positive slack. The deepest paths are
the correlator's lane multiplies (19 to 22 gates,
``u_inner_product.member_group[90]_reg`` to
``g_lane[5].u_lane.product_qi[12]_reg``, +44.6 ps) and the bank's norm
squarer (20 gates, +64.7 ps). SLVT shares after placement were 3.9% (bank),
21.3% (correlator) and 4.4% (top), against the limit of 32%.

AXI outputs after the reset change
----------------------------------

Run place-2 of the top failed setup by 315 ps on every AXI valid and ready
output. The four-state netlist simulation had shown ``csi_ready``,
``fb_ready`` and ``res_valid`` unknown after power-up, because the AXI
reset's timed stages were clocked by ``axi_clk``, which stands still while
both resets are held. The fix moved those stages to ``clk``, and the AXI port
gate then took a ``clk`` register launched in the middle of an ``axi_clk``
cycle, leaving no time in the 1.0 ns output budget::

  u_reset.axi_rst_clk_n_reg (clk) -> port_open -> s_axi_arready  slack -315.2

The gate now takes an ``axi_clk`` register of the timed AXI reset (commit
a4e778e). The same commit moved the ``PASS_COUNT`` increment behind a
registered end-of-pass pulse, which removed the only other negative path,
``res_ready`` to ``pass_count[15]_reg`` (7 gates, -16 ps).

Bank routing
------------

Run route-1 of the bank reached 31 router violations after 13 iterations in
70 minutes and was stopped as not converging fast enough::

  [INFO DRT-0195] Start 11th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 46.
  [INFO DRT-0195] Start 12th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 31.

The second run (route-2), from a global route with the same placement,
converged to no marker in 60 minutes at 8 threads (9.4 GB peak). After fill
and extraction the bank misses setup by 2.5 ps at SS on two endpoints, which
is left for the ECO stage.

Correlator to GDS and its sign-off run
--------------------------------------

The correlator routed with no marker in 25 minutes at 4 threads (run
route-1), and its first fill stopped on the SLVT rows::

  [ERROR DPL-0050] No fillers found for SLVTN.

The fill now takes the SLVT fillers too. Its whole sign-off run
(corr-signoff-1) passed DRC, LVS, equivalence, gate simulation, mutants,
coverage, power (14.1 mW), IR drop, clocks, crossings and routing, and failed
three checks::

  FAIL  structure    fail unread_input: test_mode
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        fail setup/func/SS: -0.003495 ns, member_norm[12]_reg/QN to
                     u_parallel.low_high[19]_reg/D; 2 of 5515 endpoints miss

``test_mode`` is a port of every partition so that its LEF and RTL agree,
and is now listed as an allowed unread input. The second run
(corr-signoff-2, recorded in runs/signoff.csv) passed 24 checks and failed
slack and electrical as before, with the same figures. A first ECO on the routed
database inserted the reset port's buffer and resized two cells of the
failing paths (the flow's timer, aiming 30 ps above zero, found 3 endpoints),
then rerouted incrementally. Its detailed route showed 487,511 markers at 60%
of the first iteration, so the incremental global route had not kept the old
guides of the untouched nets, and the run was stopped. The next attempt
follows the flow's order for an ECO (global route started incrementally
before the edits, wires destroyed only on the touched nets) on a copy of the
database, and checks the guide count before detailed routing.

Top back end
------------

The top was scanned (16 chains of 265 to 266 flops), clocked and globally
routed with the partitions' placement abstracts (run grt-1): no overflow and
+12.2 ps setup, but hold missed by 193 ps at SS and 135 ps at FF, each corner
timed alone. Three causes were found. The placement abstracts give the bank a
clock-tree delay of 311 to 436 ps against its real 214 ps, so the top's tree
carried about 450 ps of delay buffers and hold repair stopped at its buffer
cap (3,767 misses left). In the global-route session the constraints were
read before the partitions' views, so repair never saw the worst hold misses
(``u_corr`` to ``bank_rq_user``, -160.6 ps). With both corners in one
session the divided and forwarded clocks keep one corner's latency at both.
The picture of the globally routed top (runs/mus_top_grt.png) shows the
crossbar row filled by the hold buffers. The first detailed route (route-1) left 28,213 markers after its first
iteration of 21 minutes and was stopped. The next run takes the partitions'
routed views, reads them before the constraints, and repairs hold in a
fast-corner session.

Bank sign-off run
-----------------

The bank's first whole sign-off run (bank-signoff-1, on the routed database
of route-2) passed LVS, routing, placement, macros, grid, clocks, crossings,
constraints, bench and coverage, and found the final netlist broken::

  FAIL  equiv   fail macros: 2 of 353 macro inputs differ from the synthesised netlist:
                u_sram_pf.u_macro/clk, u_sram_hi.u_macro/clk
  FAIL  gatesim fail final/test=workload: fails from seed1, seed2, seed3, ones

The flow takes the macros' clock pins off the net before clock tree synthesis
and hangs them on the register tree afterwards; two of the three pins came
back on the wrong net, so the 256x64 word and the upper signature half are
clocked wrongly and every run fails on the final netlist. Setup missed by
2.5 ps inside the norm squarer and by 6.1 ps on the output ``rd_sig[206]``,
11 pins exceed the 0.32 ns slew limit, and four inputs (``fb_valid``,
``rst_n``, ``scan_in[6]``, ``wr_valid``) meet logic with no buffer. The
reattachment is the next fix, followed by a rerun from the clock tree.

Bank scan chains over the limit
-------------------------------

The scan shift simulation (``scripts/scan_shift.sh``), first run on the
routed bank of route-2, found every bank chain 27 flops over the limit::

  scan shift FAIL: sig_bank has a chain of 327 flops, over the limit of 300

The bank holds 2,616 flops after its clock tree, so its eight chains held 327
each, and the flow's own chain report only warned. A bank now has ten scan
chains (``scan_in[9:0]``), the top's ``scan_in`` and ``scan_out`` grow to 68
bits, and the bank's chains hold 262 flops (run scan-3). The change is in the
RTL ports only.

Correlator route and sign-off
-----------------------------

Global-route repair now aims 35 ps above zero for setup and 30% below the
slew limit (it aimed 20 ps and 15%). The correlator left global route at
+35.0 ps, routed to no marker in 20 iterations at 6 threads (run route-3),
and its whole sign-off run (corr-signoff-3) passed every check::

  SIGNOFF PASS correlator: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Correlator before and after
   :header-rows: 1

   * - figure
     - corr-signoff-2
     - corr-signoff-3
   * - setup slack at SS
     - -3.5 ps
     - +30.0 ps
   * - hold slack
     - +7.3 ps
     - +7.6 ps
   * - ports without a buffer
     - ``rst_n``
     - none
   * - power on the workload
     - 14.1 mW
     - 14.1 mW
   * - static drop
     - 0.17%
     - 0.15%
   * - clock latency, skew, slew at TT
     -
     - 123 ps, 21 ps, 22.6 ps

The reset port's buffer is now inserted by the flow after hold repair at the
clock tree stage, so no ECO is needed.

Top detailed route
------------------

The first iterations of the stopped route-1 were read back from a rerun of
its first two iterations on the same global route::

  [INFO DRT-0199]   Number of violations = 28213.
  [INFO DRT-0199]   Number of violations = 12950.

Every marker lay in the crossbar row, 7,300 of them within 20 um of its west
end, where the 320 CSI and feedback pins enter. Most were shorts and
end-of-line spacing on M2 to M4 between signal nets. The row was packed: the
clock tree stage had inserted 6,364 BUFx2 hold buffers and stopped at its cap,
and global route 1,690 more, so the top held 23,960 cells against 11,012
synthesized. The hold misses came from the placement abstracts' bank clock
delay (see above) and from scan links between gated branches.

A trial top (run grt-2, on views written from the bank's global route) took
the kit's hold buffers in place of BUFx2 and built its tree with level
balancing. It needed 1,857 hold buffers at the tree and 128 at global route,
and left global route at +11.7 ps with 17,635 cells. Its first two
iterations of detailed routing gave::

  [INFO DRT-0199]   Number of violations = 16571.
  [INFO DRT-0199]   Number of violations = 3873.

The markers now spread along the whole row. Two thirds of them touched the
supply: M3 spacing (637) and M4 shorts (307) against the pads of the M2 to M5
via stacks, which stand at every M5 strap (2.16 um apart) on every rail. The
top's own cells draw little current, so the top's M5 and M6 straps now stand
8.64 um apart, which leaves a quarter of the stacks.

Bank routing after the scan change
----------------------------------

The bank was routed again from its new global route (+20.2 ps) with ten
chains. Three ways of ending the route were tried:

#. Route-3 stopped the router after 20 iterations, rerouted the nets of the
   6 markers left, and let the router run its default iterations again. The
   second pass fell from 76 markers to 16 and then ran its tile iterations
   on one thread for 3 to 5 minutes each. It was stopped.
#. Route-4, at 12 threads, reached 5 markers after 20 iterations (M3 spacing
   against the via stacks of the grid and two shorts, all within 4 um of
   (49, 25) at the mouth of the capture channel). The nets with a pin within
   2 um of a marker were then rerouted in rounds of 4 iterations. The first
   round gave 1,349 markers at its first iteration and 196 at its fourth, the
   second rerouted 667 nets and began at 2,635, so the rounds were stopped.
#. Route-5 stops after 20 iterations and keeps what is left.

Top trials on the bank's global-route views
-------------------------------------------

While the bank was routed, a trial top was built on views written from the
bank's global route of the same netlist (its LEF matches the routed bank's,
its timing is estimated), so that the top's flow could be judged ahead of
the bank. These runs are not the top's flow output from make.

With the sparser M5 and M6 straps (grt-3), the trial top routed to no marker
in five iterations and 27 minutes at 8 threads (route-2)::

  [INFO DRT-0199]   Number of violations = 9723.
  [INFO DRT-0199]   Number of violations = 1643.
  [INFO DRT-0199]   Number of violations = 1127.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The sign-off command's timing, electrical, structure and crossing checks on
its final database (timing-2) found::

  fail setup/func/SS: -0.009826 ns, u_ingress.read_ptr_q[1]_reg/QN to
       u_ingress.g_bank_parameter[2].u_parameter_gate.u_icg/ENA; 1 of 10589 endpoints miss
  fail hold/func/SS: -0.117 ns, scan_in[0] to u_axi.aw_valid_q_reg/SI; 81 of 10589 endpoints miss
  fail hold/shift/FF: -0.053412 ns, axi_pf_shift[1]_reg/QN to pf_shift[1]_reg/D; 282 of 10589 endpoints miss
  fail slew/func/SS: 13 pins over; worst _15514_/A 0.5354 ns (at most 0.32)
  fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_arready, s_axi_bvalid, s_axi_rvalid
  fail SS: 96 of 15629 loaded nets have no or partial parasitics: net4303, net4304, ...
  fail slew/func/TT: 134.21 ps (at most 60), u_clocks.div_q_reg/CLK

The flow's sessions hold both corners, so they leave hold into the AXI
registers out (the divided clock would take the slow latency at the fast
corner), and they never time shift mode, where ``test_mode`` brings ``clk``
through the clock mux to the AXI registers. A new stage after global route
repairs hold at the fast corner alone and then at the slow corner alone, in
shift and then functional mode, repairs slew to 220 ps and setup, and routes
globally afresh. ``test_mode`` reaches all five partitions and the clock mux
on one wire, and its slew is now repaired with its case analysis lifted. The
divider and the clock mux take the clock from the root buffer instead of the
port's wire. Outputs that leave through a gate get a port buffer, and port
buffers lose the brackets of their bus bit, which the extraction could not
match. The configuration lists the two reset crossings, the constant OKAY
responses and the ignored address bits 1:0.

The trial with these changes (grt-4) repaired 898 hold endpoints in shift
mode and 92 in functional mode at the fast corner and none at the slow one,
and its slew repair added 897 buffers, with no overflow after the fresh
global route. Its detailed route (route-3) reached no marker in 7
iterations and 46 minutes at 4 threads, and the sign-off checks on it (timing-3) now pass structure,
crossings, electrical and parasitics. What is left::

  fail setup/func/SS: -0.032247 ns, u_ingress.read_ptr_q[1]_reg/QN to
       u_ingress.g_bank_parameter[2].u_parameter_gate.u_icg/ENA; 3 of 10589 endpoints miss
  fail hold/func/FF: -0.007266 ns, u_ingress.write_subband[0]_reg/QN to bank_wr_valid[0]_reg/SI; 12 endpoints
  fail hold/shift/FF: -0.007878 ns, scan_in[15] to bank_dr_valid[2]_reg/SI; 14 endpoints
  fail slew/func/TT: 62.452 ps (at most 60), u_crossbar.station_valid_q[3]_reg/CLK; 1 of 4257 pins

The setup miss is a clock gate's enable: ``read_ptr_q[1]`` drives 95 loads
through two buffers (174 ps in the second), and the gate sits on the early
branch of the tree that also feeds the partitions' pins, so its check has
about 100 ps less than a register's. Splitting that fanout, or clocking the
ingress gates from the register branch, is the next change. The hold misses
are under 8 ps at FF on scan links, within reach of an ECO on the routed
database.

Bank route to GDS
-----------------

Route-5 stopped after its 20 iterations with 5 markers, all at the mouth of
the capture channel::

  [INFO DRT-0199]   Number of violations = 5.
  violation type: Metal Spacing (4, M3 against VDD and VSS via stacks)
  violation type: Short (1)

The bank was then filled, streamed to GDS and given its views (flow's
extracted setup +6.9 ps). The markers need a change at the channel's mouth:
no M2 to M5 via stacks inside the channel, or a channel a few tracks wider.

Bank sign-off run
-----------------

The whole sign-off run of the ten-chain bank (bank-signoff-2, recorded in
runs/signoff.csv) passed 25 checks, equivalence, RTL, gate simulation,
slack, electrical, power (19.5 mW on the workload), IR drop (0.21%), DRC and
the mutants among them, and failed two::

  FAIL  lvs     fail shorts: 1 shorts: _06722_ to net797
  FAIL  clocks  fail slew/func/TT: 86.881 ps (at most 60), u_metric.eligible[23]_reg/CLK; 3 of 2616 pins over
  OPEN  routing fail rules/Metal_Spacing/M3: 4 ... fail rules/Short/M3: 1

.. list-table:: Bank before and after
   :header-rows: 1

   * - figure
     - bank-signoff-1 (eight chains)
     - bank-signoff-2 (ten chains)
   * - setup slack at SS
     - -6.1 ps
     - +6.9 ps
   * - hold slack
     - not read
     - +2.2 ps
   * - macro clock pins on the register tree
     - 1 of 3
     - 3 of 3
   * - pins over the 0.32 ns slew limit
     - 11
     - 0
   * - inputs without a buffer
     - 4
     - 0
   * - router markers
     - 0
     - 5
   * - clock pins over 60 ps at TT
     - not read
     - 3

The short and the markers are those of route-5 at the capture channel's
mouth. The three clock pins hang on one leaf of the register tree and need
their leaf split or a stronger leaf buffer. Both are for the next run of
the bank.

The top on the routed bank (top-run1)
-------------------------------------

The flow's own top ran from synthesis to GDS on the views of the bank's
route-5 (all stages in 25 minutes at 12 threads; detailed route 18 minutes to
no marker). The views stage stopped once on a ``return`` outside a
procedure in flow/mus_top/views.tcl, which was mended. The sign-off command's
logic, layout and timing groups on it (no DRC) passed all but two::

  fail hold/func/FF: -0.00388 ns, u_ingress.g_entry[1].user_q[6]_reg/QN to bank_fb_valid[1]_reg/D; 4 of 10589 endpoints
  fail hold/shift/FF: -0.005225 ns, axi_mask[79]_reg/QN to mask[79]_reg/D; 7 of 10589 endpoints
  fail drop/VDD: 2.1307 % (at most 2), 14.9 mV at u_bank1 (47.52, 53.732)
  fail drop/VSS: 2.0906 % (at most 2), 14.6 mV at u_bank2 (206.472, 186.184)

Setup was +0.8 ps. The hold stages repair on placement estimates, and the
routed wires took up to 20 ps from a few endpoints: a stage after routing
(flow/mus_top/eco.tcl) now repairs hold at FF in both modes on the routed
top's own extracted parasitics. The drop sits in the partitions, which the
top feeds from M7 straps 10.8 um apart; the top's own IR check, run on the
power grid alone with the partitions' workload power, read 1.74% and 1.83%
with that grid, 1.52% and 1.60% with straps 5.4 um apart, and 1.46% and
1.45% at 3.6 um. M7 carries 70 of 443,962 tracks of signal demand at the
top, so the straps now stand 3.6 um apart (flow/mus_top/pdn.tcl).

The change on the routed bank (eco-1)
-------------------------------------

flow/sig_bank/eco.tcl works on route-5's database: it splits each clock leaf
whose register or macro clock pins see more than 50 ps of slew at TT, repairs
hold at FF to 6 ps on extracted parasitics, takes out the grid's M2 to M5 via
stacks within 1 um of the route's markers where the rail keeps another stack,
and routes the touched nets and those near the markers again::

  clock leaf clknet_leaf_31_clk_regs: worst sink slew 86.9 ps at TT, 6 of 12 sinks moved to clkbuf_leaf_31_clk_regs_split
  [INFO RSZ-0032] Inserted 9 hold buffers.
  grid stack of VDD taken out at (49.8, 25.65), 1 left on its rail   (25 stacks in all)
  rerouting 116 nets
  [INFO DRT-0199]   Number of violations = 730.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.     (iteration 16)

A first try extracted the parasitics in the same session before routing: the
router then read the extracted wires as broken (``Error2: bp.y() >= ep.y()``)
and counted 588,376 markers in its first iteration. The extraction now runs
in a session of its own (flow/eco_extract.tcl). Trials that only split the
clock leaves or only thinned the stacks stood at 387 and 407 markers after
three iterations.

The bank's whole run on it (bank-signoff-3) now passes routing and LVS (no
marker, no short) and slack (setup +6.3 ps, hold +5.2 ps), but fails::

  fail connected/VDD: 12 pins and shapes are cut off: M3 (47.595um, 24.013um) - (47.685um, 24.047um), ...
  fail connected/VSS: 13 pins and shapes are cut off: M3 (47.403um, 24.283um) - (47.493um, 24.317um), ...
  error drop/VDD: VDD is not in one piece; see the check grid
  fail slew/func/TT: 76.749 ps (at most 60), u_metric.eligible[21]_reg/CLK; 2 of 2616 pins over

The grid's via stacks have M3 pads drawn as wires of their own, and the
change took out the vias alone: the bank's finish stage now removes supply
pads under 0.2 um that no M2 to M5 via touches (25 on this database). The
leaf split moved the six sinks farthest from the buffer, which lie on both
sides of it, and placed the new buffer at their centre, next to the old one:
the slew at the east end fell from 86.9 to 76.7 ps only.

With the loose pads removed at finish, the bank's whole run (bank-signoff-4,
recorded in runs/signoff.csv) passes 27 checks, grid and IR among them
(0.26% VDD, 0.25% VSS), and leaves only the clock slew of those 2 pins::

  SIGNOFF OPEN sig_bank (not signed off): 27 passed; open: clocks

The top with the change after routing (top-run2, top-signoff-1)
---------------------------------------------------------------

The second top run has the denser M7 straps and the change after routing.
On the top, the first try of that change stopped in the detailed router::

  [ERROR DRT-1231] Pin u_crossbar.g_station\[1\].sig_q\[151\]_reg/SI does not have access point

New cells now keep a site free on either side when they are legalised, and
where the router still stops on a pin without an access point, the nets of
that pin's cell are routed again and the route starts over (flow/lib/
eco_neighbours.tcl). On top-run2 the change added 97 hold buffers in shift
mode (none were needed in functional mode) and routed 1,476 nets again to no
marker in 5 iterations.

The whole sign-off run on it (top-signoff-1, recorded in runs/signoff.csv)
passes slack in both modes at every corner (setup +6.1 ps, hold +6.5 ps),
IR drop, power (97.1 mW), routing, LVS, equivalence, RTL, gate simulation,
crossings and the rest, and leaves four items::

  fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (95.19, 132.71) in mus_top, (95.30, 132.71) in mus_top
  fail slew/func/TT: 60.249 ps (at most 60), u_axi.w_valid_q_reg/CLK; 1 of 4257 pins over
  fail capacitance/func/SS: 1 pins over; worst _09559_/Y 23.56 fF (at most 23.04)
  fail sig_bank: build/signoff/sig_bank/report.json says FAIL   (levels)

Flat timing and the partitions' fast views
------------------------------------------

scripts/flat_timing.tcl on top-run1 read hold -35.5 ps at FF from
``u_bank0/mt_metric[10]_reg`` to ``u_select.slot_metric_q[10]_reg``, where the
sign-off command, timing the banks by their views, read -2.7 ps. In the flat
netlist the bank's register is clocked 236.7 ps after the clock port and its
output reaches the top 48.5 ps later; the bank's fast view gives 215.7 ps from
its clock pin to the port, about 50 ps more than the bank's own early arrival
(122 ps of tree, 39 ps of clock-to-output, 9 to 29 ps of inverter).
Setting the late derate to the early one while writing the fast view did
not change it (215.8 ps before, 215.7 ps after, with eco-1 in between):
write_timing_model does not apply set_timing_derate, so that change was taken
out again. On top-run2 flat timing still reads::

  flat func slow: FAIL, setup 5.5 ps, hold -0.3 ps
  flat func fast: FAIL, setup 254.8 ps, hold -25.8 ps
  worst hold u_bank3/mt_metric[8]_reg/QN to u_select.slot_metric_q[44]_reg/D

The top's hold repair needs the partitions' early arrival: views written for
hold from the early path, or a hold margin on the paths out of the partitions.

A second split of the bank's clock leaf (eco2, bank-signoff-6)
--------------------------------------------------------------

bank-signoff-4 left two register clock pins over the slew limit at TT::

  fail slew/func/TT: 76.7 ps (at most 60), u_metric.eligible[21]_reg/CLK; 2 of 2616 pins over

The first split (eco-1) had put the second buffer at the centre of the
farthest half of the leaf's sinks, which lay on both sides of the first
buffer, so the east sinks still hung on a long wire. The stage eco2
(flow/sig_bank/eco2.tcl) splits the leaf again about the centre of its load
in x, with each SRAM clock pin weighted as 50 register clock pins (about
25 fF against 0.5 fF). The second buffer took the three east sinks,
``u_sram_hi.u_macro/clk`` and ``u_metric.eligible[21]_reg`` and ``[23]_reg``,
and moved beside them. 39 nets were routed again, from 260 markers after the
first iteration to none after the ninth (12 threads, 19 minutes).

The first whole run on it (bank-signoff-5) passed every clock item and
failed only on the stale pending row::

  fail pending/*: nothing fails under the pending row sig_bank:clocks: remove the row

With the row removed, bank-signoff-6 (recorded in runs/signoff.csv) ends in
``SIGNOFF PASS sig_bank: 28 passed``.

.. list-table:: Bank before and after eco2
   :header-rows: 1

   * - figure
     - bank-signoff-4
     - bank-signoff-6
   * - worst register clock slew at TT
     - 76.7 ps, 2 pins over 60
     - 55.74 ps, none over
   * - setup, hold slack
     - +6.3 ps, +5.2 ps
     - +6.2 ps, +5.7 ps
   * - power
     - 19.55 mW
     - 19.55 mW
   * - static IR drop, VDD and VSS
     - 0.26%, 0.25%
     - 0.26%, 0.25%
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

The mutants check passes its bars with two survivors in control logic, both
``u_metric.slot_setup_q`` stuck at 1 (rtl/bank_metric.sv lines 196 and 243).

The top on derated partition views (top-run3)
---------------------------------------------

The partitions' timing views carry one clock-to-output table, and it follows
the late path. For every output of both partitions the fast view was
compared with the partition's own early arrival at the fast corner (0.72 fF
load, early derate 0.95): the early arrival is 0.78 to 0.94 of the view,
lowest at bank ``rd_sig[130]`` (196.4 ps against 253.2 ps). The top's
constraints now derate the views' delays to 0.75 on early paths; their
input checks keep the global derate. On top-run2's database that turned the
view-based hold slack of +6.5 ps into 161 endpoints short by up to 37.8 ps,
against 25.8 ps in flat timing, so the derate covers the flat misses with a
little to spare. The hold stages of top-run3 then inserted 1,665 buffers
during the tree stage and 1,072 at the fast corner on global routes.

Three smaller changes went in with it:

- The forwarded clock's port buffer takes the input net of the AXI leaf
  buffer nearest the port, one tree level up, which gains the leaf buffer's
  delay (axi_clk_out stood +43.4 ps from the AXI registers' mean at SS).
- The change after routing moves each register clock pin over 45 ps of slew
  at FF to a clock buffer of its own, and buffers each net within 10% of its
  driver's capacitance limit. On top-run3 it moved ``u_axi.ar_addr_q[1]_reg``
  (94.7 ps at FF) and buffered ``_09555_/Y`` (21.85 fF of 23.04).
- The finish stage removes grid vias whose M6 enclosure ends flush with one
  side of the M6 strap under them. One such VIA56 at (95.244, 132.63) um
  stood where an M5 strap begins inside an M6 strap, and gave the two
  M6.AUX.3 markers.

After the hold change (35 hold buffers), the flow's final report read setup
-13.0 ps at SS on the ingress read pointer's fan-out into the bank parameter
gates, where sign-off agreed::

  fail setup/func/SS: -0.012983 ns (at least 0), u_ingress.read_ptr_q[1]_reg/QN to u_ingress.g_bank_parameter[3].u_parameter_gate.u_icg/ENA; 5 of 10589 endpoints miss

A setup stage at SS on the extracted parasitics of the hold change
(flow/mus_top/eco_setup.tcl) resized three cells for +10.9 ps. The
incremental routes of both changes stopped with markers, 609 after the hold
change and 293 after the setup change, all in the crowded row west of the
ingress, and their later iterations cleared none::

  [INFO DRT-0199]   Number of violations = 293.

A trial stage then routed the nets within 2 um of the markers again from
scratch, as the route stage does, in rounds of 4 iterations. Its first round
took 5,711 nets from 14,957 markers after the first iteration to 4,533 after
the fourth, more than it started from, and it was stopped and taken out of
the flow. The top finishes from the setup stage.

The whole sign-off run on that (top-signoff-2, recorded in runs/signoff.csv)
ends in ``SIGNOFF PASS mus_top: 29 passed``. Sign-off's routing check reports
``0 shorts`` and ``0 of 17899 signal nets open``, and the DRC deck's sampled
windows (125 of 624) cover the row with the router's markers and show there
only rules that stock blocks break too. The 293 markers stay listed in
signoff/pending.

.. list-table:: Top before and after the derated views
   :header-rows: 1

   * - figure
     - top-run2, top-signoff-1
     - top-run3, top-signoff-2
   * - setup, hold slack (views)
     - +6.1 ps, +6.5 ps
     - +9.8 ps, +7.1 ps
   * - flat hold, FF and SS
     - -25.8 ps, -0.3 ps
     - +4.5 ps, +18.6 ps
   * - flat setup, SS functional
     - +5.5 ps
     - -28.7 ps (scan_in[52] into bank 3)
   * - axi_clk_out against the AXI registers, SS, TT, FF
     - +43.4, +29.6, +21.4 ps
     - +34.0, +21.1, +13.2 ps
   * - worst register clock slew at TT
     - 60.249 ps
     - within 60 ps
   * - cells, power
     - 19,700, 97.1 mW
     - 19,794, 97.2 mW
   * - IR drop, VDD and VSS
     - 1.84%, 1.71%
     - 1.84%, 1.71%
   * - router markers after the changes
     - 0
     - 293
   * - verdict
     - SIGNOFF FAIL (clocks, electrical, drc, levels)
     - SIGNOFF PASS

The flat setup miss is new. Both paths, from ``scan_in[52]`` and
``scan_in[46]`` to bank 3's first chain flops, pass a hold buffer inside the
bank (368 ps of it at SS with the wire from the top), and the bank's slow
view reads them about 38 ps better than flat timing (+10.3 ps and +28.2 ps
at the top, -28.7 ps and -10.3 ps flat). They are scan shift paths timed at
the functional period, and in shift mode they pass by more than 900 ps.

Release run (release-1)
-----------------------

``make signoff`` ran at commit a15c09e in a clean checkout whose build
folder already held the partitions' stages up to routing, which an earlier
``make`` at 4da9e07 had built from the same inputs (``git diff 4da9e07
a15c09e`` touches no input of those stages, and each stage is redone only
when an input's content changes). Everything from the bank's routed change
on, every view, the whole top and all sign-off runs and own checks were made
by the release run. The correlator and the bank gave exactly the figures of
corr-signoff-3 and bank-signoff-6::

  SIGNOFF PASS correlator: 26 passed
  SIGNOFF PASS sig_bank: 27 passed

Every partition view was measured in full (bank 1,760 input checks and 618
output tables, correlator 1,204 and 90, none kept nominal). On these views
the top placed at +62.9 ps, routed in 7 iterations to no marker (27 minutes
at 12 threads), and both routed changes also ended with no marker (1,681 to
0 in 5 iterations after the hold change, 2,389 to 0 in 7 after the setup
change), against 609 and 293 in top-run3. The west end of the row is in
runs/mus_top_west_row_grt.png and runs/mus_top_west_row_final.png.

The hold buffers did not fall. The top inserted 1,702 in the clock tree
stage, 310 at global route, 1,208 in the hold stages and 32 after routing
(top-run3: 1,665 in the clock tree stage and 1,072 at the fast corner). The
measured views ask for more hold at the partition inputs than the nominal
ones did, since their checks now carry the partitions' own variation, and
most of the buffers serve scan links and input ports of the top itself::

  [INFO RSZ-0046] Found 1619 endpoints with hold violations.
  0 | ... | -93.071 | -27105.518 | u_ingress.entry_parameter[8]_reg/SI

The top's sign-off run failed two checks, both on this round's constraints::

  FAIL  crossings  fail unlisted/func: 52 crossings with no [[crossing]] entry:
                   scan_in[67] (asynchronous) to u_corr.scan_in[11] (clk)
  FAIL  sdc        fail derate/func: correlator -early, correlator -late,
                   sig_bank -early and 1 more: under 5%

The setup exception makes ``scan_in`` an untimed input in functional mode,
and the partition views take a derate of 1.0 because they carry their own
variation. Commit ef2ac4d lists the first as a static crossing with its
reason and the second as depth derates with theirs, and changes no input of
the build. The whole sign-off run on the same database (top-signoff-3, recorded in
runs/signoff.csv) ends in ``SIGNOFF PASS mus_top: 28 passed``, with setup
+10.1 ps and hold +8.6 ps on the views and DRC clean in its 125 sampled
windows.

Own checks on release-1 (scripts/own_checks.sh): four-state simulation of
the RTL and of the final netlists, read latency (8 cycles at every bank),
scan shift (68 chains), the top's IR drop (1.52% VDD, 1.48% VSS), the clock
report and the log accuracy pass. The clock report puts ``axi_clk_out``
+52.6 ps from the AXI registers at SS, inside the window of -30.9 to
+152.2 ps that the AXI ports' slack leaves (+37.1 ps at TT, +27.6 ps at FF).
Two fail::

  levels FAIL: sig_bank utilization 59.6% at scan; correlator utilization 66.5% at scan
  flat func fast: FAIL, setup 283.5 ps, hold -2.1 ps
  flat func fast worst setup res_ready to u_ingress.ready_q_reg/D,
    worst hold u_bank0/mt_hit_reg/QN to u_select.slot_hit_q[0]_reg/D

Flat setup now passes in both modes at SS and FF (worst +6.2 ps inside the
banks), and the path from ``scan_in[52]`` is no longer timed for setup in
functional mode. Flat hold misses by 2.1 ps at FF on one bank output, where
the bank's early view reads the path 11.0 ps better than flat timing (22.4
ps at SS), so the top's hold repair, which works on the views, left it short.
The excerpt of the flat timing report is runs/flat_timing_excerpt.txt.

.. list-table:: Top before and after the measured views
   :header-rows: 1

   * - figure
     - top-run3, top-signoff-2
     - release-1
   * - flat setup, SS functional
     - -28.7 ps (``scan_in[52]`` into bank 3)
     - +6.2 ps
   * - flat hold, FF and SS
     - +4.5 ps, +18.6 ps
     - -2.1 ps, +24.7 ps
   * - router markers after the routed changes
     - 293
     - 0
   * - hold buffers, tree stage and fast corner
     - 1,665 and 1,072
     - 1,702 and 1,208
   * - ``axi_clk_out`` against the AXI registers, SS, TT, FF
     - +34.0, +21.1, +13.2 ps
     - +52.6, +37.1, +27.6 ps (all inside their windows)
   * - cells, power
     - 19,794, 97.2 mW
     - 20,007, 97.2 mW

``make handoff`` on release-1's build then wrote every view of every level
(GDS, LEF, the late and early Liberty views at SS, TT and FF, netlist, SPEF
of each corner, the SDC of each mode), the pin order of the five outer edges
and the flat timing report into build/handoff, and found none missing or
empty.

The integration notes' tables of port-group slack and view-to-flat difference
are generated from this run by scripts/handoff_tables.py, which was seen to
refuse a report folder that holds only the slow corner's tables::

  handoff tables FAIL: build/checks/tables_fault/func_fast.budgets is missing


Measured partition views (views-2)
----------------------------------

A view written by ``write_timing_model`` was compared with the level's own
timing in the session that wrote it (correlator, clock-tree database, FF).
The model ignores every timing derate: views written with the late derate at
1.05, at 1.3 and at 0.95 came out identical. Its clock-to-output tables also
stand about 30 ps above the level's own nominal arrival at every load, for
example ``rq_valid`` rising at 10 fF::

  write_timing_model table at 10 fF       227.4 ps
  own timing, derates 1.0                 199.5 ps
  own timing, late (1.05)                 209.5 ps
  own timing, early (0.95)                180.3 ps

So the setup checks of a view lacked the level's 5% of OCV on its own data
and clock paths, and its clock-to-output was late by about 30 ps. This is the
cause of the 38 ps by which the bank's slow view read the path from
``scan_in[52]`` better than flat timing (top-run3). The same offset made the
early arrival look like 0.78 to 0.94 of the view, which the blanket early
derate of 0.75 then covered with 2,737 hold buffers.

Each view is now measured again port by port in its own session
(flow/lib/views.tcl): every input's setup check with the input at 100 ps of
slew, every input's hold check with the constraints' drive, and every
output's late and early arrival at the constraints' 10 fF, all with the
level's OCV and no uncertainty. The late and early views share the input
checks. On the correlator's routed database every arc was measured (1,204
input checks and 90 output tables at each corner, none kept nominal), and
``ctl_start``'s hold check at FF went from 42.3 ps to 51.8 ps and its setup
check from -19.6 ps to -10.4 ps. OpenSTA and OpenROAD were seen to take the
early view for min paths and the late view for max paths when they are read
with ``-min`` and ``-max`` (``u_corr/rq_valid`` rising, propagated clock, FF:
147.6 ps early, 175.8 ps late).

Surviving mutants
-----------------

Every level meets the mutant bars (sig_bank 30 of 30 and 18 of 20, the
correlator 29 of 30 and 19 of 20, the top 30 of 30 and 18 of 20), and six
mutants survive. Each was run through all twelve benches with every port of
the top, the banks and the correlator recorded in every cycle, and none can
reach a port under inputs that the specification allows, so no test written
from the specification catches it. They stay listed as known misses.

.. list-table:: Survivors
   :header-rows: 1

   * - level, mutant
     - change
     - why no port shows it
   * - correlator 2
     - ``u_square_q.square[38]`` stuck at 0 (rtl/corr_square.sv line 24)
     - With 8-bit elements the quadrature sum is at most 16 x 32,640 =
       522,240, so its square stays below 2^38. The bit is set only between
       layers, where the sum wraps, and the derate step and exclude outputs
       are held at 0 while that stage is not valid.
   * - correlator 110
     - ``spacing == '0`` inverted in the load of ``rq_user``
       (rtl/correlator.sv line 134)
     - The next candidate is loaded one cycle early, in the gap cycle, and
       ``rq_user`` holds the same value in every cycle with ``rq_valid``
       high. The value differs only while ``rq_valid`` is low, where the
       specification leaves it undefined, and the bank reads the address
       only with a valid request.
   * - sig_bank 107, 109
     - ``u_metric.slot_setup_q`` stuck at 1 (rtl/bank_metric.sv lines 196
       and 243, one fault)
     - The mutant clears ``eligible`` after every slot that misses. Every
       derate step is 0 or negative and the derate has a floor, so a
       candidate that misses once never hits again within the subband
       anyway. Only a positive ``dr_step``, which neither the specification
       nor the correlator produces, would show it.
   * - mus_top 97
     - ``u_bank0.setup_reading`` stuck at 1 in ``word_enable``
       (rtl/sig_bank.sv line 197)
     - The 256x64 macro is read in every cycle without a write. Each reader
       samples the captured word exactly one edge after its own read, which
       the mutant captures alike, so only unused reads are added.
   * - mus_top 112
     - ``|group`` stuck at 1 in ``u_bank1.u_write_engine.u_norm.square_valid_q``
       (rtl/bank_norm.sv line 47)
     - The stage runs every cycle and adds zero outside a norm sequence. A
       core reset in mid-sequence leaves stale squares that reach ``norm``
       two edges after the release, but the ingress is reset by the same
       reset, so the first new write reaches the bank later, after a start
       has cleared ``norm``.

The benches also record ``scan_out`` in functional runs without checking it
against 0, which the port table of the interface document states. No
mutant depends on it, and it is listed as a gap in the testbench.
