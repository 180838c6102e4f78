# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues one send descriptor per cycle. It is built in ASAP7 at
937.5 MHz as six hardened slices of 512 connections each (four control-block
and two calendar SRAMs per slice) under a top level that holds the event
distributor, the send selector and the AXI4-Lite registers.

**Status: not signed off.** Both levels are routed, streamed to GDS and
through whole sign-off runs. The slice's run (r15) passes every check. The
top's run (r14b), DRC included, ends OPEN: every check passes but the
throughput goal, listed in `signoff/pending` (1.9843 events per cycle against
2.0), and `levels`, which read the slice's earlier OPEN report and passed when
run again on r15. The project's own checks pass, the clock budgets through the
hierarchy among them, though the slice clock pins meet theirs by 0.7 ps.

**RTL freeze.** The RTL was first frozen at commit cb38d7f and is frozen again
at commit 33b19cf, after revision 2 (update issue on both control-block banks,
made because the top's sign-off run r14b missed the throughput goal) and a
fix of the intake that a unit bench found. The outlines stay as they were
frozen: the slice at 170 x 221 um (1:1.3) and the block at 823 x 494 um (5:3),
with 11.87 um channels between slice columns and 11.74 um between the rows.
The routed slice of run r16 fills 54.53% of its core, past the 52% +/- 2 that
the outline was sized for, and is listed open. From here on an RTL change
needs a reason from a report, a review or a failing test.

![Routed top, 823 x 494 um, six slices in two rows of three (run r14b, picture made by scripts/layout_picture.py)](doc/images/shuffle_txs_routed.png)

![Routed slice, 170 x 221 um (run r11)](doc/images/txs_slice_routed.png)

## Targets and results

Bench figures come from the testbench at commit bbf2569, which gives the same
throughput figures as the one of the top's run r14b. Layout figures name
their run in `runs/`; "sign-off" means the `signoff` command's own figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +53.2 ps, fast hold +7.8 ps at sign-off | r11, sign-off r15 |
| Clock, top | as above | setup +74.2 ps, fast hold +22.9 ps in `func` at sign-off (slices by their views); shift-mode output hold +1.7 ps | r14b |
| Clock, flat | as above | setup +52.9 ps and hold +28.8 ps at the slow corner, hold +7.9 ps at the fast corner, both levels with sign-off's extraction | own check, r14b |
| Slice cells | planned 24,000 | 66,019 (13,486 flops) after synthesis | r11 |
| Top's own cells | planned 15,000 | 31,670 (11,024 flops) after synthesis | sign-off, r14b |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | r01 |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, 53.7% routed | own check, r11 |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, channels 11.87 and 11.74 um | own check, r14b |
| Bench coverage | 90% of lines and branches | slice 99.9% and 99.1% with its lane bench (99.5% and 98.0% by the main bench), top 99.7% and 98.4% | sign-off, r15 and r14b |
| Mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 85%; slice 90% and 80% with its lane bench (86.7% over all modules by the main bench) | sign-off, r14b and r15 |
| Events in | 2 per cycle | **1.9843**, open | bench `workload` |
| Descriptors out | 1 per cycle | 1.0000 | bench `workload` |
| Slice updates | 1 every 2 cycles | 0.5000 | bench `hot_slice` |
| ACK to calendar bit | 24 cycles at most | 23 at most over all runs (RTL assertion) | bench |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | bench |
| SLVT share | 32% of cells at most | 8.10% of the block (slice 7.46%) | own check, r11 and r14b |
| Slice clock pin | 310 ps, 325.5 ps with the 5% late derate | 321.0 to 324.8 ps | own flat check, r14b |
| Insertion cap and skew through the hierarchy | 595 ps, 100 ps | 578.4 ps and 49.9 ps | own flat check, r14b |
| Insertion inside a slice | 230 ps | mean 214.9 ps (slow, placement estimate); 207.7 ps at sign-off | r11 |
| Static IR drop | 0.5% in a slice, 1.5% at the top | slice 0.27% (VSS); top 0.86% on VDD and 1.06% on VSS at 305.4 mW | sign-off, r15 and r14b |
| Scan | chains balanced within 10% | 12 chains of 7,661 to 7,662 flops, shift simulation passes | own check, r14b |
| Unknown outputs after reset | none | none in 1,544 cycles at the top, 800 at the slice | own check |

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
lock,design,bench,coverage,mutants` on both levels, the slice flow through
placement with its placement gate and floorplan check, the equivalence proof
of the placed slice against the RTL, and `signoff run --early` on both levels.
`.ci/run` calls it. It takes about 25 minutes on 8 cores.

    make signoff

builds every level from synthesis to GDS (slice, then its views, then the
top with its ECO), runs the whole sign-off of the slice and then of the top,
and then the project's own checks (`make own-checks`): SLVT share, outline and
channels, flat timing with insertion and skew at both corners, scan shift
through every chain, and the four-state check after reset. Layout stages take
`THREADS` and `CORES` (for example `make signoff THREADS=8 CORES=0-7`). The
slice flow takes about 10 minutes at 4 threads, the top about 10, the slice's
sign-off about two hours at 4 jobs, and the top's about three hours at 11
jobs, most of it in DRC (830 windows of about 2 to 3 minutes each on one
core). Point `build/` at a folder with room (it is not committed).

Other targets: `make route-slice`, `make gds-top`, `make bench-both`,
`make check-clock`, `make scan-sim-top`, `make xcheck-top`. The runs table and
the record of each run are in `runs/`, and short excerpts of the sign-off
reports in `signoff/reports/`.
