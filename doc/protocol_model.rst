Protocol models
===============

The line tracker's protocol is checked by two Murphi models in ``model/``, run with the model checker Rumur. The message model (``cxl_messages.m``) follows every CXL.cache message between one host and the block and handles each message whole. The pipeline model (``lookup_pipeline.m``) follows the tracker cycle by cycle, with stages T0 to T2, the bypass, the GO holding register, the status table, the displaced-line table with its candidate register, the snoop park, the retry buffer, the refetch request register, the order slots and the release. Both run at the smallest sizes at which requests collide. The RTL must follow the rules that they check, including the rules listed under Rules found by the models.

Message model
-------------

The packet engine posts descriptors of one or two lines. The splitter reserves an order slot for each line and looks the line up. A miss allocates an entry as Pending and sends RdShared with the entry number as CQID. A hit on a Pending, Shared or Exclusive entry shares it, and a hit on a line held Invalid waits in the retry buffer. The host serves each RdShared with a GO (Shared, Exclusive, Invalid or Error) and a data message, which reach the block in either order. The host sends one snoop at a time (SnpData, SnpInv or SnpCur) to either line, whether or not it granted the line. A snoop to a Pending line is parked until its GO and then looked up again. The release takes the slots in order once the entry has both GO and data.

The host writes a line each time a SnpInv to it is answered, and can write at any time a line that it has not granted. A GO for a line whose snoop is still unanswered is not covered by that snoop's answer, so the host keeps that grant and does not write.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lines (addresses)
     - 2
     - 2\ :sup:`46`
   * - entries
     - 2 (one set of two ways)
     - 256
   * - order slots
     - 2
     - 256
   * - retry buffer
     - 1
     - 4
   * - snoops in flight
     - 1
     - one per line
   * - lines per descriptor
     - 1 or 2
     - up to 1,025

Pipeline model
--------------

Each firing of the rule ``clock`` is one link_clk cycle. Between clocks the splitter can offer a new read, the host can offer a snoop, the host can place a GO in the holding register and can deliver the data of any entry. The host reads memory and decides the grant when it sends the first of the GO and the data. It writes a line behind an answered SnpInv, and in the second and third sizes it can also write, at any time, a line that it has not granted and has no snoop out for.

In T0 the arbiter takes a woken park entry, the recirculation register, a new snoop, the oldest read of the retry buffer, the refetch request and a new read, in that order. No new read enters T0 while the refetch request register is loaded. In T1 the ways of the set are compared against the macro contents overridden by the write decided in T2 and by the state of a GO waiting in the holding register. The write that was latched at the lookup's own read edge is applied to the macro contents one cycle early, which gives the same view as its bypass. The line address is also compared with the displaced-line table and with a displaced allocation decided in T2, and a table hit takes the slot state after the updates of the same cycle. In T2 a read allocates, is displaced, shares, or goes to the retry buffer, and a snoop is answered or parked. The GO is written when T0 reads another set and T2 writes another way, and sets ``go_seen`` in that cycle. The order write of a slot lands at the end of its T2 cycle and sets the slot's filled bit one cycle later. The release reads the head slot once it is filled, waits for ``go_seen`` and ``data_seen``, and lowers the use count in the cycle it sends the line.

A read that misses in its set and in the table, finds no free way and need not queue behind the retry buffer takes the candidate entry and a free table slot. The entry is marked displaced and its tag macro word is not written, so the set compare skips it while the free-way search of its set counts it as taken. The candidate register is loaded in every cycle with the lowest free entry outside every set that a read in the retry buffer waits for, and outside the set and the candidate of a read in T2. A GO for a displaced entry writes its table slot in its first cycle in the holding register. A new read does not share a displaced entry that lies in a set the retry buffer waits for, and queues behind the buffer instead. A read waiting on a displaced entry is woken by every release of that entry, and every read in the buffer is woken when a table slot is freed.

