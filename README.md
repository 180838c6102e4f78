# SHUFFLE-TXS

SHUFFLE-TXS is the transmit scheduler and congestion-control engine of an
800GbE TCP offload NIC. It takes two streams of ACK events and a stream of
doorbells, keeps NewReno and CUBIC congestion state and pacing for 3,072
connections, and issues up to one send descriptor per cycle. It is built in
ASAP7 at 937.5 MHz as six hardened slices of 512 connections each (four
control-block and two calendar SRAMs per slice) under a top level that holds
the event distributor, the send selector and the AXI4-Lite registers.

**Release 1.0 rests on commit c72e6a8 (run rel1), and was not signed
off.** The release run built both revisions from a clean checkout with
an empty `build/` and gave **SIGNOFF PASS** under `--release` on the slice,
the top and rev B, but the project's flat clock check failed there, and a
unit bench trial showed that the ACK-to-calendar limit of 24 cycles was not
guaranteed. Release 1.1 has not been run.

**Revision 6 (commit 236863c) is laid out, and run r26 gives the record
sign-off of the slice, the top and rev B on it: SIGNOFF PASS on the slice and
the top, SIGNOFF PASS on rev B.** Each control-block bank of a slice has a
slot scan of its own, so a slice with due work in both banks retires one
update per cycle and two slices supply one descriptor per cycle. A scan hit
dropped for a pending event of its connection rides that event's update, and
the head rewind rides the next update of its connection, so a connection's
own events never hold its sends or rewinds back. The core reset pin's
two-cycle exception covers only its fall through the internal resets, and
the top's clock tree aims at the slice's own insertion, with its register
sinks clustered within 40 um and its trunk clear of the distributor's
crowded rows. The project's flat clock check passes on sign-off's
extraction. These are not release runs: no run under `--release` has been
made on revision 6.

Open, each listed in `signoff/pending` with its figure, or below:

- An ACK behind a third chained entry of its connection reaches its calendar
  bit in 28 cycles (unit `chain`, design review R6-1).
- The slice fills 53.4% of its core when placed, against the floorplan
  check's 53.0%, and 54.50% routed, against the outline check's 52% +/- 2,
  with the outline frozen.
- Slice mutants by the design's own bench alone, which is what binds at a
  release: 73.3% of the all draw against 85% and 65% of control against 70%
  (run r26). The slice timing bench and the lane bench bring them to 90% and
  80%, which is what a non-release sign-off counts, so a release run would
  fail there.

Known weaknesses: a send owed to a follower that leaves the pending table as
it joins its leader's update waits for a new scan hit (design review R8-1),
some mutants survive the top-level bench and are caught only by unit benches
or argued (see `tb/README.rst` and `tests/unit/README.rst`), and DRC ran on
the windows that sign-off draws at each level, not on the whole die.

