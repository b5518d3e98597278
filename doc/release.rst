=======================
flycatcher-mus releases
=======================

Since release 1.4
=================

- Verification: tests/parallel_tb.sv, a bench of parallel signatures of
  unequal norms that only the exact test ``P = Nc Nm`` excludes, run by the
  coverage and mutant checks of ``mus_top`` and the correlator beside the
  design's bench ("Runs", section Parallel signatures of unequal norms
  (parallel-1)). No RTL, constraint or flow file changed.

Release 1.4
===========

Release 1.4 is the engine as built by the release run, release-5: ``make
signoff`` at commit 5178b8f in a clean clone on a copy of release-4's build
folder, which keeps every stage by the content of its inputs, followed by
``make handoff`` and ``make pictures`` at 2c1019b, where ``make`` rebuilt no
stage ("Runs", section Release run (release-5)). The RTL and the partitions'
layouts are those of release 1.3; the partitions' timing views and the whole
top were built again. Every level ends in SIGNOFF PASS, and every own check
passes but one: utilization misses its target in both partitions.

Changes from 1.3
~~~~~~~~~~~~~~~~

- Partition views: each input's hold check is the later of the requirement
  measured inside the level and the arrival that its minimum input budget
  promises, so the top's hold repair and the top's sign-off on the views
  hold every minimum (review row DR-33). Flat timing finds every partition
  input group at least 30.7 ps after its minimum, and the correlator's
  ``ctl_*`` inputs 67.0 ps after theirs, where release 1.3 had them 16.3 ps
  before it.
- Flow: the top's tree, global route, route and finish stages name the
  partitions' views among their inputs, since each reads them.

Figures
~~~~~~~

.. list-table:: Release figures (release-5)
   :header-rows: 1

   * - figure
     - ``sig_bank``
     - ``correlator``
     - ``mus_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup and hold slack, sign-off
     - +21.6 ps, +5.4 ps
     - +28.5 ps, +10.9 ps
     - +24.0 / +4.0 ps, on the partitions' views
   * - flat timing across both levels
     - in the top's figure
     - in the top's figure
     - setup +21.6 ps, hold +5.4 ps at FF; every minimum budget met, by
       30.7 ps at the least
   * - power, workload
     - 19.51 mW
     - 13.90 mW
     - 96.7 mW in all
   * - static IR drop
     - 0.21%
     - 0.15%
     - 1.84% (sign-off)
   * - router markers
     - 0
     - 0
     - 0
   * - hold buffers
     - 696
     - 315
     - 1,575; 4,674 in the design
   * - utilization at the scan stage
     - 59.6% (target 56%)
     - 66.5% (target 62%)
     - own area 18.2%

Open items
~~~~~~~~~~

- Utilization at the scan stage misses its targets in both partitions,
  because the frozen outlines were sized without scan flip-flops.
- The top's DRC samples 125 of 624 windows, and the SRAM models are typical
  only.

Release 1.3
===========

Release 1.3 is the engine as built by the release run, release-4, at commit
314baf6, followed by ``make handoff`` on its build. Its build folder started
empty at a6ff66c and kept every stage by the content of its inputs: the
partitions were built at 83ce10f, whose partition inputs equal 314baf6's,
and the top was built at 5e30269 and finished at 314baf6 ("Runs", sections
Release run attempt (release-4) and Release run (release-4)). Every level
ends in SIGNOFF PASS, and every own check passes but two: utilization, and
one minimum input budget of the correlator.

Changes from 1.2
~~~~~~~~~~~~~~~~

- RTL: the sequencer takes ``START`` on the pass state after the edge that
  accepted its write, so a ``START`` written while the result of subband 7
  waits no longer starts a pass when that result is accepted 1 to 3 cycles
  later. The core's copy of the configuration takes the AXI registers' reset
  values while they are in reset, so the first CSI or feedback write after
  both resets uses the reset ``AVG_INIT`` and ``PF_SHIFT`` (review rows DR-31
  and DR-32).
