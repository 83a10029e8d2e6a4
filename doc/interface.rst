Host table engine interface
===========================

The host table engine (``hte``) answers one host lookup per cycle for each of
eight ingress pipelines and learns unresolved neighbours through the CPU. Each
pipeline has its own lane (``hte_lane``, instances ``u_lane0`` to ``u_lane7``)
with its own copy of the host table. The top holds the pending-key CAM, the
install unit, the write broadcast to the lanes, the glean bus and the APB
registers.

This document gives what you see at the ports of ``hte`` and of ``hte_lane``.
It is written so that you can build a self-checking testbench and a reference
model from it alone. The internal design is described in the *Host table
engine specification*.

Conventions
-----------

Every core signal is sampled at the rising edge of ``clk`` (1.0 GHz), and a
cycle is one ``clk`` period. A valid/ready transfer takes place at a rising
edge at which both valid and ready are 1. A key is the triple {VRF, IPv6 flag,
address}, and two keys are equal when all three fields are equal after the
IPv4 masking of `IPv4 keys`_.

The table size follows the parameter ``BUCKET_WORDS``, the number of 128-bit
words per bucket in each way. It is 3, the value set at the first synthesis
count, and the RTL accepts 3 to 5. Every number below that depends on it is
given for 3.

.. list-table:: Sizes that follow ``BUCKET_WORDS``
   :header-rows: 1
   :widths: 40 30 15

   * - Item
     - Rule
     - At 3 words
   * - SRAM macros per lane
     - 2 x ``BUCKET_WORDS``
     - 6
   * - half-words per bucket and way
     - 2 x ``BUCKET_WORDS``
     - 6
   * - IPv6 word pairs per bucket and way
     - ``BUCKET_WORDS`` / 2, rounded down
     - 1
   * - IPv4 capacity per lane
     - 2 ways x 256 buckets x 2 x ``BUCKET_WORDS``
     - 3,072

Top ports
---------

Budgets are input delay for inputs and output delay for outputs, from the
clock named in the same row. Every input goes into a register before any
logic, and every output comes from a register, except ``sol_ready`` (see
`Solicitation requests`_). The lane index ``N`` runs from 0 to 7, and the
ports are written out (``req0_valid`` to ``req7_valid``).

Requests enter at the north edge above lane ``N``.

.. list-table:: Requests
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``reqN_valid``
     - in
     - 1
     - clk
     - 400 ps
     - a lookup is offered
   * - ``reqN_vrf``
     - in
     - 12
     - clk
     - 400 ps
     - VRF of the key
   * - ``reqN_ipv6``
     - in
     - 1
     - clk
     - 400 ps
     - 1 for an IPv6 key, 0 for IPv4
   * - ``reqN_key``
     - in
     - 128
     - clk
     - 400 ps
     - address (IPv4 in bits 31:0)
   * - ``reqN_ready``
     - out
     - 1
     - clk
     - 400 ps
     - lane ``N`` takes lookups

Results leave at the south edge below lane ``N``.

.. list-table:: Results
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``resN_valid``
     - out
     - 1
     - clk
     - 400 ps
     - one-cycle pulse per lookup
   * - ``resN_kind``
     - out
     - 2
     - clk
     - 400 ps
     - result kind (see `Result kinds`_)
   * - ``resN_nh``
     - out
     - 13
     - clk
     - 400 ps
     - next hop for a hit, else 0

The reply, solicitation and APB ports are at the west end, and the release
ports at the east end.

.. list-table:: Replies from the CPU
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rpl_valid``
     - in
     - 1
     - clk
     - 550 ps
     - a resolved neighbour is offered
   * - ``rpl_vrf``
     - in
     - 12
     - clk
     - 550 ps
     - VRF of the key
   * - ``rpl_ipv6``
     - in
     - 1
     - clk
     - 550 ps
     - IPv6 flag of the key
   * - ``rpl_key``
     - in
     - 128
     - clk
     - 550 ps
     - address of the key
   * - ``rpl_nh``
     - in
     - 13
     - clk
     - 550 ps
     - next hop to install
   * - ``rpl_ready``
     - out
     - 1
     - clk
     - 550 ps
     - the block takes replies

.. list-table:: Solicitation requests to the CPU
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``sol_valid``
     - out
     - 1
     - clk
     - 500 ps
     - an ARP or neighbour solicitation is requested
   * - ``sol_vrf``
     - out
     - 12
     - clk
     - 500 ps
     - VRF of the key
   * - ``sol_ipv6``
     - out
     - 1
     - clk
     - 500 ps
     - IPv6 flag of the key
   * - ``sol_key``
     - out
     - 128
     - clk
     - 500 ps
     - address of the key
   * - ``sol_ready``
     - in
     - 1
     - clk
     - 500 ps
     - the CPU queue takes the request (used without an input register)

.. list-table:: Releases to the buffer manager
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rel_valid``
     - out
     - 1
     - clk
     - 450 ps
     - one-cycle pulse per release
   * - ``rel_flush``
     - out
     - 1
     - clk
     - 450 ps
     - drop every packet parked for this block
   * - ``rel_drop``
     - out
     - 1
     - clk
     - 450 ps
     - drop the packets parked for the key
   * - ``rel_vrf``
     - out
     - 12
     - clk
     - 450 ps
     - VRF of the key
   * - ``rel_ipv6``
     - out
     - 1
     - clk
     - 450 ps
     - IPv6 flag of the key
   * - ``rel_key``
     - out
     - 128
     - clk
     - 450 ps
     - address of the key
   * - ``rel_nh``
     - out
     - 13
     - clk
     - 450 ps
     - next hop for a forward release

.. list-table:: APB
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pclk``
     - in
     - 1
     - 
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - 
     - async
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - 5 ns
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - 5 ns
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 5 ns
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 5 ns
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 5 ns
     - access refused (see `APB`_)
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - 5 ns
     - interrupt, active high, level

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.0 GHz, at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - 
     - async
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - static
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 80
     - clk, pclk
     - shift
     - scan chain inputs (see `Scan`_)
   * - ``scan_out``
     - out
     - 80
     - clk, pclk
     - shift
     - scan chain outputs

Transfers
---------

Requests and results
~~~~~~~~~~~~~~~~~~~~

A lookup is taken at a rising edge with ``reqN_valid`` and ``reqN_ready`` both
1. ``reqN_ready`` comes from a register. It is 0 while lane ``N`` is in reset
or clearing its table, and 1 at every other time, so a lane takes a lookup in
every cycle once it is ready. A lookup taken at edge E gives its result on
``resN_*`` in the cycle after edge E+6, in the order the lookups were taken.
The result has no back-pressure, and ``resN_valid`` is 1 for exactly one cycle
per lookup.

