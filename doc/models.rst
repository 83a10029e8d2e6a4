Protocol models
===============

The install, acknowledge and release protocol of the top is checked in two
Murphi models under ``models/``. The message model follows every message
between the lanes, the glean bus, the CAM, the install unit, the broadcast
pipeline and the buffer manager, with no notion of time. The pipeline model
follows the CAM of ``hte_learn`` cycle by cycle, where the reply and the
glean are matched against all entries in one cycle and an install reads the
occupancy map and writes it later. Both run in the smallest sizes at which
requests collide.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Type ``make model``
at the top of the tree, or ``make`` in ``models/``. The Makefile writes
every generated verifier and log under ``build/model`` (variable ``BUILD``),
uses 4 threads (``THREADS``) and stops a search after 600 s (``TIMEOUT``).
It fails when rumur is missing, when a model does not compile, when a
search reports an error or does not finish in time, and when a broken
variant does not stop on its expected error.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - runs
   * - ``all`` (default)
     - ``messages``, ``pipeline`` and ``broken``
   * - ``messages``
     - ``hte_messages``, ``hte_messages_cam_full``, ``hte_messages_delete``
   * - ``pipeline``
     - ``hte_cam_pipeline``, ``hte_cam_pipeline_cam_full``
   * - ``broken``
     - every ``broken_messages_N`` and ``broken_pipeline_N`` below

A size or a broken variant is made by rewriting constants in a copy of the
model, so the committed models are always the correct design at their main
size. A broken variant sets ``MUTANT`` to the number of the one guard it
removes.

Message model
-------------

``models/hte_messages.m`` holds two lanes and the top. A lane has its table
copy, one lookup in flight, a glean queue of one entry, a write FIFO and the
westward path that carries its gleans and its ``wr_done`` in one ordered
channel, because both paths have the same depth. The top has the CAM
(FREE, REQUEST, WAIT, INSTALL, ISSUED, RELEASE), the solicitation output
register, the install unit with its slot count, the credits and the list of
commands in flight, the drop queue, the arbiter (forward release, install,
CPU command, drop release, in that order) and the broadcast pipeline with
one station per lane. At the east end the buffer manager keeps one parked
flag per key. The environment can start a lookup of a missing key, send a
reply for any key at any time, accept the solicitation, let a retry timer
expire and, in the delete size, ask for a CPU delete of an installed key.

.. list-table:: Message model sizes
   :header-rows: 1

   * - target
     - lanes
     - keys
     - CAM entries
     - table slots
     - credits
     - other
   * - ``hte_messages``
     - 2
     - 2
     - 2
     - 1
     - 1
     - drop queue 3, retry limit 1
   * - ``hte_messages_cam_full``
     - 2
     - 2
     - 1
     - 1
     - 1
     - reaches CAM full and table full
   * - ``hte_messages_delete``
     - 2
     - 1
     - 1
     - 1
     - 2
     - CPU delete, broadcast depth 3

Pipeline model
--------------

``models/hte_cam_pipeline.m`` has one rule per clock cycle. Each cycle reads
the registers as they stood at the clock edge and writes all new values at
its end. The inputs of a cycle are chosen freely: a reply on the pins, a
glean grant, ``sol_ready``, whether every lane has a credit, whether the
fabric returns ``dn`` for the oldest install in flight, the prescaler tick of
each entry, and whether an entry that enters WAIT has a ``SCALE`` above 0.
The state holds the reply register, the glean bus register and the glean
register (``gv``), the CAM entries with their retry counts and timers, the
solicitation output register and its turn register, the install command
register and its turn register, the forward release register, the list of
installs in flight, the drop queue, the occupancy of the table slots and the
table itself.

The stalls and bypasses are the ones the design states. A reply equal to
the glean that allocates in the same cycle installs at once. A reply wins
over a timer expiry and over a solicitation acceptance in the same cycle.
A solicitation acceptance moves an entry to WAIT only if it is still in
REQUEST with the same key. The arbiter serves the forward release first,
then the install when every lane has a credit, then the drop queue. A
glean is granted only while the drop queue has room for it.

Retry timer of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the retry timers count ticks of the shared prescaler instead
of core cycles (*Host table engine interface*, Retry timing). The model
takes the tick of every entry in every cycle as a free input. The ticks of
one cycle form the input ``ticks``, one bit per entry, and an expiry, a
retry and a reply in one cycle are searched with every pattern of ticks.
The message model lets a timer expire at any time and needs no change.

