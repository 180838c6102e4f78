# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues up to one send descriptor per cycle. It is built in
ASAP7 at 937.5 MHz as six hardened slices of 512 connections each (four
control-block and two calendar SRAMs per slice) under a top level that holds
the event distributor, the send selector and the AXI4-Lite registers.

**Release 1.0 rests on commit c72e6a8 (run rel1), and the design is not
signed off.** The release run built both revisions from a clean checkout with
an empty `build/` and gave **SIGNOFF PASS** under `--release` on the slice
(`txs_slice`), the top (`shuffle_txs`) and rev B (`shuffle_txs_revb`), but
the project's flat clock check failed there (latest register 617.8 ps
against 595 ps, skew 103.0 ps against 100 ps), and a unit bench trial showed
that the ACK-to-calendar limit of 24 cycles was not guaranteed.

**Revision 5 (commit c9f0898) is laid out but not released; release 1.1 has
not been run.** Revision 4 ordered update control's pending events by
deadline. Its unit benches then found two sequences that still broke the ACK
limit (28 and 32 cycles), and its slice sign-off failed the update capacity
goal (0.4794 updates per cycle against 0.5, run r22's record). Revision 5
gives a leader the deadline of the ACKs behind it, lets an ACK follower join
its leader's update also behind a doorbell, stalls a bank on its insertion
buffer only with two or more entries buffered (12 entries per calendar macro,
up from 8), and issues an entering ACK in a decide cycle that its
connection's held scan hit would leave empty. The update control unit bench
now builds every worst case of the microarchitecture guide's bound, each
seen to fail on the old priority, and reaches 24 cycles at most, and the
hot-slice run reads 0.5000 updates per cycle. Run r23 built revision 5 from
a clean checkout of commit 1fc6ae1 with an empty `build/` and ran the record
sign-off of each configuration on it. A release run compares its figures with
`runs/signoff.csv`, which held release 1.0's figures until r23 wrote its own,
and sign-off refuses to record in a release run, so the release of revision 5
is still to be run. It cannot give SIGNOFF PASS while the slice's mutant score
by its own bench fails, because the top's levels check needs the slice's
PASS.

Open on revision 5, each listed in `signoff/pending` with its figure:

- An ACK behind a third chained entry of its connection reaches its calendar
  bit in 28 cycles (unit `chain`, design review R6-1).
- The flat clock check misses on the flow's extraction of run r22: latest
  register 602.1 ps against 595 ps at a distributor queue entry behind its
  clock gate, skew 86.0 ps. The tree-stage trials of run r21 did not bring
  the gated branches in.
- Slice mutants: 83.3% of the all draw against 85%, and by the design's own
  bench, which binds at a release, 80.0% of all and 65% of control (run r22's
  bench check). The top passes both draws.
- The placed slice fills 53.2% of its core against the floorplan check's
  53.0%, with the outline frozen.

A rewind held while ACKs of its connection keep arriving (design review R5-2
and R6-9) is a liveness weakness with no limit or test.

**RTL freeze.** The RTL was first frozen at commit cb38d7f, again after
revisions 2, 3 and 4, and is frozen now at c9f0898 after revision 5 (see the
specification's "RTL freeze"). The outlines stay as they were frozen: the
slice at 170 x 221 um (1:1.3) and the block at 823 x 494 um (5:3). An RTL
change needs a reason from a report, a review or a failing test.

![Routed top, 823 x 494 um, six slices in two rows of three with their SRAMs, drawn up to M3 (run r23, picture made by make pictures)](doc/images/shuffle_txs_routed.png)

## Targets and results

Figures name their run in `runs/`. "Sign-off" means the `signoff` command's
own figure from the record runs of run r23 (revision 5, a clean checkout of
commit 1fc6ae1), and the own checks' figures are from the same layouts. Release
1.0's figures are in `runs/rel1.rst`.

| Target | Specification | Rev A (r23) | Rev B (r23) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS under `--release` | slice OPEN (27 checks pass, mutants open), top OPEN (28 pass, open on the slice's level) | OPEN (29 checks pass, open on the slice's level) |
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +47.4 ps, fast hold +11.0 ps | same slice |
| Clock, top | as above; ACK 400 ps and descriptors 420 ps at rev A, 560 and 530 ps at rev B | setup +11.6 ps, fast hold +24.3 ps | setup +19.5 ps, fast hold +26.3 ps in `func_revb`; `desc_ready` paths +58.3 ps |
| Clock, flat | as above | setup +18.3 ps and hold +28.4 ps at the slow corner, setup +267.9 ps and hold +11.0 ps at the fast corner (own check) | not run |
| Slice clock pin | 310 ps, 325.5 ps with the 5% late derate | **319.7 to 334.7 ps, open** (own flat check) | within 0.140 ps of rev A (flow's extraction) |
| Insertion cap and skew through the hierarchy | 595 ps, 100 ps | **603.1 ps, open**, and 76.1 ps (own flat check) | sinks within 0.902 ps of rev A (flow's extraction) |
| Insertion inside a slice | 230 ps | mean 203.5 ps, port skew 9.7 ps | same slice |
| Slice cells | planned 24,000 | 67,121 (14,122 flops) after synthesis | same |
| Top's own cells | planned 15,000 | 42,732 after synthesis | 458 changed by the ECO |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | same |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, **54.40% routed, open** (own check, 52% +/- 2) | same |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, channels 11.87 and 11.74 um | same |
| Bench coverage, own bench | 90% of lines and branches | slice 99.2% and 97.7%, top 99.5% and 98.2% | 99.5% and 98.2% |
| Mutants caught | 85% of 30, 70% of 20 in control, by the own bench at a release | slice **83.3% and 75%, open** (80.0% and 65% by the own bench), top 86.7% and 85% | 86.7% and 85% |
| Events in | 2 per cycle | 2.0000 | same RTL |
| Descriptors out | 1 per cycle | 1.0000 | same RTL |
| Slice updates | 1 every 2 cycles | 0.5000 in one bank, 0.7104 over both banks | same RTL |
| ACK to calendar bit | 24 cycles at most | checked by an RTL assertion in every bench run; 24 at most in the update control unit bench, except **28 behind a third chained entry, open** | same RTL |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | same RTL |
| SLVT share | 32% of cells at most | 9.32% of the block (own check) | not run |
| Static IR drop | 0.5% in a slice, 1.5% at the top | slice 0.33% / 0.28%, top 0.87% / 0.98% (VDD / VSS) | 0.87% / 0.98% |
| Power | workload at the typical corner | slice 48.4 mW, top 310.4 mW | 310.6 mW |
| DRC | none | 0 at both levels, on the windows that sign-off draws | 0, on the windows that sign-off draws |
| Rev B cell changes | at most 1,500, no new flop | -- | 458 (93 added, 332 resized, 33 moved), 1 removed, no flop; proved equivalent with `scan_en` at 0 |
| Scan | chains balanced within 10% | 12 chains of 8,365 and 8,366 flops, shift simulation passes | same chains |
| Unknown outputs after reset | none | none at the top or the slice (own four-state check) | same RTL |

SRAM timing and power rest on typical-only views with a 10% derate, so every
figure on a path to or from an SRAM is an estimate.

Open and listed in `signoff/pending`: the flat insertion and the slice clock
pins on sign-off's extraction, the slice's mutant score, the slice
utilization over the outline check's band, the placed utilization over the
floorplan check's limit, and the ACK behind a third chained entry. Known
weaknesses: a rewind can wait while ACKs of its connection keep arriving
(design review R6-9), some mutants survive the top-level bench and are
caught only by unit benches or argued (see `tb/README.rst`), the top's setup
margin is 11.6 ps on a path into a slice, and DRC ran on the windows that
sign-off draws at each level, not on the whole die.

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
| `signoff/` | Sign-off configurations, locked limits, the bump feed points and report excerpts |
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
`.ci/run` calls it. It took 19 minutes 40 seconds with an empty home folder
on a clean clone of commit 388258e (revision 5, run r23's records), with the
slice's mutant check open and the unit `chain` and the placed utilization
listed.

    make signoff

builds the slice from synthesis to GDS and views, then runs the slice's whole
sign-off beside the top's layout (synthesis to its ECO and GDS), then the
top's whole sign-off, which reads the slice's report, and then the project's
own checks (`make own-checks`): SLVT share, outline and channels, flat timing
with insertion and skew at both corners, scan shift through every chain, and
the four-state check after reset. make's status is not zero while an own
check fails. Layout stages take `THREADS` and `CORES`, and the sign-off runs
take `SLICE_SIGNOFF_JOBS` and `TOP_SIGNOFF_JOBS` (both default to
`SIGNOFF_JOBS`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. A release compares its
figures with `runs/signoff.csv` and may not write them, so record them first
on the same layouts (run r23 did so for revision 5); the layouts repeat
exactly at the same `THREADS` (8 in runs r22 and r23). Run r17 used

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
sign-off under the release bars. Run rel1 ran its targets one by one with
`SIGNOFF_FLAGS=--release` and took 2 hours 34 minutes (`runs/rel1.rst`). Two
top-sized sign-offs side by side were killed for memory at 48 GB, so run one
at a time.

Other targets: `make route-slice`, `make gds-top`, `make bench-both`,
`make check-clock`, `make scan-sim-top`, `make xcheck-top`, and
`make pictures`, which draws the layout pictures from the routed GDS. The runs table and
the record of each run are in `runs/`, and short excerpts of the sign-off
reports in `signoff/reports/`.

`make check-clock` reads the sign-off runs' netlists and extraction. To run the
same flat clock check on the flow's own databases, give `CLOCK_FROM=flow` with
`TOP_STAGE=cts` (placement estimate of the top's wires) or `TOP_STAGE=eco`
(the flow's extraction). Both corners always run, and the target fails after
them if either failed.
