=================
Integration notes
=================

``sf_slice`` is handed to the chip's integrator as a hard block with its GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode. The slice is
instanced 32 times per socket, one per address slice, and each instance is
independent of the others.

Release 3.0 hands off two tiles of the block. Release 2.0's tile, which the
current chip keeps, is unchanged and rebuilt byte for byte (``make handoff``,
in ``build/flow/handoff``). The compact tile, for the next chip, lays out the
same netlist in a smaller outline (*Compact tile*, below; ``make
TILE=sf_slice_compact handoff``, in ``build/compact/handoff``). Each tile is one
layout for both speed grades: closed at 1 GHz and signed off at 1 GHz and at
800 MHz. The rest of this section describes release 2.0's tile, which the
compact tile follows except where its section says otherwise.

Release 2.0 is the block's 1 GHz grade. One layout serves both speed grades:
it is closed at 1 GHz and signed off at 1 GHz and at 800 MHz.
The function is release 1.4's cycle for cycle, and the pins, pin order,
outline, macros and supply grid are unchanged. The abstract is byte for byte
release 1.1's (``make abstract-check``). For the integrator:

- The functional constraints come once for each grade
  (``sf_slice_func_1ghz.sdc``, ``sf_slice_func_800mhz.sdc``), with every port
  budget at the same share of the cycle. The shift constraints are unchanged.
- The ``ord_*`` output registers are clocked about 75 ps before the registers'
  mean at SS, on branches of their own, so that the north outputs meet the
  1 GHz budget against the ``clk`` pin (below).
- The block draws more than release 1.4 did, because the layout was repaired
  for the faster clock (SLVT 10.2% of cells, against 3.3%); the figures by
  grade are in the README.
- The RTL master is release 1.4's, with the empty ACK_DIRTY handling in
  ``rtl/`` (*Snoop-filter slice: interface specification*, section "ACK_DIRTY
  without a cluster").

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
SS      168.1 to 268.8               244.9        155.4 to 162.1    136.6 to 139.8
TT      136.5 to 212.2               187.8        115.6 to 119.9    108.6 to 110.8
FF      120.9 to 183.4               158.2        93.0 to 96.9      93.7 to 95.5
======  ===========================  ===========  ================  ==================

The macros are clocked about 85 ps before the registers' mean on purpose
(*Snoop-filter slice: specification*, clocks and modes), and so are the
``ord_*`` output registers, about 75 ps at SS; the earliest ``clk`` figures are
theirs. The limit on hold stays the specification's 8 ps of uncertainty. The
block is repaired to 4 ps of hold on the router's extraction and keeps 2.2 ps
at FF in its own sign-off at either grade.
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
(sign-off reads hold up to 2.6 ps worse), with the block's derates and the
outside delays of the constraints (0 ps minimum, against the registers' mean,
or the pin for ``ord_*``), from ``flow/scripts/port_slacks.tcl``. Hold does not
depend on the grade.

==================  ==========  ==========  ==========
port                setup SS,   setup SS,   hold FF
                    1 GHz       800 MHz
==================  ==========  ==========  ==========
``req*_data``       225.1       363.1       6.5
``req*_valid``      127.4       265.4       17.0
``rsp*_data``       145.9       283.9       6.9
``rsp*_valid``      170.4       308.4       21.3
``home_ready``      133.2       283.2       14.4
``ord_credit``      46.2        133.2       29.1
``s_axi_*`` in      704.1       1,004.1     4.2
``rst_n``           234.6       359.6       59.7
``axi_rst_n``       843.2       1,093.2     12.7
``scan_in``         835.7       1,085.7     13.8
``req*_ready``      123.7       261.7       41.7
``rsp*_ready``      252.2       390.2       59.0
``home_valid``      376.9       526.9       50.2
``home_data``       312.0       462.0       28.0
``ord_valid``       36.9        123.9       151.5
``ord_data``        28.8        115.8       147.8
``s_axi_*`` out     666.1       966.1       41.7
``scan_out``        748.4       998.4       86.6
==================  ==========  ==========  ==========

An input's launching clock is outside the block, so the chip removes no
pessimism there, and each input loses 10% of the chip's insertion that the
block and its neighbour do not share. The neighbour must hold its outputs
that long past the edge, or pad them on its side.

The north ports carry the ring stop's budget of 65.2% of the cycle against the
``clk`` pin in both directions. At SS the ``ord_*`` outputs are valid 256 ps
after the ``clk`` edge at the pin and stay until 209 ps after the next one,
and ``ord_credit`` must arrive 277 ps before the edge and may change 146 ps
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
which the chip derates itself. At the inputs this adds 9 to 33 ps to setup and
hold against the block timed without a derate. Read with the chip's 5% derate
on cell and net delays, the setup, hold and clock-to-output of the ``clk``
ports agree within 1 ps with the routed block timed with the same derate. The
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
axidff       ``SDFHx1``, ``axi_clk``   2, in 6 clusters       12
tiehi        ``TIEHIx1_ASAP7_75t_L``   1                      28
tielo        ``TIELOx1_ASAP7_75t_L``   1                      28
===========  ========================  =====================  =====

- Cells are named ``spare_r<row>c<column>_<kind>_<n>``, the row counted from
  the south and the column from the west, and each cluster's tie net is
  ``spare_r<row>c<column>_lo``. The clusters are centred as below, in um from
  the die's lower left corner, each about 5 by 2 um. The ``axi_clk``
  flip-flops are in ``spare_r0c6``, ``r0c8``, ``r0c10``, ``r1c3``, ``r1c7``
  and ``r1c9``.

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
- They take 75.4 um2, 1.34% of the cell area, and they lie inside the
  outline, so the abstract and the pins are unchanged.
- Release 1.4's fix used 39 spares of release 1.3's layout. Release 2.0's
  layout is placed anew from release 1.4's RTL, so all 656 of its spares are
  free, and the reach of every kind is met as in release 1.3.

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
abstract-check``). Since release 3.1 its outline is fixed as release 2.0's is,
and its placement, routed DEF and netlist are held by their hashes, so a later
delivery of the tile has the same pins, wires and netlist. Release 2.0's tile
and views are unchanged.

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
SS      154.0 to 224.2               207.0        121.9 to 131.9    113.8 to 115.7
TT      119.8 to 169.7               157.9        91.1 to 99.5      88.1 to 89.9
FF      102.7 to 144.8               132.3        74.2 to 81.8      74.1 to 76.2
======  ===========================  ===========  ================  ==================

