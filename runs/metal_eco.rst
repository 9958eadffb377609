=================================
Metal-only ECO: release 1.4
=================================

Release 1.4 closes a hole in release 1.3's function in metal alone: an
ACK_DIRTY whose cluster mask is empty is counted and logged as a second dirty
acknowledgement of its channel, and reaches its entry as an ACK with an empty
mask (*Snoop-filter slice: interface specification*, section "ACK_DIRTY without
a cluster"). Release 1.3's routed database keeps every cell in its place,
fill included; the fix's gates are spare cells, and only the nets whose pins
change are routed again. rtl/, tb/, the constraints and the flow are release
1.3's, so ``make`` still rebuilds release 1.3 exactly, and the fix's RTL and
bench changes stand in ``eco/rtl.patch`` and ``eco/bench.patch``.

The logic, its choice and the mapping order are in the specification
(*Snoop-filter slice: specification*, spare cells, likely fix 1). The review
of the plan (design review, release 1.4, E1 to E6) is worked into the steps
below.

Targets
=======

Written before the first route, from the mapping table, as goals of
``signoff/sf_slice_eco.toml``:

- ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  all 0.
- ``nets_rerouted`` at most 90: the 82 nets whose pins the mapping changes (45
  of release 1.3 and 37 new), plus two for each of up to four spare delay
  cells or buffers that timing might still take (E5).
- ``power_mw`` at most 46.0 mW and ``cell_area_um2`` at most 5,650 um2, as in
  release 1.3, and the bench figures exactly release 1.3's.
- Every limit of the block on the fix's database, and every timing end at
  least at its limit and, for hold, at the lower of its release 1.3 slack and
  the routed margin of 1.4 ps (E3).

Steps
=====

``make signoff`` rebuilds release 1.3, then runs these steps, each a stage
with its own stamp (``eco/eco.mk``):

- **Map** (``eco/map_spares.tcl``). The gates of the second cycle first, each
  on the free spare nearest the net that it cuts: the two OA22 dirty gates,
  channel 1's inverter for the ungated dirty value, and the NOR2 and inverter
  of each logging term. Then each channel's flip-flop on the free spare
  nearest its 16 pin registers, and the zero detect level by level from the
  pins towards it, both channels together, the gate nearest a free spare of
  its kind first (E4). The used spares lose ``dont_touch``, and so does each
  used cluster's tie-low net while the pins move; the net gets it back (E1).
  No cell is added, removed, resized or moved.
- **Prove** (``make eco-equivalence-mapped``). The mapped netlist against the
  patched RTL, before any routing. The checker pairs registers by name, so the
  netlist for the check names the two spare flip-flops after the RTL's
  ``u_rsp.mask_named_q`` bits, as the mapping wrote them. With the names
  swapped between the channels (``make eco-equivalence-faults``) the checker
  ends INCONCLUSIVE, with exit 2 and no counterexample, so the target fails
  as it must but does not show the difference. Release 1.4's make and
  scripts stand in commit 6864418.
- **Route** (``eco/route_changed.tcl``, ``eco/splice_def.py``). In a session
  read from the mapped DEF, every other net becomes special, its wires and
  vias special shapes, and the router routes only the 82 changed nets, on M2
  to M7, around them. Their wiring is spliced into the mapped DEF. The router
  moves held wires and clock trunks otherwise, whatever their wire type.
- **Finish** (``eco/load_def.tcl``). The spliced DEF, read into a database, goes
  through the flow's final report and GDS merge as the filled database of a
  flow of its own.

Mapping
=======

The mapping table (``build/eco/map/mapping.tsv``, written by ``make
eco-map``), with each spare's gate of the fix and its nets. ``eco_*`` nets are
new, the ``net40*`` nets are the pin registers' D nets after their hold cells,
and a used flip-flop's QN net (``*_scan``) keeps driving its scan chain.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - spare
     - gate
     - pins
   * - ``spare_r1c11_oa22_0``
     - channel 0 dirty gate
     - A1, B1 ``_07688_`` (dirty QN); A2, B2 ``spare_r1c11_dff_0_scan``; Y ``eco_rsp0_dirty_gated_n``
   * - ``spare_r2c12_oa22_0``
     - channel 1 dirty gate
     - A1, B1 ``_07690_``; A2, B2 ``spare_r2c12_dff_0_scan``; Y ``eco_rsp1_dirty_gated_n``
   * - ``spare_r1c11_inv_1``
     - channel 1 ungated dirty
     - A ``_07690_``; Y ``eco_rsp1_dirty``
   * - ``spare_r0c10_nor2_1``
     - channel 0 logging term
     - A ``eco_rsp0_single_n``; B ``spare_r1c11_dff_0_scan``; Y ``eco_rsp0_single_named``
   * - ``spare_r0c10_inv_2``
     - channel 0 logging term
     - A ``_11114_``; Y ``eco_rsp0_single_n``
   * - ``spare_r0c10_inv_1``
     - channel 1 logging term
     - A ``eco_rsp1_error_n``; Y ``eco_rsp1_error``
   * - ``spare_r0c10_nor2_3``
     - channel 1 logging term
     - A ``_12223_``; B ``spare_r2c12_dff_0_scan``; Y ``eco_rsp1_error_n``
   * - ``spare_r1c11_dff_0``
     - channel 0 register
     - D ``eco_rsp0_mask_named``; QN ``spare_r1c11_dff_0_scan``
   * - ``spare_r2c12_dff_0``
     - channel 1 register
     - D ``eco_rsp1_mask_named``; QN ``spare_r2c12_dff_0_scan``
   * - ``spare_r0c12_nor2_0`` to ``_3``, ``spare_r1c11_nor2_1``, ``_2``, ``_4``, ``_5``
     - channel 0 none of two, 0 to 7
     - the D nets of ``u_rsp.clusters_q[0]`` to ``[15]`` in pairs
   * - ``spare_r0c12_nand2_1``, ``_2``, ``spare_r1c11_nand2_0``, ``_2``
     - channel 0 any of four, 0 to 3
     - pairs of the level above
   * - ``spare_r0c12_nor2_4``, ``_5``
     - channel 0 none of eight
     - pairs of the level above
   * - ``spare_r0c12_nand2_0``
     - channel 0 mask named
     - Y ``eco_rsp0_mask_named``
   * - ``spare_r2c12_nor2_0`` to ``_5``, ``spare_r1c11_nor2_0``, ``_3``
     - channel 1 none of two, 0 to 7
     - the D nets of ``u_rsp.clusters_q[16]`` to ``[31]`` in pairs
   * - ``spare_r2c12_nand2_0`` to ``_2``, ``spare_r1c11_nand2_1``
     - channel 1 any of four, 0 to 3
     - pairs of the level above
   * - ``spare_r2c10_nor2_3``, ``_4``
     - channel 1 none of eight
     - pairs of the level above
   * - ``spare_r2c10_nand2_2``
     - channel 1 mask named
     - Y ``eco_rsp1_mask_named``

39 spares in five clusters: 22 NOR2, 10 NAND2, 3 inverters, 2 OA22 and 2
flip-flops. Each gate landed 0.2 to 32 um from its target; the farthest are
the none-of-eight gates, whose clusters' NOR2 the first level had taken. The
mapping, routing and finish took about 1, 1 and 2 minutes.

Runs
====

- **metal_1.** The first whole chain: mapping, the proof of the mapped
  netlist, the route and the finish, then sign-off's layout checks alone
  (placement to DRC, 22 items) on the fix's database. All passed, with the
  frozen check at 0 cells added, removed, resized or moved and 82 nets routed
  again. The equivalence step had given no answer on the mapped netlist before
  the spare flip-flops were named after the RTL's registers (below).
- **metal_2.** The whole sign-off of the fix with ``--record``, on the same
  database: ``SIGNOFF PASS sf_slice_eco: 29 passed``. Sign-off's mutant draw
  on the patched RTL caught 30 of 30 and 20 of 20, with mutants 12 and 104
  set aside by rule and redrawn. Its figures are the fix's rows of
  ``runs/signoff.csv``.

Results
=======

Sign-off's figures, release 1.3 (release_5) against the fix (metal_2), in ps:

==========================  ===================  ===================
figure                      1.3                  1.4
==========================  ===================  ===================
setup, func, SS / TT / FF   +71.7 / +140.0 /     +71.7 / +140.0 /
                            +175.7               +175.7
hold, func, SS / TT / FF    +14.2 / +9.2 / +1.6  +13.8 / +8.7 / +2.1
setup, shift, SS            +4,401.1             +4,400.6
power, workload at TT       45.76 mW             45.78 mW
cell area                   5,511.5 um2          5,511.5 um2
wire                        457,941 um           458,747 um
static drop, worst rail     1.60%                1.60%
cells added, removed,       n/a                  0, 0, 0, 0
resized, moved
nets routed again           n/a                  82
==========================  ===================  ===================

Sign-off's hold at each corner comes with the port budgets' reference
register, which each run picks again as the register whose clock arrives
nearest the mean; the fix moved the mean by 0.01 ps and so picked other
registers. ``make eco-timing`` compares every end of both databases with
release 1.3's reference registers held, on each database's sign-off
extraction. There the worst setup and hold at every corner are release 1.3's
to the hundredth of a picosecond:

=======  ===================  ===================  ===============================
corner   worst setup, ps      worst hold, ps       ends touched by the fix, worst
=======  ===================  ===================  ===============================
SS       +71.68, unchanged    +14.12, unchanged    setup +283.4, hold +62.6
TT       +139.98, unchanged   +9.21, unchanged     setup +413.0, hold +38.8
FF       +175.67, unchanged   +1.86, unchanged     setup +476.7, hold +20.4
=======  ===================  ===================  ===============================

The fix touches 370 ends: the pin registers, the entries' registers behind
the dirty term, the second dirty registers and the two new flip-flops, whose
D has +51.9 and +64.3 ps of hold and +470 ps of setup at FF. Every end keeps
setup and keeps hold down to the lower of its release 1.3 slack and 1.4 ps.
95 untouched end checks at SS, 75 at TT and 32 at FF lost more than 1 ps,
at most 4.31 ps, all of them setup on ends with 250 ps or more; each is
listed in ``build/eco/timing/compare_*.txt`` with the changed nets that
couple to its last three stages or to its clock. The largest:

.. code-block:: text

   u_rsp.target_q[69]$_SDFF_PP0_/SI setup: 1066.69 -> 1062.38 ps (-4.31); net3759 couples 0.950 fF to _04609_,
     net3759 couples 0.070 fF to clknet_leaf_66_clk, net1180 couples 0.026 fF to clknet_leaf_66_clk
   u_tracker.g_entry[28].g_used.pending_q[9]$_DFF_P_/SI setup: 1074.09 -> 1070.48 ps (-3.61);
     eco_rsp1_any_of_four_0 couples 0.712 fF to clknet_5_9__f_clk, eco_rsp0_any_of_four_2 couples 0.687 fF to _06064_
   u_rsp.target_q[77]$_SDFF_PP0_/D setup: 258.10 -> 255.56 ps (-2.54); net3759 couples 0.070 fF to clknet_leaf_66_clk

The new paths, estimated on the mapped database from the spares' places
before routing (``make eco-estimate``) and measured on the fix's extraction:

======================================  ===============  ===============
path                                    estimate         routed
======================================  ===============  ===============
zero detect into its flip-flop, setup   +270.9 SS        +290.5 SS
second dirty terms, setup               +361.0 SS        +384.6 SS
entries' dirty term, setup              +595.9 SS        +610.4 SS
new nets, hold                          +58.8 FF         +51.5 FF
======================================  ===============  ===============

No spare delay cell or buffer was needed.

Masks
=====

``make eco-masks`` compares the two GDS files: the cells below the top and the
98,003 instances of cells and macros are equal, and the routing is compared
layer by layer, then the whole layer around each difference, since a via's
enclosure may sit inside a cell's pin. Twelve masks change: M2 to M7 and V1
to V6. M1 differs only in via enclosures inside the cells' pins, so its mask
is release 1.3's, and so are V0, V7, M8, V8, M9 and every base layer.

Checks
======

- Equivalence: the mapped netlist equals the patched RTL
  (``make eco-equivalence-mapped``, EQUIVALENCE PASS), and so does the routed
  netlist (``make eco-equivalence``). Sign-off's equivalence and RTL checks
  passed on the mapped netlist too, run with their own output folder before
  the route, with 272 of 25,054 compare points on random cycles as for
  release 1.3.
- Own checks on the fix's database (``make eco-checks``): scan shift through
  the 16 chains, 7,962 flip-flops with the two used spares; the four-state
  reset check on the patched RTL (6 phases, 0 unknown); SLVT 3.29%; hold cells
  432, as release 1.3's; the clock check at SS, TT and FF; the spare
  inventory, 39 spares used as the table says and 615 free and tied. The
  mapping log shows ``dont_touch`` lifted from the used spares and their five
  tie nets, and set again on the nets.
- The abstract is byte for byte release 1.3's, and the hand-off views read
  back against the fix's block (``make handoff-check``).

Run time
========

Mapping about 1 minute, the route 1 minute (7 seconds of detailed routing),
the finish 2 minutes, the equivalence of the mapped netlist 3 minutes, the
masks 2 minutes, the timing by end 10 minutes, and sign-off 24 minutes, of
which the mutant draw and DRC are most.

What failed or went unchecked
=============================

- The equivalence step first gave no answer on the mapped netlist: with the
  stages of either synthesis, without them and with the reset named, the
  checker found no relation between the registers, since it pairs them by
  name and the fix's register is a spare flip-flop. Naming the two flip-flops
  after the RTL's registers in the netlist for the check settled it.
- An early edit put the fix's synthesis rule into the flow's make include,
  which is an input of the flow's stages, and restarted release 1.3's flow
  from the floorplan in the development build. The rule now stands in an
  include of its own.
- A make of the fix's checks, with the patched RTL, first ran the mapping
  again on the fix's own database, which stopped, and synthesized the base
  from the patched RTL into release 1.3's synthesis folder, so the next make
  restarted release 1.3's flow in the development build. Those makes now take
  the mapping's files, the base synthesis and release 1.3's final database as
  they stand, and keep their stage stamps apart.
- Capture and stuck-at coverage of the new gates are not checked; the scan
  check only shifts.
- The fix's gates were not simulated at gate level on their own; the
  testbench runs on the RTL, and sign-off's gate-level run on the routed
  netlist.
