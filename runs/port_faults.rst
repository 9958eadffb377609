==============================================
Two faults at the ports: release 3.2's layouts
==============================================

Release 3.2 mends two faults of the RTL that were seen at the ports on both
tracker sizes. A response transferred one edge after the response that freed
its entry found the entry still valid, since ``valid_q`` falls a cycle after
the entry is done, so it was neither applied nor logged. The response channels
now take ``entry_valid`` with the entries that free in that cycle masked off.
The bank rule read stage S's valid before the block in W cancelled the request
there, so a head of that bank lost a cycle. ``s_valid`` now shows the live
request in S. The ``cases`` run checks both, at 32 and 24 entries, and failed
on release 3.1's RTL with 13 errors (12 stale responses and one home read a
cycle late) in both simulators.

The bank fix changes only when requests issue under contention, and it moves
the bench figures: 913 to 917 and 533 to 538 per 1,000 cycles, and the
slow-home waits from 271, 266 and 451 to 299, 290 and 335 cycles. The
snoop latency (7 cycles) and the queue wait (32) are unchanged.

Both mends change the netlist, so both tiles were laid out again from the
RTL, with release 3.1's floorplans, settings and thread counts (eight and
seven). An ECO on release 3.1's routed databases was not taken: the response
mend needs a gate on each of the 40 entries' valid bits ahead of both
channels' checks, beyond the spares within reach of the response decode, and
it would have needed an ECO configuration for each tile and grade.

Runs
====

Each run went to GDS unless its global route ended with overflow (``make
finish`` of the tile), and then through ``make clock-check``. The ECO column
gives the routed ECO's worst slack after its repair, at SS at 1 GHz on the
router's extraction. The clock check's figures are at SS: the latest
register's insertion (bound 270 ps), the tree's skew (50 ps) and the macros'
spread after the routed trim (20 ps).

========  =======  ============================================  ========  ============  ======================
run       tile     change                                        overflow  routed ECO    clock check at SS
                                                                           setup, hold   (insertion, skew,
                                                                                         macros)
========  =======  ============================================  ========  ============  ======================
ports_1   2.0      release 3.1's scripts                         0         +11.2, +4.1   not run
ports_1   compact  release 3.1's scripts                         3         n/a           n/a
ports_2   2.0      branches tuned on extraction estimates        0         +11.6, +4.1   270.9, 47.6, 19.3
ports_3   compact  the placer's routability target at 0.85       0         n/a           n/a
ports_4   2.0      as ports_1                                    0         +11.2, +4.1   272.9, 48.5, 19.5
ports_5   2.0      spares off the tree, then on a near leaf      0         +15.0, +4.1   269.6, 124.6, 5.6
ports_5   compact  as above                                      2         n/a           n/a
ports_6   2.0      far spares on branches from any node          0         +11.3, +4.2   264.8, 61.5, 56.7
ports_7   2.0      as ports_6, from the balanced tree only       0         +22.5, +4.2   275.0, 57.0, 6.5
ports_8   2.0      spares on the tree, far ones moved to         0         +12.2, +4.2   256.5, 52.4, 29.2
                   branches after the other branches
ports_9   2.0      as ports_8, before the other branches         0         +10.8, +4.1   274.6, 50.3, 22.1
ports_10  2.0      spare-only leaves fed from the root           2         n/a           n/a
ports_11  2.0      as ports_10 with eight stages, and M4 and M6  0         +5.5, +3.8    255.7, 40.6, 16.1
                   held back 10% from the global router
ports_11  compact  as above                                      0         +34.6, +4.0   230.4, 25.9, 6.2
========  =======  ============================================  ========  ============  ======================

Overflow is in gcell edges over the global router's adjusted capacity at the
end of its step, each by one track with free tracks beside it. A route with
any was not routed in detail. ports_1 and ports_4 are the same layout; ports_1
ran no clock check, and its routed trim left the macros 20.5 ps apart on the
router's extraction. ports_3 was not routed: its cure did not hold once the
tree changed (ports_5). ports_11 is release 3.2's layout of both tiles.

Release 2.0's tile: the gap's spare flip-flops
==============================================

ports_1 and ports_4 routed release 2.0's tile with release 3.1's scripts, and
the clock check failed on one item:

.. code-block:: text

   SS clk: 7844 registers, latency 184.9 to 272.9 ps, mean 239.5, tree skew 48.5 ps
   SS clk: macros -103.2 to -83.6 ps from the mean, spread 19.5 ps, window 20.0 ps
   FAIL SS clk: insertion 272.9 ps over 270.0

The latest registers were the 13 spare flip-flops of the central gap, 33 ps
after the mean, and the next were a tracker entry's at about 254 ps. They are
the gap's only ungated sinks, and the tree builder gave them two leaves of
their own, fed through a chain that runs from the root in the north gap to
the south of the band and back up (``clkbuf_0_clk`` at (72, 136) um,
``clkbuf_1_0__f_clk`` at (103, 26), ``clkbuf_2_2_0_clk`` at (117, 52),
``clkbuf_4_5__f_clk`` at (72, 103), ``clkbuf_leaf_37_clk`` at (147, 121)).
Tuning the branches on the extraction rules' estimates, as the compact tile
does (ports_2), left the same leaves 1 ps fewer over the bound.

