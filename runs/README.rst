====
Runs
====

Each row is one run of the flow that decided something. Slacks are in ps at
SS with the constraints' 5% derates and 35 ps of setup uncertainty, hold at
FF. Up to placement the clocks are ideal and the wires estimated from
placement, so hold is not judged there; from the clock tree on the clocks are
propagated, and the routed rows are the sign-off's, on extracted parasitics.
Overflow is the global placer's density overflow up to the clock tree, and
from grt_trial on the global router's overflow in tracks after its repair.
The macro has a typical view only, and every figure that depends on it is an
estimate.

==================  ============  =======  ==========  ======  =====  ========  ======  ==========  ==========================
run                 stage         WNS clk  WNS axi     TNS     hold   overflow  DRC     area um2    cells
==================  ============  =======  ==========  ======  =====  ========  ======  ==========  ==========================
synth_32            synthesis     met      met         n/a     n/a    n/a       n/a     14,913      23,214
synth_sweep         synthesis     met      met         n/a     n/a    n/a       n/a     15,004      23,639 at 32 entries
place_1             placement     +72.9    +783.5      0       n/a    0.10      n/a     16,002      25,335
place_2             placement     +83.9    +634.2      0       n/a    0.10      n/a     16,006      25,868
place_3             placement     +122.6   +726.4      0       n/a    0.10      n/a     16,017      25,574
place_4             placement     +77.3    +850.2      0       n/a    0.10      n/a     16,069      25,668
place_5             placement     +125.1   +749.9      0       n/a    0.10      n/a     16,003      25,640
place_6             placement     +86.1    +810.4      0       n/a    0.10      n/a     16,131      25,964
cts_trial_1         clock tree    -17.6    +466.3      -940    +1.4   0.10      n/a     n/a         n/a
cts_trial_2         clock tree    +1.8     +556.3      0       +2.0   0.10      n/a     n/a         n/a
grt_trial           global route  +1.1     met         0       met    36        n/a     n/a         n/a
cts_1               clock tree    -8.5     met         -269    met    n/a       n/a     n/a         n/a
cts_2               clock tree    +53.0    met         0       met    n/a       n/a     n/a         n/a
cts_3               clock tree    +60.5    met         0       met    n/a       n/a     n/a         n/a
grt_1               global route  +40.3    met         0       met    28        n/a     16,601      n/a
grt_2               global route  met      met         0       met    3         n/a     n/a         n/a
grt_3               global route  met      met         0       met    1         n/a     n/a         n/a
grt_4               global route  met      met         0       met    1         n/a     n/a         n/a
grt_5               global route  met      met         0       met    0         n/a     16,445      n/a
route_1             sign-off      +50.1    met         0       +5.0   0         0       n/a         31,300 placed
route_2             sign-off      +64.6    met         0       +4.3   0         0       16,445      29,604 placed
grt_6               global route  met      met         0       met    2         n/a     n/a         n/a
grt_7               global route  met      met         0       met    0         n/a     n/a         n/a
route_3             sign-off      +78.9    met         0       +5.7   0         0       16,464      30,151 placed
synth_cases         synthesis     met      met         n/a     n/a    n/a       n/a     15,389      26,580
route_4             sign-off      +52.5    met         0       +4.9   0         0       17,034      33,719 placed
grt_8               global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
route_5             sign-off      +69.3    met         0       +4.0   0         0       17,024      33,584 placed
trial_1             sign-off      +81.3    met         0       +8.5   0         n/a     17,203      n/a
grt_9               global route  n/a      n/a         n/a     n/a    2         n/a     n/a         n/a
grt_10              global route  n/a      n/a         n/a     n/a    0         n/a     n/a         n/a
grt_11              global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
grt_12              global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
grt_13              global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
grt_14              global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
grt_15              global route  n/a      n/a         n/a     n/a    1         n/a     n/a         n/a
grt_16              global route  n/a      n/a         n/a     n/a    0         n/a     n/a         n/a
synth_review        synthesis     met      met         n/a     n/a    n/a       n/a     15,417      26,799
grt_17              global route  +20.2    n/a         0       n/a    0         n/a     17,219      n/a
grt_18              global route  +14.7    n/a         0       n/a    0         n/a     17,179      n/a
route_6             sign-off      +59.1    met         0       +10.8  0         0       17,174      36,607 placed
release_1           sign-off      +59.1    met         0       +10.8  0         0       17,174      36,607 placed
eco_trial_1         ECO sign-off  n/a      n/a         n/a     n/a    n/a       n/a     n/a         259 added, 60 removed
eco_1               ECO sign-off  +59.1    met         0       +11.8  0         0       17,211      36,971 placed
release_2           sign-off      +59.1    met         0       +10.8  0         0       17,174      36,607 placed
release_eco_1       ECO sign-off  +59.1    met         0       +11.8  0         0       17,212      36,975 placed
eco_2               ECO sign-off  +59.1    met         0       +11.8  0         0       17,212      36,975 placed
gate_1              sign-off      n/a      n/a         n/a     +4.3   0         n/a     n/a         n/a
gate_hb_1           route         n/a      n/a         n/a     n/a    0         n/a     n/a         n/a
route_7             sign-off      +77.8    met         0       +3.8   0         0       16,684      30,777 placed
release_3           sign-off      +77.8    met         0       +3.8   0         0       16,684      30,777 placed
release_4           sign-off      +77.8    met         0       +3.8   0         0       16,684      30,777 placed
spare_1             placement     +80.7    met         0       n/a    0.10      n/a     16,715      n/a
spare_2             placement     +82.0    met         0       n/a    0.10      n/a     16,715      30,544
spare_3             placement     +77.6    met         0       n/a    0.10      n/a     16,718      30,567
route_8             sign-off      +71.7    met         0       +1.6   0         0       16,747      31,250 placed
metal_1             ECO sign-off  +71.7    met         0       +2.1   0         0       16,747      31,250 placed
metal_2             ECO sign-off  +71.7    met         0       +2.1   0         0       16,747      31,250 placed
speed_1             global route  -37.5    met         -2,865  met    0         n/a     17,021      n/a
speed_2             sign-off      +22.4    met         0       +2.2   0         n/a     n/a         n/a
route_9             sign-off      +22.4    met         0       +2.2   0         0       16,845      32,199 placed
release_7           sign-off      +22.4    met         0       +2.2   0         0       16,845      32,199 placed
compact_1           global route  n/a      n/a         n/a     n/a    n/a       n/a     n/a         n/a
compact_2           global route  +3.7     met         0       n/a    7         n/a     16,965      n/a
compact_3           global route  +45.0    met         0       n/a    30        n/a     16,983      n/a
compact_4           global route  +42.6    met         0       n/a    0         n/a     16,990      n/a
compact_5           global route  -16.9    met         -1,443  n/a    5         n/a     16,965      n/a
compact_6           sign-off      +35.1    met         0       -2.0   0         0       16,872      32,383 placed
compact_7           route         n/a      n/a         n/a     n/a    0         0       n/a         n/a
compact_8           sign-off      n/a      n/a         n/a     -2.1   0         0       n/a         n/a
compact_9           sign-off      met      met         0       met    0         0       16,957      n/a
record_3            sign-off      +42.9    met         0       +3.4   0         0       16,839      32,231 placed
release_8 2.0       sign-off      +22.4    met         0       +2.2   0         0       16,845      32,199 placed
release_8 compact   sign-off      +42.9    met         0       +3.4   0         0       16,839      32,231 placed
release_10 2.0      sign-off      +22.4    met         0       +2.2   0         0       16,845      32,199 placed
release_10 compact  sign-off      +42.9    met         0       +3.4   0         0       16,839      32,231 placed
ports_1 2.0         route         +11.2    met         0       +4.1   0         0       n/a         n/a
ports_1 compact     global route  n/a      n/a         n/a     n/a    3         n/a     n/a         n/a
ports_2             route         +11.6    met         0       +4.1   0         0       n/a         n/a
ports_3             global route  +22.6    met         0       n/a    0         n/a     n/a         n/a
ports_4             route         +11.2    met         0       +4.1   0         0       n/a         n/a
ports_5 2.0         route         +15.0    met         0       +4.1   0         0       n/a         n/a
ports_5 compact     global route  n/a      n/a         n/a     n/a    2         n/a     n/a         n/a
ports_6             route         +11.3    met         0       +4.2   0         0       n/a         n/a
ports_7             route         +22.5    met         0       +4.2   0         0       n/a         n/a
ports_8             route         +12.2    met         0       +4.2   0         0       n/a         n/a
ports_9             route         +10.8    met         0       +4.1   0         0       n/a         n/a
ports_10            global route  n/a      n/a         n/a     n/a    2         n/a     n/a         n/a
ports_11 2.0        sign-off      +4.3     met         0       +3.8   0         0       n/a         n/a
ports_11 compact    sign-off      +41.1    met         0       +3.3   0         0       n/a         n/a
record_4 2.0        sign-off      +4.3     met         0       +3.8   0         0       16,841      31,908 placed
record_4 compact    sign-off      +41.1    met         0       +3.3   0         0       16,806      31,928 placed
==================  ============  =======  ==========  ======  =====  ========  ======  ==========  ==========================

