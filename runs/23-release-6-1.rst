Run 23: release 6.1, own checks at each grade
=============================================

Release 6.1 changes no layout. Both builds keep their release DEFs, which
the 6.1 flow rebuilds byte for byte: the 512-bin build's ``f0398abc``
(release 4.0) and the derivative's ``93907ebb`` (release 6.0). What changes
is how they are checked. Every own check that reads the clock period now runs
at each grade of each build, a flow step that neither build used is gone,
and the spare steps share one file of procedures. No RTL, bench, constraint
or sign-off limit changed.

Own checks at each grade
------------------------

Up to 6.0, ``make signoff`` ran the period-dependent own checks at each
build's first grade only. The derivative's bank advance and port B setup at
8.70 ns had been measured once by hand, its view check ran at 8.00 ns alone,
and the 512-bin build had no 115 MHz figures from the insertion-delay check.
Each level's file now lists those checks apart (``GRADE_CHECKS``,
``GRADE_CASES``), and ``make own-checks`` runs them once per grade with
``CHECK_GRADE``, beside the checks that do not read the period. A check at
a grade times ``clk`` at that grade's period, since the Makefile exports that
period as ``CORE_PERIOD`` for the constraints, and reads that grade's sign-off
output. No grade's run stands in for another's.

.. list-table:: Checks that read the period, and what it changes
   :header-rows: 1

   * - Check, with its cases
     - What the period changes
   * - ``insertion-delay``
     - each bank's needed advance and its port B setup slack
   * - ``power``, ``ir-estimate``
     - the bench's clock and the constraints; the drop follows the activity
   * - ``view-check``
     - the functional constraints of the model and of the flat timing
   * - ``worst-paths``, ``bank-pins``
     - the sign-off's parasitics and effective constraints of the grade
   * - ``mask-gate``, ``glitch``
     - the bench's clock against ``reg_clk`` at 40 ns

The checks run once read no core period: the floorplan rules and the view
digests read the layout and files, and scan shift, reset, the spare gates,
``FRAMES`` wrapping and the mutant runs simulate without delays at clocks of
their own. The cases of scan shift, reset and the setup check before
detailed routing, which ``make signoff`` did not run before, now run in it
for both builds, and so do the power breakdown's cases and
``view-check-cases`` at each grade, the power check's gated-flop case once,
and ``glitch-cases`` on the 512-bin build.

For the view check beyond the first grade, ``make views`` writes the
functional constraints at that grade's period, ``NAME_func_115.sdc``, with
``scripts/grade_sdc.py``. The period of ``clk`` appears in the written
constraints as its clock and as the bound of three ``set_max_delay``
statements (``reg_clk`` to ``clk``, ``rst_n`` with the scan inputs, the scan
outputs), and the script stops on any other time equal to the period. Written
at the layout's own period it gives the hand-off constraints back statement
for statement.

Bank clocks at 8.70 ns
~~~~~~~~~~~~~~~~~~~~~~

The advance is the same at every grade, and each need drops by the longer
period, 1.56 ns on the 512-bin build and 0.70 ns on the derivative. Port B
setup slack rises by as much. Figures at the slow corner, from ``make
CHECK_GRADE=115 insertion-delay``:

.. list-table:: Bank clock at 8.70 ns, slow corner (ns)
   :header-rows: 1

   * - Bank
     - 512 bins: ahead
     - needs
     - port B setup
     - 1,024 bins: ahead
     - needs
     - port B setup
   * - 0
     - 0.440
     - -1.273
     - 3.176
     - 0.693
     - -0.356
     - 2.468
   * - 1
     - 0.551
     - -1.256
     - 2.604
     - 0.773
     - -0.360
     - 3.067
   * - 2
     - 0.541
     - -1.296
     - 3.454
     - 0.744
     - -0.353
     - 2.697
   * - 3
     - 0.524
     - -1.276
     - 3.697
     - 0.901
     - -0.355
     - 3.214
   * - 4
     - 0.529
     - -1.304
     - 3.838
     - 0.870
     - -0.343
     - 3.043
   * - 5
     - 0.423
     - -1.305
     - 3.627
     - 0.916
     - -0.327
     - 3.285
   * - 6
     - 0.493
     - -1.272
     - 3.495
     - 0.778
     - -0.358
     - 3.305
   * - 7
     - 0.538
     - -1.259
     - 2.929
     - 0.719
     - -0.371
     - 2.359

