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

STATUS_TABLE

## Status

STATUS_TEXT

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