Synthesis slack is the synthesis tool's estimate of the layout. Synthesis
areas are Liberty areas, macros included; placement and later areas count
cells, taps and macros as placed, and the cell counts there leave out the taps
and the 8 macros (routed rows: cells without fill and taps, as sign-off counts
them). Runs up to place_5 are on the first integrated RTL; synth_sweep,
place_6, the clock tree trials and cts_1 to grt_2 on the RTL after the stage E
and entry-free changes; grt_3 to route_2 on the RTL with the request FIFO
written straight from the pins, and grt_6 on after the AXI write channels were
taken apart. synth_cases to route_5 are on the RTL with the new
acknowledgement types, and route_5 also has the wider mesh straps. trial_1 to
grt_16 keep route_5's RTL and try the closure's flow changes (trial_1 ran
only slack, electrical, power and drop); synth_review to route_6 are on the RTL
after the third review, and release_1 rebuilt route_6's layout with the final
bench. eco_trial_1 and eco_1 are the ECO of release 1.1 on release_1's
database: the first with cones joined to 1.0 nets by random patterns, which
equiv and rtl failed, and eco_1 with the exact structural match, which failed
only on slew; release_2 and release_eco_1 are the release 1.1 run from a clean
checkout, and eco_2 recorded the ECO's figures again on a database identical to
release_eco_1's. gate_1 is release 1.2's first layout with the macro clock
gates, the chains in clock order and the measured hold margins (sign-off ran
only placement, slack, electrical and power to the end), gate_hb_1 the same
with the kit's delay cells as hold cells (flow and hold-cell count only), and
route_7 its whole sign-off with ``--record``; release_3 and release_4 rebuilt
it from clean checkouts of ``df233ea`` and of release 1.2's commit ``16ba25f``
with ``--release``. spare_1 to spare_3 are the placements with the spare
cells, whose slack is the placement repair's own, and route_8 takes spare_3
to its whole sign-off with ``--record``. metal_1 is release 1.4's fix on
route_8's database with sign-off's layout checks alone, and metal_2 the same
database's whole sign-off with ``--record``; their area is that of the cells
and macros, as the other sign-off rows give it. speed_1 and later rows are
release 2.0's, at 1.0 ns: speed_1 is the flow of release 1.4 with the 1 GHz
constraints to the global route, timed on the global route's guides, and
speed_2 the same RTL with the north branches and the macros' clock trim to
GDS, with sign-off's slack and electrical checks alone. route_9 is speed_2's
database with both grades' whole sign-offs and ``--record``; at 1.25 ns its
setup reads +109.4 ps. release_7 rebuilt it from a clean checkout of release
2.0's commit ``282f92c`` with ``--release``, at eight threads. compact_1 and
later rows are the compact tile's (``runs/compact.rst``), at 1.0 ns and seven
threads: compact_1 to compact_5 to the global route, timed on the global
routes (compact_5's TNS is the sum over its ends under 0 at SS, and compact_1
stopped at the global route's pin access); compact_6 with its whole sign-off at
1 GHz, which failed the shift mode's output hold; compact_7 to the ECO alone;
compact_8 and compact_9 with sign-off's slack check alone (compact_9's with
the clocks and electrical checks too); and record_3 compact_9's database with
both grades' whole sign-offs and ``--record``, at 1 GHz (+133.0 ps at 1.25 ns). release_8 is release 3.0's run from a clean checkout of ``5117c82`` with
``--release``, one row for each tile, at 1 GHz; it rebuilt route_9's and
compact_9's DEF and netlist byte for byte. release_10 is release 3.1's run
from a clean checkout of ``4b693cd`` with ``--release``, one row for each tile,
at 1 GHz; it rebuilt release_8's DEF and netlist of both tiles byte for byte,
as release_9 of ``00ca538`` had before it. ports_1 and later rows are release
3.2's, on the mended RTL of ``f86a160``, at 1 GHz on each tile's thread count
(``runs/port_faults.rst``): the route rows give the routed ECO's slack on the
router's extraction, ports_3 its global route's estimate, ports_11 sign-off's
slack and electrical checks alone, and record_4 ports_11's layouts with both
grades' whole sign-offs and ``--record`` (+91.3 and +128.1 ps at 1.25 ns). grt_10 and grt_11 ran at four threads,
route_8 at eight, the others at six. The global-route slacks of grt_17 and grt_18 are the flow's estimate
after its 10 ps setup margin. The
clock-tree rows give the repair's own slack after its 10 ps setup margin, on
estimated wires.

