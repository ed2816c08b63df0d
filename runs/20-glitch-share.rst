Run 20: glitch share of the 3.1 full-load window, from a timed simulation
=========================================================================

The power check counts toggles in a zero-delay simulation, so it sees no
glitches. This run simulates the routed 3.1 netlist with the typical delays of
the sign-off's extraction beside a zero-delay run of the same harness, over the
same window of ``test=workload``, and compares the toggles unit by unit.
``make glitch`` rebuilds every figure below in about 11 minutes on at most three
threads. It takes main's routed netlist and sign-off SPEF by default. The
figures are those of release 3.1, given as ``GLITCH_NETLIST`` (the 3.1
``6_final.v``) and ``GLITCH_SPEF`` (``typ_1p20V_25C.spef`` of the 3.1
sign-off), with the bench, bank model and cases of release 3.1, which main's
``tb/`` and ``tests/cases/`` equal.

Harness
-------

The timed run stands in a harness of its own (``tests/glitch``), which wraps
the 3.1 bench and its bank model unchanged. The netlist's top is renamed
``tof_hist_routed`` and placed in a wrapper named ``tof_hist``, and its eight
banks are renamed ``bank_timed``, a wrapper around the bench's bank model.

The bank model answers on its clock edge. At the typical corner the clock of
each bank leads that of its read registers by 0.28 to 0.48 ns (``make
insertion-delay``), so a model without delay hands the read registers the
word read on that same edge. The wrapper delays the read data by the typical
access time, taken from the SDF's ``A_CLK`` to ``A_DOUT`` arcs of the eight
banks (the typical Liberty's at each bank's load): 3.813 ns rising and
3.751 ns falling, means of 3.807 to 3.831 ns and 3.745 to 3.768 ns.

The data and control inputs reach the netlist 1.18 ns late, the typical
insertion delay of ``clk``, so that each change lands at the registers where
the bench's zero-delay timing puts it. The clocks are not delayed. The bench
already drives the event inputs 0.5 ns after the falling edge, 4.07 ns after
the port edge at 7.14 ns, and the register port 0.5 ns after the falling edge
of ``reg_clk``, so no input would move by a cycle without the delay. A timed
run with the delay set to zero also passed the window's checks and gave the
same toggle count on every net.

Window
------

The window is the power check's whole full-load window, 61,015 to 562,921 ns
(70,295 cycles at 7.14 ns), from the opening of the first frame through its
acquisition, tail and readout. The harness finds it in a whole zero-delay
bench run (``BENCH PASS``). A timed run must simulate from reset, so a short
window late in the frame costs nearly as much as the whole one: the timed run
to 562,921 ns took 10.5 minutes and the zero-delay one 2.3 minutes, well
inside the half-hour budget.

The bench compares result words only after its second frame, past the
window. At the window's end the harness therefore compares the 16 words of
the first frame with the case, and requires the bench's and the bank
monitors' error counts to be zero, with events, bank reads and register reads
checked inside the window::

   timed: WINDOW open at 61015.000 ns, cycle 8546, state of the checks: 0 bench errors, 0 bank access errors
   timed: WINDOW checks at 562920.999 ns, cycle 78840: 529112 events, 16 result words compared, 16 register reads, 480029 bank reads
   timed: WINDOW PASS
   zero: WINDOW PASS

Annotation
----------

The SDF is written in OpenROAD from the routed netlist, the typical Liberty,
``constraints/func.sdc`` and the sign-off's typical SPEF. The 418 drivers
without parasitics all drive nothing (unused port B data of the banks, spare
outputs and unused input bits). The simulator annotated it onto the kit's
cell models, so no open simulator was needed::

   cells 41901/41909 matched (0 not found, 8 CELLTYPE mismatch); IOPATH 156212 (155956 applied);
   INTERCONNECT/PORT 114166 (112588 applied, 1472 unresolved); ... parse errors 0
   coverage: 41900 of 41908 annotatable instances fully annotated

The eight cells left are the banks, which the harness times. The first SDF
was written without ``-include_typ``. Its typical values were empty, the
simulator reported 676,461 empty values, and the run showed no timing check
violation and no shifted check, the signs of a run without delays. Timing
checks only report. The 127 violations all fall before 5 ns, while the power-up
reset holds the block, apart from four setup violations at the first stage of
the register port's request synchronizer, whose input is asynchronous to it.
None falls in the window.

Results
-------

Toggles of each net are counted on the unit of its driving cell, with the
units of the layout picture (cells by name, unnamed cells by their
neighbours). The glitch share is the timed toggles less the zero-delay ones,
over the timed toggles.

.. list-table:: Toggles over the full-load window, release 3.1, typical corner
   :header-rows: 1

   * - Unit
     - Nets
     - Zero-delay
     - Timed
     - Glitch share
   * - Front ends
     - 14,513
     - 107,652,898
     - 131,879,501
     - 18.4%
   * - Bin update
     - 4,344
     - 47,344,618
     - 51,613,642
     - 8.3%
   * - Divider
     - 8,839
     - 9,571,613
     - 15,845,328
     - 39.6%
   * - Filter
     - 2,442
     - 1,555,595
     - 2,039,909
     - 23.7%
   * - Peak search
     - 2,659
     - 1,040,035
     - 1,093,097
     - 4.9%
   * - Engine, other
     - 1,610
     - 1,647,062
     - 1,747,340
     - 5.7%
   * - Frame control
     - 1,206
     - 3,694,904
     - 5,649,730
     - 34.6%
   * - Result stream
     - 2,727
     - 3,349
     - 3,405
     - 1.6%
   * - Register file
     - 1,185
     - 125,633
     - 131,905
     - 4.8%
   * - Register port
     - 108
     - 585
     - 585
     - 0.0%
   * - Clock buffers and gates
     - 2,081
     - 80,741,112
     - 80,741,286
     - 0.0%
   * - Ports, scan enable, resets
     - 1,877
     - 14,847,958
     - 14,847,958
     - 0.0%
   * - All
     - 43,591
     - 268,225,362
     - 305,593,686
     - 12.2%

.. list-table:: Power over the same window, typical corner, sign-off SPEF, mW
   :header-rows: 1

   * - Activity
     - Standard cells
     - Banks
   * - Zero-delay
     - 25.883
     - 37.019
   * - Timed
     - 27.018 (+4.4%)
     - 37.138

The zero-delay activity of the harness equals that of the power check's
full-load window on release 3.1 (``make power``) on every net. On the same activity
the power check reads 26.087 mW because it takes the flow's extraction
(``6_final.spef``). Run on the sign-off's SPEF that activity gives
25.883 mW, the figure above.

The divider and the frame controller have the largest glitch shares, and the
front ends the most glitches, 24.2 million of the 37.4 million. The clock
tree, the ports and the register port have none.

Cases and open points
---------------------

``make glitch-cases`` runs the timed window with the bank access time set to
zero and must see the bench's checks fail. It did, on every result word of
the first frame::

   timed: WINDOW word 0 is 0dff000000a84448, the case has 087100000016e530
   timed: WINDOW FAIL: 16 of 16 result words differ from the case
   FAIL glitch: the bench's checks fail over the window in the timed run

The figures hold for the typical corner only, and the SDF's single value per
arc takes no account of the on-chip variation that the sign-off derates by 5%.
The bank model drives its read data after a fixed access time and its
internal power comes from the Liberty alone, so glitches inside the banks are
not counted. During the window 128 read data nets of the banks are unknown
for 32 to 40 ns in both runs, an effect of the kit's bank model, and the
unused port B outputs stay unknown. The 115 MHz grade was not simulated.
