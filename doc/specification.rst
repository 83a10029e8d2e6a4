Host table engine specification
===============================

The host table engine (HTE) is the host-table lookup and neighbour-learning
block of a layer-3 switch, built in ASAP7 for a 1.0 GHz core clock. It serves
eight ingress pipelines of 600 Gb/s, each of which needs one host lookup per
packet, 893 Mpps at the minimum packet size. Each pipeline has a lane of its
own with a full copy of the host table, so the eight lookups of a cycle never
compete. The top learns unresolved neighbours through the CPU, installs the
replies into all eight copies at once, and tells the buffer manager when the
packets it parked for a key can go.

The block is built as two levels: the lane partition ``hte_lane``, hardened
once and placed eight times (``u_lane0`` to ``u_lane7``, west to east), and
the top ``hte``. What you see at the ports and registers, with every rule a
testbench needs, is given in the *Host table engine interface*, and this
document does not repeat it.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - levels
     - ``hte`` (top), ``hte_lane`` (partition)
   * - clocks
     - ``clk`` (core, 1.0 GHz), ``pclk`` (APB, 100 MHz, asynchronous to
       ``clk``)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), active low and asynchronous at
       the pins
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - sizing parameter
     - ``BUCKET_WORDS``, words per bucket per way, 3 (set at the first
       synthesis count), accepted 3 to 5
   * - wrappers
     - ``hte_sram`` (ASAP7 ``fakeram_256x128``), ``hte_clock_gate`` (ASAP7
       integrated clock gate), ``hte_sync`` (two-flop synchronizer)

Lane
----

Pipeline
~~~~~~~~

A lane takes one key per cycle and returns its result six cycles later,
always. The requirement allows up to eight.

.. list-table:: Lane stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - request register at the north pins
   * - L1
     - IPv4 masking of address bits 127:32, both hashes, and the SRAM
       address, enable and write controls, from the lookup or, in an idle
       slot, from the write engine
   * - L2
     - SRAM read, with every 128-bit word registered next to its macro, and
       the subnet match
   * - L3
     - SEC-DED syndrome and correction of every word
   * - L4
     - compare of every slot (at three words, 6 IPv4 half-words and one IPv6
       pair per way), next hop of the first hit, ECC report capture
   * - L5
     - result select (hit, glean, glean-not-queued or miss) and the glean
       queue check and update
   * - L6
     - result register at the south pins

The SRAM outputs go straight into registers because the macro has only a
typical timing view, which sign-off derates by 10%. Keeping the macro's
read path alone in its stage leaves room for that derate.

Table organisation and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds ``2 x BUCKET_WORDS`` macros of 256 x 128 bits. Macro ``way x
BUCKET_WORDS + word`` holds word ``word`` of every bucket of its way, with the
bucket index as address, so one lookup reads every macro in the same cycle at
two addresses (``h0`` for way 0, ``h1`` for way 1). A word holds two IPv4
entries, or half of an IPv6 entry, under an extended Hamming (128,120) code.

The capacity of one copy is ``2 x 256 x 2 x BUCKET_WORDS`` IPv4 hosts: 3,072,
4,096 and 5,120 at three, four and five words. An IPv6 host takes the place
of four IPv4 hosts. The stored format, the hashes and the decision rules are
given in the *Host table engine interface* (sections Table format, Hashes and
Lookups).

Glean queue and subnet table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps its connected subnets in a 16-entry table of flops, written
by the SUBNET command. A key that misses the table but matches a subnet is
queued in the lane's 4-entry glean queue, unless it is already queued or the
lane is writing it. The queue drains over the glean bus. The lane's glean port
also carries read responses and ECC reports. After a report, a waiting report
goes again only once a glean has been taken or the port has stood empty, while
a glean is queued, so a bad word in a busy bucket leaves the gleans at least
every second load. The rule is decided from registers alone, which keeps the
queue's pick and the purge compare out of its timing. When the queue is
full, the result is glean-not-queued (GNQ): the buffer manager must not park
the packet, because no release will come for it.

Write engine and idle slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes use idle slots only, cycles in which no lookup reaches L1. At the
packet rate a lane looks up 893 times in 1,000 cycles, so 107 cycles in
1,000 (10.7%) are idle slots. A lookup never waits for a write.

The write engine takes commands from an 8-entry write FIFO. An IPv6 install, a
whole-word write and a read each take one idle slot. An IPv4 install or delete
is a read-modify-write, because the check bits cover both halves: its read
takes one idle slot and its merged write a later one. The engine overlaps the
write of one command with the read of the next when the two use different
macros. The merged word of a read-modify-write is ready 5 cycles after its
read, so when idle slots are at least 5 cycles apart (at 893 Mpps they are 9
to 10 apart), a steady stream of commands puts a write and the next read into
nearly every idle slot. A read is never overlapped with a write to its own
macro, so a read always sees the words that earlier commands wrote. The
install unit places consecutive installs in different macros where the bucket
allows, to keep that overlap possible.

