Top placement: block fences, west block width and request nets
===============================================================

The strip holds the eight lanes against the north edge on a 20 um band, with a west block, 12 um channels
and a 12 um east block. Rows stop 2 um short of the lanes, and row pieces under 8 um are dropped, so the
channels carry no cells. The lanes are timed by the views of the placed lane.

The first placement (top-place-a) missed setup by 329 ps with 29.5 ns of TNS. The placer had spread the
west block's logic along the band: the occupancy map sat 1,150 to 1,330 um from the west edge and the CAM
between 190 and 670 um, so the occupancy row read and update crossed hundreds of microns:

::

   Startpoint: u_learn.u_occupancy.update_bucket[2]$_DFF_P_
   Endpoint: u_learn.u_occupancy.g_row[14].bits[6]$_DFF_P_
   rebuffer2309/Y (BUFx6f_ASAP7_75t_SL)   140.4   384.0
   ...                                            1437.1   slack -541.2 (after global placement)

Fencing the named registers into regions for every stage (top-place-b) stopped global placement with
GPL-0301: regions are exclusive to the placer, so the logic between registers, which has made-up names,
had no room left. Each logic cell now takes the block of most of its neighbours on small nets, the blocks
are fenced for global placement only, and the fences are removed before repair and legalization. With the
planned 70 um west block (top-place-c) the misses fell to 13 ends, the worst the occupancy row read
(``u_learn.u_install.bucket1`` to ``u_learn.u_install.used1``, -121 ps, 18 cells), with the west block 64%
full of standard cells.

The west block is now sized from its share of the cell area at 45% at synthesis, which gives 81.6 um for
this RTL, about 57% after repair (top-place-d, met by 57.6 ps). top-place-d still used lane views of an
earlier lane (193.1 um); the top targets now depend on the lane views, so the top is always built on the
views of the current lane. With the current lane (197.4 um, top-place-e), the request ready outputs missed
by 27 ps: the port buffers of ``req2_ready`` and ``req4_ready`` had no room above the lanes and were
legalized into the channels. Every request net is now left plain, because the top pin lies on the lane pin
(top-place-f).

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 14 12

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - top-place-a
     - no fences, west block 70 um
     - -329.2
     - -29,520.6
     - 1.8
   * - top-place-b
     - register fences in all stages
     - stopped (GPL-0301)
     - 
     - 
   * - top-place-c
     - cells sorted by block, fences for global placement only
     - -121.4
     - -531.2
     - -2.4
   * - top-place-d
     - west block 81.2 um (stale lane views)
     - 57.6
     - 0
     - 0.9
   * - top-place-e
     - current lane views, strip 1,754.8 um
     - -26.9
     - -43.4
     - 1.7
   * - top-place-f
     - request nets left plain
     - 45.8
     - 0
     - 1.7

top-place-f is 1,754.8 x 139.86 um (12.5 to 1), with 49,990 standard cells of the top's own, 5.5% of the
top's cells SLVT, and a bump feed file of 102 VDD and 102 VSS points on the M9 straps
(``build/hte/power_sources.toml``).

Not checked yet: routing and congestion in the west block, the clock trunk, the top's grid against the
kit's via spacing rules (the cut pitches follow the closing notes but no DRC has run), the IR drop, and
hold with real clock arrivals at the lanes. The request ports have no buffer of the top's own; the lane's
port buffers sit right behind its pins.
