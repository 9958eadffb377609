========
Releases
========

Release 3.1
===========

Release 3.1 is commit ``4b693cd``. It changes no RTL, netlist, floorplan,
setting or layout of either tile, and holds the compact tile as release 2.0's
tile is held:

- The specification's compact limits fix the outline: a die of 26,817 to
  26,819 um2 and 207.14 to 207.15 um wide, beside the aspect window of 1.595
  to 1.605 (C11). The lock now holds the four limits files and no testbench.
- ``tests/cases/layout_hashes`` keeps the compact tile's globally placed
  database, final DEF and routed netlist from release_8, beside release 2.0's.
  CI compares both placements, and ``make signoff`` compares each tile's three
  files after its sign-off. ``make release-hashes-faults`` fails each
  comparison on a file with one byte more, on both tiles.
- ``make signoff`` proves each tile's routed netlist against the RTL, reads
  its hand-off views back against the routed block and compares its bump table
  with its floorplan. ``make equivalence-final-faults`` turns the routed
  netlist's first XOR2 into an XNOR2, and the proof fails (on the compact
  tile at ``req1_ready``).
- The bench's ``registers`` run takes ``PROTO_ERR``, ``ECC_CORR`` and
  ``ECC_UNCORR`` to 0xFFFF and past it, and clears each there
  (*Snoop-filter slice: specification*, section "Verification"). The RTL
  saturates and clears as the interface specification says. ``make
  saturation-mutants`` shows the run fail on each of eight faults of the
  counters, in CI.
- The compact tile's clocking comment states its own aim for the north output
  registers (R11).
- The pin monitor that CI runs under every testbench run (``make
  macro-bench``) passes a macro write that leaves its row as it was where the
  row held a way with an error, since such a row must be written.

Its release run, release_10, was ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of ``4b693cd``, with the project's lock folder beside it, no HOME
and no thread setting. Synthesis and both layouts to GDS, side by side, took
2 minutes, and the whole run 55 minutes (18:09 to 19:04 UTC).

A first release run, release_9, of ``00ca538`` passed in the same way, in
63 minutes, with the same verdict lines and figures. CI on that commit then
failed ``make macro-bench``: the registers run's injection chains correct a
way and inject the same bit into it in one write, which leaves the macro's
row as it was, and the pin monitor counted each such write as an error
(65,535 in that run). The specification requires the write, so ``4b693cd``
mends the monitor, which ``make signoff`` does not use, and release_10 ran
again from a new clean clone.

Every recorded figure is unchanged. The bench's figures come from other runs
than ``registers``, and the new die-width goal is not a recorded figure, so no
``--record`` run was needed and the record of release 3.0 stands (route_9 and
record_3). The run compared every figure with it, and each tile's layout with
its hashes: both tiles' DEF and routed netlist are release_8's, byte for byte.
The ``registers`` run now takes about 841,000 cycles instead of 6,400 (about
11 s of the bench's 16 s in the two-state simulator). The sign-off's checks
run side by side, so their times move with the load more than with the bench.
Over the four sign-offs:

=====================  ===================  ===================
check (seconds)        release_8            release_10
=====================  ===================  ===================
bench                  320 to 612           351 to 557
gate-level             671 to 952           625 to 747
mutants                881 to 1,078         681 to 845
=====================  ===================  ===================

The verdict lines, in the run's order (release 2.0's tile, then the compact
tile):

.. code-block:: text

   sf_slice: layout to GDS
   sf_slice_compact: layout to GDS
   LEF COMPARE PASS
   PORTS COMPARE PASS
   sf_slice.lef: OK
   bump-sources: signoff/sf_slice.tile.toml holds the table: PASS
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7966 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 9.50%, 6_final 10.21% of cells, limit 25%: PASS
   hold-cells: 517 cells (shift 35, register 113, port 369; routed repair 7): PASS
   spare-check: 656 spares in 28 clusters, reach, share 1.34% and wiring met: PASS
   EQUIVALENCE PASS: build/flow/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with scan_en at 0
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 46.16 mW in 7 groups, equal to the sign-off's total 46.16 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 57.40 mW in 7 groups, equal to the sign-off's total 57.40 mW: PASS
   record-equal sf_slice_1ghz: 23 of 23 figures equal the record: PASS
   3_3_place_gp.odb: OK
   6_final.def: OK
   6_final.v: OK
   LEF COMPARE PASS
   PORTS COMPARE PASS
   sf_slice.lef: OK
   bump-sources: signoff/sf_slice_compact.tile.toml holds the table: PASS
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7958 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 13.51%, 6_final 7.79% of cells, limit 25%: PASS
   hold-cells: 667 cells (shift 17, register 128, port 522; routed repair 3): PASS
   spare-check: 648 spares in 28 clusters, reach, share 1.29% and wiring met: PASS
   EQUIVALENCE PASS: build/compact/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with scan_en at 0
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  goals        24 of 24 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS sf_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 45.96 mW in 7 groups, equal to the sign-off's total 45.96 mW: PASS
   record-equal sf_slice_compact: 24 of 24 figures equal the record: PASS
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  goals        24 of 24 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS sf_slice_compact_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 57.17 mW in 7 groups, equal to the sign-off's total 57.17 mW: PASS
   record-equal sf_slice_compact_1ghz: 24 of 24 figures equal the record: PASS
   3_3_place_gp.odb: OK
   6_final.def: OK
   6_final.v: OK

