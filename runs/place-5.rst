place-4 and place-5: the shorter paths, and the lanes' default weight
=====================================================================

Command: ``make place THREADS=4`` (place-4) and ``THREADS=8`` (place-5),
slow corner ss_100C_1v60, scan flops, clock gates, 5% OCV, 0.3 ns of
uncertainty, ideal clocks, with the setup repair of place-3.

place-4 ran on commit cbe7765, whose RTL shortens the B-ring controls, the
blend base and the covariance subtract. Those paths left the top of the
report, but the upsampler now failed::

    u_weight_upsample.map_byte[1] -> lane_weight[23]   -0.553

In that commit each lane held DEFAULT_WEIGHT in its own sum while the map
was not in use, which put a select into the lane's first-column load, the
cycle that already blends the map byte. The placement spread that logic
between SRAM C at the west end and the lanes near the middle, and the path
took 40 cells and 10.3 ns. Moving the map byte register to the centre of its
loads after global placement changed nothing (-0.546), so that step was
dropped.

place-5 ran with the lanes of commit da88ff0 again, which select the default
weight after the lane and leave the blend alone, and kept the other two path
changes.

==========================  ===========  ===========
figure                      place-4      place-5
==========================  ===========  ===========
placed cells                26,902       27,156
cell area (um2)             245,083      244,905
utilization                 27.3%        27.2%
WNS at 10.56 ns             -0.553       +0.083
TNS at 10.56 ns             -2.595       0
WNS at 11.627 ns            +0.514       +1.150
==========================  ===========  ===========

The paths nearest 10.56 ns in place-5 run from the pyramid's line counter to
the fused output register::

    u_pyramid.g_three.u_band.line_cycle[1] -> out_data[7]   0.083

.. image:: place-5.png
