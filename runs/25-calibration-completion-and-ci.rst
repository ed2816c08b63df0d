Run 25: the calibration frame's completing edge, and CI on a new machine
========================================================================

The interface's Frames gave every frame the completing edge of a peak frame,
two edges before the transfer of its last word. A calibration frame completes
only once its last bin has been read, which the sentence before it says.

What was run
------------

* A copy of the bench, outside the repository and not committed, with
  ``ev_shot`` high on every edge, ``res_ready`` high and a monitor of the
  frame state and the result handshake, on continuous calibration and peak
  frames: ``SHOTS``/``TAIL`` 2/3 and 1/0 with 512 bins, 3/5 with 1,024 bins,
  4 filter taps. Counted from the tail's last edge X in the edges of Frames,
  a calibration frame completed on X + 4,110 (X + 8,206 with 1,024 bins) and
  its last word was transferred on X + 3,632 (X + 7,216); a peak frame
  completed on X + 4,127 (X + 8,223) and its last word was transferred on
  X + 4,129 (X + 8,225). The interface now gives both figures. The 12-tap
  build was not run.
* ``.ci/run`` on a clean clone of ``2459596`` with an empty ``HOME`` failed
  before its first check: the machine's Python is an externally managed
  environment and refused the pip install of pytest. ``.ci/run`` now takes
  pytest from the system's ``python3-pytest`` package where pip refuses.
  On a clean clone of ``802d12c`` it installed that package and passed, 19
  checks, 588 s.
* ``make layouts`` on the same machine with ``build/`` empty rebuilt both
  DEFs byte for byte (``f0398abc``, ``93907ebb``). On them, with the clock
  walk moved into the scan shift script, ``make clock-tree-cells`` printed
  the same lines as before the move on both builds, and
  ``clock-tree-cells-cases``, ``scan-shift`` and ``scan-shift-cases`` passed
  on both. ``scan-shift-cases`` now also clocks one ``clk`` chain flop from
  the ``reg_clk`` port, and the check fails with chain 0 mixing ``clk`` and
  ``reg_clk``.

Not run: the full sign-off and the other own checks, since no RTL,
constraint, flow setting or layout changed.