A release whose entry holds its line Invalid and keeps other uses is a refetch release (rule 11). It lowers the use count, clears ``go_seen`` and loads the refetch request register, and a second refetch release waits until the first request has left T2. The request reads the set of its own entry in T0. In T2 it writes Pending to the macro word or the table slot, clears ``data_seen``, sends a new RdShared and wakes the reads in the retry buffer that wait for the entry's set or for the entry.

Exclusive is modelled as Shared, because the tracker answers every snoop the same way for both. GO Error is left out. It differs from GO Invalid only in the ``error`` bit, which stops the line from being fetched again and marks the released line with ``line_error``. SnpCur is left out because it is handled as SnpData in the tracker and differs only in its answer code.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Main size
     - Second size
     - Third size
   * - sets and ways
     - 1 set of 2 ways
     - 2 sets of 1 way
     - 2 sets of 1 way
   * - lines
     - 2, in the one set
     - 3, two in set 0 and one in set 1
     - 2, both in set 0
   * - snoops
     - SnpData and SnpInv, one per line
     - none
     - SnpData and SnpInv, one per line
   * - host writes to lines not granted
     - no
     - yes
     - yes
   * - order slots
     - 3
     - 3
     - 2
   * - retry buffer
     - 2
     - 2
     - 2
   * - park
     - 2 entries and the recirculation register
     - not used
     - 1 entry and the recirculation register
   * - displaced-line table
     - 1 slot, never used
     - 1 slot
     - 1 slot
   * - use count
     - holds 2 uses
     - holds 2 uses
     - holds 2 uses

The use count holds two uses in the model and three in the design, so that three reads overflow it with three order slots. The second size is the one where a set runs out of ways, where a read is displaced into the other set, where the table is full and where reads of one set wait while a read of another set goes ahead. The third size holds one line in set 0 and displaces the other into set 1, with snoops and GOs to both, and a second parked snoop waits in the recirculation register. The second size has no snoops, because with snoops it ran past 15 minutes before the table was added. The third size has two order slots, because with three order slots and two park entries it took 329 s without host writes, compiled at ``-O2``. The Makefile makes all three from the same file by changing the constants at its top.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Model
   * - A line held as Shared or Exclusive (macro word or table slot, and held GO) is granted by the host. A line held Exclusive is granted Exclusive (message model only).
     - invariant
     - both
   * - An answer that claims the line (RspSHitSE, RspIHitSE, RspVHitV) is given only for a line that the host granted, and matches its snoop's opcode.
     - assertion
     - both
   * - A released line comes from an entry that holds the line of its slot.
     - assertion
     - both
   * - A released line without ``line_error`` carries data that host memory held at or after the slot's read was posted. Because the host writes behind every answered SnpInv, this covers a read posted after the answer.
     - assertion
     - both
   * - Lines leave in slot order, and each descriptor's lines leave together between its start and end lines.
     - assertion
     - message
   * - A written order slot points to a valid entry.
     - invariant
     - pipeline
   * - The release never reads an order slot before its order write has landed.
     - assertion
     - pipeline
   * - A parked snoop that has not been woken waits for a Pending entry of its own line.
     - invariant
     - both
   * - A GO or data message finds its entry valid and waiting for it.
     - assertion
     - both
   * - A held GO is never written to an entry allocated after the GO arrived.
     - assertion
     - pipeline
   * - When the oldest read waits in the retry buffer, its set has a free way, or an entry of its line (in the set or the table) can be shared.
     - invariant
     - pipeline
   * - Two valid entries never hold the same line.
     - invariant
     - pipeline
   * - A set hit in T2 names an entry that is not displaced and holds the line looked up.
     - invariant
     - pipeline
   * - A lookup never hits both in its set and in the displaced-line table.
     - invariant
     - pipeline
   * - An allocation takes a free entry, and a line is fetched again only from an entry held Invalid whose ``go_seen`` is clear.
     - assertion
     - pipeline
   * - Once the packet engine and the host stop sending new descriptors and snoops, every read is released and every snoop answered.
     - liveness
     - both

