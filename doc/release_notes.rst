Host table engine release notes
===============================

Release 1.0
-----------

Release 1.0 is to deliver the host table engine (``hte``) as a hard block in ASAP7 for a 1.0 GHz core
clock, with its lane partition (``hte_lane``) placed eight times inside it, and the views that ``make
handoff`` collects for the team that places it (*Host table engine integration*, section Hand-off).

Release 1.0 has not been made. A release is ``make signoff SIGNOFF_LANE_FLAGS=--release
SIGNOFF_TOP_FLAGS=--release`` from a clean checkout with an empty ``build/``, then ``make handoff
RECORD=1``, with both levels' figures recorded in ``runs/signoff.csv`` beforehand, since sign-off does not
record in a release run. One attempt was made from a clean checkout of commit ``904d709``: the lane's
release run passed with every recorded figure reproduced, and the top's stopped because its record was
out of date (*Sign-off runs*, Release attempt). Both levels have changed since. These notes give the
state of commit ``c90192d``, whose layouts (lane-route-o and top-route-k) have whole sign-off runs with
``--record``, and of commit ``adfc3eb``, which adds the top's ECO stage (top-eco-b), judged so far only
by ``--only`` runs; the latter is the candidate for the release.

Closed
~~~~~~

- The specification, the interface, the design review and the two protocol models.
- The RTL of both levels, frozen at commit ``de73109``, with one change since (the lane's copy of
  ``req_ready`` for its band station, design review row 25).
- The self-checking testbench with its twelve runs: 893 Mpps in every lane, a fixed latency of 6 cycles,
  87% of idle slots carrying a table write in the virus run.
- Constraints for the functional and scan shift modes at both levels.
- The lane from RTL to GDS with its LEF and timing views at SS, TT and FF, and its whole sign-off with the
  outline goal (SIGNOFF PASS, lane-route-o): +4.8 ps setup at SS, +1.9 ps hold at FF, 0.386% static IR
  drop against its 0.4% share, 33.21 mW in the virus run.
- The top at the height that the abutment fixes (139.86 um, 20 um band), routed in detail with 0
  violations, its deck and lvs clean, and setup met at SS at every port, the request ports into the lanes
  included (top-route-k, +13.5 ps).
- The power ratio of 1.236 (virus 126.8 mW, workload 102.7 mW of standard-cell power at TT).
- Scan shift through all 80 chains, the reset check from unknown state, the SLVT share (5.6% over the
  design), the strip check, the abutted-port check and the clock-gate groups, on the routed data.

Open
~~~~

Every item below is a row of ``signoff/pending``, with its best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Item
     - Best figure
     - Run
     - What limits it
   * - top whole sign-off on the ECO layout
     - ``--only slack,electrical`` met: setup +13.5 ps at SS, hold +0.07 ps at FF, every slew in its limit
     - top-eco-b
     - the whole run (about three hours) has not been made on it
   * - top hold at FF and slew, whole run
     - -3.1 ps on five input paths, two pins at up to 349.7 ps against 320 ps
     - top-route-k
     - sign-off reads input paths 4 to 5 ps worse than the flow; mended by the ECO stage (top-eco-b)
   * - flat timing, hold at FF
     - -5.4 ps on the request inputs into lane 3
     - top-eco-b, ``scripts/flat_timing``
     - lane 3's clock pin is the latest of the eight, and these ports stand on the lane pins
   * - IR drop, the lane's part of the own check
     - 0.597% against 0.5% at 1.25 times the virus power; 1.46% over both levels against 3%
     - ``scripts/ir_drop``
     - the cell rows' ends beside the SRAMs in the lane's grid
   * - port buffers and parasitics at the 1,144 ports on lane pins
     - tool rows; the abutted-port check passes
     - top sign-off
     - the check can't see the lane's own buffer behind an abutted pin
   * - top constraint checks (sdc, exceptions, clocks, constrained)
     - not judged: the functional audit ran past its 60-minute time-out
     - top-route-k
     - patience is now 6; the audit has not been run again
   * - release run
     - lane release bars passed at ``904d709``
     - clean checkout
     - the top's record was out of date then; both levels have changed since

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
     - lane-route-o
   * - ``hte``
     - 1,801.440 x 139.860
     - 251,949
     - 254,000
     - top-route-k

The routed lane has 37,504 cells besides its 2,680 taps, and six SRAMs. The top has 62,714 cells of its
own besides 5,294 taps, and the design 362,746 cells besides taps (389,480 with them) and 48 SRAMs. A copy
of the host table holds 3,072 IPv4 hosts.

Commit
~~~~~~

The flow and RTL of lane-route-o and top-route-k are at commit ``c90192d``; commit ``adfc3eb`` adds the
top's ECO stage, which builds top-eco-b from top-route-k; later commits change only documents and
records. The release commit will be the one from which the release run is made, and the manifest
that ``make handoff RECORD=1`` records in ``runs/handoff_manifest.txt`` will name it.
