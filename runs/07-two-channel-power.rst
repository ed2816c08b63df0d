Run 07: two-channel power
=========================

The power check on the routed netlist (typical corner, extracted parasitics,
70,295-cycle windows of the bench's power runs) gave::

    full_load_mw         22.128  standard cells, 70295 cycles of test=workload
    two_channel_mw        9.271   41.9% of full load, limit 40%  FAIL
    idle_mw               1.379    6.2% of full load, limit 15%

Clock power was 4.84 mW of the two-channel figure against 1.22 mW in idle and
8.00 mW at full load. Each channel's parent gate was open for the whole frame,
so the six quiet channels clocked their leaf gates and stage valids on every
cycle of acquisition. The parent gate now opens only while its channel has
work: an event arriving in an armed or running frame, an event or bank read in
flight, a frame opening or a count to change. The stage valids and count
registers hold their values when the gate is closed, so the behaviour is the
same, and the bench passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - full load (mW)
     - 22.128
     - 21.415
   * - two channels
     - 41.9%
     - 32.1%
   * - idle
     - 6.2%
     - 5.6%
   * - idle with stray events
     - 20.4%
     - 19.0%
   * - flops behind clock gates
     - 99.5%
     - 99.5%

The outline was re-derived in the same run, because the changes since the
first synthesis had brought the starting utilization to 51.2%.
