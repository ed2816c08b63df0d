Run 06: first whole sign-off
============================

The first whole sign-off ran on the routed layout of the earlier outline
(2086.56 by 1304.10 um core). Every layout, timing, logic and deck check that
finished passed, and ``gatesim`` failed on every run from every start::

    fail synth/test=frames: fails from seed1, seed2, seed3, ones: BENCH FAIL
    ERROR 40446.3 ns test=frames: first and last accepted edges ch 0: word 0
    (edge 1034) is 0000000100000001, expected 0000000100000000

A waveform of the synthesized netlist's run showed ``ev_valid`` held high for
four cycles after the bench had presented one event: the bench's clear of its
inputs, done by a second process on each falling edge, cleared ``ev_shot`` but
not ``ev_valid`` in the compiled gate-level simulation. Moving the leaf clock
gates' latches to the root clock, tried on a copy of that netlist, did not
change the result, so the gating was not the cause. The bench now stages each
cycle's stimulus and one process writes the ports half a nanosecond after each
falling edge. The runs then passed on the synthesized netlist, and the next
sign-off's ``gatesim`` passed 24 of 24.

The kit's extra DRC rules ran on one core for over 40 minutes without ending,
while the main, front-end, back-end and well decks had found nothing. The run
was stopped there, and later runs leave the extra rules out, as a release of
over 10,000 cells does.
