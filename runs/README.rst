Runs
====

Every run below was made with ``make`` from the repository root on 2026-12-22, at 4 threads. Timing is the
flow's own: ideal clocks with the SRAMs clocked early (100 ps at SS, 60 ps at FF), placement parasitics,
5% derates (10% on the SRAM) and the specification's uncertainty. Setup is at SS and hold at FF. Overflow is
the global placer's density overflow for the placement runs. The lane-route and top-route runs are timed
with the built clock tree, on global routes for a run that stopped there and on extracted wires once
routed; their overflow is the global router's (congested gcell edges for the top) and their DRC count
the router's. The whole sign-off runs are in ``signoff_runs.rst``.
Area counts standard cells, taps and macros; cells counts standard cells without taps. The RTL commit is
given where it differs from the flow commit.

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 10 8 9 7 8 6 10 8

   * - Run
     - Date
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - lane-synth-1
     - 12-22
     - RTL 86f7a71, 4 words
     - synthesis
     - 4 (estimate)
     - 
     - 
     - 
     - 
     - 15,535
     - 28,406
   * - lane-synth-2
     - 12-22
     - RTL b488b48, 3 words
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,585
     - 27,198
   * - lane-place-a
     - 12-22
     - before 517b63b
     - placement
     - 69.9
     - 0
     - 1.7
     - 0.098
     - not run
     - 13,708
     - 
   * - lane-place-b
     - 12-22
     - before 517b63b
     - placement
     - 23.0
     - 0
     - 1.8
     - 0.099
     - not run
     - 13,714
     - 
   * - lane-place-c
     - 12-22
     - before 517b63b
     - placement
     - -35.7
     - -35.7
     - 1.7
     - 0.098
     - not run
     - 13,739
     - 
   * - lane-place-d
     - 12-22
     - 517b63b, RTL b488b48
     - placement
     - 71.9
     - 0
     - 1.7
     - 0.098
     - not run
     - 13,682
     - 31,449
   * - top-synth-1
     - 12-22
     - 517b63b
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 6,491 own
     - 40,325 own
   * - top-place-a
     - 12-22
     - before 5b18bfc
     - placement
     - -329.2
     - -29,520.6
     - 1.8
     - 0.099
     - not run
     - 193,903
     - 
   * - top-place-c
     - 12-22
     - before 5b18bfc
     - placement
     - -121.4
     - -531.2
     - -2.4
     - 0.099
     - not run
     - 193,634
     - 
   * - top-place-d
     - 12-22
     - 5b18bfc
     - placement
     - 57.6
     - 0
     - 0.9
     - 0.099
     - not run
     - 193,580
     - 
   * - top-place-e
     - 12-22
     - 5b18bfc, RTL b488b48
     - placement
     - -26.9
     - -43.4
     - 1.7
     - 0.099
     - not run
     - 197,760
     - 
   * - top-place-f
     - 12-22
     - 598486e, RTL b488b48
     - placement
     - 45.8
     - 0
     - 1.7
     - 0.099
     - not run
     - 197,750
     - 49,990
   * - lane-route-a
     - 12-22
     - RTL before 575d24c
     - global route
     - -193.8
     - -26,245.5
     - 5.1
     - 0
     - not run
     - 
     - 
   * - lane-route-b
     - 12-22
     - RTL 575d24c
     - routed
     - 3.0
     - 0
     - 5.1
     - 0
     - 0
     - 14,142
     - 38,329
   * - lane-route-c
     - 12-22
     - RTL 575d24c
     - detailed route
     - -11.0
     - -19.3
     - 3.4
     - 0
     - 88,676
     - 
     - 
   * - lane-route-d
     - 12-22
     - RTL 575d24c
     - routed, stopped
     - 1.8
     - 0
     - -0.4
     - 0
     - 
     - 
     - 
   * - lane-route-e
     - 12-22
     - RTL 575d24c
     - filled
     - 3.5
     - 0
     - 4.6
     - 0
     - 0
     - 14,142
     - 
   * - lane-route-f
     - 12-22
     - RTL 7181527 with a south ready pin
     - routed
     - -6.0
     - -11.8
     - 8.9
     - 0
     - 92,490
     - 
     - 
   * - lane-route-g
     - 12-22
     - as f, a quarter of tracks held back
     - global route
     - -293.5
     - -47,823.7
     - -7.4
     - 21,609
     - stopped
     - 
     - 
   * - lane-route-e (again)
     - 12-22
     - f90bf49
     - filled
     - 3.5
     - 0
     - 4.6
     - 0
     - 0
     - 14,142
     - 
   * - top-place-g
     - 12-22
     - 7181527, routed lane views
     - placement
     - -224.0
     - -252,482.0
     - 1.8
     - 0.099
     - not run
     - 
     - 
   * - top-place-h
     - 12-22
     - lane pins offset, RTL a7c00ff
     - placement
     - 43.6
     - 0
     - 
     - 0.099
     - not run
     - 
     - 
   * - top-route-0
     - 12-22
     - e70a680
     - global route
     - -225.9
     - -80,940.4
     - -7.5
     - 134 edges
     - 113,582 (stopped)
     - 
     - 
   * - top-band-a
     - 12-22
     - 30 um band, trial
     - global route
     - -292.6
     - -131,075.0
     - -8.0
     - 3 edges
     - stopped
     - 
     - 
   * - top-route-a
     - 12-22
     - f90bf49
     - filled
     - -239.5
     - -47,688.6
     - -1.5
     - 2 edges
     - 27,099
     - 
     - 

   * - top-route-b
     - 12-22
     - 0cc7d4c
     - global route
     - -129.2 (+1.1 without reqN_ready)
     - -545.7
     - -8.0
     - 11 edges
     - 5,348 (by hand)
     - 
     - 
   * - top-route-c
     - 12-22
     - 0cc7d4c, density 0.50
     - global route
     - -63.4 (-1.4 without reqN_ready)
     - -119.3
     - -23.3
     - 3 edges
     - not run
     - 
     - 

