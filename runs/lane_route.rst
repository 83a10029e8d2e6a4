Lane clock tree and routing
===========================

The placed lane (204.8 x 119.88 um, RTL 575d24c from lane-route-b on, six SRAMs in three facing pairs) was
taken through the clock tree, global and detailed routing. The SRAMs' clock pins are taken off the clock
before the tree is built, the register tree is built on its own, and each pair is then hung on its own
buffer in the channel, fed from the tree net whose arrival gives the planned advance at SS.

Estimates
---------

The first tree (lane-route-a) repaired setup on the platform's wire values and met with 38.8 ps to spare,
but the first global route read -297 ps. The same database read -76 ps on the extraction rules and -160
ps on the global routes, so the placement estimate was about 115 ps too kind and detours around the macro
corners cost the rest. Repair on the global routes reached only -194 ps, and that run was stopped before
detailed routing. From the tree on, every estimate now uses the extraction rules. The worst paths are long
ones across the lane, for example the compare from ``s3_key`` to ``u_fifo.key_equal`` (140 um, 226 ps of
wire) and the write command from ``u_fifo.issue`` to ``u_engine.r_command`` (128 um).

Routing
-------

With the rules (lane-route-b) global routing read -100 ps, and two rounds of repair on incremental routes
left -106 ps. Detailed routing closed with no violation in 8.5 minutes, and repair on the extracted wires
took the routed lane from -74.4 ps to +3.0 ps in two rounds:

::

   [INFO RCX-0910] Routed: setup slack -74.419, total -491.747, hold slack 1.209
   [INFO RCX-0911] Round 1 kept: setup slack -0.947, total -0.947, hold slack 1.176
   [INFO RCX-0911] Round 2 kept: setup slack 3.040, total 0.000, hold slack 5.086

The lane is crowded. In lane-route-b about a fifth of the die asks for more than detailed routing fills
with ease, worst at the upper corners of the channels (SRAM address and write-data pins) and under the
write-port pins on the south edge. In lane-route-c the second round of repair on incremental routes
raised the tracks over 115% of that measure from 15,279 to 34,049, and detailed routing stopped with
88,687 violations. lane-route-d made one round and then routed every net afresh. Its detailed route
closed, but routed repair left hold at -0.4 ps at FF after ten rounds, each changing only a few cells in
the crowded rows, and the run was stopped. The flow keeps the steps of lane-route-b, which repeat exactly
at four threads, and adds one round for the scan_en tree (lane-route-e).

The sign-off run on lane-route-b failed only on slew: 77 pins of the scan_en tree (buffer inputs, SE pins
of ``s2_word`` and clock gates) at up to 377 ps against the 320 ps limit at SS. scan_en is held constant
in both modes, and the layout tool neither reports nor repairs slews on such nets. For one last routed
repair the case analysis is lifted and the port's paths are left untimed, so that only the limits count:

::

   [INFO RCX-0910] Routed: setup slack 3.042, total 0.000, hold slack 5.088, pins at or over limits 79.
   [INFO RCX-0911] Round 1 kept: setup slack 3.515, total 0.000, hold slack 4.566, pins at or over limits 0.

Clock tree
----------

The register tree uses BUFx4f to BUFx12f (LVT) with sink clusters of 20 within 10 um. Larger clusters put
leaf buffers at the mouths of the channels, which drove read registers 40 um up the channel with clock
slews near 90 ps at SS. The hold cells HB1xp67 to HB4xp67, which the platform's bar on ``*xp*`` names
takes out, are freed for hold repair: the hold cells fell from 4,100 to about 2,500 to 2,900.

.. list-table:: SRAM clock advance over the registers' mean arrival (ps)
   :header-rows: 1

   * - Run
     - Pair 0 at SS
     - Pair 1 at SS
     - Pair 2 at SS
     - Pair 0 at FF
     - Pair 1 at FF
     - Pair 2 at FF
   * - lane-route-b
     - 76.6
     - 117.6
     - 75.2
     - 41.0
     - 65.6
     - 39.4
   * - lane-route-c, d (sized buffers)
     - 97.7
     - 95.4
     - 95.7
     - 49.2
     - 55.9
     - 47.2

In lane-route-c and d the buffer of each pair was sized for the advance as well as its tap chosen. That
step went with the flow of lane-route-b, so the final lane (lane-route-e) has the advance of lane-route-b.
Hold into the SRAMs is met at both corners all the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree, setup at SS (ps)
     - Global route (ps)
     - Routed, setup at SS (ps)
     - Hold at FF (ps)
     - Router violations
     - Hold cells
   * - lane-route-a
     - 38.8
     - -193.8
     - not routed
     - 
     - 
     - 2,987
   * - lane-route-b
     - 38.4
     - -106.2
     - 3.0
     - 5.1
     - 0
     - 2,600
   * - lane-route-c
     - 29.8
     - -39.2
     - -11.0
     - 3.4
     - 88,676
     - 2,891
   * - lane-route-d
     - 29.8
     - -68.3
     - 1.8
     - -0.4
     - stopped
     - 2,891
   * - lane-route-e
     - 38.4
     - -106.2
     - 3.5
     - 4.6
     - 0
     - 2,600

