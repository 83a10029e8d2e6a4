Host table engine design review
===============================

Before any design work, the plan was reviewed against the requirements by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults shown by a failing
case were kept. The plan was reviewed twice, which gave rows 1 to 16, and
each of those faults was fixed in the plan before the RTL was written. A
later change to the architecture gets the same review. Rows 17 to 19 come
from the change to three-word buckets and from the glean grant throttle,
rows 20 and 21 from the protocol models, rows 22 to 24 from the top's
first clock tree and routing runs and the review of the band change that
followed them, and rows 25 to 31 from the runs that took the top through
detailed routing and from reading their results. Rows 42 to 46 come from the
review of the release 1.1 plan (the retry-timer ECO) against the released
project, rows 47 to 49 from reading release 1.0's documents, and rows 50 to
52 from the ECO's own trial runs. Rows 53 to 56 come from the review of
release 1.2 (the picks in turn and the lane's report permission) and rows 57
to 62 from its ECO runs at both levels.

Bench runs are named by their plusargs. Placement and timing runs are
recorded in ``runs/``, and those marked planned have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The virus cannot write in every idle slot. Installs need new glean
       keys, keys that only invert give two keys a lane (16 installs in all),
       and APB writes reach about 200 in 20,000 cycles against about 2,140
       idle slots a lane.
     - high
     - The virus renews each lane's keys with new connected-subnet keys about
       every 67 lookups and answers every solicitation request at once, about
       0.107 installs a cycle. The CAM must then turn over in under about 150
       cycles, which the specification derives (section Power virus and idle
       slots).
     - ``+test=virus``, share of idle slots that carried a write
   * - 2
     - A release sent from the west CAM to the east pins crosses about
       1,910 um in one cycle, about 1,050 ps at SS even on M6 with repeaters.
     - high
     - Releases ride the broadcast pipeline as a command of their own, which
       the lanes pass on without acting on it.
     - placed setup at SS of the top, top-place-f (``runs/``); routed timing
       planned
   * - 3
     - Parked packets are never released. After a drop or a full table, the
       HOLD state absorbed further gleans, and a glean lost at a full lane
       queue or a full CAM still left a glean result behind.
     - high
     - HOLD removed. Lanes purge and suppress gleans for a key they are
       writing, and the acknowledge path has the depth of the glean bus, so no
       stale glean arrives after the release. A glean lost at a full CAM gets
       a drop release, and a lane that cannot queue returns GNQ.
     - ``+test=learn``, ``+test=limits`` (every glean result followed by a
       release for its key, or GNQ), ``+test=model``
   * - 4
     - Core reset alone in mid-traffic. An APB access waited on a core in
       reset and then ran during the table clear, and the reset forgot keys
       whose packets were parked.
     - high
     - APB accesses end at once with ``apb_pslverr`` while the core is in
       reset or clearing, and the first release after a core reset is a
       flush.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - 5
     - An IPv6 install chose the way with more free half-words (six), which
       had no free aligned pair, and reported the table full while the other
       way had a pair.
     - medium
     - IPv6 entries go only to a way with a free aligned pair, and IPv4
       entries first to a word that holds one entry.
     - ``+test=cpu``, mixed IPv4 and IPv6 bucket
   * - 6
     - A read-modify-write merged into a word with a double error and wrote
       fresh check bits, turning a detected error into a wrong next hop in
       one lane.
     - medium
     - No merge into an uncorrectable word. The new entry is written with the
       other half invalid and marked lost, and the location is reported.
       WRITE_RAW lets the test inject the error.
     - ``+test=ecc``
   * - 7
     - Read-modify-writes to one macro do not overlap, so with first-free
       slot choice only 50 to 67% of idle slots carried a write.
     - medium
     - The install unit places consecutive installs in different macros where
       the bucket allows.
     - ``+test=virus``, share of idle slots that carried a write
   * - 8
     - The west block, 48 x 120 um, was 67% full with the occupancy map, CAM,
       comparators and hashes alone. The top is about 22,000 cells, not
       17,000.
     - medium
     - West block widened to about 70 um, top planned at about 22,000 cells.
       The first synthesis counted 40,325 cells, so the west block is now
       sized from its cell area (81.6 um, about 57% after repair).
     - top-synth-1, top-place-c to top-place-f (``runs/``)
   * - 9
     - Five-word buckets need 10 macros a lane, about 267 um of macro row,
       which makes the strip longer than 16 to 1. Three words leave a 228 um lane
       at 43%.
     - medium
     - The floorplan is derived for three, four and five words before
       ``BUCKET_WORDS`` is chosen (specification, section Floorplan). The
       first synthesis count then set it to 3.
     - run record *Bucket width from the first synthesis*; strip as placed
       in top-place-f
   * - 10
     - A 50 ps macro clock advance sized at SS left -3 to +2 ps of hold at FF
       on about 1,100 register-driven macro pins.
     - medium
     - The advance is sized at FF (about 60 ps there, about 100 ps at SS),
       delay cells in the channels cover the rest, and hold at FF is checked
       at placement.
     - hold at FF after placement with ideal clocks, lane-place-d
       (``runs/``); after the clock tree planned
   * - 11
     - An uncorrectable word or a lost half-word in one lane hides an
       installed host, the lane gleans it, and the top installs a second copy
       in every lane.
     - high
     - A subnet miss in a bucket that holds an uncorrectable word or a lost
       half-word returns GNQ and queues nothing.
     - ``+test=ecc``
   * - 12
     - A burst of gleans at a full CAM fills the broadcast pipeline with drop
       releases, and the installs that would free entries cannot get through.
     - high
     - Drop releases wait in a queue after the CAM at the lowest priority,
       and glean grants are issued only while that queue has room for every
       glean in flight.
     - ``+test=limits``
   * - 13
     - A grant that skips idle lanes lets gleans from two lanes reach the
       CAM in the same cycle (lane 6 granted in cycle c and lane 5 in cycle
       c + 2 both arrive at c + 14 + k).
     - high
     - Fixed-rotation grant. A grant to lane N issued in cycle c arrives at
       c + 2(N + 1) + k, and two such arrivals coincide only if 3(N1 - N2)
       is a multiple of 8, that is, only for the same grant.
     - ``+test=glean_bus``
   * - 14
     - Nonzero bits 127:32 of an IPv4 key change its hash and compare, so the
       same host misses or is learnt twice.
     - medium
     - The bits are forced to 0 right after the request and reply input
       registers, and the interface says they are ignored.
     - ``+test=learn``
   * - 15
     - A reply that arrives while its entry is still in REQUEST is dropped,
       and a later acceptance of the solicitation pulls an entry out of
       INSTALL.
     - high
     - A reply moves an entry in REQUEST or WAIT to INSTALL, and an
       acceptance changes the state only in REQUEST.
     - ``+test=learn``
   * - 16
     - Registering ``sol_ready`` like the other inputs makes the block act on
       a stale ready, so a solicitation request is sent twice or lost.
     - high
     - ``sol_ready`` is exempt from the input-register rule, and
       ``sol_valid`` and the key are held until a cycle with ``sol_ready``.
     - ``+test=learn``

   * - 17
     - Three-word buckets, chosen at the first synthesis count, give a
       197.4 um lane at 54% and a strip of 1,754.8 x 139.86 um, 12.5 to 1
       against the required shape of about 14 to 1.
     - low
     - None. The height is fixed by the abutment and the lanes must start at
       54%. Keeping 14 to 1 would need lanes at about 46%.
     - top-place-f (``runs/``)
   * - 18
     - With grants withheld by the drop-queue throttle, a rotation that
       simply skips withheld slots settles into a pattern in which some
       lanes are never granted, so their gleans never reach the CAM.
     - high
     - After a withheld grant, no other lane is granted until the withheld
       lane's slot comes round and is granted. The rotation stays fixed.
     - ``+test=glean_bus``, ``+test=limits``
   * - 19
     - At three words the virus fills about 70% of the 3,072 IPv4 slots of a
       copy, so some installs can find both buckets full and become PURGEs,
       which write nothing.
     - low
     - None. The share of idle slots with a write falls slightly late in the
       run, and the virus run reports it.
     - ``+test=virus``

   * - 20
     - Protocol model of the messages: with grants allowed while the drop
       queue has room for the gleans in flight, retry-limit drops take queue
       slots that nothing reserved. After four retry-limit drops of one key
       with the drop stream starved, a drop release is lost and the key's
       packets stay parked.
     - high
     - The drop queue holds back room for retry-limit drops, and an entry at
       its retry limit waits in WAIT until the queue has room. The model
       reserves one slot for every entry in use, which gives the same
       guarantee, but the RTL's scheme itself is not modelled.
     - ``+test=model`` (case F1), ``make model``
   * - 21
     - Protocol model of the CAM pipeline: if an install's occupancy mark is
       written when the install is taken and the next slot choice reads the
       map in that cycle, two back-to-back installs choose the same half, and
       the first key disappears from every lane after its forward release.
     - high
     - The install unit starts the next choice only after the previous mark
       is written (one install every three cycles).
     - ``+test=model`` (case F2), ``make model``
   * - 22
     - The 20 um band is short of tracks where it leaves the west block: the
       lanes block M1 to M6 and M7 above them runs north and south only, so
       every signal along the strip crosses the west block's east edge in
       the band on M2, M4 and M6, 974 nets on 917 tracks. Global routing
       overflowed on 134 gcell edges there.
     - high
     - The count behind it (run record *Band net count*) showed 1,052 nets
       across the edge after the clock tree, of which 564 were the west
       block's own logic legalized east of its edge and 160 scan nets, and
       the via stacks of the M5 straps cutting 194 of the band's M4 tracks.
       The lane chains' scan ports now stand under the lanes, the west
       block's fence stops 10 um short of lane 0, and under the lanes only
       every fifth M5 strap pair is kept: 467 nets cross the edge and
       global routing of the 20 um band left 11 congested edges, none of
       them in the band (top-route-b).
     - band count on top-route-a and top-route-b; top global route in
       *Top clock tree and routing*
   * - 23
     - A 30 um band moves the south abutment by 9.99 um, and the ratio falls
       to 12.2 to 1. Even with the wider band, repair on global routes left
       overflows of 11,166 and 9,396 and detailed routing ended at 27,099
       violations, 46% of them in the band under lane 0.
     - high
     - The band is 20 um again (74 rows), so the strip is 139.86 um tall
       and 1,801.44 um long (251,949 um2, 12.9 to 1), with 4.32 um channels
       that leave room for a west block at 30%.
     - top floorplan check (``make check-floorplan-top``) on the placed top
   * - 24
     - The west block's registers hang on lane 0's tap through trees built
       one clock gate at a time, and the registers behind one gate were
       clocked up to 236 ps after those behind another, which set the CAM's
       worst paths (``sol_entry`` to ``asked``, -264 ps on global routes).
     - medium
     - Each gate of more than 24 registers is cloned to 20, every gate stands
       at its registers, each node has a register tap and a gate tap, every
       group is delayed to its node's latest within 10 ps at SS, and the west
       block has a node of its own, fed from the trunk where it comes level
       with lane 0. The west block's groups came within 19 ps, and only the
       reqN_ready ports missed setup after the tree (top-route-b).
     - own clock-gate report (``make clock-groups``), top clock tree in
       *Top clock tree and routing*
   * - 25
     - Each band station reads its lane's ``req_ready`` through about 120 um
       of wire on the port's own net, so the lane's small output cell drives
       38 fF and the ``reqN_ready`` ports miss their 400 ps budget by 35 to
       130 ps. The top can't repair the net, which joins a lane pin to a port.
     - medium
     - The lane gives the station a copy of ``req_ready`` (``stat_ready``)
       on its south edge, and the station reads that, so the port net joins
       the lane pin to the port alone. The request pins can't be reached from
       the top anyway, except by the port above them, because the lane's M6
       covers the edge there. The copy is placed in the free gap east of the
       clock pin, and every other lane pin keeps its place. The first try
       (lane-route-f) spread it among the result pins, which moved them all.
     - lane and top routing (lane-route-h, top-route-d)
   * - 26
     - The lane meets hold at FF by 1.0 ps on its own. Flat timing of a
       hierarchy on this kit can read hold inside a block some ps worse
       than the block alone, so the margin may not hold at the top.
     - medium
     - Open until flat timing runs on the routed top with sign-off
       parasitics. If a lane path misses there, the lane is closed again
       with a hold margin that covers the difference.
     - planned: ``make flat-timing`` on the routed levels
   * - 27
     - The IR check took the lanes' M6 supply pins as not joined by the
       top's grid, while the top's DEF has V6 vias on every strap.
     - low
     - A fault in the check: it failed on the analysis's own warning, which
       also counts the M1 and M2 rail-end squares of the lane's abstract.
       It now counts the top's vias on each M6 pin shape (448 shapes, all
       joined on the placed top), and its damaged-input test removes the
       vias over one lane and over one strap.
     - ``tests/ir_drop_bad.sh``
   * - 28
     - The size had no row in the README's targets. The plan's estimate is
       about 209,000 placed cells and 64 SRAMs; three-word buckets give 48
       SRAMs, and the routed lane alone has 41,018 cells against the 24,000
       estimated.
     - low
     - The README gives the placed cells per level and over the design, and
       the SRAMs, against the estimates, with the reasons: scan flops with
       only an inverted output, taps, hold and repair buffers, and the clock
       tree. The design is not changed to fit the estimate.
     - README targets table
   * - 29
     - The lane's abstract covers M1 to M6 of the whole lane, its own pins
       included, so the top's router can reach no lane pin without a
       short: 5,264 of 5,348 violations on a detailed route of top-route-b.
     - high
     - The abstract opens a window in its M5 cover at each edge pin, wide
       enough for the cover's wide-metal spacing. The lane's layout is
       unchanged. The top then routed with 0 violations (top-route-d on).
     - ``tests/lef_windows_bad.sh``, top detailed route
   * - 30
     - The west block's clock node hung on the trunk four stages up, on a
       wire of some 400 um. Its delay does not shrink at FF as the cells'
       does, so the west block was clocked 41 ps after the port reference
       at SS and 194 ps after it at FF, and hold repair cost 130 ps of
       setup on its ports.
     - high
     - The west block is fed from the clock pin through repeaters of its
       own, and the lanes' trunk is delayed behind its root while the west
       block is late, so both branches are built of cells and scale alike
       (top-route-e on).
     - top clock tree in *Top clock tree and routing*
   * - 31
     - The request and result ports stand on the lane pins with no wire or
       cell of the top between, so the top has no port buffer of its own
       there, the nets have no parasitics, and their hold and setup can be
       mended only inside the lane.
     - medium
     - The lane buffers each of these pins and takes request data up to
       30 ps early. Sign-off's port-buffer and parasitics checks count the
       1,144 nets as failing; they stay open as tool rows in
       signoff/pending, and the project's abutted-port check stands in.
     - ``make abutted-ports``, ``tests/abutted_ports_bad.sh``
   * - 32
     - Port buffering in the lane picked the smallest buffer of the library,
       the hold cell HB1xp67, for every port. On a request pin it drove the
       wire to its ``s0_request`` register with up to 293 ps of slew, which
       gave the pin up to 304 ps of setup in the lane's SS view, and the top
       missed setup by 28.1 ps at its request ports.
     - high
     - Every lane port takes a BUFx4f; the worst request pin's setup in the
       SS view is 258.6 ps, and the top's request ports meet setup.
     - *Lane routing* (lane-route-n), *Top routing* (top-route-h to k)
   * - 33
     - Sign-off reads hold a few ps worse than the flow's extraction on
       short scan paths into late-clocked gated groups (lane) and on input
       ports (top), so a repair that meets its margin in the flow can still
       miss at sign-off.
     - medium
     - Both levels have an ECO stage on the routed layout, with a list
       written from a sign-off run: the lane takes the launch flops of its
       hold misses to a slower threshold voltage in place, the top puts a
       hold cell before each missing endpoint and a stronger driver on each
       net over its slew limit. The top's whole sign-off on the mended layout
       has not been made.
     - ``tests/hold_swaps_bad.sh``, ``tests/top_fixes_bad.sh``, *Lane
       routing* (lane-route-o), *Top routing* (Top ECO)
   * - 34
     - The top's shift-mode hold rounds, at the same 4 ps margin as the
       functional round, strung over 4,600 hold cells on the reply inputs
       for two endpoints 0.5 ps inside the margin, and the round that
       repairs the ``scan_en`` tree's slews reached thousands of cells over
       the whole design and was undone on every try.
     - high
     - The shift rounds aim at 3 ps, and the ``scan_en`` round holds every
       net and cell outside the tree.
     - *Top routing* (top-route-i to k)
   * - 35
     - The port budgets count from the mean clock arrival of the registers.
       Sign-off times the top through the lane's views and so takes the mean
       over the top's registers; flat timing takes it over every register of
       the block, most of them in the lanes. On top-eco-b flat timing read
       hold at FF 5.4 ps short on request bits into lane 3 and 2.2 ps on reply
       inputs, where sign-off read +1.8 and +0.07 ps.
     - medium
     - The lane takes request data from 45 ps before its mean arrival (was
       30), and the top's ECO list takes every port-started endpoint under
       12 ps of hold that has 35 ps of setup to spare. On top-eco-d every lane
       crossing meets in flat timing (+3.0 ps); five reply inputs still read
       up to -7.0 ps (9.5 ps under sign-off's reading), with only 27 to
       35 ps of setup at SS for a hold cell.
     - *Lane routing* (lane-route-p), *Top routing* (Flat margins),
       ``tests/top_fixes_bad.sh``
   * - 36
     - The lane's rows stop 2 um short of each SRAM, and where the last M5
       supply pair lay up to 1.8 um inside such a row end, the current of
       the cells there ran along the thin M1 and M2 rails: sign-off's drop
       0.44% (VSS) against the lane's 0.4% on lane-route-p, at a clock buffer
       at the row end.
     - high
     - A VDD and VSS pair next to each such row end (8 pairs): 0.25% VSS and
       0.34% VDD on lane-route-q, 0.28% VSS and 0.24% VDD on lane-route-r.
     - *Lane routing* (lane-route-q)
   * - 37
     - Slew and setup repair after the top's tree took the hold cell HB1xp67
       as a buffer; a chain of five on long wires into ``core_ready`` read
       +11.8 ps on the placement's estimate and -184.6 ps at global route.
     - high
     - The hold cells are barred while the design and setup are repaired,
       and freed for hold repair alone (top-route-n: -1.4 ps at global
       route).
     - *Top routing* (top-route-m and n)
   * - 38
     - The lane's 450 ps budget on its request inputs leaves out the
       on-chip variation of the top's long clock paths: the top read the
       request pins 43.6 ps harsher than the lane did, and missed setup by
       16.7 ps at ``req4_key[22]`` (top-route-n).
     - high
     - The lane takes request inputs by 500 ps; the top then meets setup at
       its request ports by +21.1 ps (top-route-o) and +3.0 ps overall
       after its ECO (top-eco-d).
     - *Lane routing* (lane-route-r)
   * - 39
     - Five reply inputs into the west block (``rpl_key[3]`` and others into
       ``u_learn.reply_address``), clocked 90 ps after the budgets'
       reference at FF on the west block's delayed tap, missed hold at FF in
       flat timing by up to 7.0 ps on top-eco-d, with 27 to 35 ps of setup
       at SS: too little for the HB1xp67, which takes about 31 ps there.
     - medium
     - The ECO list has a smaller hold step, a BUFx2 in SLVT (about 20 ps
       at SS for 12 ps at FF, half the HB1xp67's), for port-started
       endpoints under the port margin with 25 to 35 ps of setup. On
       top-eco-e sign-off reads these five at +12.9 to +18.3 ps of hold and
       +8.4 to +13.1 ps of setup, and flat timing passes (+0.5 ps at FF,
       inside the lanes).
     - *Top routing* (Flat margins, top-eco-e), ``tests/top_fixes_bad.sh``
   * - 40
     - The bench let five mutants live in the release runs: a PURGE held in
       write FIFO entry 6 read as another command, SRAM 3 enabled in every
       cycle, a counter read that does not wait for a pending carry, the
       upper bits of ``CNT_RETRY_DROP`` left out of the reset, and the reset
       value of station 6's ``ready_out`` stuck at 1.
     - medium
     - The bench holds a PURGE in each FIFO entry of a busy lane with its
       glean queue full, checks that idle lanes enable no SRAM, reads a busy
       counter against the model, drops 300 keys at the retry limit and
       checks every counter after a core reset. Four are caught (lane 30 of
       30 and 20 of 20, top 30 of 30 and 19 of 20). Station 6's
       ``ready_out`` can't reach a port and stays listed.
     - *Sign-off runs* (Bench checks for the surviving mutants)
   * - 41
     - The layouts of record were made at seven threads, but the tool
       include defaulted to four, so ``make signoff`` from a clean checkout
       without a ``THREADS`` setting would have built other layouts than
       those its figures come from.
     - medium
     - The include pins seven threads. The release rebuild without a
       setting gave the same DEF, netlists and views, digest for digest.
     - *Sign-off runs* (Release 1.0)
   * - 42
     - The plan justified waits of a second by the protocols' retransmit
       rates. With a 1 s wait and a limit of 3, 16 unanswered keys hold
       every CAM entry for 3 s and every other glean is dropped, about 5
       unresolved keys a second for the whole switch.
     - high
     - The reason is now the CPU's round trip (milliseconds, beyond the
       65.5 us of release 1.0). The interface states the CAM's bound of 16 /
       (``RETRY_LIMIT`` x wait) unanswered keys a second, so that software
       chooses the wait for its rate.
     - *Host table engine interface*, Retry timing; bench case of 17
       unanswered keys against 16 entries
   * - 43
     - Tests of ``SCALE`` 0 to 4 on short counts pass with a tick mask built
       8 bits wide, so ``SCALE`` 15 ticks every 256 cycles and a 1 s setting
       waits 7.8 ms.
     - high
     - The bench runs every ``SCALE`` from 0 to 15 at count 1, with retries
       exactly 2^``SCALE`` cycles apart and the prescaler's top bit rising
       and falling.
     - bench, release 1.1 patch (every ``SCALE``)
   * - 44
     - ``SCALE`` applied at once broke the rule that a new ``RETRY_TIMEOUT``
       applies from the next WAIT: an entry with 60,000 cycle ticks left,
       after a rewrite to 2 ticks of 32,768 cycles, waits about 1.97 s.
     - medium
     - Each entry takes its scale with its count when it enters WAIT (4
       flops an entry) and decodes its own tick from the shared prescaler.
     - bench case that rewrites ``RETRY_TIMEOUT`` during a wait
   * - 45
     - Qualifying the expiry with the tick adds a gate on the expiry, which
       feeds the state, the drop queue and the 16-entry key pick, among the
       top's longest paths, while the ECO locks every other cell. New flops
       on an existing clock leaf would clock its registers later.
     - high
     - The expiry keeps its logic and the tick gates only the decrement. The
       ECO stops unless only its listed registers change, repairs the new
       cells alone in both modes, and gives the new flops clock leaves of
       their own beside the west block's register leaves.
     - ``make eco-registers`` and ``tests/register_check_bad.sh``; the ECO'd
       top's slack and clock groups (*ECO of the retry timer*)
   * - 46
     - After the ECO the only scan chain report was still the one written
       at global placement, so the scan shift check and the hand-off would
       pass on release 1.0's chains while the ECO'd chain 9 is 87 flops
       longer and of the other inversion parity.
     - medium
     - The ECO's last stage walks every chain in its own database and writes
       ``build/hte_eco/scan_chains.txt``, which the scan shift check, the
       hand-off and the integration notes use.
     - scan shift of the ECO'd netlist (*ECO of the retry timer*)
   * - 47
     - The specification said that its testbench was written by an engineer
       other than the RTL's authors, which no record can show.
     - low
     - It now says what was done: the bench and its reference model are
       written from the interface, apart from the RTL.
     - *Host table engine specification*, Verification
   * - 48
     - The specification still said of the bench runs that none was
       recorded, long after the sign-off runs recorded every one.
     - low
     - It points to the sign-off records and ``runs/signoff.csv``.
     - *Host table engine specification*, Verification
   * - 49
     - The specification's size table gave the placed counts of lane-place-d
       and top-place-f (31,449, 49,990 and 301,582 cells), while the README
       gave the routed ones (37,047, 61,805 and 358,181).
     - low
     - The specification gives the routed counts of lane-route-r and
       top-eco-e, the layouts of release 1.0.
     - *Host table engine specification*, Sizes
   * - 50
     - Copying the changed registers' whole cones put 2,308 new cells into
       the west block and removed 1,097: the router left 30,775 violations
       there after seven rounds (eco-trial-1).
     - high
     - The ECO reuses every released net whose function equals a net of the
       new cones, so it adds only the logic that differs (1,160 cone cells,
       573 removed), and routes with 0 violations.
     - *ECO of the retry timer* (eco-trial-1 to 3)
   * - 51
     - Nets matched by their values over random patterns are not proved
       equal. On eco-trial-2, 60 timer bits, four read-data bits and the
       four ``SCALE`` bits took a reused net that differed on a long borrow
       chain or an address compare, and sign-off's equivalence check failed.
     - high
     - Every reused pair is proved equal, all at once, and each pair that
       differs is rejected for the next round (4 rounds, 42 rejected). The
       edited netlist is proved equal to the synthesized one before routing.
     - ``make eco-cones`` and ``make eco-equiv``; sign-off's equiv and rtl
       on eco-trial-3
   * - 52
     - The routed repair and the router shifted 11 released cells by a site
       or so, which the frozen placement forbids (eco-trial-2).
     - medium
     - Released cells are locked through every repair and route of the ECO,
       and each stage fails if a released cell moved.
     - sign-off's frozen check on eco-trial-3
   * - 53
     - The documents had the forward release taken in turn, but its pick is
       lowest first: entries 5, 9 and 2 reaching RELEASE in three cycles
       leave as 5, 2, 9, not 5, 9, 2.
     - medium
     - The documents name three picks in turn and give the forward release
       its own bound. The release register takes one every second cycle,
       while at most nine installs end in a burst and then one every third
       cycle, so a forward release is loaded within 54 cycles.
     - *Host table engine interface*, Latencies; bench ``+test=virus``
   * - 54
     - A 16-bit turn register loaded on ``sol_ready`` put the pin on 16 more
       flops and a prefix chain after the pick: before repair the edit read
       -680.6 ps at ``u_solicit.above[13]``.
     - medium
     - The offer reads its turn from ``sol_entry``, which holds the entry
       loaded last. The install unit and the retry drop keep the index of the
       entry taken last in a 4-bit register.
     - the top's ECO route and sign-off runs
   * - 55
     - A report that waits after a report could wait while gleans were
       withdrawn from the port by purges, because only a taken glean let it
       go.
     - low
     - The report may go once a glean has been taken or the port has stood
       empty.
     - the review's own unit case; not in the bench
   * - 56
     - A glean pushed in the cycle in which the port takes a report is not
       seen by the permission, which is decided from registers, so the next
       report can go ahead of it.
     - low
     - The documents say so. The bound of every second load holds.
     - *Host table engine interface*, Error correction
   * - 57
     - The first lane mend changed the port's select, so the ECO copied 610
       cells of the ``gl_key`` multiplexers into the lane's south edge, and
       the router left 69,104 violations (lane-eco-1).
     - high
     - The mend acts through the report permission register alone: 53 cone
       cells.
     - *ECO of the bounded waits*
   * - 58
     - Deciding the permission from the queue's pick loaded the lane's
       longest path: setup -49.8 ps at SS after routing (lane-eco-2).
     - high
     - It is decided from registers (lane-eco-3).
     - *ECO of the bounded waits*
   * - 59
     - Routing the lane's changed nets moved their neighbours' wires, and a
       released SEC-DED path lost 17.5 ps to -0.9 ps at SS (lane-eco-3).
     - medium
     - The route stage swaps the cells of paths under 5 ps to a faster
       threshold voltage of the same footprint (20 cells, +8.4 ps).
     - *ECO of the bounded waits*; sign-off's slack and frozen checks
   * - 60
     - The top's new turn registers took a clock leaf behind the install
       unit's payload clock gate, and the edited netlist was not equivalent
       to the synthesized one.
     - high
     - Clock leaves behind a clock gate are passed over.
     - ``make eco-equiv``
   * - 61
     - The top's 7,700 new cells at the mean places of their neighbours asked
       for up to 315% of the tracks in the west block, and the router left
       1.1 million violations.
     - high
     - The placer spreads the new cells inside the west block with every
       released cell locked: global routing then leaves one track over.
     - *ECO of the bounded waits*
   * - 62
     - With no guides for the new nets, the router's first pass over the
       top's 3,382 changed nets had not ended after 30 minutes.
     - medium
     - The route stage routes globally first.
     - *ECO of the bounded waits*

Rows 20 and 21 come from the protocol models (see the *Protocol models*), which also confirmed fourteen scenarios that the bench
run ``+test=model`` replays.
