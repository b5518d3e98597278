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

**flycatcher-mus, with the two mends of release 1.2's defects, is signed off
by the sign-off command at every level, and every own check passes but one,
utilization.** The release run (release-5, `make signoff` at commit 5178b8f,
recorded in runs/signoff.csv and runs/runs.rst) gives SIGNOFF PASS for
`sig_bank`, `correlator` and `mus_top` and 0 router markers in every level's
final database. Flat timing passes every slack, correlation and
minimum-budget table: every partition input group arrives at least 30.7 ps
after its minimum in every placed context, mode and corner. The one miss
stands in [signoff/pending](signoff/pending):

- Utilization, judged on the legalized scan stage, is 59.6% for the bank and
  66.5% for the correlator against 56% and 62% (+/- 2). The outlines were
  frozen at RTL freeze from the synthesized area without scan flip-flops,
  and three attempts to lower the cell area from synthesis missed
  (runs/runs.rst, Utilization attempts).

How release-5 was run: a clean clone on a copy of release-4's build folder,
which started empty at a6ff66c and keeps each stage by the content of its
inputs (runs/runs.rst, Release run (release-5)). The partitions' layouts were built at 83ce10f,
whose partition inputs equal 5178b8f's. At 5178b8f their timing views carry
each input's minimum budget as a floor of its hold check, so `make signoff`
wrote the views again, built the top from its placement to its views and
ran all three sign-off runs and the own checks. The commits after 5178b8f
change no stage's inputs: at 2c1019b `make` rebuilt nothing, and `make
handoff` and `make pictures` ran there. No engineering change on an earlier
database is part of this release, so no change script or patch stands
outside the build.

What stands:

- Specification, interface, review table, reference model, RTL and the
  self-checking testbench are complete. The testbench's 12 runs pass with
  the coverage and mutant bars met at every level;
  six mutants survive that no port shows (runs/runs.rst). A functional run
  fails if `scan_en` or `test_mode` rises, and the four-state simulation
  holds `scan_out` at 0 on the RTL.
- A second bench, tests/parallel_tb.sv, writes parallel signatures of
  unequal norms that only the exact test `P = Nc Nm` excludes and compares
  every result with the reference model. The sign-off configurations of
  `mus_top` and the correlator name it as an extra bench, run by their
  coverage and mutant checks in `make ci` (not counted at a release, and not
  simulated on the netlists). It passes there at 6f67fb3 and fails with
  tests/faults/parallel_sum_or.patch, a one-line fault of the parallel test
  that the design's bench does not show (runs/runs.rst, Parallel signatures
  of unequal norms (parallel-1)). It was added after release-5, whose
  sign-off runs read the configurations without it; no sign-off run of the
  whole flow has read them since, and the rest of a sign-off run does not
  read the extra bench.
- Release 1.2's two defects at the `START` and reset crossings are mended
  (e4c4e13): a `START` written while the result of subband 7 waits no longer
  starts a pass when that result is accepted 1 to 3 cycles later, and the
  first CSI or feedback write after both resets takes the reset `AVG_INIT`
  and `PF_SHIFT` (review rows DR-31 and DR-32). The testbench fails on the
  RTL before the mend and passes on the mended RTL.
- In shift mode the paths from the top's functional inputs are false, since
  with `scan_en` high no chain depends on them; the scan shift check holds
  those inputs at X through the whole shift and fails a chain that reads
  them.
- The partitions' timing views are measured port by port with each level's
  own on-chip variation, as a late and an early view per corner, with the
  clock port from 15 to 75 ps. The top's tree reaches the five clock ports
  at 23.2 to 50.0 ps.
- Each input's hold check in a partition view is the later of its true hold
  requirement and the arrival that its group's minimum input budget
  promises, so the top's hold repair and the top's sign-off on the views
  hold every minimum. At the top a view asks 25 to 35 ps more than the
  minimum that flat timing reads, since the top's timer sets the check
  against the clock's late arrival at the partition's pin and adds its
  10 ps of hold uncertainty.
- Flat timing across both levels passes every slack, correlation and
  minimum-budget table in both modes at SS and FF, with the top's hand-off
  constraints of each mode and corner. The correlator's `ctl_*` inputs
  arrive 67.0 ps after their minimum of 65 ps at the least.
- The whole design holds 4,674 hold buffers (the bank counted four times),
  against release-3's 9,200.
- Not checked in full: the top's DRC samples 125 of 624 windows; the SRAM
  models are typical only, so slack through a macro is an estimate; the
  sign-off command times the top on the partitions' views, and flat timing
  is the project's own check.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty unless stated. Slack that includes a fakeram arc is an estimate,
since the macros have a typical view only. Every figure comes from run
release-5 (`make signoff` at commit 5178b8f) unless the row names another.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup and hold, both modes, SS and FF | 1.0 GHz, slack >= 0 | sign-off: correlator +28.5 / +10.9 ps, sig_bank +21.6 / +5.4 ps, mus_top +24.0 / +4.0 ps on views; flat across both levels: setup +21.6 ps, hold +5.4 ps at FF | release-5 |
| minimum input budgets, every partition input group | arrival at or after the minimum in every context, mode and corner | at least 30.7 ps after it (`u_bank1` scan, shift mode, FF); correlator `ctl_*` 67.0 ps | release-5 |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles | release-5 (bench) |
| read latency, every bank | 8 cycles, identical | 8 cycles at each of the four banks on the final netlists | release-5 |
| utilization at the scan stage | bank 56%, correlator 62% (+/- 2) | 59.6%, 66.5% (placement 56.9%, 62.1%; final 61.3%, 68.2%) | release-5 |
| SLVT share | at most 32% | bank 7.2%, correlator 22.8%, top 6.5% | release-5 |
| scan chains | within a level, at most 300 flops | bank 10, correlator 12, top 16 chains; 68 in all, 230 to 266 flops | release-5 |
| die outline | aspect at most 1.3; die area goals | 254.016 x 238.14 um (aspect 1.07); 60,491 / 9,359.3 / 6,017.6 um2 | release-5 |
| static IR drop | partitions 1%, top share 2% | correlator 0.15%, bank 0.21%; top 1.84% (sign-off), 1.56% / 1.48% (own) | release-5 |
| router markers | 0 at every level | 0 at every level | release-5 |
| power, workload | | 96.7 mW, of which the partitions 91.9 mW | release-5 |
| testbench, coverage, mutants | BENCH PASS, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass; coverage and mutant bars met at every level | release-5 |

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
