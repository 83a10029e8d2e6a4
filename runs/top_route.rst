Top clock tree and routing
==========================

The top was first taken past placement on the views of the routed lane (lane-route-e). Every run below
was made with ``make`` at four threads; the trials top-band-a and top-band-b ran the same scripts by hand
from the placed database into a folder of their own.

Placement on the routed lane's views
------------------------------------

The routed lane's views count the lane's own tree, 233 ps at SS, into every arc, while the top's registers
are ideal until the top's tree is built. Placed against them (top-place-g), the band stations' paths read
that much late, timing-driven placement chased them, and repair stopped at -224 ps with the west block's
drop queue worst: ``fr_valid`` steered the 16-entry pick whose key went to all 1,128 key flops of the
queue, through chains of slew buffers across the block.

Before the tree, each lane clock pin now takes the negative of the lane's register arrival (slow corner
for setup, fast for hold), which the lane's view stage writes beside each view. The RTL gives the retry
drop its own pick and lets it select the pushed key, so neither ``fr_valid`` nor the late glean drop of
the CAM steers the queue's data, with the same function (all twelve bench runs pass). Placement then met
setup by 43.6 ps (top-place-h).

Clock tree
----------

``clk`` enters at the middle of the south edge and drives a balanced trunk of BUFx12f in the band's
middle row: it splits at the middle of the lanes, of each half and of each pair, with a repeater at
least every 110 um, so every lane clock pin sees eight buffers and the same wire. Each lane node has a
second buffer beside the lane's, whose net the tree builder takes as the root of the top's registers
nearest to that lane (the west block's 1,773 clock pins hang on lane 0's node). Delay buffers ahead of
the station's or the lane's buffer then match each band station to its lane's registers within 10 ps
at SS:

::

   cts: lane 2 registers at 554.7 ps, station's 348 registers at 504.7 ps at SS, gap 50.0 ps
   cts: lane 2 registers at 553.4 ps, station's 348 registers at 555.5 ps at SS, gap -2.2 ps
   cts: 14 delay buffers added to match the stations to their lanes

The trunk puts the lane pins at about 320 ps at SS and the top's registers at about 580 ps. The first
tree (top-cts-a) left -100 ps: each ``reqN_ready`` port is also read by its band station, whose register
is 120 um away in the band, and the request nets are kept plain, so the lane's small output cell drives
that wire (38 fF, 742 ps of slew on ``req6_ready``). A copy of the ready on the lane's south edge did
not route in the lane (lane-route-f in *Lane clock tree and routing*), and the miss stays open.

Routing
-------

With the 20 um band, global routing overflowed on 134 gcell edges, all between x = 80 and 110 um where
the band leaves the west block:

::

   [WARNING GRT-1285] 974 nets must cross the edge of the area from (0.0, 0.0) to (83.2, 139.9) um, but at
   these settings the router counts 917 tracks across it, so the route can't finish.

The lanes block M1 to M6 and M7 above them runs north and south only, so every signal along the strip
runs in the band on M2, M4 and M6. A 30 um band with the same west block (top-band-a) left 3 congested
edges. The west block had also reached 70% after the tree and hold repair, and global routing detoured
its CAM and retry-limit paths by up to 200 ps, so it is now sized at 35% (99.4 um) instead of 45%
(top-route-a). The route goes on with any overflow left, so that the layout reaches GDS and sign-off
shows where it fails.

top-route-a reached GDS with 27,099 router violations, most of them in the band under lane 0 and at the
west block's south-east corner (M4 end-of-line and M2 to M6 shorts), and -239.5 ps of setup at SS. The
worst paths run from the glean key register ``u_grant.word_key`` and from ``u_solicit.sol_entry`` into
the CAM. Their registers stand a few microns apart: the launch clock arrives up to 236 ps after the
capture clock, because the tree under each clock gate of the west block is built on its own. The layout
tool's tree repair changed nothing on it (top-band-b). Hold at FF is -1.5 ps, and shift mode has 260 ps
of setup to spare.

