Design review
=============

Each row is a fault of the plan shown by a concrete failing case, with its fix in the Implementation plan (rules from its section Design rules) and the test or run that covers it. R1 to R12 come from the review of the plan before design work, R13 to R16 and R27 from a second reading of it, R17 to R20 from the protocol models, R21 from the cycle model of the tracker, and R22 to R26 from the review of the displaced-allocation table that fixes R21.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A snoop to Pending entry E is in T1 while E's GO is written, and it enters the park a cycle later. A wake-up keyed on the GO write has already passed, so the snoop is never answered and the host's snoop credit leaks. A GO written at the edge of the snoop's tag read is missed in the same way.
     - serious
     - A snoop entering the park checks ``go_seen`` and that cycle's GO write, and parked snoops wake on ``go_seen`` through a wake bit (rule 4).
     - run snoop_latency, sub-case snoop_go_race, with the GO moved from two cycles before to two cycles after the snoop's lookup. Murphi models.
   * - R2
     - With one snoop in 16 cycles to just-requested lines, about 25 snoops wait for their GOs at once against 16 park entries. A 17th that stalls in T2 freezes the pipeline, and the replays that would empty the park cannot reach T0.
     - serious
     - A one-entry recirculation register takes a Pending snoop that finds the park full. A snoop is taken at h2d_req only while the snoops waiting for a GO and those not yet through their first lookup number fewer than 17, so every snoop taken finds a park entry or the register free. Neither T0 nor T2 waits for the park.
     - run park_full (all 16 entries and the register taken, snoops to other lines still answered, every parked snoop answered after its GO; sub-case park_admission: no more than 17 snoops that wait for GOs are taken, and snoops to lines not held are refused or answered within 6 cycles). Run snoop_workload reports the peak park occupancy and the h2d_req stall cycles. Murphi models.
   * - R3
     - Line L waits in the retry buffer, and its order slot stays unwritten while later slots are written. Release reaches the slot, reads the entry number left there by an earlier pass, finds ``go_seen`` and ``data_seen`` still set and sends that old line. L's own entry then never frees. After reset the same read gives X on line_valid.
     - serious
     - A 256-bit filled vector marks a slot from one cycle after its order write lands until its release, and the release of an entry clears ``valid``, ``go_seen``, ``data_seen`` and ``error``.
     - run collisions, sub-case unwritten_slot. Four-state reset simulation. Murphi models.
   * - R4
     - RdShared for line A leaves with CQID 5 and the link domain is reset alone. Line B then takes entry 5, and A's GO and data arrive afterwards and complete B with A's bytes.
     - serious
     - After a link reset, allocation stays off for ``QUARANTINE`` cycles (2,048 by default), and a GO or data line for an entry that is not valid, or already has one, is dropped and counted (rule 7).
     - run resets (link reset in mid-traffic, old responses delivered afterwards, stream, error bits, DROP_COUNT and the first descriptor after the reset checked).
   * - R5
     - OpenSTA passes no clock through an ICG whose test enable is held at 1, so about 2,700 gated flops are untimed in the flow's shift view while sign-off times them. A shift path into a tracker loop register clocked 120 ps late has about -89 ps of hold slack at FF, and one between offsets of -120 and +120 ps about -210 ps.
     - serious
     - The flow repairs hold with scan_en left free. Registers with scheduled offsets are stitched next to each other or behind a lockup latch.
     - sign-off timing in mode shift at FF. Scan shift simulation of every chain, to be written with the clock tree stage.
   * - R6
     - 1,500-byte packets packed back to back share a line at 15 of every 16 packet boundaries. When the second read of the line waits for the first use's release and then fetches the line again, each boundary costs an extra host round trip of about 415 cycles with the release stalled, far below 500 lines per 1,000 cycles.
     - serious
     - The second read shares the entry through a two-bit use count, its order slot repeats the entry number with its own byte offset, and the entry is freed when the count reaches zero. A line invalidated by a snoop is not shared (rule 5).
     - run packed. Run collisions, sub-cases shared_line and shared_line_snpinv (a shared line taken by SnpInv between its two uses).
   * - R7
     - With set = addr[11:6] XOR addr[17:12], 1,500-byte packets in 4 KiB buffers put eight consecutive pages into 24 sets (96 entries), and 2 KiB buffers leave 16 sets empty, against the 208 entries that the rate needs.
     - serious
     - The fold is chosen with the transaction model over the three layouts, as given in the Set-index fold study.
     - runs workload, packed and buffers_4k, each printing its rate. The table of candidate folds in the Set-index fold study.
   * - R8
     - Line L of slot 130 waits in the retry buffer for full set 22. A way frees, and line P of slot 131, the same address from the next descriptor, takes it first. L's retry then depends on P's entry, whose release waits for slot 130, and the release deadlocks.
     - serious
     - The retry buffer is served oldest first, and a new read to a set or an address that it holds queues behind it (rule 6).
     - run collisions, sub-case retry_order (a full set, two queued lines to it and a shared address). Murphi models.
   * - R9
     - With the free-way search always from way 0, a contiguous stream with every entry in use allocates 64 lines in a row in one way, and that way's write port also takes many of the GOs, so h2d_rsp stalls. If ``go_seen`` is set when the GO enters its holding register, the entry can be released and allocated again before the held write lands, and the old state overwrites the new line's Pending.
     - serious
     - The free-way search starts at way ``set[1:0]``, and ``go_seen`` is set in the cycle the GO's write lands (rule 8).
     - the testbench's reference model, which in every run checks each snoop answer and each released line against the host's grants, so a GO write that lands on a newer allocation fails the run. The h2d_rsp stall count of run workload. Run collisions, sub-case same_way. Murphi models.
   * - R10
     - A GO's state write and a T0 read of the same set meet at one edge. With read-during-write undefined, the whole word, tag included, reads as X.
     - minor
     - The GO waits in its holding register while T0 reads its set (rule 8).
     - the project's macro models, which return X for a read that meets a write, in every run. Run collisions, sub-case same_way. Four-state reset simulation.
   * - R11
     - A link reset alone clears the read-data register while the APB side samples it, so an APB read returns mixed bits with PSLVERR low, and the open request is made twice.
     - minor
     - A four-phase handshake, a synchronized link-in-reset bit that gives PSLVERR, and link-side acknowledge and read-data flops that the link reset does not clear.
     - run resets (an APB read during a link reset alone, and an APB reset alone during a link register access). Run registers.
   * - R12
     - Each data buffer channel carries about 1,024 vertical nets and needs about 40 um, so two channels and four macros take about 213 of the 250 um core width.
     - minor
     - The first floorplan checks the channel widths against the real core and the congestion map.
     - the placement run's congestion map. The floorplan check in CI.
   * - R13
     - A GO granting Exclusive to entry E waits in the holding register behind an allocation to the same way. A SnpInv to E sees Exclusive through the bypass, is answered RspIHitSE and writes Invalid. The held GO then lands and restores Exclusive, and a later read shares a line that the host has taken back.
     - serious
     - An invalidation that hits an entry whose GO is held changes the held state to Invalid (rule 1).
     - run collisions, sub-case go_over_invalid. Murphi models.
   * - R14
     - A read of line A registers a hit on entry E in T1, and in the same cycle the release of E's last use frees E. In T2 the read raises the use count of a free entry and writes E into its order slot, and once E is allocated to another line that slot sends the wrong line.
     - serious
     - T2 checks the entry's ``valid`` bit again and sends a read whose entry was freed to the retry buffer. A share and a release in one cycle leave the count unchanged (rule 2).
     - run collisions, sub-case share_free_race. Murphi models.
   * - R15
     - Five descriptors with short packets in one 64-byte line each read that line. The two-bit use count wraps at the fourth share and stands at 1 after the fifth, so the first release takes it to zero and frees the entry while four slots still name it.
     - serious
     - The use count saturates at 3, and a read that hits an entry with three uses waits in the retry buffer until one is released (rule 3).
     - run collisions, sub-case use_count_saturation. Murphi models.
   * - R16
     - A snoop parks on Pending entry E. E's GO lands and sets ``go_seen``, and before the snoop is replayed the release of E's last use frees E and clears ``go_seen``. A wake-up that tests ``go_seen`` at replay time then never fires, and the snoop is never answered.
     - serious
     - Each park entry has a wake bit that stays set until the snoop is replayed, and the replayed snoop looks up again, so it is answered RspIHitI if its line was freed (rule 4).
     - run collisions, sub-case park_wake_after_release. Murphi models.
   * - R17
     - A read hits a line held Invalid in T1 while the release of the line's last use frees the entry in the same cycle. The read enters the retry buffer to wait for a release in its set that has already happened, and if no other use of that set remains it is never looked up again.
     - serious
     - A read that enters the retry buffer is looked up again once without waiting (rule 9).
     - run collisions, sub-case retry_wake. Murphi pipeline model.
   * - R18
     - A read of set S is already in T1 when an older read of S enters the retry buffer. The newer read allocates the way that frees next, and the older read then waits for a way held by a younger slot, which is released only after it.
     - serious
     - A new read that reaches T2 while the retry buffer holds a read of its set or line follows it into the buffer, and the T1 bypass does not show its allocation (rules 10 and 13).
     - run collisions, sub-case retry_inflight_order. Murphi pipeline model.
   * - R19
     - A read of line A shares entry E while E is Pending, after the host has read A for E's RdShared. The host grants Invalid, writes A without a snoop because it granted A to nobody, and the second read is sent the older data.
     - serious
     - When a use of an entry held Invalid is released while other uses remain and ``error`` is clear, the entry sends a new RdShared with its own CQID and returns to Pending, and the remaining uses wait for the new GO and data (rule 11). The release unit holds the next use of the entry until the tracker has cleared ``go_seen``, and the request takes a lookup slot below the retry buffer (Implementation plan, section Lines fetched again).
     - run invalid_go_share (an extra bench run outside the twelve sign-off runs). Run backpressure (GO Invalid on one read in ten, with shared and displaced lines). Run collisions, sub-case shared_line_snpinv. Murphi message model.
   * - R20
     - The host holds back the GO of a RdShared until its snoop of the same line is answered, while the block parks the snoop until that GO. Neither moves.
     - serious
     - The Interface specification requires the host to send every GO without waiting for a snoop response, and the bench's host model does so (rule 12).
     - Murphi message model, variant host_holds_go.
   * - R21
     - On a ring of 2 KiB buffers with packet lengths from 64 to 1,518 bytes, about 30 reads in 1,000 cycles find their set full while only about 176 of the 256 entries are valid. Each waits for a way of its own set and then for its own read, and the in-order release stalls behind it, so the block gave 374 lines per 1,000 cycles against 500.
     - serious
     - No fold of address bits 17:6 and no depth of the retry buffer reaches 500 in the cycle model. A table of 64 displaced lines takes a free entry of another set for a read whose set is full, and is looked up in parallel with the tag macros (Set-index fold study, sections Overflow alternatives and Displaced allocation in the tracker). The change was reviewed as below (R22 to R26).
     - run workload (FIGURE lines_per_kcycle), run snoop_workload. Cycle model.
   * - R22
     - Displaced line D is written into the tag macro of another set with state Invalid. A later read of a line of D's page that maps to that set matches the word and finds a line held Invalid, so it waits for the entry to be freed and reads again. In the cycle model this alone takes the ring from 500 back to 255 lines per 1,000 cycles.
     - serious
     - A displaced entry's tag macro word is never written, and a per-entry displaced bit keeps it out of every set hit while the free-way search still counts it as taken.
     - run workload. Run collisions, sub-case displaced_stale_tag (entries 123, 55, 100 and 144 each hold a line of their own set, are freed and are taken by a displaced line while every lower entry is held, and a read of the old line must send a new RdShared). Directed tests of the table during design.
   * - R23
     - Read X waits in the retry buffer for set 11. A way of set 11 is freed and becomes the free-entry candidate, and a younger displaced read takes it. Once all ways of set 11 hold younger slots, X waits for lines released after it and the release stops.
     - serious
     - The candidate leaves out every set that a read in the retry buffer waits for, and the entry that the read in T2 takes (its own free way or the candidate). The retry buffer wakes its reads when a candidate appears after a cycle without one.
     - run collisions, sub-cases retry_order, retry_inflight_order, last_free_entry (the last free entry outside the sets is taken in the cycle after a read takes a way of its own set), candidate_wake (a release in another set frees the last entry one cycle before a full set's read reaches T2) and own_way_candidate (the entry that a read takes in its own set is never given to the displaced read one cycle behind it). Directed tests of the table during design.
   * - R24
     - A read of line A displaces in T2 while a snoop to A is in T1. The table is written at the end of T2, so the snoop finds A nowhere and is answered RspIHitI for a line whose RdShared has been decided. Two reads of A in consecutive cycles would both displace and send two RdShared.
     - serious
     - Every lookup in T1 is compared with the displaced allocation in T2 as well as with the table.
     - run snoop_workload (half of the held-line snoops go to the newest RdShared). Directed tests of the table during design.
   * - R25
     - A SnpInv registers a table hit on slot k in T1, the last use of k's line is released in the same cycle, and a displaced read takes slot k in the next. The SnpInv then writes Invalid into the new line's slot, whose RdShared is still outstanding.
     - serious
     - A hit on a slot freed at the end of T1 is cancelled, and a freed slot can be taken one cycle later at the earliest, so a hit that reaches T2 still names its entry.
     - run collisions, sub-case snoop_slot_reuse (a SnpInv to a displaced line held Shared, one to a line held Exclusive, and a read of the line, each swept across the release of the line's last use while displaced reads of full sets take the freed slot). Directed tests of the table during design.
   * - R26
     - Four short descriptors read line A, which is displaced into entry E of another set. The fourth waits at a use count of 3 and is woken only by releases in its own set, so when E is finally freed it reads A again where it could have shared.
     - minor
     - A read that waits on a displaced entry is woken by every release of that entry, and a freed slot wakes every read in the retry buffer.
     - run collisions, sub-case use_count_saturation.
   * - R27
     - The host holds d2h_req_ready low for a long time, because its request resources wait for a snoop response, while new reads keep missing. A read that must wait in T2 for room on d2h_req holds every lookup behind it, so the snoop that the host waits for never reaches D2H Rsp, and the host and the block wait for each other.
     - serious
     - A read is admitted to T0 only with a place in the RdShared queue, counting the reads already in T1 and T2, and T2 never waits for d2h_req (Implementation plan, section Lookup pipeline). Snoops and replays keep entering T0 while reads wait.
     - run backpressure, sub-case request_blocked (d2h_req_ready low for about 500 cycles with the RdShared queue and the descriptor queue full, snoops to lines held and not held answered within the snoop latency of the Interface specification, snoops to Pending lines answered after their GOs, and the refused request checked for stable content).

The runs named above are runs of the top-level testbench (``+test=NAME``). The Murphi models, one of the messages and one of the lookup pipeline, run with ``make model`` and are described in Protocol models.

The testbench runs and sub-cases in the table exist and pass, and so does the extra run invalid_go_share of R19. Sub-case snoop_slot_reuse also fails unless each of its sweeps sees the outcome change from held to freed between two lookups one cycle apart, because one of those two lookups then met the release. A change of pipeline timing therefore cannot leave it without the cycle of R25. Sub-case request_blocked fails unless the ports show the request path full for the whole window, with d2h_req_valid held on one request, desc_ready low and READ_COUNT unchanged, so it cannot pass with the path empty. Sub-case displaced_stale_tag fails unless the read of a full set takes the chosen entry, seen on its CQID, so it cannot pass without a displaced line in an entry whose tag word still holds an older line. The macro models, both Murphi models, the four-state reset check and the scan shift simulation exist and run. Both Murphi models were run again with ``make model`` after rule 11 was built, the pipeline model with rule 11 and the displaced-line table, and no verifier found an error (Protocol models, section Running). Sign-off timing in mode shift on a routed database is planned with the first routed run.
