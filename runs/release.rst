===========
Release 1.0
===========

Release 1.0 is commit ``6fe49b8``, tagged ``v1.0``. Its whole sign-off ran as
``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of that commit,
with the project's lock folder beside it, on six threads for the flow and
eight for the sign-off. It rebuilt the block from RTL to GDS, wrote the
hand-off views, ran the clock check and the project's own checks, and then
every check of the sign-off, with nothing open. It took 29 minutes. The same
commit passed CI from a clean clone (``.ci/run`` with no HOME: 7 passed, 0
failed, in about 10 minutes).

Verdict
=======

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
============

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
====================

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
