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
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty unless stated. Slack that includes a fakeram arc is an estimate,
since the macros have a typical view only.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup and hold at every corner, both modes | 1.0 GHz, slack >= 0 | correlator +30.0 ps setup, +7.6 ps hold (SIGNOFF PASS); sig_bank +6.3 ps setup, +5.2 ps hold (SIGNOFF OPEN, clock slew); mus_top +6.1 ps setup, +6.5 ps hold with the partitions timed by their views; flat timing across both levels: setup +5.5 ps, hold -25.8 ps at FF | corr-signoff-3, 98ae110; bank-signoff-4, a383ee2; top-signoff-1, 4a751a0; flat timing on top-run2 |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles (`FIGURE pass_cycles`) | bench, a4e778e |
| read latency, every bank | 8 cycles, identical | 8 cycles for each of the four banks (final netlists) | scripts/read_latency.sh on top-run2 |
| cells (sig_bank, correlator, mus_top) | 36,000, 50,000, 22,000 | 10,548, 27,104, 11,012 after synthesis | synth-1, 5c7dc6d |
| utilization at placement | bank 56%, correlator 62% | 56.9%, 62.1% | place-1, 5c7dc6d |
| SLVT share, each level | at most 32% | bank 7.0%, correlator 22.8%, top 8.3% of the final netlists' cells | scripts/check_levels.tcl on eco-1, route-3, top-run2 |
| scan chains | within a level, at most 300 flops | bank 10 chains of 262, correlator 12 of 230, top 16 of 265 to 266 | scan-3, df093e5 |
| die outline | aspect at most 1.3 | 254.016 x 238.14 um, aspect 1.07 | place-1 |
| static IR drop, partitions | 1% | correlator 0.15%, bank 0.26% VDD and 0.25% VSS | corr-signoff-3; bank-signoff-4, a383ee2 |
| static IR drop, top share | 2% | sign-off: 1.84% VDD, 1.71% VSS (2.13% and 2.09% with M7 straps three times sparser, top-run1); own check: 1.53% VDD, 1.48% VSS | top-signoff-1, 4a751a0; scripts/ir_top.tcl on top-run2 |
| testbench, coverage, mutants | BENCH PASS, 90% lines and branches, 26 of 30 and 14 of 20 | 12 runs pass; 99% lines and branches; 30 of 30 and 18 of 20 at the top | signoff --only function, CI |

## Status

The design is **not signed off**. Every level is routed and streamed to GDS
and has had a whole sign-off run in both modes. What stands:

- The specification, interface, review table, reference model, RTL of every
  level and the self-checking testbench are complete. The testbench's 12 runs
  pass on the RTL, with 99% of lines and branches covered and the mutant bars
  met at every level.
- **RTL freeze.** The RTL is frozen. Its last change gave each bank ten scan
  chains in place of eight, whose 327 flops broke the limit of 300 (commit
  df093e5). The die is 254.016 x 238.14 um (aspect 1.07). Each bank is
  90.744 x 103.14 um at 56.9% utilization after placement, the correlator
  58.344 x 103.14 um at 62.1%. Later changes go in as ECOs on the routed
  databases.
- The correlator is signed off: its whole sign-off run ends in SIGNOFF PASS
  (run corr-signoff-3, recorded in runs/signoff.csv).
- The bank: a scripted change on its routed database (flow/sig_bank/eco.tcl,
  run eco-1) split the clock leaf that holds the SRAM clock pins, added 9
  hold buffers, thinned the grid's via stacks at the capture channel's mouth
  and routed the touched nets to no marker; the finish stage removes the
  stacks' loose pads. Its whole sign-off run on that (bank-signoff-4,
  recorded) passes 27 checks, routing, LVS, DRC, grid, slack (setup +6.3 ps,
  hold +5.2 ps), power (19.55 mW) and IR drop (0.26%) among them, and leaves
  clock slew on 2 pins (76.7 ps at TT against 60).
- The top is routed on the bank's final views, with the power grid's M7
  straps three times denser and a hold change after routing (run top-run2).
  Its whole sign-off run (top-signoff-1, recorded) passes slack in both
  modes at every corner (setup +6.1 ps, hold +6.5 ps), IR drop (1.84%), power
  (97.1 mW), routing, LVS, equivalence, gate simulation and crossings, and
  leaves one clock pin at 60.25 ps of slew at TT, one pin 0.5 fF over its
  capacitance limit, two M6 bend markers in the DRC deck's sampled windows,
  and the levels check, which waits for the bank. That run took the bank's
  views and GDS from before the bank's finish stage removed 25 loose grid
  pads; the slow view arcs compared differ by about 0.005 ps, and the next top run takes the new views.
- Own checks, each seen to fail on a bad input, run on the final netlists of
  top-run2: four-state simulation (no unknown control output after reset),
  read latency (8 cycles at every bank), scan shift (68 chains through the
  partitions) and the top's IR drop (1.53%, 1.48%) pass. Flat timing with every
  level's SPEF fails hold by 25.8 ps at FF on paths out of the banks, which
  the partitions' fast views hide from the top (see runs/runs.rst); the clock
  report fails the forwarded AXI clock at SS (+43.4 ps against 30) and bank
  clock pins at TT; the level figures fail the final utilization against the
  placement targets.

Every miss stands in [signoff/pending](signoff/pending) with its figure.

## Use

The sign-off command `signoff` is a tool the project needs, together with
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `build/`
holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks of every landing (about 5 minutes) |
| `make place-all` | synthesis, floorplan, power grid and placement of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the project's own checks |
| `make bench` | the testbench on the RTL through the sign-off command |

CI runs `bash .ci/run`, which calls `make ci`.
