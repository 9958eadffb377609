=======
Closure
=======

route_5 signed off, but several of its results held with no margin or only
until the next build: the outline followed every synthesis, the static drop on
VDD was 2.99% against 3%, hold at FF was +4.0 ps, and the macros' clock
arrivals spread over 65 ps between banks. A third review of the protocol
change also changed the RTL (*Design review*, P2 and P4). This record covers
the fixes and the runs that decided them, up to route_6, the whole sign-off of
``1a7abe7`` from a clean checkout.

Outline
=======

The die (220.266 by 137.666 um) and core (215.946 by 133.920 um) are now set
in the flow's settings, and ``flow/scripts/outline.tcl`` only measures the
synthesized cells and macros against them. It stops above 55% of the core.
The outline was derived at 54%, and the routed block closed at 59% after the
tree and the repairs, with its last tracks of global-route overflow under the
central gap, so a larger share is untested. ``tests/cases/outline/oversize.tcl``
adds 1,500 um2 of cells to the synthesized netlist, and ``make ci-flow-faults``
shows the floorplan stopping on it:

.. code-block:: text

   added 4677 cells, 1500.2 um2
   Error: oversize.tcl, 25 the synthesized cells and macros (17145.5 um2) fill 59.3% of the frozen core, over the limit of 55.0%

The RTL after the third review synthesized to 26,799 cells (26,580 before)
and filled 54.1% of the frozen core. The floorplan check now holds the die and
core to the settings' figures in place of the 54% utilization.

Static drop
===========

Cause
-----

route_5's bump sites started at the west and south edges: VDD's last column
stood 27 um west of bank 3's high macro and no VDD row lay above y = 103 um,
while the macro band, which draws 46 of the 56 mW, reaches y = 136 um. To read
the drop by layer, ``flow/scripts/drop_by_layer.tcl`` runs the analysis again
with the sign-off's instance powers and feed points (it repeats sign-off's
2.99% and 2.26%), and then once with each metal at a thousandth of its sheet
resistance. What the drop at a macro loses then is that layer's share. The
shares overlap, so they add up to more than the drop.

==========  ========  =====  =====  =====  =====  =====  =====
route_5     drop, mV  M4     M5     M6     M7     M8     M9
==========  ========  =====  =====  =====  =====  =====  =====
VDD bank 3  20.95     2.62   3.70   11.76  7.09   6.82   3.54
high macro
VSS bank 3  15.84     2.34   2.54   8.36   6.24   1.81   1.42
high macro
==========  ========  =====  =====  =====  =====  =====  =====

M6 carried most of it. The core's M7 straps stand 21.6 um apart, so a macro
16.72 um wide meets at most one M7 strap of each rail, and bank 3's high macro
met none of VDD (the nearest stood 1.2 um west of it). Its current went
sideways on the M6 straps, 0.288 um wide, to the next M7 strap.

Fixes
-----

- The M8 and M9 pairs stand symmetric about the die's centre lines, so every
  macro has an M9 pair over it. Each rail's bumps sit on every second pair,
  43.2 um apart both ways; the two rails' columns are mirror images, and the
  rows stand 10.8 and 32.4 um either side of the band's centre. No macro
  centre lies more than 25.0 um from a bump of either rail (the array's
  half-diagonal is 30.5 um). ``make bump-sources`` prints the table.
- The macro grid has M7 straps 0.288 um wide, 5.4 um apart, over each macro,
  joined to the core's M6 and M8 straps. Straps as wide as the core's
  (0.544 um) overflowed the global route by two tracks (grt_9).
- The integration notes give the chip the signed-off bump grid exactly. The
  earlier note that any pitch of 50 um or finer would do had no run behind it,
  and no other grid has been analysed.

Result
------

=============================  ===========  ===========  ===========
figure                         route_5      trial_1      route_6
=============================  ===========  ===========  ===========
VDD drop, sign-off             2.99%        2.44%        1.99%
VSS drop, sign-off             2.26%        2.12%        1.38%
=============================  ===========  ===========  ===========

