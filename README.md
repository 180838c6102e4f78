# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues one send descriptor per cycle. It is built in ASAP7 at
937.5 MHz as six hardened slices of 512 connections each (four control-block
and two calendar SRAMs per slice) under a top level that holds the event
distributor, the send selector and the AXI4-Lite registers.

**Status: not signed off.** The RTL, the testbench and the slice's layout
through routing, GDS and timing views are in. Every bench run passes on
function; the throughput goal of two events per cycle is missed (1.9843) and
the mutant scores are below their bars, both listed in `signoff/pending`. The
slice passes sign-off's timing, electrical, clock, LVS and equivalence checks;
its DRC, drop and whole verdict, and the top's clock tree, routing and timing
are the next work.

![Routed slice, 170 x 221 um (run r06, picture made by scripts/layout_picture.py)](doc/images/txs_slice_routed.png)

## Targets and results

Bench figures come from the testbench at commit ed045ce (RTL of 86858c8).
Layout figures name their run in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +62.5 ps, fast hold +11.4 ps at sign-off | r06, RTL 86858c8 |
| Clock, top | as above | -1,395 ps at placement, ideal clocks | r04a |
| Slice cells | planned 24,000 | 66,289 (13,486 flops) | synthesis of 86858c8 |
| Top's own cells | planned 15,000 | 31,127 (11,108 flops) | synthesis of bed74b3 |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | r01 |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, 53% routed | r05c |
| Bench coverage | 90% of lines and branches | 99.7% of lines, 98.3% of branches | sign-off coverage at ecd3db4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 56.7% and 40%, slice 63.3% and 40% | sign-off mutants at ecd3db4 |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, 12 um channels, placed only | r04a |
| Events in | 2 per cycle | **1.9843**, open | bench `workload` |
| Descriptors out | 1 per cycle | 1.0000 | bench `workload` |
| Slice updates | 1 every 2 cycles | 0.5000 | bench `hot_slice` |
| ACK to calendar bit | 24 cycles at most | 23 at most over all runs (RTL assertion) | bench, RTL 86858c8 |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | bench |
| SLVT share | 32% of cells at most | 4.85% of the block (slice 4.34%) | own check, r01c and top synthesis |
| Clock insertion and skew | 595 ps, 100 ps | slice mean arrival 236.8 ps (budget 230); top tree not built | r06 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | not run | |

SRAM timing rests on typical-only views with a 10% derate, so every timing
figure is an estimate.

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
