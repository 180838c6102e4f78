revb2: the rev B I/O ECO on rev A's run r16b
============================================

revb2 ran the rev B scripts of revb1, unchanged, on the routed top of run
r16b (the revision-2 RTL of 33b19cf, the r16 slice and the top ECO at 50 ps of
setup margin), with 3 threads: ``make eco-revb gds-revb equiv-revb
check-clock-revb``. The descriptor pins moved by query as in revb1 (130 pins
from M4 on the east edge to M5 on the north edge, x 769.212 to 781.596 um,
pitch 0.096 um). The same scripts had run once before on r16, whose top was
later replaced by r16b (162 cells changed, setup +9.9 ps on the flow's
extraction).

::

  revb: rev A slow setup -61.0 ps, hold 65.6 ps
  revb: pins moved slow setup -86.3 ps, hold 65.6 ps
  revb: repaired slow setup 33.9 ps, hold 64.2 ps
  revb: cells added 88, resized 103, moved 20 (211 of 1500), removed 0; fill cells changed 2680
  revb: 2 of 988 clock nets have new wires
  revb: extracted slow setup 41.8 ps, hold 52.5 ps
  revb: extracted fast setup 233.6 ps, hold 23.6 ps

============================================  ===============  ===============
Figure                                        r16b (rev A)     revb2 (rev B)
============================================  ===============  ===============
Cells added / resized / moved / removed       --               88 / 103 / 20 / 0
Flops added                                   --               0
Nets routed again                             --               427
Clock nets with new wires                     --               2 of 988
Flow: setup / hold, functional mode           +38.0 / +30.2    +41.8 / +23.6
Worst clock sink difference                   --               0.27 ps
Worst difference at the slice clock pins      --               0.14 ps
============================================  ===============  ===============

Rev A's figures are under rev A's budgets and rev B's under its own, on the
flow's extraction. Two clock leaf nets (``clknet_leaf_119_core_clk`` and
``clknet_leaf_164_core_clk``) were routed again because moved or resized
register pins sit on them. Their sinks moved by at most 0.27 ps.

Checks
------

- ``make equiv-revb``: the netlist is proved equal to the unchanged RTL with
  ``scan_en`` held at 0 (equivalent, registers free, six slice boxes compared
  at their pins).
- ``make check-clock-revb``: 11,030 sinks at the slow corner on each
  revision's own extraction, worst difference 0.274 ps (early arrival at
  ``u_selector.desc_data_q[21]``), 0.136 ps at the slice clock pins.

Not run or open
---------------

- Rev B's sign-off configuration was not run on revb2. Its first partial run
  on the r16 version (lock, size, structure, design, crossings, placement and
  ``frozen`` passed) was stopped to leave memory to rev A's sign-off, after
  rev A's own run had been killed by the kernel for lack of memory with three
  sign-off runs side by side.
- Rev B is not signed off: no whole run of its configuration has been made
  on any rev A database, and its DRC has never run.
- The throughput goal misses as in rev A (same RTL); ``signoff/pending`` has
  a row for ``shuffle_txs_revb``.
