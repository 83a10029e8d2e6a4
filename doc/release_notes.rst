Host table engine release notes
===============================

Release 1.2 (in work)
---------------------

Release 1.2 carries two changes, both as ECOs on the routed layouts of release 1.0.

- The retry timers of the pending-key CAM count ticks of a shared prescaler, one tick every
  2^``SCALE`` cycles, with ``SCALE`` in the field ``RETRY_TIMEOUT[19:16]`` (reset 0). A wait can reach
  65,535 x 2^15 cycles, about 2.1 s. At ``SCALE`` 0 the block behaves as release 1.0, cycle for cycle.
  The ``ID`` register reads 0x4854_4502. This change was release 1.1, which was not released.
- Every wait that a fixed-priority pick could make last as long as other traffic is bounded: a lane's
  ECC reports take at most every second load of its glean port while a glean is queued, an entry in
  REQUEST is offered behind at most 15 other keys, an entry in INSTALL is installed behind at most 15
  others, a drop at the retry limit goes behind at most 15 others, and a forward release is loaded
  within 54 cycles of its last ``wr_done`` (*Host table engine interface*, Latencies).

No port, register or timing budget changes. Release 1.0's RTL, bench, constraints and scripts are
unchanged, and the RTL and bench changes are the patches in ``eco/``, which ``make`` applies to a copy.
The lane's ECO adds 53 cone cells and 2 registers and removes 48 cells (lane-eco-5). The top's ECO adds
7,073 cells with 95 registers, all in the west block, and removes 4,697 (top-eco12-19), because the turn
changes the select of three 140-bit key multiplexers; its route adds hold cells to 4 released endpoints. The lanes' LEF is release 1.0's, byte for byte
(``runs/eco_bounds.rst``).

Release 1.2 is not released, and its status is the README's.

Release 1.0
-----------

Release 1.0 delivers the host table engine (``hte``) as a hard block in ASAP7 for a 1.0 GHz core clock,
with its lane partition (``hte_lane``) placed eight times inside it, and the views that ``make handoff``
collects for the team that places it (*Host table engine integration*, section Hand-off).

The release commit is ``090f85f``. From a clean checkout of it with an empty ``build/``, ``make signoff
SIGNOFF_LANE_FLAGS=--release SIGNOFF_TOP_FLAGS=--release`` rebuilt both levels (lane-route-r and
top-eco-e, the same DEF, netlists and views as the layouts of record) and ran both release runs, and
``make handoff RECORD=1`` wrote ``runs/handoff_manifest.txt`` (37 files). The lane passed its release
bars. The top's release run passed 27 checks and failed three: the two tool rows that stay open
(below), and the record's wire length, which had not been renewed since top-eco-b and lay 2.02% from
top-eco-e's against the 2% allowed. It has been recorded since. Every own check passed on the same data
(*Sign-off runs*, Release 1.0).

The commits after ``090f85f`` add bench checks that catch four of the five mutants that survived the
release runs, and bring the records up to date. They change no RTL, constraint or layout script.

Closed
~~~~~~

- The specification, the interface, the design review and the two protocol models.
- The RTL of both levels, frozen at commit ``de73109``, with one change since (the lane's copy of
  ``req_ready`` for its band station, design review row 25).
- The self-checking testbench with its twelve runs: 893 Mpps in every lane, a fixed latency of 6 cycles,
  87% of idle slots carrying a table write in the virus run.
- Constraints for the functional and scan shift modes at both levels.
- The lane from RTL to GDS with its LEF and timing views at SS, TT and FF, signed off whole with the
  outline goal in the release run: +11.4 ps setup at SS, +0.5 ps hold at FF, 0.24% (VDD) and 0.28%
  (VSS) static IR drop against its 0.4% share, 33.37 mW in the virus run.
- The top at the height that the abutment fixes (139.86 um, 20 um band), routed in detail with 0
  violations. In the release run every check passed but the two tool rows and the record's wire length:
  slack (+3.0 ps setup at SS, +1.5 ps hold at FF), drc, lvs, ir, the constraint audits, routing, levels
  and goals among them.
- Flat timing across the hierarchy on both release runs' netlists and parasitics: setup +10.6 ps at SS,
  hold +0.5 ps at FF (inside the lanes), every lane crossing met.
- Static IR drop over both levels at 1.25 times the virus power: 1.23% (VDD) and 1.31% (VSS) against 3%,
  with the lane's part 0.357% and 0.423% under its 0.5%.
- The power ratio of 1.236 (virus 128.8 mW, workload 104.2 mW of standard-cell power at TT).
- Scan shift through all 80 chains, the reset check from unknown state, the SLVT share (4.5% over the
  design), the strip check, the abutted-port check and the clock-gate groups of the routed top (157
  pairs within 14.0 ps at SS).

Open
~~~~

Each sign-off item below is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Item
     - Best figure
     - Run
     - What limits it
   * - port buffers and parasitics at the 1,144 ports on lane pins
     - tool rows, failing again in signoff 1.6d; the abutted-port check passes
     - release run of ``090f85f``
     - the check can't see the lane's own buffer behind an abutted pin, nor a net that has no wire
   * - the top's record in a release run
     - 18 of 19 figures reproduced; wire length 1.3692e6 um against top-eco-b's 1.3974e6
     - release run of ``090f85f``
     - the wire length was recorded after the release run, so only a later release run can show it
       reproduced
   * - top mutant 100 (reset value of station 6's ``ready_out`` stuck at 1)
     - survives; 19 of 20 control mutants caught at the top, 30 of 30 over all
     - ``--only bench,mutants`` on ``2df71a9``
     - station 6 leaves reset a cycle after lane 5 and station 5, and lane 5 holds ``req_ready`` low
       for its table clear, so the wrong value never reaches a port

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
