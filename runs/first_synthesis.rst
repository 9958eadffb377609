================================
First synthesis and tracker size
================================

Synthesis reads the slow-corner LVT and SLVT libraries with the functional
constraints, keeps registers by name and polarity, and keeps the 80
instantiated clock gates. ``TRACKER_ENTRIES`` was to be set from the first
synthesis to the value, 24 to 32, that comes nearest the planned 48,000 cells.

Runs
====

The first synthesis of the integrated RTL gave 23,214 cells, 7,321 of them
registers, at the default of 32 entries:

.. code-block:: text

   Note: [FLOW-040] 23214 cells, 7321 of them registers, area 14913.0; the clock
   of 1250 ps is met with 1 ps to spare, by an estimate of the layout

After the RTL's stage E and entry-free changes we swept the parameter over its
accepted range with the same script:

===================  =======  =========  ==============
TRACKER_ENTRIES      cells    registers  area um2
===================  =======  =========  ==============
24                   21,619   6,982      14,688
28                   22,502   7,278      14,846
32                   23,639   7,574      15,004
===================  =======  =========  ==============

Areas include the macros' Liberty area of 11,008 um2. SLVT cells are 559 of
23,214 (2.4%) after synthesis.

Decision
========

Every value in the range gives about half the planned size, and each four
entries add about 1,000 cells. 32 entries come nearest 48,000 cells, so the
default stays at 32, which is also the size at which the specification states
the rate. The plan's 48,000 cells was an estimate, and the floorplan follows
the synthesized area (54% of the core), so the smaller logic only makes the
outline smaller. The macro band still fits: the central gap is 36.4 um against
the 30 um minimum.
