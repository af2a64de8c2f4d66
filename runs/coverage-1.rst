coverage-1: coverage of the RTL by the testbench
================================================

Command: ``make coverage`` (``signoff run signoff/nolana_vnf.toml --only
coverage``) on the tree of commit f0cc9e7.

=========  =========================  =========================
measure    before the added cases     after
=========  =========================  =========================
lines      99.862% (1,445 of 1,447)   100% (1,443 of 1,443)
branches   99.487% (775 of 779)       99.871% (776 of 777)
=========  =========================  =========================

Two directed cases were added: a start-of-frame beat that also ends its line
(errors run) and a blanking long enough to saturate the line timer (vblank
run). One exclusion stands in the configuration: the upper clamp of R1 in
``vnf_pyramid_band``, which no operand values reach, because with G1 and G2
within -255 and 255 and weights of at most 255/256 the sum stays within -508
and 508. This was checked by a script over every operand value, which is not
part of the repository.

The one branch left is the wait branch of the block engine's flush wait
(``vnf_block_engine.v``, state WAIT_FLUSH). The engine's clock gate is closed
in that state, and during the tail nothing can start, abort or fail a frame,
so only ``flush_done`` is seen there. An exclusion would also match a
reachable line, so none was added.
