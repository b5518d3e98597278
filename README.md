# flycatcher-mus

flycatcher-mus is the multi-user MIMO pairing and proportional-fair scheduling
engine of a 64T64R base-station SoC, one engine per carrier. Each slot it runs
a pass over 8 subbands and, in each, picks up to 8 co-scheduled users out of
128 by a proportional-fair metric derated for correlation with the users
already picked. It is built in ASAP7 at 1.0 GHz on two levels: four hardened
copies of the signature bank `sig_bank` (two 256x128 and one 256x64 SRAM
each) and one hardened `correlator` (8 complex multiply-accumulate lanes)
under the top `mus_top`, which holds the crossbar, selection, slot sequencer
and the AXI4-Lite registers.

![routed top: four banks, the correlator and the top's row](runs/mus_top_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the release notes
[doc/release.rst](doc/release.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

**flycatcher-mus is signed off by the sign-off command at every level, and
misses one target of its specification: utilization.** The release run
(release-3, one uninterrupted `make signoff` at commit 0ae7b88 from an empty
build folder, recorded in runs/signoff.csv and runs/runs.rst) gives SIGNOFF
PASS for `sig_bank`, `correlator` and `mus_top`, 0 router markers in every
level's final database, and passes every own check but one. The miss stands in [signoff/pending](signoff/pending):

- Utilization, judged on the legalized scan stage, is 59.6% for the bank and
  66.5% for the correlator against 56% and 62% (+/- 2). The outlines were
  frozen at RTL freeze from the synthesized area without scan flip-flops,
  and three attempts to lower the cell area from synthesis missed
  (runs/runs.rst, Utilization attempts).

How release-3 was run: a clean clone at commit 0ae7b88 with an empty build
folder, one `make signoff` from 08:45 to 13:39 (4 h 54 min), not stopped or
restarted; every stage of every level, every sign-off run and every own
check ran in it (runs/runs.rst, Release run (release-3)). It repeats
release-2's figures to the last digit. The bank's route stage ends with 5
router markers, which its routed changes clear; every final database has 0.

What stands:

- Specification, interface, review table, reference model, RTL and the
  self-checking testbench are complete. The testbench's 12 runs pass with
  the coverage and mutant bars met at every level;
  six mutants survive that no port shows (runs/runs.rst). A functional run
  fails if `scan_en` or `test_mode` rises, and the four-state simulation
  holds `scan_out` at 0 on the RTL.
- The partitions' timing views are measured port by port with each level's
  own on-chip variation, as a late and an early view per corner: the input
  checks as tables of input slew, the clock-to-output at the constraints'
  load plus the pin's own capacitance. Against flat timing they read every
  port group at most 4.7 ps optimistic (release-2; release-3 repeats it).
- Flat timing across both levels passes in both modes at SS and FF, with the
  top's hand-off constraints of each mode and corner.
- Not checked in full: the top's DRC samples 125 of 624 windows; the SRAM
  models are typical only, so slack through a macro is an estimate; the
  sign-off command times the top on the partitions' views, and flat timing
  is the project's own check.

**The commits after 0ae7b88 are not yet a release, and release-3's layout
is of the RTL before two mends.**

- Two defects of release 1.2 at the `START` and reset crossings are mended
  in the RTL (e4c4e13): a `START` written while the result of subband 7
  waits no longer starts a pass when that result is accepted 1 to 3 cycles
  later, and the first CSI or feedback write after both resets now takes
  the reset `AVG_INIT` and `PF_SHIFT`, not those from before the reset or
  from power-up (review rows DR-31 and DR-32). The testbench covers both,
  fails on the RTL before the mend and passes on the mended RTL, with the
  coverage and mutant bars met. The mended design has not been laid out and
  signed off at every level yet. A release run from a clean checkout
  (release-4, not finished) signed off both partitions at 83ce10f: the bank
  at +21.6 / +5.4 ps with 696 hold buffers, the correlator at +28.5 /
  +10.9 ps with 315. It was stopped in the top's detailed route, because a
  top built on its partitions (dev-2) failed sign-off on one path: `fb_valid`
  to `u_ingress.ready_q_reg/D` at -21.0 ps in functional mode at SS, slowed
  by hold buffers that the top's port change adds in shift mode, where the
  same path needs 7.8 ps more delay at FF. A shift-mode exception for the
  functional inputs is the fix to make next (runs/runs.rst, Release run
  attempt (release-4), and Top on the attempt's partitions (dev-2)).
- The flow recovers hold buffers: the partitions' input groups take minimum
  input delays from the top's earliest arrival, the scan chains are stitched
  again on the built clock tree at every level, every hold stage chooses its
  reference register on its own parasitics and repairs to a margin derived
  in the specification, and the partitions share the top's functional-mode
  exception from `scan_in`. Flat timing fails an input group that arrives
  before its minimum, and the clock report fails a partition clock port
  outside the 15 to 75 ps at which the views are measured. The development
  build dev-1 took the bank from 1,387 hold buffers to 456, the correlator
  from 505 to 301 and the top to 1,447 after its hold change, but has no
  final top (runs/runs.rst, Hold-buffer recovery). dev-2's final top holds
  1,228.
- A routed change whose detailed route stops on DRT-1231 (a pin without an
  access point) lists the pin and runs again with that cell moved aside,
  since a route started again in the same session routes the whole level
  from nothing. The bank's first change needed three runs in release-4.
- On dev-2's final top, the minimum-budget check of flat timing passes
  (least spare 8.9 ps at FF), once flat timing sources the sign-off
  command's clock-arrival procedures itself. The clock report fails: the
  top's tree reaches `u_bank1`'s clock port at 92.8 to 108.8 ps of
  transition at SS, outside the 15 to 75 ps at which the views are measured
  (listed in signoff/pending).

Every figure below is release-3's, at 0ae7b88, of the RTL before the mends,
until a release run at one commit replaces it.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty unless stated. Slack that includes a fakeram arc is an estimate,
since the macros have a typical view only. Every figure comes from run
release-3 (`make signoff` at commit 0ae7b88) unless the row names another.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup and hold, both modes, SS and FF | 1.0 GHz, slack >= 0 | sign-off: correlator +30.0 / +7.6 ps, sig_bank +6.2 / +5.7 ps, mus_top +16.9 / +5.9 ps on views; flat across both levels: setup +6.2 ps, hold +4.7 ps at FF | release-3 |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles | release-3 (bench) |
| read latency, every bank | 8 cycles, identical | 8 cycles at each of the four banks on the final netlists | release-3 |
| utilization at the scan stage | bank 56%, correlator 62% (+/- 2) | 59.6%, 66.5% (placement 56.9%, 62.1%; final 62.1%, 68.5%) | release-3 |
| SLVT share | at most 32% | bank 7.0%, correlator 22.8%, top 8.1% | release-3 |
| scan chains | within a level, at most 300 flops | bank 10, correlator 12, top 16 chains; 68 in all, 230 to 266 flops | release-3 |
| die outline | aspect at most 1.3; die area goals | 254.016 x 238.14 um (aspect 1.07); 60,491 / 9,359.3 / 6,017.6 um2 | release-3 |
| static IR drop | partitions 1%, top share 2% | correlator 0.15%, bank 0.26%; top 1.84% (sign-off), 1.53% / 1.48% (own) | release-3 |
| router markers | 0 at every level | 0 at every level | release-3 |
| power, workload | | 97.1 mW, of which the partitions 92.3 mW | release-3 |
| testbench, coverage, mutants | BENCH PASS, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass; coverage and mutant bars met at every level | release-3 |

## Use

The sign-off command `signoff` is a tool the project needs, together with
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `build/`
holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks of every landing (about 5 minutes) |
| `make place-all` | synthesis, floorplan, power grid and placement of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs of all three levels and the project's own checks (scripts/own_checks.sh) |
| `make handoff` | after `make signoff`: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for every level, the pin order and the flat timing report, in build/handoff |
| `make pictures` | the final layout of every level and the west end of the top's row |
| `make bench` | the testbench on the RTL through the sign-off command |
| `LEVEL=... STAGE=... openroad -exit -no_init scripts/hold_buffers.tcl` | hold buffers of a level's database by cause |
| `LEVEL=... DB=... SPEF=... NUM_CORES=4 openroad -exit -no_init scripts/hold_correlation.tcl` | hold slack lost between the flow's estimates and the extraction, endpoint by endpoint |

CI runs `bash .ci/run`, which calls `make ci`.
