Host table engine integration
=============================

The host table engine (``hte``) is a hard block in ASAP7 for a 1.0 GHz core clock. It is a strip with
the eight lanes (``u_lane0`` to ``u_lane7``, west to east) against its north edge, a band of register
stations along its south edge, a west block with the learning logic and the APB slave, and a 12 um east
block with the release registers. You place it as one macro. Its GDS already holds the eight lanes, and
you need the lane's own views (``hte_lane``) only to time or check the block hierarchically. What the
ports do is given in the *Host table engine interface*, and the design behind them in the *Host table
engine specification*.

The block is not signed off at the top as it stands. Read `Known limits and open items`_ before you take
any figure below as final.

Release 1.2 changes the retry timers of the pending-key CAM (*Host table engine interface*, Retry
timing) and bounds the waits at the lane's glean port and at three of the CAM's picks (Neighbour
learning, Error correction, Latencies), by ECOs on the routed lane (lane-route-r) and top (top-eco-e)
of release 1.0. The ECO'd lane (lane-eco-5) and top (top-eco12-19) keep the outline, the ports with their
pins and pin order, the place of every cell that they did not replace, and the clock tree apart from the
new registers and their clock leaves (at the top also their branch buffer), which sign-off's frozen check
confirms at both levels. The lane's
LEF is release 1.0's, byte for byte. The placement, pin and clock figures below are therefore those of
release 1.0, and `Known limits and open items`_ gives those that the ECOs moved.

Placement
---------

The height is fixed at 139.86 um by the abutment with the next-hop block to the south, which takes the
results. The ingress pipelines lie to the north and drive the requests. Place the block unrotated, with
its south edge on the next-hop block, because every pin position in the hand-off is given for that
orientation.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``hte``, outline at RTL freeze
     - 1,814.832
     - 139.860
     - 253,822
   * - ``hte`` as routed in top-eco-e
     - 1,801.440
     - 139.860
     - 251,949
   * - ``hte_lane`` (lane-route-r)
     - 204.768
     - 119.880
     - 24,548

The top is 139.86 um tall, as the abutment requires, with a 20 um band and 4.32 um channels, and routes
with no router violation (top-eco-e). Take the size from the ``SIZE`` line of the block's LEF in each
hand-off rather than from this table.

The block routes signals on M2 to M7 and uses M8 and M9 for its supply straps only. Its abstract
obstructs M1 to M9 over the whole strip, so no wire of yours can cross it.

Pins
----

The request pins stand on the north edge above their lane, and the result pins and the lane's scan chain
pins on the south edge below it, all on M5. The other interfaces use the west and east ends on M4. A
budget is the external delay that the constraints allow on your side of the path, input delay for an input
and output delay for an output, measured from the clock edge at the block's registers. Every input goes
into a register and every output comes from one, except ``sol_ready``, which loads the solicitation
register directly.

.. list-table:: ``hte`` pins by interface
   :header-rows: 1
   :widths: 22 30 16 8 10 14

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Budget
   * - Requests, lane ``N``
     - ``reqN_valid``, ``reqN_vrf``, ``reqN_ipv6``, ``reqN_key`` in, ``reqN_ready`` out
     - north, above lane ``N``
     - M5
     - 143 a lane
     - 400 ps, ``clk``
   * - Results, lane ``N``
     - ``resN_valid``, ``resN_kind``, ``resN_nh`` out
     - south, below lane ``N``
     - M5
     - 16 a lane
     - 400 ps, ``clk``
   * - Core clock
     - ``clk``
     - south, middle
     - M5
     - 1
     - 
   * - Replies
     - ``rpl_*`` in, ``rpl_ready`` out
     - west
     - M4
     - 156
     - 550 ps, ``clk``
   * - Solicitation requests
     - ``sol_*`` out, ``sol_ready`` in
     - west
     - M4
     - 143
     - 500 ps, ``clk``
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - west
     - M4
     - 84
     - 5 ns, ``pclk``
   * - Reset and test
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - 34
     - see below
   * - Scan, lane ``N``
     - ``scan_in[16 + 8N + k]`` in, ``scan_out[16 + 8N + k]`` out (``k`` = 0 to 7)
     - south, below lane ``N``
     - M5
     - 16 a lane
     - see below
   * - Releases
     - ``rel_*`` out
     - east
     - M4
     - 157
     - 450 ps, ``clk``

That makes 1,144 pins on the north edge, 257 on the south edge, 417 on the west edge and 157 on the east
edge, which is what the pin list of the top-eco-e layout shows. ``rst_n`` and ``presetn`` are
asynchronous. Each is bounded to one core period up to its synchronizer and has no hold check.
``scan_en`` is static, 0 in functional mode and 1 in scan shift. The scan ports have 2 ns in both modes
and, in functional mode, ten core cycles by multicycle paths.