An entry that enters WAIT loads its timer with ``RETRY_TIMEOUT`` - 1 when
its ``SCALE`` is 0, as in release 1.0, and with ``RETRY_TIMEOUT`` when its
``SCALE`` is above 0. The model chooses between the two freely at each
acceptance, which is why the timer now runs from 0 to ``RETRY_TIMEOUT``. A
timer above 0 counts down only in a cycle in which the tick of its entry is
1 and no reply hits the entry. The expiry does not wait for the tick. An
entry in WAIT whose timer is 0 goes back to REQUEST, or is dropped at the
retry limit, in that cycle whatever its tick, and a reply in the same cycle
still wins.

The clock rule holds the tick of an entry outside WAIT at 1, and ``SCALE``
at 0 in a cycle that accepts no solicitation. Neither input changes anything
there, and leaving them free would only fire the rule again for the same
successor.

Picks in turn of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the solicitation offer, the install unit and the retry drop
take their candidates in turn (*Host table engine specification*, Pending-key
CAM). The pipeline model has the first two of these picks. It keeps the
register ``above`` of each in its state (``sol_above`` and ``install_above``,
one bit per entry), and the reset clears both. The first candidate marked in
``above`` is taken, or the lowest candidate when none is marked. The take sets
``above`` to the entries strictly above the one taken, which is none after the
highest entry, and a cycle that takes nothing leaves it as it is.

A candidate of the solicitation offer is an entry in REQUEST at the clock
edge that stays in REQUEST in that cycle, and ``sol_above`` moves only when
the solicitation register is loaded. A candidate of the install unit is an
entry in INSTALL at the clock edge that stays in INSTALL, and
``install_above`` moves only when the install command register is loaded.
With two entries only entry 1 can be marked, so after entry 0 has been taken,
entry 1 goes next whenever both are candidates.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - target
     - keys
     - CAM entries
     - next hops
     - table slots
     - other
   * - ``hte_cam_pipeline``
     - 2
     - 2
     - 2
     - 1
     - drop queue 3, retry limit 2, retry timeout 2 ticks, 2 installs in flight
   * - ``hte_cam_pipeline_cam_full``
     - 2
     - 1
     - 2
     - 1
     - drop queue 2

Properties
----------

.. list-table:: Invariants and assertions
   :header-rows: 1

   * - property
     - check
     - model
   * - ownership
     - at most one CAM entry per key; an install never writes a key that is
       already in the table (message model) or a slot that is already used
       (pipeline model)
     - both
   * - data
     - when every lane has taken every command sent, each lane's table
       equals the install unit's; a forward release carries the next hop
       that was written
     - message; pipeline
   * - order
     - a forward release is sent only after every lane's ``wr_done`` for its
       install and after every glean result for its key from a lookup that
       read the old word; a glean sent before its lane's ``wr_done`` never
       opens an entry
     - message
   * - release
     - every key with parked packets has a release on its way (an entry,
       a queued drop release, a release on the broadcast pipeline, or a
       glean still in a lane or on the bus)
     - both
   * - unexpected messages
     - ``dn`` only for an entry in ISSUED; ``wr_done`` only with a command
       in flight; a reply for an entry in INSTALL, ISSUED or RELEASE
       changes nothing; a solicitation acceptance for an entry not in
       REQUEST changes nothing; no drop queue or write FIFO overflow
     - both
   * - reply
     - a reply for a key in REQUEST or WAIT, or equal to the glean that
       allocates in the same cycle, moves the entry to INSTALL
     - pipeline
   * - deadlock
     - from every reachable state, once the inputs stop, every path ends
       quiescent with nothing parked
     - both

The deadlock check works as follows. A rule stops the inputs in any state.
Without inputs neither model has a cycle, so a stuck state (message model)
or a state whose only successor is itself (pipeline model) that is not
quiescent is reported as a deadlock.

The drain of the pipeline model runs at ``SCALE`` 0, with the tick of every
entry at 1 in every cycle. This keeps the drain deterministic and free of
cycles, as the check needs. With a free tick, a drain that never ticks would
leave an entry in WAIT for ever, which is no fault because the free-running
prescaler always brings the tick. A drain with fewer ticks passes only
through states that the search also reaches with the inputs running, and the
drain is checked from each of those.

