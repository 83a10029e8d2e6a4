ECO of the retry timer
======================

Release 1.1 changes the retry timers of the pending-key CAM (*Host table engine specification*, Retry
timers) on the routed top of release 1.0, top-eco-e, which ``make`` rebuilt on 2026-12-24 digest for
digest (DEF and netlist of the top, DEF, netlist, LEF and Liberty of the lane, against
``handoff_manifest.txt``). The lanes are not touched. Every run below was made with ``make eco-final`` at
seven threads from the stated commit's scripts; timing is the flow's own on extracted wires, setup at SS
and hold at FF in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 14 10 12

   * - Run
     - Cones
     - Cone cells
     - Removed
     - Setup, hold (ps)
     - DRC
     - Outcome
   * - eco-trial-1
     - whole cones copied
     - 1,821
     - 1,097
     - not reached
     - 30,775
     - routing stopped
   * - eco-trial-2
     - released nets reused where 1,024 random patterns agree
     - 1,028
     - 430
     - +2.6, +2.9
     - 0
     - sign-off equiv and frozen fail
   * - eco-trial-3
     - released nets reused where 4,096 leaning patterns agree and a proof confirms
     - 1,160
     - 573
     - +1.4, +3.0
     - 0
     - flat hold -0.6 ps at FF
   * - eco-trial-4
     - as eco-trial-3, one new clock leaf on each of six branch nets
     - 1,160
     - 573
     - +2.2, +0.8
     - 0
     - sign-off hold -1.8 ps at FF
   * - eco-trial-5
     - as eco-trial-3, the new leaves on a branch of their own
     - 1,160
     - 573
     - +2.0, +2.9
     - 0
     - the layout of release 1.1

eco-trial-1
-----------

The first edit copied the fan-in cone of each of the 365 changed and new registers from the synthesized
netlist of the patched RTL, with a buffer in front of each old net that two or more new cells read.
That put 2,308 new cells into the west block, which is about 82% full, and the legalizer moved 1,804
of them over 12 rows (up to 22.5 um). The router's first pass left 27,662 violations and the seventh
30,775, almost all at x = 60 to 120 um, where the CAM stands::

  Violations left: 3481 Short on M2, 2662 Lef58EolKeepOut on M2, 2608 Short on M4, 2354 Short on M6, ...
  [WARNING DRT-9910] 30775 violations are left after 7 rounds; this call does not close the route.

Most of the copied logic already stood in the released layout: the timers' decrement, the entry state
decode and the read mux are the same functions as before, and only the tick, the load value and the
final select of each timer bit differ. The cones were therefore cut at every net whose function the
released layout already has.

eco-trial-2
-----------

Each net of both netlists was given its values over 1,024 random register states, with registers, ports
and lane outputs paired by name, and a cone stopped at a net whose values equalled those of a released
net. That left 1,028 cone cells and swept 430 released cells. The route closed with 0 violations, and
repair on the new cells alone took setup from -22.9 ps to +2.6 ps. Sign-off's ``--only`` run on it then
failed two checks::

  FAIL  equiv  5 of 6 items passed
        fail registers: 60 of 12129 registers' next states differ from the synthesised netlist:
        u_learn.u_cam.timer[109], u_learn.u_cam.timer[110], u_learn.u_cam.timer[111], ...
  FAIL  frozen 5 of 7 items passed
        fail placement: 11 changes: _44161_ (was 97.524 96.93 R180, is 97.47 96.93 R180), ...
        fail listed: 1 frozen.except names that match no change: FILLER*

The failing timer bits were the upper bits of each entry's timer, together with ``apb_rdata[19:16]`` and
the new ``scale_q``. Their cones had reused nets that agree with the new function on almost every random
state and differ on a long borrow chain or a full address compare. The eleven moved cells were released
neighbours that the router and the routed repair had shifted by one to three sites for pin access. The
fillers had come back at their old places and names, so their exception matched nothing.

eco-trial-3
-----------

Three changes followed.

- The patterns lean: each eighth of 4,096 is a plain draw or the AND or OR of 3, 5 or 7 draws, so that
  ones come with a share down to 1/128 or up to 127/128. Then every reused pair is brought out of both
  netlists, which are cut at the listed registers, and proved equal at once. Pairs that differ are
  rejected and the cones are drawn again: 16, 10 and 16 pairs in the first three rounds, none in the
  fourth (``make eco-cones``, 100 s).