The needs at the first grade are 0.255 to 0.304 ns (7.14 ns) and 0.329 to
0.373 ns (8.00 ns), and port B setup 1.044 to 2.278 ns and 1.659 to
2.605 ns. Insertion delay, both clock pins of each bank on one net and the
spare arrival do not read the period and give the same figures at both
grades: 2.257 / 1.395 / 0.912 ns and +0.075 / +0.043 / +0.024 ns on the
512-bin build, 2.141 / 1.319 / 0.851 ns and -0.092 / -0.072 / -0.061 ns on
the derivative. The bank clock case raises every need by
``BANK_ADVANCE_RAISE`` plus the grade's extra period, 2.06 ns on the 512-bin
build and 2.20 ns on the derivative at 8.70 ns, and fails as it must.

Other figures at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other checks at each grade, from the same runs. Power is that of the
standard cells at the typical corner. The drop is the chip-grid estimate with
the grid fed from its north edge alone, the worst of the feeds tried.

.. list-table:: Own checks at each grade
   :header-rows: 1

   * - Figure
     - 512 bins, 140 MHz
     - 512 bins, 115 MHz
     - 1,024 bins, 125 MHz
     - 1,024 bins, 115 MHz
   * - Full load, mW
     - 22.889
     - 18.793
     - 21.127
     - 19.430
   * - Two channels, idle, of full load
     - 37.3%, 9.9%
     - 37.4%, 10.0%
     - 39.4%, 12.1%
     - 39.4%, 12.1%
   * - Flops behind clock gates
     - 99.3%
     - 99.3%
     - 99.3%
     - 99.3%
   * - Drop fed from the north edge, VDD / VSS, mV
     - 6.78 / 6.89
     - 5.57 / 5.66
     - 6.65 / 6.67
     - 6.12 / 6.14
   * - Worst setup, slow (``worst-paths``), ns
     - +0.142
     - +1.702
     - +0.345
     - +1.045
   * - Model against flat timing, worst difference (bound 50 ps)
     - 6 ps
     - 6 ps
     - 5 ps
     - 5 ps
   * - Glitch share: toggles, standard-cell power
     - 11.6%, +5.0%
     - 11.5%, +5.0%
     - 12.8%, +5.4%
     - 12.8%, +5.4%
   * - Masked channel's update gate
     - closed
     - closed
     - closed
     - closed

Every case failed as it must at every grade.

Flow steps removed and shared
-----------------------------

Removed, each because no level used it:

* ``flow/regions.tcl``, its settings ``FRONT_END_REGIONS`` and
  ``ENGINE_REGIONS``, the source line in ``flow/spares.tcl`` and the region
  teardown in ``flow/scan_enable.tcl``. The three attempts with regions stay
  in run 22, and ``898c770`` holds the step.
* ``LAYER_PARASITICS_FILE`` in ``flow/config.mk``, which every flow call sets
  from the tools' make include.