Replies
~~~~~~~

A reply is taken at a rising edge with ``rpl_valid`` and ``rpl_ready`` both 1.
``rpl_ready`` comes from a register. It is 0 from the core reset until every
lane has finished its clear, and 1 after that, so the block takes a reply in
every cycle.

Solicitation requests
~~~~~~~~~~~~~~~~~~~~~

The block offers a request on ``sol_*`` from its output register. Once
``sol_valid`` is 1, ``sol_valid`` and ``sol_vrf``, ``sol_ipv6`` and
``sol_key`` hold their values until the edge at which ``sol_ready`` is 1, and
the request transfers at that edge. Every request transfers once. The only
exception is a core reset, which withdraws an offered request.

``sol_ready`` is the one input that does not go into a register first. It
loads the output register directly, within its 500 ps budget, because a
registered ready would make the block act on a stale ready and send a request
twice or lose it. You may assert ``sol_ready`` in any cycle, with or without
``sol_valid``.

Releases
~~~~~~~~

A release is a one-cycle pulse on ``rel_valid`` with no back-pressure. Its
kind follows from ``rel_flush`` and ``rel_drop``, which are 0 while
``rel_valid`` is 0. The other fields carry no meaning between releases.

.. list-table:: Release kinds
   :header-rows: 1
   :widths: 12 12 20 56

   * - ``rel_flush``
     - ``rel_drop``
     - Kind
     - Action at the buffer manager
   * - 1
     - 0
     - flush
     - drop every packet parked for this block (key and next hop are 0)
   * - 0
     - 1
     - drop
     - drop the packets parked for the key (``rel_nh`` is 0)
   * - 0
     - 0
     - forward
     - forward the packets parked for the key with next hop ``rel_nh``

APB
~~~

The slave is APB3 (``psel``, ``penable``, ``pready``, ``pslverr``) with
32-bit registers at word-aligned byte addresses. An address with
``apb_paddr[1:0]`` not 0 is unmapped. Every access is carried to the core
register file in the ``clk`` domain by a request and acknowledge handshake,
so a normal access has wait states (at 100 MHz, 6 ``pclk`` cycles of access
phase including the one with ``apb_pready``, and 3 for a refused access;
other clock ratios change the count). ``apb_pready`` and ``apb_pslverr`` are
one-cycle pulses. ``apb_prdata`` is 0 for writes and refused accesses.

You may stop ``pclk`` between accesses. The core does not use it, and
``apb_irq`` follows once ``pclk`` runs again.

``apb_pslverr`` is 1 in the cycle that ends an access only when the core is
in reset or clearing its tables (the core-ready flag, synchronised into the
``pclk`` domain, is low), or falls while the access waits on the core. Such
an access ends at once and has no effect, and a read returns 0. Accesses to
unmapped addresses read 0, ignore the write and end without an error.

Scan
~~~~