- Interface: ``PREP`` lasts at most 74 cycles (it was given as about 40), and
  the ``START`` edge, the copy's freeze, the ``STATUS`` lag, the copy after an
  AXI reset, ``CTRL`` and ``AVG_INIT`` read-back, read-after-write and the
  ready timing after a reset are stated.
- Constraints: in shift mode the paths from the top's functional inputs are
  false. The scan shift check holds those inputs at X through the shift.
- Flow: minimum input budgets for the partitions, scan chains stitched again
  on the built clock tree, hold margins derived per stage, views measured at
  a clock slew of 15 to 75 ps, a clock buffer on long partition clock wires,
  a routed change that delays the clock of any port register far ahead of
  the mean (``eco_skew``), and routed changes that run again past DRT-1231
  with the cell of the listed pin moved aside.

Figures
~~~~~~~

.. list-table:: Release figures (release-4)
   :header-rows: 1

   * - figure
     - ``sig_bank``
     - ``correlator``
     - ``mus_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup and hold slack, sign-off
     - +21.6 ps, +5.4 ps
     - +28.5 ps, +10.9 ps
     - +24.4 / +5.2 ps, on the partitions' views
   * - flat timing across both levels
     - in the top's figure
     - in the top's figure
     - setup +21.6 ps, hold +4.2 ps at FF
   * - power, workload
     - 19.51 mW
     - 13.90 mW
     - 96.6 mW in all
   * - static IR drop
     - 0.21%
     - 0.15%
     - 1.84% (sign-off)
   * - router markers
     - 0
     - 0
     - 0
   * - hold buffers
     - 696
     - 315
     - 1,332; 4,431 in the design
   * - utilization at the scan stage
     - 59.6% (target 56%)
     - 66.5% (target 62%)
     - own area 18.0%

Open items
~~~~~~~~~~

- Utilization at the scan stage misses its targets in both partitions,
  because the frozen outlines were sized without scan flip-flops.
- The correlator's ``ctl_*`` inputs arrive 16.3 ps before their minimum
  input budget at FF in flat timing, because the top's tree clocks their
  launching flip-flops early and the top's hold repair does not work to the
  minimum. Flat hold passes at every pin.
- The top's DRC samples 125 of 624 windows, and the SRAM models are typical
  only.

Release 1.2
===========

Release 1.2 is the engine as built by the release run, release-3: one
uninterrupted ``make signoff`` at commit 0ae7b88 in a clean clone with an
empty build folder, followed by ``make handoff`` on its build. The design, the flow and the constraints are
those of release 1.1 (62adfda); the commits between change documents only.
The run repeats release-2's figures to the last digit ("Runs", section
Release run (release-3)): every level ends in SIGNOFF PASS and every own
check passes but one, utilization, which misses its target in both
partitions. The figures and open items of release 1.1 below stand for 1.2,
with release-3 as their run; minimum input budgets for the partitions were
tried to global route ("Runs", section Minimum input budgets) and are not in
this release.

Release 1.1
===========

Release 1.1 is the engine as built by the release run, release-2: ``make
signoff`` at commit 62adfda, followed by ``make handoff`` on its build. Its
build folder started empty at bec2e72,
and the run moved to 62adfda, which changes none of the partitions' inputs,
before any top stage after synthesis was built ("Runs", section
Release run (release-2)). Every level ends in SIGNOFF PASS and every own
check passes but one: utilization misses its target in both partitions.

Changes from 1.0
~~~~~~~~~~~~~~~~

- Partition views: the clock-to-output tables are set at the constraints'
  load plus the pin's own capacitance, the input checks are tables of input
  slew measured without driving cells, and the clock port is measured at 15
  and 65 ps. The early views no longer read any hold through a partition
  pin more than 4.7 ps better than flat timing.
- Port budgets count from the reference register of the level's own
  registers on the extracted tree; the hand-off constraints choose it with
  the parasitics read, and flat timing reads them.
- The top repairs hold from its ports in shift mode against that register
  in a routed change (``eco_ports``), and each view session of the top
  extracts into a file of its own.

