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
place-3        da88ff0   placement            PLACE3               -      -       -         -      PLACE3AREA
=============  ========  ===================  ===================  =====  ======  ========  =====  ===========

place-2 ran on ef715e1 with an uncommitted change to the upsampler's byte
select, which was replaced before it was committed.

Records: `bench-1 <bench-1.rst>`_, `bench-2 <bench-2.rst>`_,
`mutants-1 to mutants-3 <mutants-1.rst>`_, `coverage-1 <coverage-1.rst>`_,
`place-1 and place-2 <place-1.rst>`_, `place-3 <place-3.rst>`_.