A review of the band change found that 149.85 um breaks the height that the abutment fixes (design review
rows 22 to 24). The next runs are to keep 139.86 um, with fewer nets across the west edge and the band's
M4 and M6 tracks taken back from the supply grid, and to balance the west block's gated trees.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 12 12 10

   * - Run
     - Change
     - Placed (ps)
     - Tree (ps)
     - Global route (ps)
     - Routed (ps)
     - Violations
   * - top-place-g
     - routed lane's views
     - -224.0
     - 
     - 
     - 
     - 
   * - top-place-h
     - lane pins offset, own retry-drop pick
     - 43.6
     - -100.2
     - 
     - 
     - 
   * - top-route-0
     - pushed key by retry drop, repair weighs slack at 10 times area
     - -19.5
     - -137.7
     - -225.9, 134 edges over
     - stopped
     - 113,582 (pass 2)
   * - top-band-a
     - 30 um band, west block 82.9 um
     - -115.8
     - -155.3
     - -292.6, 3 edges over
     - stopped
     - 
   * - top-route-a
     - 30 um band, west block at 35% (99.4 um)
     - -34.4
     - -142.2
     - -263.8, 2 edges over
     - -239.5
     - 27,099
   * - top-band-b
     - as a, tree repair after the register trees
     - 
     - -142.2
     - 
     - stopped
     - 

Setup is at SS with the flow's own timing, hold at FF. The sign-off run on top-route-a is in
*Sign-off runs*.

Back to the 20 um band
----------------------

The runs below (commit ``0cc7d4c`` and the placement change after it) rebuilt the top on the lanes of
lane-route-e with the 20 um band, so the strip is 1,801.440 x 139.860 um again. Each change follows a count
in *Band net count* or a clock report, and each was judged at global route.

Band and west edge. The count on top-route-a showed 1,052 nets across the west block's edge, of which 564
were the west block's own logic legalized east of it and 160 were scan nets, with the glean bus crossing
each channel twice. The lanes' scan ports now stand under the lanes, the west block's fence stops 10 um
short of lane 0, logic cells go with the registers they drive, and under the lanes only every fifth M5
strap pair of the grid is kept. The channels are 4.32 um, which leaves the west block 120.96 um at 30%.
After the tree of top-route-b, 467 nets cross the west edge and about 370 each channel.

Clock. The tree below each clock gate is built on its own. With each gate's registers traced (a one-off
listing of the 305 gates of the west block), the gates' clock pins were reached within 39 ps of one
another, but a gate of 141 registers (a CAM entry's key, a drop-queue slot) clocked them up to 190 ps after
its pin, 35 um away from them, where a gate of 12 took 60 ps. Every gate now stands at its registers, a
gate of more than 24 registers is cloned to 20, each node has a register tap and a gate tap, and the
groups of a node are delayed to its latest within 10 ps at SS. The first version chased the latest group of
every round and crept 7 ps later a round; the target is now the first round's latest group, with at most
two thirds of a gap per round. The west block has a node of its own, fed from the trunk where it comes
level with lane 0: delaying lane 0 to the west block instead put station 0 87 ps after station 1.

::

   cts: node w, round 0: 515 groups from 520.2 to 645.2 ps at SS, target 645.2 ps
   cts: node w, round 4: 515 groups from 632.6 to 651.5 ps at SS, target 642.6 ps
   cts: west block registers at 563.4 ps, lane 0 registers at 562.9 ps at SS, gap -0.5 ps

After the tree and repair of top-route-b, only the ``reqN_ready`` ports missed setup (-35 to -115 ps, design
review row 25), against -142 ps on the west block's paths in top-route-a, and hold was -9.3 ps at FF with
2,939 hold cells instead of 8,737 in the first version of the balancing.

Global route. A quarter of every layer is held back now, since with none held back the 30 um band had passed
global routing and then failed in detail. At that setting the first 20 um try, with the west block's logic
still spilling east, overflowed on 496 edges between x = 100 and 160 um. top-route-b left 11 edges over by
one or two tracks, all in the middle of the west block where the CAM's compare logic stands, and none in
the band; setup after repair was +1.1 ps but for the ``reqN_ready`` ports (-129.2 ps). The flow stops short
of detailed routing on any congested edge, so top-route-b stopped there.

Detailed routing, by hand on top-route-b's global route, to learn what the band does in detail: it ended at
5,348 violations after its repair rounds, and 5,264 of them are shorts on M5 and M6 between the top's wires
and the lane at the lanes' south edge, one or two at every south pin. The lane's abstract covers the whole
lane with obstructions on M1 to M6, over its own pins and 0.023 um past its edge, so the router can't reach
a lane pin without touching the obstruction. The band itself routed: the other 84 violations are scattered.

::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                5      1      0      4      0   2857      0   2432      0
   at ( 799.19 19.84 ) - ( 800.55 20.07 ): pins or wires hemmed in by obstructions or supply wires

The lane's abstract is to leave its pins open in the obstructions, with room to reach them from the band;
its pins and its wires next to them stay where they are.

The project's clock-gate report (``make clock-groups``, placement estimate with OpenROAD's wire model) on
top-route-c's tree puts the west block's 9,025 registers in 515 groups within 26.5 ps at SS and 25.6 ps at
FF, against 203.2 ps and 118.0 ps on top-route-a. It still fails on 3 of 156 register pairs: one in the
west block (36.9 ps), ``u_grant.gv_valid`` to station 0's ``gl_grant`` (95.1 ps) and one in band 2 (31.6
ps). The report's own wire model gives the lanes' and stations' arrivals up to 100 ps apart from the
flow's, so the band figures are to be read again on routed parasitics:

