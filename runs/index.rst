Runs
====

Each run that decided something has a record here. Figures are those of the
run's own reports. Timing is at ss_100C_1v60 with 5% OCV and 0.3 ns of
setup uncertainty. A dash marks a figure that the run's stage does not give.

=============  ========  ===================  ===================  =====  ======  ========  =====  ===========
run            commit    stage reached        WNS (ns)             TNS    hold    overflow  DRC    cell area
=============  ========  ===================  ===================  =====  ======  ========  =====  ===========
bench-1        a08e634   RTL testbench        -                    -      -       -         -      -
bench-2        de6cc1d   RTL testbench        -                    -      -       -         -      -
mutants-1      a08e634   mutant check         -                    -      -       -         -      -
mutants-2      1f3ad4a   mutant check         -                    -      -       -         -      -
coverage-1     f0cc9e7   coverage check       -                    -      -       -         -      -
place-1        9172f05   placement            -0.232 at 10.56 ns   -1.05  -       -         -      244,169 um2
place-2        ef715e1+  placement            -2.786 at 10.56 ns   -54.4  -       -         -      246,062 um2
mutants-3      da88ff0   mutant check         -                    -      -       -         -      -
place-3        da88ff0   placement            +0.006 at 10.56 ns   0      -       -         -      244,378 um2
place-4        cbe7765   placement            -0.553 at 10.56 ns   -2.60  -       -         -      245,083 um2
route-1        cbe7765+  global route         -0.693 at 10.56 ns   -2.02  +0.041  3,772     -      -
place-5        d539e14   placement            +0.083 at 10.56 ns   0      -       -         -      244,905 um2
outline-1      0dbc931+  global route         -0.809 at 10.56 ns   -      -       43,523    -      -
bench-3        e9aecac   RTL testbench        -                    -      -       -         -      -
coverage-2     e9aecac   coverage check       -                    -      -       -         -      -
mutants-4      e9aecac   mutant check         -                    -      -       -         -      -
route-2        e9aecac+  detailed route       -0.583 at 10.56 ns   -4.95  -0.269  0         -      254,019 um2
route-3        a6cd537+  timing ECO (failed)  -0.654 at 10.56 ns   -      -0.540  0         1,946  283,482 um2
signoff-0      a6cd537+  sign-off (trial)     +0.408 at 11.627 ns  -      -0.539  -         988    294,630 um2
route-4        a0e6cce   GDS and views        +0.003 at 10.56 ns   -      +0.050  0         2,457  284,661 um2
signoff-1      a0e6cce   sign-off             +0.708 at 11.627 ns  0      -0.104  -         393    295,583 um2
route-5        1882c64   GDS and views        +0.014 at 10.56 ns   -      +0.050  0         1,916  288,193 um2
signoff-2      1882c64   sign-off             +0.999 at 11.627 ns  0      +0.045  -         260    299,101 um2
route-6        36e6ec2   GDS and views        +0.014 at 10.56 ns   -      +0.050  0         2,321  288,437 um2
signoff-3      36e6ec2   sign-off             +1.017 at 11.627 ns  0      +0.042  -         338    299,345 um2
clock-1        873aaee+  own clock check      -                    -      -       -         -      -
outline-2      873aaee+  global route         -0.377 at 10.56 ns   -1.02  -       34,758    -      265,600 um2
outline-3      873aaee+  global route         +0.126 at 10.56 ns   0      -       26,122    -      264,729 um2
route-7        a1eb8f2   detailed route       -0.319 at 10.56 ns   -1.48  +0.024  0         992    254,517 um2
eco-0          3ebe8c5-  ECO round (trial)    +0.487 at 11.111 ns  0      +0.046  -         1,153  -
route-8        d638d3b   detailed route       -                    -      -       0         1,002  -
route-9        fd2374d   GDS and views        -0.898 at 10.56 ns   -6.57  +0.021  0         207    290,540 um2
signoff-4      8bd1dea   sign-off             +0.254 at 11.627 ns  0      +0.056  -         31     306,187 um2
eco-1          8bd1dea   ECO round 1 (trial)  +0.007 at 11.111 ns  0      +0.057  -         412    -
route-10       6243aef   global route (stop)  -                    -      -       164       -      254,487 um2
route-11       8466cc5   post-route (stop)    -1.323 at 10.56 ns   -12.2  +0.015  0         139    254,797 um2
route-12       1e29107   route (stop)         -1.323 at 10.56 ns   -12.2  +0.015  0         139    254,797 um2
clock-2        1e29107+  global route         -1.533 at 10.56 ns   -27.0  -0.001  0         -      254,797 um2
route-13       14811ae   post-route (stop)    -1.154 at 10.56 ns   -16.2  +0.021  0         17     254,797 um2
route-14       4c9cafb   GDS and views        -1.318 at 10.56 ns   -9.36  +0.020  0         167    295,885 um2
signoff-5      01624c8   sign-off             -3.259 at 11.627 ns  -3.90  +0.026  -         17     308,612 um2
route-15       c0a07d9-  post-route (stop)    +0.002 at 10.56 ns   -      -       -         8      -
route-16       c0a07d9   GDS and views        -1.318 at 10.56 ns   -9.36  +0.020  0         4      295,777 um2
signoff-6      c0a07d9   sign-off             -0.614 at 11.627 ns  -0.96  +0.054  -         0      308,507 um2
grt-1          bfc7ee4+  global route         -17.706 at 10.56 ns  -225   +0.007  0         -      -
clock-3        bfc7ee4+  global route         -1.087 at 10.56 ns   -8.44  +0.020  0         -      -
route-17       c11b9b7   GDS and views        -0.224 at 10.56 ns   -      +0.052  -         1      295,958 um2
signoff-7      c11b9b7+  sign-off             +0.347 at 11.627 ns  0      +0.050  -         0      308,810 um2
eco-2          c11b9b7   ECO round 1 (trial)  -0.202 at 11.111 ns  -0.20  +0.053  -         0      -
eco-3          6b437fe   ECO rounds 1 and 2   +0.150 at 11.111 ns  0      +0.050  -         0      -
signoff-8      6b437fe   ECO sign-off         +0.150 at 11.111 ns  0      +0.050  -         0      308,911 um2
route-18       6b437fe+  probe stage (stop)   -                    -      -       -         -      -
release-1      1b7b94a   release bars         +0.347 / +0.150      0      +0.050  -         0      -
route-19       39c1265   GDS and views        -0.561 at 10.56 ns   -      +0.053  -         0      295,842 um2
signoff-9      39c1265   sign-off             +0.502 at 11.627 ns  0      +0.046  -         0      308,690 um2
route-20       39c1265+  probe stage (stop)   -0.256 at 11.627 ns  -      -       -         7      -
eco-4          8a6d548   ECO rounds 1 and 2   +0.131 at 11.111 ns  0      +0.059  -         0      -
signoff-10     8a6d548   ECO sign-off         +0.130 at 11.111 ns  0      +0.058  -         0      308,812 um2
release-2      6baaa27   release bars         +0.502 / +0.130      0      +0.046  -         0      -
route-21       7909c4a   GDS and views        -                    -      +0.059  -         1      296,272 um2
signoff-11     7909c4a   sign-off             +0.603 at 11.627 ns  0      +0.059  -         0      309,464 um2
signoff-12     7909c4a   sign-off (record)    +0.603 at 11.627 ns  0      +0.059  -         0      309,464 um2
route-22       7909c4a+  probe stage (stop)   -                    -      +0.059  -         1      -
eco-5          8309c8a   ECO rounds 1 and 2   +0.090 at 11.111 ns  0      +0.060  -         0      -
signoff-13     8309c8a   ECO sign-off         +0.107 at 11.111 ns  0      +0.060  -         0      309,596 um2
release-3      8309c8a   release bars         +0.603 / +0.107      0      +0.059  -         0      -
route-23       571dc81   GDS and views        -                    -      +0.059  -         1      296,444 um2
signoff-14     571dc81   sign-off (record)    +0.600 at 11.627 ns  0      +0.057  -         0      309,589 um2
signoff-15     571dc81   sign-off             +0.600 at 11.627 ns  0      +0.057  -         0      309,589 um2
eco-6          571dc81   ECO rounds 1 and 2   +0.088 at 11.111 ns  0      +0.058  -         0      -
signoff-16     571dc81   ECO sign-off (rec.)  +0.139 at 11.111 ns  0      +0.057  -         0      309,617 um2
signoff-17     571dc81   ECO sign-off         +0.139 at 11.111 ns  0      +0.057  -         0      309,617 um2
release-4      c61a577   release bars         +0.600 / +0.139      0      +0.057  -         0      -
route-24       c61a577   probe rounds (stop)  +0.604 at 11.627 ns  0      +0.058  -         0      -
bench-4        711d9b7   RTL testbench        -                    -      -       -         -      -
mutants-5      711d9b7   mutant check         -                    -      -       -         -      -
coverage-3     711d9b7   coverage check       -                    -      -       -         -      -
shift-1        711d9b7+  shift constraints    -                    -      -       -         -      -
grt-2          711d9b7+  global route (stop)  -                    -      -       120       -      -
route-25       e7e293f   global route (stop)  +0.124 at 10.56 ns   0      +0.051  115       -      257,936 um2
place-7        e7e293f+  first global route   -0.061 at 10.56 ns   -0.06  +0.045  0         -      263,455 um2
route-26       6a1dd30   final database       -0.244 at 10.56 ns   -      +0.054  0         9      305,274 um2
route-27       606295b   GDS and views        -0.244 at 10.56 ns   -      +0.054  0         6      305,274 um2
signoff-18     606295b   sign-off (no cases)  +0.894 at 11.627 ns  0      +0.056  -         0      316,112 um2
signoff-19     606295b   sign-off (record)    +0.894 at 11.627 ns  0      +0.056  -         0      316,112 um2
eco-7          606295b   ECO rounds 1 and 2   +0.378 at 11.111 ns  0      +0.043  -         0      -
signoff-20     606295b   ECO sign-off (rec.)  +0.378 at 11.111 ns  0      +0.056  -         0      316,217 um2
signoff-21     b647b20   sign-off             +0.894 at 11.627 ns  0      +0.056  -         0      316,112 um2
=============  ========  ===================  ===================  =====  ======  ========  =====  ===========

