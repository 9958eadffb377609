==========
Clock tree
==========

The first trials (*First clock tree*) reached the ``ord_*`` registers after
299 to 316 ps with the stock tree, which left the north outputs between -18 and
+2 ps. These runs built the tree that the flow now keeps. Every figure here is
at SS, on the placement with the tree's wires estimated, unless it says
routed.

What the tree is
================

- ``clk`` and ``axi_clk`` enter in the middle of the north gap. The tree is
  built of SLVT x12 buffers with an x16 root, without inverters, and with skew
  bounded to 30 ps. Its wires are priced as M5 (19 ohm/um) and not by the
  platform's clock estimate of 51 ohm/um.
- The eight macros and the 90 north-edge registers (``ord_data_q``,
  ``ord_valid_q``, ``credit_return_q``) leave the clock net before the tree is
  built. Afterwards each quarter of the north strip gets a buffer of its own,
  and each bank's two macros one buffer at the top of their channel, next to
  their clock pins. Each branch is fed from the tree buffer whose arrival brings
  its pins nearest to its aim: 40 ps before the registers' mean for the
  north-edge registers, 80 ps before it for the macros.
- The tree's buffers and nets are then kept from the repairs.
- The constraints are read again with ``::clock_tree_built`` set, so that the
  port budgets count from the registers' mean arrival, and setup and hold are
  repaired at SS and FF.

Runs
====

=========  ==============================================  ==============  ========  =====  ============
run        change                                          insertion       mean      skew   hold buffers
=========  ==============================================  ==============  ========  =====  ============
cts_1      LVT x12/x16 tree on M5 wires, branches          305             289       77     6,147
cts_2      SLVT tree, hold margin 15 to 5 ps               263             251       27     3,104
cts_3      tree kept from the repairs                      245             228       34     2,876
route_3    final layout, extracted, clock check            246             231       25     3,257
=========  ==============================================  ==============  ========  =====  ============

Times are in ps at the registers' clock pins. cts_1 gives late arrivals with
the 5% derate; the others are the mean of early and late, that is without
derates, as the insertion budget counts.

cts_1
=====

The tree of LVT x12 and x16 buffers reached the registers after 253 to 282 ps
by the tree builder's own count, and the north branches, fed from a node that
an estimate chose, landed 16 ps after the mean instead of 40 ps before it:

.. code-block:: text

   [INFO CTS-0901]  Latency 252.9 - 281.5 ps, skew 28.6 ps, largest slew at a register 65.5 ps
   SS clk: 7475 registers, latency 224.1 to 304.8 ps, mean 288.6, tree skew 77.4 ps
   SS clk: port registers up to +16.2 ps from the mean (u_ord.ord_data_q[42]$_DFFE_PP_)

   ord_data[29] (output)                 400.00  406.43   -6.43 (VIOLATED)

A branch buffer driving 45 registers across half of the strip had 83 ps of
slew at their clock pins. The hold repair, with a 15 ps margin, put in 6,147
buffers, most of them on the scan paths between neighbouring registers of
different leaves.

cts_2
=====

SLVT clock buffers took 33 ps off the tree (219.5 to 246.6 ps by the builder).
Each branch now tries up to twelve feeding nodes and keeps the one that brings
its pins nearest to the aim, and the north strip has four branches of about 22
registers. The hold margin came down to 5 ps. The repair after the tree,
though, resized and moved clock buffers for slack and added 20 ps to the
insertion, from 245 to 263 ps.

cts_3
=====

With the tree's buffers and nets kept from the repairs the insertion stays at
what the tree gave, and the repair put in 2,876 hold buffers for 1,822
endpoints. Setup met with 60 ps to spare after the 10 ps margin.

Routed
======

On the final layout of route_3, with its extracted parasitics, one corner a
session (``make clock-check``); latencies in ps, midway between early and late:

=======  ========  ===========  =====  =====  ===============  ==========
corner   clock     latency      mean   skew   north registers  macros
=======  ========  ===========  =====  =====  ===============  ==========
SS       clk       188 to 246   231    25     -43              -57, -128
TT       clk       149 to 188   177    21     -29              -37, -98
FF       clk       128 to 158   149    19     -21              -26, -82
SS       axi_clk   124 to 125   125    1      -1
TT       axi_clk   97 to 98     98     2      -1
FF       axi_clk   82 to 84     83     2      -1
=======  ========  ===========  =====  =====  ===============  ==========

Skew is that of the balanced tree, without the north branches. The north
registers and macros columns give their offset from the mean arrival; the
macros of banks 0 to 2 come first, then bank 3.

.. code-block:: text

   SS clk: 7239 registers, latency 188.4 to 246.4 ps, mean 231.3, tree skew 25.4 ps
   SS clk: port registers up to -42.9 ps from the mean (u_ord.ord_data_q[81]$_DFFE_PP_), window 62.5 ps
   CLOCK CHECK SS PASS

The insertion at SS is 246 ps, under the 270 ps that the north budget allows,
and the north-edge registers stand 43 ps before the mean at SS (29 at TT, 21
at FF), inside the 62 ps window. On route_2, sign-off's clocks check passed all
16 items, with 58 ps of skew over all registers (the north branches included),
42 ps of port-register skew and 29.5 ps of clock slew.

The branch aims hold for the north registers. For the macros the nearest tree
node decides: banks 0 to 2 are clocked about 57 ps before the registers and
bank 3, fed near the root, 128 ps before them. On route_3 at SS the paths into
the macros keep 353 ps of setup slack and 176 ps of hold slack, the macros' 50
ps of hold included, and the read paths out of them 795 ps, so we left it
there.

Macro branches by bank
======================

route_5 still hung each bank's branch on the nearest level of the tree, and
banks 2 and 3 came out about 115 ps early and banks 0 and 1 about 50 ps. Each
branch may now take up to five small buffers beside it, so that all four banks
aim at 80 ps before the registers' mean at SS, as the specification now states
with its reason (*Closure*). Insertion per bank, the mean of its two macros,
in ps, with the offset from the registers' mean in brackets:

======  ========  ===============  ===============  ===============  ===============
corner  run       bank 0           bank 1           bank 2           bank 3
======  ========  ===============  ===============  ===============  ===============
SS      route_5   172.7 (-50.3)    170.8 (-52.2)    106.1 (-116.9)   108.2 (-114.8)
SS      route_6   149.6 (-79.9)    161.8 (-67.7)    149.3 (-80.1)    137.4 (-92.0)
TT      route_5   138.0 (-33.6)    136.2 (-35.5)    81.6 (-90.0)     83.7 (-88.0)
TT      route_6   111.0 (-67.0)    119.8 (-58.1)    113.9 (-64.0)    105.2 (-72.7)
FF      route_5   120.2 (-24.8)    118.2 (-26.8)    68.5 (-76.4)     70.7 (-74.2)
FF      route_6   90.2 (-60.6)     97.3 (-53.5)     94.7 (-56.1)     87.8 (-63.0)
======  ========  ===============  ===============  ===============  ===============

The registers' insertion at SS is 194 to 245 ps on route_6, mean 229 ps.

What was not checked
====================

The macros' clock arrival is an estimate, since their timing views are
typical only. On route_6 the four banks stand 68 to 92 ps before the mean at
SS, within 12 ps of the 80 ps aim; routing moved them from the tree step's
estimate by up to 12 ps, which the branch search does not foresee.
