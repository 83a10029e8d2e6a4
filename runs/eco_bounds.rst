ECO of the bounded waits
========================

Release 1.2 bounds four waits that could last as long as other traffic did (*Host table engine
interface*, Neighbour learning and Error correction): the lane's glean port lets a queued glean go
between ECC reports, and the top's solicitation offer, install unit and retry drop take their candidates
in turn. Both changes are ECOs on the routed layouts of release 1.0, lane-route-r and top-eco-e, which
``make`` rebuilt on 2026-12-25 from commit ``740d45a``. The top's ECO also carries release 1.1's retry
timer, so one ECO stage takes the top from release 1.0 to 1.2. Every run below was made with ``make
eco-final`` at seven threads; timing is the flow's own on extracted wires, setup at SS and hold at FF in
the functional mode, and the last column gives sign-off's ``--only`` figures where a run had one.

The lane
--------

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 16 12 16

   * - Run
     - Change to the glean port
     - Cone cells
     - Setup, hold (ps)
     - DRC
     - Sign-off
   * - lane-eco-1
     - the load's select gives a queued glean the load after a report
     - 610
     - not reached
     - 69,104
     - routing stopped
   * - lane-eco-2
     - a permission register ``report_held``, found from the queue's pick
     - 56
     - -49.8, +7.4
     - 0
     - not run
   * - lane-eco-3
     - the permission found from registers alone
     - 56
     - -0.9, +6.8
     - 0
     - not run
   * - lane-eco-4
     - as lane-eco-3, with 20 cells swapped to a faster threshold voltage
     - 56
     - +8.4, +6.8
     - 0
     - +10.9, +1.4
   * - lane-eco-5
     - as lane-eco-4, and the permission returns when the port stands empty
     - 53
     - +5.5, +6.7
     - 0
     - +10.7, +1.9

The first mend changed which source the port loads, which feeds all 148 bits of ``gl_*``: the ECO
copied the ``gl_key`` multiplexers, 610 cells, into the south edge of the lane, and the router stopped
with 69,104 violations, 18,781 of them shorts on M6 around x = 86 to 114 um, y = 12 to 14 um. Acting
through the permission register instead leaves the multiplexers as they are. Found from the queue's pick
(lane-eco-2), the permission loaded the lane's longest path, from ``purge_key[107]`` through
``pick_valid`` into ``u_glean.next_start[1]``, at -49.8 ps. Found from registers (lane-eco-3), the new
logic met timing, but a released path of the SEC-DED correction, ``s2_word[158]`` into ``s3_data[194]``,
lost 17.5 ps against release 1.0 (from +16.6 to -0.9 ps), because routing the changed nets moved the
wires around it (``net8332`` from 26.6 to 28.9 fF). The route stage now swaps the cells of paths under
5 ps to a faster threshold voltage of the same footprint, which keeps every place and wire. The review of
release 1.2 (*Host table engine design review*, rows 53 to 56) then found that withdrawn gleans could
hold a report back; lane-eco-5 lets the report go once the port has stood empty. A version that also
read the glean being pushed and the purge compare copied 339 cells of the subnet and purge compares and
read -94.5 ps at placement, and was not routed.

