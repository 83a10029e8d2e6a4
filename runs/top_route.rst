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
