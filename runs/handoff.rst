==============
Hand-off views
==============

The views of route_6 were read against what they were made from, in the clean
checkout of ``1a7abe7`` after its whole sign-off: ``make handoff-check`` and
``make equivalence-final``. The first reads the abstract against the routed
DEF and the frozen die, times the routed block and each Liberty view at SS, TT
and FF in sessions of their own, and reads each written SDC alone with the
hand-off netlist. The second runs the project's equivalence step on the
routed netlist against the RTL.

Abstract
========

.. code-block:: text

   LEF outline 220.266 x 137.666 um, frozen die 220.266 x 137.666 um
   LEF signal pins 616, DEF signal pins 616
   LEF pins on the east edge on M4: 52
   LEF pins on the north edge on M5: 92
   LEF pins on the south edge on M5: 208
   LEF pins on the west edge on M4: 132
   LEF pins on the west edge on M6: 132
   LEF VDD: USE POWER, 10 shapes on ['M9']
   LEF VSS: USE GROUND, 10 shapes on ['M9']
   LEF obstructions on ['LVTN', 'LVTP', 'M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'SLVTN', 'SLVTP']
   LEF COMPARE PASS

Every signal pin has the same layer and shape in the abstract as in the routed
DEF, to the nanometre, and lies on the edge that the floorplan gives it. The
abstract as first written also covered M9 with an obstruction that lay over the
supply straps, so the chip could not reach its pins; the M9 obstruction is now
taken out. The comparison fails on that abstract, and on one with a pin moved
by 1 um.

Liberty
=======

Both sessions take each port against the ``clk`` pin with no outside delay, no
uncertainty and no derate, and a propagated clock, since the view states the
block's insertion as clock-tree paths. The view is read in a wrapper that
instances it. The table gives the worst figure of each group of ports, in ps;
for inputs the setup and hold asked at the pin, for outputs the latest and
earliest clock to output.

======  ===========  ====================  ========  ========  ======
corner  ports        figure                block     view      diff
======  ===========  ====================  ========  ========  ======
SS      ord_*        clock to output, max  299.7     300.0     +0.3
SS      ord_*        clock to output, min  246.0     245.9     -0.1
SS      ord_credit   setup                 275.5     308.5     +33.0
SS      ord_credit   hold                  -193.3    -162.9    +30.4
SS      req*         setup                 110.5     126.0     +15.5
SS      req*         hold                  155.8     169.3     +13.5
SS      rsp*         setup                 164.4     191.3     +26.9
SS      rsp*         hold                  95.0      111.4     +16.4
SS      home_ready   setup                 273.3     305.4     +32.1
SS      home_ready   hold                  93.3      111.2     +17.9
SS      home_*       clock to output, max  375.9     376.3     +0.4
TT      ord_*        clock to output, max  240.3     240.5     +0.2
TT      ord_credit   setup                 157.2     181.4     +24.2
TT      ord_credit   hold                  -119.7    -96.4     +23.3
TT      req*         setup                 64.0      75.7      +11.7
TT      req*         hold                  119.5     130.1     +10.6
TT      rsp*         setup                 95.5      115.3     +19.8
TT      home_ready   setup                 186.1     210.2     +24.1
FF      ord_*        clock to output, max  209.6     209.8     +0.2
FF      ord_*        clock to output, min  164.0     163.9     -0.1
FF      ord_credit   setup                 93.7      113.1     +19.4
FF      ord_credit   hold                  -66.9     -47.3     +19.6
FF      req*         setup                 36.8      46.4      +9.6
FF      req*         hold                  105.8     115.0     +9.2
FF      rsp*         setup                 55.1      71.0      +15.9
FF      rsp*         hold                  85.8      96.1      +10.3
FF      home_ready   setup                 136.4     156.2     +19.8
FF      home_ready   hold                  84.6      95.9      +11.3
======  ===========  ====================  ========  ========  ======

Every output, the ``req*_ready``, ``rsp*_ready`` and ``home_*`` outputs
included, agrees within 0.7 ps at every corner; ``make handoff-check`` prints
the whole table. The inputs' setup and hold in the
view were both larger than the block's, by 9 to 33 ps, and the gap grew with
the corner's delays. The next section traces the gap to the block's own
derate, which the views keep and that first comparison left out.

Input pessimism of the Liberty views
====================================

The 9 to 33 ps at the inputs in the table above are the block's own 5% derate,
and the views are right to hold it. The router's model writer keeps the
derates of the functional SDC in every check that it writes (the inputs' setup
and hold, and the clock pins' minimum period and pulse width) and leaves them
off the clock-to-output arcs. The reading above took both sessions without a
derate, so the outputs agreed and the inputs did not. The chip times the view
with its own 5% derate on cell and net delays. That derate reaches the view's
clock-to-output arcs but not its setup and hold checks, so every path is
derated once. A view written without the derate would be optimistic in the
chip by the same 9 to 33 ps.

We traced ``ord_credit`` at SS in the router's reports, from the pin through
its 16 hold buffers to ``u_ord.credit_return_q``, with the clock path
expanded. Both readings set no transition at the data pin or at ``clk``, so
both pins are at 0 ps and the view's tables are read at their first row and
column (related pin and constrained pin transition 0 ps). Setup is the data
arrival less the insertion plus the setup time, and hold is the insertion plus
the hold time less the data arrival. Figures in ps:

===========================================  ==========  ===========  =======
term                                         block       block, 5%    view
                                             no derate   derate
===========================================  ==========  ===========  =======
data arrival at D, latest (falling)          460.8       483.8
insertion at CLK, early (slew 34.4 ps)       199.6       189.6
library setup time                           14.3        14.3
setup at the pin                             275.5       308.5        308.5
data arrival at D, earliest (rising)         396.6       376.7
insertion at CLK, late (slew 39.1 ps)        211.2       221.8
library hold time                            -8.0        -8.0
hold at the pin                              -193.3      -162.9       -162.9
===========================================  ==========  ===========  =======

The view's figures are the first entries of its ``setup_rising``
fall constraint and ``hold_rising`` rise constraint for ``ord_credit``. The
clock is propagated in the writer and in both readings, so the insertion is
part of each check. Common-path pessimism removal gives nothing at an input
port, since the launching clock is outside the block. Inside the block the
derated timing credits 30.3 ps (hold) and 9.3 ps (setup) on the paths out of
the same flip-flop, but no internal path is in the view. The clock uncertainty
is in no port check. It enters only the minimum period of ``clk``, 1,198.4 ps
at SS, which is 35 ps less when the view is written without it.

The offset is 5% of the data arrival plus 5% of the insertion, which gives
0.05 x (460.8 + 199.6) = 33.0 ps in setup and 0.05 x (396.6 + 211.2) = 30.4 ps
in hold. The spread between ports follows the length of their paths.
``ord_credit`` carries about 400 ps of hold delay for the clock insertion, and
the slowest ``home_ready`` path is 446 ps long, while the request inputs reach
their first flip-flop or clock gate in 60 to 190 ps. The offset also falls with
the corner's delays.

Two controlled changes confirm it:

- Views written from the SDC without its ``set_timing_derate`` lines, read as
  before without a derate, agree with the block within 0.1 ps on every input
  at every corner. Their clock-to-output arcs are identical to those of the
  release views, and only the checks at the inputs and the clock pins changed.
- Both readings with the functional derates: the release views agree on every
  input within 0.1 ps, and the views written without the derate come out 9.2
  to 33.0 ps short.

A further check, not part of ``make``, set a 30 ps transition on every input
and on ``clk``, between two points of the tables. The release views at SS and
FF then agree with the derated block within 1.3 ps.

The views stay as they are. The comparison now reads the derates of the
functional SDC in both sessions, as the chip will, and fails any figure more
than 2 ps from the block. ``make handoff-check-faults`` writes an SS view
without the derates and must see the comparison fail, which it does::

   FAIL SS ord_credit setup: the view differs by -33.0 ps
   PORTS COMPARE FAIL

We wrote the views again with ``make handoff`` in a copy of the release build,
one corner a session. All three Liberty files are identical to the release's,
and ``make handoff-check`` ends with ``PORTS COMPARE PASS``. Worst difference
of the inputs' setup and hold, view less block, in ps:

======  ================  ================  ==============================
corner  before, no        after, with       views without derate,
        derate            derates           read with derates
======  ================  ================  ==============================
SS      +33.0, +30.4      0.0, 0.0          -33.0, -30.4
TT      +24.2, +23.3      0.0, -0.1         -24.2, -23.3
FF      +19.8, +19.6      0.0, 0.0          -19.8, -19.6
======  ================  ================  ==============================

The ECO's views of release 1.1 (``make eco-handoff`` in its release run,
release_eco_1) give the same figures at the traced port: ``ord_credit`` needs
308.5 ps of setup and -162.9 ps of hold at SS in the view, against 308.4 and
-162.9 in the routed ECO, and every port agrees within the 2 ps bound
(``PORTS COMPARE PASS``). Of the ports, the ECO's cones read only
``test_mode``, which the views hold by case analysis.

With the derates the outputs agree within 0.7 ps, as before. A chip that also
derates timing checks (``set_timing_derate -cell_check``) would count the
block's derate twice, and the views hold 5% whatever derate the chip uses. The
integration notes say so. Not checked: the transition tables beyond 0 and
30 ps, and the ``axi_clk``, reset, scan and test ports, which the reading does
not take.

Constraints
===========

Each written SDC reads alone with the hand-off netlist and the kit's
libraries, with no error and nothing reported by the timer's setup check, and
holds no path of the build machine. The ``func`` view has the 1,250 and
2,500 ps clocks with 35 and 8 ps of uncertainty, ``scan_en`` and ``test_mode``
at 0, the 5% derates (10% on the macro), and the port budgets of the
specification: 815 ps on the north ports, 560 on ``req*`` and ``rsp*``, 500 on
the home ports, 625 on the core's other ports and 1,000 and 1,250 ps on the
AXI ports, 1,048 of them against a reference register's clock pin. The
``shift`` view has both clocks at 10,000 ps and ``scan_en``, ``test_mode`` and
both resets at 1. Both views keep the driving cell of the inputs
(``BUFx2_ASAP7_75t_L``).

Netlist
=======

.. code-block:: text

   EQUIVALENCE PASS: build/flow/orfs/results/asap7/sf_slice/base/6_final.odb equals the RTL with scan_en at 0

The line comes from ``make equivalence-final`` on the release database, run
again once the step printed its own verdict. The routed netlist, written from the routed database without fill, decaps,
taps and the scan outputs, was proved equal to the RTL with ``scan_en`` held at
0, the eight macros compared at their pins. The hand-off ``sf_slice.v`` is the
flow's netlist of the same database.

Not compared
============

- The GDS against the routed DEF beyond what sign-off's DRC and LVS read.
- The SPEF, which is the router's extraction at one RC corner, against
  sign-off's own extraction.
- The Liberty views' power, capacitance and transition tables.
