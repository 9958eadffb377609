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
routed     final layout, extracted, clock check            256             240       26     see below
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

On the final layout with its extracted parasitics, one corner a session
(``make clock-check``):

.. code-block:: text

   SS clk: 7239 registers, latency 197.2 to 255.7 ps, mean 239.6, tree skew 26.2 ps
   SS clk: port registers up to -42.4 ps from the mean (u_ord.ord_data_q[1]$_DFFE_PP_), window 62.5 ps
   SS axi_clk: 99 registers, latency 122.3 to 124.5 ps, mean 123.7, tree skew 2.1 ps
   TT clk: 7239 registers, latency 157.3 to 198.7 ps, mean 187.1, tree skew 22.3 ps
   FF clk: 7239 registers, latency 137.0 to 169.0 ps, mean 160.0, tree skew 19.9 ps
   CLOCK CHECK SS PASS

The insertion at SS is 256 ps, under the 270 ps that the north budget allows,
and the north-edge registers stand 42 ps before the mean at SS (30 at TT, 23
at FF), inside the 62 ps window. Sign-off's clocks check passed all 16 items,
with 49 ps of skew over all registers (the north branches included), 37 ps of
port-register skew and 31 ps of clock slew.

The branch aims hold for the north registers. For the macros the nearest tree
node decides: banks 0 to 2 are clocked about 50 ps before the registers and
bank 3, fed near the root, 150 ps before them. Their setup paths into the macros
kept over 200 ps, so we left it there.

What was not checked
====================

The macros' clock arrival is an estimate, since their timing views are
typical only. The 80 ps aim for the macros was not reached for banks 0 to 2.