**RTL freeze.** The RTL was first frozen at commit cb38d7f and again after
each revision, now at 236863c after revision 6 (see the specification's "RTL
freeze"). The outlines stay as they were frozen: the slice at 170 x 221 um
(1:1.3) and the block at 823 x 494 um (5:3). An RTL change needs a reason
from a report, a review or a failing test. No ECO or metal-change script was
retired by runs r24 to r26: the top's ECO and rev B's ECO run on the new
layout as before.

![Routed top, 823 x 494 um, six slices in two rows of three with their SRAMs, drawn up to M3 (run r26, picture made by make pictures)](doc/images/shuffle_txs_routed.png)

## Targets and results

Figures name their run in `runs/`. "Sign-off" means the `signoff` command's
own figure from the record runs of run r26 (revision 6, commit 236863c, with
the flow of commit a719242), and the own checks' figures are from the same
layouts. Release 1.0's figures are in `runs/rel1.rst`.

| Target | Specification | Rev A (r26) | Rev B (r26) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS under `--release` | slice PASS (28 checks), top PASS (29 checks), not under `--release` | PASS (30 checks), not under `--release` |
| Clock, slice | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps | setup +37.2 ps, fast hold +10.6 ps | same slice |
| Clock, top | as above; ACK 400 ps and descriptors 420 ps at rev A, 560 and 530 ps at rev B | setup +40.0 ps (slice 1's `cand_data[1]` into the selector), fast hold +20.1 ps in `func` and `shift` (an AXI4-Lite read index into a status snapshot register) | setup +40.0 ps (the same path as rev A), fast hold +20.1 ps in `func_revb` |
| Clock, flat | as above | setup +32.1 ps and hold +25.5 ps at the slow corner, setup +227.7 ps and hold +10.5 ps at the fast corner (own check) | no sink past rev A's by 3 ps (flow's extraction) |
| Slice clock pin | 310 ps, 325.5 ps with the 5% late derate | 309.3 to 320.3 ps (own flat check) | as rev A |
| Insertion cap and skew through the hierarchy | 595 ps, 100 ps | 589.7 ps and 73.5 ps (own flat check) | 0 of 15,665 sinks past the 3 ps limit |
| Insertion inside a slice | 230 ps | mean 219.5 ps, port skew 17.4 ps | same slice |
| Slice cells | planned 24,000 | 67,153 (14,277 flops) after synthesis | same |
| Top's own cells | planned 15,000 | 42,838 after synthesis | 181 (flow's count) changed by the ECO |
| Slices | 8 planned, 6 accepted | 6, see the specification's "Size and slice count" | same |
| Slice outline and utilization | 1:1.3 at 52% | 170 x 221 um, **54.50% routed, open** (own check, 52% +/- 2) | same |
| Block outline | 5:3, channels at most 12 um | 823 x 494 um, channels 11.87 and 11.74 um | same |
| Bench coverage, own bench | 90% of lines and branches | slice 99.7% and 99.1%, top 99.6% and 98.5% | 99.6% and 98.5% |
| Mutants caught | 85% of 30, 70% of 20 in control, by the own bench at a release | slice 90% and 80% with its extra benches (**73.3% and 65% by the own bench, short of a release**), top 90% and 80% | 90% and 80% |
| Events in | 2 per cycle | 2.0000 | 2.0000 |
| Descriptors out | 1 per cycle | 1.0000 | 1.0000 |
| Slice updates | 1 every 2 cycles | 0.5000 in one bank, 1.0000 over both banks | same |
| ACK to calendar bit | 24 cycles at most | checked by an RTL assertion in every bench run; 24 at most in the update control unit bench, except **28 behind a third chained entry, open** | same RTL |
| Candidate to descriptor | 5 cycles at most | never exceeded (RTL assertion) | same RTL |
| SLVT share | 32% of cells at most | 11.08% of the block (own check) | not counted on rev B's DEF in run r26 |
| Static IR drop | 0.5% in a slice, 1.5% at the top | slice 0.26% / 0.27%, top 0.88% / 1.03% (VDD / VSS) | 0.88% / 1.03% |
| Power | workload at the typical corner | slice 48.9 mW, top 313.2 mW | 313.3 mW |
| DRC | none | 0 at both levels, on the windows that sign-off draws | 0, on the windows drawn |
| Rev B cell changes | at most 1,500, no new flop | -- | 181 by the flow's count (107 added, 65 resized, 9 moved), none removed, no flop; proved equivalent with `scan_en` at 0 |
| Scan | chains balanced within 10% | 12 chains of 8,442 to 8,444 flops, shift simulation passes with no mismatch | same chains |
| Unknown outputs after reset | none | none at the top or the slice (own four-state check) | same RTL |

SRAM timing and power rest on typical-only views with a 10% derate, so every
figure on a path to or from an SRAM is an estimate.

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
`.ci/run` calls it. It passed in 24 minutes 13 seconds with an empty home
folder on a clean clone of commit c08c78b (run r26's slice and top records),
beside rev B's sign-off, with the unit `chain` and the placed utilization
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
on the same layouts (run r26 did so for the slice, the top and rev B of
revision 6); the layouts repeat exactly at the same `THREADS` (8 in runs r22
to r26; a new machine gave the same top database in run r25). Run r17 used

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
