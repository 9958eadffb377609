=========================
Compact tile: release 3.0
=========================

Release 3.0 lays out release 2.0's netlist again in a smaller tile for the
next chip: 207.144 by 129.465 um (1.6:1, 26,818 um2), 62.07% of the core under
the synthesized cells and macros against 54.42% in release 2.0's tile. The
RTL, the netlist, the pins and their order, the constraints and both grades'
budgets are release 2.0's. The tile's settings are ``flow/tiles/sf_slice_compact.mk``,
and every script serves both tiles. The runs below went to the global route
at seven threads (``make TILE=sf_slice_compact grt``), and each was judged on
the router's overflow, a map of the cells' density with the router's overflow
markers (``make congestion-map``), and the setup slack by class at SS at
1 GHz on the global routes (``flow/scripts/setup_classes.tcl`` with
``GLOBAL_ROUTE=1``).

=========  ===========================================  ========  ==============  ============  ===========
run        floorplan                                    overflow  worst setup     band / gap    macros at
                                                                  (1 GHz, SS)     cell density  the tree
=========  ===========================================  ========  ==============  ============  ===========
compact_1  first floorplan                              stopped   n/a             n/a           n/a
compact_2  band on M4 tracks, gap kept for the queue    7         +3.7 ps         65% / 11%     6.9 ps
compact_3  queue 16.2 um under the strip, gap open      30        +45.0 ps        56% / 51%     2.5 ps
compact_4  as compact_3, the open gap capped at 30%     0         +42.6 ps        62% / 23%     9.9 ps
compact_5  as compact_2, the band's centre at 50%       5         -16.9 ps        65% / 11%     6.5 ps
=========  ===========================================  ========  ==============  ============  ===========

Overflow is in tracks over the router's adjusted capacity after its own
repair, and a route with any is not routed in detail. The density is that of
the cells and taps under the macro band (202.8 by 41.0 um) and in the gap
above it. The macros' spread is that of the tree's evening on the extraction
rules' estimates (*Clock*, below).

compact_1: the first floorplan
==============================

The first floorplan took release 2.0's band as it is: four pairs of 44.44 um,
11 um channels, and the 25.06 um that remain as the gap, which holds the north
pins (22.6 um of them with their spacing) and the output registers' strip. The
mesh was the tile's own from the start (nine strap pairs 22.22 um apart), and
``make bump-sources`` placed every macro within reach of both rails' bumps.

The global route stopped before it routed:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank3.u_sram_hi.u_macro/rd_out[0] (fakeram_256x128).
   2136 pins have none ... 2136 pins of blocks lie on no track of their layer

The band's lower edge was the core's top less the macro height, 43.17 um,
which puts the macros' M4 pins 0.018 um off the M4 tracks (12 + 48 k nm).
Release 2.0's core top happened to put them on. ``flow/scripts/band.tcl`` now
takes the highest lower edge under the core's top that puts the pins on their
tracks: 43.152 um here, 0.018 um under the core's top edge, and release 2.0's
52.08 um unchanged.

compact_2: the gap kept for the queue
=====================================

With the band on its tracks and release 2.0's use of the gap, a region for the
ordered output queue that legalization keeps other cells out of, the route
ended 7 tracks over:

.. code-block:: text

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (95.8, 13.7) (98.0, 16.0) um: 110% of what detailed routing can fill; 0.5% of the die is above 100%.

.. image:: compact_2_congestion.png

Every marker lies in the band's middle under the gap, where the ordered path
rises and the bank data cross. The band held 65% of its area in cells and
several 5 um bins over 95%, while the gap stood 11% full. Setup at SS met
every class, narrowly at the outputs:

.. code-block:: text

   CLASSES SS: 150 ends under 60.0 ps, their slack summed 2569.0 ps
   CLASS   88 ends  worst      3.7 ps  levels   3  u_ord.ord_data_q -> port:ord_data
   CLASS   48 ends  worst      9.2 ps  levels  24  u_tracker.*.g_used.valid_q -> u_arbiter.r_request_q
   CLASS    3 ends  worst     11.8 ps  levels  21  u_csr.inj_mask_q -> u_serialize.s_hit_q

The cause is room: the same cells in a band 8.9 um lower than release 2.0's,
with a gap that takes only the queue's 230 um2. The two runs that followed
gave the logic more room in the band's middle, one in the gap and one by a
density cap.

compact_3: the gap open
=======================

The queue's region was cut to 16.2 um under the register strip, 34% full, and
the gap below it, 64.6 um, was opened to the logic. The placer filled it to
51% (860 um2) and eased the band to 56%, and the route ended 30 tracks over, every marker at the gap's lower
end and along its edges against the macros:

.. code-block:: text

   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (95.8, 52.4) (98.0, 54.7) um: 112% of what detailed routing can fill; 1.0% of the die is above 100%.

.. image:: compact_3_congestion.png

The cells in the gap connect to the band below, and the macros on both sides
block M1 to M4, so every wire of theirs leaves through the gap's 25 um mouth.
Setup gained 40 ps at the outputs (+45.0 ps), because the queue now stands
beside the register strip.

compact_4: the open gap capped
==============================

The same queue region, with the gap below it under a placement density cap of
30% (``GAP_LOGIC_DENSITY``), about 490 um2 of cells. The cap steers the global
placer only: the legalizer would take it for a hard blockage over the taps, so
``flow/scripts/global_place_done.tcl`` removes it once the global placement is
done (the first try stopped in the detailed placement's check on 68 taps
under it). The route ended clean:

