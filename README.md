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
| core clock, setup and hold at every corner, both modes | 1.0 GHz, slack >= 0 | correlator +30.0 ps setup, +7.6 ps hold (SIGNOFF PASS); sig_bank +6.2 ps setup, +5.7 ps hold (SIGNOFF PASS); mus_top +9.8 ps setup, +7.1 ps hold (SIGNOFF PASS) with the partitions timed by their views; flat timing across both levels: hold +4.5 ps, setup -28.7 ps at SS on two scan inputs into a bank in functional mode | corr-signoff-3, 98ae110; bank-signoff-6, 0ba6c37; top-signoff-2, 0946788; flat timing on top-run3 |
| pass over 128 users, 8 subbands, 8 layers | 20,000 cycles | 16,987 cycles (`FIGURE pass_cycles`) | bench, a4e778e |
| read latency, every bank | 8 cycles, identical | 8 cycles for each of the four banks (final netlists) | scripts/read_latency.sh on top-run3 |
| cells (sig_bank, correlator, mus_top) | 36,000, 50,000, 22,000 | 10,548, 27,104, 11,012 after synthesis | synth-1, 5c7dc6d |
| utilization at placement | bank 56%, correlator 62% | 56.9%, 62.1% (62.1% and 68.5% in the final databases) | place-1, 5c7dc6d; scripts/check_levels.tcl on top-run3 |
| SLVT share, each level | at most 32% | bank 7.0%, correlator 22.8%, top 8.1% of the final netlists' cells | scripts/check_levels.tcl on eco2, route-3, top-run3 |
| scan chains | within a level, at most 300 flops | bank 10 chains of 261 to 262, correlator 12 of 230, top 16 of 265 to 266 | scan-3, df093e5; scripts/scan_shift.sh on top-run3 |
| die outline | aspect at most 1.3 | 254.016 x 238.14 um, aspect 1.07 | place-1 |
| static IR drop, partitions | 1% | correlator 0.15%, bank 0.26% VDD and 0.25% VSS | corr-signoff-3; bank-signoff-6 |
| static IR drop, top share | 2% | sign-off: 1.84% VDD, 1.71% VSS; own check: 1.52% VDD, 1.48% VSS | top-signoff-2, 0946788; scripts/ir_top.tcl on top-run3 |
| testbench, coverage, mutants | BENCH PASS, 90% lines and branches, 26 of 30 and 14 of 20 | 12 runs pass; 99% lines and branches; 30 of 30 and 18 of 20 at the top, with six survivors that no port shows (runs/runs.rst) | signoff --only function, CI |

## Status

The design is **signed off at every level**: the whole sign-off run of each
level, in both modes, ends in SIGNOFF PASS (corr-signoff-3, bank-signoff-6,
top-signoff-2, recorded in runs/signoff.csv). Three of the project's own
checks still fail, and the top's detailed router reports markers that the
sign-off deck does not find. What stands:

- The specification, interface, review table, reference model, RTL of every
  level and the self-checking testbench are complete. The testbench's 12 runs
  pass on the RTL, with 99% of lines and branches covered and the mutant bars
  met at every level. Six mutants survive: each changes no port under inputs
  that the specification allows (runs/runs.rst, Surviving mutants). The
  benches do not check that ``scan_out`` stays 0 in functional runs.
- **RTL freeze.** The RTL is frozen. Its last change gave each bank ten scan
  chains in place of eight, whose 327 flops broke the limit of 300 (commit
  df093e5). The die is 254.016 x 238.14 um (aspect 1.07). Each bank is
  90.744 x 103.14 um at 56.9% utilization after placement, the correlator
  58.344 x 103.14 um at 62.1%. Later changes go in as ECOs on the routed
  databases.
- The correlator is signed off (corr-signoff-3, SIGNOFF PASS).
- The bank is signed off (bank-signoff-6, SIGNOFF PASS, 28 checks). Two
  scripted changes on its routed database split the clock leaf of the SRAM
  clock pins, first by distance and then by side, added 9 hold buffers and
  thinned the grid's via stacks at the capture channel's mouth; its worst
  register clock pin reads 55.7 ps at TT against 60.
- The top stands on the bank's final views, with the partitions' view delays
  derated to 0.75 on early paths, since the views give the late
  clock-to-output (run top-run3). After routing, one scripted change repairs
  hold at FF on extracted parasitics, moves slow register clock pins to a
  buffer of their own and buffers nets near their capacitance limit, and a
  second repairs setup at SS. Its whole sign-off run (top-signoff-2) passes
  29 checks: slack in both modes at every corner (setup +9.8 ps, hold
  +7.1 ps), clock slew, capacitance, DRC in the deck's 125 sampled windows
  of 624, LVS, IR drop (1.84% VDD, 1.71% VSS), power (97.2 mW) and the
  levels. The router's own report still lists 293 markers in the row west
  of the ingress after the two changes. Sign-off's routing check finds no
  short or open there, and the deck's sampled windows, which cover that
  row, show only the rules that stock blocks break too.
- Own checks, each seen to fail on a bad input, run on the final netlists of
  top-run3: four-state simulation (no unknown control output after reset),
  read latency (8 cycles at every bank), scan shift (68 chains through the
  partitions) and the top's IR drop (1.52%, 1.48%) pass. Flat timing with
  every level's SPEF now passes hold at every corner and mode (worst +4.5 ps),
  and fails setup in functional mode at SS by 28.7 ps and 10.3 ps on the
  paths from `scan_in[52]` and `scan_in[46]` into bank 3's scan inputs, where
  a hold buffer inside the bank lies on the path and the bank's view reads
  about 38 ps better than flat timing. The clock report fails the forwarded
  AXI clock at SS (+34.0 ps against a tolerance of 30; +21.1 ps at TT, +13.2
  ps at FF). The level figures fail the final utilization against the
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