In functional mode ``scan_en`` is 0. In scan shift ``scan_en`` is 1 and
both clocks run at 100 MHz. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` and stays within one clock domain and one level.
``scan_out`` is defined only while ``scan_en`` is 1. In functional mode it
carries no function, and you must not use its value.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 25 45

   * - Bits
     - Clock
     - Flops
   * - 14:0
     - clk
     - top
   * - 15
     - pclk
     - top (APB slave)
   * - 16 + 8N + k
     - clk
     - lane ``N``, chain ``k`` (``k`` = 0 to 7)

A chain holds at most about 1,000 flops. The chains are stitched during
placement, so in the RTL ``scan_out`` is 0. The SRAM macros are neither
enabled nor written while ``scan_en`` is 1, so a shift keeps the table.

Lookups
-------

Result kinds
~~~~~~~~~~~~

.. list-table:: ``res_kind``
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Kind
     - Meaning
   * - 0
     - miss
     - no entry and no connected subnet
   * - 1
     - hit
     - ``res_nh`` is the entry's next hop
   * - 2
     - glean
     - no entry, the key lies in a connected subnet, and a release for the
       key will follow
   * - 3
     - glean-not-queued (GNQ)
     - no entry, the key lies in a connected subnet, and no release will
       follow for this result

Decision rule
~~~~~~~~~~~~~

A lane hashes the key (see `Hashes`_), reads bucket ``h0`` of way 0 and
bucket ``h1`` of way 1, corrects every word (see `Error correction`_) and
decides as follows. The first rule that applies gives the result.

1. **Hit.** For an IPv4 key, a half-word hits when it has valid = 1,
   ipv6 = 0, the key's VRF and address chunk = ``key[31:0]``. For an IPv6
   key, an aligned word pair hits when all four of its half-words have
   valid = 1, ipv6 = 1 and the key's VRF, and half-word ``q`` holds address
   chunk ``key[32q+31:32q]``. A word that is uncorrectable cannot hit, and
   neither can a pair that contains one. When several slots hit, the first in
   this order gives the result: way 0 before way 1, then the lower half-word
   index ``2 x word + half`` (IPv4) or the lower pair (IPv6). The next hop of
   an IPv6 hit is taken from half-word 0 of its lower word.
2. **Miss.** No slot hits and no valid subnet entry matches (see `Subnet
   match`_).
3. **GNQ, damaged bucket.** No slot hits, a subnet matches, and either
   bucket holds an uncorrectable word or a half-word with lost = 1. Nothing
   is queued, because the entry may still be in the table and a new install
   would make a second copy.
4. **Glean, already queued.** The key is in the lane's glean queue. It is
   not queued again.
5. **Glean, suppressed.** An INSTALL4, INSTALL6 or PURGE for the key is in
   the lane's write FIFO or write engine and its ``wr_done`` has not yet been
   given. Nothing is queued.
6. **Glean, queued.** The glean queue (4 entries) has room. The key is
   queued.
7. **GNQ, queue full.** Otherwise.

Every GNQ result pulses the lane's ``stat_gnq`` and counts in ``CNT_GNQ``.

Subnet match
~~~~~~~~~~~~

Each lane holds 16 subnet entries, written by the SUBNET command. An entry is
{valid, ipv6, VRF, prefix[127:0], length[7:0]}. A key matches an entry when
the entry is valid, the IPv6 flags and VRFs are equal, and:

- for an IPv4 key, the top ``length`` bits of ``key[31:0]`` equal those of
  ``prefix[31:0]`` (a length above 32 acts as 32),
- for an IPv6 key, the top ``length`` bits of ``key[127:0]`` equal those of
  ``prefix[127:0]`` (a length above 64 acts as 64).

A length of 0 matches every key of the VRF and family. Any matching entry
counts, so overlapping subnets need no priority. The subnet table is cleared
to invalid by a core reset.

IPv4 keys
~~~~~~~~~

For an IPv4 key (ipv6 = 0), bits 127:32 of the address are ignored. The block
forces them to 0 right after the request and reply input registers, before
the hash, compare, glean queue or CAM. Keys on ``sol_key`` and ``rel_key``
for IPv4 therefore have bits 127:32 at 0.

Table format
------------

Stored word
~~~~~~~~~~~

Macro ``m = way x BUCKET_WORDS + word`` of a lane holds word ``word`` of every
bucket of way ``way``, with the bucket index as the address. A stored word is
128 bits: 120 data bits and an extended Hamming (128,120) SEC-DED code.

.. list-table:: Stored word
   :header-rows: 1
   :widths: 25 75

   * - Stored bits
     - Content
   * - 127:8
     - ``data[119:0]``
   * - 7
     - overall parity: XOR of ``data[119:0]`` and ``c[6:0]``, so the 128
       stored bits have even parity
   * - 6:0
     - Hamming check bits ``c[6:0]``

The code uses codeword positions 1 to 127. Data bit ``j`` (0 to 119) sits at
the (``j`` + 1)-th position that is not a power of two, so data bits 0, 1, 2,
3 and 4 sit at positions 3, 5, 6, 7 and 9, and data bit 119 at position 127.
Check bit ``c[i]`` is the XOR of every data bit whose position has bit ``i``
set. A word of all zeros is a valid clean word.

To decode, compute the syndrome ``s[i]`` = stored ``c[i]`` XOR ``c[i]``
recomputed from the stored data, and ``p`` = XOR of all 128 stored bits.

.. list-table:: Decode
   :header-rows: 1
   :widths: 20 20 60

   * - ``s``
     - ``p``
     - Word
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error at position ``s``, corrected (the parity bit when ``s``
       is 0, a check bit when ``s`` is a power of two)
   * - not 0
     - 0
     - double error, uncorrectable

.. list-table:: Encoding examples (hexadecimal)
   :header-rows: 1
   :widths: 50 50

   * - ``data[119:0]``
     - Stored word
   * - ``1``
     - ``183``
   * - ``1`` followed by 119 zero bits
     - ``80000000_00000000_00000000_0000007f``
   * - ``123456789abcdef0123456789abcde``
     - ``12345678_9abcdef0_12345678_9abcde1b``

Half-words
~~~~~~~~~~

The data is two 60-bit half-words: ``data[119:60]`` is half 1 and
``data[59:0]`` is half 0. Half 1's valid bit is stored bit 127 and half 0's
is stored bit 67.

.. list-table:: Half-word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 59
     - valid
     - the half-word holds an entry
   * - 58
     - ipv6
     - part of an IPv6 entry
   * - 57:46
     - vrf
     - VRF
   * - 45:14
     - chunk
     - 32 bits of the address
   * - 13:1
     - nh
     - next hop
   * - 0
     - lost
     - a read-modify-write could not keep this half-word

An IPv4 entry is one half-word with valid = 1, ipv6 = 0, chunk =
``key[31:0]`` and lost = 0. For example, VRF 0x001, address 10.0.0.1
(``0a000001``) and next hop 0x0123 make the half-word ``800428000004246``,
and a word holding it in half 0 with half 1 empty is stored as
``00000000_00000008_00428000_0042467a``, which READ returns.

An IPv6 entry takes an aligned word pair, words ``2p`` and ``2p + 1`` of one
way and bucket. Its four half-words ``q = 2 x (word - 2p) + half`` all have
valid = 1, ipv6 = 1, the same VRF, the same next hop and lost = 0, and
half-word ``q`` holds chunk ``key[32q+31:32q]``. At three words only words 0
and 1 form a pair, and word 2 holds IPv4 entries only.

.. list-table:: IPv6 entry in pair ``p``
   :header-rows: 1
   :widths: 25 15 20 40

   * - Word
     - Half
     - ``q``
     - Chunk
   * - ``2p``
     - 0
     - 0
     - ``key[31:0]``
   * - ``2p``
     - 1
     - 1
     - ``key[63:32]``
   * - ``2p + 1``
     - 0
     - 2
     - ``key[95:64]``
   * - ``2p + 1``
     - 1
     - 3
     - ``key[127:96]``

Lost bit
~~~~~~~~

The lane sets lost = 1 on a half-word that a read-modify-write could not
keep, because the word it read was uncorrectable (see `Error correction`_).
The half-word is otherwise all zero, so it never hits. Until the CPU rewrites
the word, a lookup that misses in a bucket holding it and matches a subnet
gives GNQ.

Hashes
------

Each way has an 8-bit bucket index. Form the 141-bit value X = {vrf[11:0],
ipv6, key[127:0]} (key in bits 127:0, ipv6 at bit 128, vrf in bits 140:129),
zero-extend it to 144 bits and cut it into 18 chunks ``C_i = X[8i+7:8i]``.

- Way 0: ``h0`` = XOR of ``C_i`` over ``i`` = 0 to 17.
- Way 1: ``h1`` = XOR of ``rotl(C_i, i mod 8)`` over ``i`` = 0 to 17, where
  ``rotl`` rotates the 8-bit chunk left by the given number of bits.

For IPv4, ``key[127:32]`` is already 0 when the hash is formed.

.. list-table:: Hash examples (hexadecimal)
   :header-rows: 1
   :widths: 12 10 52 13 13

   * - VRF
     - ipv6
     - Address
     - ``h0``
     - ``h1``
   * - ``001``
     - 0
     - ``0a000001``
     - ``09``
     - ``53``
   * - ``005``
     - 0
     - ``c0a80164``
     - ``07``
     - ``c8``
   * - ``abc``
     - 1
     - ``20010db8_00000000_00000000_00000001``
     - ``f9``
     - ``28``

Error correction
----------------

Every word read by a lookup or by a read-modify-write is decoded. A single
error is corrected in the read data only, because the table is not scrubbed.
The word stays in error in the macro and is corrected and counted again at
every read until it is rewritten.

.. list-table:: Errors
   :header-rows: 1
   :widths: 22 39 39

   * - Read by
     - Single error
     - Double error
   * - lookup
     - Corrected, and the lookup proceeds as if clean. ``stat_ecc_single``
       pulses.
     - The word takes no part in the compare (see `Decision rule`_).
       ``stat_ecc_double`` pulses and an ECC report is made.
   * - INSTALL4 read
     - Corrected before the merge, and the word is written back clean.
       ``stat_ecc_single`` pulses.
     - The new half-word is written, and the other half becomes all zero with
       lost = 1, under fresh check bits. ``stat_ecc_double`` pulses and an
       ECC report is made.
   * - DELETE4 read
     - Corrected before the merge, and the word is written back clean.
       ``stat_ecc_single`` pulses.
     - The deleted half becomes all zero, and the other half all zero with
       lost = 1, under fresh check bits. ``stat_ecc_double`` pulses and an
       ECC report is made.
   * - READ
     - The raw word is returned without decoding.
     - The raw word is returned without decoding.

A read that finds one or more corrected words gives one ``stat_ecc_single``
pulse, and a read that finds one or more uncorrectable words gives one
``stat_ecc_double`` pulse. INSTALL6, WRITE and WRITE_RAW write whole words
without reading them, so the old content does not matter.

An ECC report carries the lane, way, bucket and word of an uncorrectable
word. When one read finds several, the lowest macro index is reported (way 0
first, then the lowest word). Each lane holds one report at a time, and a
report found while one is waiting is dropped. A lane also does not report
again the location of the last report it sent, until its next table write of
any kind, so that a busy bucket with a bad word does not take every glean
bus slot. While the lane has a glean queued, a waiting report takes at most
every second load of its glean port. The stat pulse is given in both cases. A report that
reaches the top is stored in ``ECC_LOCATION``, replacing the previous one,
and sets ``IRQ_STATUS[0]``. The repair is the CPU's job: read the word from another
lane and write it back with WRITE.

Neighbour learning
------------------

A glean result means that the lane has queued the key, or that the key is
already on its way to the top. The lane sends queued keys over the glean bus
to the 16-entry pending-key CAM at the top, which asks the CPU to resolve
them and installs the replies.

.. list-table:: Pending-key states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - FREE
     - A glean that matches no entry takes a free entry, which goes to
       REQUEST. If no entry is free, the glean is dropped, counted in
       ``CNT_CAM_FULL``, and a drop release for the key follows.
   * - REQUEST
     - A solicitation request for the key is offered on ``sol_*``. Its
       transfer moves the entry to WAIT and starts the retry timer. A reply
       for the key moves it to INSTALL.
   * - WAIT
     - A reply for the key moves the entry to INSTALL. When the timer
       has counted ``COUNT`` ticks (see `Retry timing`_) without a reply, the entry goes back
       to REQUEST if fewer than ``RETRY_LIMIT`` requests have transferred
       for it. Otherwise a drop release follows, ``CNT_RETRY_DROP`` counts,
       and the entry is FREE.
   * - INSTALL
     - The top writes the entry into every lane (see `Install slot choice`_).
       When every lane has reported ``wr_done``, a forward release with the
       reply's next hop follows and the entry is FREE.

Other events:

- A glean that matches an entry in any state other than FREE is absorbed.
- A reply that matches no entry, or an entry in INSTALL, is dropped and
  counted in ``CNT_REPLY_DROP``. An installed entry keeps the next hop of the
  first reply.
- A reply in the same cycle as the timer expiry moves the entry to INSTALL,
  and so does a reply to an entry at the retry limit that is waiting for
  room in the drop queue.
- Gleans and replies take effect one at a time in the order they reach the
  CAM, a glean before a reply of the same cycle. A reply that comes right
  behind the glean that opens the entry therefore sends the entry straight
  to INSTALL, with no solicitation request.
- A transfer on ``sol_*`` whose key no longer has its entry in REQUEST
  changes nothing. An entry is not offered again while its previous request
  is still on ``sol_*``, so a late transfer never acts on a newer request of
  a reused entry.
- The entry becomes FREE when its forward release is loaded at the west end,
  before the release reaches the east pins. A later glean of the key opens a
  new entry.
- A new ``RETRY_TIMEOUT`` (both fields) applies from the next time an entry
  enters WAIT, and a new ``RETRY_LIMIT`` from the next expiry. An entry that
  is already waiting keeps the count and scale that it took on entering WAIT.

Entries in REQUEST are offered on ``sol_*`` in turn, so a key in REQUEST
waits behind the requests of at most 15 other keys before its own is
offered. Entries in INSTALL are written in turn in the same way, and so are
drop releases at the retry limit, each after at most 15 others of its kind.
A forward release leaves within 54 cycles of the last ``wr_done`` of its
install (see `Latencies`_). Beyond these bounds the order is not
specified. ``sol_vrf``, ``sol_ipv6`` and ``sol_key`` carry no meaning
while ``sol_valid`` is 0.

Retry timing
~~~~~~~~~~~~

``RETRY_TIMEOUT`` has two fields, ``COUNT`` ([15:0], 0 acts as 1) and
``SCALE`` ([19:16]). The retry timers count ticks. Every entry with scale
``S`` ticks once every 2^S cycles, and all entries share one free-running
prescaler, so the ticks of one scale fall in the same cycles for every entry.
The prescaler starts at the end of the core reset, so the phase of the ticks
is fixed from then on but is not visible at the pins. You can learn it from a
retry, which is offered four cycles after a tick. At ``SCALE`` = 0 every cycle
is a tick. A tick in the cycle in which the entry enters WAIT (the cycle after
the transfer) counts, and one in the cycle of the transfer does not.

- ``SCALE`` = 0 (the reset value) behaves as release 1.0, cycle for cycle. An
  entry stays in WAIT for exactly ``COUNT`` cycles. After a transfer on
  ``sol_*`` in cycle ``t``, the retry is offered no earlier than cycle
  ``t + COUNT + 3``, and in that cycle when ``sol_ready`` is 1 and no other
  entry is offered first. An entry in REQUEST is loaded into ``sol_*`` at
  any edge at which ``sol_valid`` is 0 or ``sol_ready`` is 1, unless another
  entry is loaded first.
- ``SCALE`` = S above 0: the timer starts at ``COUNT`` and counts down at each
  tick from the cycle the entry enters WAIT. The entry leaves WAIT two cycles
  after its ``COUNT``-th tick, so it waits ``COUNT`` ticks to within one tick:
  from (``COUNT`` - 1) x 2^S + 2 to ``COUNT`` x 2^S + 1 cycles, depending on
  where the ticks fall. The retry is offered two cycles after the entry
  leaves WAIT. With ``sol_ready`` held at 1 and one key pending, successive
  retry transfers of the key are the smallest multiple of 2^S apart that is
  at least (``COUNT`` - 1) x 2^S + 5 cycles: exactly ``COUNT`` x 2^S for
  ``SCALE`` of 3 and above.

The longest wait is 65,535 x 2^15 cycles, about 2.1 s at 1.0 GHz. Choose the
wait and ``RETRY_LIMIT`` for the rate of unresolved keys that the block must
absorb. An entry lives for up to ``RETRY_LIMIT`` waits, so the CAM frees at
most 16 / (``RETRY_LIMIT`` x wait) unanswered keys a second: about 1,800 at
3 ms and a limit of 3, and about 5 at 1 s. A glean that finds every entry in
use is dropped (``CNT_CAM_FULL``) and gets a drop release. A reply that comes
after its key was dropped matches no entry and counts in ``CNT_REPLY_DROP``.

Install slot choice
~~~~~~~~~~~~~~~~~~~

The top keeps an occupancy map, one bit per half-word of the table, and
chooses the slot from it. It uses the two hashes of the reply key.

- IPv6: only a way that has a free aligned word pair in its bucket. If both
  have one, the way with more free half-words, and way 0 on a tie. In that
  way, the lowest free pair. The command is INSTALL6.
- IPv4: first, a word of either bucket that holds exactly one occupied
  half-word, way 0 before way 1 and the lowest word first, using its free
  half. Otherwise, the way with more free half-words (way 0 on a tie), and in
  it the lowest free word whose macro differs from the previous install's,
  or the lowest free word if there is no such word, using half 0. The
  command is INSTALL4. The previous install is the last INSTALL4 or
  INSTALL6 (for INSTALL6, the macro of its even word). PURGE does not count,
  and after a core reset there is none.
- No slot: the table is full. The top sends PURGE instead, counts
  ``CNT_TABLE_FULL`` and sets ``IRQ_STATUS[1]``, and the release that
  follows is a forward release with the reply's next hop.

INSTALL4 and INSTALL6 count in ``CNT_INSTALL``. The map is updated when a
command enters the broadcast pipeline: an install sets its half-words,
DELETE4 clears its half, and WRITE and WRITE_RAW set both bits of the word
from stored bits 127 and 67 of the written value. The map therefore always
holds the valid bits that the commands, in pipeline order, have written. The
map is not told about a lost half-word.

Guarantees
~~~~~~~~~~

- Every glean result is followed by a release for its key (forward or drop)
  or by a flush. The buffer manager acts on the first one after the result.
  A GNQ result has no release of its own.
- A release can arrive for a key with no packets parked (for example, after
  another lane's glean of the key), and the buffer manager ignores it.
- The forward release for an installed key leaves after every glean result
  for that key that read the old table content. From the cycle the release
  leaves, every lookup of the key in every lane hits with the installed next
  hop, until a later command changes the entry.
- While an entry exists for a key, at most one solicitation request for it
  is outstanding, and further gleans of the key are absorbed.
- After a PURGE the key is still not in the table, so lookups of it keep
  returning glean, and the learning cycle repeats.

Registers
---------

The registers are 32 bits wide at byte addresses. Unlisted bits read 0 and
ignore writes. Every register lives in the core register file in the ``clk``
domain and is reset by the core reset only.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 9 14 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4854_4502
     - block identifier, [7:0] revision (0x01 in release 1.0)
   * - 0x004
     - ``RETRY_TIMEOUT``
     - RW
     - 1024
     - [15:0] ``COUNT``, ticks in WAIT before a retry (0 acts as 1);
       [19:16] ``SCALE``, a tick is 2^``SCALE`` cycles (see `Retry timing`_);
       bits 19:16 read 0 and ignore writes in release 1.0
   * - 0x008
     - ``RETRY_LIMIT``
     - RW
     - 3
     - [3:0] solicitation requests sent for a key before it is dropped
       (0 acts as 1)
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] core ready, [1] command busy, [8:4] CAM entries in use
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ECC report captured, [1] table full, [2] command done
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x020
     - ``CNT_INSTALL``
     - RO
     - 0
     - INSTALL4 and INSTALL6 commands sent
   * - 0x024
     - ``CNT_TABLE_FULL``
     - RO
     - 0
     - installs that found no free slot
   * - 0x028
     - ``CNT_REPLY_DROP``
     - RO
     - 0
     - replies that matched no entry or an entry in INSTALL
   * - 0x02C
     - ``CNT_CAM_FULL``
     - RO
     - 0
     - gleans dropped because no CAM entry was free
   * - 0x030
     - ``CNT_RETRY_DROP``
     - RO
     - 0
     - entries dropped at the retry limit
   * - 0x034
     - ``CNT_GNQ``
     - RO
     - 0
     - GNQ results of every lane
   * - 0x038
     - ``CNT_ECC_SINGLE``
     - RO
     - 0
     - ``stat_ecc_single`` pulses of every lane
   * - 0x03C
     - ``CNT_ECC_DOUBLE``
     - RO
     - 0
     - ``stat_ecc_double`` pulses of every lane
   * - 0x040
     - ``ECC_LOCATION``
     - RO
     - 0
     - last ECC report: [31] valid, [26:24] lane, [16] way, [15:8] bucket,
       [2:0] word
   * - 0x080
     - ``CMD``
     - RW
     - 0
     - [3:0] op, [8] way, [23:16] bucket (SUBNET: [19:16] entry), [26:24]
       word (below ``BUCKET_WORDS``; other values are forbidden), [27] half,
       [30:28] lane for READ, and on read [31] busy
   * - 0x090 to 0x09C
     - ``CMD_DATA0`` to ``CMD_DATA3``
     - RW
     - 0
     - 128-bit value, ``CMD_DATA0`` holding bits 31:0
   * - 0x0A0
     - ``SUBNET_META``
     - RW
     - 0
     - [31] valid, [30] ipv6, [23:16] length, [11:0] VRF

Side effects:

- Writing 1 to a bit of ``IRQ_STATUS`` clears it. Clearing bit 0 also
  clears ``ECC_LOCATION``.
- An event that sets an ``IRQ_STATUS`` bit in the same cycle as a write of
  1 to that bit leaves the bit set.
- ``apb_irq`` is 1 when a bit is set in both ``IRQ_STATUS`` and
  ``IRQ_ENABLE``. It is registered in the ``clk`` domain and again in the
  ``pclk`` domain, so it follows a change a few ``pclk`` cycles later.
- The counters are 32 bits and wrap. Each adds every event of its cycle, so
  ``CNT_GNQ`` and the ECC counters can grow by up to 8 in one cycle.
- Writing ``CMD`` stores its fields and starts a command. While a command
  is busy, a write to ``CMD`` is ignored and the fields stay as they were.
  Write ``CMD_DATA0`` to ``CMD_DATA3`` and ``SUBNET_META`` only while busy
  is 0. A write with an op not listed in `CPU commands`_ stores the fields
  and starts nothing.
- ``STATUS[0]`` reads 1 whenever a read of ``STATUS`` succeeds, because an
  access while the core is not ready ends with ``apb_pslverr``.

CPU commands
~~~~~~~~~~~~

A command goes through the same broadcast pipeline and credits as the
installs, and every lane applies it. Installs take credits first, so a
command waits for as long as installs keep every lane's write FIFO full.
Busy clears, and ``IRQ_STATUS[2]`` sets,
when every lane has reported ``wr_done`` for it (for READ, also when every
lane's read response has arrived, so that a late response cannot reach the
next READ). Once busy has cleared, every lookup taken after that sees the
new content in every lane.

.. list-table:: CPU commands
   :header-rows: 1
   :widths: 8 14 30 48

   * - Op
     - Name
     - Fields used
     - Action
   * - 3
     - DELETE4
     - way, bucket, word, half
     - clear one half-word by read-modify-write, keeping the other
   * - 4
     - WRITE
     - way, bucket, word, ``CMD_DATA``
     - write the word with data = value[119:0] and fresh check bits
   * - 5
     - WRITE_RAW
     - way, bucket, word, ``CMD_DATA``
     - write the 128-bit value as the stored word, check bits included
   * - 6
     - READ
     - way, bucket, word, lane
     - read the stored word of the chosen lane into ``CMD_DATA0`` to
       ``CMD_DATA3`` without decoding it
   * - 7
     - SUBNET
     - entry, ``CMD_DATA``, ``SUBNET_META``
     - write subnet entry {valid, ipv6, VRF, prefix = value, length}

Because the CPU cannot see which slots the install unit is about to use,
write table words only while ``STATUS`` shows no CAM entry in use, or to
words you know are not in use.

Reset
-----

The two resets are independent, and each can be asserted alone.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous at the pin. It is synchronised at the west end and
then pipelined along the strip, so lane ``N`` enters and leaves reset N + 1
cycles after the top. The top enters reset 3 cycles after ``rst_n`` falls and
leaves it about 18 cycles after ``rst_n`` rises, because it holds its reset
for 16 cycles after the synchroniser. Hold ``rst_n`` low for at least 16
cycles with ``clk`` running. A lookup taken between the fall of ``rst_n``
and the moment its lane enters reset may or may not give a result.

While the core is in reset:

- ``reqN_ready``, ``rpl_ready``, ``resN_valid`` and ``sol_valid`` are 0
  (``reqN_ready`` falls when lane ``N`` enters reset), and so is
  ``rel_valid`` once the east end is in reset.
- Lookups in flight give no result, and an offered solicitation request is
  withdrawn.
- Every pending key is forgotten, along with the glean queues, write FIFOs,
  releases in flight and commands in flight. A release already in the band
  still leaves on ``rel_*`` until the east end enters reset, 8 cycles after
  the top.
- The registers, counters and occupancy map return to their reset values.
- Every APB access ends at once with ``apb_pslverr`` = 1 and reads 0. An
  access that is waiting on the core when the reset takes effect ends in the
  same way. Whatever it wrote is cleared by the reset.

After ``rst_n`` rises, each lane writes zeros to every word of its table
(256 cycles, all macros at once) and marks every subnet entry invalid. Lane
``N`` raises ``reqN_ready`` when its own clear ends, so the lanes become
ready one cycle apart, west first, 276 + N cycles after the rise, or one
more, because the pin is synchronised. ``rpl_ready`` rises 10 cycles after
``req7_ready``, and APB accesses reach the core again once the synchronised
core-ready flag is high. A request or an APB access in the first cycle after ``rst_n`` rises
therefore finds ``reqN_ready`` low and ends with ``apb_pslverr``.

Parked packets may belong to keys that the reset forgot. The first release
after every core reset, including the first one after power-up, is a flush,
and no other release comes before it. It leaves 9 cycles after ``rpl_ready``
rises.

APB reset
~~~~~~~~~

``presetn`` is asynchronous at the pin and synchronised in the ``pclk``
domain. It resets only the APB slave: its handshake state, its response
registers and the ``apb_irq`` register. The core keeps working through it.
Lookups, learning and a command already started go on, and every register
keeps its value, because the register file is in the ``clk`` domain.

While the slave is in reset, ``apb_pready`` and ``apb_irq`` are 0 and no
access is taken. An access that starts in the first ``pclk`` cycle after
``presetn`` rises waits with ``apb_pready`` low until the slave has left
reset, and then completes normally. An access cut short by ``presetn`` may or
may not have been carried out in the core.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one key, word
or resource, or states that their order is free. Some outcomes depend on the
cycle in which a glean or reply reaches the pending-key CAM. The glean bus
delay depends on the lane and the grant, so you cannot choose that cycle from
the pins, and a testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Reply and glean for one key
     - Order free. If the reply reaches the CAM first, it is dropped and
       counted, and the glean then opens an entry in REQUEST. If the glean
       is first, or both arrive in one cycle (the glean takes effect first),
       the reply moves the entry to INSTALL. When the reply follows at once,
       no solicitation request is sent. A forward release follows.
   * - Reply while the key's install is in flight
     - The reply is dropped and counted in ``CNT_REPLY_DROP``. The install
       and the release carry the first reply's next hop.
   * - Reply while the entry is in REQUEST
     - The entry goes to INSTALL. A request already offered on ``sol_*``
       stays offered and transfers once, and its transfer changes nothing.
       No retry follows.
   * - Reply in the cycle of the retry timer's expiry
     - The reply wins, and the entry goes to INSTALL.
   * - Reply after the entry was dropped at the retry limit
     - The reply is dropped and counted. The drop release has already been
       sent or is queued.
   * - Glean for a key that a lane is writing
     - The lane returns glean and queues nothing, because an INSTALL4,
       INSTALL6 or PURGE for the key is in its write FIFO or engine. A glean
       of the key that the lane had already sent reaches the CAM before that
       lane's ``wr_done``, so it is absorbed by the entry in INSTALL. The
       forward release follows both.
   * - Lookup of a key while it is installed
     - A lookup that read the old word returns glean, and one that read the
       new word returns hit. Every lookup taken after the release has left
       returns hit.
   * - Two lanes gleaning one key
     - The gleans reach the CAM in different cycles, because the glean bus
       never delivers two in one cycle. The first opens the entry and the
       second is absorbed, so one solicitation request and one release
       follow. If the entry has already ended in a drop release when the
       second arrives, the second opens a new entry.
   * - CPU command and install to one word
     - Order free between them. Every lane applies them in the order they
       enter the broadcast pipeline, so the copies agree. If WRITE or
       WRITE_RAW is last, the word holds the written value. If the INSTALL4
       is last, it replaces its half-word of the CPU's word and keeps the
       other half. If DELETE4 is last, its half is cleared. Afterwards the
       occupancy map holds the valid bits of the word as that order left it.
   * - Full glean queue
     - GNQ, ``stat_gnq`` and ``CNT_GNQ``. No release for that result.
   * - Full CAM
     - The glean is dropped, ``CNT_CAM_FULL`` counts, and a drop release for
       the key leaves later. Drop releases wait behind installs and forward
       releases, and the glean bus pauses while the drop queue could not
       take every glean in flight, so no drop release is lost. Lanes then
       queue their gleans, and a full lane queue gives GNQ.
   * - Full table
     - PURGE to every lane, ``CNT_TABLE_FULL``, ``IRQ_STATUS[1]``, and after
       every ``wr_done`` a forward release with the reply's next hop.
       Lookups of the key go on returning glean.
   * - Full write FIFO
     - The top sends a table command only when every lane has a free FIFO
       entry (a credit), so installs and CPU commands wait and none is lost.
       Lookups never wait.
   * - Retry expiry and retry limit
     - See `Neighbour learning`_. With ``RETRY_LIMIT`` = L, exactly L
       solicitation requests transfer for an unanswered key before its drop
       release.
   * - ECC single error in a lookup or read-modify-write
     - Corrected, counted, and the result is as for a clean word. A
       read-modify-write writes the word back clean.
   * - ECC double error in a lookup
     - The word cannot hit. Other slots can. With a subnet match and no hit,
       GNQ. An ECC report is made if the lane's report register is free.
   * - ECC double error in a read-modify-write
     - The other half-word is lost (all zero with lost = 1), the location is
       reported, and later subnet keys that miss in that bucket give GNQ
       until the CPU rewrites the word. The occupancy map still shows the
       lost half as occupied.
   * - APB access during a core reset or the table clear, or in the first
       cycle after ``rst_n`` rises
     - Ends at once with ``apb_pslverr``, reads 0, writes nothing.
   * - APB access during an APB reset, or in the first cycle after
       ``presetn`` rises
     - Not taken during the reset. In the first cycle after, it waits and
       then completes normally.
   * - Request in the first cycle after ``rst_n`` rises
     - Not taken, because ``reqN_ready`` is low until the lane's clear ends.
   * - IPv4 key with nonzero bits 127:32
     - The bits are ignored in requests and replies. The key behaves as the
       key with those bits at 0.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From, to
     - Cycles
   * - request taken, result on ``resN_*``
     - 6, fixed (taken at edge E, seen after edge E+6)
   * - ``rst_n`` rises, ``reqN_ready`` rises
     - 276 + N, or one more (the pin is synchronised)
   * - solicitation request transferred, retry offered
     - at least ``COUNT`` + 3 at ``SCALE`` 0; see `Retry timing`_
   * - grants to one lane on the glean bus
     - one in 16 cycles with an empty drop queue, fewer while drop releases
       wait, every lane in turn
   * - glean queued in a lane, loaded on its glean port
     - ECC reports take at most every second load of the port meanwhile
   * - entry in REQUEST, its request offered on ``sol_*``
     - after the requests of at most 15 other keys
   * - reply taken, install command sent to the lanes
     - after the install commands of at most 15 other keys, each waiting for
       credits, so with no bound in cycles
   * - every lane's ``wr_done``, forward release loaded at the west end
     - 54 or fewer
   * - entry at the retry limit expires, drop release loaded
     - after at most 15 other such drop releases, each waiting for room in
       the drop queue

Other outcomes are given above only as orders.

Lane ports
----------

Every lane port is synchronous to ``clk``. Every input goes into a register
and every output comes from one. The ``req_*`` and ``res_*`` ports behave as
the top's ``reqN_*`` and ``resN_*``, with the same 6-cycle latency, and the
top connects them straight through.

.. list-table:: ``hte_lane`` ports
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - clock, at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - 300 ps
     - synchronous reset, active low, from the top's reset pipeline
   * - ``req_valid``
     - in
     - 1
     - 450 ps
     - lookup offered (north edge)
   * - ``req_vrf``
     - in
     - 12
     - 450 ps
     - VRF
   * - ``req_ipv6``
     - in
     - 1
     - 450 ps
     - IPv6 flag
   * - ``req_key``
     - in
     - 128
     - 450 ps
     - address
   * - ``req_ready``
     - out
     - 1
     - 450 ps
     - 0 in reset and during the 256-cycle clear, else 1
   * - ``res_valid``
     - out
     - 1
     - 450 ps
     - result pulse (south edge)
   * - ``res_kind``
     - out
     - 2
     - 450 ps
     - result kind
   * - ``res_nh``
     - out
     - 13
     - 450 ps
     - next hop for a hit, else 0
   * - ``wr_valid``
     - in
     - 1
     - 300 ps
     - a command for the write FIFO
   * - ``wr_op``
     - in
     - 4
     - 300 ps
     - command code
   * - ``wr_way``
     - in
     - 1
     - 300 ps
     - way
   * - ``wr_bucket``
     - in
     - 8
     - 300 ps
     - bucket (SUBNET: entry in [3:0])
   * - ``wr_word``
     - in
     - 3
     - 300 ps
     - word in the bucket (INSTALL6: the even word of the pair)
   * - ``wr_half``
     - in
     - 1
     - 300 ps
     - half-word
   * - ``wr_vrf``
     - in
     - 12
     - 300 ps
     - VRF of the key or subnet
   * - ``wr_ipv6``
     - in
     - 1
     - 300 ps
     - IPv6 flag of the key or subnet
   * - ``wr_key``
     - in
     - 128
     - 300 ps
     - key, or the value (WRITE, WRITE_RAW) or prefix (SUBNET)
   * - ``wr_nh``
     - in
     - 13
     - 300 ps
     - next hop (SUBNET: [7:0] length, [12] valid)
   * - ``wr_done``
     - out
     - 1
     - 300 ps
     - one pulse per command, in command order
   * - ``gl_grant``
     - in
     - 1
     - 300 ps
     - the glean bus slot of this lane is now
   * - ``gl_valid``
     - out
     - 1
     - 300 ps
     - an item is offered, taken in a cycle with ``gl_grant`` = 1
   * - ``gl_kind``
     - out
     - 2
     - 300 ps
     - 0 glean, 1 read response, 2 ECC report
   * - ``gl_vrf``
     - out
     - 12
     - 300 ps
     - VRF of a glean
   * - ``gl_ipv6``
     - out
     - 1
     - 300 ps
     - IPv6 flag of a glean
   * - ``gl_key``
     - out
     - 128
     - 300 ps
     - by kind (see `Glean port`_)
   * - ``stat_gnq``
     - out
     - 1
     - 300 ps
     - pulse per GNQ result, one cycle before the result is on ``res_*``
   * - ``stat_ecc_single``
     - out
     - 1
     - 300 ps
     - pulse per read that found a corrected word, two cycles before a
       lookup's result is on ``res_*``
   * - ``stat_ecc_double``
     - out
     - 1
     - 300 ps
     - pulse per read that found an uncorrectable word, with the same
       timing
   * - ``stat_ready``
     - out
     - 1
     - 300 ps
     - copy of ``req_ready`` on the south edge for the band station
   * - ``scan_en``
     - in
     - 1
     - 300 ps
     - scan shift
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs

Write commands
~~~~~~~~~~~~~~

A command is one cycle of ``wr_valid`` = 1. The lane puts it into its
8-entry write FIFO, and the write engine carries it out in idle slots (cycles
with no lookup entering the SRAM stage). The top sends a command only with a
credit, so the FIFO never overflows and ``wr_valid`` is never 1 while
``req_ready`` is 0. Release commands never reach the lane port. Every command
gives exactly one ``wr_done`` pulse, in command order.

.. list-table:: ``wr_op``
   :header-rows: 1
   :widths: 6 14 50 15 15

   * - Code
     - Name
     - Action
     - Fields used
     - Idle slots
   * - 1
     - INSTALL4
     - read-modify-write: half-word ``wr_half`` becomes the IPv4 entry
       {1, 0, ``wr_vrf``, ``wr_key[31:0]``, ``wr_nh``, 0}, the other half is
       kept
     - way, bucket, word, half, vrf, key, nh
     - 2 (read, write)
   * - 2
     - INSTALL6
     - write words ``wr_word`` and ``wr_word`` + 1 with the four IPv6
       half-words
     - way, bucket, word, vrf, key, nh
     - 1
   * - 3
     - DELETE4
     - read-modify-write: half-word ``wr_half`` becomes all zero, the other
       half is kept
     - way, bucket, word, half
     - 2 (read, write)
   * - 4
     - WRITE
     - write the word with data = ``wr_key[119:0]`` and fresh check bits
     - way, bucket, word, key
     - 1
   * - 5
     - WRITE_RAW
     - write ``wr_key[127:0]`` as the stored word
     - way, bucket, word, key
     - 1
   * - 6
     - READ
     - read the word and send the stored word on the glean port as a read
       response
     - way, bucket, word
     - 1
   * - 7
     - SUBNET
     - subnet entry ``wr_bucket[3:0]`` becomes {``wr_nh[12]``,
       ``wr_ipv6``, ``wr_vrf``, ``wr_key``, ``wr_nh[7:0]``}
     - bucket, vrf, ipv6, key, nh
     - 0
   * - 8
     - PURGE
     - no table write, but acts on the glean queue as an install of the key
     - vrf, ipv6, key
     - 0

When an INSTALL4, INSTALL6 or PURGE enters the FIFO, the lane removes its key
from the glean queue and queues no glean for that key until its ``wr_done``.
``wr_done`` is given only once the write is in the macro and every lookup
that read the old word has left the result register, so a lookup taken after
``wr_done`` sees the new content. A command that completes in cycle ``t``
(its last write or, for READ, its read goes to the macro, or SUBNET and PURGE
reach the engine) gives ``wr_done`` in the cycle after edge ``t + 6``. When
two commands complete together, their pulses follow in order in consecutive
cycles. The shortest time from ``wr_valid`` to ``wr_done`` is about 10 cycles
(a whole-word write into an idle lane), and you should not rely on it.

For INSTALL4, INSTALL6 and PURGE with ``wr_ipv6`` = 0, the lane forces
``wr_key[127:32]`` to 0. The values of WRITE, WRITE_RAW and SUBNET are not
masked. The subnet table keeps only the top 64 bits of an IPv6 prefix
(``wr_key[127:64]``) and ``wr_key[31:0]`` of an IPv4 prefix, and ignores
``wr_nh[11:8]``.

The top presents READ to every lane, and every lane answers. The top keeps
only the answer of the lane named in ``CMD``. An op code that is not listed
does nothing but give its ``wr_done``.

After ``rst_n`` rises, the clear starts one cycle later, and ``req_ready``
rises 257 cycles after the first cycle with ``rst_n`` high.

Glean port
~~~~~~~~~~

``gl_valid`` and the item come from a register. An item is taken at the edge
that ends a cycle with ``gl_grant`` = 1 and ``gl_valid`` = 1. Because the lane
registers ``gl_grant``, ``gl_valid`` still shows the taken item during the
next cycle, and the next item appears one cycle after that. Grants to one
lane must therefore be at least 2 cycles apart, and the fixed rotation keeps
them at least 8 apart.

An item waits on the port until it is taken, with one exception. A glean
whose key an INSTALL4, INSTALL6 or PURGE removes from the queue is withdrawn
(``gl_valid`` falls) and never sent. A glean stays in its queue entry until it
is taken, so it counts as queued for the decision rules until then.

The port sends a read response first, then an ECC report, then a glean,
except that after an ECC report a waiting report goes again only once a
glean has been taken or the port has stood empty, while a glean is queued.
A glean queued in the cycle before the port is loaded can find the report
loaded ahead of it. The port takes the queued gleans in round-robin order. For read responses and ECC
reports, ``gl_vrf`` and ``gl_ipv6`` are 0.

.. list-table:: ``gl_key`` by kind
   :header-rows: 1
   :widths: 20 80

   * - ``gl_kind``
     - ``gl_key``
   * - 0 glean
     - the key's address (``gl_vrf`` and ``gl_ipv6`` complete the key)
   * - 1 read response
     - the raw stored word
   * - 2 ECC report
     - [15] 1 (double error), [12] way, [11:4] bucket, [2:0] word, every
       other bit 0
