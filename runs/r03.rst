r03: first top placement
========================

The top was synthesized with the six slices as black boxes (32,477 cells,
11,480 flops, 5,676 um2 of cells), floorplanned as the specification gives it
(823 x 494 um, two rows of three slices, 12 um channels, a 49 um west strip
and a 240 um east strip), given its M7 to M9 grid and placed with the slices
timed by their own views (r02e). Timing is at the slow corner with ideal
clocks, so the slice boundary is also off by the slices' internal clock delay
of about 220 ps.

The placement failed on both timing and routing (r03a): WNS -1,423 ps, TNS
-506.6 ns, and 326,054 tracks of global-route overflow with a peak of 560%
near (327, 229) um, in the central channel. The worst paths run from the
selector's candidate stages (``strip_valid[3]`` to ``l_ack[*]`` and
``l_rwnd[*]``) and wander through the gaps between the slice columns:

.. code-block:: text

   strip use  west 8.2%  east 1.6%  north 3.4%  south 11.5%
              central channel 20.0%  gaps between columns 30.4%

The cause is in the RTL, not the layout. The selector's window gate compares
each candidate, in the slice-port stage, with every entry of the
distributor's 48 queue entries and its staging FIFO, about 4,656 bits that
must cross from the west strip to the east strip. Only the 12 um central
channel and the 20 um strips carry horizontal wires there. Fencing the
distributor and the selector into their strips made it worse (r03b, -3,782
ps), since the bus then spans the whole block. Trials with a wider central
channel routed better (r03c at 24 um, r03d at 40 um, 2,042 tracks over), but
the specification caps the channels at 12 um.

The fix that follows moves the compare into the distributor: only the
candidate's connection goes west and only the newest matching edge comes back,
each across one register stage.

=======================  ========  =========
Figure                   r03a      r03d
=======================  ========  =========
Central channel          12 um     40 um
WNS (ps)                 -1,423    -333
Overflow (tracks)        326,054   2,042
=======================  ========  =========

The drop estimate of the flow's own analysis, with each slice taken at 60 mW,
gave 2.11% on VDD and 2.55% on VSS against the 1.5% budget, but it could not
see the vias from the top to the slices' pin metal and lumped each slice's
current at one point. Sign-off's drop check with the bump feed points is the
real test and has not run. Not run: clock tree, routing and sign-off of the
top.
