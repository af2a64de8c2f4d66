place-3: placement with the upsampler fix and setup repair
==========================================================

Command: ``make place FLOW_DIR=build/place3 THREADS=4`` on commit da88ff0,
with the placement script of this run's commit, slow corner ss_100C_1v60,
scan flops, clock gates, 5% OCV, 0.3 ns of uncertainty, ideal clocks.

The upsampler now registers the map byte before the blend (commit
da88ff0). The first placement of that RTL still missed 10.56 ns, on other
paths::

    setup_wns_ns_at_10.56 -0.676
    u_block_engine.product[2] -> u_guided_filter.covariance[19]   -0.676

The placement script then ran only repair_design, so the critical cells
kept the minimum sizes that synthesis gave them. A setup repair against
10.56 ns was added after repair_design, first without margin and then with
0.2 ns of margin, since the clock tree and routing will take some of it.

==========================  ===========  ============  ==============
figure                      no repair    repair        repair, 0.2 ns
==========================  ===========  ============  ==============
placed cells                26,955       26,956        26,957
cell area (um2)             244,298      244,343       244,378
WNS at 10.56 ns             -0.676       -0.043        +0.006
TNS at 10.56 ns             -3.259       -0.083        0
WNS at 11.627 ns            +0.391       +1.024        +1.073
==========================  ===========  ============  ==============

The paths nearest 10.56 ns after the repair with margin::

    map_in_use -> u_pyramid.b_write_data[30]                       0.006
    u_block_engine.product[1] -> u_guided_filter.covariance[19]    0.161
    u_pyramid.g_three.u_band.line_cycle[1] -> partial_new[14]      0.173
    beat_x[7] -> sram_p0_en1                                       0.191

Each has 30 to 37 cells in series, so the next change shortens them in the
RTL (run place-4).

Synthesis counted 24,014 cells with ``PYRAMID_LEVELS = 3`` and 20,774 with
``PYRAMID_LEVELS = 2`` (nine SRAMs are kept at two levels, since three
pyramid SRAMs stay unused there). Three levels come nearer the planned
36,000 placed instances, with 26,957 placed cells counted without taps,
fill or decap.

The early sign-off (``signoff run --early``) passed lock, constrained, sdc,
exceptions and the tap rule on the placed database of the repair without
margin::

    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  placement    2 of 2 items passed

The utilization outside macros and halos is 27.2% on the plan's core of
2,519.9 x 1,574.9 um. At 44% and 1.6:1 the measured cell area gives a core of
about 2,409 x 1,506 um (scripts/utilization.tcl).

.. image:: place-3.png
