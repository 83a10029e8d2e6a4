Host table engine release notes
===============================

Release 1.0
-----------

Release 1.0 delivers the host table engine (``hte``) as a hard block in ASAP7 for a 1.0 GHz core clock,
with its lane partition (``hte_lane``) placed eight times inside it, and the views that ``make handoff``
collects for the team that places it (*Host table engine integration*, section Hand-off).

Release 1.0 has not been made. These notes are kept with the design as it stands and are to be brought to
the release commit's figures when it is made; the figures of the top below come from top-route-a, whose
30 um band the top has since left for the 20 um band that the abutment requires (top-route-b and c, see
the README).

As it stands, the design is not signed off at the top. The lane passes its whole sign-off, while the
top's whole sign-off fails on its unfinished routing, and the open items below decide whether the top can
be handed off. The figures are those recorded today, each with the run that made it.

Closed
~~~~~~

- The specification, the interface, the design review and the two protocol models.
- The RTL of both levels, frozen at commit ``de73109``.
- The self-checking testbench with its twelve runs: 893 Mpps in every lane, a fixed latency of 6 cycles,
  87% of idle slots carrying a table write in the virus run.
- Constraints for the functional and scan shift modes at both levels.
- The lane from RTL to GDS with its LEF and timing views at SS, TT and FF, and its whole sign-off (SIGNOFF
  PASS): +10.1 ps setup at SS, +1.0 ps hold at FF, 0.329% static IR drop against its 0.4% share, 100% of
  lines and branches, 29 of 30 mutants.
- The top through its clock tree and routing to a GDS with the lanes' GDS merged in.
- In the top's whole sign-off, every check of function and structure: design, equivalence, RTL, coverage
  (99.8% of lines, 98.6% of branches), bench, gate-level bench, mutants (30 of 30, 17 of 20 in control
  logic), placement, grid, macros and levels.
- The APB crossings, listed in the sign-off configuration, with which the crossing check passes 6 of 6
  items on the netlist of the top's whole sign-off run.
- The equivalence of both levels' netlists with the RTL, and a scan shift through every chain of both
  levels on the routed netlists.
- An SLVT share of 6.3% in the lane, 16.7% in the top and 8.7% over the design, against 32%.

Open
~~~~

Every item below is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 18 32

   * - Item
     - Best figure
     - Run
     - What limits it
   * - top routing
     - 27,099 router violations
     - top-route-a
     - the band is short of tracks where it leaves the west block, because every signal along the strip
       runs in the band
   * - top setup at SS
     - -239.5 ps routed (flow's own timing), +43.6 ps placed before the clock tree
     - top-route-a, top-place-h
     - the west block's clock gate trees are built one by one and clock registers up to 236 ps apart, and
       each ``reqN_ready`` port is 60 to 140 ps late through 120 um of wire to its band station
   * - top hold at FF
     - -1.5 ps (flow's own timing)
     - top-route-a
     - the unfinished routing
   * - height
     - 149.85 um against 139.86 um
     - top-route-a
     - the 30 um band that the routing needs today (design review row 23)
   * - top layout versus schematic and design rules
     - 1,396 shorts, 4,436 deck markers
     - top sign-off
     - the unfinished routing
   * - top parasitics, and the timing, electrical, constraint, power and IR checks that read them
     - extraction stops with ODB-0420
     - top sign-off
     - the unfinished routing
   * - flat timing
     - not run on routed data
     - 
     - the top's parasitics
   * - top static IR drop
     - 0.83% per rail for lane and top at 1.25 times the virus power, placed
     - ``scripts/ir_drop place``
     - the analysis takes the lanes' supply pins as not joined by the top's grid
   * - virus over workload power
     - 1.304 on the placed netlists (limit at least 1.1)
     - ``scripts/power_ratio place``
     - the top's sign-off netlist for the routed figure
   * - hand-off of the top
     - views with placement estimates, no parasitics, so ``make handoff`` fails
     - hand-off of the top-route-a layout
     - the top's parasitics

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - Level
     - Outline (um)
     - Area (um2)
     - Goal (um2)
     - Run
   * - ``hte_lane``
     - 204.768 x 119.880
     - 24,548
     - 24,550
     - lane-route-e
   * - ``hte`` as routed
     - 1,831.248 x 149.850
     - 274,413
     - 254,000
     - top-route-a
   * - ``hte`` with the 20 um band
     - 1,814.832 x 139.860
     - 253,822
     - 254,000
     - outline at RTL freeze

The routed lane has 38,338 cells and six SRAMs at 57.6% utilisation (lane sign-off). The placed design
has 301,582 cells and 48 SRAMs, 49,990 cells of them in the top's own logic (lane-place-d and
top-place-f). A copy of the host table holds 3,072 IPv4 hosts.

Commit
~~~~~~

The RTL and both whole sign-off runs are at commit ``de73109``, on the layouts lane-route-e and
top-route-a that its flow builds (the table of runs gives ``f90bf49`` for top-route-a). Each run record in
``runs/`` names its own commit. The
release commit is the one at which ``make handoff RECORD=1`` completes, and the manifest that it records
in ``runs/handoff_manifest.txt`` names it.