The ``ord_*`` output registers are clocked apart, as in release 2.0's tile
(the sign-off configurations list them), but by less: 48.5 to 53.1 ps before
the mean at SS, against about 75 ps, and the ``ord_credit`` register 27.8 ps
before it. The outputs are timed against the ``clk`` pin in the functional mode
and against the mean in the shift mode, as in release 2.0's tile.

Port slacks
-----------

The compact tile's port slacks, read as for release 2.0's tile above:

==================  ==========  ==========  ==========
port                setup SS,   setup SS,   hold FF
                    1 GHz       800 MHz
==================  ==========  ==========  ==========
``req*_data``       278.4       416.4       1.0
``req*_valid``      131.7       269.7       16.0
``rsp*_data``       154.0       292.0       4.1
``rsp*_valid``      163.0       301.0       22.0
``home_ready``      182.8       332.8       7.7
``ord_credit``      56.9        143.9       34.0
``s_axi_*`` in      637.6       937.6       4.6
``rst_n``           244.6       369.6       55.6
``axi_rst_n``       854.8       1,104.8     8.4
``scan_in``         862.9       1,112.9     6.5
``req*_ready``      124.5       262.5       54.2
``rsp*_ready``      166.5       304.5       99.1
``home_valid``      361.9       511.9       64.1
``home_data``       308.1       458.1       33.8
``ord_valid``       56.2        143.2       129.8
``ord_data``        48.1        135.1       128.7
``s_axi_*`` out     673.0       973.0       43.0
``scan_out``        818.5       1,068.5     52.7
==================  ==========  ==========  ==========

The ``req*_data`` inputs keep 1.0 ps of hold at FF here, against 6.5 ps in
release 2.0's tile, on the register that the budgets count from in this
reading. The neighbour must hold them as long past the edge as it does for
release 2.0's tile, and the chip's own 10% of unshared insertion must be
covered on its side.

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
