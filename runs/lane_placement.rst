Lane placement: read registers and repair order
===============================================

The lane (three words, 197.4 x 119.88 um at 54%) was placed with its six SRAMs in three facing pairs. The
first placement, lane-place-a, met setup at SS with 69.9 ps to spare, but the layout picture showed the
channels of the outer pairs empty: the timing-driven placer had pulled the read registers and SEC-DED
logic of every word towards the compare logic in the middle of the bottom band. The 128-bit read buses
then crossed the macros on M6, where 768 read bits a lane compete with the M6 straps for about 1,100 tracks.

The read words (``s2_word``) and the corrected data (``s3_data``) were then fenced into the channel of
their pair (lane-place-b). The wire length fell by 7.5%, but the worst path became the compare, from
``s3_data`` in a channel to ``s4_nh`` in the bottom band, with two long-wire inverters of 116 and 166 ps:

::

   s3_data[224]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   112.18  112.18
   rebuffer2641/Y (INVx1_ASAP7_75t_R)              116.50  228.69
   rebuffer2640/Y (INVx1_ASAP7_75t_R)              166.48  395.16
   ...
   s4_nh[1]$_DFF_P_/D                                       922.69   slack 23.00

Only the read words are fenced now, so the corrected data can move towards the compare (lane-place-c).
That run missed by 35.7 ps on one write-engine path (``u_engine.r_command[166]`` to
``u_engine.w_macro[0]``), which had met before. The placement stage had repaired timing before
legalization, and legalization then moved cells by up to 55 um. Repair now runs on the legal placement,
followed by an incremental legalization that moves nothing (lane-place-d).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Run
     - Fence
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - HPWL (um)
   * - lane-place-a
     - none
     - 69.9
     - 1.7
     - 442,333
   * - lane-place-b
     - ``s2_word``, ``s3_data``
     - 23.0
     - 1.8
     - 409,221
   * - lane-place-c
     - ``s2_word``
     - -35.7
     - 1.7
     - 395,250
   * - lane-place-d
     - ``s2_word``, repair after legalization
     - 71.9
     - 1.7
     - 395,250

lane-place-d has 58% utilization (cells, taps and macros over the core), 31,449 standard cells and 3.3% of
them SLVT. Hold at FF is met with ideal clocks and the SRAMs clocked 60 ps early. Scan flops, clock gates,
5% derates, 10% on the SRAM and the uncertainty are all in.

Not checked yet: routing congestion in the channels, the clock tree and hold after it, and the L1 path
into the SRAMs with real clock arrivals (it has 157 ps to spare with the planned 100 ps advance).