place-2 ran on ef715e1 with an uncommitted change to the upsampler's byte
select, which was replaced before it was committed.

Records: `bench-1 <bench-1.rst>`_, `bench-2 <bench-2.rst>`_,
`mutants-1 to mutants-3 <mutants-1.rst>`_, `coverage-1 <coverage-1.rst>`_,
`place-1 and place-2 <place-1.rst>`_, `place-3 <place-3.rst>`_,
`place-4 and place-5 <place-5.rst>`_, `route-1 <route-1.rst>`_,
`outline-1 <outline-1.rst>`_, `bench-3, coverage-2 and mutants-4
<function-1.rst>`_, `route-2 <route-2.rst>`_, `route-3 <route-3.rst>`_, `signoff-0 <signoff-0.rst>`_,
`route-4 <route-4.rst>`_, `signoff-1 <signoff-1.rst>`_,
`route-5 <route-5.rst>`_, `signoff-2 <signoff-2.rst>`_,
`route-6 <route-6.rst>`_, `signoff-3 <signoff-3.rst>`_,
`clock-1 <clock-1.rst>`_, `outline-2 <outline-2.rst>`_, `outline-3 <outline-3.rst>`_,
`route-7 <route-7.rst>`_, `eco-0 <eco-0.rst>`_, `route-8 <route-8.rst>`_,
`route-9 <route-9.rst>`_, `signoff-4 <signoff-4.rst>`_, `eco-1 <eco-1.rst>`_,
`route-10 <route-10.rst>`_, `route-11 <route-11.rst>`_,
`route-12 <route-12.rst>`_, `clock-2 <clock-2.rst>`_, `route-13 <route-13.rst>`_,
`route-14 <route-14.rst>`_, `signoff-5 <signoff-5.rst>`_, `route-15 <route-15.rst>`_,
`route-16 <route-16.rst>`_, `signoff-6 <signoff-6.rst>`_, `grt-1 <grt-1.rst>`_,
`clock-3 <clock-3.rst>`_, `route-17 <route-17.rst>`_, `signoff-7 <signoff-7.rst>`_,
`eco-2 <eco-2.rst>`_, `eco-3 <eco-3.rst>`_, `signoff-8 <signoff-8.rst>`_,
`route-18 <route-18.rst>`_, `release-1 <release-1.rst>`_, `route-19 <route-19.rst>`_,
`signoff-9 <signoff-9.rst>`_, `route-20 <route-20.rst>`_, `eco-4 <eco-4.rst>`_,
`signoff-10 <signoff-10.rst>`_, `release-2 <release-2.rst>`_,
`route-21 <route-21.rst>`_, `signoff-11 <signoff-11.rst>`_, `signoff-12 <signoff-12.rst>`_,
`route-22 <route-22.rst>`_, `eco-5 <eco-5.rst>`_, `signoff-13 <signoff-13.rst>`_,
`release-3 <release-3.rst>`_, `route-23 <route-23.rst>`_,
`signoff-14 and signoff-15 <signoff-14.rst>`_, `eco-6 <eco-6.rst>`_,
`signoff-16 and signoff-17 <signoff-16.rst>`_, `release-4 <release-4.rst>`_,
`route-24 <route-24.rst>`_, `bench-4, mutants-5 and coverage-3 <bench-4.rst>`_,
`shift-1 <shift-1.rst>`_, `grt-2 <grt-2.rst>`_, `route-25 <route-25.rst>`_, `place-7 <place-7.rst>`_, `route-26 <route-26.rst>`_,
`route-27 <route-27.rst>`_,
`signoff-18, signoff-19 and signoff-21 <signoff-18.rst>`_, `eco-7 <eco-7.rst>`_,
`signoff-20 <signoff-20.rst>`_.