Records
=======

- *Platform copy*: the withdrawn macro is refused.
- *First synthesis and tracker size*: synth_32 and synth_sweep.
- *North-edge outputs*: place_1 to place_5, with the ord_* launch times.
- *Placement*: place_6, the floorplan and scan figures, and the CI checks on it.
- *First clock tree*: cts_trial_1, cts_trial_2 and grt_trial, on the placement
  of place_6.
- *Clock tree*: cts_1 to cts_3 and the routed tree, insertion and skew by clock
  and corner.
- *Global route*: grt_1 to grt_7, the overflow and the settings that ended it.
- *First route*: route_1 to route_3, through the ECO, fill, GDS and sign-off.
- *Sign-off report*: the whole sign-off of route_6 from a clean checkout, its
  figures and open items.
- *RTL freeze*: the commit, cell count, tracker size and outline frozen
  after the first full pass.
- *Protocol change*: synth_cases, route_4, grt_8 and route_5, the RTL change
  after the second review, the new freeze and outline, and the static drop.
- *Closure*: trial_1, grt_9 to grt_18 and route_6, the frozen outline, the bump
  sites and macro straps with the drop by layer, the hold margin with the
  worst hold paths, and the macro clock by bank and corner.
- *Hand-off views*: the views of route_6 read against the routed block.
- *Release 1.0*: release_1, the whole sign-off of commit ``6fe49b8`` with
  ``--release``.