::

   region west clk: 9025 registers in 515 groups, 838.4 to 864.9 ps, spread 26.5 ps, group means 25.9 ps apart
   CLOCK GROUPS FAIL hte: 3 of 156 register pairs more than 30 ps apart at SS, worst 95.1 ps from
   u_grant.gv_valid$_DFF_P_ (west) to g_station[0].u_station.gl_grant$_DFF_P_ (band0)

top-route-c places at a density of 0.50 instead of 0.60, to spread the CAM's logic. The west block's
congestion went away, and global routing left 3 congested edges at the first pass and 5 over by one or two
tracks after repair: two in the band (x = 692 and 1,308 um), one at the ``req4_ready`` port on the north
edge, and two at lane clock pins, where the trunk's wide wires meet the lane's south edge. Setup after
repair was -1.4 ps but for the ``reqN_ready`` ports (-63.4 ps), and hold -23.3 ps at FF. The flow stopped
short of detailed routing again.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 12 12 10

   * - Run
     - Change
     - Placed (ps)
     - Tree (ps)
     - Global route (ps)
     - Routed (ps)
     - Violations
   * - top-route-b
     - 20 um band, scan ports under the lanes, thinned band grid, west block at 30%, clock gates cloned
       and balanced, west node
     - 43.6
     - -114.6 (reqN_ready only)
     - +1.1, reqN_ready -129.2, 11 edges over
     - by hand
     - 5,348 (5,264 at lane pins)
   * - top-route-c
     - as b, placement density 0.50
     - 
     - -55.1 (reqN_ready only)
     - -1.4, reqN_ready -63.4, 3 edges over
     - stopped
     - 

Routed in detail
----------------

Lane pins. The lane's abstract now opens a window in its M5 cover at each edge pin, 72 nm wider than the pin
on each side (the wide-metal spacing of the cover) and from the cover's outer edge to 72 nm past the pin's
inner end (``flow/hte_lane/lef_windows.py``). The lane's layout is unchanged. A detailed route of
top-route-c's global route with the windowed abstract left no violation at any south pin. The request
pins on the north edge stay reachable only from the ports above them, since the lane's M6 runs along that
edge, which is why the band station now reads ``stat_ready`` from the south edge (design review row 25).

Global route. With the windows, a quarter of the tracks held back left 100 edges over by one or two
tracks (top-route-d), and a detailed route of that global route by hand still closed with 0 violations in
15 s. 15% left 21 edges over by one track, and 10% one edge one track over a capacity that still had free
tracks. The flow now holds back 10% and counts as overflow only an edge over its full track count. The
last net to each lane clock pin keeps the default rule: the double-width rule had asked for three tracks
under the pins of lanes 2 and 7, where the window holds one.

