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
state of the latest commit, whose layouts are lane-route-r (whole sign-off passed, recorded) and
top-eco-e (a whole run stopped before its constraint audits ended), and name the top's last whole run
that ended, on top-eco-b (commit ``adfc3eb``).

Closed
~~~~~~

- The specification, the interface, the design review and the two protocol models.
- The RTL of both levels, frozen at commit ``de73109``, with one change since (the lane's copy of
  ``req_ready`` for its band station, design review row 25).
- The self-checking testbench with its twelve runs: 893 Mpps in every lane, a fixed latency of 6 cycles,
  87% of idle slots carrying a table write in the virus run.
- Constraints for the functional and scan shift modes at both levels.
- The lane from RTL to GDS with its LEF and timing views at SS, TT and FF, and its whole sign-off with the
  outline goal (SIGNOFF PASS, lane-route-r): +11.4 ps setup at SS, +0.5 ps hold at FF, 0.24% (VDD) and
  0.28% (VSS) static IR drop against its 0.4% share, 33.37 mW in the virus run.
- The top at the height that the abutment fixes (139.86 um, 20 um band), routed in detail with 0
  violations, and every setup, hold and slew item of its sign-off met (top-eco-e, whole run: +3.0 ps
  setup at SS, +1.5 ps hold at FF), with drc, lvs, power, macros, grid and every function check passed.
- Flat timing across the hierarchy on both sign-off runs' netlists and parasitics: setup +10.6 ps at SS,
  hold +0.5 ps at FF (inside the lanes), every lane crossing met (top-eco-e, lane-route-r).
- Static IR drop over both levels at 1.25 times the virus power: 1.23% (VDD) and 1.31% (VSS) against 3%,
  with the lane's part 0.357% and 0.423% under its 0.5% (top-eco-e).
- The power ratio of 1.236 (virus 128.8 mW, workload 104.2 mW of standard-cell power at TT).
- Scan shift through all 80 chains, the reset check from unknown state, the SLVT share (4.5% over the
  design), the strip check, the abutted-port check and the clock-gate groups of the routed top (157
  pairs within 14.0 ps at SS), on the routed data.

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
   * - top whole sign-off on this commit's layout
     - 19 checks passed and the two tool rows open when the run was stopped; setup +3.0 ps at SS, hold
       +1.5 ps at FF
     - top-eco-e
     - run time: the constraint audits ran over 3.5 hours without ending; the last whole run that
       ended, on top-eco-b, was SIGNOFF OPEN with only the tool rows open
   * - port buffers and parasitics at the 1,144 ports on lane pins
     - tool rows; the abutted-port check passes
     - top sign-off
     - the check can't see the lane's own buffer behind an abutted pin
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
     - lane-route-r
   * - ``hte``
     - 1,801.440 x 139.860
     - 251,949
     - 254,000
     - top-eco-e

The routed lane has 37,047 cells besides its 2,680 taps, and six SRAMs. The top has 61,805 cells of its
own besides 5,294 taps, and the design 358,181 cells besides taps (384,915 with them) and 48 SRAMs. A copy
of the host table holds 3,072 IPv4 hosts.

Commit
~~~~~~

The layouts lane-route-r and top-eco-e are what the latest commit builds; top-eco-b, the top's last
whole run that ended, is built by commit ``adfc3eb``. A release run from a clean checkout takes over six
hours here (a 26-minute rebuild, the lane's run, a top run of five hours or more, and the own checks). The release commit will be the one from which the release
run is made, and the manifest that ``make handoff RECORD=1`` records in ``runs/handoff_manifest.txt``
will name it.