The T2 write of the pipeline model is Pending or Invalid, never Shared, so the first check needs only the macro word, the table slot and the holding register. The liveness property is Rumur's: from every reachable state a state must be reachable where it holds. It is the deadlock check. Rumur's own deadlock detection is turned off, because the drained state has no enabled rule in the message model.

Running
-------

``make model`` at the top level runs ``make -C model``, which generates each verifier into ``build/model/``, compiles it with ``cc -O3 -mcx16 -std=c11`` and runs it on 2 threads. The run fails when a verifier does not report ``No error found`` or runs past 300 seconds. Its report is kept as ``build/model/NAME.out``. The search runs on both threads, and the liveness proof that follows it runs on one.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 12,572,092
     - 60,388,582
     - 148 s
     - no error found
   * - pipeline model, main size
     - 8,556,894
     - 28,355,967
     - 215 s
     - no error found
   * - pipeline model, second size
     - 1,448,898
     - 5,632,617
     - 36 s
     - no error found
   * - pipeline model, third size
     - 986,824
     - 3,098,012
     - 20 s
     - no error found

These figures come from one run of ``make model`` with the models as described here, using Rumur 2025.02.02. The times are Rumur's own, and a little over half of each goes to the liveness proof. The whole of ``make model``, with generation and compilation, took 7 min 59 s and at most 850 MB of memory. The machine was shared with other runs at a load average of 7 to 9 on 15 cores, so the main size, the slowest, had about 85 s in hand. A second run of the three pipeline verifiers, at a load average of 4 to 6, took 191, 27 and 17 s. With the snoop admission in the pipeline model, a later run gave the same states and rules for all four models in 113, 160, 25 and 14 s. The same tree before these changes, compiled at ``-O2`` on 2 threads, gave 12,572,092, 7,789,542 and 339,042 states for the message model and the first two pipeline sizes in 176, 187 and 7 s. In a direct comparison of one verifier, the build at ``-O3`` ran about 30% faster than the one at ``-O2``.

``make -C model faults`` runs every model with one fix taken out (next section). Each of those verifiers must fail with the check named in the Makefile, and runs on one thread so that its trace is a shortest one. The target passes only when every one fails that way. In the run above all 14 failed as expected, in 5 min 40 s, and again in 4 min 18 s after the second run.

Counterexamples
---------------

Each switch ``FIX_...`` in a model is true in the design. Setting one to false restores the behaviour before that fix, and ``HOST_HOLDS_GO_FOR_SNOOP`` set to true gives the host of rule 12. ``make -C model NAME`` runs such a variant and leaves its trace in ``build/model/NAME.out``. Lines A and B share a set, and line C is in another set. Cycle n is the cycle in which a request is in the stage named.

.. list-table::
   :header-rows: 1

   * - Target and directed test
     - Fix taken out
     - Model
     - Check that fails
   * - ``snoop_go_race``
     - a snoop entering the park checks ``go_seen`` and the GO written in its T2 cycle (design review, R1)
     - pipeline, main
     - parked snoop waits for a Pending entry
   * - ``go_over_invalid``
     - an invalidation also changes the state of a GO waiting for that entry (rule 1)
     - pipeline, main
     - line seen as Shared is granted
   * - ``share_free_race``
     - a share and a release of one entry in one cycle leave the count unchanged, and T2 checks ``valid`` again (rule 2)
     - pipeline, main
     - written slot points to a valid entry
   * - ``use_count_saturation``
     - the use count saturates (rule 3)
     - pipeline, second
     - written slot points to a valid entry
   * - ``park_wake_after_release``
     - the park entry's wake bit (rule 4)
     - message
     - parked snoop waits for a Pending entry
   * - ``retry_order``
     - a read of a set held in the retry buffer goes behind it (design review, R8)
     - pipeline, second
     - oldest read waits for a way it can take
   * - ``unwritten_slot``
     - the filled bit (design review, R3)
     - pipeline, second
     - release reads a slot not yet written
   * - ``retry_wake``
     - a read entering the retry buffer looks up once more (rule 9 below)
     - pipeline, second
     - liveness
   * - ``invalid_go_share``
     - an entry held Invalid fetches its line again for the uses left (rule 11 below)
     - message
     - data older than the read
   * - ``host_holds_go``
     - none, the host holds back a GO while its snoop of the line is unanswered (rule 12 below)
     - message
     - liveness
   * - ``displaced_set_hit``
     - a displaced entry's macro word is not written and its displaced bit keeps it out of every set hit (design review, R22)
     - pipeline, second
     - displaced entry never hits through its set
   * - ``displaced_share_order``
     - a new read does not share a displaced entry in a set that the retry buffer waits for (Set-index fold study, section Displaced allocation in the tracker)
     - pipeline, second
     - oldest read waits for a way it can take
   * - ``candidate_waiting_set``
     - the candidate leaves out every set that a read in the retry buffer waits for (design review, R23)
     - pipeline, second
     - oldest read waits for a way it can take
   * - ``refetch_after_invalid``
     - a line held Invalid is fetched again for the uses left after a release (rule 11)
     - pipeline, second
     - data older than the read

