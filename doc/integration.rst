SHUFFLE-TXS integration notes
=============================

SHUFFLE-TXS is delivered as a hardened block for the chip top: a GDS, a LEF
abstract, a Liberty timing model for each corner, the netlist, its parasitics
and the SDC of each mode. This guide gives what you need to place it, clock
it, feed it and time it.

Outline and pins
----------------

The block is a 5:3 rectangle of 823 x 494 um, frozen with the RTL (see the
specification's "RTL freeze"). Pins are on these edges:

=========================  ===================================================
Interface                  Edge
=========================  ===================================================
``ack0_*``, ``ack1_*``     West
``db_*``                   West
``desc_*`` (rev A)         East, at its north end
``desc_*`` (rev B)         North, east half
``s_axil_*``               South
``scan_*``                 South
Clocks and resets          Southwest corner
=========================  ===================================================

Signal routing inside the block uses M1 to M7. M8 and M9 carry power.

Clocks
------

``core_clk`` comes from the MAC clock region and enters at the southwest
corner. ``ctl_clk`` must be ``core_clk`` divided by two, rising with every
other rising edge of ``core_clk``, and is timed with it as one synchronous
family. Balance neighbouring logic to the block's insertion delay, which is
budgeted at 595 ps at the slow corner, with at most 100 ps of skew through the
hierarchy. The port budgets of the interface assume that balance. The top's
registers are clocked at a mean of 524 ps (``core_clk``) and 512 ps
(``ctl_clk``) at the slow corner by sign-off's own measure (run r14b), and
the ports are timed against that mean. Across the hierarchy, with every
slice's own parasitics, the latest register is clocked at 578 ps and the
skew is 50 ps.

Port budgets
------------

===============================  ===========  ===========
Interface                        Rev A (ps)   Rev B (ps)
===============================  ===========  ===========
ACK inputs                       400          560
Doorbell inputs                  450          450
Descriptor outputs               420          530
AXI4-Lite, each way              960          960
Resets and scan                  450          450
===============================  ===========  ===========

Each figure is the delay outside the block, counted from the mean clock
arrival at the block's port registers. Ports are driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Power
-----

The block takes its supply from M8 and M9 straps that the chip's bumps feed.
Its static drop budget is 1.5% at the top level and 0.5% inside each slice,
assuming feed points on a 50 um pitch for each rail. A coarser bump pitch must
be checked again at the chip level. The SRAMs are taken at 3 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram7_64x256``.

Test
----

There are ``2 * NUM_SLICES`` scan chains, 12 in the delivered block, each
with its own ``scan_in`` and ``scan_out`` bit and a shared ``scan_en``. In
shift mode the tester drives ``scan_clk`` (10 ns) on both clock ports.
