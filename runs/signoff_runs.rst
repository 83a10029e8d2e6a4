Sign-off runs
=============

Each level was signed off whole with ``signoff run signoff/NAME.toml --record`` from a clean checkout of
commit ``de73109``, on the layouts that ``make`` built from that commit's flow (lane-route-e and
top-route-a). The figures of both runs are in ``signoff.csv``.

Lane (hte_lane)
---------------

The lane signs off: every check passes in both modes and at every corner.

::

   SIGNOFF PASS hte_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Result
     - Limit
   * - setup, func, SS
     - +10.1 ps, ``s3_key[134]`` to ``u_fifo.key_equal[0]``
     - 0
   * - hold, func, FF
     - +1.0 ps
     - 0
   * - setup, shift, SS
     - +7.52 ns
     - 0
   * - slew and capacitance, every corner
     - 0 pins over (worst 282 ps, 15.5 fF)
     - 320 ps, 23.04 fF
   * - static IR drop at the virus power
     - VDD 0.329%, VSS 0.326% (2.3 mV)
     - 0.4%
   * - power, virus run, TT
     - 33.26 mW, 17.01 mW of it in the SRAMs (estimate, typical SRAM model)
     - reported
   * - line and branch coverage
     - 100% of 397 lines, 100% of 162 branches
     - 90%
   * - mutants
     - 29 of 30; 19 of 20 in control logic
     - 85%, 70%
   * - router and deck violations
     - 0 and 0
     - 0
   * - placed cells, utilisation
     - 38,338 cells, 57.6% with the SRAMs
     - 
   * - gate-level bench, synthesized and final netlists
     - 24 of 24 runs pass from three random starts and from all ones
     - all

Before the bench held the design's assertions and monitors off until the first reset ended, every
gate-level run from a random or all-ones start failed in its first cycle, for example:

::

   fail synth/test=model: fails from seed3, ones: %Error: hte_release_pick.sv:110: Assertion failed in
   hte_tb.dut.u_learn.u_release.flush_first: 'assert' failed.

The assertion judged the random state that the top's registers hold before the synchronized reset
reaches them, and the bench's ready monitor then did the same with ``rpl_ready``.
