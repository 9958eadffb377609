===============
Sign-off report
===============

The whole sign-off of route_5: ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit ``db4f050``, with the project's lock folder beside it.
The run built the design from its RTL to GDS, ECO included, wrote the hand-off
views, ran the clock check and the project's own checks, and then every check
of the sign-off in both modes at SS, TT and FF. It took 26 minutes on six
threads for the flow and eight for the sign-off. Figures that touch the macro
rest on its typical-only timing view and on the 3.5 mW that the specification
gives each macro, and are estimates.

Verdict
=======

.. code-block:: text

   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7862 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 2.48%, 6_final 4.00% of cells, limit 25%: PASS
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``--record`` wrote the figures to ``runs/signoff.csv``, so this run compared
none. The RTL, the bench and the outline had changed since route_3
(*Protocol change*), and every recorded figure then moved. Nothing stands in
``signoff/pending``. The earlier whole sign-off of route_3, at ``d11016e`` on
the first freeze, also passed.

Main figures
============

=================================  ===================================
figure                             value
=================================  ===================================
worst setup slack, func            +69.3 ps SS, +138.6 TT, +174.5 FF
worst hold slack, func and shift   +22.6 ps SS, +11.1 TT, +4.0 FF
worst setup slack, shift           +4,421 ps SS
clock insertion, clk, SS           204 to 235 ps, mean 223 ps
clock skew over all registers      28 ps, the north branches included
port-register skew                 16 ps
clock slew at registers            35.2 ps
power, workload at TT              56.3 mW, of which macros 46.4 mW
static drop                        2.99% on VDD, 2.26% on VSS
die, core                          220.266 x 137.666 um, 215.946 x 133.920 um
utilization                        58.9%, cells 5,659 um2 without fill
placed cells                       33,584 without fill and taps
wire length                        407,313 um on M2 to M7, 381,645 vias
router violations, DRC             0, 0
throughput, latency (bench)        924 requests per 1,000 cycles, 7 cycles
eviction-bound rate (bench)        519 requests per 1,000 cycles
coverage                           100% of lines, 99.2% of branches
mutants                            30 of 30 caught, 20 of 20 in control
=================================  ===================================

Checks
======

Every check that ran passed, the bench, gate-level runs, coverage and mutants
included:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  macros       7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed

What was not checked
====================

- ``antenna``: ASAP7 has no antenna rules. ``frozen``, ``rebuilt``, ``levels``
  and ``faults`` do not apply to a flat block without an ECO configuration.
- The DRC deck ran on 65 of the die's 322 windows, as the sign-off draws them at
  this size. 35,157 markers lie in 14 rules that stock blocks also break, and
  those are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the macros were taken as their LEF pins.
- Equivalence was proved with ``scan_en`` held at 0. The scan path is covered by
  the project's scan shift simulation through all 16 chains.
- The two branches of the test-mode reset bypass are not reached by the bench.

Weak points
===========

- Hold at FF is +4.0 ps.
- The static drop on VDD is 2.99% against 3%, at bank 3's high macro.
- In the clock check the macros of banks 2 and 3 are clocked about 115 ps
  before the registers' mean at SS, and those of banks 0 and 1 about 50 ps
  before it. Timing meets at every corner, but the spread between the two
  halves of the macro band is larger than the tree's aim.
