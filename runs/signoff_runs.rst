Sign-off runs
=============

Each level was signed off whole with ``signoff run signoff/NAME.toml --record`` from a clean checkout of
commit ``de73109``, on the layouts that ``make`` built from that commit's flow (lane-route-e and
top-route-a). The figures of both runs are in ``signoff.csv``.

Lane (hte_lane)
---------------

The lane signs off: every check passes in both modes and at every corner. Once the outline goal joined the
limits (die area at most 24,550 um2), the lane was signed off whole again with ``--record`` from a clean
checkout of commit ``4790445``, on the same layout (lane-route-e, unchanged since ``de73109``). It passed
with the goal, and every figure came out as before:

::

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=24548 ... power_mw=33.259 period_ns=1 setup_slack_ns=0.010102 hold_slack_ns=0.001043
   SIGNOFF PASS hte_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run, at ``de73109``:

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

Top (hte)
---------

The top does not sign off. Its checks of function and structure pass, and its layout checks fail on the
unfinished routing of top-route-a (27,099 router violations):

::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   ERROR slack        0 of 1 items passed
           error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 81 crossings with no [[crossing]] entry: core_ready (clk) to
           u_apb.u_core_sync.first_stage[1] (pclk), u_apb.request (pclk) to u_regs.u_request_sync.first_stage ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1396 shorts: _01092_ to _01197_ to _01198_ to _01200_, ...
   FAIL  routing      4 of 43 items passed
           fail rules/Corner_Spacing/M4: 867 in .../routing/violations.txt: VDD and _08278_ at 94.191 22.929 um, ...
   FAIL  drc          3 of 12 items passed
           fail rule/M4.S.2: 3852 of 'Min. horizontal spacing between M4 : 40nm' at (45.42, 57.23) in hte, ...
           fail rule/M6.AUX.3: 426 of 'M6 may not bend' at (298.74, 30.03) in hte, ...
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL hte (not signed off): 15 passed; failed: crossings, routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions

The extraction of the routed DEF stops on the unfinished routing, so parasitics, slack, corners,
clocks, electrical, sdc, constrained, exceptions, power and ir could not run; the deck check ran for 102
minutes; the flow's own timing of the same
database is -239.5 ps setup at SS and -1.5 ps hold at FF (*Top clock tree and routing*). Coverage is
99.84% of lines (1,247 of 1,249) and 98.6% of branches (493 of 500), and 30 of 30 mutants and 17 of 20
in control logic are caught. The APB crossings are a four-phase handshake through ``hte_sync`` with
the address and data held; they were not yet listed. With the three entries now in
``signoff/hte.toml``, ``--only crossings`` passes 6 of 6 items on the same netlist. Every open item is a
row of ``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Result
     - Data
   * - power ratio (``scripts/power_ratio place``)
     - PASS, 1.304: virus 89.2 mW, workload 68.4 mW of standard-cell power at TT, 2,000-cycle windows
     - placed netlists of both levels, lane in every lane instance
   * - IR drop at 1.25 times the virus power (``scripts/ir_drop place``)
     - FAIL at ``de73109``: lane 0.199% and 0.166%, top 0.633% and 0.536% (VDD, VSS), sum 0.83% against
       3%, but the check took the lanes' supply pins as not joined by the top's grid. That was a fault
       of the check (design review row 27); with the fix at ``5c23613`` the same placed data gives the
       same drops and PASS, all 448 M6 pin shapes of the lanes joined. Maps ``ir_place_hte_VDD.png``
       and ``ir_place_hte_lane_VDD.png``
     - placed databases with their grids (estimate, typical SRAM power)
   * - SLVT share (``scripts/vt_share``)
     - PASS: 6.3% lane, 16.7% top, 8.7% over the design
     - routed levels
   * - scan shift (``scripts/scan_shift``)
     - PASS: 8 lane chains; 16 top chains and 64 lane chains
     - routed netlists
   * - top floorplan (``scripts/check_strip``)
     - FAIL on the band only (29.97 um against 20 um); 12 other items pass: lane 57.3%, channels
       11.664 um with no cells, ratio 12.22, pins on their edges, clock pin at the middle
     - routed top
   * - flat timing (``scripts/flat_timing``)
     - not run: it reads the top's sign-off parasitics, which were not written
     - 

The lane's sign-off IR drop (0.329% at the virus power, routed) is higher than the own script's
0.199% at 1.25 times that power on the placed lane, which has no routing and takes the flat virus run's
cell power; the sign-off figure is the one that counts.
