==========
RTL freeze
==========

We declared the RTL frozen at commit ``28f7e34``, the last change to ``rtl/``
after the first full pass. From then on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message, and a fix on
the routed layout is made as an ECO.

A second review of the plan then found two protocol faults that need new entry
state and a second home request path, about 3,400 cells, which no ECO on the
routed layout can carry. The freeze therefore moved to ``c0c5cea``, and the
outline was derived again from the new synthesized area at the same 54%
(*Protocol change*). The figures below are those of the first freeze, and the
new ones are in that record.

A third review, of the protocol change, then found that the home port's fixed
priority could starve a request without bound, and that core-domain register
writes were answered and lost during a core reset (*Design review*, P2 and
P4). Both were fixed in the RTL at ``9d87e40`` and ``5d737e0``, with the review
as the reason: about 220 cells more (26,799). This time the outline stayed as
frozen, since the flow now takes it as fixed figures, and the synthesized
cells and macros fill 54.1% of the core (*Closure*). The RTL of route_6 is
frozen at ``5d737e0``.

What the first full pass asked of the RTL
=========================================

Three changes came out of the first full pass and the model check, and all
three are in the frozen RTL:

- Entries free one cycle after their last acknowledgement (``e27c1bd``), so a
  response transferred at edge ``e`` frees its entry for stage S from cycle
  ``e + 2``, as the interface specification states.
- The request FIFO is written straight from the pins (``c8b7d05``), which
  brought the uncontended latency from 8 to 7 cycles.
- A DIRTY_EVICT from a cluster that is no longer a holder sends nothing
  (``28f7e34``), after the message model showed a late write-back overwriting a
  later owner's data.

Frozen figures
==============

The figures come from route_3, built from a clean checkout and signed off with
``make signoff`` (*Sign-off report*).

=============================  ======================================
figure                         value
=============================  ======================================
``TRACKER_ENTRIES``            32
synthesized cells              23,198
placed cells (no fill, taps)   30,151
die outline                    217.242 um x 135.776 um, 29,496 um2
aspect                         1.600
core                           212.922 um x 131.760 um, 28,055 um2
utilization at the floorplan   54% of the core (cells and macros)
=============================  ======================================

The outline is derived by ``flow/scripts/outline.tcl`` from the synthesized
area at 54% utilization. Synthesis gives the same netlist for the same inputs,
so the frozen RTL always gives this outline.

The design has about half the planned 48,000 cells. Every value of
``TRACKER_ENTRIES`` from 24 to 32 gave 21,600 to 23,600 cells, so 32 came
nearest the plan and stays, which is also the size at which the specification
states the rate (*First synthesis and tracker size*). No logic was added to
reach a size.