West block clock. After routing, top-route-d read -224.7 ps of setup once shift-mode hold repair had run,
and -125.6 ps with that repair timed at the functional period. The hold buffers sat on the west block's
ports (``rpl_key`` into ``u_learn.reply_address``), whose registers were clocked 41 ps after the port
reference at SS and 194 ps after it at FF: the west block's node had been hung four stages up the trunk,
on a wire of some 400 um whose delay did not shrink at FF like the cells' did. The sign-off subset on
that top (``build/signoff/hte_pre``) showed the same wire at 858 ps of slew on ``clk_west_feed/A``.
The west block now has repeaters of its own from the clock pin, and the lanes' trunk is delayed behind
its root while the west block is late:

::

   cts: west block fed from the clock pin through 7 repeaters
   cts: west block registers at 603.9 ps, lane 0 registers at 557.6 ps at SS, gap -46.2 ps
   cts: lanes' trunk delayed by 2 buffers
   cts: west block registers at 597.7 ps, lane 0 registers at 601.8 ps at SS, gap 4.1 ps

The tree of top-route-e then met setup by 29.0 ps, and global routing found no congested edge.

Request ports. The request ports stand on the lanes' pins with no wire or cell of the top between, so the
top can't repair them. On top-route-e the ports into lanes 4 and 6 missed hold by up to 20.9 ps at FF
(shift mode), and the lane now takes request data up to 30 ps before its own mean clock arrival. On
top-route-f setup then missed by up to 28.7 ps on 17 request bits into the lanes (``req7_key[22]``), where
the lane's padded input paths met the lanes' clock, which reads about 98 ps ahead of the port reference at
SS after routing against 6 ps at the tree. A lane with a request budget of 480 ps in place of 450
(lane-route-m) could not close hold on its request inputs against the 30 ps early margin (-7.6 ps after 14
rounds of routed repair) and was stopped.

The flow's routed repair had kept the port reference that the constraints picked on the tree's estimate,
a register 52 ps after the routed mean at SS, so the constraints are now read again on the first
extraction after detailed routing (top-route-g). Sign-off times the ports from its own reading of the
mean, and on top-route-g it agrees with the flow: setup misses by 28.1 ps on 21 request bits into the
lanes. The register at the mean is about 700 ps down the tree at SS, and neither its clock path nor a
lane's shares more than the clock pin's net with the other, so the 5% derates take some 70 ps between
them. The request paths inside the lane have 5 to 21 ps to spare against the lane's own budget of 450 ps
and can't give the rest while they carry the hold margin.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 12 12 10

   * - Run
     - Change
     - Placed (ps)
     - Tree (ps)
     - Global route (ps)
     - Routed (ps)
     - Violations
   * - top-route-d
     - lane-route-i views with pin windows, ``stat_ready``, no repair on global routes, 10% held back
     - 
     - 
     - -37.1, 1 edge over the held-back share
     - -224.7 (shift hold repair), -125.6 (at 1 ns)
     - 0
   * - top-route-e
     - west block fed from the clock pin, lane-route-k views
     - 
     - +29.0, hold -18.9
     - +19.1, no congestion
     - +6.3, hold -20.9 at FF (request ports)
     - 0
   * - top-route-f
     - lane-route-l views (request data 30 ps early)
     - 
     - +3.3, hold +5.5
     - +4.2, no congestion
     - -18.7, hold +6.3
     - 0
   * - top-route-g
     - constraints read again after routing
     - 
     - +3.3, hold +5.5
     - +4.2, no congestion
     - -19.7 (flow), -28.1 (sign-off)
     - 0

Every run above is at seven threads; the flow's figures are setup at SS and hold at FF in the
functional mode. top-route-g is the layout of the sign-off run in *Sign-off runs*.

Request ports closed
--------------------

