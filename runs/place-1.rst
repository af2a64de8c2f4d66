place-1 and place-2: first placements of the full design
========================================================

Command: ``make place THREADS=8`` (synthesis, floorplan, power grid and
placement), slow corner ss_100C_1v60 with scan flops, clock gates, 5% OCV
and 0.3 ns of uncertainty, ideal clocks.

place-1 ran on commit 9172f05 with ``PYRAMID_LEVELS = 3``.

::

    placed_cells 26942
    cell_area_um2 244169
    utilization_pct 27.2
    setup_wns_ns_at_10.56 -0.232
    setup_tns_ns_at_10.56 -1.054
    setup_wns_ns_at_11.627 0.835

Every failing endpoint at 10.56 ns was ``next_value`` of one of the three
weight-upsampler lanes. The path starts at the byte select of the SRAM C
read data, decodes it, multiplies the byte by the row fraction and adds the
upper row's part, all in one cycle::

    u_weight_upsample.data_byte_1[0]  (17 loads through buf_12)
    ... byte select, 5 x 8 multiply, 13-bit add ...
    u_weight_upsample.g_lane[2].u_lane.next_value[11]/D   -0.232 slack

place-2 decoded the byte select one cycle earlier (a registered one-hot
select) to take the decode and its fanout off the path. The placement then
put the lanes farther from SRAM C and the same endpoints failed by 2.786 ns,
with a 2.2 ns slew on the long net from the capture register at the west end
to the lanes near the middle::

    u_weight_upsample.data_select_1[0] -> ... -> g_lane[1].u_lane.next_value[12]  -2.786

==========================  ==========  ==========
figure                      place-1     place-2
==========================  ==========  ==========
placed cells                26,942      27,152
WNS at 10.56 ns             -0.232      -2.786
TNS at 10.56 ns             -1.054      -54.426
WNS at 11.627 ns            +0.835      -1.719
==========================  ==========  ==========

The capture register beside SRAM C lies about 1 mm from the lanes, so the
path needs a cycle for the wire apart from the blend. The fix is a register
stage on the map data path, with the first fetch of each line issued one
cycle earlier so that no lane is later than before (run place-3).

The picture of place-1 (``make picture``) shows the registers coloured by
unit (pyramid blue, upsampler teal, block units orange, decimator yellow,
video input green, register side red), the other cells grey and the SRAMs
as grey blocks. The pixel pipeline fills the central channel from the west
pins to the east, and the register logic sits in the vertical channels near
the north pins.

.. image:: place-1.png
