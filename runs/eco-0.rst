eco-0: ECO round 1 at 11.111 ns on route-6, a trial
====================================================

Command: ``make eco`` with ``ECO_BASE`` set to a copy of route-6's final
database, in a build folder of its own, with the round scripts of commit
3ebe8c5 before their route was given 14 passes (eight passes here). Round 1
ran once at 8 threads; round 2 ran after it outside make at 4 threads. route-6 is
not the closed base, so nothing here is a result of the ECO revision.

Round 1
~~~~~~~

The round extracted route-6's database at the three corners (38 s),
repaired at 11.111 ns, legalized the changed cells with every other cell
locked, and rerouted the 49 nets of changed cells. Its first attempt
stopped after 10.6 minutes with DRT-1231 on
``gf_eps\[11\]$_DFF_PN0_/RESET_B`` (net ``net10815``); the make rule ran
the round again in a new session with that net's wires removed as well,
and the second attempt ended in 18.2 minutes. Router violations over its
eight passes: 2,604, 2,028, 1,986, 1,740, 1,503, 1,331, 1,262 and 1,153
(route-6 had 2,321).

=======================================  ===========  =========  =========================
                                         setup WNS    setup TNS  hold ss / tt / ff
                                         at ss (ns)   (ns)       (ns)
=======================================  ===========  =========  =========================
route-6 extracted, 11.111 ns             +0.500       0          +0.257 / +0.118 / +0.043
after round 1, extracted again           +0.487       0          +0.257 / +0.122 / +0.046
=======================================  ===========  =========  =========================

Shift mode after the round: setup +7.857 ns, hold +0.053 ns at ff. The
repairs were 9 buffers and 13 resizes on 98 slew nets and 2 hold buffers,
and no setup repair: 11 cells added, 13 resized, 9 moved, 0 removed, 33 of
the 1,500 allowed, as the sign-off's own count also gives. 268 nets stayed
over the antenna ratio, all of them route-6's own, so the round placed no
diode. The GDS streamed cleanly.

Own checks on the round's database: the clock check passes at every corner
(ss 3.433 / 0.573, tt 1.902 / 0.308, ff 1.224 / 0.185 ns, measured from
the root buffer's input, before the check counted the wire from the pin),
and the frozen check (``scripts/eco_frozen.tcl``) passes. ``make
eco-frozen-bad`` ran it on a copy of the base with one flop moved, which
printed ``FAIL flops: 1`` and ``FROZEN FAIL``.

``signoff run`` on a copy of the ECO configuration pointed at this
database, with ``--only lock,frozen,rebuilt,sdc,goals``: lock, rebuilt (4
of 4), frozen (5 of 5) and sdc (21 of 21) passed with ``pix_clk`` read at
11.111 ns, and the goal on changed cells came out at 33. The other goals
reported no figure, since ``--only`` did not measure them.

Round 2 and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 2 took 22 minutes: a first attempt stopped by DRT-1231 on
``sram_p0_wdata0\[25\]``, then 16 minutes clean, with 4 cells added, 2
resized and 2 moved, and 962 router violations left. Its frozen check also
passed. Round 3, a full sign-off run of the level and the ECO views from a
final round were not run.

Retrying the route in the same session after DRT-1231 raised the first
pass's violations from 2,598 to 3,984 and then 6,307, so a round that meets
it stops and runs again in a new session.
