===============
Sign-off report
===============

The whole sign-off of route_6: ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit ``1a7abe7``, with the project's lock folder beside it.
The run built the design from its RTL to GDS, ECO included, wrote the hand-off
views, ran the clock check and the project's own checks, and then every check
of the sign-off in both modes at SS, TT and FF. It took 28 minutes, on six
threads for the flow and eight for the sign-off. Figures that touch the macro
rest on its typical-only timing view and on the 3.5 mW that the specification
gives each macro, and are estimates.

Verdict
=======

.. code-block:: text

   CLOCK CHECK SS PASS
   CLOCK CHECK TT PASS
   CLOCK CHECK FF PASS
   scan-check: 16 chains, 7892 flops: PASS
   xcheck: 6 phases, 1231 cycles, 0 unknown: PASS
   vt-check: SLVT 3_place 2.97%, 6_final 4.26% of cells, limit 25%: PASS
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``--record`` wrote the figures to ``runs/signoff.csv``, so this run compared
none: the RTL, the flow and the bump sites had changed since route_5
(*Closure*), and the recorded figures moved. The outline goals (die area
30,323 um2, width 220.266 um) passed among the six goals. Nothing stands in
``signoff/pending``. The earlier whole sign-offs of route_5, at ``db4f050``,
and of route_3 also passed.

Main figures
============

=================================  ===================================
figure                             value
=================================  ===================================
worst setup slack, func            +59.1 ps SS, +130.1 TT, +167.0 FF
worst hold slack, func and shift   +23.0 ps SS, +19.2 TT, +10.8 FF
worst setup slack, shift           +4,410 ps SS
clock insertion, clk, SS           194 to 245 ps, mean 229 ps
clock skew over all registers      50 ps, the north branches included
port-register skew                 35 ps
clock slew at registers            33.7 ps
power, workload at TT              56.6 mW, of which macros 46.4 mW
static drop                        1.99% on VDD, 1.38% on VSS
die, core                          220.266 x 137.666 um, 215.946 x 133.920 um
utilization                        59.8%, cells 5,938 um2 without fill
placed cells                       36,607 without fill and taps
wire length                        433,827 um on M2 to M7, 397,032 vias
router violations, DRC             0, 0
throughput, latency (bench)        923 requests per 1,000 cycles, 7 cycles
eviction-bound rate (bench)        540 requests per 1,000 cycles
slow home agent (bench)            longest waits 33 cycles (queue),
                                   287 (tracker entry), 274 (eviction)
coverage                           100% of lines, 100% of branches
mutants                            29 of 30 caught, 20 of 20 in control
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
   PASS  goals        6 of 6 items passed

What was not checked
====================

- ``antenna``: ASAP7 has no antenna rules. ``frozen``, ``rebuilt``, ``levels``
  and ``faults`` do not apply to a flat block without an ECO configuration.
- The DRC deck ran on 65 of the die's 322 windows, as the sign-off draws them at
  this size. 34,037 markers lie in 14 rules that stock blocks also break, and
  those are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the macros were taken as their LEF pins.
- Equivalence was proved with ``scan_en`` held at 0. The scan path is covered by
  the project's scan shift simulation through all 16 chains. In the ``rtl``
  check 272 of 24,995 compare points (the serialization stage's corrected
  codes) rest on 20,000 random cycles, not on a proof.

Weak points
===========

- One mutant of the draw survived: bit 44 of the held home request in
  ``sf_home_out.sv`` stuck at 0. The bench's later commit ``78c9367`` gives the
  migratory lines random tags, and the release run caught all 30 (*Release
  1.0*).
- The macros stand 68 to 92 ps before the registers' mean at SS, around the
  80 ps aimed at; routing moved the branches by up to 12 ps from the tree's
  estimate.
- The ECO adds about 1,400 hold buffers on the routed database, because the
  tree step's repair on placement estimates reads hold about 12 ps better than
  the extraction.
