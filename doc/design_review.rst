============================
flycatcher-mus design review
============================

The plan of the engine was reviewed against the requirements before design
work began, by working concrete cases through it. The table keeps every fault
that was shown with its failing case. DR-01 to DR-10 are the findings of that
review, and DR-11 to DR-15 are cases found later that also held for the plan.
DR-16 to DR-22 were found when the implementation was reviewed against its
runs, and DR-23 and DR-24 when its flat timing was traced. DR-25 to DR-30
were found when the partitions' minimum input budgets were tried against each
bank context, both modes, the reset, scan shift, the corners and a rebuilt
top, before they were adopted. DR-31 and DR-32 are defects of release 1.2
found at the ``START`` and reset crossings, and DR-33 is the minimum budget
that release 1.3's top missed. Each fix stands in "flycatcher-mus specification", "flycatcher-mus
interface" or "flycatcher-mus integration notes".

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A first CSI write kept the PF average read back from the macro, which
       holds power-up contents. User 37 of subband 2 then had a base metric
       near -12.4 where a user with the same rate had +3.3, and zero-rate
       feedback only decayed the bad value slowly. Gate and four-state
       simulation could not match the model.
     - serious
     - A CSI write to an entry whose valid bit is clear writes ``AVG_INIT``
       as the average. Feedback to such an entry is accepted and dropped.
     - gate simulation from random and all-ones macro contents, runs
       ``core_reset`` and ``corners``
   * - DR-02
     - With both resets asserted the divider stopped ``axi_clk``, so the AXI
       registers, reset synchronously, kept ``s_axi_bvalid`` and
       ``s_axi_arready`` high, and releasing ``axi_rst_n`` first never
       released its synchronizer on the stopped clock.
     - serious
     - The divider hold takes ``axi_rst_n`` through its own synchronizer on
       ``clk``, so either release restarts it. The AXI reset stays asserted
       through the first edges after the restart. Valid and ready outputs are
       gated by the asynchronously asserted reset.
     - runs ``both_resets`` with each release order, four-state simulation
   * - DR-03
     - Layer 0 ignored eligibility. With CSI written only for users 0 to 9 of
       subband 0, subband 1 picked an unwritten user from random PF words and
       read its random signature. A subband with no eligible user had no
       exit.
     - serious
     - Setup applies the valid bit, the mask and ``MIN_METRIC``. With no
       eligible user every layer of the result is invalid and no layer runs.
     - run ``corners``, with subbands of 0, 1 and 7 eligible users
   * - DR-04
     - ``rst_n`` asserted between two edges while ``csi_valid`` and
       ``csi_ready`` were high. ``csi_ready`` came from a register with a
       synchronous reset, so the transfer completed at the next edge and the
       word was lost. The same held for ``fb_ready``, ``res_valid`` and the
       AXI channels.
     - moderate
     - Every valid and ready output is gated by its domain's asynchronously
       asserted reset in one gate after its port register, within the output
       budget.
     - runs ``core_reset``, ``axi_reset`` and ``both_resets``, each reset
       asserted with valid and ready high
   * - DR-05
     - A candidate with the signature of the member under another user
       number saturated its derate at -32 and kept a metric of -17, above an
       orthogonal candidate at -20, so a user that cannot be separated from
       the member was picked.
     - moderate
     - A candidate parallel to a member, by the exact test P = Nc Nm or by
       reaching the end of the derate table, is excluded for the rest of the
       subband.
     - runs ``corners`` and ``duplicates``, with signatures duplicated and
       turned under two user numbers
   * - DR-06
     - With a 24-bit integer average and ``PF_SHIFT`` 7, zero-rate feedback
       took the average to 0, and a later grant of 100 added
       ``100 >> 7 = 0``. The metric stayed saturated and the user won layer 0
       in every slot.
     - moderate
     - The average keeps 4 fraction bits, the update rounds and moves at
       least one step toward the rate, and the average never falls below one
       step.
     - run ``corners``, with long zero-rate feedback followed by grants
   * - DR-07
     - Setup reads 32 PF words back to back, so a bank holding a feedback
       update had no free macro cycle for 32 cycles, against the promise of
       one every other cycle. Spacing the reads made setup about 84 cycles.
     - moderate
     - Setup reads stay back to back and writes to that bank wait, at most
       about 40 cycles. The pass estimate is about 17,300 cycles.
     - run ``workload``, with writes running through every setup, and its
       ``pass_cycles`` figure
   * - DR-08
     - In the first floorplan the correlator stood in a central column with
       10 um corridors beside it. The north-west bank needed about 660 nets
       through its corridor wall, against about 481 usable vertical tracks
       on M3, M5 and M7, and M7 over a partition cannot reach a pin on a
       vertical edge.
     - serious
     - A crossbar row runs from the west edge to the east edge, with every
       bank's inner edge facing it (north banks R0 and MY, south banks MX),
       the correlator in the north notch and the control logic in the south
       notch. No bus runs through a corridor.
     - global routing overflow of the top, the floorplan check of channel
       widths, pin sides and orientations
   * - DR-09
     - The ``cells`` limits are twice the estimates (36,000, 50,000 and
       22,000), and the size check allows 1.5 times that, so a bank of
       30,000 cells passes while it overfills its outline.
     - serious as reported
     - None. The cell figures are estimates that synthesis settings alone
       move by half, so the limit guards against a runaway netlist. The
       outline is held by the utilization targets and, from RTL freeze, by a
       die-area goal.
     - cell count of every level at the first synthesis, the utilization
       check
   * - DR-10
     - 62% of a 34 x 128 um correlator leaves 0.108 um2 a cell for 25,000
       cells. Arithmetic and scan cells are nearer 0.13 um2, which gives 74%.
     - moderate
     - Outlines are estimated at 0.13 um2 a cell, about 50 x 104 um for the
       correlator, and recomputed from the first synthesis.
     - area of each level at the first synthesis, the utilization check of
       the placed correlator
   * - DR-11
     - The asynchronous assertion of a reset reached running logic on untimed
       paths. One flip-flop could take a ``START`` that another missed, or
       ``PF_SHIFT`` could be left half cleared.
     - serious
     - Each reset's assertion is timed too, by two plain flip-flops after
       the asynchronous-assert synchronizer, so every logic register sees a
       timed reset. Only the valid and ready gates use the asynchronously
       asserted reset, so the SoC sees those outputs fall asynchronously, as
       the integration notes state.
     - runs ``core_reset``, ``axi_reset`` and ``both_resets``, timing of the
       reset paths, the crossing check
   * - DR-12
     - Writes to the subband being scheduled were held until the subband
       ended, and a subband ended when its result was accepted. A SoC that
       accepts the result only after its feedback has been taken deadlocked
       with the engine.
     - serious
     - A subband ends for held writes when its result is stored, whatever
       ``res_ready`` does.
     - run ``deadlock``
   * - DR-13
     - After both resets, a ``START`` left in the AXI register file from
       before them could launch a pass once the resets ended.
     - moderate
     - The core takes ``START`` only when ``axi_live`` is set, that is after
       it has seen the AXI logic reset asserted since the AXI reset began, and
       then released.
     - run ``both_resets`` with ``START`` set
   * - DR-14
     - The linear mantissa of the logarithm excluded users that are far from
       parallel. Norms of 5,760 and an inner product of 5,515 (a true
       rho^2 of 0.917) came out as parallel.
     - moderate
     - The mantissa is read from a 256-entry table, so every logarithm lies
       within 0.7 of a step of the exact value. An exact test
       ``P = Nc Nm`` excludes parallel signatures that the logarithms miss
       by a step, and pairs with a true rho^2 below 0.98 are never excluded.
     - ``scripts/check_log_accuracy.py`` against floating point, run
       ``corners``, and tests/parallel_tb.sv with parallel signatures of
       unequal norms that the exact test alone excludes
   * - DR-15
     - A ``START`` written while only the core was in reset was accepted and
       then lost.
     - moderate
     - The AXI write channels are held not ready from the core reset's
       assertion until 8 cycles after its release, and a core reset cancels a
       ``START`` taken before it.
     - run ``start_in_reset``
   * - DR-16
     - Flat timing at SS in functional mode read setup -28.7 ps from
       ``scan_in[52]`` to bank 3's first chain flip-flop, through a hold
       buffer inside the bank, where the bank's view read +10.3 ps, 38 ps
       optimistic (run top-run3). The views were nominal, without the
       partitions' on-chip variation and with about 30 ps of offset on every
       clocked arc, and the path only matters in shift mode.
     - serious
     - In functional mode setup from ``scan_in`` is not checked, since
       ``scan_en`` is held low, and the testbench fails a functional run that
       raises ``scan_en`` or ``test_mode``. Every port of a partition view is
       measured again with the level's own variation, in a late and an early
       view.
     - flat timing and the view-to-flat comparison on release-1, the fault
       tests/faults/bench_scan_enable_pulse.patch
   * - DR-17
     - To cover flat hold misses of up to 25.8 ps at FF on paths out of the
       banks (run top-run2), the top derated every view delay to 0.75 on
       early paths. Its hold stages then inserted 1,665 buffers in the clock
       tree stage and 1,072 at global route (run top-run3).
     - moderate
     - The top reads each partition's early view on early paths and its late
       view on late paths, with the views' derate at 1.0.
     - hold buffer count and flat hold at FF on release-1
       (release-1: 1,702 in the clock tree stage, 310 at global route, 1,208 in the hold stages and 32 after routing, so the count did not fall, since the measured views ask for more hold at the partition inputs; flat hold at FF is -2.1 ps on one bank output)
   * - DR-18
     - After the routed changes the top's detailed router left 293 markers in
       the row west of the ingress (run top-run3), and routing the nets near
       them again raised them to 4,533.
     - moderate
     - Fewer hold buffers in the crowded row, from the fix of DR-17.
       In release-1 the route stage and both routed changes ended with 0 markers.
     - detailed routing and sign-off routing check of the top on release-1
   * - DR-19
     - Utilization was judged at placement, before the flow swaps the
       flip-flops for their scan twins, so the check passed the banks at
       56.9% and the correlator at 62.1% while the netlist as built stands
       at 59.6% and 66.5%.
     - moderate
     - Utilization is the placement density of the netlist as built, judged
       on the legalized scan stage with the placement and final figures
       beside it. The resulting miss stands, because the outlines are frozen.
     - scripts/check_levels.tcl on release-1 to release-3; three attempts
       to lower the cell area from synthesis (util-2 to util-4) missed
   * - DR-20
     - The clock report held ``axi_clk_out`` to within 30 ps of the AXI
       registers' mean clock arrival, a tolerance that no budget derived. It
       failed at +34.0 ps at SS (run top-run3) without saying whether any
       AXI port missed.
     - moderate
     - The tolerance is the window that the AXI ports' flat slack leaves at
       each corner.
     - scripts/clock_report.tcl at SS, TT and FF on release-1
   * - DR-21
     - The interface stated that ``scan_out`` is 0 in functional use, while
       in the stitched netlists each bit follows the last register of its
       chain, and no bench checked it.
     - minor
     - ``scan_out`` carries no information outside shift mode and must be
       ignored there. The four-state simulation checks it at 0 on the RTL and
       does not judge it on the stitched netlists.
     - four-state simulation, the fault
       tests/faults/xcheck_scan_out_functional.patch
   * - DR-22
     - The README called the design signed off at every level while flat
       timing, the clock report and the level figures failed, although
       sign-off requires those checks to pass as well.
     - moderate
     - The README states that the design is not signed off and points to the
       misses in signoff/pending.
     - the own checks' verdict in ``make signoff`` (scripts/own_checks.sh) on
       release-1
   * - DR-23
     - Flat hold at FF missed by 2.1 ps from ``u_bank0/mt_hit_reg`` to
       ``u_select.slot_hit_q[0]_reg``, where the bank's early view read the
       path 11.0 ps better (release-1). The view's clock-to-output tables
       are indexed by the whole net's capacitance, the pin's own 5.6 fF
       inside the bank included, but the measured arrival at 10 fF on the
       port had been set into them at 10 fF, not 15.6 fF. The same session
       also measured every input check at the slew of the constraints'
       driving cell, about 19 ps, since a driving cell overrides
       ``set_input_transition``; the top's drivers reach 240 ps at SS, and
       ``u_bank1/rq_valid`` read its setup 79.0 ps optimistic there.
     - serious
     - The clock-to-output arrival is set into the table at 10 fF plus the
       pin's capacitance. Input checks are tables of the input's transition,
       measured without driving cells at 5 to 400 ps, and the clock port is
       measured at 15 ps on early and 65 ps on late clock paths, the range
       at which the top's tree reaches the copies.
     - the view-to-flat comparison (views-3 on release-1's database:
       metric-out hold at FF from +11.0 to -1.8 ps, the largest functional
       setup difference at SS from +79.0 to +15.5 ps), flat timing on
       release-2, the fault tests/faults/views_output_pin_capacitance.py
   * - DR-24
     - The path from ``scan_in[8]`` to ``u_select.pair_metric_q[4]_reg/SI``
       missed hold at FF in shift mode by 6.4 ps against the top's hand-off
       constraints (top-run4), while the top's hold stages read it at
       +23.0 ps. The port budgets count from the register nearest the mean
       clock arrival, chosen in each session when the constraints are read:
       the hold stages read them before the parasitics and chose a register
       at 241.7 ps, the hand-off session one at 211 ps. Flat timing read the
       top's own constraints flat, where the mean covers the partitions'
       registers too, and chose a register inside bank 1.
     - serious
     - The reference register is defined in the specification (the level's
       own registers, the routed and extracted tree, each mode and corner).
       The hand-off constraints read the parasitics first; flat timing reads
       the hand-off constraints of each mode and corner; a routed change
       (``eco_ports``) repairs hold in shift mode at FF against them.
     - flat timing on top-run5 and release-2 (shift FF hold +7.2 ps in
       top-run5), the guards of flat timing seen to fail without written
       constraints
   * - DR-25
     - The budgets of min-budget-3 were read from the worst-slack path to each
       partition pin, not from its earliest arrival. The other edge can
       arrive earlier by the view's rise and fall hold difference, 1.6 to
       6.0 ps on the bank and 7.3 ps on the correlator's ``rst_n``, which
       takes most of a 10 ps margin.
     - serious
     - Each budget stands on the earliest arrival of either edge, read in
       flat timing at the first cells inside the copy against the early
       clock of the copy's reference register.
     - flat timing's minimum-budget table in every mode and corner
   * - DR-26
     - A broken budget goes unseen. The partitions' timing views carry each
       input's true hold requirement whatever the minimum, so a top that
       arrives earlier than a budget pads the path itself and flat hold still
       passes, with buffers in the crowded crossbar row.
     - serious
     - Flat timing fails a group whose earliest arrival falls below its
       minimum in any context, mode or corner, and the hold-buffer count
       gives the top's buffers at partition inputs. The views now carry each
       minimum as a floor of the input's hold check (DR-33).
     - flat timing's minimum-budget table (dev-2's final top: least spare
       8.9 ps at FF) and the fault
       tests/faults/flat_timing_budget_raised.patch, which fails it there,
       scripts/hold_buffers.tcl (0 at partition inputs in dev-1's top after
       its hold change and in dev-2's final top)
   * - DR-27
     - ``fb_user``, ``fb_subband`` and ``fb_rate`` are the same top nets as
       ``wr_user``, ``wr_subband`` and ``wr_sig[23:0]``, so one driver had
       sinks budgeted at 65 and 45 ps, and which pin the net reaches first
       follows the routing.
     - minor
     - The feedback group takes the CSI write group's minimum.
     - flat timing's minimum-budget table
   * - DR-28
     - The partitions' ``scan_in`` come straight from the top's own
       ``scan_in`` ports through a port buffer, so their arrival rests on the
       top's choice of reference register, which moved one such path by
       30.7 ps between the hold stages and the hand-off constraints
       (top-run4). A budget of 50 ps saved at most one hold chain a chain.
     - minor
     - The scan inputs keep a minimum of 0.
     - flat timing in shift mode at FF
   * - DR-29
     - The 10 ps margin had no stated basis, and counted the view-to-flat
       error, which the top's hold repair meets, not the budget. The
       budgets' reference is the reference register's early clock, 8 to
       11 ps ahead of the mean, a cushion that nobody had set.
     - minor
     - The margin is the largest change of a group's earliest arrival
       between two builds of the top, and the budgets are read against the
       reference register's early clock.
     - "flycatcher-mus specification", section Port budgets
   * - DR-30
     - Hold is timed at SS and FF only, and the budgets were read at both,
       so TT is not checked. SS exceeds FF by 72 to 119 ps in every group,
       and TT lies between them.
     - minor
     - None: the specification states it.
     - none
   * - DR-31
     - A ``START`` write accepted 1 to 3 edges before the edge that accepts
       the result of subband 7 started a pass, because the sequencer decided
       when the pulse arrived, 4 edges after the acceptance, by which time the
       pass had ended. The SoC then got eight results that it had not asked
       for, and the engine stayed ``BUSY`` until it took them.
     - major
     - The sequencer decides on the pass state after the accepting edge,
       kept in a three-cycle history of ``BUSY``.
     - run ``races``, ``START`` at 4 edges before to 1 edge after the
       acceptance
   * - DR-32
     - After both resets, the first CSI or feedback write, accepted at the
       sixth edge after the release of ``rst_n``, took the ``AVG_INIT`` or
       ``PF_SHIFT`` from before the reset, or the power-up contents, because
       the core's copy had no reset and the AXI registers are cleared only
       once ``axi_clk`` runs. A base metric of -506 stood where 768 was due,
       and stayed with the user.
     - major
     - The copy loads the AXI registers' reset values while they are in
       reset, behind the gate that freezes it during a pass.
     - runs ``both_resets`` (power-up and mid-run, every release skew from 0
       to 4 cycles) and ``axi_reset``
   * - DR-33
     - The top's hold repair worked to the partitions' measured hold
       requirement, which lay well below the minimum input budget, so a
       rebuilt top whose tree clocked ``corr_start_reg`` 20 ps earlier left
       the correlator's ``ctl_*`` inputs 16.3 ps inside their minimum of
       65 ps at FF while flat hold passed.
     - serious
     - Each input's hold check in the partitions' views is the later of the
       measured requirement and the arrival that the input's minimum
       promises, so every top hold stage and the top's sign-off on the views
       hold every minimum, in every input group of both partitions.
     - flat timing's minimum-budget table (release-5: least spare 30.7 ps,
       ``ctl_*`` 67.0 ps) and the fault
       tests/faults/flat_timing_budget_raised.patch, which fails it
