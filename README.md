# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues one send descriptor per cycle. It is built in ASAP7 at
937.5 MHz as six hardened slices of 512 connections each (four control-block
and two calendar SRAMs per slice) under a top level that holds the event
distributor, the send selector and the AXI4-Lite registers.

**Status: not signed off.** The RTL was changed after its first freeze
(revision 2, below), and both levels were laid out again on it (run r16, with
the top's ECO rerun as r16b). The slice's whole sign-off of r16 gives SIGNOFF
PASS (28 checks). The top's sign-off of r16b ran every check but DRC:
27 checks pass and only the listed throughput goal is open (SIGNOFF PARTIAL),
so it is not a whole run, and the top has no DRC result on this layout. Rev B is a scripted ECO on r16b (run revb2: 211 of 1,500 cells,
no flop added, proved equivalent with scan held inactive, clock sinks within
0.27 ps), and its own sign-off has not run on it. Open and listed in
`signoff/pending`: the throughput goal (1.9775 events per cycle against 2.0,
with its cause in the distributor), the routed slice's utilization (54.53%
against the 52% +/- 2 of its frozen outline) and its placed utilization in
the floorplan check, and the flat clock check of r16b, whose slice clock pins
arrive at 323.4 to 329.2 ps against 326 ps. `make signoff` has not yet been
run end to end from a clean checkout on this RTL.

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

Bench figures come from the bench of commit db3cb54 on the RTL of 33b19cf,
run by CI; the sign-off runs r16 and r16b ran the bench before its last
tests were merged and gave the same throughput figures.
Layout figures name their run in `runs/`; "sign-off" means the `signoff`
command's own figure. Rev B's figures are from run revb2, on the flow's
extraction, since its sign-off has not run on it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +50.2 ps, fast hold +9.9 ps at sign-off | r16, sign-off |
| Clock, top (rev A) | as above | setup +23.7 ps, fast hold +29.1 ps in `func` at sign-off (slices by their views); shift-mode output hold +6.8 ps | r16b, sign-off without DRC |
| Clock, top (rev B) | ACK 560 ps, descriptors 530 ps | setup +41.8 ps, fast hold +23.6 ps in the flow | revb2, flow |
| Clock, flat | as above | setup +29.9 ps and hold +31.9 ps at the slow corner, hold +4.1 ps at the fast corner, both levels with sign-off's extraction | own check, r16b |
| Slice cells | planned 24,000 | 66,934 (13,929 flops) after synthesis | sign-off, r16 |
| Top's own cells | planned 15,000 | 31,676 (11,024 flops) after synthesis | r16b |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | r01 |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, **54.53%** routed, open | own check, r16 |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, channels 11.87 and 11.74 um | own check, r16b |
| Bench coverage | 90% of lines and branches | slice 99.86% and 98.93%, top 99.67% and 98.17% | sign-off's coverage check in the CI run of db3cb54 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 90.0% and 75%, top 86.7% and 70% | sign-off's mutant check in the CI run of db3cb54 |
| Events in | 2 per cycle | **1.9775**, open | bench `workload` |
| Descriptors out | 1 per cycle | 1.0000 | bench `workload` |
| Slice updates | 1 every 2 cycles | 0.5000 in one bank, 0.7277 over both banks | bench `hot_slice` |
| ACK to calendar bit | 24 cycles at most | 23 at most over all runs (RTL assertion) | bench |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | bench |
| SLVT share | 32% of cells at most | 7.71% of the block (slice 6.90%) | own check, r16 and r16b |
| Slice clock pin | 310 ps, 325.5 ps with the 5% late derate | **323.4 to 329.2 ps**, open | own flat check, r16b |
| Insertion cap and skew through the hierarchy | 595 ps, 100 ps | 580.1 ps and 47.9 ps | own flat check, r16b |
| Insertion inside a slice | 230 ps | mean 221.1 ps (slow, placement estimate); 213.0 ps at sign-off | r16 |
| Static IR drop | 0.5% in a slice, 1.5% at the top | slice 0.27% (VDD); top 0.87% on VDD and 1.06% on VSS at 306.0 mW | sign-off, r16 and r16b |
| Rev B cell changes | at most 1,500, no new flop | 211 (88 added, 103 resized, 20 moved, 0 removed), no flop | revb2 |
| Rev B clock sinks | within 3 ps of rev A | 0.27 ps at worst, 0.14 ps at the slice pins | own check, revb2 |
| Scan | chains balanced within 10% | 12 chains of 7,882 to 7,884 flops, shift simulation passes | own check, r16b |
| Unknown outputs after reset | none | none in 1,544 cycles at the top, 800 at the slice | own check, r16 synthesis |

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
`.ci/run` calls it. It took 28 minutes on 8 cores, beside a sign-off run, on a
clean clone of db3cb54.

    make signoff

builds the slice from synthesis to GDS and views, then runs the slice's whole
sign-off beside the top's layout (synthesis to its ECO and GDS), then the
top's whole sign-off, which reads the slice's report, and then the project's
own checks (`make own-checks`): SLVT share, outline and channels, flat timing
with insertion and skew at both corners, scan shift through every chain, and
the four-state check after reset. Layout stages take `THREADS` and `CORES`
(for example `make signoff THREADS=8 CORES=0-7`), and the sign-off runs take
`SIGNOFF_JOBS`. The slice flow takes about 10 minutes at 4 threads, the top's
about 20, the slice's sign-off about two hours at 5 jobs, and the top's
about three hours at 11 jobs, most of it in DRC (830 windows of 2 to 3
minutes each on one core). A top sign-off needs up to 30 GB of memory: run
one at a time beside the slice's, since a top run was killed for lack of
memory with three sign-off runs side by side (run r16). When one session
cannot hold the whole run, run `make layout-slice`, `make signoff-slice`,
`make layout-top`, `make signoff-top` and `make own-checks` one after the
other with the same `build/`. Point `build/` at a folder with room (it is not
committed).

Rev B and the hand-off views are built on rev A's routed top:

    make eco-revb gds-revb equiv-revb check-clock-revb
    make handoff

`eco-revb` moves the descriptor pins and repairs their paths
(`flow/eco_revb.tcl`), `equiv-revb` proves rev B's netlist equal to the RTL
with `scan_en` held at 0, and `check-clock-revb` compares every clock sink of
both revisions within 3 ps. `handoff` writes, for each revision under
`build/handoff/`, the GDS, a LEF abstract, Liberty and SPEF at the slow and
fast corners, the netlist and the SDC of each mode. Rev B's sign-off
configuration is `signoff/shuffle_txs_revb.toml`.

Other targets: `make route-slice`, `make gds-top`, `make bench-both`,
`make check-clock`, `make scan-sim-top`, `make xcheck-top`. The runs table and
the record of each run are in `runs/`, and short excerpts of the sign-off
reports in `signoff/reports/`.