Results
-------

The figures are from one run of ``make -C models THREADS=4`` (the ``all``
target) on the shared machine, with the pipeline model of release 1.2. The
whole run took 8 min 42 s. The verifier reports whole seconds, so a time of 0
is below one second.

.. list-table:: Last run
   :header-rows: 1

   * - target
     - states
     - rules fired
     - time (s)
     - result
   * - ``hte_messages``
     - 21,855,936
     - 152,385,356
     - 181
     - no error
   * - ``hte_messages_cam_full``
     - 8,203,928
     - 56,069,560
     - 59
     - no error
   * - ``hte_messages_delete``
     - 2,572,112
     - 16,354,448
     - 14
     - no error
   * - ``hte_cam_pipeline``
     - 214,296
     - 27,813,559
     - 79
     - no error
   * - ``hte_cam_pipeline_cam_full``
     - 6,056
     - 643,039
     - 1
     - no error

Every broken variant stopped on its expected error, in the same run. The
states and rules are those searched up to the error.

.. list-table:: Broken variants
   :header-rows: 1

   * - target
     - guard removed
     - error reported
     - states
     - rules fired
     - time (s)
   * - ``broken_messages_1``
     - lane suppression of a key with an install or PURGE in its FIFO
     - stale glean opens a new entry after the release
     - 62,430
     - 276,990
     - 0
   * - ``broken_messages_2``
     - ``wr_done`` may pass an earlier glean of its lane
     - stale glean opens a new entry after the release
     - 60,491
     - 273,847
     - 0
   * - ``broken_messages_3``
     - ``wr_done`` does not wait for lookups that read the old word
     - forward release before a glean result for its key
     - 10,511
     - 39,909
     - 0
   * - ``broken_messages_4``
     - ``dn`` after the first lane's ``wr_done``
     - forward release before every lane's ``wr_done``
     - 5,016
     - 16,903
     - 0
   * - ``broken_messages_5``
     - a glean matches only entries in REQUEST or WAIT
     - one CAM entry per key
     - 291
     - 622
     - 0
   * - ``broken_messages_6``
     - a reply reopens an entry in ISSUED
     - reply changed an entry that is already installing
     - 285
     - 644
     - 0
   * - ``broken_messages_7``
     - solicitation acceptance in any state
     - solicitation acceptance changed an entry not in REQUEST
     - 572
     - 1,558
     - 0
   * - ``broken_messages_8``
     - a CPU command passes the lane's write FIFO (delete size)
     - settled lanes hold the same table as the install unit
     - 7,477
     - 30,321
     - 0
   * - ``broken_messages_9``
     - drop queue room counts gleans in flight only
     - drop queue overflow
     - 12,964
     - 44,207
     - 1
   * - ``broken_messages_10``
     - CAM full discards the glean (CAM-full size)
     - every parked key has a release on its way
     - 142
     - 294
     - 0
   * - ``broken_messages_11``
     - no ``wr_done`` for PURGE
     - deadlock
     - 2,010,079
     - 11,795,993
     - 13
   * - ``broken_pipeline_1``
     - no compare of the reply with the same-cycle glean
     - reply in the cycle its key is allocated did not install
     - 138
     - 4,210
     - 0
   * - ``broken_pipeline_2``
     - timer expiry over a reply in the same cycle
     - reply for a pending key did not install
     - 7,290
     - 398,083
     - 1
   * - ``broken_pipeline_3``
     - solicitation acceptance in any state
     - solicitation acceptance changed an entry not in REQUEST
     - 2,184
     - 74,455
     - 1
   * - ``broken_pipeline_4``
     - occupancy marked when the install is taken
     - two installs in one slot
     - 7,645
     - 521,407
     - 1
   * - ``broken_pipeline_5``
     - a glean does not match an entry in ISSUED
     - one CAM entry per key
     - 4,251
     - 222,796
     - 0
   * - ``broken_pipeline_6``
     - a reply reopens an entry in ISSUED
     - reply changed an entry that is already installing
     - 2,416
     - 106,610
     - 0
   * - ``broken_pipeline_7``
     - CAM full discards the glean (CAM-full size)
     - every glean has a release on its way
     - 89
     - 3,055
     - 0
   * - ``broken_pipeline_8``
     - forward release takes the next hop of the reply register
     - forward release carries another next hop than the table
     - 9,278
     - 620,857
     - 2
   * - ``broken_pipeline_9``
     - no drop at the retry limit
     - deadlock
     - 154
     - 4,732
     - 0
   * - ``broken_pipeline_10``
     - expiry waits for the tick, and in the tick cycle wins over a reply
     - reply for a pending key did not install
     - 5,361
     - 294,761
     - 0