route-2 ran the frozen RTL of e9aecac with the flow scripts of the commits
named in its record. Its WNS, TNS and hold are those after global route, on
global-route parasitics, and its cell area that of placement; its detailed
route had not ended. outline-1 to outline-3 are trials of the 44% outline,
whose WNS, TNS and cell area are those of placement.

route-3 ran the route and ECO scripts of a6cd537 with the ECO's routing
retry committed after it, on the global-route database of 065726d, which
equals route-2's. Its WNS and hold are on parasitics extracted from the
routed database before the ECO, its DRC count is the router's after eight
passes, its hold the worst of ss and ff (at ss), and its cell area is
that of the filled routed database without
fill, taps and diodes.

signoff-0 is the sign-off command run on route-3's routed database before
the ECO, with a copy of the configuration naming that database; its WNS is
the setup slack at ss, its hold the worst at any corner (ss), its DRC count
the kit deck's, and its cell area the sign-off's.

route-1 ran on cbe7765 with the stage scripts committed afterwards in
029af5a. Its WNS is at the slow corner after the clock tree with estimated
parasitics, and its hold at the fast corner.

route-4 ran the flow of a0e6cce from the clock tree on route-3's scan
database. Its WNS and hold are the ECO's after its repairs, on extracted
parasitics and before it routed the whole design again; its DRC count is
the router's after the ECO's eight passes, and its cell area that of the
final database without fill, taps and diodes. signoff-1 is the full
sign-off run on route-4's final database; its WNS is the setup slack at ss,
its hold the worst at any corner (tt), its DRC count the kit deck's, and its
cell area the sign-off's.