The lane's request pins had up to 304 ps of setup in its SS view because its port buffers were the hold
cell HB1xp67, which buffering had picked by itself (*Lane routing*, lane-route-n). With a BUFx4f at every
lane port the worst request pin has 258.6 ps, and the top meets setup at its request ports in every run
below. Each run rebuilt the top from synthesis on the lane views named, and was judged at global route and
after the routed repair, then by ``signoff run --only slack,electrical`` (with corners and parasitics for
h and j) in a folder of its own.

- top-route-h (lane-route-n views). The first global route read -89.3 ps at SS on
  ``u_grant.word_key[42]`` into ``u_learn.u_cam.match_glean_hit[11]`` (a west-block wire with three slew
  buffers, clocked 80 ps apart), past the 5% gate, so the flow stopped. As a probe only, with the gate
  opened outside the repository, it routed with 0 violations at +2.1 ps (flow), and sign-off read setup
  +1.0 ps at SS (``rpl_nh[4]``) with every setup and hold item met. lane-route-n itself misses hold by
  1.6 ps, so the lane was mended by ECO (lane-route-o) and the top built again.
- top-route-i (lane-route-o views). Global route at -0.1 ps, and -45.5 ps after routing: the two shift
  hold rounds found two endpoints 0.5 ps inside their 4 ps margin (``u_learn.reply_valid`` at 3.5 ps) and
  strung 2,200 and then 2,434 hold cells on the reply inputs (``rpl_key[98]`` to
  ``u_learn.reply_address[98]`` took two HB4xp67 and three HB1xp67 after its port buffer).
- top-route-j (shift hold rounds at 0 ps). +16.7 ps routed, hold +3.5 ps at FF. Sign-off: setup +11.2 ps
  at SS, hold -1.3 ps at FF on ``scan_in[45]`` to ``u_lane3/scan_in[5]``, and 289 pins over the slew limit
  at SS on the ``scan_en`` tree, worst the enable pin of a clone of station 2's command clock gate at
  720 ps. The flow's round that repairs that tree had reached 3,601 cells and 4,079 buffers over the whole
  design, set setup to -51 ps or worse on each of its three tries, and was undone each time.
- top-route-k (the ``scan_en`` round holds every net and cell outside the tree, 602 nets and 601 cells;
  shift hold rounds at 3 ps). +16.6 ps routed, hold +3.5 ps at FF; the ``scan_en`` round left 3 pins over
  their limit, of 296 when it began. Sign-off: setup +13.5 ps at SS; hold -3.1 ps at FF on five port
  inputs (``scan_in[45]`` to ``u_lane3/scan_in[5]``, ``rpl_valid`` -1.2 ps, three ``rpl_key`` bits within
  0.2 ps) against the flow's +3.5 ps; slew over the limit at SS on two pins, ``_51214_/A`` at 349.7 ps and
  ``remap88576/B`` at 338.7 ps against 320 ps. top-route-k is the layout of the sign-off runs of this
  commit in *Sign-off runs*.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 14 12

   * - Run
     - Change
     - Global route (ps)
     - Routed, flow (ps)
     - Sign-off setup / hold (ps)
     - Violations
   * - top-route-h
     - lane-route-n views
     - -89.3, stopped
     - +2.1 / +8.6 (probe)
     - +1.0 / met
     - 0
   * - top-route-i
     - lane-route-o views
     - -0.1
     - -45.5 / +6.1
     - 
     - 0
   * - top-route-j
     - shift hold rounds at 0 ps
     - -0.1
     - +16.7 / +3.5
     - +11.2 / -1.3, 289 slew pins
     - 0
   * - top-route-k
     - ``scan_en`` round on its tree alone, shift rounds at 3 ps
     - -0.1
     - +16.6 / +3.5
     - +13.5 / -3.1, 2 slew pins
     - 0

The remaining hold misses are input paths whose hold the flow reads 4 to 5 ps better than sign-off, with
the same port reference register (``u_learn.u_occupancy.g_row[255].bits[3]``) in both.

Top ECO
-------

