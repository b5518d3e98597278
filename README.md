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

![routed correlator](runs/correlator_final.png)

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
| core clock, setup and hold at every corner, both modes | 1.0 GHz, slack >= 0 | correlator +30.0 ps setup, +7.6 ps hold (whole sign-off run, SIGNOFF PASS); sig_bank +6.9 ps setup, +2.2 ps hold (whole sign-off run); mus_top +10.5 ps at global route of a trial | corr-signoff-3, 98ae110; bank-signoff-2, a23f522; mus_top grt-4 (trial) |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles (`FIGURE pass_cycles`) | bench, a4e778e |
| read latency, every bank | 8 cycles, identical | 8 cycles for each of the four banks (synthesized netlists) | scripts/read_latency.sh |
| cells (sig_bank, correlator, mus_top) | 36,000, 50,000, 22,000 | 10,548, 27,104, 11,012 after synthesis | synth-1, 5c7dc6d |
| utilization at placement | bank 56%, correlator 62% | 56.9%, 62.1% | place-1, 5c7dc6d |
| SLVT share, each level | at most 32% | bank 6.0%, correlator 21.9%, top 7.6% | sig_bank grt-3, correlator route-3, mus_top grt-4 (trial) |
| scan chains | within a level, at most 300 flops | bank 10 chains of 262, correlator 12 of 230, top 16 of 265 to 266 | scan-3, df093e5 |
| die outline | aspect at most 1.3 | 254.016 x 238.14 um, aspect 1.07 | place-1 |
| static IR drop, partitions | 1% | correlator 0.15%, bank 0.21% | corr-signoff-3, bank-signoff-2 |
| static IR drop, top share | 2% | 1.81% VDD, 1.86% VSS on the trial top of route-3, with the partitions' workload power (no final top of the flow yet) | scripts/ir_top.tcl, route-3 (trial) |
| testbench, coverage, mutants | BENCH PASS, 90% lines and branches, 26 of 30 and 14 of 20 | 12 runs pass; 99% lines and branches; 30 of 30 and 18 of 20 at the top | signoff --only function, CI |

## Status

The design is **not signed off**. What stands:

- The specification, interface, review table, reference model, RTL of every
  level and the self-checking testbench are complete. The testbench's 12 runs
  pass on the RTL, with 99% of lines and branches covered and the mutant bars
  met at every level.
- **RTL freeze.** The RTL is frozen. Its last change gave each bank ten scan
  chains in place of eight, whose 327 flops broke the limit of 300 (commit
  df093e5). The die is 254.016 x 238.14 um (aspect 1.07). Each bank is
  90.744 x 103.14 um at 56.9% utilization after placement, the correlator
  58.344 x 103.14 um at 62.1%. Later changes go in as ECOs.
- The correlator is signed off: its whole sign-off run ends in SIGNOFF PASS
  (run corr-signoff-3, recorded in runs/signoff.csv).
- The bank with ten chains is routed, filled and streamed to GDS with its
  views (run route-5, flow's extracted setup +6.9 ps). Its route stopped
  after 20 iterations with 5 markers at the mouth of the capture channel,
  against the grid's via stacks. Its whole sign-off run (bank-signoff-2,
  recorded in runs/signoff.csv) passes 25 checks, setup +6.9 ps, hold
  +2.2 ps, equivalence, gate simulation, power (19.5 mW) and IR drop (0.21%)
  among them, and fails LVS on the route's one short and clock slew on 3 pins
  (86.9 ps at TT against 60).
- The top has no final database yet: it stands on the bank's routed views,
  which came only at the end of this pass. A trial top built on views
  written from the bank's global route, with the flow's new single-corner
  hold stage, routed to no marker (run route-3 in runs/runs.rst), and the
  sign-off command's timing, electrical, structure and crossing checks on it
  (timing-3) leave setup -32.2 ps at one clock gate's enable, hold under 8 ps
  at FF on scan links, and one clock pin at 62.5 ps of slew at TT (limit 60).
- Own checks written and seen to fail on a bad input: the four-state Icarus
  check, the read latency, the scan shift through every chain, the clock
  report across both levels, the level figures, the top's IR drop and flat
  timing. Those that need the final top netlist have not run on it.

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
