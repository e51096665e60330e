The spare-cell base: layouts
============================

Release 1.5 lays release 1.3's function out once at both levels with the 1.2 GHz grade's flow and settings at
833.3 ps, adds spare-cell islands at both levels and takes the revision byte of ID from tie-cell pairs at the
top. Every layout here used 8 threads and every sign-off run 8 to 12, on the development build, from the
commits named. The release run's figures are in the run record "Whole sign-off of release 1.5".

Island step
-----------

The islands are placed by ``flow/spare/islands.tcl`` right after the first global placement, the one that the
scan stitching runs without pins. Each island takes the free pair of rows nearest its point, away from taps,
blockages and islands already placed, and is placed fixed. The chains' own placement then runs again with the
islands fixed and the chains take their flops. In the tile every island landed within 0.1 um of its grid point
but for the column at x = 50 um, which a column of taps pushed 1.8 um east. At the top every island landed
within 0.7 um of its point, and the eight revision pairs within 0.15 um of their read-data registers.

::

   [INFO FLW-0932] Placed 15 spare islands.
   [INFO FLW-0906] Stitched 3472 scan flops into 16 chains of at most 217.
   [INFO FLW-0938] Revision bit 0 at (1.674, 124.200), 0.05 um from its read register.
   [INFO FLW-0916] Stitched 4143 clk scan flops into 19 chains of at most 219.
   [INFO FLW-0916] Stitched 95 hclk scan flops into 1 chains of at most 95.

The placed tile's floorplan check counts the islands into the utilization: 59.5% of the L-shape, against
59.1% for release 1.4's placed tile, inside 58% within 2 points, so no island came out. The islands' check
(``make islands-tile``) gives a reach of 14.6 um from the farthest placed cell to an island's centre.

Tile
----

Layout A (scripts of 57135dd) met timing and failed power. Its sign-off run at 833.3 ps gave setup +37.0 ps
and hold +6.7 ps, but 13.615 mW against the 13.38 mW goal. The tree builder had aimed its leaves at the
libraries' 37.5 ps slew and cut the registers into clusters of 20 to 30, where release 1.4's tile had most
leaves at 40 registers and up to 51 ps. That took 221 clock buffers instead of 153, 25 ps more insertion
delay at SS, and 0.49 mW more in the clock cells at the virus (2.71 against 2.22 mW).

::

   [INFO CTS-0018]     Created 221 clock buffers.
   [INFO CTS-0901]  Latency 188.2 - 195.0 ps, skew 6.7 ps, largest slew at a register 40.5 ps, wire 6105 um
   fail power_mw: 13.615 (at most 13.38)

Layout B (6353aeb) aims the leaves at 50 ps (``-max_slew 50`` in the tree's arguments), and the tree came
back to release 1.4's shape: 148 buffers, latency 153.2 to 168.9 ps at SS, 2.25 mW in the clock cells.

=======================================  ==============  =============  =============  =============
figure                                   release 1.4     A, 833.3 ps    B, 833.3 ps    B, 888.8 ps
=======================================  ==============  =============  =============  =============
placed cells                             27,528          27,676         27,622         27,622
cell area (um2)                          3,713.4         3,744.6        3,737.8        3,737.8
utilization at placement                 59.1%           59.5%          59.5%          59.5%
setup at SS, func / shift (ps)           +26.6 / +33.2   +37.0          +34.1 / +41.4  +41.4 / +41.4
hold at FF (ps)                          +7.5            +6.7           +7.6           +7.6
power at the virus (mW)                  13.01           13.62          13.08          12.30
IR drop, VDD / VSS                       0.34% / 0.33%   --             0.40% / 0.35%  0.38% / 0.33%
SLVT share                               17.9%           --             16.2%          16.2%
scan chains, longest                     16, 216         16, 217        16, 217        16, 217
=======================================  ==============  =============  =============  =============

The islands cost 26.9 um2 of cells, 0.44% of the L-shape, and 30 spare flops in the chains, two more on most
chains. The rest of the difference from release 1.4 is placement: the tile's drop rose by 0.06 points, under
the 0.5% share. Layout B's sign-off runs at both clocks fail only ``record``, since the development runs
write no row to ``runs/signoff.csv``.

Top
---

The top is the patched copy synthesized against the base tile's views, with release 1.4's top settings
(release 1.0's strips, H-tree and grid, and a setup aim of 20 ps) and the islands and revision pairs. Top A
stood on tile A and was only timed (setup +39.5 ps, hold +8.7 ps at 833.3 ps). Top B stands on tile B.

=======================================  ==============  =============
figure                                   release 1.4     B, 833.3 ps
=======================================  ==============  =============
synthesized own cells                    13,473          13,510
placed cells                             20,645          21,213
cell area (um2)                          2,964.2         3,056.2
setup at SS / hold at FF (ps)            +36.4 / +7.4    +25.1 / +8.7
power at the virus (mW)                  122.93          123.88
IR drop of the top, VDD / VSS            0.93% / 0.97%   1.06% / 0.93%
SLVT share                               7.6%            7.8%
=======================================  ==============  =============

The islands and pairs cost 44.8 um2 and 16 tie cells at the top, 1.5% of its own cell area, and 50 spare
flops, of which 2 sit on the ``hclk`` chain. Top B's setup, +25.1 ps at SS, is 11 ps below release 1.4's top
and above the +20 ps goal.

Own checks of layout B
----------------------

``make checks-spare-1200`` on the sign-off runs at 833.3 ps: flat setup +33.2 ps and hold +8.5 ps in both modes,
across the tile pins +75.2 and +25.2 ps; skew 37.2 ps at SS and 27.6 ps at FF; the earliest lane input 23.8 ps
after its tile's mean clock arrival at FF (budget 12 ps after), so release 1.2's lane hold budget stays; SLVT
16.2% in the tile and 7.8% at the top; 148 chains of at most 219 flops with all 290 spare flops on them. The
top's final netlist is EQUIVALENT to the patched RTL, and the proof fails on a netlist with one clock gate
rewired.

Not checked here
----------------

Layout A's top was not signed off in full. The top's channels carry no islands, so cells there are up to 91 um
from one, which the plan accepts.