route-5 ran the flow of 1882c64 from synthesis in a folder of its own; its
figures are taken as route-4's are. signoff-2 is the full sign-off run on
route-5's final database; its hold is the worst at any corner (ff).

route-6 ran the ECO, finish and GDS stages again on route-5's folder with
the ECO script of 36e6ec2; signoff-3 is the full
sign-off run on route-6's final database.

clock-1 ran the own clock check that counts the pin's wire, uncommitted on
873aaee, on route-6's final database and SPEF.

route-7's WNS, TNS and hold are those of its global route, its DRC figure
the router's count in the twelfth pass, where the run was stopped, and its
cell area that of placement. eco-0 ran the ECO round scripts of 3ebe8c5,
with eight routing passes in place of the later 14, on route-6's final
database; its slack is that of the extracted round, hold the fast corner's.
route-8's DRC figure is the router's count after its twelfth pass, with
its stage still running.

route-10 stopped in its global-route stage on overflow; its cell area is
that of placement. route-11's WNS, TNS and hold are those of its global
route, its DRC figure the router's count after the route stage, and its
cell area that of placement; its post-route stage was stopped in its
reroute.

route-12 repeated route-11 up to its first detailed route and was stopped
in its antenna round. clock-2 is a probe of the clock-tree and
global-route stages with an uncommitted cfg_clk trunk level. route-13 ran
from the clock tree on the flows of 14811ae to 01624c8 (see its record);
its WNS, TNS and hold are those of its global route, its DRC figure the
router's count after the antenna stage, and its cell area that of
placement; its post-route stage was stopped in its antenna round.

route-14's WNS, TNS and hold are
those of its global route, its DRC figure the router's count after the
post-route stage, and its cell area that of the final database without
fill, taps and diodes. signoff-5 is the full sign-off run on route-14's
final database; its hold is the worst at any corner (ff).

route-15 ran only the post-route stage, on route-14's routed database,
with the script of c0a07d9 less its clock guide step, and stopped at its
last report lines without writing a database. Its WNS is that after the
stage's setup repair (the report with its hold figure was not written),
and its DRC figure the router's count after the antenna round.

route-16's figures are taken as route-14's are. signoff-6 is the full
sign-off run on route-16's final database; its hold is the worst at any
corner (ff).

grt-1 and clock-3 are probes of the clock-tree and global-route stages on
route-16's scan database, each with an uncommitted change that its record
names; neither change was kept.

route-17's WNS and hold are those of its post-route stage on the
extraction before the reroute, its DRC figure the router's count after the
stage, and its cell area that of the final database without fill, taps and
diodes. signoff-7 is the full sign-off run on route-17's final database
with two stale pending rows (see its record); its hold is the worst at any
corner (ff). eco-2's WNS, TNS and hold are those after its repairs, before
its reroute.