The lane's pins matter only inside the block, where the top connects them. Its 143 request pins are on
the north edge and its other 357 pins on the south edge, all on M5. Each request and result port of the
block stands on its lane pin, with no wire or cell of the top between, and the lane buffers these pins
itself. ``req_ready`` and ``res_*`` have 450 ps, ``req_*`` 500 ps, and the request inputs also take data
up to 45 ps before the lane's mean clock arrival. Every other port has 300 ps, because it talks to a band
station a few tens of microns away; among them ``stat_ready``, a copy of ``req_ready`` on the south edge
that the station reads. The scan ports have 300 ps in functional mode and 2 ns in scan shift.

Every pin with its position, layer and budgets in both modes is in the pin list of the hand-off
(`Hand-off`_).

Clock
-----

``clk`` enters at the middle of the south edge. A balanced trunk in the band drives each lane's clock pin,
at the middle of the lane's south edge, with equal delay, and the band stations next to a lane are
clocked to match the lane's registers. The west block has its own branch of repeaters from the clock pin,
and the lanes' trunk is delayed behind its root to match the west block to lane 0. ``pclk`` enters at the west end and serves the APB slave alone.
It is asynchronous to ``clk``, so no relation between the two is needed.

Build your clock tree to reach your registers on the block's paths at the block's insertion delay, because
the budgets start at the block's registers. The figures below are the mean clock arrivals of the routed
top of top-eco-e, midway between early and late, on the parasitics of its whole sign-off run: to the
top's registers as the hand-off's views give them, to the lane clock pins as the clock-group report
(``scripts/clock_groups``, on the routed top) gives them at SS and FF, and the lane's own figures from its
views (lane-route-r). The clock-group report runs at SS and FF only, so the lane pins have no TT figure.
The hand-off gives each level's mean arrival per corner in its ``.arrival`` files.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Corner
     - ``clk`` to the top's registers
     - ``clk`` to the lane clock pins
     - Lane clock pin to the lane's registers
     - Run
   * - SS
     - 683.0
     - 437.2 to 461.8
     - 278.2
     - top-eco-e, lane-route-r
   * - TT
     - 534.0
     - not measured
     - 203.0
     - top-eco-e, lane-route-r
   * - FF
     - 448.5
     - 278.2 to 300.5
     - 161.3
     - top-eco-e, lane-route-r

Reset
-----

The two resets are independent. ``rst_n`` resets the core and ``presetn`` the APB slave alone, and the
core goes on working through an APB reset.

To reset the core, hold ``rst_n`` low for at least 16 cycles with ``clk`` running. The pin is synchronized
at the west end and pipelined along the strip, so lane ``N`` enters and leaves reset ``N + 1`` cycles
after the top. After ``rst_n`` rises the sequence is as follows:

1. The top leaves reset about 18 cycles later, because it holds its reset for 16 cycles after the
   synchronizer.
2. Each lane clears its table (256 cycles) and raises ``reqN_ready`` when it is done, ``276 + N``
   cycles after the rise, or one more, because the pin is synchronized. A request before that is not
   taken.
3. ``rpl_ready`` rises 10 cycles after ``req7_ready``.
4. APB accesses reach the core once the synchronized core-ready flag is high. Until then they end at once
   with ``apb_pslverr``.

The reset forgets every pending key, while the buffer manager may still hold packets parked for them. The
first release after every core reset, including the first one after power-up, is therefore a flush
(``rel_valid`` and ``rel_flush`` at 1, ``rel_drop`` at 0, key and next hop at 0), and no other release
comes before it. It leaves 9 cycles after ``rpl_ready`` rises. On a flush, drop every packet that you
parked for this block.

APB and interrupt
-----------------

The slave is APB3 with 32-bit registers, clocked by ``pclk`` at 100 MHz. Each access is carried to the
register file in the ``clk`` domain by a four-phase request and acknowledge handshake through two-flop
synchronizers, with the address and data held until the acknowledge returns, so at 100 MHz an access
takes 6 ``pclk`` cycles of access phase, including the one with ``apb_pready``, and a refused one 3. Other
clock ratios change the count. The crossing paths are bounded to one core period in the
constraints instead of being cut. The sign-off configuration lists the handshake levels and the held
address, data and read data as crossings, and the crossing check passes 6 of 6 items with them on the
netlist of the top's whole sign-off run (*Sign-off runs*).