The layout of record is lane-eco-5: 53 cone cells, 2 new registers (``report_pending`` and
``report_last``, on a clock leaf of their own beside ``clkbuf_leaf_168_clk`` and at the end of scan
chain 4, now 888 flops), 48 released cells removed, 16 cells swapped, and the lane's LEF unchanged.

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 16 12 16

   * - Run
     - Change
     - New cells
     - Setup, hold (ps)
     - DRC
     - Outcome
   * - top-eco12-1
     - 16-bit turn registers at all four picks
     - 7,691
     - -22.5, -20.4 at placement
     - not routed
     - not equivalent
   * - top-eco12-2
     - clock leaves behind a clock gate passed over; forward release lowest first
     - 7,691
     - not reached
     - not reached
     - first routing pass unfinished after 30 min
   * - top-eco12-3
     - as top-eco12-2, placed by the placer inside the west block and routed globally first
     - 7,691
     - global route only
     - not reached
     - one track over
   * - top-eco12-4
     - the offer's turn read from ``sol_entry``, 4-bit turn registers
     - 7,054
     - +5.0, +0.4
     - 0
     - hold -4.2 ps at FF
   * - top-eco12-5
     - as top-eco12-4, a swap kept only with 8 ps of hold through the cell
     - 7,054
     - +5.0, +1.6
     - 0
     - flat hold -8.2 ps at FF
   * - top-eco12-6
     - as top-eco12-5, swaps on paths from register to register only
     - 7,054
     - +2.4, +1.6
     - 0
     - setup +0.7, hold -0.3
   * - top-eco12-7
     - new leaves on clock branches with margin; the free tracks beside every clock wire near the new cells blocked, two a side
     - 7,054
     - -21.8, -32.6
     - 22,279
     - not signed off
   * - top-eco12-8
     - as top-eco12-7, one track a side and only beside the ungated tree above the leaves
     - 7,054
     - -8.9, -3.7
     - 0
     - branches rerouted, their clocks 5 ps later
   * - top-eco12-9
     - as top-eco12-7, one track a side beside the trunk alone, over the whole die
     - 7,054
     - -2.7, +1.6
     - 0
     - setup -1.0 (``--only slack``, func at SS and FF)
   * - top-eco12-10
     - new leaves on clock branches with margin, no blocked tracks
     - 7,054
     - -0.8, +1.4
     - 0
     - not signed off
   * - top-eco12-11
     - as top-eco12-10, hold cells on 11 released endpoints within 6 ps of hold
     - 7,054
     - -0.8, +2.0
     - 0
     - setup +2.1, hold +1.5; flat hold +1.3; clock slew and port skew missed
   * - top-eco12-12
     - registers grouped after the spread by place (at most 16 within 25 um), 14 leaves on the branch beside ``clkbuf_leaf_61``
     - 7,070
     - -5.1, +1.0
     - 0
     - not signed off
   * - top-eco12-13
     - as top-eco12-12, the released nets of reply inputs under 3 ps of setup routed again at twice the spacing
     - 7,070
     - -23.6, +1.0
     - 0
     - not signed off
   * - top-eco12-14
     - as top-eco12-13, only those nets of 20 um or more
     - 7,070
     - -21.9, +1.0
     - 0
     - not signed off
   * - top-eco12-15
     - as top-eco12-12, spread with the x-ordered provisional leaves, 18 leaves on the same branch
     - not kept
     - +1.7, +1.0
     - 0
     - setup +0.5, hold +1.5; new registers 65 to 92 ps after the mean
   * - top-eco12-16
     - as top-eco12-15, at most 40 um, 15 leaves under a branch buffer of their own on ``clknet_0_clk_tap_w_net``
     - 7,073
     - +2.1, +1.7
     - 0
     - setup +0.8, hold +1.5; flat hold -4.2
   * - top-eco12-17
     - as top-eco12-16, at most 60 um, 12 leaves on the branch beside ``clkbuf_leaf_61`` (trial)
     - not kept
     - +2.7, +0.6
     - 0
     - new registers 78 to 90 ps after the mean
   * - top-eco12-18
     - as top-eco12-16, the branch buffer on ``clknet_leaf_91_clk_gate_w_net`` (trial)
     - 7,073
     - +3.2, +1.4
     - 0
     - setup +2.2, hold -0.6 (func); flat hold -0.8
   * - top-eco12-19
     - as top-eco12-16, the branch buffer on the nearest net that feeds only clock gates (``clk_balance_156_net``)
     - 7,073
     - +3.3, +2.4
     - 0
     - flat hold +1.4; sign-off below

The turn changes the one-hot select of three 140-bit key multiplexers, so the ECO rebuilds them: 5,503
cone cells after 19 proof rounds (214 matches rejected), and 4,697 released cells swept. In
top-eco12-1 four new turn registers took a clock leaf behind the install unit's payload clock gate, and
the edited netlist failed the equivalence check on ``u_learn.u_install.above[*]`` and
``u_learn.u_release.drop_above[*]``; the edit now passes over such leaves. At the mean places of their
neighbours the new cells asked global routing for up to 315% of the tracks at (62.7, 55.9) um, and the
detailed router left 1.1 million violations in its first pass. Spread by the placer inside the west
block (density 0.6, every released cell locked) the same cells left one track over in global routing.
Without guides the detailed router took the 3,382 changed nets one at a time, and had not ended its first
pass after 30 minutes; the route stage now routes globally first. The review then moved the offer's turn
to ``sol_entry`` and replaced the 16-bit turn registers by 4-bit indexes (row 54), which took 8 of the 48
new flops and ``sol_ready``'s new loads away.

