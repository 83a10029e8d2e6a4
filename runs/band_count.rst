Band crossings and free tracks
==============================

The first figures below are those from before the band was reworked, and the last section gives them for
the reworked 20 um band. The top's signal nets that cross each vertical cut were
counted, and so were the horizontal tracks that the supply grid leaves free in the band under the lanes. Both
come from the clock-tree DEF (``5_1_cts.def``) of top-route-a, at commit 643538a, with a 30 um band and a
99.36 um west block. The count was made with the lane's abstract from the same run:

::

   BAND_LANE_LEF=build/hte_lane/views/hte_lane.lef scripts/band_count/run_band_count.sh build/hte/5_1_cts.def

The script finds the lanes as the block instances of the lane's macro. The band is the gap between the die's
south edge and the lanes (y 0 to 29.97 um), and it is 1,719.792 um long from lane 0 to lane 7. A net crosses a
cut when it has pins on both sides, with cell pins taken at the cell's middle and lane pins at the pin itself.
Its class is read from the names of the registers, lane pins and ports that it reaches, through repeaters and
then through gates. The rules are printed at the top of the script's log.

Nets across each cut
--------------------

.. list-table:: top-route-a, clock-tree DEF
   :header-rows: 1
   :widths: 12 9 8 7 7 7 6 6 6 6 6 13 7

   * - Cut
     - x (um)
     - Broadcast
     - Glean
     - Acknowledges
     - Releases
     - Reset
     - Scan
     - Clock
     - Status
     - Ready
     - Other (west block)
     - Total
   * - West edge
     - 99.360
     - 177
     - 133
     - 1
     - 2
     - 7
     - 160
     - 7
     - 0
     - 1
     - 564 (564)
     - 1,052
   * - Channel 0-1
     - 309.960
     - 175
     - 301
     - 7
     - 1
     - 2
     - 147
     - 2
     - 17
     - 1
     - 84 (84)
     - 737
   * - Channel 1-2
     - 526.392
     - 175
     - 299
     - 6
     - 1
     - 1
     - 125
     - 1
     - 15
     - 1
     - 0
     - 624
   * - Channel 2-3
     - 742.824
     - 175
     - 297
     - 5
     - 1
     - 1
     - 102
     - 3
     - 15
     - 2
     - 0
     - 601
   * - Channel 3-4
     - 959.256
     - 175
     - 298
     - 4
     - 1
     - 1
     - 81
     - 3
     - 15
     - 1
     - 0
     - 579
   * - Channel 4-5
     - 1175.688
     - 175
     - 300
     - 3
     - 1
     - 1
     - 62
     - 2
     - 15
     - 1
     - 0
     - 560
   * - Channel 5-6
     - 1392.120
     - 175
     - 298
     - 2
     - 1
     - 1
     - 51
     - 2
     - 16
     - 1
     - 0
     - 547
   * - Channel 6-7
     - 1608.552
     - 175
     - 296
     - 1
     - 1
     - 2
     - 42
     - 2
     - 16
     - 1
     - 0
     - 536
   * - East edge
     - 1819.152
     - 0
     - 0
     - 0
     - 157
     - 0
     - 11
     - 4
     - 0
     - 0
     - 0
     - 172

Every net found a register, lane pin or port to name it, so none was left unclassified:

::

   west edge: 564 of the 564 other nets join only cells of the west block's modules
   channel 0-1: 84 of the 84 other nets join only cells of the west block's modules
   nets without a label (counted as other): 0

Free tracks in the band
-----------------------

A track is blocked where a supply shape, grown by the layer's minimum spacing, overlaps the track's wire. The
shapes include the via landing pads of the supply stacks. The tracks are the DEF's.

.. list-table:: top-route-a, band 1,719.792 um long and 29.97 um high
   :header-rows: 1
   :widths: 8 9 8 8 12 10 10 10 10 15

   * - Layer
     - Pitch (um)
     - Tracks
     - Clear
     - Blocked under 10%
     - 10 to 50%
     - 50 to under 100%
     - Fully blocked
     - Free length (%)
     - Longest free piece, partly blocked (um)
   * - M2
     - 0.036
     - 776
     - 673
     - 0
     - 0
     - 0
     - 103
     - 86.7
     - 
   * - M4
     - 0.048
     - 624
     - 430
     - 194
     - 0
     - 0
     - 0
     - 97.8
     - 10.648
   * - M6
     - 0.064
     - 468
     - 392
     - 0
     - 0
     - 0
     - 76
     - 83.8
     - 

What the figures show
---------------------