ports_5 to ports_9 moved the spares in other ways, and each broke another
item. Kept off the tree and joined to the nearest leaf, the spares took a
leaf 106 ps early, and the tree builder's new tree had 124.6 ps of skew.
Branches of their own, fed from whatever node came nearest the mean, loaded
the macros' branches (ports_6) or nodes in the middle of the tree, whose
subtrees then came up to 20 ps later (ports_7 to ports_9). ports_10 feeds each
leaf that drives spare flip-flops alone from the root, which is common to
every register, through a chain of small buffers, so that no register moves
against another; six buffers reached 207 and 210 ps against the mean's
248 ps, and eight reached 236 and 240 ps (ports_11). That is the flow's
step now (``flow/scripts/cts_done.tcl``, *Snoop-filter slice: specification*,
spare cells).

Global routes
=============

The compact tile's global route ended over the adjusted capacity in three of
its four runs before ports_11, and release 2.0's in ports_10, by one track on
two to six gcell edges, always with free tracks beside them. The edges lay on
the horizontal M4 and M6 at the mouths of the gap and of a channel, and
moved with every change. The totals were no higher than release 3.1's: the
compact tile used 23.6% of all tracks against release 3.1's 24.1% on the same
scripts, which routed clean. Giving the router 100 rounds in place of 30
changed nothing, since it stopped after six. ports_11 holds back 10% of M4
and M6 from the global router in place of 15%
(``flow/scripts/global_route_setup.tcl``); both tiles' global routes ended
without overflow and their detailed routes with no violation.

.. code-block:: text

   [INFO GRT-9011] Tightest area (131.1, 21.7) (133.4, 23.9) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9011] Tightest area (122.0, 46.7) (124.3, 49.0) um: 117% of what detailed routing can fill; 1.2% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

The first line is release 2.0's tile, the second the compact tile's, whose
mouths stand fuller against the smaller reserve.

ports_11's clock check at SS:

.. code-block:: text

   SS clk: 7844 registers, latency 188.8 to 255.7 ps, mean 241.5, tree skew 40.6 ps
   SS clk: macros -103.7 to -87.6 ps from the mean, spread 16.1 ps, window 20.0 ps
   CLOCK CHECK SS PASS
   SS clk: 7844 registers, latency 154.4 to 230.4 ps, mean 213.5, tree skew 25.9 ps
   SS clk: macros -80.6 to -74.4 ps from the mean, spread 6.2 ps, window 20.0 ps
   CLOCK CHECK SS PASS

Sign-off
========

record_4 ran each configuration's whole sign-off with ``--record`` on
ports_11's layouts (``signoff run ... --record``, eight threads for release
2.0's tile and seven for the compact tile), and each ended with ``SIGNOFF
PASS``, 28 checks passed and ``record`` not applicable while it is written:

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_compact_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============  ==============  ==============
figure                      2.0, 800 MHz    2.0, 1 GHz      compact, 800    compact, 1 GHz
==========================  ==============  ==============  ==============  ==============
setup at SS                 +91.3 ps        +4.3 ps         +128.1 ps       +41.1 ps
hold at FF                  +3.8 ps         +3.8 ps         +3.3 ps         +3.3 ps
power at TT                 46.10 mW        57.33 mW        45.76 mW        56.92 mW
static drop, worst rail     1.82%           2.27%           1.76%           2.19%
cell area                   5,605.3 um2     the same        5,570.6 um2     the same
placed cells                31,908          the same        31,928          the same
==========================  ==============  ==============  ==============  ==============

Against release 3.1's record (route_9 and record_3), setup at SS at 1 GHz
fell from +22.4 to +4.3 ps on release 2.0's tile, where the ``ord_data``
outputs bind. Their branches take the tree node whose arrival comes nearest
90 ps before the mean, and the nearest came 44 to 53 ps before it. Hold at FF
rose from +2.2 to +3.8 ps there, and the compact tile's setup at 1 GHz fell
from +42.9 to +41.1 ps and its hold from +3.4 to +3.3 ps.

The own checks passed on both tiles in ``make signoff-own`` and ``make
equivalence-final`` of ports_11's layouts, except that the compact tile's
floorplan check first failed its 62% floor:

.. code-block:: text

   utilization at floorplan 61.94%, aspect 1.6000, gap 25.06 um, SLVT 4089 of 30919 cells
   FAIL floorplan utilization 61.94%, under the tile's 62.0%

The compact outline is fixed by the specification's compact limits, and the
new netlist is 33 um2 smaller (15,704.6 um2), so the floor now stands at
61.9% and the README lists the 62% target as unmet. Release 2.0's tile fills
54.30% of its core.

The seed regression passed on the RTL and on both routed netlists at both
grades (*Seed regression*). Not run on release 3.2's layouts: the hand-off
views' read with the chip's derate, whose figures in the integration notes
are release 2.0's.