A lane reports ``wr_done`` for a command once its write is in the macro and
every lookup that read the old word has left the result register. On taking
an install or PURGE into its FIFO, the lane removes the key from its glean
queue and queues no glean for it until that ``wr_done``.

After reset the write engine clears every word of every macro to zero, all
macros together, which takes 256 cycles, and clears the subnet table, the
glean queue and the FIFO. ``req_ready`` stays low until the clear ends.

Top
---

The west block holds the APB slave and its crossing, the reply input register,
the pending-key CAM with its timers, the solicitation output register, the
drop-release queue and the install unit with its occupancy map. The band under
the lanes holds one register station per lane for the broadcast pipeline, the
acknowledge path and the glean bus, along with the reset pipeline and the
clock trunk. The east block holds the release output register. The RTL splits
the top into ``hte_learn`` (reply, CAM, solicitation, drop-release queue,
install unit) and ``hte`` (everything else).

APB and crossing
~~~~~~~~~~~~~~~~

The APB slave is the only logic in the ``pclk`` domain. It carries each
access to the register file in the ``clk`` domain with a four-phase request
and acknowledge handshake through ``hte_sync``, and holds the address and
data stable while the handshake runs. A core-ready flag crosses the other
way, so that while the core is in reset or clearing, the slave ends accesses
at once with ``apb_pslverr`` instead of waiting on a core that cannot answer.
The core side takes an access only while core-ready is high, so nothing is
written during the table clear. The APB pins are registered first, and a
normal access takes about 6 ``pclk`` cycles. The interrupt is computed in the
``clk`` domain, synchronised, and registered again in the ``pclk`` domain.

Pending-key CAM
~~~~~~~~~~~~~~~

The CAM has 16 entries in flops. Each holds the key {VRF, IPv6 flag,
address}, the next hop of the reply, a retry count, a 16-bit timer and the
4-bit tick scale that the timer counts in. In one
cycle the registered reply key and the registered glean key are both matched
against all 16 entries, and the reply is also compared with the glean of the
same cycle.

.. list-table:: CAM states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Left when
   * - FREE
     - A glean matches no entry. The entry takes the key and goes to REQUEST,
       or to INSTALL if the reply of the same cycle carries the same key.
   * - REQUEST
     - The solicitation request transfers on ``sol_*``: WAIT, timer started.
       A reply for the key: INSTALL.
   * - WAIT
     - A reply for the key: INSTALL, with priority over the timer. The timer
       reaches 0: REQUEST again, or after ``RETRY_LIMIT`` requests a drop
       release and FREE.
   * - INSTALL
     - The install command has been sent and every lane has reported
       ``wr_done`` for it: forward release with the reply's next hop, and
       FREE.

Inside the RTL, INSTALL has three sub-states: waiting for the install unit,
command issued, and release pending. The entry becomes FREE when its forward
release is loaded into the release register at the west end. Gleans and
replies take effect one at a time in the order they reach the CAM, a glean
before a reply of the same cycle, because the key of the glean being acted on
is compared with the next cycle's keys as well. A glean that matches any entry
is absorbed. A reply that matches no entry or an entry in INSTALL is dropped
and counted. A glean that finds no free entry is dropped, counted, and a drop
release is queued for its key.

Two rules close hazards found in review. A reply moves an entry from REQUEST
as well as from WAIT, because the CPU can answer before the request has been
taken from ``sol_*``, and an entry stuck in REQUEST would never be installed.
A transfer on ``sol_*`` changes the entry only if it is still in REQUEST,
because the request offered on the pins stays there until taken, even after
the reply has arrived, and must not pull an entry out of INSTALL or act on a
reused entry.

Three picks take the CAM's entries in turn: the solicitation offer (entries in
REQUEST), the install unit (INSTALL) and the retry drop (entries at the retry
limit whose timer has run out). The first candidate above the entry taken last
goes next, and the lowest candidate goes when none is above it, so a candidate
waits for at most 15 others of its kind, however fast entries free and fill
again. The solicitation offer reads the entry taken last from ``sol_entry``,
which keeps ``sol_ready`` out of the turn, and the other two keep it in a 4-bit
register. The turn adds a second find-first and a select ahead of each key
multiplexer. The forward release keeps its lowest-first pick. Forward releases
go first in the broadcast pipeline and need no credits, so the release
register takes one every second cycle, while at most nine installs can end in
a burst and then one every third cycle. A forward release is therefore loaded
within 54 cycles of its last ``wr_done``.

Retry timers
~~~~~~~~~~~~

