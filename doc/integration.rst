=================
Integration notes
=================

``sf_slice`` is handed to the chip's integrator as a hard block with its GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode. The slice is
instanced 32 times per socket, one per address slice, and each instance is
independent of the others.

Release 3.2 hands off two tiles of the block, both laid out again from
release 3.2's RTL: release 2.0's tile, which the current chip keeps, in its
outline, pins and floorplan (``make handoff``, in ``build/flow/handoff``), and
the compact tile for the next chip, which lays out the same netlist in a
smaller outline (*Compact tile*, below; ``make TILE=sf_slice_compact
handoff``, in ``build/compact/handoff``). Each tile is one layout for both
speed grades: closed at 1 GHz and signed off at 1 GHz and at 800 MHz. The rest
of this section describes release 2.0's tile, which the compact tile follows
except where its section says otherwise. For the integrator:

- The RTL mends two faults seen at the ports (*Snoop-filter slice: interface
  specification*, sections "Response channels" and "Request ports"). A
  response one edge after the response that freed its entry is stale, and is
  counted and logged. A head is no longer skipped for a request that a block
  cancelled, so requests can issue a cycle earlier under contention.
- The pins, pin order, outline, macros, supply grid, constraints and budgets
  are release 2.0's, and the abstract is byte for byte release 1.1's (``make
  abstract-check``). The other views and every figure below are release 3.2's.
- The functional constraints come once for each grade
  (``sf_slice_func_1ghz.sdc``, ``sf_slice_func_800mhz.sdc``), with every port
  budget at the same share of the cycle. The shift constraints are unchanged.
- The ``ord_*`` output registers are clocked 44 to 53 ps before the registers'
  mean at SS, on branches of their own, so that the north outputs meet the
  1 GHz budget against the ``clk`` pin (below).

Release 3.1's layouts, release 2.0's tile as routed since release 2.0 and the
compact tile as routed since release 3.0, are rebuilt from its commit,
``4b693cd``, where ``make signoff`` compares them with the hashes that
``tests/cases/layout_hashes`` still keeps (``release_2_0.sha256``,
``release_3_0_compact.sha256``).

Release 1.4 was a metal-only fix on release 1.3's routed database, and
release 1.3 put the spare cells into the base layers. Both are rebuilt from
release 1.4's commit, ``6864418``, whose ``make signoff`` rebuilds release 1.3
and then applies the fix.

Release 1.2 gave each macro its own clock gate and padded hold to a measured
4 ps. It is rebuilt from its commit, ``16ba25f``.

Release 1.1 was a functional ECO on the routed database of release 1.0, and
is rebuilt from its commit, ``c90e74d`` (``make eco-handoff`` there). The RTL
master carries its change since: ``PROTO_ERR_INFO`` kind 3 for a second dirty
acknowledgement to one entry (*Snoop-filter slice: interface specification*,
section "Second dirty acknowledgement"), which ``PROTO_ERR`` counts too.

Clocks and resets
=================

- ``clk`` (1 GHz or 800 MHz by grade) and ``axi_clk`` (half of it) enter on
  the north edge in the
  central gap between the macro pairs. ``axi_clk`` must be divided from the
  source of ``clk`` and rise with every second ``clk`` edge, because paths
  between the two are timed as synchronous and no synchronizer sits between
  them.
- ``rst_n`` and ``axi_rst_n`` are synchronous to their clocks, active low, and
  must be held for at least two cycles of their clock. Each goes through a
  two-stage pipeline inside the block.
- The north ports are timed against the clock pin with 65.2% of the cycle as
  outside delay (652 ps at 1 GHz, 815 ps at 800 MHz), because the
  neighbouring ring stop samples and launches late in the cycle. The
  block's own clock insertion is part of that budget, so the integrator must not
  add latency between the clock source and the ``clk`` pin beyond what the
  ring stop sees.

Timing in the chip
==================

The block is timed flat in the chip, with the chip's clock slew and
parasitics at its pins. Its own clock insertion, from the ``clk`` and
``axi_clk`` pins to the clock pins of the flip-flops and macros, is the one
that the chip's tree must balance against:

======  ===========================  ===========  ================  ==================
corner  ``clk`` registers, ps        mean, ps     macros, ps        ``axi_clk``, ps
======  ===========================  ===========  ================  ==================
SS      188.8 to 255.7               241.5        137.8 to 153.9    125.5 to 127.8
TT      158.2 to 204.3               190.7        105.2 to 114.3    97.8 to 99.9
FF      139.6 to 179.7               164.9        87.1 to 95.8      83.1 to 85.3
======  ===========================  ===========  ================  ==================

