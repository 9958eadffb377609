============
Global route
============

The global route after the first clock tree (grt_trial) left 36 tracks of
overflow at bank 1's high macro pins. Detailed routing starts only from a
global route without overflow, so the flow now stops when the router reports
any. These runs found the settings that give none.

Runs
====

=========  ==================================================  ===========  =============  ============
run        change                                              first route  after repair   hold buffers
=========  ==================================================  ===========  =============  ============
grt_1      the flow's route after cts_3, a quarter held back   39           28             1,309
grt_2      M2 and M6 at 15%, M4 at 20%                         11           3              1,325
grt_3      hold repaired to just under zero after the route    1            1              492
grt_4      placement aims at 90% of the tracks                 1            1              495
grt_5      a fifth held back, 15% on M2 and M6                 0            0              384
grt_6      grt_5 on the RTL with the AXI write channels apart  5            2              414
grt_7      a soft blockage 5 um tall under the macro band      0            0              355
=========  ==================================================  ===========  =============  ============

Overflow is in tracks over all gcell edges; the hold buffers are those of the
repair after the global route. grt_1 and grt_2 ran on the RTL before the
request FIFO change, the others after it.

grt_1
=====

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 8591 tracks on 6394 gcell edges
   [INFO GRT-9010] 39 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.
   M4              478595        155412           32.47%
   M6              507160        209430           41.29%
   [INFO GRT-9011] Tightest area (74.1, 57.0) (76.4, 59.3) um: 104% of what detailed routing can fill

The congestion map had two spots. One ran up the west edge of bank 1's high
macro, where its read data leave the pins on M4 into the channel and the
channel's mouth carries the read and write data of both macros, 512 nets, into
the logic band. The other was a column at x = 160 um in the logic band, along
an M5 strap whose vias to the rails block horizontal tracks at every row. All
edges short were horizontal.

grt_2 to grt_4
==============

Giving the horizontal layers more of their tracks moved the overflow but did
not end it. The repair after the route then added 1,325 hold buffers, and their
incremental routes brought back some overflow. Its table shows why: once the
misses were mended it went on padding ends that met hold, at a margin of 5 ps
and at 0 alike.

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
           6 |      90 |     320 |            0 |    +0.2% |   0.142 |   0.000
          13 |     123 |     572 |            0 |    +0.3% |   3.731 |   0.000
   [INFO RSZ-0032] Inserted 1264 hold buffers.

With the margin at -1 ps after the global route the repair stops once the misses
are mended (492 buffers); the ECO on the extracted wires keeps the hold margin
instead. A lower placement density (0.58) made the overflow worse (9 tracks),
and a partial placement blockage at each channel's mouth could not stand over
the taps. Having the placer swell cells where routes would fill 90% of the
tracks, not 100%, left one track.

grt_5
=====

Four sets of layer adjustments ran on the placement of grt_4:

=================================================  ===========  ==============
held back                                          overflow     tightest area
=================================================  ===========  ==============
M2 and M6 15%, M4 20%, others 25%                  1            105%
a fifth, M2 and M6 15%                             0            103%
15% on all                                         0            104%
M2 and M6 10%, M4 15%, others 20%                  0            105%
=================================================  ===========  ==============

We kept a fifth with 15% on M2 and M6, which leaves the most for the detailed
router in the tightest area. On the full rebuild the global route and the
incremental routes after the repair reported no overflow, and detailed routing
ended with no violation after its fifth iteration.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 5878 tracks on 4026 gcell edges
   [INFO GRT-9011] Tightest area (74.1, 54.7) (76.4, 57.0) um: 105% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

grt_6 and grt_7
===============

The next RTL change moved the bank select, which gathers the read data of all
eight macros, right under bank 2's low macro, and the global route overflowed
again, now vertically at the band's lower edge:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   violation type: Vertical congestion   capacity:6 usage:7
     bbox = (135.6600, 49.5900) - (136.2300, 50.1600)
   _07757_: u_bank1.u_sram_hi.u_macro/rd_out[34] -> _39248_/C2 at (135, 47)
   _07704_: u_bank3.u_sram_hi.u_macro/rd_out[109] -> _39398_/A3 at (135, 47)

The read data leave their channels at the band's lower edge and run along it
to the select; the gcells across the macros' edge have few vertical tracks, and
the select's cells stood right under it. Holding back less of every layer (15%)
still left 2 tracks. A soft blockage under each macro pair, 3 or 5 um tall,
keeps the global placer's cells out of that strip, and both routed without
overflow (tightest area 104% and 105%). We kept 5 um, which leaves more for
the next change of the RTL. The strip takes 3% of the core, and the read paths
from the macros had over 700 ps of setup slack after the first clock tree.