Release 1.0 counted the timers in core cycles, so no wait could exceed 65,535
cycles (65.5 us). The CPU answers a solicitation request through its software
in milliseconds, and a reply after the key was dropped is discarded. Release
1.1 counts the timers in ticks of one shared prescaler, a free-running 15-bit
counter that the core reset clears. An entry with scale ``S`` ticks in the
cycles in which the low ``S`` bits of the prescaler are all ones, so its ticks
are exactly 2^S cycles apart, and at ``S`` = 0 every cycle is a tick.

When an entry enters WAIT it takes the count and the scale of
``RETRY_TIMEOUT`` from one register stage, which loads them together. The
timer starts at ``COUNT`` - 1 at scale 0, as in release 1.0, and at ``COUNT``
above 0, because the first tick comes 0 to 2^S - 1 cycles after the entry
enters WAIT. A tick decrements the timer of a waiting entry whose timer is not
0. The expiry is the timer at 0 in WAIT, as before, and is not qualified by
the tick: the expiry feeds the entry state, the drop queue and the 16-entry
key pick, which are among the top's longest paths, so the tick only gates the
decrement. The wait is therefore ``COUNT`` ticks to within one tick, and
exactly release 1.0's at scale 0.

Each entry keeps its own 4-bit scale, so a rewrite of ``RETRY_TIMEOUT``
during a wait changes neither the count nor the scale of the wait under way.
The change adds 87 registers (the prescaler, 16 entry scales, the staged
scale and the register field) and touches no other state.

Drop-release queue
~~~~~~~~~~~~~~~~~~

Drop releases (CAM full and retry limit) go into an 8-entry queue after the
CAM and ride the broadcast pipeline at the lowest priority, after forward and
flush releases, installs and CPU commands. A burst of gleans at a full CAM
would otherwise fill the pipeline with drop releases and stall installs, which
are the only way out of the full state. The glean bus is throttled by the same
queue: a grant is issued only while the queue has room for every glean already
granted and still in flight, so a drop release never has to be discarded. One
entry is held back for retry drops, and an entry that reaches the retry limit
while that entry is taken waits in WAIT, where a reply can still install it.

Glean bus
~~~~~~~~~

The glean bus is one pipelined chain along the band, with a station under
each lane. A 3-bit slot counter at the west end issues a grant every cycle to
lane ``c mod 8`` for counter value ``c``, in a fixed rotation. The grant
travels east one station per lane, the lane's item travels back west one
station per lane, so the item of a grant issued in cycle ``c`` to lane ``N``
reaches the CAM in cycle ``c + 2(N + 1) + k``, where ``k`` is the fixed
number of registers at the two ends.

No two items ever reach the CAM in the same cycle. Write ``c = 8m + N``. Two
grants arrive together only if ``8m1 + 3 N1 = 8m2 + 3 N2``, so ``3(N1 - N2)``
is a multiple of 8. Because 3 and 8 are coprime, ``N1 = N2``, and then
``m1 = m2``: it is the same grant. The argument needs the rotation to be
fixed. A grant that skipped idle lanes would break it: with only lanes 5, 6
and 7 requesting, lane 6 granted in cycle ``c`` and lane 5 granted in cycle
``c + 2`` both arrive in cycle ``c + 14 + k``. The top may withhold a grant
to throttle, but it never changes the rotation. In the RTL ``k`` is 1: the
lane sees its grant in cycle ``c + N + 1`` and the item reaches the CAM in
cycle ``c + 2N + 3``.

A grant is issued only while the drop-release queue has more free entries
than there are grants in flight, and a grant stays in flight for up to 17
cycles. With an empty drop queue (7 entries free for gleans) the bus
therefore carries about one grant every two cycles, and each lane gets one
in 16 cycles. After a withheld grant, no other lane is granted until the
withheld lane's slot comes round again and is granted. A rotation that only
skipped withheld slots can settle into a pattern that starves some lanes.

The bus carries gleans, read responses and ECC reports. Only gleans go to
the CAM.

Broadcast pipeline and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every table command reaches all eight lanes through one pipeline with a
register station under each lane. Station ``N`` drives lane ``N``'s
``wr_*`` ports and feeds station ``N + 1``, so lane ``N`` gets a command one
cycle after lane ``N - 1`` and every lane sees the commands in the same
order. The copies therefore stay equal.

Releases ride the same pipeline as a command of their own (op 9). The
stations pass them on without presenting them to the lanes, and the east
block registers them onto ``rel_*``. Sending a release straight from the
west end would cross about 1,910 um in one cycle, about 1,050 ps at SS even
on M6 with repeaters.

The pipeline takes one command a cycle, chosen in this priority order:

1. forward and flush releases,
2. install commands (INSTALL4, INSTALL6 or PURGE),
3. CPU commands,
4. drop releases.

