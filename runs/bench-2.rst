bench-2: directed crossing cases and a shorter blanking run
===========================================================

Command: ``signoff run signoff/nolana_vnf.toml --only lock,design,bench``
on the tree of commit de6cc1d.

The registers, errors and cfg_reset runs gained the cases DR13 to DR15 of
the design review (a held commit followed by a staged width, each reset
alone after an odd and an even number of errors, two errors in consecutive
cycles, and cfg_rst_n asserted at a start-of-frame beat). Every case was
first shown to fail on a scratch copy of the RTL with the fault built in
(held copy following staging, errors as toggles, transfer copy reset
asynchronously), and passed on the design.

The vblank run took 11 s with three full frames at 981 line periods. The
tail's block work and its blanking depend on the width and the line period,
not the height, so it now runs 1280 x 160 frames at the minimum blanking
with 1,433- and 1,406-cycle lines, and the seven 64 x 64 frames as before.

=======================  ==========  ==========
run                      bench-1     bench-2
=======================  ==========  ==========
vblank                   12.8 s      2.2 s
all nine runs            42 s        33 s
=======================  ==========  ==========