The compact tile's hand-off views equal release_8's, byte for byte, but for
the GDS, whose library and cell records carry the time they were written
(1,152 bytes of those fields differ, the size is the same). ``make handoff``
now lists them:

.. code-block:: text

   9b55e3d71bd5ed7b15e7b5f1c1bc0e10a0c85a9b6d6bcaf936ad6d238c03c09f  sf_slice.gds
   3ddbbd4a2fad4260ffc2faa1b08994cbd6e8b66ee9927d4035f079b0d614f333  sf_slice.lef
   de0e3f8e70e5daf0d015cc412f6108b0ca3857146c22151ec643c16f8e4663e8  sf_slice.spef
   6f06c3cb95e174b5368252b3cdfe9b23aa6d133a47b35df065d64315a17288c3  sf_slice.v
   ff17e62ff3b1d9a9ea8d251a932cbcf0282cf61e3ec93a59361854b350617066  sf_slice_FF.lib
   005d8211ff4f39808a0ef34ad239779734c9666f834fe0390b8856807e8df553  sf_slice_SS.lib
   5670318449d6b0d14fa56017dc502c6094f817e3326109bfdb877cecc4b306a8  sf_slice_TT.lib
   302c93ac29013faedf14f214635b6b0ee2306b6321db74bcf7fbba74f41d6695  sf_slice_func_1ghz.sdc
   45918d0acdeb32dd1893bb2e1219c1fa0d1f0371d3f6b89fd33bac1c1c37a29e  sf_slice_func_800mhz.sdc
   7437a9192194194898bc1c52615e02a3c80d85bd4dacd9a869985ad0b894bc9b  sf_slice_shift.sdc

Seed regression
---------------

Outside the run, ``make -j4 seeds seeds-netlist`` ran on the compact tile's
routed netlist of release_8 at both grades with the bench of release 3.1: 100
of 100 runs on the RTL and 20 of 20 on the netlist passed at each grade
(*Seed regression*).

What was not checked
--------------------

- Capture and stuck-at coverage, as in release 2.0.
- Sign-off's mutant draws set mutants 12 and 104 aside by rule, without
  proof, in each sign-off; ``make mutant-proof`` proves 104 equal on this RTL,
  outside the run.
- A tile's failed proof or sign-off was not staged to show that the other tile
  goes on; the rule runs every step of both tiles and keeps the worst status.
- The injection lets an ECC counter step by one a cycle at most, so a step
  past 0xFFFF by two or three in one cycle is checked on ``PROTO_ERR`` alone.
- The compact tile's ``abstract-check-faults``, ``bump-sources-faults`` and
  ``handoff-check-faults`` are not part of ``make signoff``; they ran after
  release_8.

Release 3.0
===========

Release 3.0 is commit ``5117c82``. It adds the compact tile (*Compact tile:
release 3.0*) beside release 2.0's tile, which it keeps byte for byte. Its
release run, release_8, was ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of that commit, with the project's lock folder beside it and no HOME,
and no thread setting: each tile ran at its own count (eight and seven). It
synthesized the netlist once, laid out both tiles side by side to GDS in
3 minutes, wrote and read each tile's hand-off views, ran the own
checks on both, signed off both grades of release 2.0's tile and then of the
compact tile, compared each with the record, and compared release 2.0's
layout with its hashes. It took 69 minutes.

A first release run, of ``9f6c1a7``, was stopped after release 2.0's 800 MHz
sign-off had passed, because ``make bump-sources`` on its compact floorplan
found the compact configuration's bump table 18 nm off the one that the
floorplan gives: the table had been written from the first floorplan, before
the band was snapped onto the macros' pin tracks. ``5117c82`` writes it again
and changes nothing else of the configurations or the flow.

A run of ``5117c82`` before release_8 was cut off by a shutdown of the
machine while the 1 GHz sign-offs ran, after both layouts had reached GDS and
release 2.0's 800 MHz sign-off had passed; release_8 ran again from a new
clean clone.