The top now has an ECO stage between routing and finishing (``top-eco``, ``flow/hte/eco.tcl``), like the
lane's. ``scripts/eco/top_fixes.py`` writes its list (``flow/hte/eco_fixes.tcl``) from a sign-off run's
timing tables and slew reports, and keeps the entries of the list before; its damaged-input test is
``tests/top_fixes_bad.sh``. The stage puts an HB1xp67 before each endpoint that misses hold, at the
endpoint, and gives the driver of each pin over its slew limit a cell of the same function with at least
twice the drive; the placer legalizes them and the router wires the changed nets again. The list from
the whole sign-off run of top-route-k holds five endpoints and two pins.

- top-eco-a (one size step up for the drivers, BUFx3 to BUFx4): 0 router violations, flow +16.6 ps setup
  and +4.1 ps hold. ``signoff run --only slack,electrical``: every setup and hold item met, hold +0.07 ps at
  FF (``u_learn.reply_address[124]``); one pin still over, ``_51214_/A`` at 325.3 ps against 320 ps.
- top-eco-b (at least twice the drive, BUFx3 to BUFx6f): the same timing, hold +0.07 ps at FF and setup
  +13.5 ps at SS in both modes, and every slew within its limit; electrical fails only the tool row
  ``port_buffers``. Flat timing on this run's parasitics: setup +5.0 ps at SS, hold at FF -5.4 ps (TNS
  -39.8 ps), all of it on the request inputs into lane 3 (``req3_key[69]`` to ``u_lane3/s0_request[69]``),
  which stand on the lane pins and can be mended only inside the lane or by lane 3's clock.

top-eco-b is what the flow of commit ``adfc3eb`` builds. Only the ``--only`` runs above have judged it;
its whole sign-off run has not been made.

Flat margins
------------

Flat timing of the whole design on top-eco-b (parasitics of its sign-off run) read hold at FF 5.4 ps short
on the request bits into lane 3, 2.2 ps on reply inputs into the west block and 4.7 ps on a lane scan
input, where the top's sign-off through the lane's views read +1.8, +0.07 and +1.0 ps. Both readings take
the port budgets from the mean clock arrival of the registers, but sign-off sees only the top's registers
through the views, and flat timing every register of the block, most of them in the lanes. The lane now
takes request data 45 ps early and request inputs by 500 ps (*Lane clock tree and routing*, lane-route-p
to r), and the top's ECO list (``scripts/eco/top_fixes.py`` with a port margin) also takes every endpoint
whose hold path starts at an input port and reads under 12 ps, where its setup slack leaves 35 ps for the
hold cell (on the first ECO of top-route-o the HB1xp67 took 31 ps of setup at SS, median, for 12 ps of hold at
FF). An endpoint on a lane pin that a port stands on gets no cell: the lane pads it.

- top-route-l (lane-route-p views): routed at +11.7 ps (flow). ``--only slack,electrical``: setup +5.8 ps
  (``req3_key[23]``), hold -7.9 ps at FF on 11 scan paths of band station 1, one pin over the slew limit
  (``u_lane5/wr_vrf[4]``, 373.5 ps).
- top-route-m (lane-route-q views): global route at -184.6 ps, stopped by the 5% gate. The reset path into
  ``core_ready`` ran through a slew buffer and four rebuffers that were all the hold cell HB1xp67, on long
  wires; on the placement's estimate it read +11.8 ps. Slew and setup repair after the tree now leave the
  hold cells out; hold repair alone takes them.
