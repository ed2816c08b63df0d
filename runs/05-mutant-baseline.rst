Run 05: the mutant check's unmutated run
========================================

The first mutant check stopped before drawing mutants: with no mutant on, runs
``test=idle``, ``test=calib``, ``test=hits``, ``test=frames`` and
``test=reset_core`` failed on the RTL as Yosys reads it, though all twelve runs
passed on the RTL itself::

    ERROR 287813.4 ns test=calib: calib frame 1: word 16 (edge 20250) is
    00cd0000000000b2, expected 00cd00cc00c800b2

Every failure was a calibration word with slots 1 and 2 empty, while peak
frames passed. The peak engine wrote the three 16-bit slots with an indexed
part-select (``calib_slots[16*select_meta[3:2] +: 16]``), which the Yosys
netlist turns into a shift with a signed offset that loses the middle slots in
simulation. Three plain selects give the same logic. A first guess, a race at
a leaf clock gate fed from an input port, was tried on the mutant bench with a
different latch model and did not change the result, so the front end was left
as specified.

After the change the unmutated runs passed, and the check caught 27 of 30
mutants over all modules and 18 of 20 in control logic (bars 26 and 14).
