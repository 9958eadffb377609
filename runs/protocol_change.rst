===============
Protocol change
===============

A second review of the plan found that the slice gave no ordered path for a
modified victim's data, and no data at all to a read whose snooped clusters had
already dropped the line (*Design review*, R2 and R3). The specification now
has three acknowledgement types, and a tracker or eviction entry that receives
ACK_DIRTY, or only ACK_NO_DATA, sends a write-back or a home read of its own
and waits for its completion. ``CTRL`` also resets to 0 under either reset
(R6). These are changes of function, made in the RTL at ``fa716ad`` and
``c0c5cea``, and too large for an ECO on the routed layout: about 510 new
registers spread over the tracker, the eviction buffer and the home queue.

New freeze
==========

We therefore move the RTL freeze to ``c0c5cea`` and let the outline follow the
new synthesized area at the same 54% utilization, as ``flow/scripts/outline.tcl``
derives it. Nothing else in the flow changed.

=============================  ======================  ======================
figure                         route_3 (``28f7e34``)   route_4 (``c0c5cea``)
=============================  ======================  ======================
synthesized cells              23,198                  26,580
registers                      7,338                   7,864
synthesized area, um2          14,920                  15,389
die outline, um                217.242 x 135.776       220.266 x 137.666
core, um                       212.922 x 131.760       215.946 x 133.920
utilization at the floorplan   54%                     54%
placed cells (no fill, taps)   30,151                  33,719
=============================  ======================  ======================

The synthesis estimate still met 1.25 ns, by 3 ps, with its latest path the
existing one from the injection way to the victim register. The new logic has
145 ps and more of slack before repair. The stale-response flag is registered
once more, so a stale response is logged a cycle later than before. The
specification gives no cycle for the log.

Layout
======

route_4 ran the whole flow from synthesis to GDS on the working tree at
``c0c5cea`` with six threads, in about five minutes.

.. code-block:: text

   [INFO CTS-0901]  Latency 225.0 - 244.9 ps, skew 19.9 ps, largest slew at a register 38.0 ps
   Total          3605487        707385           19.62%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   ECO routed: worst setup 46.3 ps, worst hold -1.8 ps
   ECO repaired: worst setup 46.3 ps, worst hold 4.7 ps

The global route had no overflow, and detailed routing ended clean after
eight passes. The ECO stage repaired the one hold miss left on the extracted
wires. Sign-off's layout checks on this database (every check but the bench,
coverage, mutants and the ones that the whole run adds) passed:

=================================  ==================  ==================
figure                             route_3             route_4
=================================  ==================  ==================
worst setup slack, func, SS        +78.9 ps            +52.5 ps
worst hold slack, func, FF         +5.7 ps             +4.9 ps
wire length, M2 to M7              383,319 um          407,503 um
utilization of the core            58.7%               58.9%
SLVT share of cells, routed        4.3%                3.7%
=================================  ==================  ==================

Hold at FF stays thin, as before.

Static drop
===========

The whole sign-off of route_4 (a clean checkout of ``59fb110``) failed on
static drop, and on the record of figures, which still held the first freeze's
values:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.332 % (at most 3), 23.3 mV at u_bank3.u_sram_hi.u_macro (209.746, 93.984)

The worst point was the same macro as on route_3, which dropped 2.72% there.
The wider outline put bank 3's high macro 3 um further east, 27 um from the
last column of VDD bumps, which stand 43.2 um apart from the west edge on. Its
3.5 mW, about 5 mA, crosses a bump pitch of M8 and M9 straps 1.6 um wide, about
5 ohm a strap at 0.4 ohm a square, so a large part of the drop lies in the
mesh, and it grew with that path.

We first halved the pitch of the M8 and M9 straps to 10.8 um (grt_8). The
placement came out different, and one gcell edge at bank 1's high macro pins
stayed over capacity by one track after global routing, so the flow stopped
before detailed routing. We then kept the pitch of
21.6 um and widened both layers' straps to 2 um, the deck's largest width.
Neither layer carries signals, and the bump sites follow the new strap centres.
route_5 is that layout:

=================================  ==================  ==================
figure                             route_4             route_5
=================================  ==================  ==================
static drop, VDD                   3.33%               2.99%
static drop, VSS                   2.46%               2.26%
worst setup slack, func, SS        +52.5 ps            +69.3 ps
worst hold slack, func, FF         +4.9 ps             +4.0 ps
global route tightest spot         102%                102%
=================================  ==================  ==================

The drop now meets the 3% limit with 0.01% to spare, so any growth in the
macros' power or a coarser bump map breaks it. The whole sign-off of route_5,
from a clean checkout of ``db4f050``, passed (*Sign-off report*).
