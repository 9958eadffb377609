=============================
Spare cells: release 1.3
=============================

Release 1.3 puts spare cells into the base layers, so that a fix after the
base layers are fixed can be made in metal alone. The plan, the likely fixes
and the cluster are in the specification (*Snoop-filter slice: specification*,
spare cells). The function, pins, outline, macros and limits are release
1.2's.

The lattice was chosen on release 1.2's placement (route_7), from the worst
Manhattan distance of its logic cells to the lattice points, before the first
run. Its section of the specification was committed after the placement
trials spare_1 to spare_3 below, which changed the gap's rows.

Targets
=======

Set before the first run, as goals of the configuration or as own checks:

- Reach: every logic cell within 25 um of a spare of each combinational kind,
  and within 40 um of a spare flip-flop on its own clock (``make spare-check``).
- Share: spares between 1% and 3% of the cell area (``make spare-check``).
- Inputs: every spare input on its cluster's tie cell, or for a flip-flop on
  its clock or scan nets, and no spare output in use but a flip-flop's next
  chain stage (``make spare-check``).
- Hold cells: at most 2,400 in all and 800 on shift paths, with the spares
  reported as a class of their own (``make hold-cells``).
- ``power_mw`` at most 46.0 mW and ``cell_area_um2`` at most 5,650 um2 (goals),
  the spares' power as a group of its own (``make power-groups``), and the
  bench figures exactly release 1.2's.

Runs
====

- **spare_1.** The first placement with spares, 27 clusters with the gap's
  rows starting on its centre line. The seven gap clusters ended in the
  channels of banks 1 and 2 (x 72 and 147 um) and in the strip under the gap.
  Legalization keeps cells of no region out of a region, and the gap is the
  region of the ordered output queue. The gap's clusters now join it.
- **spare_2.** The same lattice with the gap's clusters in place. On
  placement the worst reach was 23.2 to 25.6 um, and ``oa22`` missed at
  25.6 um. The worst cells stood at the gap's lower corners, (126.9, 52.5) and
  (92.3, 51.7): the band's top row has a cluster under the gap's centre but
  none under its corners, and the gap's first row stood on its centre line.
  The gap's rows now start at its edges, which gives 28 clusters.
- **spare_3.** 28 clusters, worst reach 20.2 to 21.4 um on placement. The
  floorplan check holds the lattice: ``spares 654 cells in 28 clusters,
  axi_clk flip-flops in 5, at most 5.24 by 2.16 um, centres at most 0.85 um
  off``. The equivalence of the placed netlist passed with no entry for the
  spares, and so did ``signoff run --early`` on its DEF.
- **route_8.** spare_3 through the tree, global route (ended without
  overflow), detailed route (clean), the routed repair
  and the whole sign-off with ``--record``: ``SIGNOFF PASS sf_slice: 28
  passed``. Its structure, equiv, rtl and lvs checks took the spares with no
  entry: tied inputs, open outputs and flip-flops with tied data.

Own checks on route_8
=====================

::

   spare-check: 654 spares in 28 clusters, reach, share 1.35% and wiring met: PASS
   share: 74.68 um2 of spares in 5511.52 um2 of 31250 cells, 1.35%, limits 1% to 3%: PASS
   reach over 29956 logic cells: 28824 in the logic band, 889 in the gap; out of scope by design: 221 in the channels, 22 in the strips
   reach ao22: worst 21.2 um at _31390_ (181.3, 33.1), limit 25 um: PASS
   reach buf: worst 21.9 um at input392 (169.6, 2.3), limit 25 um: PASS
   reach dff (clk): worst 21.0 um at rebuffer1081 (60.4, 35.0), limit 40 um: PASS
   reach axidff (axi_clk): worst 20.0 um at u_csr.ar_word_q\[2\]$_DFFE_PP_ (130.8, 2.6), limit 40 um: PASS
   inputs and outputs: 654 spares on 28 tie nets, 0 faults: PASS
   hold-cells: 432 cells (shift 16, register 84, port 332; routed repair 5): PASS
   scan-check: 16 chains, 7962 flops: PASS
   power-groups: 45.76 mW in 7 groups, equal to the sign-off's total 45.76 mW: PASS

The combinational kinds reach 20.2 to 21.9 um. The power by group
(``make power-groups``, on the workload at TT) gives the spares a group of
their own:

===============================  =====  ======  =======
group                            cells      mW  share %
===============================  =====  ======  =======
macros                               8  35.788     78.2
clock tree buffers                 551   2.120      4.6
clock gates                         89   0.042      0.1
flip-flops                        7898   4.305      9.4
hold buffers                       432   0.022      0.0
spare cells                        654   0.062      0.1
spare cells: flip-flops             66   0.062      0.1
other logic                      88371   3.423      7.5
other logic: taps, fill, decaps  66745   0.000      0.0
total                            98003  45.761    100.0
===============================  =====  ======  =======

The spares' 0.062 mW is all the 66 flip-flops' clock and internal power; the
tied gates' leakage rounds to nothing at TT.
``make spare-check-faults`` fails the check on one interior cluster removed
(``reach inv: worst 39.5 um``), a spare input on another cluster's tie or on
a logic net, a spare output in use and a spare flip-flop with two loads.

Before and after
================

=========================  ==============  ==============
figure                     route_7 (1.2)   route_8 (1.3)
=========================  ==============  ==============
placed cells               30,777          31,250
cell area, um2             5,447.7         5,511.5
of which spares, um2       0               74.7
utilization of the core    58.1%           58.4%
wire length, um            459,052         457,941
setup at SS, ps            +77.8           +71.7
hold at FF, ps             +3.8            +1.6
hold cells                 573             432
shift / register / port    5 / 128 / 440   16 / 84 / 332
power, mW                  45.64           45.76
macros before the mean     72 to 85 ps     69 to 96 ps
latest register at SS      243.8 ps        249.6 ps
=========================  ==============  ==============

Utilization counts cells and macros over the core, as the final report gives
them (16,812 and 16,876 um2). The spares took 74.7 um2, and the new placement
took 10.9 um2 of other cells out, most of them hold cells. The hold cells and
the slacks move with any new placement: route_8's routed repair padded 5
ends against route_7's 46.

Hold at FF is +1.6 ps, against +3.8 ps in release 1.2. The routed repair pads
to 4 ps on the router's extraction, and sign-off's reads up to 2.6 ps worse,
so at least 1.4 ps was expected (*Snoop-filter slice: specification*, hold
margins).

Misses and what was not checked
===============================

- The macros are clocked 69 to 96 ps before the registers' mean at SS, a
  spread of 27 ps against the specification's 20 ps. Bank 3's branch took no
  added buffer at the tree, 8.5 ps short of its aim on estimates, and its
  routed clock arrived 24 to 28 ps earlier than estimated, against 12 to 14 ps
  for the other banks and the registers (route_7 showed the same for bank 3,
  by 26 to 27 ps). Every macro path keeps its slack at sign-off.
- Legalization in the tree step moved the spare flip-flops of three clusters
  by up to 13 um from their gates (``spare_r5c7_dff_1``, ``spare_r3c7_dff_1``
  and ``spare_r0c10_axidff_*``). Reach is judged on the final DEF.
- 221 logic cells in the channels and 22 in the strips, the macros' pin
  drivers and read data, lie outside the lattice by design and up to 84 um
  from a spare.
- With one interior cluster removed, the flip-flop reach stays at 39.6 um, so
  only the combinational kinds show a missing cluster.
- The four-state reset check runs on the RTL and does not see the spares. The
  scan check flushes every chain, spares included, on the routed netlist.
- No metal-only fix was tried on the spares in this release.