top-eco12-4 routed with 0 violations: before the swap pass setup +2.4 ps and hold +1.6 ps, after 45 swaps
setup +5.0 ps and hold +0.4 ps, on ``rpl_key[10]`` into ``u_learn.reply_address[10]``, whose input buffer
the swap pass had made faster. Sign-off (``--only lock,frozen,equiv,slack``) read that path at -4.2 ps of
hold at FF, with 6 endpoints missing by 17.7 ps in all, and setup +2.1 ps. With each swap kept only while
8 ps of hold stay through the cell (top-eco12-5), the pass swapped 31 cells, many of them the hold cells
of the reply key's input paths, and flat timing read ``rpl_key[17]`` at -8.2 ps: this stage reads those
input paths 8 ps or more better than sign-off does. The swaps now take only paths from register to
register, and the top takes none (top-eco12-6).

top-eco12-6 was the top of record until top-eco12-11. Its whole sign-off run (``hte_eco``, from 12:13 UTC) read::

  FAIL  slack        34 of 36 items passed, 3430 s
        fail hold/func/FF: -0.000337 ns (at least 0), u_acks.g_lane[7].stage[0]$_DFF_P_/QN to u_broadcast.done_q[7]$_DFF_P_/D; 1 of 27507 endpoints miss, by 0.000337 ns in all
        fail hold/shift/FF: -0.000337 ns (at least 0), u_acks.g_lane[7].stage[0]$_DFF_P_/QN to u_broadcast.done_q[7]$_DFF_P_/D; 1 of 27507 endpoints miss, by 0.000337 ns in all

Setup is +0.7 ps at SS in func (``rpl_key[4]`` into ``u_learn.reply_address[4]``) and +148.9 ps in
shift, hold +16.0 ps at SS. The one hold miss is a released path between two released registers. The same
endpoint missed by 1.8 ps on eco-trial-4 of release 1.1. Flat timing reads hold at FF -2.8 ps on
``rpl_key[29]`` into ``u_learn.reply_address[29]``, -0.4 ps on two ``rpl_vrf`` bits and -0.3 ps on
``done_q[7]``. Timed at FF on extracted wires in the layout tool, the capture clocks arrive later than in
release 1.0 while the launch clock does not move:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock pin
     - top-eco-e (ps)
     - top-eco12-6 (ps)
   * - ``u_acks.g_lane[7].stage[0]`` (launch)
     - 455.8
     - 455.8
   * - ``u_broadcast.done_q[7]``
     - 493.8
     - 495.7
   * - ``u_learn.reply_address[29]``
     - 484.5
     - 491.4
   * - ``u_learn.reply_address[4]``
     - 495.8
     - 497.6

The clock arrivals above are from the report paths of that session. Timed again at FF on extracted wires,
as the pin's earliest arrival, with the same method for each layout, the capture clocks of the west block
came out as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Clock pin
     - top-eco-e (ps)
     - top-eco12-6 (ps)
     - top-eco12-11 (ps)
   * - ``u_acks.g_lane[7].stage[0]`` (launch)
     - 401.1
     - 401.1
     - 401.1
   * - ``u_broadcast.done_q[7]``
     - 432.6
     - 434.3
     - 433.7
   * - ``u_learn.reply_address[29]``
     - 425.7
     - 431.4
     - 426.7
   * - ``u_learn.reply_address[4]``
     - 434.2
     - 435.8
     - 435.6

Two causes add up. The two new clock leaves beside ``clkbuf_leaf_55`` joined the branch net
``clknet_3_2__f_clk_tap_w_net``, whose wire the router then laid anew (111.5 um before, 126.8 um after):
the branch buffer's delay rose by 1.0 ps and the leaf of ``reply_address[29]`` by 4.3 ps. And the new and
rerouted nets took free tracks beside the west trunk, whose M4 run ``clk_west_r7_net`` rose from 18.9 to
20.3 fF with its wire unchanged, so every clock of the west block arrives 1.3 ps later. The edit now reads
each released clock branch's margins from a stage of its own (``make eco-margins``) and hangs the new
leaves only on branches whose registers keep 15 ps of capture hold at FF and 100 ps of launch setup at SS:
all six went beside ``clkbuf_leaf_61`` on ``clknet_3_3__f_clk_tap_w_net`` (262 registers, 17.7 ps and
176.3 ps).