trial_1 had the new bumps and mesh alone, on the RTL of route_5. On its
placement, wide macro M7 straps took VDD from 2.42% to 1.33% in the analysis
above. At route_6 the macro with the largest drop is bank 3's high macro on
VDD and bank 0's low macro on VSS. Sign-off's worst points (13.9 and 9.7 mV)
lie among the cells near them. The shares there are:

==========  ========  =====  =====  =====  =====  =====  =====
route_6     drop, mV  M4     M5     M6     M7     M8     M9
==========  ========  =====  =====  =====  =====  =====  =====
VDD bank 3  12.67     1.06   1.65   5.17   5.04   6.54   2.82
high macro
VSS bank 0  9.15      0.91   1.03   5.16   1.66   6.18   2.39
low macro
==========  ========  =====  =====  =====  =====  =====  =====

Global route over the macros and in the channels
------------------------------------------------

With the hold margin below and the M7 straps, every trial left one or two
tracks of global-route overflow at the lower part of the central gap, x = 113
to 122 um and y = 41 to 48 um, never over the macros or in the channels. The
bank select's AO332, OA332 and AO221 cells, eight pins each, sat packed there,
and banks 0 and 1's data cross the gap just under the band.

=======  ===================================================  ========  ===========================
run      change (threads)                                     overflow  tightest area
=======  ===================================================  ========  ===========================
grt_9    macro M7 straps 0.544 um at 5.4 um (6)               2         (122.0, 46.7) 103%
grt_10   macro M7 straps 0.288 um at 5.4 um (4)               0         (74.1, 54.7) 104%
grt_11   macro M7 straps 0.544 um at 8.36 um (4)              1         (120.8, 46.7) 103%
grt_12   grt_10, strip under the gap too (6)                  1         (119.7, 41.0) 104%
grt_13   grt_12 at placement density 0.55 (6)                 1         (115.1, 42.2) 103%
grt_14   grt_12 at placement density 0.50 (6)                 1         (115.1, 43.3) 102%
grt_15   grt_12 with 15% held back on M2 to M4 (6)            1         (119.7, 42.2) 104%
grt_16   grt_14 with 15% held back on M2 to M4 (6)            0         (112.9, 43.3) 102%
grt_17   grt_16 on the RTL after the third review (6)         0         (115.1, 42.2) 104%
grt_18   grt_17 at density 0.62, routability target 0.85 (6)  0         (140.2, 20.5) 103%
=======  ===================================================  ========  ===========================

The layout depends on the thread count, so the runs at four threads only
showed that a layout could route, not that the flow's would. grt_17's settings
stand (density 0.50, 15% held back on M2 to M4, the strip continued across the
gap); grt_18 also routed, with 5.5 ps less setup slack at global route. Both
detailed routes ended with no violations.

Hold margin
===========

The twenty worst hold end points at FF on route_5, from sign-off's FF
parasitics (``flow/scripts/timing_paths.tcl``), were scan shift paths in the
ordered output queue, in the central gap, and the AXI write data at the
south edge, where the repair had already put two buffers:

======  ============================  ============================  ============  =======
slack   start                         end                           place, um     buffers
======  ============================  ============================  ============  =======
4.1     u_ord.g_slot[3].slot_q[50]    u_ord.g_slot[0].slot_q[21]    109.2, 56.0   0
5.1     s_axi_wstrb[0]                u_csr.wstrb_q[0]              165.7, 2.8    0
5.7     u_ord.g_slot[3].slot_q[61]    u_ord.g_slot[0].slot_q[60]    116.3, 57.1   0
5.8     s_axi_wdata[24]               u_csr.wdata_q[24]             177.0, 2.6    2
5.8     s_axi_wstrb[1]                u_csr.wstrb_q[1]              165.4, 4.7    0
5.8     s_axi_wdata[22]               u_csr.wdata_q[22]             176.7, 4.7    2
5.8     u_ord.g_slot[3].slot_q[58]    u_ord.g_slot[0].slot_q[65]    121.8, 55.2   0
5.9     s_axi_wdata[6]                u_csr.wdata_q[6]              171.2, 6.6    2
6.0     u_ord.g_slot[3].slot_q[59]    u_ord.g_slot[0].slot_q[76]    123.2, 56.6   0
6.1     s_axi_wdata[11]               u_csr.wdata_q[11]             171.8, 4.7    2
6.2     s_axi_wdata[0]                u_csr.wdata_q[0]              164.4, 2.6    2
6.3     s_axi_wdata[9]                u_csr.wdata_q[9]              172.1, 5.5    2
6.3     u_ord.g_slot[3].slot_q[9]     u_ord.g_slot[1].slot_q[9]     93.5, 54.9    0
6.4     s_axi_wdata[4]                u_csr.wdata_q[4]              171.1, 6.4    2
6.4     s_axi_wdata[8]                u_csr.wdata_q[8]              171.1, 5.0    2
6.4     s_axi_wdata[13]               u_csr.wdata_q[13]             170.8, 3.1    2
6.6     u_ord.g_slot[1].slot_q[56]    u_ord.g_slot[0].slot_q[87]    123.9, 63.0   0
6.7     s_axi_wdata[20]               u_csr.wdata_q[20]             172.3, 2.8    2
6.7     s_axi_wdata[1]                u_csr.wdata_q[1]              164.9, 3.4    2
6.7     s_axi_wdata[23]               u_csr.wdata_q[23]             175.6, 2.6    2
======  ============================  ============================  ============  =======

