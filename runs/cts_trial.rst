================
First clock tree
================

We ran the stock flow's clock tree step on the placement, with its timing
repair moved after the tree and the constraints read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival. The runs check the north budget after the first
tree, as the design review asks. The clock tree itself is not settled here.

Two runs, at SS with placement parasitics, 5% derates and propagated clocks:

============  =====================  ===========  =========  ======  ========  ===============
run           placement              insertion    launch     ord_*   TNS       hold (fast)
============  =====================  ===========  =========  ======  ========  ===============
cts_trial_1   place_6, first build   316.0        101.6      -17.6   -940      +1.4
cts_trial_2   place_6                299.0        99.2       +1.8    0         +2.0
============  =====================  ===========  =========  ======  ========  ===============

Insertion is the clock's arrival at the worst ``ord_*`` register, launch the
rest of that path, both in ps. The first build differed from the final one
only in that its setup repair after placement could still use the cells that
the platform bars.

cts_trial_1
===========

.. code-block:: text

   Clock clk
    235.49         network latency u_home.home_data_q[42]$_DFFE_PP_/CLK
            323.24 network latency u_bank1.u_sram_hi.u_macro/clk
             87.75 skew

   ord_data[13] (output)                 400.00  417.56  -17.56 (VIOLATED)
   tns max -940.00

All 89 failing endpoints were ``ord_*`` outputs; every register-to-register
path and the AXI ports met setup (worst other slack +466 ps on axi_clk). Hold
repair put in 2,166 hold buffers for 678 endpoints.

cts_trial_2
===========

.. code-block:: text

   22.8   22.8 ^ clk (in)
   35.7   58.6 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   47.6  106.2 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
   34.9  141.1 ^ clkbuf_2_1__f_clk/Y (BUFx10_ASAP7_75t_L)
   42.2  183.3 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
   54.1  237.4 ^ clkbuf_4_3__f_clk/Y (BUFx6f_ASAP7_75t_L)
   42.0  279.4 ^ clkbuf_leaf_40_clk/Y (BUFx16f_ASAP7_75t_L)
   19.5  299.0 ^ u_ord.ord_data_q[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
   55.3  354.3 v u_ord.ord_data_q[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   12.6  366.9 ^ _24957_/Y (INVx1_ASAP7_75t_SL)
   30.2  397.1 ^ output472/Y (BUFx2_ASAP7_75t_SL)
    1.2  398.2 ^ ord_data[11] (out)

   ord_data[11] (output)                 400.00  398.23    1.77 (MET)

The registers' latency ran from 230 to 301 ps (70 ps of skew). Hold repair put
in 1,870 hold buffers for 534 endpoints.

grt_trial
=========

The flow's global route after cts_trial_2, with its incremental repair, left
36 tracks of overflow on 36 gcell edges, each with free tracks beside it:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              449635         56763           12.62%
   M3              644698        118362           18.36%
   M4              478595        153626           32.10%
   M5              697709         77408           11.09%
   M6              507160        207822           40.98%
   M7              514649         67667           13.15%
   Tightest area (74.1, 57.0) (76.4, 59.3) um: 102% of what detailed routing
   can fill; 0.0% of the die is above 100%.

The tightest spot is at the pins of bank 1's high macro, in the mouth of its
channel. The repair there added another 1,209 hold buffers for 39 endpoints,
and the flow's report gave a worst setup slack of +1.1 ps and no failing
endpoint.

Diagnosis
=========

The stock tree balances the ordered-network registers, which sit next to the
clock pin, with every other register, and reaches them after 300 to 316 ps.
With a launch of about 100 ps, close to the plan's 110 ps, that leaves between
+2 and -18 ps: the budget holds only by chance. The tree needs the wire setting
of the closing notes (clock wires priced on M5, a tree of larger buffers), and
a shorter branch to the ``ord_*`` registers, which may arrive up to 62 ps (5%
of the period) before the mean. Neither is part of the placement; these runs
are the starting point for the clock tree work.
