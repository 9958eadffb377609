==============================
Speed grade: release 2.0
==============================

Release 2.0 is the block's 1 GHz grade: the same RTL as release 1.4, the same
pins, outline, macros and grid, closed at 1.0 ns at SS and signed off at both
1.0 and 1.25 ns on one routed database. The functional constraints take the
period from ``SF_CLK_PERIOD_PS``, and ``flow/grade.mk`` sets the layout's to
1,000 ps. Every port budget keeps its 800 MHz share of the cycle.

Release 1.3's layout timed at 1.0 ns had left 176 ends, -147.7 ps at worst, in
seven classes: stage E to S, stage S to W, the tracker entries into the
arbiter, S's use of W's entries, the AXI writes into the error counters, the
north outputs and the credit input. That layout had been synthesized and
repaired for 1.25 ns.

speed_1: the flow as it stood
=============================

speed_1 ran the flow of release 1.4 unchanged but for the constraints, at
commit ``e5934ae``, to the global route (``make grt``, eight threads).
Synthesis against 1,000 ps took 27,707 cells and 15,508.6 um2 with the macros
(27,019 and 15,437.3 at 1,250 ps) and estimated the clock met with 6 ps. The
floorplan's stop was derived for the grade before the run (55.6%, in
``flow/config.mk``), and the synthesized share was 54.4%.

The global route's repair met every register-to-register class. Timed at SS
on the global route's guides (``flow/scripts/setup_classes.tcl``), only the
north outputs were left:

.. code-block:: text

   CLASSES SS: 89 failing ends, TNS -2864.8 ps
   CLASS   88 ends  worst    -37.5 ps  levels   3  u_ord.ord_data_q -> port:ord_data
   CLASS    1 ends  worst    -31.5 ps  levels   3  u_ord.ord_valid_q -> port:ord_valid

The worst output path:

==============================================  ==========
step                                            ps
==============================================  ==========
clock insertion to ``ord_data_q[55]``           252.0
clock to QN (SDFHx1, SLVT)                      53.6
inverter and output buffer                      43.8
arrival                                         350.5
required: 1,000 - 652 - 35                      313.0
==============================================  ==========

The register-to-register classes of release 1.3's table came from a netlist
sized for 1.25 ns. Synthesized and repaired for 1.0 ns, none of them reached
the failing list, so no RTL change has a reason from a report, and the RTL
stays release 1.4's. The north outputs need a shorter clock: their branches
came off a leaf 174 ps into the tree.

Of the two ways to give the outputs a shorter clock, a shorter tree for every
register would have to move ``axi_clk``'s tree by the same amount, or the
paths from the AXI side into the error counters pay for it. A branch of their
own near the root costs only the paths into the output registers, and those
had setup to give:

=====================================  =========  =========
ends at the global route, SS           setup      hold
=====================================  =========  =========
into ``u_ord.ord_data_q``              +136.0     +59.8
into ``u_ord.ord_valid_q``             +459.4     +226.0
``ord_credit`` to ``credit_return_q``  +36.9      +115.9
=====================================  =========  =========

speed_2: the north branch and the macros
========================================

speed_2 (commit ``fad554c``, to GDS, eight threads) clocks the 89 output
registers 90 ps before the registers' mean, on four branches fed from the
tree's first level. Sign-off lists them under ``[[timing.offset]]``, since
they stand outside the 50 ps that a port register may. The credit register
keeps its own branch 40 ps early, because its setup from the pin has less to
give. On the routed wires the macros spread 18.8 ps, bank 3 earliest, as in
release 1.3, whose spread of 27.1 ps missed the specification's 20 ps. The
routed ECO now changes the branch cells of a macro more than 8 ps before the
latest one from SLVT to LVT, which keeps footprints and wires:

.. code-block:: text

   ECO routed: worst setup -17.7 ps, worst hold -2.1 ps
   MACRO TRIM round 1: macros 155.8 to 174.6 ps, spread 18.8 ps
   MACRO TRIM round 2: macros 161.4 to 174.6 ps, spread 13.2 ps
   MACRO TRIM round 3: macros 167.5 to 174.6 ps, spread 7.1 ps
   ECO repaired: worst setup 28.9 ps, worst hold 4.2 ps

The ECO resized two cells and added seven hold buffers, and the router left
no marker. Sign-off's slack and electrical checks (``make signoff-timing``)
and the own checks on speed_2:

=====================================  ==============  ==============
figure                                 1 GHz           800 MHz
=====================================  ==============  ==============
worst setup, SS                        +22.4 ps        +109.4 ps
worst hold, FF                         +2.2 ps         +2.2 ps
electrical                             13 of 13        13 of 13
=====================================  ==============  ==============

======================================  ==========================================
own check                               speed_2
======================================  ==========================================
clock check, SS                         insertion 168.1 to 268.8 ps, mean 244.9,
                                        tree skew 38.3 ps; macros -89.5 to
                                        -82.7 ps from the mean (6.7 ps); output
                                        registers -76.8 to -70.9 ps
SLVT                                    9.50% placed, 10.21% routed, limit 25%
hold cells                              517 (shift 35, register 113, port 369,
                                        routed repair 7)
spare cells                             656 in 28 clusters, share 1.34%, reach met
======================================  ==========================================

The clock check judges the output registers apart from the port window and
reports them.

route_9: both grades signed off
===============================

route_9 is ``make signoff SIGNOFF_ARGS=--record`` on speed_2's database, in
the development build at commit ``a9cd793`` (synthesis ran again for a
changed script and gave the same netlist, and no layout stage ran). Both
configurations ended ``SIGNOFF PASS`` with 28 checks passed and the record
not applicable.

=====================================  ==============  ==============
figure                                 800 MHz         1 GHz
=====================================  ==============  ==============
setup, SS                              +109.4 ps       +22.4 ps
setup, TT                              +170.5 ps       +83.5 ps
setup, FF                              +202.4 ps       +115.4 ps
hold, worst of both modes              +2.2 ps         +2.2 ps
power on the workload at TT            46.16 mW        57.40 mW
static drop, worst rail                1.59%           1.98%
cell area                              5,609.6 um2     the same
synthesized cells                      27,699          the same
=====================================  ==============  ==============

The power tables by group equal the sign-off's totals at both grades. The
1 GHz table ran again by hand after the run, because the run's make had read
the power table's rule before the configuration of each grade was passed to
it, and took 3.5 mW per macro.