The figures are those of ``make clock-check`` on the routed block with the
router's extraction. The macros are clocked 88 to 104 ps before the registers'
mean at SS on purpose (*Snoop-filter slice: specification*, clocks and modes),
and the ``ord_*`` output registers 44 to 53 ps; the earliest ``clk`` figures
are the macros'. The limit on hold stays the specification's 8 ps of
uncertainty. The block is repaired to 4 ps of hold on the router's extraction
and keeps 3.8 ps at FF in its own sign-off at either grade.
We measured on the routed block (*Snoop-filter slice: specification*, hold
margins) that the chip's clock slew and insertion move no internal end by
more than 0.6 ps once common-path pessimism removal (CPPR) is on. The chip must
time the block:

- flat, with CPPR on. Without it, internal ends lose 23 to 27 ps and a further
  10% of the chip's insertion;
- at the block's 5% derate and 8 ps of hold uncertainty. Each further percent
  of derate takes about 2.1 ps;
- with ``clk`` no more than 25 ps after ``axi_clk`` at the pins and
  ``axi_clk`` no more than 95 ps after ``clk``, counting 10% of the insertion
  that the two clocks do not share in the chip;
- with the north ports at the real slew of the ``clk`` pin, since they are
  timed against the pin and the block's insertion grows with the slew.

A chip run that finds an internal hold end of the block under 0 should be
reported back.

The slack left at the ports on the routed block with the router's extraction
(sign-off's own extraction reads the worst, 4.5 ps on ``s_axi_*``, as 3.8 ps),
with the block's derates and the outside delays of the constraints (0 ps
minimum, against the registers' mean, or the pin for ``ord_*``), from
``flow/scripts/port_slacks.tcl``. Hold does not depend on the grade.

==================  ==========  ==========  ==========
port                setup SS,   setup SS,   hold FF
                    1 GHz       800 MHz
==================  ==========  ==========  ==========
``req*_data``       238.4       376.4       5.7
``req*_valid``      119.3       257.3       19.1
``rsp*_data``       120.3       258.3       10.4
``rsp*_valid``      113.6       251.6       18.9
``home_ready``      128.8       278.8       8.1
``ord_credit``      69.9        156.9       9.0
``s_axi_*`` in      648.3       948.3       4.5
``rst_n``           237.0       362.0       72.9
``axi_rst_n``       854.2       1,104.2     7.1
``scan_in``         854.1       1,104.1     8.2
``req*_ready``      102.1       240.1       41.5
``rsp*_ready``      258.0       396.0       71.9
``home_valid``      322.3       472.3       77.5
``home_data``       279.4       429.4       24.7
``ord_valid``       19.4        106.4       168.0
``ord_data``        5.5         92.5        168.6
``s_axi_*`` out     751.2       1,051.2     42.9
``scan_out``        802.7       1,052.7     59.5
==================  ==========  ==========  ==========

An input's launching clock is outside the block, so the chip removes no
pessimism there, and each input loses 10% of the chip's insertion that the
block and its neighbour do not share. The neighbour must hold its outputs
that long past the edge, or pad them on its side.

The north ports carry the ring stop's budget of 65.2% of the cycle against the
``clk`` pin in both directions. At SS the ``ord_*`` outputs are valid 282 ps
after the ``clk`` edge at the pin and stay until 229 ps after the next one,
and ``ord_credit`` must arrive 237 ps before the edge and may change 97 ps
before it (``make handoff-check``, the routed block at SS). The ring stop and
its wires must therefore deliver ``ord_credit`` within 65.2% of the cycle
after the edge (652 ps at 1 GHz, 815 ps at 800 MHz) and sample ``ord_*`` no
later than that after it.

Hand-off views
==============

All views are written from the routed layout, whose outline is fixed at
220.266 by 137.666 um.

=====================  ==========================================  =====================================
view                   file                                        written at
=====================  ==========================================  =====================================
GDS                    ``sf_slice.gds``                            the routed layout with fill
abstract               ``sf_slice.lef``                            pins as routed; M1 to M8 obstructed,
                                                                   the M9 straps as supply pins
Liberty                ``sf_slice_SS.lib``, ``_TT``, ``_FF``       ``func`` mode, one corner a session,
                                                                   constraints without driving cells,
                                                                   propagated clocks
netlist                ``sf_slice.v``                              the routed netlist
parasitics             ``sf_slice.spef``                           the router's extraction, one RC corner
constraints            ``sf_slice_func_1ghz.sdc``,                 each mode's own, written at SS,
                       ``sf_slice_func_800mhz.sdc``,               the functional one for each grade
                       ``sf_slice_shift.sdc``
hashes                 ``SHA256SUMS``                              the sha256 of each view above
=====================  ==========================================  =====================================

The Liberty views hold the block's derates (5% on cells and wires, 10% on the
macros) in their setup, hold, minimum period and pulse width checks, where the
chip's own derate cannot reach, and leave them off the clock-to-output arcs,
which the chip derates itself. At the inputs this added 9 to 33 ps to setup
and hold against the block timed without a derate on release 2.0's views. Read with the chip's 5% derate
on cell and net delays, the setup, hold and clock-to-output of the ``clk``
ports agreed within 1 ps with the routed block timed with the same derate
there. The
chip must therefore not derate the views' checks again (``-cell_check``). The
port checks hold no clock uncertainty, and only the minimum period of each
clock pin holds the block's 35 ps.

