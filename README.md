# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues one send descriptor per cycle. It is built in ASAP7 at
937.5 MHz as six hardened slices of 512 connections each (four control-block
and two calendar SRAMs per slice) under a top level that holds the event
distributor, the send selector and the AXI4-Lite registers.

**Status: not signed off.** One `make signoff` from a clean checkout of commit
85e78fc with an empty `build/` (run r17, 2 hours) gives SIGNOFF PASS on the
slice (`txs_slice`, 28 checks) and SIGNOFF OPEN on the top (`shuffle_txs`, 28
checks pass), where the one open item is the throughput goal: 1.9775 events
per cycle against 2.0, with its cause in the distributor. Of the project's own
checks, all pass but the outline check, because the routed slice fills 54.53%
of its core against the 52% +/- 2 of its frozen outline. Rev B, a scripted ECO
on r17's routed top (run revb3: 221 of 1,500 cells, no flop, proved equivalent
with scan held inactive, clock sinks within 0.64 ps), gives SIGNOFF OPEN in
its own whole sign-off (29 checks pass), on the same throughput goal. Both
misses and rev B's throughput row are listed in `signoff/pending`. Release 1.0
is not declared: a run under `--release` cannot pass while the throughput goal
is open, and none was made. Commits after 85e78fc add trials to the bench's
`regs` run and to the slice lane bench, a script fix and documents, and leave
the RTL, constraints and layout scripts unchanged. CI runs the bench, coverage
and mutant checks on them.