The traces, cycle by cycle:

``snoop_go_race``
   Cycle 1, a read of A in T0. Cycle 2, the read in T1 finds way 0 free, and SnpData A is in T0. Cycle 3, the read in T2 allocates way 0 as Pending and the snoop in T1 sees A Pending through the T2 bypass. The GO for the entry arrives in the holding register at the end of the cycle. Cycle 4, the snoop in T2 is parked, and the GO is written in the same cycle. The GO wakes only the snoops already in the park, so the new park entry is written with its wake bit clear while ``go_seen`` is already set, and nothing wakes it again.

``go_over_invalid``
   Cycles 1 to 3, a read of A allocates way 0 as Pending, and SnpInv A is in T0 in cycle 3. GO Shared for the entry arrives in the holding register at the end of cycle 3. Cycle 4, the SnpInv in T1 sees Shared through the holding register, and a second read of A in T0 keeps the GO from being written. Cycle 5, the SnpInv in T2 answers RspIHitSE, writes Invalid to way 0, and the host writes the line. The GO waits again because T2 writes its way, and it still holds Shared, so the line shows Shared while the host has taken it back. The GO's write would restore Shared over Invalid.

``share_free_race``
   Cycles 1 to 3, a read of A allocates way 0. Its GO (Shared) and data arrive, and the GO waits in the holding register. Cycle 4, a second read of A is in T0. Cycle 5, the second read in T1 hits A Shared, the GO is written, and the release reads slot 0. Cycle 6, the second read shares the entry in T2 while the release of slot 0, its only use, frees it. The release wins, the share's count is lost, and slot 1 points to a free entry.

``use_count_saturation``
   Cycles 1, 2 and 4, three reads of A enter T0 (the third waits one cycle for room in the retry buffer). Cycle 3, the first allocates. Cycle 4, the second shares and the count reaches two. Cycle 6, the third shares, the count wraps to zero and the entry is freed while three slots use it.

``park_wake_after_release``
   A descriptor of one line A allocates entry 0 and sends RdShared. The host serves it with GO Shared, and the data arrives. The host sends SnpData A, and the block parks it because A is Pending. The GO arrives and sets ``go_seen``. The release of A's only use frees the entry and clears ``go_seen`` before the park replays the snoop, which then waits for a ``go_seen`` that never comes.

``retry_order``
   Cycles 1 to 3, a read of A allocates set 0's one way, and a second read of A in T1 sees it Pending. GO Invalid and the data arrive, and cycle 4, the second read hits A held Invalid in T2. Cycle 5, it goes to the retry buffer while A's first slot is released, which frees the way. Cycle 6, a read of B enters T0 ahead of the retried read. Cycle 7, B finds the way free and allocates it while the retried read of A is in T1 behind it. A is now the oldest read and waits for a way held by a younger slot, which can only be released after A.