The shift paths run from a flip-flop's QN to the next one's SI. The flow's
hold margin went from 5 to 12 ps and the ECO's from 3 to 12 ps, since
sign-off's FF hold came up to 2 ps below the ECO's extraction (trial_1: 8.5 ps
at sign-off with the ECO at 10). The macro inputs have over 90 ps of hold at
FF and took no buffers, so nothing was added in the channels.

==============================  ===========  ===========
figure                          route_5      route_6
==============================  ===========  ===========
hold at FF, sign-off            +4.0 ps      +10.8 ps
hold buffers                    4,311        6,785
of which on scan shift paths    2,868        5,493
ECO hold buffers                not kept     1,386
==============================  ===========  ===========

Placement estimates, on which the tree step repairs, read hold about 12 ps
better than the routed extraction, so most of the margin is put in by the ECO
on the routed database: at route_6 it added 1,386 buffers, from -0.6 ps to
+11.9 ps, and routed them with no violation. The worst end points at route_6
are again shift paths in the ordered output queue, from +10.7 ps, with no
buffer among the first twenty.

Macro clock arrivals
====================

The macros are meant to be clocked 80 ps before the registers' mean at SS
(*Snoop-filter slice: specification*, clocks and modes). The branch of each
bank could only hang on a level of the tree, and the levels stand 60 to 80 ps
apart. Each branch may now take up to five BUFx4f buffers beside it, and the
six nearest estimates of each chain length are tried. Insertion per bank, the
mean of its two macros, in ps with the offset from the registers' mean:

======  ============  ==================  ==================  ==================  ==================
corner  run           bank 0              bank 1              bank 2              bank 3
======  ============  ==================  ==================  ==================  ==================
SS      route_5       172.7 (-50.3)       170.8 (-52.2)       106.1 (-116.9)      108.2 (-114.8)
SS      route_6       149.6 (-79.9)       161.8 (-67.7)       149.3 (-80.1)       137.4 (-92.0)
TT      route_5       138.0 (-33.6)       136.2 (-35.5)       81.6 (-90.0)        83.7 (-88.0)
TT      route_6       111.0 (-67.0)       119.8 (-58.1)       113.9 (-64.0)       105.2 (-72.7)
FF      route_5       120.2 (-24.8)       118.2 (-26.8)       68.5 (-76.4)        70.7 (-74.2)
FF      route_6       90.2 (-60.6)        97.3 (-53.5)        94.7 (-56.1)        87.8 (-63.0)
======  ============  ==================  ==================  ==================  ==================

The registers' insertion at SS went from 204 to 235 ps (mean 223) to 194 to
245 ps (mean 229), under the north budget's 270 ps. At the tree step the four
branches came within 7 ps of the target; routing moved them by up to 12 ps.

What was not checked
====================

- No bump grid other than the signed-off one was analysed for drop.
- The layer shares come from the project's own analysis, which repeats
  sign-off's worst drop but is not sign-off's.
- grt_10 and grt_11 ran at four threads and are not the flow's layout.