Credits and acknowledge path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds 8 credits per lane, one for each entry of the lane's write
FIFO. A table command (ops 1 to 8) is sent only when every lane has a
credit, and each ``wr_done`` returns one, so no FIFO can overflow. Releases
take no credit. The top keeps the commands in flight in order, and a command
is complete when every lane's ``wr_done`` for it has come back.

Lane ``N``'s ``wr_done`` returns west through ``N + 1`` stations, the same
depth as lane ``N``'s path on the glean bus. A lane stops queueing gleans for
a key when the install enters its FIFO, which is before its ``wr_done``, and
an item goes onto the bus before any later ``wr_done`` of its lane. Because
both travel the same depth, every glean of that key that a lane sent reaches
the CAM before that lane's ``wr_done``, while the entry is still in INSTALL,
and is absorbed. No stale glean can arrive after the release and open a new
entry.

Install unit and occupancy map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The install unit computes the same two hashes as the lanes and keeps an
occupancy map, one bit per half-word slot of the table (256 buckets x 2 ways x
``2 x BUCKET_WORDS`` bits, 3,072 flops at three words, in clock-gated flop
rows). From it the unit chooses the slot, by the rule given in the *Host table
engine interface* (section Install slot choice). An IPv6 entry goes only to a
way with a free aligned word pair. Choosing the way with more free half-words
instead can pick a way with many free half-words and no free pair, and report
the table full while the other way has a pair. An IPv4 entry goes first to a
word that already holds one entry, which keeps pairs free for IPv6.

CPU writes go through the same pipeline and update the map from the valid
bits of the written data, in pipeline order.

Neighbour learning
------------------

The learning path gives these guarantees, which the testbench must check:

- Every glean result with a queued or pending key is followed by exactly one
  release that settles it, the first release for its key after the result
  (forward, drop, or a flush after a core reset). A GNQ result is followed by
  none.
- A forward release for an installed key leaves the east pins only after
  every lane has reported ``wr_done``. It therefore follows every glean
  result for that key that read the old table content, and every lookup
  taken after it hits.
- A glean dropped for lack of a CAM entry gets a drop release, and a key
  that reaches the retry limit gets one. Neither is ever discarded.
- While a key has an entry, further gleans of it are absorbed, so the CPU
  sees one request per attempt.

A lane that cannot trust its buckets must not ask for an install. If a
bucket holds an uncorrectable word or a half-word with the lost bit set, the
key may be in the table already, so a subnet miss in that bucket returns GNQ
and queues nothing. Installing it would put a second copy of the host into
the other lanes' tables.

Error correction
----------------

Every word read by a lookup or by a read-modify-write passes through a
SEC-DED decoder. A single error is corrected and counted. The table is not
scrubbed, so the CPU repairs words from the counters and the ECC report.

A read-modify-write never merges into an uncorrectable word. Merging would
put fresh check bits over bad data and turn a detected error into a wrong
next hop in one lane. The lane writes the new half-word instead, sets the
other half to zero with its lost bit set, and reports the location. The CPU
then reads the word from another lane and writes it back. WRITE_RAW lets the
CPU write any stored word, check bits included, which the ECC tests use to
inject errors.

Reset and clear
---------------

Each clock domain has its own reset, and either can be asserted alone. The
rules a user sees are given in the *Host table engine interface* (section
Reset). ``rst_n`` is synchronised once at the west end and then pipelined
along the band with one register per station, so lane ``N`` leaves reset
``N + 1`` cycles after the top and every lane leaves it at a known cycle.
``presetn`` is synchronised in the ``pclk`` domain and resets only the APB
slave.

The top holds its own reset for 16 cycles after the synchroniser. The
westward pipelines (acknowledge, glean, ready and event sums) leave reset one
station after their source lane, and a short reset could otherwise leave a
stale word that reaches the freshly reset west end, such as a stale ready
that raises core-ready for a cycle.

After a core reset every lane clears its table (256 cycles), and the top's
core-ready flag rises once every lane has finished. The credits reset to 8 per
lane, but nothing is sent to the lanes while core-ready is low. Pending keys
are lost in a core reset, so the first release after it is a flush
(``rel_flush``) that tells the buffer manager to drop every packet it parked
for this block.

Protocol models
---------------

The install, acknowledge and release protocol is model-checked in Murphi
before its RTL is written, in two models: one of the messages (two lanes,
two keys, two CAM entries) and one of the CAM pipeline, cycle by cycle.
``make model`` runs them outside CI. Their findings, the decisions their
writer had to make, and what each model leaves out are recorded here when
the models have run, and each counterexample becomes a case of the bench run
``+test=model``. The *Protocol models* give their sizes,
state counts and run times. They found two faults in the rules as first
written. Retry-limit drops need room in the drop queue that the glean grant
rule does not reserve, so the queue holds room back for them and an entry at
its retry limit waits until there is room. The slot choice of an install must
see the occupancy marks of every earlier install, so the install unit starts
a choice only after the previous mark is written. The models also settled
that a drop release may leave after a newer entry for its key has opened,
because the buffer manager applies a release to whatever is parked for the
key when it arrives.