**RTL freeze.** The RTL was first frozen at commit cb38d7f and is frozen again
at commit 33b19cf, after revision 2 (update issue on both control-block banks,
made because the top's sign-off run r14b missed the throughput goal) and a
fix of the intake that a unit bench found. The outlines stay as they were
frozen: the slice at 170 x 221 um (1:1.3) and the block at 823 x 494 um (5:3),
with 11.87 um channels between slice columns and 11.74 um between the rows.
From here on an RTL change needs a reason from a report, a review or a failing
test.

![Routed top, 823 x 494 um, six slices in two rows of three with their SRAMs, drawn up to M3 (run r17, picture made by make pictures)](doc/images/shuffle_txs_routed.png)

## Targets and results

Figures name their run in `runs/`. "Sign-off" means the `signoff` command's
own figure, from the whole runs of r17 (rev A, commit 85e78fc) and revb3
(rev B, same commit). Bench figures are from the bench of 85e78fc in those
runs.

| Target | Specification | Rev A (r17) | Rev B (revb3) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | slice PASS; top OPEN on the throughput goal | OPEN on the throughput goal, 29 checks pass |
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +50.2 ps, fast hold +9.9 ps | same slice |
| Clock, top | as above; ACK 400 ps and descriptors 420 ps at rev A, 560 and 530 ps at rev B | setup +37.7 ps, fast hold +28.3 ps in `func`; shift-mode output hold +6.0 ps | setup +37.7 ps, fast hold +26.0 ps in `func_revb`; shift-mode output hold +5.6 ps |
| Clock, flat | as above | setup +43.2 ps and hold +31.9 ps at the slow corner, hold +10.0 ps at the fast corner (own check) | not run |
| Slice clock pin | 310 ps, 325.5 ps with the 5% late derate | 297.6 to 315.2 ps (own flat check) | within 0.00 ps of rev A |
| Insertion cap and skew through the hierarchy | 595 ps, 100 ps | 564.9 ps and 58.6 ps (own flat check) | sinks within 0.64 ps of rev A |
| Insertion inside a slice | 230 ps | mean 213.0 ps, skew 30.3 ps | same slice |
| Slice cells | planned 24,000 | 66,934 (13,929 flops) after synthesis | same |
| Top's own cells | planned 15,000 | 31,670 (11,024 flops) after synthesis | 221 changed by the ECO |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | same |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, **54.53%** routed, open | same |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, channels 11.87 and 11.74 um | same |
| Bench coverage | 90% of lines and branches | slice 99.86% and 98.93%, top 99.67% and 98.17% | same bench and RTL, same figures |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 90.0% and 75%, top 86.7% and 70% | top 86.7% and 70% |
| Events in | 2 per cycle | **1.9775**, open | same RTL |
| Descriptors out | 1 per cycle | 1.0000 | same RTL |
| Slice updates | 1 every 2 cycles | 0.5000 in one bank, 0.7277 over both banks | same RTL |
| ACK to calendar bit | 24 cycles at most | 23 at most over all bench runs (RTL assertion); 25 seen in a unit bench trial with frequent rewinds in one bank | same RTL |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | same RTL |
| SLVT share | 32% of cells at most | 8.08% of the block (slice 6.90%) | not run |
| Static IR drop | 0.5% in a slice, 1.5% at the top | slice 0.27% / 0.23%, top 0.87% / 1.06% (VDD / VSS) at 306.1 mW | 0.87% / 1.06% at 306.2 mW |
| DRC | none | 0 at both levels, on the windows that sign-off draws | 0, on the windows that sign-off draws |
| Rev B cell changes | at most 1,500, no new flop | -- | 221 (109 added, 93 resized, 19 moved, 0 removed), no flop |
| Scan | chains balanced within 10% | 12 chains of 7,882 to 7,884 flops, shift simulation passes | same chains |
| Unknown outputs after reset | none | none in 1,544 cycles at the top, 800 at the slice | same RTL |

SRAM timing and power rest on typical-only views with a 10% derate, so every
figure on a path to or from an SRAM is an estimate.

Open and listed: the throughput goal (both revisions), the slice's routed
utilization and its placed utilization in the floorplan check. Known
weaknesses: the ACK-to-calendar limit is not guaranteed under frequent
rewinds in one bank (see the microarchitecture guide), one slice mutant
(`now[27]`, reachable only after 2^27 cycles) survives every bench, and DRC
ran on the windows that sign-off draws at each level, not on the whole die.

## Hand-off

`make handoff` writes, for each revision under `build/handoff/rev_a` and
`build/handoff/rev_b`: the GDS with the slices merged in, the LEF abstract,
Liberty models at the slow and fast corners, the netlist, SPEF for each
corner and the SDC of each mode. None of them is committed. The integration
notes (`doc/integration.rst`) give the pin map of both revisions, the clock
and insertion figures to balance to, the port budgets, the reset timing, the
supply pins, the drop and power figures, the scan chains and a comparison of
the Liberty models with the block's sign-off timing.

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
`.ci/run` calls it. It took 22 minutes with an empty home folder on a clean
clone of 5d92201, where the bench with the later trials gave slice mutants of
93.3% and 80% (90.0% and 70% by the main bench alone) and branches of
99.2%, and the top's figures of r17.

    make signoff

builds the slice from synthesis to GDS and views, then runs the slice's whole
sign-off beside the top's layout (synthesis to its ECO and GDS), then the
top's whole sign-off, which reads the slice's report, and then the project's
own checks (`make own-checks`): SLVT share, outline and channels, flat timing
with insertion and skew at both corners, scan shift through every chain, and
the four-state check after reset. make's status is not zero while an own
check fails, and today the outline check fails on the listed slice
utilization. Layout stages take `THREADS` and `CORES`, and the sign-off runs
take `SLICE_SIGNOFF_JOBS` and `TOP_SIGNOFF_JOBS` (both default to
`SIGNOFF_JOBS`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Run r17 used

    make signoff THREADS=4 CORES=10-13 SLICE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

and took 2 hours on 15 cores with 28.4 GB of memory at most: 2 minutes for
the slice's layout, 36 for its sign-off beside the top's 6-minute layout, 78
for the top's sign-off (mostly DRC) and 4 for the own checks. Run one top
sign-off at a time, because a top run was killed for lack of memory with
three sign-off runs side by side (run r16). The same steps can be run one
after the other with the same `build/`: `make layout-slice`,
`make signoff-slice`, `make layout-top`, `make signoff-top` and
`make own-checks`. Point `build/` at a folder with room (it is not
committed).

Rev B, its sign-off and the hand-off views are built on rev A's routed top:

    make eco-revb gds-revb equiv-revb check-clock-revb
    make signoff-revb
    make handoff

`eco-revb` moves the descriptor pins and repairs their paths
(`flow/eco_revb.tcl`), `equiv-revb` proves rev B's netlist equal to the RTL
with `scan_en` held at 0, and `check-clock-revb` compares every clock sink of
both revisions within 3 ps. `signoff-revb` runs rev B's own configuration
(`signoff/shuffle_txs_revb.toml`). `handoff` writes the views listed above,
and `check-models` compares each revision's Liberty models with its sign-off
timing at a few ports. `make release` runs `make signoff`, rev B and rev B's
sign-off under the release bars; it has not been run.

Other targets: `make route-slice`, `make gds-top`, `make bench-both`,
`make check-clock`, `make scan-sim-top`, `make xcheck-top`, and
`make pictures`, which draws the layout pictures from the routed GDS. The runs table and
the record of each run are in `runs/`, and short excerpts of the sign-off
reports in `signoff/reports/`.