Pins
====

==========================  ==========  =====================================
ports                       edge        placement
==========================  ==========  =====================================
``req*``                    west        M4 below the macro band, M6 over it
``rsp*``                    east        below the macro band
``ord_*``, clocks           north       central gap
``home_*``, ``s_axi_*``     south
resets, scan, test          south
==========================  ==========  =====================================

The pin layers and order are in the LEF.

Power
=====

- The block's supply mesh is on M8 and M9, which carry no signals. Signals use
  M2 to M7. The chip's grid connects to the block's M9 straps.
- The block is signed off with each rail fed at bump sites 43.2 um apart both
  ways, the two rails' sites alternating. The chip must feed the block at
  exactly these sites, as offsets from the die's lower left corner:

  ======  =====================================  ==========================
  rail    x (um)                                 y (um)
  ======  =====================================  ==========================
  VDD     14.433 + 43.2 i, i = 0 to 4            18.48 + 43.2 j, j = 0 to 2
  VSS     33.033 + 43.2 i, i = 0 to 4            40.08 + 43.2 j, j = 0 to 2
  ======  =====================================  ==========================

  Each site lies on an M9 strap of its rail and is taken as a 16 um pad that
  feeds the strap under it at five points 3 um apart along it. The columns of
  the two rails are mirror images about the die's vertical centre line, and the
  rows stand 10.8 and 32.4 um either side of the macro band's centre, where
  most of the current is drawn. No other bump grid, coarser or offset, has been
  analysed for drop.
- The static drop limit of 3% per rail is the block's own share. Drops in the
  chip's grid above the block add to it, so the chip's budget must leave the
  block its 3%.
- The eight macros draw 3.5 mW each in the power analysis at 800 MHz and
  4.375 mW at 1 GHz.

Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
location and then in clock order, with the spare flip-flops in them (7,966
flip-flops). The ``axi_clk`` flip-flops form a chain of their own. ``scan_en`` and
``test_mode`` are held at 0 in functional mode and at 1 in shift mode, where
both clocks run at 100 MHz. The chains invert data, because the kit's scan
flip-flop has only an inverted output.

Spare cells
===========

The base layers hold spare cells for fixes in metal alone, in 28 clusters over
the logic band and the central gap, none in the macros' channels (*Snoop-filter
slice: specification*, spare cells). A fix is made on the block's routed
database and handed off as new views of the block, with the same base layers.

===========  ========================  =====================  =====
kind         cell                      per cluster            all
===========  ========================  =====================  =====
inv          ``INVx2_ASAP7_75t_L``     3                      84
nand2        ``NAND2x1_ASAP7_75t_L``   4                      112
nor2         ``NOR2x1_ASAP7_75t_L``    6                      168
ao22         ``AO22x1_ASAP7_75t_L``    1                      28
oa22         ``OA22x2_ASAP7_75t_L``    1                      28
xor2         ``XOR2x1_ASAP7_75t_L``    1                      28
buf          ``BUFx4_ASAP7_75t_L``     1                      28
delay        ``HB1xp67_ASAP7_75t_L``   2                      56
dff          ``SDFHx1``, ``clk``       2                      56
axidff       ``SDFHx1``, ``axi_clk``   2, in 5 clusters       10
tiehi        ``TIEHIx1_ASAP7_75t_L``   1                      28
tielo        ``TIELOx1_ASAP7_75t_L``   1                      28
===========  ========================  =====================  =====