- top-route-n (hold cells for hold repair alone): global route -1.4 ps, routed -16.7 ps (flow), all of it
  on request ports (``req4_key[22]``, 256.1 ps of setup in the lane's SS view); see lane-route-r.
- top-route-o (lane-route-r views): global route -8.1 ps, routed +16.9 / +3.1 ps (flow).
  ``--only slack,electrical``: setup +21.1 ps, hold -0.9 ps at FF on six reply inputs, no slew miss.
- top-eco-c (ECO list from top-route-o's run at an 8 ps port margin and 50 ps of setup room, 158 hold
  cells): ``--only slack,electrical`` read hold -0.06 ps at FF on ``rpl_key[12]``, which the setup room had
  left out, and flat timing -9.5 ps on reply inputs. The list was taken again from that run at 12 ps and
  35 ps of setup room.
- top-eco-d (212 hold cells, 0 router violations, flow setup +3.1 ps): ``--only slack,electrical`` meets
  every setup, hold and slew item (setup +3.0 ps at SS, hold
  +1.5 ps at FF); electrical fails only the tool row ``port_buffers``. Flat timing on its parasitics with
  lane-route-r's: setup +10.6 ps at SS, hold at SS +11.3 ps, hold at FF -7.0 ps (TNS -16.9 ps) on five
  reply inputs (``rpl_key[3]``, ``[7]``, ``[8]``, ``[69]``, ``[70]`` into ``u_learn.reply_address``), both
  modes; every lane crossing meets (+3.0 ps). Sign-off reads these five at +2.5 to +8.9 ps, 9.5 ps
  better; they have 27 to 35 ps of setup at SS, too little for a hold cell, and are clocked 90 ps after
  the budgets' reference at FF on the west block's delayed tap.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 14 12

   * - Run
     - Change
     - Global route (ps)
     - Routed, flow (ps)
     - Sign-off setup / hold (ps)
     - Violations
   * - top-route-l
     - lane-route-p views
     - 
     - +11.7 / +4.2
     - +5.8 / -7.9, 1 slew pin
     - 0
   * - top-route-m
     - lane-route-q views
     - -184.6, stopped
     - 
     - 
     - 
   * - top-route-n
     - hold cells for hold repair alone
     - -1.4
     - -16.7 / +10.3
     - 
     - 0
   * - top-route-o
     - lane-route-r views
     - -8.1
     - +16.9 / +3.1
     - +21.1 / -0.9
     - 0
   * - top-eco-c
     - ECO, port margin 8 ps
     - 
     - +11.2 / +3.1
     - +10.0 / -0.06
     - 0
   * - top-eco-d
     - ECO, port margin 12 ps
     - 
     - +3.1 / +3.1
     - +3.0 / +1.5
     - 0
   * - top-eco-e
     - ECO, small hold step
     - 
     - +3.2 / +3.1
     - +3.0 / +1.5
     - 0

top-eco-d was judged only by the ``--only`` runs above; its whole sign-off run was not made.

Small hold step (top-eco-e). The five reply inputs that flat timing missed on top-eco-d had 27 to 35 ps
of setup at SS, and the HB1xp67 takes about 31 ps there. A BUFx2 in SLVT takes about half of that for
about half the hold (a lone cell at 1.5 fF: 20 ps at SS and 12 ps at FF, against 40 and 21 for the
HB1xp67). The ECO list now has a second list, ``eco_hold_small``, for port-started endpoints under the port
margin with 25 to 35 ps of setup, and ``flow/hte/eco.tcl`` puts that buffer before each. The list was
written again from a ``--only slack,electrical`` run on top-eco-d, rebuilt on this machine, which read the
same figures as before (setup +3.01 ps, hold +1.53 ps): nine port endpoints under the 12 ps margin, three
of them already with a hold cell, the five reply inputs for the small step, and one left with under
25 ps of setup (flat timing does not read it under zero).

- top-eco-e (212 hold cells and 5 small steps, 0 router violations, flow setup +3.2 ps, hold +3.1 ps):
  the whole sign-off run (stopped before its constraint audits ended, *Sign-off runs*) met every setup,
  hold and slew item: setup +3.0 ps
  at SS (func) and +154.0 ps (shift), hold +1.5 ps at FF and +14.9 ps at SS. The five reply inputs read
  hold +12.9 to +18.3 ps at FF (+2.5 to +8.9 ps before) and setup +8.4 to +13.1 ps at SS.
- Flat timing on its sign-off parasitics with lane-route-r's (``make flat-timing``): PASS in both modes,
  setup +10.6 ps at SS, hold +11.3 ps at SS and +0.5 ps at FF, the last inside the lanes (the lane's own
  sign-off reads the same +0.5 ps); every lane crossing meets (+3.0 ps at FF), and the worst reply input
  in the report reads +2.1 ps at FF (``rpl_key[11]``).