Release 2.0's globally placed database, final DEF and routed netlist are byte
for byte release_7's (the hashes in ``tests/cases/layout_hashes``), and the
compact tile's final DEF and routed netlist are byte for byte compact_9's, on
which record_3 recorded its figures:

.. code-block:: text

   4a357c01b609b60f657835b04c9f57aff80105485e1b8fff9fcaa7b09d7aec48  6_final.def
   6f06c3cb95e174b5368252b3cdfe9b23aa6d133a47b35df065d64315a17288c3  6_final.v

The verdict lines, in the run's order (release 2.0's tile, then the compact
tile, then release 2.0's hashes):

.. code-block:: text

   sf_slice: layout to GDS
   sf_slice_compact: layout to GDS
   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7966 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 9.50%, 6_final 10.21% of cells, limit 25%: PASS
   hold-cells: 517 cells (shift 35, register 113, port 369; routed repair 7): PASS
   spare-check: 656 spares in 28 clusters, reach, share 1.34% and wiring met: PASS
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 46.16 mW in 7 groups, equal to the sign-off's total 46.16 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 57.40 mW in 7 groups, equal to the sign-off's total 57.40 mW: PASS
   record-equal sf_slice_1ghz: 23 of 23 figures equal the record: PASS
   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7958 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 13.51%, 6_final 7.79% of cells, limit 25%: PASS
   hold-cells: 667 cells (shift 17, register 128, port 522; routed repair 3): PASS
   spare-check: 648 spares in 28 clusters, reach, share 1.29% and wiring met: PASS
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS sf_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 45.96 mW in 7 groups, equal to the sign-off's total 45.96 mW: PASS
   record-equal sf_slice_compact: 24 of 24 figures equal the record: PASS
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS sf_slice_compact_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 57.17 mW in 7 groups, equal to the sign-off's total 57.17 mW: PASS
   record-equal sf_slice_compact_1ghz: 24 of 24 figures equal the record: PASS
   3_3_place_gp.odb: OK
   6_final.def: OK
   6_final.v: OK

Main figures
------------

=====================================  ==============  ==============  ==============  ==============
figure                                 2.0's tile,     2.0's tile,     compact,        compact,
                                       800 MHz         1 GHz           800 MHz         1 GHz
=====================================  ==============  ==============  ==============  ==============
worst setup slack, SS                  +109.4 ps       +22.4 ps        +133.0 ps       +42.9 ps
worst setup slack, TT                  +170.5 ps       +83.5 ps        +197.3 ps       +110.3 ps
worst setup slack, FF                  +202.4 ps       +115.4 ps       +230.9 ps       +143.9 ps
worst hold slack, both modes           +2.2 ps         +2.2 ps         +3.4 ps         +3.4 ps
power, workload at TT                  46.16 mW        57.40 mW        45.96 mW        57.17 mW
static drop, worst rail                1.59%           1.98%           1.75%           2.18%
cell area                              5,609.6 um2     the same        5,602.7 um2     the same
die area                               30,323.1 um2    the same        26,817.9 um2    the same
placed cells                           32,199          the same        32,231          the same
=====================================  ==============  ==============  ==============  ==============

The bench figures equal release 1.4's on both tiles at both periods: 913 and
533 requests per 1,000 cycles, 7 cycles to snoop, and waits of 32, 271, 266
and 451 cycles under the slow home agent. Sign-off's mutant draws caught 30 of
30 and 20 of 20 in each of the four sign-offs.

What was not checked
--------------------

- The compact tile's seed regression on its routed netlist; sign-off's
  gate-level runs passed on it.
- The compact tile's ``make handoff-check``, ``abstract-check-faults``,
  ``bump-sources``, ``bump-sources-faults`` and ``handoff-check-faults`` are
  not part of ``make signoff``. They ran in release_8's clone after the run,
  on its build: the views read equal to the block (LEF, port timing at SS,
  TT and FF, and each SDC on its own), the configuration's bump table equal
  to the floorplan's, and each ``-faults`` target saw its check fail (the
  abstract changed, a VSS strap taken away and a 20 um bound, an SS view
  without derates).
- Capture and stuck-at coverage, as in release 2.0.
- Sign-off's mutant draws set mutants 12 and 104 aside by rule, without
  proof, in each sign-off; ``make mutant-proof`` proves 104 equal on this RTL,
  outside the run.
- Sign-off's rtl check rested 251 of 25,058 compare points on release 2.0's
  tile and 252 of 25,063 on the compact tile, the stage S corrected-way
  registers, on random cycles.
- ``make equivalence-final`` on either tile's routed netlist; CI proves each
  tile's placed netlist.

Release 2.0
===========