Clocking
--------

``clk`` enters at the middle of the south edge. The top's tree is a balanced
trunk in the band that drives each lane's clock pin, at the middle of the
lane's south edge, with equal delay. The band stations hang on the node of
their lane and are clocked to match that lane's internal register arrival,
which the lane's timing view gives. The west block has a node of its own in
its middle, fed from the trunk at the stage that brings its registers level
with lane 0's, which its station and the glean bus share.

Each node has two taps, one for the plain registers and one for the clock
gates, and the tree below every clock gate is built on its own. A gate of
more than 24 registers is cloned until each copy clocks at most 20 registers
that stand together, and every gate stands at the middle of its registers.
The plain registers and every gate's registers are then delayed to the
latest group of their node, within 10 ps at SS, by buffers in front of the
gate's clock pin or the plain tap. Without that, registers behind a large
gate of the west block were clocked up to 236 ps after those behind a small
one (run record *Top clock tree and routing*).

Inside a lane the macros are clocked ahead of the registers, by about 60 ps
at FF and about 100 ps at SS, which the L1 path can afford. The macro's view
asks for about 50 ps of hold at its inputs, and this advance meets most of it
by skew. A 50 ps advance sized at SS would leave about -3 to +2 ps of hold at
FF on about 1,100 register-driven macro pins, so the advance is sized at FF.
Delay cells in the channels cover the rest, and hold at FF is checked at
placement with the planned clock arrivals and again after the clock tree.

``pclk`` serves only the APB slave at the west end.

Timing constraints
------------------

The constraints are written by clock and interface, one file per mode and
level. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Sign-off adds
5% OCV.

No multicycle path or false path is set inside one clock unless a proof or
an assertion backs it, and every exception carries its reason in the
constraint file. The APB crossing is not cut with a false path. Its paths
between ``pclk`` and ``clk`` are bounded with ``set_max_delay`` of one core
clock period, because the held address and data must settle before the
synchronised handshake samples them. The asynchronous reset pins reach only
their synchronizers and are bounded the same way.

Lane port budgets
~~~~~~~~~~~~~~~~~

The top's request and result budgets are 400 ps. Between the top's pins and
the lane's pins there are up to 50 ps of top wire and port buffer, so the
lane's ``res_*`` and ``req_ready`` outputs get 450 ps of output delay. The
request ports stand right over the lane's request pins with no cell of the
top between, and the top's long clock paths carry their on-chip variation
to these pins (43.6 ps on top-route-n), so the lane's ``req_*`` inputs get
500 ps of input delay. For the same reason the top can't pad their hold: the
lane takes request data up to 45 ps ahead of its own mean clock arrival (a
minimum input delay of -45 ps), which covers the spread between the lanes and
the top's registers at FF and what flat timing reads beyond the lane's views. Every other lane port (``wr_*``,
``gl_*``, ``wr_done``, ``stat_*``, ``rst_n``, ``scan_en``) connects to a
register in a band station about 15 to 50 um away. A budget of 300 ps on each
side covers the station's clock-to-output, the short wire and a buffer, and
leaves the lane about 670 ps for its own side after the setup uncertainty.

Test
----

The design is fully scanned. ASAP7 has no scan flop with an asynchronous
reset, and its scan flops have only an inverted output, so every register
uses a synchronous reset and the reset synchronizers are the only place an
asynchronous pin enters. Clock gates take ``scan_en`` on their test enable.
The SRAM wrapper blocks the enable and the write while ``scan_en`` is 1, so a
shift neither reads nor corrupts the table.

Chains stay within one clock domain and one level, hold at most about 1,000
flops each, and start and end at ports of their level. The top has 15 ``clk``
chains, enough for 15,000 flops, and one ``pclk`` chain, with their ports on
the west edge. Each lane has 8 chains, which the top wires straight through
to ``scan_in`` and ``scan_out`` ports on the south edge under the lane's own
scan pins (``scan_in[16 + 8N + k]`` and ``scan_out[16 + 8N + k]`` for chain
``k`` of lane ``N``), so no lane chain runs along the band. A scan shift simulation through every
chain is planned to check them.

Floorplan
---------

The block is a strip whose height is fixed by the abutment with the
next-hop block to the south. Requests enter at the north edge above each
lane, results leave at the south edge, replies, solicitation requests and
APB use the west end, and releases leave at the east end.

