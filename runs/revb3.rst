revb3: the rev B I/O ECO on rev A's run r17, and rev B's whole sign-off
=======================================================================

revb3 ran the rev B scripts, unchanged since revb1, on the routed top of run
r17, in the clean checkout of 85e78fc that had just run ``make signoff``,
with 8 threads::

  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=0-7
  make signoff-revb TOP_SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

The descriptor pins moved by query as before (130 pins from M4 on the east
edge to M5 on the north edge, x 769.212 to 781.596 um, pitch 0.096 um)::

  revb: rev A slow setup -50.4 ps, hold 62.7 ps
  revb: pins moved slow setup -75.8 ps, hold 62.7 ps
  revb: repaired slow setup 50.1 ps, hold 62.9 ps
  revb: cells added 109, resized 93, moved 19 (221 of 1500), removed 0; fill cells changed 2705
  revb: 2 of 982 clock nets have new wires
  revb: extracted slow setup 50.1 ps, hold 62.9 ps
  revb: extracted fast setup 237.8 ps, hold 26.4 ps

============================================  ===============  ===============
Figure                                        r17 (rev A)      revb3 (rev B)
============================================  ===============  ===============
Cells added / resized / moved / removed       --               109 / 93 / 19 / 0
Flops added                                   --               0
Nets routed again                             --               399
Clock nets with new wires                     --               2 of 982
Flow: setup / hold, functional mode           +55.0 / +30.5    +50.1 / +26.4
Sign-off: setup, functional mode, slow        +37.7            +37.7
Sign-off: hold, functional mode, fast         +28.3            +26.0
Sign-off: output hold, shift mode, fast       +6.0             +5.6
Worst clock sink difference                   --               0.64 ps
Worst difference at the slice clock pins      --               0.00 ps
============================================  ===============  ===============

Rev A's figures are under rev A's budgets and rev B's under its own. Before
the ECO, rev A's database read -50.4 ps in rev B's functional mode, because
of the tighter ACK and descriptor budgets. The two clock leaf nets
``clknet_leaf_119_core_clk`` and ``clknet_leaf_164_core_clk`` were routed
again because moved or resized register pins sit on them. The worst sink
moved by 0.64 ps (late arrival at ``u_selector.desc_data_q[2]``).

Checks
------

- ``make equiv-revb``: the netlist is proved equal to the unchanged RTL with
  ``scan_en`` held at 0 (equivalent, registers free, six slice boxes compared
  at their pins).
- ``make check-clock-revb``: 11,030 sinks at the slow corner on each
  revision's own extraction, none past 3 ps.
- Rev B's whole sign-off: ``SIGNOFF OPEN shuffle_txs_revb (not signed off): 29 passed; open:
  goals``, in 80 minutes at 14 jobs. The open goal is the throughput goal, as
  in rev A, since the RTL is the same. ``frozen`` finds no change to the
  logic, the clock tree or the outline, the ECO goal reads 221 cells against
  1,500, and DRC finds no violation on the 830 windows that it draws.

Some lines of the report::

  PASS  slack        setup/func_revb/SS 0.037725 ns, u_selector.cmpl_data_q[58] to u_slice_1/cmpl_data[58]
          output_setup/func_revb/SS 0.1226 ns, u_selector.desc_data_q[35] to desc_data[35]
          hold/func_revb/FF 0.025956 ns, u_selector.desc_data_q[36] to u_selector.desc_data_q[7]/SI
          output_hold/shift_revb/FF 0.005631 ns, u_axil_regs.awready_q to s_axil_awready
  PASS  frozen       logic, clock_tree, outline: 0 changes
  PASS  power        306.2 mW on the run test=workload, mode func_revb, corner TT
  PASS  ir           drop/VDD 0.86771 %, drop/VSS 1.0634 % (at most 1.5)
  OPEN  goals        bench_events_per_cycle 1.9775 (at least 2); eco_cells_changed 221 (at most 1500)

Not run or open
---------------

- Rev B is not signed off: its only open item is the throughput goal, listed
  for ``shuffle_txs_revb`` in ``signoff/pending``.
- No run was made under ``--release``.