- Cells are named ``spare_r<row>c<column>_<kind>_<n>``, the row counted from
  the south and the column from the west, and each cluster's tie net is
  ``spare_r<row>c<column>_lo``. The clusters are centred as below, in um from
  the die's lower left corner, each about 5 by 2 um. The ``axi_clk``
  flip-flops are in ``spare_r0c6``, ``r0c8``, ``r0c10``, ``r1c7`` and
  ``r1c9`` (on the compact tile in ``r0c8``, ``r1c7`` and ``r1c9``).

  =====  ======  ===============================================================
  rows   y       columns at x
  =====  ======  ===============================================================
  0, 2   3.0,    c0 3.7, c2 30.1, c4 70.1, c6 110.1, c8 150.1, c10 190.1,
         45.6    c12 216.6
  1      24.3    c1 10.1, c3 50.1, c5 90.1, c7 130.1, c9 170.1, c11 210.1
  3, 5,  60.1,   c5 92.5, c7 127.7
  7      95.7,
         131.3
  4, 6   77.9,   c6 110.1
         113.5
  =====  ======  ===============================================================

- Every input of a gate and every flip-flop's D is tied to the cluster's
  tie-low cell, and the gates' outputs are open. The spare flip-flops are
  clocked from the block's tree, with SE on the scan enable, and sit in the
  scan chains, so a chip test pattern sees them as chain stages.
- They take 74.7 um2, 1.33% of the cell area, and they lie inside the
  outline, so the abstract and the pins are unchanged.
- Release 1.4's fix used 39 spares of release 1.3's layout. Release 3.2's
  layout is placed anew from its RTL, so all 654 of its spares are free, and
  the reach of every kind is met as in release 1.3 (650 on the compact
  tile).

Compact tile
============

Release 3.0 adds a second layout of the same netlist for the next chip: the
compact tile, 207.144 by 129.465 um against release 2.0's 220.266 by
137.666 um, with its own views (``make TILE=sf_slice_compact handoff``, in
``build/compact/handoff``). The cell is still ``sf_slice``, with the same ports,
edges, pin layers and pin order, the same constraints (``sf_slice_func_1ghz.sdc``,
``sf_slice_func_800mhz.sdc``, ``sf_slice_shift.sdc``), the same budgets at both
grades and the same function cycle for cycle. Its abstract is its own and is
kept for later releases of the tile (``make TILE=sf_slice_compact
abstract-check``), and its outline is fixed as release 2.0's is. Each tile's
placement, routed DEF and netlist are held by their hashes, so a delivery
rebuilt from release 3.2's commit has the same pins, wires and netlist.

Pins
----

Each group keeps its edge and layer, in the same order along the edge, spread
over the compact tile's shorter edges (centres, in um from the die's lower left
corner):

=======================================  ==========  ======================  ======================
ports                                    edge        release 2.0's tile      compact tile
=======================================  ==========  ======================  ======================
``req0_*``, ``req1_*`` (M4)              west        y 2.364 to 49.884       y 2.316 to 41.004
``req2_*``, ``req3_*`` (M6)              west        y 53.392 to 135.760     y 44.496 to 126.864
``rsp*`` (M4)                            east        y 2.604 to 49.596       y 2.556 to 40.764
``ord_*`` (M5)                           north       x 92.220 to 128.028     x 92.172 to 114.972
``clk``, ``axi_clk`` (M5)                north       x 109.644 to 110.652    x 103.068 to 104.076
``home_*`` (M5)                          south       x 20.028 to 96.588      x 18.924 to 90.828
resets, ``scan_en``, ``test_mode`` (M5)  south       x 103.644 to 116.604    x 97.500 to 109.644
``s_axi_*`` (M5)                         south       x 123.420 to 191.868    x 116.028 to 180.348
``scan_in[14:0]``, ``scan_out[14:0]``    south       x 9.132 to 211.164      x 8.652 to 198.492
``scan_in[15]``, ``scan_out[15]``        south       x 197.580 to 199.740    x 185.724 to 187.740
=======================================  ==========  ======================  ======================

The LEF gives every pin exactly.

Clock insertion and offset registers
------------------------------------

The compact tile's tree is shorter. Its insertion, measured on the routed
block with the router's extraction by ``make TILE=sf_slice_compact
clock-check``:

======  ===========================  ===========  ================  ==================
corner  ``clk`` registers, ps        mean, ps     macros, ps        ``axi_clk``, ps
======  ===========================  ===========  ================  ==================
SS      154.4 to 230.4               213.5        132.9 to 139.1    116.4 to 117.5
TT      121.5 to 176.2               163.0        99.2 to 104.1     90.2 to 91.3
FF      104.5 to 147.5               136.3        80.2 to 85.3      76.1 to 77.4
======  ===========================  ===========  ================  ==================