.. list-table:: Regions
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - west block
     - APB slave, CAM, install unit, occupancy map, reply and solicitation
       registers, drop-release queue
   * - lanes 0 to 7
     - against the north edge, all R0, with 4.32 um channels between them
   * - band, 20 um tall (74 rows)
     - along the south edge under the lanes: broadcast, acknowledge and
       glean stations, reset pipeline, result feedthroughs, clock trunk
   * - east block, 12 um
     - release registers

The plan gave the west block about 70 um. It is sized from its share of the
top's cell area at 30% utilisation at synthesis, which gives 120.96 um for
the present RTL. At 45% (83 um) the clock tree and hold repair took it to
70%, and global routing detoured its CAM paths by up to 200 ps. The channels
between lanes carry neither cells nor routes of their own, so they are
4.32 um, which leaves the room for the wider west block inside the outline.
For global placement the top's logic is fenced into its blocks, the west
block's fence 10 um short of lane 0, because an unfenced placer spread the
occupancy map and the CAM along the band, hundreds of microns from each
other (run record *Top placement: block fences, west block width and request
nets*). A logic cell takes the block of the registers it drives, so that a
station's input muxes stand with its registers.

The band is on the south side because the widest lane interface, the 143
request bits, enters from the north, while only 16 result bits per lane cross
the band. The band routes horizontally on M2, M4 and M6, and the results
cross it vertically on M5 and M7. Because the lanes block M1 to M6 and M7
runs north and south, every signal along the strip runs in the band, and
every signal out of the west block to the east crosses its edge within the
band's 20 um. The band keeps the 20 um that the 139.86 um height allows, and
its tracks come from three changes (run record *Band net count*): the lanes'
scan ports stand under the lanes instead of at the west end, which takes
their chains out of the band; the west block's own logic stays inside its
fence; and under the lanes only every fifth M5 strap pair of the top's grid
is kept, so the via stacks of the others no longer cut the M4 tracks next
to every rail. Lanes route on M1 to M6 and the top up to M7.

Lane outline
~~~~~~~~~~~~

Inside a lane the macros stand in one row of facing pairs, MY on the west and
R0 on the east of each pair, with a 20 um channel in each pair for the two
words' read registers and SEC-DED. The macro pins are on one side edge, with
address and controls at the top, write data in the middle and read data at
the bottom, so data flows from north to south through the lane. A 14 um band
above the macros holds the request registers and hashes, and a 22 um band
below holds the compare, select, result registers, write engine, glean queue
and subnet table. Macros ``2p`` and ``2p + 1`` form pair ``p``, so way 0 is
the west half and way 1 the east half, and at three words the middle pair
holds word 2 of way 0 and word 0 of way 1.

The lane height is therefore 14 + 84 + 22 = 120 um (444 rows of 0.27 um,
119.88 um). A ``fakeram_256x128`` is 16.72 x 84 um, so a pair with its channel
and a 2 um halo on each outer side is 2 x 16.72 + 20 + 4 = 57.44 um wide, and
``BUCKET_WORDS`` pairs make the row. The lane is as wide as the macro and cell
area at 54% utilisation needs (utilisation counts the macros with the cells),
and never narrower than the row. The cell areas below are the first synthesis
counts of the lane at each bucket width (run record *Bucket width from the
first synthesis*), before scan flops, repair buffers and the clock tree. The
plan had estimated 3,800 um2 at four words. In the table the strip is 140 um
tall (the lane and a 20 um band) and 70 + 8 x lane + 7 x 12 + 12 um long.

.. list-table:: Floorplan by ``BUCKET_WORDS``
   :header-rows: 1
   :widths: 28 13 13 13

   * - 
     - 3 words
     - 4 words
     - 5 words
   * - macros per lane
     - 6
     - 8
     - 10
   * - macro row (um)
     - 172.3
     - 229.8
     - 287.2
   * - macro area (um2)
     - 8,427
     - 11,236
     - 14,045
   * - cell area at synthesis (um2)
     - 3,966
     - 4,299
     - 4,630
   * - lane outline at 54% (um)
     - 191.8 x 119.9
     - 240.2 x 119.9
     - 288.6 x 119.9
   * - strip (um)
     - 1,700 x 140
     - 2,088 x 140
     - 2,475 x 140
   * - length to height
     - 12.1
     - 14.9
     - 17.7

At every width the area, not the macro row, sets the lane width. Four words
comes nearest the 14 to 1 shape, three words makes the strip shorter and five
makes it much longer.

``BUCKET_WORDS`` is 3. The plan's value was 4, to be confirmed at the first
synthesis count. That count gave 26,056 cells at three words, 28,414 at four
and 30,849 at five, and three words comes nearest the planned 24,000 cells
of a lane. A copy of the table then holds 3,072 IPv4 hosts, the low end of
the accepted range.

