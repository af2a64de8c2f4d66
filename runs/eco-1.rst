eco-1: ECO round 1 at 11.111 ns on route-9's final database
==========================================================

Command: ``make eco FLOW_DIR=build/flow11 ECO_DIR=build/eco11`` (THREADS=4,
ROUTE_THREADS=8) at commit 8bd1dea, on route-9's ``6_final.odb``. It took
about two hours, most of it in three antenna repairs with a route each.
No sign-off run, own ECO check, view or hand-off file was made from it.

Round 1's report (``build/eco11/reports/round1.txt``), extracted
parasitics at 11.111 ns:

========================  ==========================  ==========================
figure                    before                      after the repairs
========================  ==========================  ==========================
func setup WNS / TNS, ss  -0.261 / -0.570 ns          +0.007 / 0 ns
shift setup WNS, ss       +7.425 ns                   +7.425 ns
hold WNS ss / tt / ff     +0.205 / +0.091 / +0.057    +0.205 / +0.091 / +0.057
========================  ==========================  ==========================

The round's own shift figure reads scan_en as constant in the round's
session and does not show signoff-4's scan_en misses. Slack after the
repairs is before the reroute; the round was not extracted again.

Changes: 1,672 cells added, 11 resized, 7 moved, none removed; 166 nets
rerouted. Antenna checks after each route: 107, 48 and 47 nets over, 41
left at the end. 412 router violations after the last route.

This round misses two of the revision's limits: 1,690 changed instances
against at most 1,500, nearly all of them antenna diodes, and 412 router
violations. The diodes are the base's antenna faults (106 nets in
signoff-4) repaired inside the ECO. The round is recorded as a trial; the
ECO revision is not signed off.