Release 2.0 is commit ``282f92c``, the block's 1 GHz grade (*Speed grade:
release 2.0*). It has release 1.4's RTL and bench, the same pins, outline,
macros and grid, and one layout signed off at 1 GHz and at 800 MHz. Its
release run, release_7, was ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
in a clean clone of that commit, with the project's lock folder beside it,
eight threads for the flow and for the sign-off, and no HOME. It rebuilt the
block from RTL to GDS, wrote and read the hand-off views, ran the own checks,
signed off the 800 MHz and then the 1 GHz grade, and compared each with the
record of route_9. It took 47 minutes. Its final DEF and routed netlist are
byte for byte route_9's, which is speed_2's database.

Releases 1.4 and 1.3 are rebuilt from commit ``6864418``, whose ``make
signoff`` rebuilds release 1.3 and applies release 1.4's fix. Their ECO
configuration and makes are not on the master any more, since its RTL and
bench carry the fix.

.. code-block:: text

   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7966 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 9.50%, 6_final 10.21% of cells, limit 25%: PASS
   hold-cells: 517 cells (shift 35, register 113, port 369; routed repair 7): PASS
   spare-check: 656 spares in 28 clusters, reach, share 1.34% and wiring met: PASS
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 46.16 mW in 7 groups, equal to the sign-off's total 46.16 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS
   PASS  goals        22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: 57.40 mW in 7 groups, equal to the sign-off's total 57.40 mW: PASS
   record-equal sf_slice_1ghz: 23 of 23 figures equal the record: PASS

Main figures
------------

=====================================  ==============  ==============
figure                                 800 MHz         1 GHz
=====================================  ==============  ==============
worst setup slack, SS                  +109.4 ps       +22.4 ps
worst setup slack, TT                  +170.5 ps       +83.5 ps
worst setup slack, FF                  +202.4 ps       +115.4 ps
worst hold slack, both modes           +2.2 ps         +2.2 ps
power, workload at TT                  46.16 mW        57.40 mW
static drop, worst rail                1.59%           1.98%
cell area                              5,609.6 um2     the same
synthesized cells                      27,699          the same
mutants caught, all                    30 of 30        30 of 30
mutants caught, control                20 of 20        20 of 20
=====================================  ==============  ==============

The bench figures equal release 1.4's at both periods: 913 and 533 requests
per 1,000 cycles, 7 cycles to snoop, and waits of 32, 271, 266 and 451
cycles under the slow home agent. The worst hold is in the shift mode at TT;
the functional mode keeps +4.0 ps at FF.

What was not checked
--------------------

- Capture and stuck-at coverage.
- Sign-off's mutant draws set mutants 12 and 104 aside by rule, without
  proof; ``make mutant-proof`` proves 104 equal on this RTL, outside the run.
- Sign-off's rtl check rested 251 of 25,058 compare points, the stage S
  corrected-way registers, on random cycles; ``make equivalence-final`` was
  not part of the release run.
- The seed regression on the routed netlist ran on route_9's netlist, which
  the release rebuilt byte for byte, and not inside the release run.

Release 1.4
===========

Release 1.4 is commit ``6864418``. It is release 1.3's routed database
with a metal-only fix made of spare cells (*Metal-only ECO: release 1.4*).
Its release run, release_6, was ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of that commit, with the project's lock folder beside it, six
threads for the flow and eight for the sign-off, and no HOME. It rebuilt
release 1.3 from RTL to GDS and signed it off as release_5 did, then mapped
the fix onto the spares, proved the mapped netlist equal to the patched RTL,
routed and spliced the changed nets, finished the database, proved the routed
netlist, wrote and read the fix's views, ran the own checks and the masks on
the fix, signed it off, and compared every timing end with release 1.3 and
the figures with the record of metal_2. It took 64 minutes. Release 1.3's
final DEF is byte for byte release_5's, and the fix's is metal_2's.

Verdict
-------

The first group is release 1.3's rebuild and the second the fix. The
equivalence that fails is the bad input of ``make eco-equivalence-faults``,
the two registers' names swapped, and must fail. The checker ended there
INCONCLUSIVE (exit 2), not with a counterexample.