As routed, the lane is 204.768 x 119.88 um (lane-route-e, 57.6% with the
SRAMs). The strip is 1,801.440 x 139.860 um (251,949 um2), 12.9 to 1 instead
of the planned 14 to 1: the height is fixed by the abutment and the lanes
start at 54%, so the strip is shorter. Keeping 14 to 1 would need lanes
about 224 um wide at about 46%.

Power
-----

The grid is M1 and M2 rails, M5 and M6 straps in each lane (the lane's supply
pins are its M6 straps), and M7, M8 and M9 straps at the top. The top's own
rows have M5 straps every 2.16 um, except in the band under the lanes, where
every fifth pair is kept (10.8 um apart) to leave the M4 tracks next to the
rails free for the band's signals. Bumps at 50 um
pitch over the whole strip feed it, VDD and VSS in a checkerboard, and each
bump is a source on the M9 straps under its pad. Hot spots are cleared in the
grid and the clock tree, never by changing activity.

The limit is 3% of 0.7 V per rail at 1.25 times the virus power. Static IR
drop scales with current, so that is 2.4% (16.8 mV) at the virus power. The
drops of the two levels add, so the limit is shared:

.. list-table:: IR drop budget at the virus power
   :header-rows: 1
   :widths: 30 40 15 15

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
   * - total
     - 
     - 2.4%
     - 16.8 mV

An SRAM is taken as 3 mW when read every cycle and 0.3 mW when idle, weighted
by the accesses of the virus run. These are estimates, because the macro has
no power view. With every macro accessed every cycle, the 48 macros would
draw at most 144 mW.

Power virus and idle slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power virus is the bench run ``+test=virus`` of 20,000 cycles: every lane
looks up at 893 Mpps on keys that invert every bit (the VRF and all 128
address bits invert, and the keys stay IPv4), a table write goes into
every idle slot, and a reply arrives every cycle. It must draw at least 1.1
times the standard-cell power of the sustained workload, ``+test=workload``.

A write in every idle slot means 0.107 table commands a cycle for each lane,
2,140 in the run. Every command is broadcast, so the whole block needs 0.107
commands a cycle. APB commands are far too slow for that, so the writes must
be installs: about 0.107 installs a cycle, 2,140 in the run, about 70% of the
3,072 IPv4 slots of a copy. At that fill a few installs may find both of their
buckets full and become PURGEs, which write nothing, so the share of idle
slots with a write falls slightly towards the end of the run. The bench renews
each lane's key pair with new connected-subnet keys about every 67 lookups and
answers every solicitation request at once.

Each install holds a CAM entry from its glean to its release. With 16 entries
and 0.107 installs a cycle, an entry must turn over in under 16 / 0.107 =
150 cycles on average. The path of one entry adds up as follows, in cycles,
for lane 7 and with the bench answering at once.