Blocking the free tracks beside the clock wires during the ECO route did not serve. Beside every clock
wire near the new cells (top-eco12-7) the router stopped with 22,279 violations. Beside the ungated tree
above the leaves (top-eco12-8) it routed clean, but moved the branch nets (``clknet_3_1`` and
``clknet_3_4`` lengthened), whose registers then clocked about 5 ps later. Beside the trunk alone over the
whole die (top-eco12-9) it rerouted 38 clock nets of the lanes' taps and gates in the east, and although
the trunk lost 1 fF again the reply key's setup went down with its earlier capture clock: sign-off
(``--only slack``, stopped after the functional mode) read setup -1.0 ps at SS on ``rpl_key[4]`` and hold
+11.2 ps at FF on the reply inputs. The blocking was taken out.

The reply inputs sit in a window of a few picoseconds in both views: sign-off, which times the top with
the lanes' views, has their setup at SS within +0.4 to +3 ps and their hold at FF above +11 ps, while
flat timing, whose input budgets count the lanes' registers into the mean clock arrival, has their hold at
FF within a few picoseconds. A route whose wires move the west clocks by a picosecond moves them through
that window. The trunk's coupling stays, and the route stage now gives hold cells to the released
endpoints within 6 ps of hold at FF that keep 20 ps of setup at SS: in top-eco12-11, ``done_q[7]``
(3.8 ps in that stage, three hold cells) and ten scan inputs of ``u_regs``.

top-eco12-11 was the top of record until top-eco12-19, built by ``make eco-final`` at seven threads with the scripts of commit
``b36ec7f``; its lane edit and route came out byte for byte as lane-eco-5's. In its sign-off (*Sign-off
runs*, Release 1.2) slack passes in every mode and corner: setup +2.1 ps at SS in func (``rpl_key[23]``
into ``u_learn.reply_address[23]``), hold +1.5 ps at FF (the scan input of ``u_release_out.rel_flush``,
as in release 1.0), and ``done_q[7]`` is no longer among the worst. Flat timing passes with hold +1.3 ps
at FF on ``rpl_vrf[0]``. The layout tool's timing of the same paths on extracted wires, against release
1.0 and top-eco12-6, reads the reply inputs some picoseconds away from sign-off, so only the differences
between the columns count:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - top-eco-e (ps)
     - top-eco12-6 (ps)
     - top-eco12-11 (ps)
   * - ``rpl_key[4]``, hold
     - -2.5
     - -4.2
     - -4.8
   * - ``rpl_key[28]``, setup
     - +34.4
     - +34.1
     - +24.3
   * - ``rpl_key[29]``, hold
     - -4.2
     - -10.1
     - -4.7
   * - ``done_q[7]``, hold
     - +5.1
     - +3.1
     - +75.2

``rpl_key[28]`` lost setup in this reading because its input buffer, a weak hold cell driving 38 um of
wire through the west block, gained 1 fF from new neighbours; sign-off reads that path at +0.7 ps in
top-eco12-9 and at +2.1 ps or more in top-eco12-11.

top-eco12-11 fails sign-off's clock checks on its own clock leaves (*Sign-off runs*, Release 1.2, night).
The edit's six leaves each take 15 or 16 new registers in order along x, on the branch beside
``clkbuf_leaf_61``, and copy that leaf's BUFx4f. In the west block this makes groups up to 99 um tall
with 51 to 121 um of leaf wire (a scratch probe on ``7_final.odb``, the three longest of six):

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 22 20

   * - Leaf net
     - Loads
     - Wire (um)
     - Registers' y (um)
     - Slew at SS (ps)
   * - ``eco_clock_leaf_0_net``
     - 16
     - 121.0
     - 10.8 to 109.6
     - 94.0
   * - ``eco_clock_leaf_1_net``
     - 16
     - 92.1
     - 67.0 to 114.2
     - 74.0
   * - ``eco_clock_leaf_3_net``
     - 16
     - 77.5
     - 95.0 to 124.2
     - 69.7