* The targets ``bench-sim`` (every bench run in the four-state simulator,
  which no check or document ran) and ``change-synth`` (a name for
  ``change-final``'s synthesis), and the make calls ``simulate`` and
  ``prove`` with the equivalence tool's variable.
* ``power-115``, ``main-def``, ``main-def-cases`` and ``main-def-byte-case``,
  replaced by ``CHECK_GRADE=115`` and by ``release-def`` with its cases for
  both builds. ``main-def-settings-case`` stays.
* The view digests of releases 3.1 and 5.0, replaced by those of 6.0, whose
  abstract and model lines are the same.

Kept, though no level's sign-off runs them: the targets that the documents
give as commands (the metal-only change flow and its checks, ``spare-table``,
``layout-picture``, ``power-phases``, ``path-classes`` and
``timer-compare``, with their cases), ``views-reference``, which writes the
view digests, and ``tests/cases/floorplan_base_gates.py``, which wrote the
spare gates of the committed floorplan case DEF. ``GPL_TIMING_DRIVEN`` and
``GPL_ROUTABILITY_DRIVEN`` in ``flow/config.mk`` equal the flow's defaults
and stay as the layout's stated settings.

``flow/spare_common.tcl`` now holds what the spare steps shared: the bank row
bounds of ``flow/spares.tcl``, and the tree walks, region arrivals, nearest
load, buffer insertion and removal of unloaded repeaters of
``flow/spare_leaves.tcl`` and ``flow/spare_taps.tcl``. The view check reads
the DEF with the floorplan check's reader, the power breakdown's three walks
back through the clock and hold buffers share one generator, and the
insertion-delay cases share one call for a damaged copy. ``make signoff`` and
``make own-checks`` start their runs side by side as make jobs, as ``make
layouts`` does. The power check's gated-flop case, which counts flops on the
netlist, runs once per build, and only the breakdown cases run at each grade.
The first grade's period comes from the level's ``CORE_PERIOD``, not a copy.

``duplicates`` over the tree listed 115 pairs before the change and 110
after it. Of those within ``flow/``, ``scripts/``, ``constraints/`` and the
Makefile, no pair of spare steps remains, and these stay:

* The two level files, which set the same settings to each level's values.
* The LEF readers of ``check_floorplan.py`` and ``layout_picture.py``, which
  read sizes and pins where the picture reads macro classes.
* The verdict lines at the end of ``changed_nets.py`` and ``gds_layers.py``,
  six lines alike in shape only.
* The mask window monitor of the mask gate check against the bench, which
  stays locked.
* Five pairs that the tool marks boilerplate: argument parsing and loops over
  report lines.

Layouts and views
-----------------

The release commit's ``make signoff`` ran on a clean clone of ``faf5318``
with ``build/`` empty. It took 78 min 3 s, ended with the same verdict lines
as below and gave four ``SIGNOFF PASS`` with 30 checks passed each. An earlier
clean clone of ``f93c822`` had passed in 88 min 52 s, before the drop estimate took the grade's period and
before the runs side by side became make jobs. Release 6.0's took 156 min,
with the sign-offs and own checks one after another. From the log of
``f93c822``'s run:

.. code-block:: text

   PASS release-def: build/tof_hist/final.def is release 4.0's DEF, sha256 f0398abcf09b...
   PASS release-def: build/tof_hist_1k/final.def is release 6.0's DEF, sha256 93907ebb56f5...
   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist_1k_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS tof_hist own checks: scan-shift reset-check ... and at 140 115 MHz insertion-delay ...
   PASS tof_hist_1k own checks: scan-shift reset-check ... and at 125 115 MHz insertion-delay ...
   PASS make signoff: the release DEFs of tof_hist tof_hist_1k, their sign-off at every grade and their own checks

The copies with one byte changed failed (``69d12f82`` and ``08006b15``), and
the derivative's settings moved the 512-bin placement from ``ed66649e`` to
``677148c8``. Every figure of the own checks in this record but the drop at
115 MHz came out the same in that clean clone as in the local runs that the
tables quote. In ``faf5318``'s clean clone every figure of the tables came
out as quoted, the drop at 115 MHz included.

Every hand-off view but the GDS, whose header carries the time it was
written, is byte for byte 6.0's on both builds, and ``make views-compare``
now holds all of them to 6.0's digests (``tests/fixtures/views_6_0.sha256``
and ``views_1k_6_0.sha256``), together with the abstract and model lines that
it held before.

What failed or went unchecked
-----------------------------

The drop estimate at 115 MHz first sourced the constraints at the first
grade's period, because the level's file exported ``CORE_PERIOD`` to every
check and only insertion delay, power and glitch passed the grade's own. Its
power came out at 19.19 mW in the 512-bin cells against the power check's
18.79 mW, and its drop fed from the north edge at 6.19 / 6.31 mV. The
Makefile now exports the checked grade's period, the estimate at 115 MHz
takes 18.79 and 19.43 mW, as the power check does, and the table above gives
its figures from that run.

``make own-checks`` named the views before the Makefile defined them, so it
had no prerequisite, and on a stale layout its runs side by side would each
start the layout again. ``make signoff`` builds the layouts first, so its runs
were not touched, but a trial on a stale build had two runs rebuild one
floorplan and fail. It now depends on ``make views``.

The first run of the own checks side by side failed at 115 MHz: the runs
rewrote the views' digest at once and one removed the other's temporary file,
so the 115 MHz insertion-delay and view checks did not start. Each run now
writes its own temporary digest. The two checks were run again at 115 MHz and
passed.

The case of the setup check before detailed routing had never run, and it did
not work: it gave the 6.5 ns period in the environment of the flow's make,
where the level's file sets ``CORE_PERIOD`` again, so the check timed the
layout's own period and passed. The period now goes on the flow's command
line, and the check stops at -0.541 ns (512 bins) and -1.226 ns (1,024 bins).
The case still writes its report over the check's own
``5_1_grt_check.rpt``.

CI: ``.ci/run`` on a clean clone of ``f93c822`` with an empty HOME passed 19
of 19 in 7 min 48 s, with nothing else running on the machine, and on a clean
clone of ``faf5318`` 19 of 19 in 10 min 24 s beside the clean-clone sign-off.

Not run: the kit's extra DRC rules (the layouts are 6.0's, where they passed
in run 22), and the density rules. Power still rests on zero-delay activity
apart from the glitch share.

Left as it is: the insertion-delay and view-check cases repeat their
period-independent parts (the tight limit, clock pins apart or open, a spare
on a bank's clock, the moved and renamed pins) at each grade, about 5 min a
grade. The README's derivative utilization now reads 52.84%, the placed
check's figure, where it gave the routed check's 52.83%, and its 125 MHz
sign-off drop 0.04% for 0.538 mV.