- *ECO: second dirty acknowledgement*: eco_trial_1 and eco_1, the patch's
  cones, the ECO stage, its targets and the figures before and after.
- *Release 1.1*: release_2 and release_eco_1, the 1.0 rebuild and the ECO
  signed off together with ``--release``.
- *Power: release 1.2*: the power by group before and after, the macros' clock
  duty, and the savings judged.
- *Hold and area: release 1.2*: gate_1, gate_hb_1 and route_7, the chains in
  clock order, the hold cell choice, and the hold cells, area and hold before
  and after.
- *Release 1.2*: release_3 and release_4, the whole sign-off of the 1.2 layout
  from clean checkouts with ``--release``.
- *Spare cells: release 1.3*: spare_1 to spare_3 and route_8, the lattice's
  trials, the own checks on the spares, and the cost before and after.
- *Metal-only ECO: release 1.4*: metal_1 and metal_2, the mapping table,
  the changed nets, the slacks before and after by end, the masks changed and
  the checks on the fix.
- *Release 2.0*: release_7, both grades signed off from a clean checkout
  with ``--release``.
- *Release 3.0*, *Release 3.1* and *Release 3.2*: release_8 to release_11, both
  tiles at both grades signed off from clean checkouts with ``--release``, the
  last two with each tile's routed netlist proved and its layout compared with
  its hashes.
- *Speed grade: release 2.0*: speed_1, speed_2 and route_9, the classes left
  at 1 GHz, the north outputs' branches and the macros' clock trim.
- *Compact tile: release 3.0*: compact_1 to compact_9 and record_3, the gap
  judged at the global route on its density map, overflow and setup classes,
  the north registers' aims after routing, and the macros' spread before and
  after the routed trim.
- *Two faults at the ports: release 3.2's layouts*: ports_1 to ports_11 and
  record_4, the gap's spare flip-flops on release 2.0's tile, the global
  router's reserve, and both tiles' sign-offs.
- *Seed regression*: the random runs on further seeds, on the RTL and on the
  routed netlist.

The pictures show place_6 (``sf_slice_place.png``): the macro band along the
north edge, the channels kept free under soft blockages, the ordered output
queue in the central gap with its output registers in the strip under the
north pins, and the logic band below; the routed layout of route_6
(``sf_slice_route.png``); and the routed layout of release 1.1 from
release_eco_1 (``sf_slice_eco_route.png``), whose ECO cells lie in the logic
band and do not show at this size; and the routed layout of release 1.2 from
route_7 (``sf_slice_route_1_2.png``), whose gates and clock buffers at the top
of each channel do not show at this size either; and the routed layout of
release 1.3 from route_8 (``sf_slice_route_1_3.png``), with each spare
cluster's gates and ties outlined in white, since a cluster is under a pixel's
detail at this size; and the routed layout of release 1.4 from metal_2
(``sf_slice_route_1_4.png``), with the clusters in white and the 39 spares
that the fix uses in yellow; and the routed layout of release 2.0 from route_9
(``sf_slice_route_2_0.png``), with the clusters in white; and the compact
tile's routed layout from compact_9 (``sf_slice_route_3_0_compact.png``),
with its clusters outlined, and the density maps of compact_2 to compact_4
(``compact_*_congestion.png``); and release 3.2's routed layouts of both
tiles from ports_11 (``sf_slice_route_3_2.png``,
``sf_slice_route_3_2_compact.png``), with their clusters outlined.
