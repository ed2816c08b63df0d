Run 11: release 1.0
===================

The release runs took a clean clone of commit ``29ebd3b``
with ``build/`` empty. ``make signoff`` rebuilt the layout from synthesis,
wrote the views, ran the whole sign-off and then the project's own checks,
and ended with exit status 0 after 24 minutes on the machine's 15 cores. The
DEF it built is byte for byte the one that run 10 signed off. The sign-off
ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks printed::

    PASS insertion delay at slow
    PASS insertion delay at typ
    PASS insertion delay at fast
    SCAN SHIFT PASS
    RESET CHECK PASS
    RESET CHECK PASS
    POWER PASS
    PASS views
    FRAMES WRAP PASS

with the same figures as run 10 (insertion delay 1.998 ns at slow, power
21.637, 7.240 and 1.142 mW, the view check within 17 ps, the floorplan 1.600
to 1 at 53.0%), and the worst-path report gave the same paths.

``signoff run signoff/tof_hist.toml --release`` followed on the same layout,
in a folder of its own, and took 9.5 minutes::

    PASS  drc          3 of 3 items passed, 557 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: the project has no ``signoff/pending``. The release run
leaves out the kit's extra DRC rules, which run 10 gives apart, and density
was not checked.

A clean clone of commit ``d1affed`` ran ``.ci/run`` with an empty
``HOME``: 8 passed, 0 failed, in 6 minutes.