The ``ord_*`` output registers are clocked apart, as in release 2.0's tile
(the sign-off configurations list them): 50.3 to 59.1 ps before the mean at
SS, and the ``ord_credit`` register 36.0 ps before it. The outputs are timed against the ``clk`` pin in the functional mode
and against the mean in the shift mode, as in release 2.0's tile.

Port slacks
-----------

The compact tile's port slacks, read as for release 2.0's tile above:

==================  ==========  ==========  ==========
port                setup SS,   setup SS,   hold FF
                    1 GHz       800 MHz
==================  ==========  ==========  ==========
``req*_data``       271.2       409.2       9.7
``req*_valid``      148.6       286.6       15.7
``rsp*_data``       174.0       312.0       10.9
``rsp*_valid``      170.6       308.6       21.0
``home_ready``      138.5       288.5       21.3
``ord_credit``      58.3        145.3       31.1
``s_axi_*`` in      602.7       902.7       3.8
``rst_n``           257.7       382.7       55.3
``axi_rst_n``       857.8       1,107.8     6.4
``scan_in``         862.6       1,112.6     4.8
``req*_ready``      144.3       282.3       32.0
``rsp*_ready``      242.9       380.9       69.0
``home_valid``      424.4       574.4       38.9
``home_data``       338.1       488.1       32.7
``ord_valid``       51.8        138.8       133.2
``ord_data``        43.0        130.0       132.2
``s_axi_*`` out     770.7       1,070.7     41.5
``scan_out``        826.6       1,076.6     48.7
==================  ==========  ==========  ==========

Its worst hold at FF here is that of the ``s_axi_*`` inputs, 3.8 ps, and
sign-off's own extraction reads 3.3 ps. The neighbour must hold the inputs as
long past the edge as it does for release 2.0's tile, and the chip's own 10%
of unshared insertion must be covered on its side.

Power
-----

The compact tile's mesh has nine M9 strap pairs, 22.22 um apart, so that one
pair stands over every macro, and M8 pairs 21.6 um apart. The chip must feed
it at exactly these sites, as offsets from the die's lower left corner, each a
16 um pad on an M9 strap of its rail fed at five points 3 um apart along it:

======  =====================================  ==========================
rail    x (um)                                 y (um)
======  =====================================  ==========================
VDD     16.192 + 44.44 i, i = 0 to 4           9.552 + 43.2 j, j = 0 to 2
VSS     35.412 + 44.44 i, i = 0 to 3           31.152 + 43.2 j, j = 0 to 2
======  =====================================  ==========================

VDD has 15 sites and VSS 12. The farthest macro is 29.9 um from a VSS site.
The block's 3% drop limit is its own share, as for release 2.0's tile.

Request ports
=============

Every request of one cluster must reach the slice through one request port, so
the chip's mesh must route each cluster's requests to a fixed port of every
slice. The slice keeps the order of one port's requests, and the directory
relies on a cluster's eviction serializing before its own later read of the
line. A read that passed its own cluster's eviction on another port would leave
that cluster's new copy out of the directory, and a later writer would not
snoop it.

Software
========

The request ports stay closed after every reset, power-on included, until
software sets ``CTRL``. After a core reset alone, software must first wait until
the home agent and the ordered network have drained, and every cluster must
have been reset or have invalidated its copies of the slice's lines, because the
directory comes out of the reset empty. Modified data not written back before a
core reset is lost. An AXI reset alone also closes the ports until ``CTRL`` is
set again. During a core reset the slave holds accesses to the core-domain
registers (the error logs and the injection registers) and answers them after
it, while ``ID``, ``CTRL``, ``WAY_MASK`` and ``STATUS`` stay readable. The
register map is in *Snoop-filter slice: interface specification*. From release
1.1, ``PROTO_ERR_INFO`` logs a second ACK_DIRTY to one entry as kind 3 with the
entry, and the slice otherwise acts as with one. From release 1.4 it logs an
ACK_DIRTY that names no cluster the same way, and the entry takes that
response as an ACK with an empty mask, so no write-back follows from it; the
log is the only sign that the data may have been dirty.

The home agent must take the data of a WRITE_BACK from the cluster that the
request names, and send the completion only after it has. When an SNP_SHARED
reaches a cluster whose DIRTY_EVICT is waiting, the home agent takes the same
data from that cluster twice, and the cluster keeps its write-back buffer for
both. The clusters answer snoops and back-invalidates with ACK, ACK_NO_DATA or
ACK_DIRTY as the specification defines them.

The slice alternates at the home port between entries' own requests and those of
serializations while both wait, so a slow home agent delays each request by a
bounded number of its own transfers: 9 for a serialization's request and 81 for
an entry's at 40 entries.
