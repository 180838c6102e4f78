# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues one send descriptor per cycle. It is built in ASAP7 at
937.5 MHz as six hardened slices of 512 connections each (four control-block
and two calendar SRAMs per slice) under a top level that holds the event
distributor, the send selector and the AXI4-Lite registers.

**Status: not signed off.** The RTL, the testbench and the flow through
placement of the slice are in. Clock tree, routing and sign-off of both
levels are the next work; every open item is listed in `signoff/pending`.

![Placed slice, 170 x 221 um (run r01c, picture made by scripts/layout_picture.py)](doc/images/txs_slice_placed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | slice placed WNS +18.7 ps, ideal clocks | r01c |
| Slice cells | planned 24,000 | 60,744 (13,069 flops) | r01c |
| Top's own cells | planned 15,000 | 32,477 at six slices (synthesis) | synthesis of the top |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, 51.0% placed | r01c |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um planned, 12 um channels | not built |
| Events in | 2 per cycle | not yet measured | |
| Descriptors out | 1 per cycle | not yet measured | |
| Slice updates | 1 every 2 cycles | not yet measured | |
| ACK to calendar bit | 24 cycles at most | RTL assertion (20 cycles to the insertion request) | |
| Candidate to descriptor | 5 cycles at most | RTL assertion | |
| SLVT share | 32% of cells at most | 4.4% of the placed slice | r01c |
| Clock insertion and skew | 595 ps, 100 ps | no clock tree yet | |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | not run | |

Figures rest on typical-only SRAM timing views with a 10% derate, so timing
figures are estimates until sign-off. Runs are listed in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Simulation models of the SRAMs and the clock-gate cell |
| `model/` | Python reference model and the generator of the directed cases |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Directed cases (`tests/cases/`), unit benches and model checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one per stage, and the settings of each level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Table of runs and their records |

## Tools

The project needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3.11
with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is

    make ci

which runs the model checks, the unit benches, `signoff run --only
lock,design,bench` on both levels, the slice flow through placement with its
placement gate and floorplan check, the equivalence proof of the placed slice
against the RTL, and `signoff run --early` on both levels. `.ci/run` calls it.
Other targets: `make synth-slice`, `make place-slice`, `make synth-top`.
Point `build/` at a folder with room (it is not committed).
