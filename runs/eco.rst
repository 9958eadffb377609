===================================
ECO: second dirty acknowledgement
===================================

Release 1.1 makes a second ACK_DIRTY to one entry a counted and logged protocol
error (*Snoop-filter slice: interface specification*, section "Second dirty
acknowledgement"). We made it as a functional ECO on the routed database of
release 1.0, so that ``rtl/``, ``tb/``, ``constraints/`` and the flow stay as
they were and ``make`` still rebuilds 1.0 exactly. The RTL and bench changes
are patches in ``eco/``, which ``make eco-src`` applies to a copy under
``build/eco/src``.

The figures below are from eco_1, the ECO's whole sign-off with ``--record``
on the development build at commit ``8981c27``, whose 1.0 database is the
release 1.0 build. The release run (*Releases*, release 1.1) rebuilt both from
a clean checkout at commit ``c90e74d``, with the slew repair that eco_1 showed
to be missing, and its figures are in the last column below.

The patch
=========

The response channels compare each applied ACK_DIRTY with its entry's dirty
flag, which the tracker and eviction entries now export, and with the other
channel. Two new registers, ``u_rsp.second_dirty_q[1:0]``, carry the result to
the log with the stale responses. The error log counts them and logs kind 3.

``eco/registers.txt`` names the registers whose next state the patch changes,
from the RTL diff: the 27 bits of ``PROTO_ERR`` and ``PROTO_ERR_INFO``, and the
two new ones. The equivalence check after the ECO proves that no other
register changed. A fresh synthesis of the patched RTL does not show this by
itself: it restructures the whole netlist, and 3,239 register inputs of the
new netlist differ in structure from 1.0's though only these 29 differ in
function.

``make eco-cones`` takes each changed register's fan-in cone from the patched
RTL's netlist, back to registers and ports, which keep their names, and to
nets of the 1.0 database with the same structure. Drive strengths, buffers and
the order of a symmetric gate's inputs are ignored in that comparison, so the
repair's sizing and buffering don't hide a shared signal.

======================================  =======
cones (``build/eco/cones/cones.txt``)   count
======================================  =======
changed registers                       27
new registers                           2
gates                                   457
cone leaves on registers                236
cone leaves on 1.0 signals              104
cone leaves on ports                    1
old cells that feed only the changed    109
registers (most the sweep can remove)
nets that gain or lose a pin            835
======================================  =======

The ECO's targets were written from these figures before the ECO ran:
``cells_added`` at most 918 (twice the patch's 459 cells), ``cells_removed``
at most 109, ``cells_moved`` 0 because the unchanged cells stay locked, and
``nets_rerouted`` at most 1,670 (twice the nets with new pins, for neighbours
that the detailed router reroutes).

The ECO stage
=============

``eco/functional_eco.tcl`` runs in the router on a copy of 1.0's
``6_final.odb``:

1. The changed registers let go of their D inputs, and the new registers are
   created as scan flip-flops of the synthesized drive beside
   ``u_rsp.stale_entry_q``, on the same leaf clock net and scan enable.
2. The cone's gates and nets are created and connected by name. An input
   port's signal is taken behind its input buffer.
3. Each new register is linked into its neighbour's scan chain after it, which
   lengthens two chains to 521 and 519 flip-flops.
4. Gates that drive nothing are swept, back through their inputs. A cell with
   several outputs goes only when none of them drives a load.
5. The new cells start at the mean of their placed neighbours and are
   legalized with every other cell locked. The touched nets are routed
   incrementally.
6. Setup and hold are repaired at both corners on the extracted wires with the
   1.0 flow's margins (10 ps setup, 12 ps hold), padding only the ends that
   miss the hold margin. Repaired cells are legalized with the rest locked and
   routed again, and the fillers return.

``make eco-finish`` then writes the final report, netlist, SPEF, DEF and GDS
as the 1.0 flow does.

.. code-block:: text

   ECO start: worst setup 51.6 ps, worst hold 12.0 ps
   ECO: 457 cone gates and 2 registers added, 104 gates swept
   ECO patched: worst setup -56.4 ps, worst hold 7.9 ps
   ECO: 0 router markers
   ECO repaired: worst setup 22.4 ps, worst hold 12.0 ps
   ECO cells: 468 added, 104 removed, 0 moved, 0 resized

These slacks are the router's own extraction, with the flow's margins. At
sign-off the new logic's worst setup path at SS runs from
``u_rsp.second_dirty_q[1]`` across the die into the count's adder
(``u_csr.proto_err_q[13]``, +71.5 ps), behind 1.0's own worst register path
(+65.1 ps into ``u_serialize.s_hit_q[3]``). Its worst hold at FF is +15.0 ps,
from ``u_csr.aw_word_q[2]`` into the count.

Results
=======

eco_1 passed every check but ``electrical``: 175 pins over the 320 ps slew
limit at SS, all behind 1.0 nets to which the cones add dozens of loads (the
worst, a 1.0 repair buffer's net that went from 11 to 45 loads, at 371 ps). The
ECO now runs ``repair_design`` ahead of the timing repair, which found 4 such
nets and buffered them (4 buffers, 1 cell resized). ``electrical`` and
``slack`` then passed on the same database, with the slacks unchanged. The
release run rebuilt the ECO with that repair.

Sign-off's figures, before (release_1, the 1.0 release run) and after the
ECO. Slacks are the worst of register and port paths, in ps.

=================================  ==============  ==============  ==============
figure                             1.0             eco_1           release_eco_1
=================================  ==============  ==============  ==============
setup, func, SS / TT / FF          59.1 / 130.1    59.1 / 130.1    59.1 / 130.1
                                   / 167.0         / 167.0         / 167.0
hold, func, SS / TT / FF           23.0 / 19.2     23.0 / 19.9     23.0 / 19.9
                                   / 10.8          / 11.8          / 11.8
setup, shift, SS                   4,410.5         4,410.1         4,410.1
cells added / removed / moved      n/a             468 / 104 / 0   472 / 104 / 0
cells resized                      n/a             0               1
nets rerouted                      n/a             1,019           1,023
placed cells (no fill or taps)     36,607          36,971          36,975
cell area, um2                     5,938.0         5,975.4         5,975.7
wire length, um                    433,827         441,621         441,610
power at TT, mW                    56.61           56.69           56.69
static drop, worst rail            1.99%           1.99%           1.99%
synthesized cells                  26,791          27,058          27,058
electrical (slew, load)            pass            fail, 175 pins  pass
=================================  ==============  ==============  ==============

Hold at FF rose from 10.8 to 11.8 ps because the repair padded the ends that
missed its 12 ps margin, the 1.0 worst among them. The setup slack at SS is
still set by 1.0's ``ord_data`` outputs. The outline, pins and clock tree are
unchanged, the drop moved by under 0.01 points, and the SLVT share went from
4.26% to 4.23% (``vt-check`` on the ECO's database). The bench's figures (913 requests
per 1,000 cycles, 7 cycles to snoop) are unchanged, since the patch only counts
and logs.

What failed on the way
======================

- The router refused to connect the new registers' clock pins, because the
  tree's leaf nets are marked dont_touch. The script now lifts the mark for
  that connection and sets it again.
- The first sweep removed a full adder whose sum drove nothing while its carry
  still had a load, and sign-off's ``structure`` check found the undriven pin.
  A cell now goes only when all its outputs are dead.
- The router's default hold repair padded every end within the 12 ps margin,
  not only the ends that missed it. It added 1,169 hold buffers and resized
  606 cells across the die to mend 3 ends. Padding only the missed ends took
  3 buffers.
- The first cones ended at any 1.0 net that matched the new netlist's net over
  1,024 random patterns, and later over 10,240 patterns biased towards 0 and
  1. That gave 254 gates, but sign-off's ``equiv`` and ``rtl`` found 25 to 29
  changed registers whose next state differed from the patched RTL in a corner
  that no pattern reached (a counterexample with nearly every input at 0), and
  the equivalence step found the same at the register map's read data. A
  random match is not a proof. The cones now end only at nets whose structure
  equals, which is exact, at the cost of 457 gates instead of 254.

What was not checked
====================

- The new registers keep the chains' order next to ``u_rsp.stale_entry_q``.
  The scan check shifts through all 16 chains of the ECO's database, but no
  pattern tests the new cones' stuck-at faults.
- A second dirty acknowledgement with an empty cluster mask is not defined by
  the specification and is not tested.
- The saturation of ``PROTO_ERR`` at 65,535 is not exercised by the bench.
- ``signoff run --early`` does not apply to the ECO in CI, because the ECO
  places its cells only on the routed 1.0 database, which CI does not build.
  CI runs the ECO configuration's lock, design and bench checks and the ECO's
  mutants; the ECO's placement is judged by the whole sign-off.
- The ``frozen`` table lists the swept gates by name, as the ECO stage prints
  them. A change to the cones or to the 1.0 database that sweeps other gates
  fails ``frozen`` until the list is written again.
