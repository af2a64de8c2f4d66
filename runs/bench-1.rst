bench-1: first pass of the testbench on the full RTL
====================================================

Command: ``signoff run signoff/nolana_vnf.toml --only lock,design,bench``
on commit a08e634, with the cases from ``tests/cases/generate.py``.

All nine runs passed on the first RTL that elaborated with every unit. The
sign-off noted that the runs took 42 s in all, over the 40 s that keeps gate
simulation and mutants quick.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 21 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_pixels_per_cycle=1 bench_latency_cycles=5758

Before this run the SRAM model delayed its read data and its unknown value
with ``#`` delays, which put every port of the ten SRAMs through Verilator's
timing scheduler and made the runs take 87 s. The model now assigns both
without delay, which keeps the capture behaviour at the wrapper's register
and took the runs to 42 s. The three full-size runs take about 11 s each and
set the floor.
