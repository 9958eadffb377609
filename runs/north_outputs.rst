==================
North-edge outputs
==================

The ``ord_*`` outputs leave 1,250 - 815 - 35 = 400 ps from the clock pin, or
381 ps of raw delay after the 5% late derate, for clock insertion, clock to
output, port buffer and wire. The plan counts about 110 ps of launch, so that
insertion at SS may take up to about 270 ps. These runs set how the
placement treats the output registers. Placement clocks are ideal, so the
figure below is the launch alone and the slack is what insertion may take.

==========  ==============================================================  ======  ======
run         placement of the output path                                    launch  slack
==========  ==============================================================  ======  ======
place_1     queue and registers in a region over the gap, LVT               202.7   197.3
place_2     SLVT, each cell of the path moved under its pin                 244.5   155.5
place_3     SLVT, registers in a strip region at the top of the gap         250.8   149.2
place_4     as place_3, with the path and its loads moved under the pin     157.6   242.4
place_5     as place_4, chains stitched afterwards, through a buffer        95.8    304.2
==========  ==============================================================  ======  ======

Times are in ps, the worst ``ord_*`` output of each run.

place_1
=======

The output register, its inverter (the scan flip-flop has only an inverted
output) and the port buffer were LVT, and the placer drew the inverter and the
port buffer down towards the logic, 90 um from the pin:

.. code-block:: text

   78.5   78.5 v u_ord.ord_data_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   23.1  101.6 ^ _24522_/Y (INVx1_ASAP7_75t_L)
   65.0  166.6 ^ output541/Y (BUFx2_ASAP7_75t_L)
   36.1  202.7 ^ ord_data[5] (out)

place_2 and place_3
===================

Moving only the path's cells to the pin made things worse: the inverter also
drives the register's hold mux, which stayed behind (103 ps on the inverter).
A region holds only the registers, because synthesis names combinational cells
by number and not by module, so in place_3 the inverter and port buffer still
landed in the macro channels.

place_4
=======

We moved the path and every cell that it drives (the hold mux) under the pin,
into the strip region. The inverter and buffer then took 17 and 37 ps, but the
register's output rose in 103 ps: the scan chain, stitched earlier by the
first placement, ran from it 73 um down the gap to a queue slot's SI pin.

place_5
=======

The chains are now stitched after the global placement, once the output paths
are under their pins, and each north-edge register passes the chain on through
a buffer of its own beside it. The path is then all SLVT and short:

.. code-block:: text

   47.8   47.8 v u_ord.ord_data_q[41]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   15.2   63.0 ^ _24887_/Y (INVx1_ASAP7_75t_SL)
   31.3   94.3 ^ output505/Y (BUFx2_ASAP7_75t_SL)
    1.4   95.8 ^ ord_data[41] (out)

That leaves 304 ps (290 ps raw) for insertion, above the plan's 270 ps. The
placement keeps this arrangement; the paths are kept from resizing after
stitching.