The west edge is the worst cut, with 1,052 nets, and more than half of them (564) are the west block's own
logic placed east of its edge. Its registers stay inside the block, apart from 17 of ``u_grant`` and 3 of the
CAM. The 551 cells east of the edge on these nets are mostly repair buffers (453 BUF, 30 INV, 12 hold cells),
and some chains reach x = 446 um under lane 1, so 84 west-block nets still cross channel 0-1. Each channel
carries 175 broadcast nets (the 174 command bits and the enable of the next station's command gate) and
about 300 glean nets, twice the 152 bits of the glean bus and grant. Each station's insert multiplexers are
placed east of the channel beside the next station's glean registers. The lane's glean word and the grant
then cross eastward (about 150 nets) and the bus crosses back westward (about 150). The status sums follow
the same pattern, with the 12 sum bits crossing westward and the lane's three event pins eastward. The scan
count falls from 147 to 42 along the strip, because each lane's 16 scan nets run from the scan ports on the
west edge, and the rest are stitches of the top's own chains. In the band, the rails take 103 M2 tracks and the seven VSS and VDD pairs of M6
straps take 76 M6 tracks. No M4 track is fully blocked, but the via stacks of the M5 straps, every 2.16 um
along each rail, cut the 194 M4 tracks next to the rails into pieces of 10.6 um at most. Those tracks cannot
carry a long wire, which leaves 430 clear M4 tracks, and 1,495 clear horizontal tracks on all three layers.

Not counted
-----------

The count takes pin positions, not routes, so a net counts once at a cut however often its route crosses
it. The tracks count only the supply grid. The cells in the band, their M2 pin access and the clock trunk's
wide wires take further tracks that are not counted. With the wide-wire spacing of the M6 table (0.072 um
beside the 0.288 um straps, ``BAND_SPACING=table``), M6 loses 18 more tracks, among them the one between
the two straps of each pair. M6 then has 94 fully blocked tracks and 374 clear ones (79.9% free length),
and M2 and M4 do not change. The routed DEF of top-route-a was not counted.

After the rework: top-route-b
-----------------------------

top-route-b (commit ``0cc7d4c``) has the 20 um band, the lanes' scan ports on the south edge under the lanes,
the west block at 30% (120.96 um) with its placement fence 10 um short of lane 0, logic cells placed with
the registers they drive, and only every fifth M5 strap pair kept under the lanes. Counted on its clock-tree
DEF with ``make band-count``:

.. list-table:: top-route-b, clock-tree DEF
   :header-rows: 1
   :widths: 14 9 10 8 8 8 7 7 7 7 7 8 8

   * - Cut
     - x (um)
     - Broadcast
     - Glean
     - Acks
     - Releases
     - Reset
     - Scan
     - Clock
     - Status
     - Ready
     - Other
     - Total
   * - West edge
     - 120.960
     - 213
     - 152
     - 8
     - 2
     - 2
     - 24
     - 2
     - 12
     - 1
     - 51
     - 467
   * - Channel 0-1
     - 327.888
     - 179
     - 152
     - 9
     - 1
     - 1
     - 20
     - 2
     - 18
     - 1
     - 0
     - 383
   * - Channel 6-7
     - 1582.416
     - 181
     - 149
     - 1
     - 1
     - 2
     - 9
     - 2
     - 19
     - 1
     - 0
     - 365

The other channels carry 369 to 375 nets. The west block's own logic east of its edge fell from 564 nets to
51, the scan nets at the west edge from 160 to 24, and the glean bus now crosses each channel once (152
nets, where it crossed twice with about 300).

.. list-table:: top-route-b, band 1,668.384 um long and 19.98 um high
   :header-rows: 1
   :widths: 8 9 8 8 12 10 10 10 10 15

   * - Layer
     - Pitch (um)
     - Tracks
     - Clear
     - Blocked under 10%
     - 10 to 50%
     - 50 to under 100%
     - Fully blocked
     - Free length (%)
     - Longest free piece, partly blocked (um)
   * - M2
     - 0.036
     - 517
     - 451
     - 0
     - 0
     - 0
     - 66
     - 87.2
     - 
   * - M4
     - 0.048
     - 416
     - 292
     - 124
     - 0
     - 0
     - 0
     - 99.6
     - 21.448
   * - M6
     - 0.064
     - 312
     - 258
     - 0
     - 0
     - 0
     - 54
     - 82.7
     - 

The M4 tracks next to the rails are still cut where a kept strap pair's stack stands, but 1.5% of their
length is blocked instead of 7%, in pieces of up to 21 um. Global routing of top-route-b, with a quarter of
every layer held back, left 11 congested gcell edges and none of them in the band (*Top clock tree and
routing*).