``apb_irq`` is active high and a level. It is computed in the ``clk`` domain, synchronized, and registered
again in the ``pclk`` domain, so it follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` a few ``pclk``
cycles later. The register map is in the *Host table engine interface* (section Registers).

Scan
----

The design is fully scanned in 80 chains, each within one clock domain and one level, from ``scan_in[k]``
to ``scan_out[k]``. In scan shift ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_out`` carries a
value only while ``scan_en`` is 1. The SRAMs are neither enabled nor written during a shift, so a shift
keeps the table.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 14 40 28

   * - Chains
     - Clock
     - Flops of
     - Length
   * - 0 to 7, 9 to 14
     - ``clk``
     - the top
     - 796 or 797
   * - 8
     - ``clk``
     - the top, with the 95 registers of release 1.2's ECO at its end
     - 892 (797 in release 1.0)
   * - 15
     - ``pclk``
     - the top's APB slave
     - 92
   * - ``16 + 8N + k``
     - ``clk``
     - lane ``N``, its chain ``k``
     - 885 or 886; chain 4, with the lane ECO's 2 registers, 888

The lengths are those of the ECO'd top (``build/hte_eco/scan_chains.txt``, walked in its own database)
and of lane-route-r, 68,817 flops in all. Some chains
invert, and the scan report of the hand-off marks them and gives each chain's flops in shift order. A scan
shift simulation passed through every chain of both levels on the routed netlists (*Sign-off runs*,
section Own checks).

Power
-----

Bumps at 50 um pitch over the whole strip feed the block. The first stands at (25, 25) um from the lower
left corner, and a bump is VDD where its column and row indexes add up to an even number and VSS
otherwise. Each bump feeds the M9 straps of its net under its 16 um pad, so your bump map must put a bump
of the right net on every site of that grid inside the block. The routed top of top-eco-e has 108
sites, 54 VDD and 54 VSS.

Inside the block, M9, M8 and M7 straps run over the whole strip, the lanes' supply pins are their M6
straps, and every row has M1 and M2 rails. The block's LEF shows the supply pins only as stubs at its
edges, and the M9 straps under the bumps lie in its obstruction. Take the bump sites from the bump plan of
the hand-off, which also checks every feed point of the sign-off configuration against the straps.

The static IR drop limit is 3% of 0.7 V per rail at 1.25 times the power of the virus run, which is 2.4%
(16.8 mV) at the virus power. The two levels share it:

.. list-table:: IR drop shares at the virus power
   :header-rows: 1
   :widths: 20 40 20 20

   * - Level
     - Path
     - Share
     - Drop
   * - top
     - bumps to the lane pins
     - 2.0%
     - 14.0 mV
   * - lane
     - lane pins to its cells
     - 0.4%
     - 2.8 mV

The analysis takes every bump as an ideal source, so the shares do not include any drop before the bumps.
The lane's sign-off measured 0.24% on VDD and 0.28% on VSS at the virus power (lane-route-r). The
project's own analysis (``scripts/ir_drop final``) at 1.25 times the virus power, bumps to cells over both
levels, reads 1.23% on VDD (lane 0.357% and top 0.869%) and 1.31% on VSS (0.423% and 0.887%) on
top-eco-e, within the 3% limit and with the lane's part under the 0.5% that its share gives at 1.25
times. The drop maps are in ``runs/ir_final_*.png``.

For your power budget, the lane's sign-off gives 33.37 mW for one lane in the virus run at TT, 17.02 mW of
it in the SRAMs (lane-route-r). The standard cells of the whole design draw 128.8 mW in the virus run and
104.2 mW in the sustained workload at TT on the routed netlists with the sign-off parasitics (ratio 1.236,
top-eco-e), and the 48
SRAMs about 135.6 mW. SRAM power is an estimate, because the macro has a typical timing and power view
only.

Timing views
------------

The hand-off gives a LEF abstract and Liberty timing models at SS, TT and FF for both levels, in
functional mode. Each model was written in a session of its own corner, from the functional constraints
without the driving cells on the inputs, which the model would otherwise count into every arc. A model
carries its level's own clock tree inside its arcs.

The lane's views are written from the routed lane (lane-route-r) on its extracted wires. Its abstract
opens a window in its M5 cover at each edge pin, so that the top's router reaches the pins. The top was
placed, routed and timed on them, and the macros check of the top's whole sign-off, which compares the
lane's LEF, Liberty view and model with one another and with the layout, passed 7 of 7 items. The top's views are written by the hand-off from the final
database. They take the parasitics of the top's whole sign-off run where it wrote them and estimate the
wires from placement otherwise, and the hand-off's manifest says which. The model leaves out the
multicycle paths that end at ``scan_out``, so those arcs are one cycle in the model where the constraints
allow ten.

Flat timing (``make flat-timing``) times the top with every lane cell by cell on both sign-off runs'
netlists and parasitics. On top-eco-e with lane-route-r it passes in both modes: setup +10.6 ps at SS,
hold +11.3 ps at SS and +0.5 ps at FF, the last inside the lanes, where the lane's own sign-off reads the
same figure; every path across a lane's edge meets, by +3.0 ps at FF at worst. Sign-off and flat timing
both take the port budgets from the mean clock arrival of the registers, but sign-off sees only the
top's registers through the lane's views, and flat timing every register, most of them in the lanes, so
flat timing reads hold on input ports into the west block up to 9.5 ps worse; the top's ECO aims at a
12 ps hold margin on port-started endpoints for that, with a smaller hold step where setup is short.

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff/``, one folder a level, after it
has built both levels to GDS. The parasitics come from the whole sign-off runs in ``build/signoff/``
(``HANDOFF_SIGNOFF`` names another folder), and the target fails, with each missing input named, when any
input is missing or damaged. ``make handoff RECORD=1`` also copies a complete manifest into
``runs/handoff_manifest.txt``.

.. list-table:: Files of one level
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout (the top's holds the eight lanes)
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, functional mode
   * - ``LEVEL_ss.arrival``, ``_tt``, ``_ff``
     - mean clock arrival of the level's registers behind its clock pin (ps)
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the whole sign-off run
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, with the files they source written in
   * - ``LEVEL.def``
     - final layout as DEF
   * - ``LEVEL_pins.txt``
     - every pin with its edge, position, layer and budgets in both modes
   * - ``LEVEL_scan.txt``
     - every chain with its ports, length, clock and order, and the shift settings
   * - ``LEVEL_power.txt``
     - supply pins, and for the top the straps under the bumps and the bump plan
   * - ``hte_power_sources.toml``
     - bump feed points of the sign-off configuration (top only)

``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256 digest, and the commit it was
made from. An incomplete hand-off still gets a manifest, which then says so at its head and names what
failed. The flattened constraints still source the sign-off command's helper for the budgets against the
mean clock arrival, because it is not part of the repository. The lane's sign-off run wrote one
extraction for all three corners, so its three parasitic files are the same, and the manifest notes that
too.

Known limits and open items
---------------------------

Release 1.0 was made from a clean checkout of commit ``090f85f`` (*Sign-off runs*, Release 1.0). The
lane passed its release bars. The top's release run passed every check but the two tool rows below,
which the release bars allow nothing to leave open. Flat timing, the IR drop over both levels, the power
ratio and the other own checks pass on the same data. Each item below is listed in ``signoff/pending``
or in the README.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - port buffers at the request and result ports
     - sign-off counts the 1,144 ports that stand on lane pins as unbuffered; the lane buffers each pin
       itself (tool row, the abutted-port check stands in)
     - top sign-off, ``make abutted-ports``
   * - parasitics of the same 1,144 nets
     - no wire to extract, since the port's shape overlaps the lane pin (tool row)
     - top sign-off
   * - top mutant 100, the reset value of station 6's ``ready_out`` stuck at 1
     - survives the bench, because lane 5 holds ``req_ready`` low through its table clear until after
       station 6 leaves reset, so the value never reaches a port
     - ``--only bench,mutants`` on ``2df71a9``

For release 1.2, the ECO'd lane (lane-eco-5) is signed off (SIGNOFF PASS in a whole run). The ECO'd top
(top-eco12-19) has had no whole sign-off run, so release 1.2 is not signed off. Its new registers hang on
15 leaves under a branch buffer of their own on the ungated tree that feeds the clock gates, clocked
within 10.5 ps of the mean arrival at SS in sign-off's timing; its slack check passes (setup +1.0 ps at SS, hold +1.4 ps at FF),
and flat timing passes with hold +1.4 ps at FF. The reply inputs keep only a few picoseconds either way,
as in release 1.0. ``make handoff-eco`` collects the hand-off views of release 1.2, but they are not
those of a signed-off layout.

These limits hold by design. The SRAM has a typical view only, which timing derates by 10%, and its power
is an estimate. A copy of the table holds 3,072 IPv4 hosts, the low end of the accepted range. The routed
design has 358,181 cells besides taps (384,915 with them, top-eco-e and lane-route-r) against the
209,000 of the requirement's estimate. Both levels are routed in detail from their first global route, because repair on global routes
left overflow that decided by chance whether detailed routing closed.