.. code-block:: text

   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7962 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 4.13%, 6_final 3.29% of cells, limit 25%: PASS
   hold-cells: 432 cells (shift 16, register 84, port 332; routed repair 5): PASS
   spare-check: 654 spares in 28 clusters, reach, share 1.35% and wiring met: PASS
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   power-groups: 45.76 mW in 7 groups, equal to the sign-off's total 45.76 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS
   ECO MAP 39 spares used, 82 nets with changed pins
   EQUIVALENCE PASS: build/eco/map/mapped.odb equals the RTL with scan_en at 0
   EQUIVALENCE FAIL: build/eco/map/mapped.odb against the RTL, exit 2
   ECO ROUTE held 32479 nets as special, 782917 shapes; routing 82 nets
   ECO SPLICE 82 routed nets put into 32561 nets
   EQUIVALENCE PASS: build/eco/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with scan_en at 0
   LEF COMPARE PASS
   PORTS COMPARE PASS
   sf_slice.lef: OK
   abstract: equal to release 1.3's
   scan-check: 16 chains, 7962 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 6_final 3.29% of cells, limit 25%: PASS
   hold-cells: 432 cells (shift 16, register 84, port 332; routed repair 5): PASS
   spare-check: 654 spares in 28 clusters, 39 used, share 1.35% and wiring met, reach of the free spares reported: PASS
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   MASKS CHANGED 12: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0),
   M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
   PASS  frozen       10 of 10 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  goals        27 of 27 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   power-groups: 45.78 mW in 7 groups, equal to the sign-off's total 45.78 mW: PASS
   endpoint-compare SS: 0 ends under their margin: PASS
   endpoint-compare TT: 0 ends under their margin: PASS
   endpoint-compare FF: 0 ends under their margin: PASS
   record-equal sf_slice_eco: 23 of 23 figures equal the record: PASS

Main figures
------------

Every figure of ``runs/signoff.csv`` read the same as the record, route_8's
for release 1.3 and metal_2's for the fix, to its last recorded digit.
*Metal-only ECO: release 1.4* has the fix's figures against release 1.3's:
no cell added, removed, resized or moved, 82 nets routed again, setup
unchanged at every corner, and hold +13.8, +8.7 and +2.1 ps at SS, TT and FF.
Sign-off's mutant draw caught 30 of 30 and 19 of 20 on release 1.3's RTL,
with survivor 104 as in release_5, and 30 of 30 and 20 of 20 on the patched
RTL, where it set 104 aside by rule and drew another.

What was not checked
--------------------

- Release 1.3's figures are release_5's; its table below stands.
- Capture and stuck-at coverage, on both databases.
- Sign-off's mutant draw set mutants 12 and 104 aside by rule, without proof,
  on both configurations.
- The fix's gates at gate level run only in sign-off's gate simulation and
  the seed regression on the routed netlist; the testbench's directed cases
  run on the RTL.

Release 1.3
===========

Release 1.3 is commit ``5037845``. It is release 1.2's block with spare cells
in its base layers, with the same function, pins, outline, macros and limits
(*Spare cells: release 1.3*), and its testbench judges the macro writes at the
ports. Its release run, release_5, was ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of that commit, with the project's lock folder beside it,
six threads for the flow and eight for the sign-off, and no HOME. It rebuilt
the block from RTL to GDS, wrote the hand-off views, compared the abstract with
release 1.1's, ran the clock check and the own checks, then the whole sign-off,
the power by group and the comparison with the record of route_8. It took
33 minutes. Its final DEF and routed netlist are byte for byte route_8's.

Verdict
-------

.. code-block:: text

   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7962 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 4.13%, 6_final 3.29% of cells, limit 25%: PASS
   hold-cells: 432 cells (shift 16, register 84, port 332; routed repair 5): PASS
   spare-check: 654 spares in 28 clusters, reach, share 1.35% and wiring met: PASS
   PASS  mutants      2 of 2 items passed, 1712 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   power-groups: 45.76 mW in 7 groups, equal to the sign-off's total 45.76 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS

Main figures
------------

Every figure of ``runs/signoff.csv`` read the same as route_8's to its last
recorded digit.

=================================  ====================  ====================
figure                             1.2 (release_4)       1.3 (release_5)
=================================  ====================  ====================
worst setup slack, func            +77.8 ps SS,          +71.7 ps SS,
                                   +147.0 TT, +183.2     +140.0 TT, +175.7
                                   FF                    FF
worst hold slack, func and shift   +21.9 ps SS, +10.1    +14.2 ps SS, +9.2
                                   TT, +3.8 FF           TT, +1.6 FF
worst setup slack, shift           +4,421 ps SS          +4,401 ps SS
clock insertion, clk, SS           191 to 244 ps,        189 to 250 ps,
                                   mean 233              mean 228
macros' clock, SS                  72 to 85 ps before    69 to 96 ps before
                                   the mean              the mean
power, workload at TT              45.6 mW               45.8 mW
static drop, worst rail            1.63%                 1.60%
placed cells                       30,777                31,250
spare cells                        none                  654 in 28 clusters
cell area                          5,447.7 um2           5,511.5 um2
hold cells (shift paths)           573 (5)               432 (16)
synthesized cells                  27,011                27,011
wire length                        459,052 um            457,941 um
router violations, DRC             0, 0                  0, 0
throughput, latency (bench)        913 per 1,000         913 per 1,000
                                   cycles, 7 cycles      cycles, 7 cycles