``unwritten_slot``
   Cycles 1 to 3, a read of A allocates set 0's way, and a second read of A in T1 sees it Pending. A's GO (Invalid) and data arrive, and a read of C is offered. Cycle 4, the second read of A hits A held Invalid. Cycle 5, it goes to the retry buffer while A's first slot is released and frees the way. Cycle 6, C allocates in set 1 and writes slot 2, and the read of A is looked up again. Cycle 7, A allocates in T2 and writes slot 1 at the end of the cycle. The release sees slot 2 written and reads slot 1 in the same cycle, before its write lands, which in the design returns the entry number left there by the previous pass.

``retry_wake``
   Line A holds set 0's way and line B is displaced into set 1's entry, which takes the one table slot. B's last use waits for its data. A read of C is offered, and traffic stops, which is where the trace printed by Rumur ends after 11 cycles. From there the read of C can reach T1 just as B's last use is released, which frees set 1's entry and the table slot. The read then goes to the retry buffer to wait for a release in set 1 or a freed slot, both of which have already happened, and nothing is left to wake it.

``invalid_go_share``
   A descriptor of line A allocates entry 0 and sends RdShared. The host reads the line and answers with GO Invalid and the data, and then writes A, which it has granted to nobody, without a snoop. The read of the next descriptor's first line, also A, then shares entry 0, which is still Pending because the GO has not arrived. The GO arrives, the first line is released correctly, and the second carries data that is older than its own read.

``host_holds_go``
   A read of B sends RdShared B. The host sends SnpInv B before it serves the read, and the block parks the snoop because B is Pending. The host sends no GO for B while its snoop of B is unanswered, and the snoop waits for that GO. The trace printed by Rumur reaches this state after B's first entry has been released and B fetched again.

``displaced_set_hit``
   Cycles 1 to 4, a read of C allocates set 1's way and a read of B allocates set 0's way. C's GO (Invalid) and data arrive, and cycle 6, C's only use is released, which frees its entry and leaves C's tag in the macro word. Cycle 8, a read of A finds set 0 full and is displaced into the freed entry of set 1, whose macro word is not written, and a new read of C is in T1. Without the displaced bit the read compares the word that C left and hits the entry that now holds A.

``displaced_share_order``
   Cycles 1 to 4, a read of A allocates set 0's way, and a read of B finds set 0 full and is displaced into set 1's entry, taking the one table slot. A's GO is Invalid and B's is Shared. Cycle 6, a read of C finds set 1's way taken by B and no room in the table, while A's slot is released. Cycle 7, C goes to the retry buffer. Cycle 8, a second read of B hits B's table slot and shares the entry. Cycle 9, B's first use is released, and C, now the oldest read, waits for set 1's way or the table slot, which a younger read of B holds.

``candidate_waiting_set``
   Cycles 1 to 3, a read of C allocates set 1's way. Its GO (Invalid) arrives, and cycle 4, a second read of C hits the line held Invalid. Cycle 5, that read goes to the retry buffer while a read of A allocates set 0's way. Cycle 7, C's first use is released and frees set 1's way while the retried read is in T2, and the read stays in the buffer. Cycle 9, a read of B finds set 0 full and takes the candidate, the free entry of set 1, although the retry buffer waits for set 1. Cycle 10, B is displaced into set 1, and C, the oldest read, waits for a way that a younger read holds.

``refetch_after_invalid``
   Cycles 1 to 3, a read of A allocates set 0's way, and a second read of A in T1 sees the entry Pending through the bypass. The host answers with GO Invalid and the data, and then writes A, which it has granted to nobody. Cycle 4, the second read shares the entry. Its use is released after the first one with the line that the host read before the write, which is older than the second read.

Rules found by the models
-------------------------

Rules 1 to 8 are those of the Implementation plan, section Design rules. The counterexamples above confirm rules 1 to 4 and 6. Rules 5 and 8 are always in force in the models and are checked with them, and rule 7 is not modelled. The models added these rules:

