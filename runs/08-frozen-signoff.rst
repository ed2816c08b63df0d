Run 08: sign-off of the frozen design
=====================================

The second whole sign-off ran on the frozen RTL and outline (core 2050.56 by
1281.42 um, 53.0% at the start of placement), rebuilt from synthesis with
``make final views``. Every check passed but ``record``, which had no row yet
in ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tof_hist: run once with --record, and commit it
    SIGNOFF FAIL tof_hist (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A run with ``--record`` on the same layout followed and wrote
``runs/signoff.csv``::

    SIGNOFF PASS tof_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A plain run on commit ``6f852d8`` then held the figures to that file::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the bench gained the checks of a frame without a tail, stray shots and
counter saturation, a second ``--record`` run on commit ``911c670`` passed
again and wrote the same figures.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow
     - 0.947
     - 0.383
   * - func, typical
     - 2.510
     - 0.225
   * - func, fast
     - 3.076
     - 0.123
   * - shift, slow
     - 19.818
     - 0.383
   * - shift, fast
     - 21.045
     - 0.123

Clock skew was 0.232 ns, port skew 0.069 ns, clock slew at typical 55 ps, and
the router's checker, DRC and LVS found nothing. Static IR drop was 0.08% at
48.4 mW (28.6 mW of it in the banks), with the whole of each TopMetal1 strap
taken as a feed point, which the notes of the integration document qualify.
The project's checks on the same layout: insertion delay 1.951 ns at slow and
0.796 ns at fast, every bank clock ahead of its read registers, scan shift
through all eight chains, the reset check, and power (two channels 32.1%, idle
5.6%, 99.5% of flops gated).