The final lane (lane-route-e, filled) times at +3.5 ps setup at SS and +4.6 ps hold at FF (+16.2 ps at SS)
in the functional mode. In the shift mode hold is the same and setup has 7.47 ns to spare. The design area
is 14,142 um2 (58% of the core).


Two later tries
---------------

The first top clock tree run showed each ``reqN_ready`` port 60 to 100 ps late at SS: the band station's
ready register hangs on the lane's north request pin through a 120 um wire, and the request nets are left
plain, so the lane's small output cell drives that wire. lane-route-f added a copy of ``req_ready`` on
the south edge for the station (``stat_ready``). One more pin and its register copy changed the placement
enough that detailed routing ended at 92,490 violations (shorts on M2 to M6, most in the bottom band
between 100 and 150 um), after a global route with no overflow:

::

   [WARNING DRT-9910] 92498 violations are left after 3 rounds; this layout does not close.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short            10432      0   1841      0   5897      0   9509      0 335156   (round 1)

lane-route-g kept a quarter of every layer's tracks back from the global router, as the platform's own
flow does. The first round of repair on global routes then left an overflow of 21,609, the second
47,398, and setup fell from -71 to -294 ps, so that run was stopped. Both tries confirm what lane-route-c
showed: the lane is routed with little room, and small changes of the netlist decide whether detailed
routing closes. The RTL and the flow went back to lane-route-e, which repeats exactly (the rebuild on
this session's machine gave +3.5 ps setup, +4.6 ps hold and no violation again), and the request ready
timing is left open at the top (signoff/pending). A lane with more routing room, from a lower start
utilization or wider channels, is the fix to make before the lane is changed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route (ps)
     - Routed, setup at SS (ps)
     - Router violations
   * - lane-route-f
     - ``stat_ready`` on the south edge
     - -16.9
     - -6.0
     - 92,490
   * - lane-route-g
     - as f, a quarter of the tracks kept back
     - -293.5 after round 1
     - stopped
     - 

Why the lane's routing was fragile
----------------------------------

The copy of ``req_ready`` came back for design review row 25, this time in the gap east of the clock
pin, so that every other pin kept its place (lane-route-h, commit ``d48d63a``). Detailed routing ended at
83,931 violations again. Its first global route had no overflow at all:

::

   Total          3059124       1028714           33.63%             0 /  0 /  0

The two rounds of repair on that route then left 5,081 and 4,031 overflowed edges, and setup on the global
routes went from -52.2 to -106.9 ps while they did. lane-route-e had left 4,274 and 4,661 and still routed
clean, so the lane closed or failed on how the detailed router met that overflow, not on its pins. Routed
straight from the first global route, the same placement of lane-route-h went from 14,860 violations to
0 in the router's first minute, and repair on the extracted wires closed setup and hold (lane-route-i).
Both levels now leave repair to the routed layout (commit ``a4ffb6f``).

The sign-off subset on lane-route-i read -3.8 ps of setup (``req_key[23]``) and -0.6 ps of hold, and found
``wr_nh[7]`` meeting a gate with no buffer: setup repair in placement had rebuilt that port's buffer into
its cone. The routed repair now aims at 10 ps of setup and 8 ps of hold, and the nets between the ports
and their buffers are fixed after ``buffer_ports`` (lane-route-k). The request inputs then got the top's
margins, described in *Top clock tree and routing* (lane-route-l and lane-route-m).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route (ps)
     - Router violations
     - Flow, setup / hold (ps)
     - Sign-off, setup / hold (ps)
   * - lane-route-h
     - ``stat_ready`` beside the clock pin
     - -106.9 after 2 rounds
     - 83,931
     - 
     - 
   * - lane-route-i
     - as h, no repair on global routes
     - -52.2
     - 0
     - 2.3 / 4.2
     - -3.8 / -0.6, ``wr_nh[7]`` unbuffered
   * - lane-route-j
     - routed repair aims at 10 / 8 ps
     - -52.2
     - 0
     - 2.3 / 7.1
     - 4.3 / 4.7, ``wr_nh[7]`` unbuffered
   * - lane-route-k
     - port nets fixed after buffering
     - 
     - 0
     - 2.1 / 8.1
     - 5.4 / 2.8
   * - lane-route-l
     - request inputs from 30 ps early
     - 
     - 0
     - 5.1 / 8.2
     - 5.1 / 3.7
   * - lane-route-n
     - a BUFx4f at every port
     - 
     - 0
     - 5.0 / 8.0
     - 4.8 / -1.6, seven scan paths
   * - lane-route-o
     - as n, ECO: seven launch flops to RVT
     - 
     - 0
     - 5.0 / 8.0
     - 4.8 / 1.9
   * - lane-route-p
     - request inputs from 45 ps early
     - 
     - 0
     - 8.5 / 5.8
     - 24.5 / 0.7, IR 0.44% (VSS)
   * - lane-route-q
     - a supply pair at each row end beside an SRAM
     - 
     - 0
     - 9.3 / 4.6
     - 4.6 / 2.3, IR 0.25% / 0.34%
   * - lane-route-r
     - request inputs by 500 ps, ECO: eighth flop to RVT
     - 
     - 0
     - 7.9 / 8.1
     - 11.4 / 0.5, IR 0.28% / 0.24%

Sign-off figures of lane-route-i and lane-route-p to r come from whole runs, the others from ``--only
slack,electrical,corners,parasitics``. Every run is at seven threads; IR is VSS / VDD against the lane's
0.4% share.

Port buffers (lane-route-n). The top missed setup at its request ports because the lane's timing view
gave its request pins up to 304 ps of setup at SS (lane-route-l). Inside the lane the path from
``req_key[7]`` to ``s0_request[7]`` ran through the port buffer that buffering had picked by itself, the
smallest buffer of the library, which is the hold cell HB1xp67. It drove 15.7 fF of wire with 293 ps of
slew, and two INVx1 that repair had added carried it on (448 ps from the pin to the register at SS).
Every port now takes a BUFx4f. The worst request pin's setup in the SS view is 258.6 ps (``req_key[44]``),
and ``req_key[22]``, the top's worst port, went from 292.8 to 242.6 ps.

ECO (lane-route-o). Sign-off read lane-route-n 1.6 ps short of hold at FF on seven scan paths into
``u_glean.g_entry[0]``, whose clock gate clocks its flops about 30 ps after their neighbours, where the
flow's own extraction reads +8.0 ps. The ECO stage (``flow/hte_lane/eco.tcl``) takes each launch flop of
those misses to the next slower threshold voltage in place, from LVT to RVT, which keeps the footprint and
the routed wires. ``scripts/eco/hold_swaps.py`` writes the list (``flow/hte_lane/eco_swaps.tcl``) from the
sign-off run's timing tables and keeps the flops of the list before; its damaged-input test is
``tests/hold_swaps_bad.sh``. The swap moves no cell or wire, but the arcs of 21 pins of the timing views
change (20 ``gl_*`` outputs and ``wr_key[121]``, by a few hundredths of a ps where the tables were
compared), so the top is built again on them.

Request margins (lane-route-p). Flat timing of the whole design on top-eco-b read hold at FF 5.4 ps short
on request bits into lane 3 (``req3_key[69]`` to ``u_lane3/s0_request[69]``), where the top's sign-off
through the lane's views read +1.8 ps: 7.2 ps apart. These ports stand on the lane pins, so only the lane
can pad them. The lane now takes request data from 45 ps before its mean clock arrival (was 30).

Row-end straps (lane-route-q). Sign-off's IR check failed lane-route-p on VSS, 0.44% (3.08 mV) against
0.4%, at ``clkbuf_6_0__f_clk`` (41.47, 106.38) um. The drop rose along the rail from 2.19 mV at x = 40.4 um
to 3.08 mV at the row end, 42.06 um, beside SRAM 1: the rows stop 2 um short of each SRAM, and the last M5
pair lay 1.8 um inside that row end, so the current of the cells there ran along the 18 nm M1 and M2
rails to it. The lane's own-check drop (0.597% at 1.25 times the virus power on lane-route-o) was worst at
the same place. ``flow/hte_lane/pdn.tcl`` now puts one more VDD and VSS pair next to each row end beside
an SRAM whose last pair lies more than 0.6 um inside it, on the nearest place clear of the regular pairs
(8 pairs). Sign-off's drop fell to 0.25% on VSS and 0.34% on VDD, and the lane routed clean.

Request setup budget (lane-route-r). Built on lane-route-q, the top (top-route-n) missed setup at the
request ports by 16.7 ps in the flow (``req4_key[22]``), where the lane read +26.9 ps for the same pin at
its 450 ps budget: the top's long clock paths carry its on-chip variation (launch from the top's mean
arrival at 765 ps late, capture at the lane pin at 436 ps early), 43.6 ps more than the lane's own view
of the pin. The lane now takes request inputs by 500 ps. Its whole sign-off missed hold at FF by 4.5 ps on
one scan path (``u_fifo.g_entry[1].stored[55]`` to ``u_fifo.g_entry[7].stored[55]``), and the ECO list
took that launch flop to RVT as well. lane-route-r with it passes whole, recorded (setup +11.4 ps, hold
+0.5 ps, 33.37 mW).