.. code-block:: text

   [INFO GRT-9011] Tightest area (122.0, 49.0) (124.3, 51.3) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.
   M2 15.76%  M3 25.06%  M4 35.74%  M5 15.05%  M6 40.04%  M7 14.91%  total 24.17%, no overflow

.. image:: compact_4_congestion.png

The band fell to 62%, and the open part of the gap held 18% (311 um2), the
queue's region above it the rest. Setup at SS:

.. code-block:: text

   CLASSES SS: 92 ends under 60.0 ps, their slack summed 4217.7 ps
   CLASS   88 ends  worst     42.6 ps  levels   3  u_ord.ord_data_q -> port:ord_data
   CLASS    1 ends  worst     47.4 ps  levels  28  u_csr.aw_word_q -> u_csr.proto_err_q
   CLASS    1 ends  worst     50.1 ps  levels   3  u_ord.ord_valid_q -> port:ord_valid

compact_5: the band's centre capped
===================================

compact_5 ran beside compact_4 and kept the gap for the queue, as compact_2
did, with the band under the gap and 5 um to either side capped at 50%. It
ended 5 tracks over (tightest 105% at (127.7, 66.1) um), and the outputs
missed by 16.9 ps. The cap was not kept, nor its setting.

Choice
======

compact_4's floorplan is the tile's (``ORD_QUEUE_HEIGHT = 16.2``,
``GAP_LOGIC_DENSITY = 30``). It is the only one of the four to route without
overflow, and it keeps 42 ps of setup at 1 GHz on the global routes.

Routing and the north registers
===============================

compact_6 routed compact_4's floorplan to GDS in the project's build, and the
runs after it changed only the aims of the north registers' branches, from
the tree on (``make TILE=sf_slice_compact finish``, seven threads).

=========  ========================  =============  ==========  ============  ===============
run        north aims (outputs,      routed ECO     macros'     credit        shift hold of
           credit) before the mean   setup, hold    spread      register      ``ord_*`` (FF)
=========  ========================  =============  ==========  ============  ===============
compact_6  90 ps, 40 ps              +28.3, +4.0    9.7 ps      -51.3 ps      -2.0 ps
compact_7  90 ps, 30 ps              +10.6, +4.1    9.5 ps      n/a           n/a
compact_8  80 ps, 30 ps              +10.6, +4.1    9.5 ps      n/a           -2.1 ps
compact_9  55 ps (one buffer         +26.6, +4.2    10.4 ps     -27.8 ps      met
           allowed), 30 ps
=========  ========================  =============  ==========  ============  ===============

Every run routed with no violation left by the detailed router. The ECO
column is the routed ECO's worst slack after repair on the router's
extraction, the spread that of the macros before the routed trim at SS, and
the credit register's place that of the clock check at SS (``make
clock-check``).

compact_6 passed every own check but the clock check, whose port window at
1 GHz (50 ps) the credit register missed by 1.3 ps, and its sign-off at 1 GHz
passed every check but slack:

.. code-block:: text

   fail output_hold/shift/SS: -0.000192 ns (at least 0), u_ord.ord_valid_q$_DFF_P_/QN to ord_valid; 1 of 217 endpoints miss
   fail output_hold/shift/TT: -0.001871 ns (at least 0), u_ord.ord_valid_q$_DFF_P_/QN to ord_valid; 16 of 217 endpoints miss
   fail output_hold/shift/FF: -0.00202 ns (at least 0), u_ord.ord_data_q[1]$_DFFE_PP_/QN to ord_data[1]; 28 of 217 endpoints miss

The shift mode times every core output against the registers' mean, and the
output registers, aimed 90 ps before it as in release 2.0's tile, came 74 to
77 ps before it. Their short paths to the pins (about 45 ps at FF) left them
2 ps short. Release 2.0's tile keeps +2.2 ps there on its longer tree. In the
same run the IR drop was 2.18%, power 57.2 mW and setup +35.1 ps at SS at
1 GHz (the credit register), all within their limits.

compact_7 aimed the credit register at 30 ps. compact_8 aimed the outputs at
80 ps, which changed nothing: their branches take a tree node directly, and no
node lies nearer to the new aim than the one they had. Its sign-off slack
check (``--only slack``) still failed the shift mode's output hold by 2.1 ps
at FF.

The outputs need no more than 187 ps of insertion at SS at 1 GHz, and this
tile's mean is 207 ps, against release 2.0's 245 ps, so its outputs can be
clocked far less early. compact_9 aims them at 55 ps before the mean and lets a
branch take one small buffer after its tree node; each quarter found a leaf
node within 5 ps of the aim with none. The outputs came 48.5 to 53.1 ps before
the mean at SS. The sign-off's slack, clocks and electrical checks at 1 GHz
(``--only slack,clocks,electrical``) passed, and so did the clock check at
every corner.

Clock
=====

R10 asked that the macros' window hold before the routed trim. Release 2.0's
tile tunes its branches on placement estimates and spread its macros 18.8 ps
before the trim (6.7 ps after). The compact tile tunes them on the
extraction rules' estimates and evens them at the tree with the trim's swaps:

=========  ======================  ===========================  ====================
run        at the tree, estimated  routed, before the trim      after the trim
=========  ======================  ===========================  ====================
compact_6  15.6 ps, then 9.9 ps    9.7 ps                       9.7 ps (nothing left
                                                                to swap)
compact_9  15.6 ps, then 9.9 ps    10.4 ps                      10.4 ps, 10.1 ps in the
                                                                clock check
=========  ======================  ===========================  ====================

The routed trim found nothing to change on the compact tile: bank 3's branch,
the earliest, had no SLVT cell left after the tree's evening.
