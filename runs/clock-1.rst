clock-1: insertion delay from the pix_clk pin
=============================================

Commands: the own clock check of this change, ``flow/check_clock.tcl``, on
copies of route-6's final database and the SPEF of its hand-off views, one
session a corner as ``make clock-check`` runs it::

    CHECK_CORNER=ss_100C_1v60 CHECK_DB=build/flow2/6_final.odb \
        CHECK_SPEF=build/flow2/handoff/nolana_vnf_ss_100C_1v60.spef \
        openroad -no_init -exit flow/check_clock.tcl

and the same at tt_025C_1v80 and ff_n40C_1v95, each in 10 s on 4 threads.

The specification (Clocking) counts insertion delay from the arrival at the
pix_clk pin after the outside driver that the constraints model, with the
wire from the pin to the root buffer included. The timer puts that driver's
load-dependent delay on the wire arcs of the pin's net, so the root buffer's
input carries the driver and the wire together. The check of route-6 took
that arrival as the pin's and so left out the wire. It now takes the pin's
arrival as the root input's arrival less the Elmore delay of the wire on the
extracted network, and fails when that net has no parasitics.

The wire is fast. In the ss SPEF it has 99.5 ohm in three segments and
51 fF, which gives 4 ps. Nearly all of the 0.346 ns from the ideal edge to
the root input is the outside driver (``sky130_fd_sc_hd__buf_2``) charging
that net, and that delay comes before the pin.

=============  ===========  ==========  =====  ======  ========  ==========  ==========  =====
corner         pix_clk pin  root input  wire   latest  earliest  insertion,  insertion   skew
                                                                 route-6
=============  ===========  ==========  =====  ======  ========  ==========  ==========  =====
ss_100C_1v60   0.342        0.346       0.004  3.778   3.205     3.433       3.436       0.573
tt_025C_1v80   0.206        0.209       0.003  2.110   1.802     1.901       1.904       0.308
ff_n40C_1v95   0.140        0.142       0.002  1.366   1.181     1.224       1.226       0.185
=============  ===========  ==========  =====  ======  ========  ==========  ==========  =====

Times are in ns from the ideal edge, over all 3,914 pix_clk sinks with the
20 SRAM clock pins. Every corner passes the limits of 3.5 ns and 0.6 ns. The
latest sink at every corner is the read-capture register
``sram_p6_rdata1[7]``, the earliest ``u_sram_p3.u_macro/clk1``. The check's
lines at ss::

    clock ss_100C_1v60: pix_clk pin 0.342 ns, clock_pix_root_buffer/A 0.346 ns, wire 0.004 ns
    PASS clock ss_100C_1v60: insertion_delay_ns 3.436 (at most 3.5) at sram_p6_rdata1[7]$_DFF_P_/CLK
    PASS clock ss_100C_1v60: skew_ns 0.573 (at most 0.6) at sram_p6_rdata1[7]$_DFF_P_/CLK to u_sram_p3.u_macro/clk1

Bad inputs
~~~~~~~~~~

Each input below was run once at ss, and the check ended in CHECK FAIL with
exit status 1.

=======================  ==========================================================
input                    result
=======================  ==========================================================
clock pin disconnected   the register ``sram_p6_rdata1[7]`` is reported without a
                         clock
limit lowered            insertion delay 3.436 ns against a limit of 3.4 ns
resistive pin wire       pin 0.216 ns, root input 0.404 ns, wire 0.188 ns, latest
                         3.887 ns, insertion delay 3.671 ns; counted from the root
                         input, as in route-6, it is 3.483 ns and would pass
=======================  ==========================================================

The check's lines, in the same order::

    FAIL clock ss_100C_1v60: 1 clock pins without a clock: {sram_p6_rdata1[7]$_DFF_P_/CLK}
    FAIL clock ss_100C_1v60: insertion_delay_ns 3.436 (at most 3.4) at sram_p6_rdata1[7]$_DFF_P_/CLK
    FAIL clock ss_100C_1v60: insertion_delay_ns 3.671 (at most 3.5) at sram_p6_rdata1[7]$_DFF_P_/CLK

The first input is made by the make target ``clock-check-fault``, which
writes a copy of the database with that clock pin disconnected
(``tests/clock/unclocked_sink.tcl``), runs the check on it at ss and fails
unless the check reports the register. It ran as ``make clock-check-fault
CLOCK_FAULT_DB=<copy of route-6's 6_final.odb> CLOCK_FAULT_SPEF=<copy of its
ss SPEF>``. The second is the command above with ``MAX_LATENCY=3.4``. For the
third, the three resistances of the pix_clk pin's net were multiplied by 50
in a copy of the ss SPEF, which was made for this run only and is not kept.

Not checked: the timer reports the driver's delay and the wire's only as
their sum, so the Elmore delay stands in for the wire's share. The Elmore
delay is an upper bound of a wire's delay, so the figure errs toward the
limit, for route-6 by at most the 4 ps of its wire. The root input's arrival
carries the late net derate of 5% on both parts, and the Elmore delay taken
off it is not derated, which leaves 0.2 ps at ss. The sign-off was not run
again.
