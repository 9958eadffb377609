===============
Sign-off report
===============

The whole sign-off of route_2 (``make signoff``, every check, both modes, SS,
TT and FF), on the routed layout, its GDS and the synthesized netlist. Figures
that touch the macro rest on its typical-only timing view and on the 3.5 mW that
the specification gives each macro, and are estimates.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL sf_slice (not signed off): 23 passed; failed: bench, coverage,
   mutants, gatesim, crossings, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check failed only because ``runs/signoff.csv`` had no row yet. The
other failures stand in ``signoff/pending``.

Main figures
============

=================================  ===================================
figure                             value
=================================  ===================================
worst setup slack (func, SS)       +64.6 ps
worst hold slack (func and shift,  +4.3 ps
FF)
clock latency, clk, SS             245 ps (mean arrival at registers)
clock skew over all registers      58 ps, the north branches included
port-register skew                 42 ps
clock slew at registers            29.5 ps
power, workload at TT              55.2 mW, of which macros 46.4 mW
static drop                        2.72% on VDD, 2.24% on VSS
die, core                          217.242 x 135.776 um, 212.922 x 131.760 um
utilization                        58.6%, cells 5,082 um2 without fill
placed cells                       29,604 without fill and taps
wire length                        378,220 um on M2 to M7
router violations, DRC             0, 0 (32,236 markers of the stock rules)
throughput, latency (bench)        968 requests per 1,000 cycles, 7 cycles
=================================  ===================================

Checks
======

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 28
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

Failing items
=============

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
           fail reset/rst_n: rst_n to u_core_reset.first_q: stage 1 of 2 (u_core_reset.first_q)
           must feed one flip-flop of its own clock and nothing else, and feeds req0_ready,
           req1_ready, req2_ready and 135 more
           fail reset/axi_rst_n: axi_rst_n to u_axi_reset.first_q: stage 1 of 2
           (u_axi_reset.first_q) must feed one flip-flop of its own clock and nothing else,
           and feeds s_axi_arready, s_axi_awready, s_axi_bvalid and 99 more
   FAIL  bench        12 of 14 items passed
           fail run/test=ecc: no verdict after 10 minutes
           fail run/test=review: BENCH FAIL cycle 6447: port 0 request 177 (op 0 cluster 2
           tag 0 line 016974000ee4, accepted 6435, window 6445..6445) serialized 5 cycles
           after entry 0 freed
   ERROR coverage     1 of 2 items passed
           error run: run test=ecc of sf_tb does not pass: no verdict after 20 minutes
   FAIL  gatesim      10 of 20 items passed
           fail synth/test=ecc: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=ecc: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           (the runs after it were not run)
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=ecc of sf_tb does not pass on the RTL as
           Yosys reads it: no verdict after 20 minutes

The reset items come from the reset pipelines, whose first stage also drives
the ready outputs low a cycle early; the resets are synchronous inputs timed
against their clocks. On the final netlist the workload, latency, evict_bound,
pressure and resets runs passed from all four starts. The ``ecc`` run gives no
verdict on the RTL either, so coverage, mutants and the gate-level runs queued
behind it could not be judged.