Records
-------

- ``synthesis_counts.rst``: the first synthesis counts of the lane and the top (lane-synth-1 and 2,
  top-synth-1).
- ``lane_placement.rst``: the read-register fence and the order of repair and legalization (lane-place-a
  to d).
- ``top_placement.rst``: the block fences, the west block width, fresh lane views and plain request nets
  (top-place-a to f).
- ``ci_checks.rst``: each stage check and the equivalence check seen to fail on a bad input.
- ``lane_route.rst``: wire estimates, crowding at the macro corners, the SRAM clock taps and the scan_en
  slews (lane-route-a to e), then at seven threads the pin windows, routing from the first global route,
  ``stat_ready``, the repair margins, the request inputs' early margin, the port buffers and the hold ECO
  (lane-route-h to o), each in its own table there.
- ``top_route.rst``: the lane clock offset before the tree, the drop queue's key, the top's trunk and
  station matching, the band's tracks and the west block's gated trees (top-place-g to top-route-a), the
  return to the 20 um band with the clock gates balanced (top-route-b and c), then at seven threads the
  west block's clock, the request ports (top-route-d to g), the request ports closed with the lane's port
  buffers, the shift hold rounds and the scan_en round (top-route-h to k), and the top's ECO (top-eco-a
  and b), each in its own table there. The table above stops at top-route-c.
- ``band_count.rst``: the nets across the west block's edge and the channels, and the band's free tracks,
  before and after the rework.
- ``eco_retry.rst``: the ECO of release 1.1 on the released top, eco-trial-1 to 5: whole cones that did
  not route, nets matched by random patterns that sign-off's equivalence refuted, matches proved, and
  three clock leaf attachments against flat hold at FF.
- ``eco_bounds.rst``: the ECOs of release 1.2 on both released levels, lane-eco-1 to 5 and top-eco12-1 to
  19: the glean port's select that did not route, the permission from the pick and from registers, the
  faster-threshold swaps, the gated clock leaf, the placer's spread of the top's new cells, global routing
  ahead of the detailed router, the swaps kept off the port paths, the capture clocks that the new leaves
  and wires moved, the clock branches with margin, the blocked tracks that did not serve, the hold
  cells on released endpoints, and the grouping of the new registers by place under a branch buffer of
  their own.
- ``signoff_runs.rst``: release 1.2's runs (lane-eco-5 signed off, top-eco12-6's, top-eco12-11's and
  top-eco12-16's whole runs, the slack and own checks on top-eco12-19), the
  whole sign-off runs of lane-route-o and top-route-k with the ``--only`` runs of
  top-eco-b and the own checks, the release attempt at ``904d709``, and the earlier runs.
- ``layout.png``, ``layout_west.png``: the routed top of release 1.2 (top-eco12-19) and its west end;
  ``hte_lane_eco.png``: the ECO'd lane lane-eco-5; ``ir_final_*.png``:
  the drop maps of ``scripts/ir_drop final`` on top-route-k and lane-route-o.