- The edited netlist is proved equal to the synthesized one before routing (``make eco-equiv``, 8 s).
- Released cells are locked through the pre-route repair, the routing and the routed repair, and the
  edit and route stages fail if any released cell moved. The fillers' exception is gone.

The edit added 1,160 cone cells, 87 registers, six clock leaves, six scan enable buffers and 36 buffers
in front of old nets read by four or more new cells, and swept 573 released cells. Repair before routing
took setup from -173.8 to -21.8 ps on the placement's estimate. After routing the top read +1.3 ps, and
the routed repair on the new cells alone left::

  eco: func setup WNS 1.4 ps, TNS 0.0 ps at SS, hold WNS 3.0 ps at FF, 16.9 ps at SS
  eco: shift setup WNS 186.3 ps, TNS 0.0 ps at SS, hold WNS 3.0 ps at FF, 16.9 ps at SS
  final: 0 wiring faults, 0 router violations
  final: scan chain 9, 884 flops on clk, inversion parity 0

The worst setup path is an old one, ``rpl_key[4]`` into ``u_learn.reply_address[4]`` through its hold
cells, at +1.4 ps against +3.2 ps in release 1.0's flow report. Its cells did not change. The budget's
reference moved from a drop-queue register to an install-unit register 0.5 ps later, and the capture
clock at ``reply_address[4]`` reads 1.3 ps earlier on the new extraction. Which wire of the clock path
changed was not traced.

Sign-off's ``--only`` run on eco-trial-3 passed frozen, equiv, rtl, structure, crossings, placement,
grid, lvs, drc, macros, corners and slack (36 of 36, hold +1.5 ps at FF on a scan path of the release
registers, as in release 1.0), and failed only the two tool rows. Flat timing on its parasitics missed::

  func hold at FF: WNS -0.6 ps, TNS -1.1 ps, worst lane crossing 3.0 ps, MISSED
        -0.6 ps  sol_ready -> u_learn.u_cam.asked[3]$_DFF_P_/D

The top alone reads this path at +8.9 ps; flat timing takes the port budgets from the clock arrival that
the lanes see too, which is why the release 1.0 ECO kept a 12 ps margin on port paths. The path had
+18.3 ps in the flow on top-eco-e and +13.8 ps on eco-trial-3. The launch side is unchanged, and the
capture clock at ``asked[3]`` arrives 5.8 ps later at FF: 2.3 ps at the branch buffer
``clkbuf_3_6__f_clk_tap_w_net``, whose net now also drove five of the six new clock leaves, and 4.0 ps
at its leaf, from the slower edge.

eco-trial-4
-----------

Each new leaf went onto the input net of a different register leaf, one leaf a net. ``asked[3]`` came
back to +19.7 ps in the flow, but the branch that took the new leaf nearest ``u_broadcast`` slowed in turn,
and sign-off read a hold miss inside the top::

  slack  min  hold  -0.001785  u_broadcast.done_q[7]$_DFF_P_/D  u_acks.g_lane[7].stage[0]$_DFF_P_/QN

(+2.6 ps on eco-trial-3), which flat timing read at -1.7 ps. Any load on a branch of the released tree
moves that branch's registers against their neighbours by a few picoseconds, and the hold margins of the
released top are a few picoseconds.

eco-trial-5
-----------

The new registers get a branch of their own: a buffer of the branches' cell (BUFx12f) on the tree's root
net ``clknet_0_clk_tap_w_net``, beside the eight branches, driving the six new leaves. The root's driver
takes one more branch input, which moves every branch alike. The flow read::

  eco: func setup WNS 2.0 ps, TNS 0.0 ps at SS, hold WNS 2.9 ps at FF, 17.4 ps at SS
  eco: shift setup WNS 186.3 ps, TNS 0.0 ps at SS, hold WNS 2.9 ps at FF, 17.4 ps at SS
  final: 0 wiring faults, 0 router violations

The whole ECO, from the patched sources to the GDS, takes about 13 minutes (``make eco-final``).