Figures
~~~~~~~

.. list-table:: Release figures (release-2)
   :header-rows: 1

   * - figure
     - ``sig_bank``
     - ``correlator``
     - ``mus_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup and hold slack, sign-off
     - +6.2 ps, +5.7 ps
     - +30.0 ps, +7.6 ps
     - +16.9 / +5.9 ps, on the partitions' views
   * - flat timing across both levels
     - in the top's figure
     - in the top's figure
     - setup +6.2 ps, hold +4.7 ps at FF
   * - power, workload
     - 19.55 mW
     - 14.1 mW
     - 97.1 mW in all
   * - static IR drop
     - 0.26% VDD, 0.25% VSS
     - 0.15%
     - 1.84% (sign-off)
   * - router markers
     - 0
     - 0
     - 0
   * - utilization at the scan stage
     - 59.6% (target 56%)
     - 66.5% (target 62%)
     - own area 19.1%

Open items
~~~~~~~~~~

- Utilization at the scan stage misses its targets in both partitions,
  because the frozen outlines were sized without scan flip-flops; three
  attempts to lower the cell area missed.
- The partitions' constraints still time ``scan_in`` for setup in functional
  mode, and every partition port has a minimum budget of 0.
- The top's tree reaches bank 1's clock pin at up to 69.4 ps at SS, above
  the 65 ps at which the views are measured; flat timing judges that copy.
- The top's DRC samples 125 of 624 windows, and the SRAM models are typical
  only.

Release 1.0
===========

Release 1.0 is the engine as built by the release run, release-1: ``make
signoff`` at commit a15c09e, followed by ``make handoff`` on its build. The
release is not signed off, because two of
the project's own checks fail (see Open items).

Contents
~~~~~~~~

``make handoff`` delivers, under ``build/handoff``, for ``mus_top``,
``sig_bank`` and ``correlator``: the GDS, the LEF abstract, a late and an
early Liberty view at SS, TT and FF, the final netlist, SPEF for each corner
and the SDC of each mode; the pin order of every outer edge; and the flat
timing report. "flycatcher-mus integration notes" describes each view and
what it is valid for.

Figures
~~~~~~~

.. list-table:: Release figures (release-1)
   :header-rows: 1

   * - figure
     - ``sig_bank``
     - ``correlator``
     - ``mus_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (top-signoff-3, with the listed cases of ef2ac4d)
   * - setup and hold slack, sign-off
     - +6.2 ps, +5.7 ps
     - +30.0 ps, +7.6 ps
     - +10.1 / +8.6 ps, on the partitions' views
   * - flat timing across both levels
     - in the top's figure
     - in the top's figure
     - setup +6.2 ps, hold -2.1 ps at FF
   * - power, workload
     - 19.55 mW
     - 14.1 mW
     - 97.2 mW in all
   * - static IR drop
     - 0.26% VDD, 0.25% VSS
     - 0.15%
     - 1.84% (sign-off)
   * - router markers
     - 0
     - 0
     - 0
   * - utilization at the scan stage
     - 59.6% (target 56%)
     - 66.5% (target 62%)
     - own area 19.2%

The read latency is 8 cycles at each of the four banks on the final
netlists, and a pass over 128 users, 8 subbands and 8 layers takes 16,987
cycles.

Open items
~~~~~~~~~~

- Flat hold at FF is -2.1 ps from ``u_bank0/mt_hit_reg`` to
  ``u_select.slot_hit_q[0]_reg``. The bank's early view reads the path
  11.0 ps better than flat timing.
- Utilization at the scan stage misses its targets in both partitions,
  because the frozen outlines were sized without scan flip-flops.
- The top's sign-off configuration in the release run lacked two listed
  cases, the static crossing from ``scan_in`` in functional mode and the
  partition views' derate of 1.0. Commit ef2ac4d adds them and changes no
  build input; the top's sign-off run on the release database with them is
  top-signoff-3.
- The partitions' constraints still time ``scan_in`` for setup in functional
  mode, and every partition port has a minimum budget of 0.