.. list-table:: CAM entry turnover under the virus (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - glean waits for its slot and crosses the bus
     - up to 34
   * - entry opens, solicitation out, reply in and acted on
     - about 6
   * - hash, slot choice and arbitration
     - about 6
   * - broadcast to lane 7
     - 8
   * - first idle slot, read, write in the next idle slot
     - about 15
   * - older lookups leave the lane, ``wr_done``
     - 7
   * - ``wr_done`` returns west and the install retires
     - 11
   * - release loaded, entry FREE
     - about 2
   * - total without waiting in the write FIFO
     - about 89

That leaves about 60 cycles, about 6 commands at one per 9.3 cycles, for
waiting in the write FIFO. A queue of one or two commands is enough to keep a
write in every idle slot, so the CAM is not the limit, though with less
margin than the plan assumed. The virus run reports the share of idle slots
that carried a write, which shows whether this holds.

Targets
-------

These are the specification's limits. The sign-off configuration of each
level holds them, and the project's own scripts check the ones that sign-off
does not measure.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Lane
     - Top
   * - setup at SS, hold at SS and FF, in ``func`` and ``shift``
     - met
     - met
   * - static IR drop per rail at the virus power
     - 0.4% of 0.7 V
     - 2.0% of 0.7 V
   * - lookups per lane (``lane_mpps``)
     - 
     - at least 893 per microsecond
   * - lookup latency (``lookup_latency_cycles``)
     - 
     - fixed, at most 8 cycles (6 by design)
   * - virus standard-cell power
     - 
     - at least 1.1 times the workload's
   * - SLVT cells
     - at most 32%
     - at most 32%
   * - standard cells
     - at most 48,000
     - at most 44,000 of its own
   * - routing layers
     - M1 to M6
     - up to M7, M8 and M9 for power

The cell limits are twice the planned counts. SRAM power figures are
estimates and are marked so wherever they appear.

Sizes
-----

.. list-table:: Sizes
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Plan, cells
     - Synthesis, cells
     - Synthesis, registers
     - Routed, cells
   * - ``hte_lane`` (each, 6 SRAMs)
     - 24,000
     - 27,198
     - 7,086
     - 37,047
   * - ``hte`` own logic
     - 22,000
     - 40,325
     - 12,059
     - 61,805
   * - total (48 SRAMs)
     - 214,000
     - 257,909
     - 68,747
     - 358,181

The synthesis figures are lane-synth-2 and top-synth-1 (run record *First
synthesis counts*), and the routed figures lane-route-r and top-eco-e, the
layouts of release 1.0, without fillers and taps. Routing adds the scan
inverters, hold cells, repair buffers and clock buffers to the synthesized
logic. The requirement estimates 24,000 cells a lane, 17,000 for the top and
209,000 placed cells in all. The routed design is about 71% above that. The lane is
larger mainly in its registers (the read and corrected words, the write FIFO
and the subnet table), and the top in the occupancy map, the CAM and the band
stations. The specification's limit for the top's own cells is 44,000, which
its synthesis count meets.

Verification
------------

The self-checking testbench and its reference model are written from the
*Host table engine interface*, apart from the RTL, and check what the ports
show against the interface's rules. Each lane is tested where it stands in
the top, with no bench of its own. In every run, monitors at the pins hold
the waits of release 1.2 to their bounds: at most 15 other offers on
``sol_*`` while a key is in REQUEST, 45 other forward releases between a
key's answer and its release (the install order is not seen at the pins),
and 23 other retry drops ahead of a key at its limit (15 and the drop
queue's 8). Every run prints its progress, its figures
and a final pass or fail line, and has a watchdog. The runs' results stand in
the sign-off records (``runs/signoff_runs.rst``), and their figures in
``runs/signoff.csv``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained workload at 893 Mpps per lane with installs in idle slots,
       measuring the lookup rate and latency
   * - ``+test=virus``
     - the power virus, and the share of idle slots that carried a write; in
       release 1.2 also the virus with key pairs renewed every 67 lookups,
       every answered key released behind at most 45 others
   * - ``+test=learn``
     - glean to release, replies meeting gleans and installs, two lanes
       gleaning one key, ``sol_ready`` toggling, IPv4 keys with nonzero
       upper bits; in release 1.2 also a full CAM under retry timeout 1 and
       limit 15, and under the reset values with ``sol_ready`` one cycle in
       100, every key in REQUEST offered behind at most 15 others, and
       bursts of retry drops; ahead of these, lane 7 looking up a key 4 to
       20 cycles after its reply with the install in each write FIFO entry
       in turn, and eight installs held in a busy lane 7 with the first four
       keys looked up behind a full glean queue as the last four arrive,
       always glean and never GNQ
   * - ``+test=limits``
     - full glean queue, CAM, drop queue, table and write FIFO, retry expiry
       and retry limit; in release 1.1 also every ``SCALE`` from 0 to 15 at
       count 1, exact waits at ``SCALE`` 0, waits within one tick on short
       counts, rewrites of ``RETRY_TIMEOUT`` during a wait, replies across
       the expiring tick and 17 unanswered keys against 16 entries; in
       release 1.2, ahead of these, 16 keys filling the CAM at ``SCALE`` 5
       and ``COUNT`` 12 while ``RETRY_TIMEOUT`` becomes ``SCALE`` 0 and
       ``COUNT`` 9, with no retry before the old wait ends
   * - ``+test=ecc``
     - single and double errors in lookups and read-modify-writes, lost
       half-word giving GNQ; in release 1.2 also one bad word under streamed
       installs and two bad words read by turns, each followed by a clean
       glean released within 800 cycles
   * - ``+test=cpu``
     - registers (in release 1.1 the ``ID`` revision 0x02 and
       ``RETRY_TIMEOUT[19:16]``), CPU write and install to one word,
       read-back, subnets, delete, a mixed IPv4 and IPv6 bucket; in release
       1.2, ahead of these, installs into way-0 buckets 0x65, 0x00 and 0xFF
       around an install into another row, each second key joining the first
       in its word, the words read back and every key looked up in every lane
   * - ``+test=reset_core``
     - core reset alone in mid-traffic, with APB accesses during it and in
       the first cycle after
   * - ``+test=reset_apb``
     - APB reset alone in mid-traffic, with an access in the first cycle
       after
   * - ``+test=glean_bus``
     - only lanes 5, 6 and 7 gleaning, then every lane, with no glean lost or
       duplicated
   * - ``+test=random +seed=1`` and ``+seed=2``
     - random mix against the reference model
   * - ``+test=model``
     - each counterexample of the protocol models replayed
