=============
Platform copy
=============

The flow reads only a run-time copy of the ASAP7 platform in
``build/platform/asap7``, made by ``make platform``. The copy leaves out every
view of the withdrawn 256x256 macro and every line of a text file that names
it.

Run
===

The script removed four files and found no text file that names the macro:

.. code-block:: text

   build/platform/asap7.partial/lef/fakeram7_256x256.lef
   build/platform/asap7.partial/verilog/fakeram7_256x256.v
   build/platform/asap7.partial/verilog/fakeram7_256x256.sv
   build/platform/asap7.partial/lib/NLDM/fakeram7_256x256.lib
   platform copy in build/platform/asap7, without 256x256

The platform has no GDS of any fakeram, so there was none to remove. The
script then looks again for file names, plain text and packed Liberty that
name the macro, and fails if any is left.

A reference is refused
======================

A netlist that instances ``fakeram7_256x256`` is linked against the LEFs of the
copy after each copy is made, and the target fails unless the link fails:

.. code-block:: text

   [ERROR ORD-2013] instance u_macro LEF master fakeram7_256x256 not found.

Against the stock platform the same netlist links. A module that instances the
macro stops synthesis with the copy's Liberty at the same reference:

.. code-block:: text

   ERROR: [SV-001] withdrawn.sv:2: there is no module, interface, program or
   primitive 'fakeram7_256x256'

The floorplan check also fails on any instance whose master names 256x256.