=================================  ====================  ====================

Sign-off's mutant draw caught 30 of 30 in its ``all`` draw and 19 of 20 in its
``control`` draw. Mutant 27, the survivor of release 1.2, is now caught by the
``cases`` run. After the release run, in the same clone, ``make handoff-check``
read the views (``LEF COMPARE PASS``, ``PORTS COMPARE PASS``, both SDCs read),
and ``make equivalence-final`` printed ``EQUIVALENCE PASS:
build/flow/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with
scan_en at 0``. The seed regression passed 20 runs of the random tests on
route_8's routed netlist, which is release_5's (``make -j4 seeds-netlist``,
seeds 101 to 110 of ``random`` and ``random_pressure``). CI passed on commit
``5037845`` from a clean clone (``.ci/run`` with no HOME: 9 passed, 0 failed,
in 15 minutes).

What was not checked
--------------------

- ``antenna``: ASAP7 has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` do not apply.
- The DRC deck ran on a sample of the die's windows, and ASAP7 has no LVS
  deck: the GDS's metal and vias were traced to the cells' pins.
- The ``rtl`` check rests 272 of 25,050 compare points on random cycles, as
  in earlier releases. The routed netlist was proved equal to the RTL by the
  project's own equivalence step after the run.
- Survivor 104 of the ``control`` draw (``legal`` held at 1 in stage S's
  eviction decode) changes no output by reading, since every use of that
  decode for an illegal opcode is gated by ``legal`` again, but no proof of
  that was finished.
- Three hand mutants of the macro gates are caught only by the pin monitor,
  which sign-off does not run.
- No metal-only fix was made on the spares; the sketches in the
  specification are by reading.
- Paths through the macros rest on their typical-only timing view, and power
  and drop on the macro's Liberty and the specification's 3.5 mW.
- The hold margin for flat timing in the chip rests on measurements of release
  1.0's layout with a modelled chip clock; no chip netlist was timed.

Release 1.2
===========

Release 1.2 is commit ``16ba25f``. It is the block's next implementation of
release 1.1's function, with the same pins, outline, macros and limits: the
macro clocks gated to their accesses, writes to only the macros whose ways
change, the scan chains stitched in clock order after the tree, hold padded
to measured margins with the kit's delay cells (*Power: release 1.2*, *Hold
and area: release 1.2*). Its release run, release_4, was
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit, with
the project's lock folder beside it, six threads for the flow and eight for
the sign-off. It rebuilt the block from RTL to GDS, wrote the hand-off views,
compared the abstract with release 1.1's, ran the clock check and the own
checks, then the whole sign-off, the power by group and the comparison with
the record of route_7. It took 30 minutes. release_3 ran the same on
commit ``df233ea``, the last commit before the documents were brought up to
date, in 33 minutes, with the same verdict and figures. The final DEF of both
is byte for byte route_7's.

Verdict
-------

.. code-block:: text

   sf_slice.lef: OK
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7896 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 4.22%, 6_final 3.30% of cells, limit 25%: PASS
   hold-cells: 573 cells (shift 5, register 128, port 440; routed repair 46): PASS
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   power-groups: 45.64 mW in 6 groups, equal to the sign-off's total 45.64 mW: PASS
   record-equal sf_slice: 23 of 23 figures equal the record: PASS

Main figures
------------

Every figure of ``runs/signoff.csv`` read the same as route_7's to its last
recorded digit.

=================================  ===================  ====================
figure                             1.1 (release_eco_1)   1.2 (release_4)
=================================  ===================  ====================
worst setup slack, func            +59.1 ps SS,         +77.8 ps SS,
                                   +130.1 TT, +167.0    +147.0 TT, +183.2
                                   FF                   FF
worst hold slack, func and shift   +23.0 ps SS, +19.9   +21.9 ps SS, +10.1
                                   TT, +11.8 FF         TT, +3.8 FF
worst setup slack, shift           +4,410 ps SS         +4,421 ps SS
clock insertion, clk, SS           194 to 246 ps,       191 to 244 ps,
                                   mean 230             mean 233
macros' clock, SS                  67 to 92 ps before   72 to 85 ps before
                                   the mean             the mean
power, workload at TT              56.7 mW              45.6 mW
static drop, worst rail            1.99%                1.63%
placed cells                       36,975               30,777
cell area                          5,975.7 um2          5,447.7 um2
hold cells (shift paths)           6,781 (5,356)        573 (5)
synthesized cells                  27,058               27,011
wire length                        441,610 um           459,052 um
router violations, DRC             0, 0                 0, 0
throughput, latency (bench)        913 per 1,000        913 per 1,000
                                   cycles, 7 cycles     cycles, 7 cycles
=================================  ===================  ====================

After the release run, in the same clone, ``make handoff-check`` read the
views (``LEF COMPARE PASS``, ``PORTS COMPARE PASS``, both SDCs read),
``make equivalence-final`` printed ``EQUIVALENCE PASS:
build/flow/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with
scan_en at 0``, and the seed regression passed 20 runs of the random tests
on the routed netlist (``make -j3 seeds-netlist``, seeds 101 to 110 of
``random`` and ``random_pressure``). CI passed on commit ``c5b0f6a`` from a
clean clone (``.ci/run`` with no HOME: 9 passed, 0 failed, in 15 minutes).

What was not checked
--------------------

- ``antenna``: ASAP7 has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` do not apply.
- The DRC deck ran on a sample of the die's windows, and ASAP7 has no LVS
  deck: the GDS's metal and vias were traced to the cells' pins.
