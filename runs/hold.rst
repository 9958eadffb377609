============================
Hold and area: release 1.2
============================

Release 1.1 carried 6,785 hold cells, about a tenth of its cell area, and most
of them sat on scan shift paths. The chains were stitched by placement stripe
before the tree existed, so successive stages often hung on leaves whose
clocks arrive up to 50 ps apart, and every end was padded to the 12 ps margin
that the integration notes kept for flat timing in the chip. Release 1.2
stitches the chains again after the tree in clock order, measures the margins
instead of assuming them, and pads with the kit's delay cells.

Targets
=======

Set before the first run: at most 2,400 hold cells in all and 800 on shift
paths, counted by ``checks/hold_cells.tcl`` (``make hold-cells``, one of the
own checks of ``make signoff``), and a cell area of at most 5,650 um2
(``cell_area_um2`` as a sign-off goal). A shift stage on one leaf has 12 to
15 ps at FF before any buffer, so the shift target needs both the clock order
and a routed margin under about 10 ps.

What changed
============

- **Chains in clock order.** ``flow/scripts/scan_order.tcl`` runs in the tree
  step, once the branches stand. It keeps the fifteen stripes of equal count
  but cuts them by leaf, and orders each chain from its latest leaf to its
  earliest, and within a leaf from the latest flip-flop to the earliest. The
  chains hold 519 flip-flops each (111 on ``axi_clk``) on 5 to 38 leaves. 369
  of the 7,880 links still capture later than they launch, where two leaves'
  arrivals overlap, by a few ps.
- **Margins by class** (*Snoop-filter slice: specification*, hold margins).
  The tree pads only ends that miss on placement estimates and the global
  route only ends that miss by over 1 ps, since estimates read input ports up
  to 25 ps better than the routed wires and no margin fits every end. The
  routed database is padded to 4 ps on the router's extraction, only where an
  end misses it: 2.6 ps by which sign-off's extraction reads worse, and 0.6 ps
  that flat timing in the chip takes from an internal end, rounded up.
- **Delay cells.** The kit's LVT delay cells are barred by the platform's
  stock list and freed for the hold repair alone (``tools/hold_repair.tcl``).

Hold cell choice
================

At FF, driven by a BUFx2 and driving one SDFHx1 ``SI`` pin and 5 um of wire
(``flow/scripts/hold_cell_choice.tcl``; the last column is the setup cost at
SS):

=====================  ========  =======  =======  ==========  ==========
cell                   area um2  rise ps  fall ps  ps per um2  SS fall ps
=====================  ========  =======  =======  ==========  ==========
BUFx2 LVT              0.0729    10.8     11.1     148.6       21.7
2 x BUFx2 LVT          0.1458    20.3     20.9     139.5       40.9
3 x BUFx2 LVT          0.2187    29.8     30.7     136.4       60.2
4 x BUFx2 LVT          0.2916    39.3     40.6     134.9       79.4
BUFx4 LVT              0.1021    14.3     14.7     139.9       28.7
HB1xp67 LVT            0.0583    13.7     13.8     235.3       26.7
HB2xp67 LVT            0.0729    19.7     21.3     270.7       42.3
HB3xp67 LVT            0.0875    26.5     29.9     303.0       59.9
HB4xp67 LVT            0.1021    34.0     39.5     332.7       79.3
=====================  ========  =======  =======  ==========  ==========

The delay per area is the smaller of rise and fall. The HB cells give 1.6 to
2.4 times a BUFx2's delay per area, and HB4 the most. Their slower output slew
costs no hold at the ``SI`` pin. In a flow run with the same settings
otherwise (gate_hb_1 against gate_1), freeing them took the hold cells from
1,151 in 99.6 um2 to 573 in 46.7 um2, with the router clean.

Results
=======

Before is release 1.0 rebuilt in release 1.1's release run (release_2), whose
hold cells the ECO of 1.1 kept. After is route_7, which release_3 and release_4
rebuilt with every figure equal. The hold cells are counted by ``make hold-cells``; the
rest is sign-off's.

=============================  ==================  ==================
figure                         1.0 (release_2)     1.2 (route_7)
=============================  ==================  ==================
hold cells                     6,785 (545.9 um2)   573 (46.7 um2)
on shift paths                 5,354               5
register to register           281                 128
at ports                       1,150               440
added on the routed database   1,574               46
placed cells                   36,607              30,777
cell area                      5,938.0 um2         5,447.7 um2
utilization                    59.8%               58.1%
wire length                    433,827 um          459,052 um
worst hold, SS                 +23.0 ps            +21.9 ps
worst hold, TT                 +19.2 ps            +10.1 ps
worst hold, FF                 +10.8 ps            +3.8 ps
worst setup, SS                +59.1 ps            +77.8 ps
=============================  ==================  ==================

The shift count differs from the 5,493 that release 1.1's figures gave, since
that count walked back from each ``SI`` pin through hold cells. It took in 87
cells between the ``scan_in`` ports and the first flip-flops, which the class
script puts with the ports, and 53 whose fan-out reaches data pins too, which
it puts with the registers. One cell behind a north-strip scan buffer stops
that walk. The two counts agree exactly once these are sorted.

Hold at FF fell from +10.8 to +3.8 ps, as the margin intends: the router read
+4.0 ps after its repair, and sign-off 0.2 ps less. The wire grew by 5.8%,
mostly from the chains: each chain now jumps between the leaves of its stripe,
about 35 jumps a chain of up to the stripe's height.

Runs
====

- gate_1: the first layout with the macro gates, the chain order and the new
  margins, with BUFx2 hold cells. Its shift cells fell to 21 and the total to
  1,151. Sign-off read hold at FF as +4.3 ps and power as 45.7 mW; its other
  checks were not run to the end.
- gate_hb_1: the same with the delay cells freed (flow and ``make
  hold-cells`` only).
- route_7: the whole sign-off with ``--record`` on gate_hb_1's settings, SIGNOFF
  PASS.
- release_3 and release_4: ``make signoff SIGNOFF_ARGS=--release`` from clean
  checkouts (*Releases*).

Not checked: hold in the chip. The margin for flat timing rests on the
measurements of the specification, on release 1.0's layout and a modelled
chip clock, and the integration notes list what the chip must check.