9. A read that enters the retry buffer is looked up again once without waiting, because the release it would wait for can land while it is between T1 and T2. After that, the oldest read looks up again after each release of an entry in its set that lands after its last lookup left T0. A read is never looked up in every cycle, because a lookup of a set in every cycle keeps a GO of that set from being written.
10. A new read that reaches T2 while the retry buffer holds a read of its set or its line goes into the buffer behind that read and takes no action, and the T1 bypass does not show the allocation that it would have made. Rule 6 alone orders only the reads that reach T0 after the older read entered the buffer, and the first run of the pipeline model deadlocked on a read that was already in T1.
11. When a use of an entry held Invalid is released, uses remain and the entry's ``error`` bit is clear, the entry sends a new RdShared with its own CQID, returns to Pending with ``go_seen`` and ``data_seen`` cleared, and the remaining uses wait for the new GO and data. A read that shared the entry while it was Pending may have been posted after the host read the line, and a GO granting Invalid leaves the host free to write the line without a snoop. The rule also fetches again after a SnpInv, where it is not needed, so that the entry needs no record of why it is Invalid.
12. The block requires the host to send the GO of every RdShared without waiting for the answer to a snoop of the same line. A snoop to a Pending line is parked until that GO, so a host that holds the GO back until its snoop is answered deadlocks with the block. The Compute Express Link Specification describes such a host in its CXL.cache rules on snoops, GO and data to one address. The Interface specification must therefore state this requirement on the host, or the park must answer RspIHitI to a snoop whose line's GO has not yet reached the block.
13. A new read enters T0, or joins the retry buffer, only while the buffer has room for it and for every new read in T1 and T2, so that a read that must retry always finds an entry.
14. In the T1 view of an entry, the write decided in T2 is newer than the state of a GO waiting in the holding register.

Rule 11 is in both models, and rules 9, 10, 13 and 14 only in the pipeline model. The rules of the displaced-line table are those of the Implementation plan, section Displaced lines, and of the Set-index fold study, section Displaced allocation in the tracker. The models found no new rule for the table or for the new reads of rule 11.

Not modelled
------------

The models leave out the link reset with its quarantine and the dropping of late or duplicate GO and data (rule 7), unknown opcodes, poison, error counters and registers. They leave out the data buffer and its bank conflicts, byte enables, the end-offset table and packet tags, the descriptor queue's depth, the RdShared queue and every backpressure on the CXL channels. The order macro is modelled per slot, so a read meeting the write of another slot of the same word is not checked. The pipeline model releases one line at a time and lowers the use count in the cycle of the release, where the design takes a refetch release a cycle before ``rel_valid`` and holds the next use of its entry until ``go_seen`` is clear. It sees a snoop's invalidation at once, where the status table's ``invalid`` bit follows a cycle later, so a use released in that gap with the old line is not exercised. The table slot's use count is the entry's own. A new snoop is taken only while the park, the recirculation register and the snoops on their way to their first lookup leave a place for it, as in the design, but no size has more snoop addresses than the park and the register hold, so that condition never holds a snoop back and the ``h2d_req_ready`` stall is not exercised. The write latched at a lookup's read edge is applied to the macro contents a cycle early, so a fault in that bypass would not be found.

A read that enters the retry buffer is always looked up once more, where the tracker does so only when a release of its set or its entry, a freed table slot or a cancelled hit is seen during its T1 and T2, so a missing case in that condition would not be found. A new read whose set the retry buffer holds joins the buffer from T0 without a lookup. The table has one slot, so a second displaced line always finds it full, and a refetch release never waits for another, because that needs four order slots. The T1 compare with a displaced allocation in T2 (design review, R24) and the cancelled hit on a slot freed at the end of T1 (R25) are modelled, but no fault target takes them out. Neither does one take out the wake of the retry buffer by a line fetched again, which shows no failure at these sizes when removed. The models say nothing about throughput.