- The ``rtl`` check rests 272 of 25,015 compare points on random cycles, as
  in earlier releases. The routed netlist was proved equal to the RTL by the
  project's own equivalence step after the run.
- Sign-off's mutant draw left two survivors within its bars, 29 of 30 and 19
  of 20 caught. Survivor 27 (the high macro's corrected-way term inverted in
  stage W's macro writes) is caught by the macro bench at the ports, which
  does not count at a release; survivor 104 (``legal`` held at 1 in stage S's
  eviction decode) changes no output by reading, since every use of that
  decode for an illegal opcode is gated by ``legal`` again, but its proof did
  not finish.
- The macro bench counts as an extra bench, so the sign-off's coverage and
  mutants at the release rest on the locked testbench alone. Three hand
  mutants of the macro gates and writes are caught only by the macro bench.
- Paths through the macros rest on their typical-only timing view, and power
  and drop on the macro's Liberty and the specification's 3.5 mW.
- The hold margin for flat timing in the chip rests on measurements of release
  1.0's layout with a modelled chip clock; no chip netlist was timed.

Release 1.1
===========

Release 1.1 is commit ``c90e74d``. It is the functional ECO of
*ECO: second dirty acknowledgement* on the database of release 1.0, whose RTL,
bench, constraints and flow it leaves as they are. Its release run was
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit, with
the project's lock folder beside it, six threads for the flow and eight for
each sign-off. It rebuilt release 1.0 from RTL to GDS, wrote its hand-off
views, ran the clock check and the project's own checks and the whole 1.0
sign-off, and compared the rebuilt block's figures with the record. It then
applied the patches, synthesized the patched RTL, ran the ECO stage on the
rebuilt database, wrote and read the ECO's hand-off views, ran the own checks
and the equivalence step on the ECO, and its whole sign-off. It took
56 minutes. CI passed on the same commit from a clean clone
(``.ci/run`` with no HOME: 9 passed, 0 failed, in 11 minutes, beside the
release run).

Verdict
-------

.. code-block:: text

   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7892 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 2.97%, 6_final 4.26% of cells, limit 25%: PASS
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   record-equal sf_slice: 23 of 23 figures equal the record: PASS
   ECO cells: 472 added, 104 removed, 0 moved, 1 resized
   LEF COMPARE PASS
   PORTS COMPARE PASS
   ECO abstract: equal to 1.0's
   scan-check: 16 chains, 7894 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 6_final 4.23% of cells, limit 25%: PASS
   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   EQUIVALENCE PASS: build/eco/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with scan_en at 0
   PASS  frozen       6 of 6 items passed, 303 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

Main figures
------------

The rebuilt 1.0 block gave release_1's layout again: every figure of
``runs/signoff.csv`` read the same to its last recorded digit. The ECO's
figures lay within 2% of eco_1's rows in ``runs/signoff.csv``, which the
``record`` check compared. They differ from eco_1 only by the slew repair's 4
buffers, and eco_2 has since recorded them.

=================================  ==================  ====================
figure                             1.0 (release_2)     1.1 (release_eco_1)
=================================  ==================  ====================
worst setup slack, func            +59.1 ps SS,        +59.1 ps SS,
                                   +130.1 TT, +167.0   +130.1 TT, +167.0
                                   FF                  FF
worst hold slack, func and shift   +23.0 ps SS, +19.2  +23.0 ps SS, +19.9
                                   TT, +10.8 FF        TT, +11.8 FF
worst setup slack, shift           +4,410 ps SS        +4,410 ps SS
clock insertion, clk, SS           194 to 245 ps,      194 to 246 ps,
                                   mean 229            mean 230
macros' clock, SS                  67 to 92 ps before  67 to 92 ps before
                                   the mean            the mean
ECO cells added, removed, moved    n/a                 472, 104, 0 (targets
                                                       918, 109, 0)
ECO nets rerouted                  n/a                 1,023 (target 1,670)
power, workload at TT              56.6 mW             56.7 mW
static drop, worst rail            1.99%               1.99%
placed cells                       36,607              36,975
synthesized cells                  26,791              27,058
router violations, DRC             0, 0                0, 0
throughput, latency (bench)        913 per 1,000       913 per 1,000
                                   cycles, 7 cycles    cycles, 7 cycles
coverage, mutants                  100%, 30 and 20     100%, 30 and 20
                                   caught              caught
=================================  ==================  ====================

What was not checked
--------------------

- ``antenna``: ASAP7 has no antenna rules. ``rebuilt``, ``levels`` and
  ``faults`` do not apply to either configuration, and ``frozen`` not to 1.0's.
- The DRC deck ran on a sample of the die's windows, as for 1.0, and ASAP7 has
  no LVS deck: the GDS's metal and vias were traced to the cells' pins.
- The ``rtl`` check rests 272 of about 25,000 compare points on random cycles
  in both configurations. The ECO's netlist was also proved equal to the
  patched RTL by the project's equivalence step.
- Paths through the macros rest on their typical-only timing view.
- The 1.0 block's hand-off views were written again but not read again; the
  ECO's views were read (``PORTS COMPARE PASS``) and its abstract compared.
- The ECO's ``record`` rows at the release commit were eco_1's, taken before
  the slew repair, and the release run's figures lay within 2% of them. They
  were recorded again afterwards by eco_2, the ECO's whole sign-off with
  ``--record`` on a database whose netlist and DEF are byte-identical to the
  release run's. Every one of its 23 figures equals the release run's.

Release 1.0
===========

Release 1.0 is commit ``6fe49b8``. A ``v1.0`` tag was made in the working
repository but did not reach the landed one, and a fresh clone lists no tag, so
releases are named by commit. Its whole sign-off ran as
``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of that commit,
with the project's lock folder beside it, on six threads for the flow and
eight for the sign-off. It rebuilt the block from RTL to GDS, wrote the
hand-off views, ran the clock check and the project's own checks, and then
every check of the sign-off, with nothing open. It took 29 minutes. The same
commit passed CI from a clean clone (``.ci/run`` with no HOME: 7 passed, 0
failed, in about 10 minutes).

Verdict
-------

.. code-block:: text

   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7892 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 2.97%, 6_final 4.26% of cells, limit 25%: PASS
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The layout is that of route_6, rebuilt exactly: the flow's inputs did not
change after ``1a7abe7``, and every layout figure equals route_6's. The
``record`` check held the run's figures to ``runs/signoff.csv``, in which the
bench figures had been recorded again with the final bench.

Main figures
------------

=================================  ===================================
figure                             value
=================================  ===================================
worst setup slack, func            +59.1 ps SS, +130.1 TT, +167.0 FF
worst hold slack, func and shift   +23.0 ps SS, +19.2 TT, +10.8 FF
worst setup slack, shift           +4,410 ps SS
clock insertion, clk, SS           194 to 245 ps, mean 229 ps
macros' clock, SS                  68 to 92 ps before the registers' mean
power, workload at TT              56.6 mW, of which macros 46.4 mW
static drop                        1.99% on VDD, 1.38% on VSS
die                                220.266 x 137.666 um, 30,323 um2
utilization                        59.8%, cells 5,938 um2 without fill
placed cells                       36,607 without fill and taps
synthesized cells                  26,799 (sign-off counts 26,773)
router violations, DRC             0, 0
throughput, latency (bench)        913 requests per 1,000 cycles, 7 cycles
eviction-bound rate (bench)        533 requests per 1,000 cycles
slow home agent (bench)            longest waits 32 cycles (queue),
                                   271 (tracker entry), 266 (eviction)
coverage                           100% of lines, 100% of branches
mutants                            30 of 30 caught, 20 of 20 in control
=================================  ===================================

What was not checked
--------------------

- ``antenna``: ASAP7 has no antenna rules. ``frozen``, ``rebuilt``, ``levels``
  and ``faults`` do not apply to this configuration.
- The DRC deck ran on 65 of the die's 322 windows, as the sign-off draws them
  at this size. 34,037 markers lie in 14 rules that stock blocks also break,
  and those are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and the macros were taken as their LEF pins.
- Equivalence was proved with ``scan_en`` at 0. In the ``rtl`` check 272 of
  24,995 compare points rest on 20,000 random cycles, not on a proof.
- Paths through the macros rest on their typical-only timing view, and their
  power on the specification's 3.5 mW each.
- The hand-off views were read against the routed block on route_6's build
  (*Hand-off views*), which is the same layout; the release run's own views
  were not read again.
