=========
Placement
=========

place_6 is the layout that CI builds: synthesis, floorplan, scan swap, macro
placement, taps, power grid, global placement, chain stitching, repair of
design rules and setup at SS, and detailed placement.

Outline
=======

The floorplan derives the outline from the synthesized area of cells and
macros (LEF sizes, before scan). The core's corner and height sit on the row
and M4 track grids together (multiples of 2.16 um), so that the mirrored and
unmirrored macros' pins meet M4 tracks against the core's top edge; the margin
above the core makes the die's aspect exact.

==============================  ===============
figure                          value
==============================  ===============
synthesized area                15,232.3 um2
core                            214.110 x 131.760 um
die                             218.430 x 136.519 um
aspect of the die               1.6000
utilization at the floorplan    53.99%
central gap                     36.35 um
placed design area              16,131 um2 (57%)
==============================  ===============

Pins, macros, taps and scan
===========================

- Pins are placed by edge as the specification asks, the ``req0``/``req1``
  ports on M4 below the band and ``req2``/``req3`` on M6 over it.
- The macros are placed by bank and half from their instance names, the low
  macro mirrored. Rows keep 1 um from the macros' sides and 1.5 um from their
  bottom edge, so that the rails under the band still meet the M5 straps.
- Every row piece in the channels got its taps from the tap step's end caps,
  and the script that adds a tap to a piece without one found none to add. The
  early sign-off judged the taps of all 25,964 cells.
- 7,572 flip-flops became scan flip-flops after the floorplan; the two first
  stages of the reset pipelines stay plain. Chains 0 to 14 hold 498 or 499
  clk flip-flops each, chain 15 the 98 axi_clk flip-flops.

Timing at SS
============

Ideal clocks, placement parasitics, 5% derates, 35 ps uncertainty:

=============================  ===================  ==========  ======
paths                          worst endpoint        arrival     slack
=============================  ===================  ==========  ======
clk                            s_victim_q[3]         1,098.7     +86.1
axi_clk                        u_csr.ctrl_q[2]       1,625.0     +810.4
``ord_*`` outputs (400 ps)      ord_data[31]          98.3        +301.7
stage S into the W registers   w_codes_q[63]         1,062.3     +122.9
=============================  ===================  ==========  ======

TNS is 0. The ``ord_*`` slack is what the clock tree's insertion may take
(287 ps raw). The worst stage S path runs from the request register of stage S
through the outcome logic and the new way into its ECC encode; its 1,062 ps include
clock to output and fit the plan's 1,070 ps of logic. SLVT cells are 1,272 of
the 25,964 cells (4.9%), taps and macros apart.

Checks
======

================================  ===========================================
check                             result
================================  ===========================================
flow checks, func and shift       passed, 8 macros
floorplan and scan check          passed
equivalence, placed netlist       equivalent (exit 0), 8 macros at their pins
early sign-off                    PARTIAL, lock, placement, exceptions,
                                  constrained and sdc passed
================================  ===========================================

Each check was also run on its deliberate faults and failed on every one:
a port that does not exist, outputs without a budget, a macro half outside the
core and a tap with its VDD open for the flow checks; a turned macro and a
routing layer up to M8 for the floorplan check.

The equivalence check compares registers freely (mode replace) with
``scan_en`` held at 0 and the control rule off, so glitches on clocks and
resets and the crossings are not judged there.
