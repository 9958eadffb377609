===========
First route
===========

route_1 was the first layout taken through detailed routing, the ECO, fill and
the GDS merge, and the first to get a whole sign-off. route_2 is the same flow
after the fixes that run gave. Both are on the RTL with the request FIFO written
straight from the pins. route_3 is the present flow on the RTL with the AXI
write channels apart, built and signed off from a clean checkout.

Flow
====

==============================  ===========================================
stage                           route_2
==============================  ===========================================
clock tree                      insertion 256 ps at SS (routed), 3,257 hold
                                buffers
global route                    no overflow; 384 hold buffers after it
detailed route                  0 violations after 5 iterations
ECO                             worst setup +52 ps, hold +4.3 ps on the
                                extracted wires, over its 3 ps margin: no
                                change
fill and GDS                    fillers in every row, GDS merged by KLayout
==============================  ===========================================

route_1
=======

Sign-off failed on six checks. Three were ours:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        31 of 36 items passed
           fail hold/func/FF: -0.002503 ns (at least 0), req3_data[63] to u_port3.in_request_q[57]$_DFF_P_/D
           fail output_setup/shift/SS: -0.42278 ns (at least 0), rst_n to rsp1_ready
   FAIL  structure    5 of 6 items passed
           fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input"

- 15 scan outputs were driven by the last flip-flop of their chain with no port
  buffer, since placement buffers only the ports that drive logic then. The
  stitch now puts a buffer at each such pin.
- In shift mode ``test_mode`` takes the resets past their pipelines, so
  ``rst_n`` reached the ready outputs through gates alone, with the whole
  period spent outside. The shift constraints hold both resets off, as the
  tester does while it shifts.
- Five input-port registers missed hold at FF by up to 2.5 ps on the extracted
  wires, after the flow's repair on estimated ones. The ECO now repairs on
  extracted wires, and the hold margin after the global route was taken to just
  under zero there, which also cut the buffers that broke the global route.
- The unread inputs are the byte offset within a line on the request ports
  (bits 5:0) and within a word on the AXI addresses (bits 1:0). They are listed
  under ``[[allow]]`` with that reason.

The other failures were the testbench's: one of its runs checked that
``scan_out`` stays low in functional mode, which holds for the RTL and not for
the stitched netlist, and so power and drop could not run; and the reset run
failed on the RTL too.

route_2
=======

Timing by mode and corner, from the sign-off with extracted parasitics, 5%
derates and 35 ps of setup uncertainty; TNS is 0 at every corner:

=======  =======  ===========  ==========
mode     corner   worst setup  worst hold
=======  =======  ===========  ==========
func     SS       +64.6        +20.2
func     TT       +149.1       +10.3
func     FF       +186.1       +4.3
shift    SS       +4365        +20.2
shift    TT       +4543        +10.3
shift    FF       +4644        +4.3
=======  =======  ===========  ==========

.. code-block:: text

   0.0646  u_csr.inj_armed_q$_DFF_P_ to u_serialize.s_victim_q[1]$_DFF_P_
   0.0687  ord_credit to u_ord.credit_return_q$_DFF_P_
   0.0793  u_ord.ord_data_q[40]$_DFFE_PP_ to ord_data[40]

The north outputs keep 79 ps at SS. Electrical limits, clocks, placement,
grid, routing, LVS, equivalence, structure, power, drop, DRC and the
constraints' checks passed. The bench's error-injection run gave no verdict on
the working copy of the bench at the time, which held back coverage, mutants
and the gate-level runs.

route_3
=======

The strip under the macro band (*Global route*, grt_7) is the only change of
the layout's settings. This time the ECO had work: the extracted wires left
2.4 ps of hold at the worst end, under its 3 ps margin.

.. code-block:: text

   ECO routed: worst setup 75.3 ps, worst hold 2.4 ps
   ECO: 0 router markers
   ECO repaired: worst setup 75.6 ps, worst hold 4.9 ps

=======  =======  ===========  ==========
mode     corner   worst setup  worst hold
=======  =======  ===========  ==========
func     SS       +78.9        +8.7
func     TT       +153.1       +7.4
func     FF       +191.5       +5.7
shift    SS       +4409        +8.7
shift    TT       +4579        +7.4
shift    FF       +4669        +5.7
=======  =======  ===========  ==========

TNS is 0 at every corner. The clean checkout gave the same figures as the
working build: the flow runs the same on 6 threads. The sign-off report's
excerpt (*Sign-off report*) has the rest.