The edit now groups the top's new registers where the placer has put them (top-eco12-12 on; top-eco12-16
was built by the scripts of commit ``5639719``). A group is cut at its median register across its longer side until it holds at
most 16 registers that span at most 40 um of width and height together, and each group's BUFx4f leaf
stands at its centre; a leaf whose registers would see more than 55 ps of clock slew at SS at placement
takes the next larger buffer of the tree (none did). Three things followed from the trials above, each
read in the route stage's own timing (setup at SS and hold at FF in func) and, where named, by sign-off
or a scratch probe on the routed database:

- Where the placer spreads the new cells without the provisional leaves (top-eco12-12), the new wires
  pass closer to the reply key's input wires: ``rpl_key[31]``'s input buffer gained 1.4 fF on its 43 um
  wire, and its setup fell from +15.4 ps (release 1.0) to -5.1 ps. Routing those released nets again at
  twice the spacing (top-eco12-13 and 14) gave them 6 to 25% more wire and worse setup (-21.9 ps), and
  was taken out. With the x-ordered leaves in the spread, as before, the placement is top-eco12-11's,
  and the leaves are taken down and hung again after it (top-eco12-15 on).
- Leaves hung on the released branch beside ``clkbuf_leaf_61`` (top-eco12-15) took that branch net to
  353 um and 41 loads, with 103 ps of slew at SS at its driver, and sign-off's timing clocked the new
  registers 65 to 92 ps after the mean of the 12,045 registers of ``clk`` at SS (0.7465 ns). Its slack
  check passed (setup +0.5 ps at SS on ``rpl_key[23]``), and 34 released endpoints took hold cells in
  the route stage. Twelve leaves on that branch (top-eco12-17) read 78 to 90 ps after the mean in the
  probe.
- A branch buffer of the new registers' own (``eco_clock_branch``, the BUFx12f of the branch above the
  nearest leaf) keeps the released branches as they were. On ``clknet_0_clk_tap_w_net`` (top-eco12-16)
  sign-off's timing clocks the new registers 17.5 to 37.2 ps after the mean at SS (``timeout_scale``
  18.0 to 21.3 ps), 10 released endpoints took hold cells, and the worst clock slew at TT in sign-off's
  register table is 28.0 ps. But the buffer's 2.2 fF of pin and 1.8 fF of wire on that net delay every
  branch of the west tap by about 5.5 ps at FF, and flat timing, whose input budgets count the lanes'
  registers into the mean arrival, reads the reply inputs' hold at FF at -4.2 ps (``rpl_vrf[0]``),
  against +1.3 ps on top-eco12-11. On the gate tree's leaf net nearest the new registers (top-eco12-18,
  a trial in a separate work tree) the tap's branches keep their loads and the new registers read 7 to
  30 ps before the mean in the probe, but the six clock gates under that net moved: sign-off's slack
  check read hold -0.6 ps at FF on ``u_broadcast.done_q[7]`` (stopped after the functional mode), and
  flat timing -0.8 ps on ``rpl_vrf[0]``, where the probe finds the reply registers' clock 2.4 ps later at
  FF than in release 1.0, 1.7 ps of it from 1.3 fF of new coupling on the west trunk's
  ``clk_west_r7_net`` along y = 10 um.
- On the nearest net that feeds only clock gates (top-eco12-19, ``clk_balance_156_net``, one gate under
  it, 10.5 um from the new registers' centre) the probe reads the new registers 13.3 ps before to 8.4 ps
  after the mean at SS and the reply registers' clock 1.1 ps later at FF than in release 1.0; 4 released
  endpoints took hold cells, and flat timing passes with hold +1.4 ps at FF (``done_q[7]``; ``rpl_vrf[0]``
  +1.6 ps) and setup +7.7 ps at SS. Sign-off's slack check passes (setup +1.0 ps at SS, hold +1.4 ps at
  FF), and its SS table puts the new registers 10.5 ps before to 9.7 ps after the mean of 0.7448 ns.

top-eco12-19 is the top of record (``make eco-final`` at seven threads with the scripts of commit
``d2b3c24``); the lane's edit and route with these scripts came out byte for byte as lane-eco-5's. Its
sign-off is in *Sign-off runs*, Release 1.2, 2026-12-26, evening. The reply inputs' window stays narrow:
sign-off's setup at SS and flat timing's hold at FF leave them a few picoseconds each, and the west
block's clock moves both through it.
