mutants-1 to mutants-3: mutant checks
=====================================

Command: ``signoff run signoff/nolana_vnf.toml --only mutants -j 6``.

mutants-1 (commit a08e634) passed the bars with seven survivors, and each
survivor then got a better test where the specification defines the
behaviour. mutants-2 (commit 1f3ad4a) ran on the improved bench in 365 s::

    PASS  mutants   all: 96.667 % (at least 85), 29 of 30 caught
                    control: 85 % (at least 70), 17 of 20 caught

============================================================  ==========  ==========
survivor                                                      mutants-1   mutants-2
============================================================  ==========  ==========
regs: any write clears ERRORS                                 survived    caught
decimator: bit 0 of a segment's NIR sum stuck at 0            survived    caught
reset synchronizer: test-mode bypass stuck off                survived    caught
block engine: ``~frame_error`` stuck at 1 in frame_clean      survived    survived
decimator: frame_abort no longer clears first_word_wait       survived    survived
upsampler lane 0: step stuck at 1                             survived    survived
video_in: size_load not reset                                 survived    survived
============================================================  ==========  ==========

The four survivors are listed as misses in the README with their reasons.
The ``~frame_error`` term is redundant: frame_error stays high until the
next start of frame, and frame_failed is set one engine clock after it, so
the end of the tail never sees frame_error high with frame_failed low. The
other three change nothing that a legal stream can show: a captured word of
an abandoned frame is overwritten before use, a lane's step differs only
inside a TVALID gap (a failed frame, whose output is not specified), and
size_load is already 0 when the two-stage reset releases.

mutants-3 ran after the upsampler change of commit da88ff0 (457 s with four
jobs) and passed with the same bars. The draw moved with the changed text:
the lane-step survivor left the draw, and one new survivor came in,
``~early_start`` inverted in ``beat_flush`` of ``vnf_video_in``. It clears
the flush flag of the flush beats, whose pixel fields are 0 in any case. The
decimator then accumulates those beats into a block row past the last one,
which is never completed, written to the history or read, so no output
shows it.
