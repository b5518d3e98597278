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

![placed top](runs/mus_top_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | sig_bank -2.5 ps (routed, flow's extraction), correlator -3.5 ps setup and +7.3 ps hold (whole sign-off run), mus_top +12.2 ps setup and -193 ps hold (global route, partitions as abstracts) | route-2, corr-signoff-2, grt-1 in runs/runs.rst |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles (`FIGURE pass_cycles`) | bench, a4e778e |
| read latency, every bank | 8 cycles, identical | 8 cycles for each of the four banks (netlist simulation of the synthesized netlists) | scripts/read_latency.sh, b4a9cbb |
| cells (sig_bank, correlator, mus_top) | 36,000, 50,000, 22,000 | 10,548, 27,104, 11,012 after synthesis | synth-1, 5c7dc6d |
| utilization at placement | bank 56%, correlator 62% | 56.9%, 62.1% | place-1, 5c7dc6d |
| SLVT share, each level | at most 32% | bank 3.9%, correlator 21.3%, top 4.4% (placed) | place-1, 5c7dc6d |
| scan chains | within a level, at most 300 flops | bank 8 chains, correlator 12, top 16 of 265 to 266 flops | scan stage |
| die outline | aspect at most 1.3 | 254.016 x 238.14 um, aspect 1.07 | place-1 |
| static IR drop, top share | 2% | 5.33% VDD, 7.73% VSS at a 50 um bump pitch (placed grid, not met) | scripts/ir_top.tcl |
| testbench, coverage, mutants | BENCH PASS, 90% lines and branches, 26 of 30 and 14 of 20 | 11 runs pass in 24 s; 99.7% lines and branches; 30 of 30 and 18 of 20 at the top | signoff --only function, a4e778e |

## Status

The design is **not signed off**. What stands:

- The specification, interface, review table, reference model, RTL of every
  level and the self-checking testbench are complete. The testbench's 12 runs
  pass on the RTL in about 3 s of simulation, with 99% of lines and branches
  covered at every level and the mutant bars met at every level.
- **RTL freeze.** The RTL is frozen at this landing. The die is 254.016 x
  238.14 um (aspect 1.07). Each bank is 90.744 x 103.14 um at 56.9%
  utilization after placement, the correlator 58.344 x 103.14 um at 62.1%.
  Later changes go in as ECOs.
- The correlator is routed, filled and streamed to GDS with its views, and a
  whole sign-off run passed 24 checks, DRC, LVS, equivalence, gate
  simulation, power and IR drop among them, and failed setup slack (-3.5 ps at
  SS on 2 endpoints) and the reset port's input buffer (run corr-signoff-2 in
  runs/runs.rst, recorded in runs/signoff.csv). A first ECO for both misses failed in its
  incremental reroute and is recorded there.
- The bank is routed to GDS, but its first whole sign-off run found two of
  its three SRAM clock pins on the wrong net after the clock tree, so gate
  simulation, equivalence and power fail on its final netlist (run
  bank-signoff-1). The flow's reattachment of macro clock pins is the next
  fix.
- The top is placed, scanned, clocked and globally routed with the partitions'
  placement abstracts (no overflow, +12.2 ps setup, hold not met at -193 ps
  SS and -135 ps FF). Detailed routing did not finish, so the top has no GDS,
  no views and no sign-off run.
- The top's own static IR-drop check fails (5.33% VDD, 7.73% VSS against 2%
  at a 50 um bump pitch); the M7 straps that feed the correlator are the
  bottleneck.
- Not written yet: the scan shift simulation through every chain and the
  clock-pin slew, latency and skew report across both levels. Flat timing has
  run only on the synthesized netlists, without parasitics.

Every miss stands in [signoff/pending](signoff/pending) with its figure.

## Use

The sign-off command `signoff` is a tool the project needs, together with
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `build/`
holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks of every landing (about 20 minutes) |
| `make place-all` | synthesis, floorplan, power grid and placement of every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the project's own checks |
| `make bench` | the testbench on the RTL through the sign-off command |

CI runs `bash .ci/run`, which calls `make ci`.
