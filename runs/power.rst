=====================
Power: release 1.2
=====================

Release 1.1 spent 56.7 mW on the workload at TT, and 28.0 mW of it is the
specification's 3.5 mW for each macro, which sign-off adds to each macro
instance and which no design change can touch. Of the rest, the macros' own
timing view took 18.4 mW, and 17.2 mW of that was the energy of their clock
pins: the view charges 1.345 pJ for each clock edge, whether ``ce_in`` is high
or not. Release 1.2 clocks each macro only in the cycles in which it is read,
written or initialized, writes only the macros whose ways change, and cuts the
hold cells from 6,785 to 573 (*Hold and area: release 1.2*).

Most of the saving comes from that charge for a deselected clock edge. A macro
whose view charged less for an edge with ``ce_in`` low would gain less from
the gates, and a real SRAM of this size would.

Target
======

The target of at most 48.0 mW was set before the first run, as a sign-off goal
(``power_mw`` in ``signoff/sf_slice.toml``). Stage R reads a bank for every
request that reaches it, one later killed in W included, so a bank is read in
at most a quarter of the cycles at one request per cycle. It is written for at
most 913 requests per 1,000 cycles spread over four banks. Each macro is then
clocked in at most about 48% of the cycles, which saves at least 9.0 of the
17.2 mW and gives about 47.7 mW. The 256 initialization cycles, with every
macro clocked, lie inside the workload's power window.

Power by group
==============

The tables are printed by ``checks/power_groups.py`` (``make power-groups``)
from the sign-off's ``power/instances.tsv``, its activity and the routed
netlist, and their totals equal the sign-off's ``power_mw``. The macros' clock
pins are priced from the macro's Liberty and the workload's activity of each
clock pin. Before is release 1.0 rebuilt in release 1.1's release run
(release_2); the ECO of release 1.1 adds under 0.1 mW. After is route_7, the
1.2 layout that release_3 and release_4 rebuilt with every figure equal.

===============================  =========  ========  =========  ========
group                            1.0 cells  1.0 mW    1.2 cells  1.2 mW
===============================  =========  ========  =========  ========
macros, specified 3.5 mW each    8          28.000    8          28.000
macros, their view               8          18.431    8          7.789
of which the clock pins                     17.216               6.574
clock tree buffers               577        2.140     562        2.069
clock gates                      81         0.034     89         0.041
flip-flops                       7,894      4.252     7,898      4.302
hold cells                       6,785      0.180     573        0.025
other logic                      21,270     3.571     21,655     3.414
total                                       56.608               45.640
===============================  =========  ========  =========  ========

Taps, fillers and decaps draw nothing and are left out of the counts. The
1.2 clock gates are the 81 of 1.0 and the 8 macro gates. Flip-flops behind a
clock gate: 4,600 of 7,894 (58.3%) before and 4,600 of 7,898 (58.2%) after,
and the macros: none before, all 8 after.

The clock pins' activity in the workload gives each macro's duty:

====================  ============  ============
bank                  ways 0 and 1  ways 2 and 3
====================  ============  ============
0                     41.0%         36.2%
1                     40.8%         36.0%
2                     40.4%         35.9%
3                     40.0%         35.1%
====================  ============  ============

Savings judged
==============

- Writing only the macros whose ways change. In the workload (the
  testbench's ``workload`` run in the simulator, with a probe of ``dir_write``
  and ``dir_macros`` bound in for this count only), 18,900 of 22,094 writes
  named one macro and 3,194 both. Writing both macros every time would have
  clocked the macros 18,900 more times in 24,529 cycles, about 1.7 mW at the
  view's 2.15 mW for a macro clocked on every edge. Kept.
- Clock gates on register groups that hold most cycles. The 3,298 flip-flops
  without a gate draw 3.80 mW and the 4,600 behind gates 0.50 mW. The largest
  ungated group is the tracker entries' response state (``pending_q``,
  ``cluster_q`` and the flags, 832 flip-flops, 0.83 mW), then the stage
  registers (``w_codes_q`` and ``e_codes_q``, 256 each, 0.33 and 0.32 mW, and
  ``s_ways_q``, 0.31 mW). The stage registers carry a request in about nine
  cycles of ten in the workload, so a gate on their stage's valid would stop
  their clock in about one cycle in ten. The entries' response state changes
  only on an allocation or a response that names the entry, so a gate there
  could save most of its 0.83 mW, but its enable would reach the protocol's
  state and would need the models and the testbench's protocol cases again.
  Neither was tried in this release, since the target was met by 2.4 mW
  without them.

Record
======

Sign-off's figures (``runs/signoff.csv``):

========================  ========  ========  ==========
figure                    1.0       1.1       1.2
========================  ========  ========  ==========
power_mw                  56.608    56.687    45.640
macro_power_mw            46.431    46.431    35.789
clock_power_mw            2.174     2.178     2.110
sequential_power_mw       4.252     4.266     4.302
combinational_power_mw    3.751     3.812     3.439
leakage_power_mw          1.140     1.140     1.122
static drop, worst rail   1.99%     1.99%     1.63%
========================  ========  ========  ==========

Not checked: glitch power (the activity comes from a run without cell
delays), and any macro power beyond what its Liberty and the specification
state. Power and drop are estimates for that reason.