eco-3's WNS, TNS and hold are those of round 2's input, round 1's routed
database extracted again; its hold is the worst at any corner (ff).
signoff-8 is the full sign-off run of the ECO revision on eco-3's final
database; its hold is the worst at any corner (ff). route-18 ran an
uncommitted stage after the post-route stage on copies of route-17's
folder, twice (see its record); neither version was kept.

release-1 is the pair of release runs on both revisions; its WNS is the
base's at 11.627 ns and the ECO revision's at 11.111 ns.

route-21 ran the slew stage of 7909c4a on a copy of route-19's folder, with
the scripts uncommitted at the time and committed unchanged afterwards. Its
hold is the stage's estimate after its repair at ff, its DRC figure the
router's count after the stage's antenna rounds, and its cell area that of
the final database without fill, taps and diodes. signoff-11 and
signoff-12 are full sign-off runs on route-21's final database, the second
with ``--record``; their hold is the worst at any corner (ff).

route-22 ran an uncommitted second version of the slew stage on another
copy of route-19's folder; its hold is the stage's estimate at ff after its
first round's repair, and its DRC figure the router's count after that
round. eco-5's WNS, TNS and hold are those of round 1's input, route-21's
final database extracted; its hold is the worst at any corner (ff).
signoff-13 is the full sign-off run of the ECO revision on eco-5's final
database, with ``--record``; its hold is the worst at any corner (ff).

route-23 ran the slew stage of 571dc81 by make on a copy of route-19's
folder (``build/flow29``); its final database was written in a second copy
(``build/flow30``) from route-22's round-1 database, and the two are
compared in its record. Its hold is the stage's estimate after its repair
at ff, its DRC figure the router's count after the stage's antenna round,
and its cell area that of the final database without fill, taps and
diodes. signoff-14 to signoff-17 are full sign-off runs; their hold is the
worst at any corner (ff). eco-6's WNS, TNS and hold are those of round 1's
input, route-23's final database extracted; its hold is the worst at any
corner (ff).

route-24 ran the ECO rounds of c61a577 at the base's period (11.627 ns) on
route-23's final database, as a probe; its WNS, TNS and hold are those of
round 1's input, and its DRC figure the router's count after round 2.

shift-1 ran two scratch timing sessions on route-25's placement and
clock-tree databases with the flow of 711d9b7 and the view check then
uncommitted.

grt-2 is route-25's global-route stage on the flow of 711d9b7, stopped on
overflow, with scratch probes of the stage on its clock-tree database; its
overflow figure is the first route's total over all layers.

route-25 ran the flow of 711d9b7 from synthesis and, after grt-2, the
global-route stage of e7e293f, where it stopped. Its WNS and TNS are those
of placement, its hold that of the clock-tree stage, its overflow that of
the stage's second route over all layers, and its cell area that of
placement.

place-7 ran probes of the placement stage, with a changed
``global_placement`` command, on route-25's power-grid database, each
followed by the scan and clock-tree stages and the global-route stage's
first route. Its figures are those of probe A, which 335d197 took (the
commit message calls the probes place-1): WNS and TNS of placement, hold of
the clock-tree stage, overflow of the first route, cell area of placement.

route-26 ran the flow of 335d197 on route-25's folder, from place-7's
probe A placement, scan and clock-tree databases, and from its post-route
stage on the flow of 6a1dd30, which changes only the thread count. Its WNS
and hold are those of the slew stage after its repairs and before its
reroute, on the stage's input extraction (hold at ff), its overflow that
of the global-route stage's second route, its DRC figure the router's
markers that the slew stage left, and its cell area that of the final
stage. Its build folder was lost before its views were made.

route-27 ran the flow from synthesis in an empty folder: on a0df741 up to
the antenna stage, on 99a1be6 from the post-route to the slew stage, and
on 606295b for the final stage, GDS and views. Its WNS and hold are those
of the slew stage after its repairs and before its reroute, on the stage's
input extraction (hold at ff), its overflow that of the global-route
stage's second route, its DRC figure the router's markers that the slew
stage left, and its cell area that of the final stage.

signoff-18, signoff-19 and signoff-21 are sign-off runs on route-27's final
database: WNS the setup slack at ss, hold the worst at any corner (ff), DRC
the kit deck's count, cell area the sign-off's. signoff-18 ran without the
test cases. eco-7's WNS and hold are those of round 1's input at 11.111
ns on its extraction (hold at ff). signoff-20 is the sign-off run on
eco-7's final database, with its figures taken as signoff-19's.