Findings
--------

Two faults were found, and the design was changed for both.

The first is in the drop queue. Granting a glean only while the drop queue
has more free entries than gleans in flight protects drops for a full CAM,
but a drop at the retry limit also takes an entry. With one key, an entry
that reaches the retry limit frees itself and is opened again by the next
glean, and after three such rounds with the drop releases waiting behind
installs the fourth drop release is lost, so its parked packets are never
released (``broken_messages_9``). The models count every CAM entry in use
as holding one drop queue entry, because an entry ends in at most one drop.
The RTL holds a retry drop in WAIT until the queue has room instead. That
scheme is not modelled and must be covered by the testbench.

The second is in the install unit. If the occupancy is marked when the
broadcast takes the install, and the next slot choice reads the map in that
same cycle, two installs choose one half (``broken_pipeline_4``). The models
mark the slot when the install command register is loaded. The RTL loads the
next command only after the previous mark is written, which also avoids it.

The order of the acknowledge and the glean holds with the planned timing.
A glean sent by lane N reaches ``gv`` N + 2 cycles after it leaves the lane,
and ``dn`` follows the lane's ``wr_done`` after N + 4 cycles, so a glean
sent before the ``wr_done`` is acted on at least two cycles before its entry
can be freed.

Decisions
---------

The contract leaves the following points open, and the models take them as
stated.

* A drop release can leave after a newer entry for its key has opened, and
  even after that entry's forward release, because drop releases have the
  lowest priority. The buffer manager applies a release to whatever is
  parked for the key when it arrives, and a release that finds nothing is
  ignored. Every glean result is covered by the first release for its key
  that follows it.
* A solicitation acceptance changes an entry only if the entry is in REQUEST
  and holds the key of the accepted request, so a stale request for a freed
  and reused entry cannot move the new key to WAIT.
* An entry is loaded into the solicitation register only if it stays in
  REQUEST in that cycle.
* A glean that finds the CAM full in the cycle a reply for its key arrives
  gets a drop release, and the reply is dropped.
* A glean is matched against the entries as they stood at the start of the
  cycle, so a glean in the cycle of its entry's ``dn`` is absorbed and
  covered by that entry's forward release.
* A PURGE reports ``wr_done`` under the same rule as a write, after every
  lookup that read the table before it has left the result register.

What the models leave out
-------------------------

Neither model covers a core reset or the flush release, APB and the CPU
commands other than delete, ECC errors and lost halves, IPv6 entries, or
the choice between ways and words, since one table slot stands for the
table. The message model allows one lookup in flight and one glean on the
bus per lane, one credit per lane in its main size, and CPU deletes only
in the one-key size, to stay within five minutes. The pipeline model does
not contain the lanes or the glean bus stations. It takes from the message
model that a glean of an installed key arrives no later than its entry's
``dn``, and allows any number of cycles between an install leaving and its
``dn``. The drop-queue rule of the RTL is not modelled, as stated above.
The pipeline model has no forward release pick and no retry drop pick. A
``dn`` loads the forward release register directly, and every entry at the
retry limit whose timer expires goes into the drop queue in that cycle, so
the turn register of the retry drop is not modelled. The message model
takes the entries in INSTALL lowest first and loads the solicitation
register from any entry in REQUEST.
Three keys with two entries in the pipeline model took about four minutes
on its own with the release 1.0 timer, without broken variants, is not part
of ``make model`` and has not been run with the tick.

The pipeline model does not tie the tick to ``SCALE`` or to the prescaler.
It searches any pattern of ticks, among them patterns the prescaler cannot
make, such as two entries of one scale that tick in different cycles or an
entry at ``SCALE`` 0 without a tick. ``SCALE`` is kept only as the choice
of load. The model runs with a retry timeout of 2 only, so ``COUNT`` 0 and
the full 16-bit timer are not searched, and it does not check how many
cycles an entry waits (*Host table engine interface*, Retry timing), nor
how many other entries a candidate of a pick waits for. Both waits must be
covered by the testbench.
