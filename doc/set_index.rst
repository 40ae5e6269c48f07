Set-index fold study
====================

The tracker keeps 256 lines as 64 sets of four ways. A line's set is a fold of host address bits 17:6, and its tag is bits 51:12. Every fold considered here combines bits 11:6 with a function of bits 17:12, by XOR or by addition modulo 64. Bits 11:6 therefore follow from the set and the tag, and a tag match in a set names exactly one line address. The set is computed in the same way for a new read and for a snoop address.

Fold
----

The set index is::

   set[5:0] = a[11:6] ^ {a[14:12], a[14:12]}

.. list-table::
   :header-rows: 1

   * - Set bit
     - Formula
   * - set[5]
     - a[11] ^ a[14]
   * - set[4]
     - a[10] ^ a[13]
   * - set[3]
     - a[9] ^ a[12]
   * - set[2]
     - a[8] ^ a[14]
   * - set[1]
     - a[7] ^ a[13]
   * - set[0]
     - a[6] ^ a[12]

The fold takes six XOR2 gates, and each of a[14:12] drives two of them. The inverse is a[11:6] = set ^ {a[14:12], a[14:12]}. Bits 17:15 are not used, so buffers 32 KiB apart share one pattern of sets. In the reference model (``model/txf_model.py``) the fold is named ``xor_page_twice``, and ``set_index(address)`` returns the set of a byte address.

Offered load
------------

The rates are from the cycle model of the tracker (``model/tracker_cycles.py``), not from the RTL. Three definitions of the offered load were run.

.. list-table::
   :header-rows: 1

   * - Load
     - Offer
   * - paced
     - One line every two cycles. A line that cannot be offered while the descriptor queue is full is offered later, and the time is lost.
   * - catch_up
     - Descriptor k is due once the lines of descriptors 0 to k-1 have had two cycles each. A descriptor that finds the queue full is posted as soon as it has room, and the backlog is worked off at up to one line a cycle.
   * - saturated
     - A descriptor is posted in every cycle in which the queue has room (desc_valid always asserted).

The requirement is that the block sustains one line every two cycles with 400 cycles of host latency. The catch_up load offers exactly that average, and a short stall is made up later, as a packet engine with a full transmit ring will do. The paced load counts every short stall as a permanent loss, and the saturated load measures the spare capacity above the requirement. The figures below therefore use the catch_up load unless stated otherwise. In the catch_up and saturated loads a whole descriptor enters the queue in one cycle.

On the 2 KiB ring the three loads give the same rate to within 1%, because the tracker itself is the limit there. On the other two layouts the paced and catch_up loads give 500 wherever the saturated load gives more than 500.

Candidate folds
---------------

The table gives lines released per 1,000 cycles, with the peak number of entries in use in parentheses. Each run measures 100,000 cycles after 2,000 cycles of start-up.

.. list-table::
   :header-rows: 1

   * - Fold
     - Set
     - Logic
     - 2 KiB ring
     - 1,500 B packed
     - 1,500 B in 4 KiB
   * - none
     - a[11:6]
     - none
     - 247.9 (164)
     - 499.9 (206)
     - 237.1 (96)
   * - xor
     - a[11:6] ^ a[17:12]
     - 6 XOR2
     - 285.4 (225)
     - 499.9 (210)
     - 251.4 (192)
   * - xor_rotate3
     - a[11:6] ^ {a[14:12], a[17:15]}
     - 6 XOR2
     - 371.2 (227)
     - 499.9 (206)
     - 500.1 (212)
   * - xor_reverse
     - a[11:6] ^ {a[12], a[13], a[14], a[15], a[16], a[17]}
     - 6 XOR2
     - 376.7 (236)
     - 499.9 (205)
     - 500.1 (212)
   * - xor_page_high
     - a[11:6] ^ {a[14:12], 3'b000}
     - 3 XOR2
     - 363.8 (225)
     - 499.9 (206)
     - 500.1 (212)
   * - xor_page_twice
     - a[11:6] ^ {a[14:12], a[14:12]}
     - 6 XOR2
     - 395.6 (234)
     - 499.9 (207)
     - 500.1 (212)
   * - xor_twice_rotate3
     - a[11:6] ^ {a[14:12], a[14:12] ^ a[17:15]}
     - 9 XOR2
     - 392.9 (231)
     - 499.9 (207)
     - 500.1 (212)
   * - add
     - a[11:6] + a[17:12]
     - 6-bit adder
     - 250.2 (169)
     - 499.9 (211)
     - 230.9 (96)
   * - add_rotate3
     - a[11:6] + {a[14:12], a[17:15]}
     - 6-bit adder
     - 355.6 (227)
     - 499.9 (206)
     - 480.1 (231)
   * - add_page_high
     - a[11:6] + {a[14:12], 3'b000}
     - 3-bit adder
     - 352.5 (226)
     - 499.9 (204)
     - 500.1 (212)
   * - add_spread
     - a[11:6] + {a[12], a[14:12], a[16:15]}
     - 6-bit adder
     - 356.6 (234)
     - 499.9 (206)
     - 473.3 (223)

The three layouts are:

- a transmit ring of 512 buffers of 2 KiB, one packet at the start of each, with lengths drawn uniformly from 64 to 1,518 bytes (Python ``random``, seed 7)
- 1,500-byte packets back to back in one contiguous ring, which share a line at 15 of every 16 packet boundaries
- 1,500-byte packets, each at the start of its own 4 KiB buffer, in consecutive buffers

Without a fold, a 1,500-byte packet at the start of a 4 KiB buffer uses lines 0 to 23 of its page, so every packet lands in sets 0 to 23 and the other 40 sets stay empty. Those 24 sets hold 96 lines, about four packets, while about 205 lines must be in flight to cover 400 cycles of latency. XOR with a[17:12] does not help, because eight consecutive pages flip only set bits 2:0 and move each packet within the same 24 sets. A fold that puts a[14:12] on set bits 5:3 spreads eight consecutive pages over all 64 sets, three packets to a set.

The chosen fold also puts a[14:12] on set bits 2:0. On the 2 KiB ring a line near the start of a buffer is used by almost every packet and a line near its end by few, and set bits 2:0 decide which of a buffer's lines a set holds. Changing them from page to page evens out the load of the sets. The selection rule takes the cheapest fold within 1% of the best lowest rate over the three layouts, with any adder counted as dearer than any number of XOR2 gates.

The additive folds keep a packet's lines in consecutive sets, so the start of each buffer can be placed on the sets:

- add moves the start by one set per 4 KiB page, so the packets of eight consecutive pages overlap almost completely.
- add_rotate3 and add_page_high move it by eight sets per page, as xor_page_high does for the 4 KiB buffers. On the 2 KiB ring a[11] adds 32, so 16 consecutive buffers start on the eight multiples of 8, two buffers on each.
- add_spread adds 32 times a[12], 4 times a[14:12] and a[16:15]. The 16 buffers of eight consecutive pages of the 2 KiB ring then start on the 16 multiples of 4, one buffer on each, and eight consecutive 4 KiB pages start at 0, 36, 8, 44, 16, 52, 24 and 60.

None of them beats XOR on the ring. With random lengths the number of lines that a set must hold varies from window to window however the starts are placed, and XOR evens the mean load as well as addition does. On the 4 KiB buffers add_spread and add_rotate3 lose because the gaps between their starts are not all eight sets, so some sets carry four packets out of eight pages and the ninth page in flight overflows them.

Shortfall on the 2 KiB ring
---------------------------

No fold reaches the specification's 500 lines per 1,000 cycles on the 2 KiB ring under any of the three loads. With the chosen fold and the catch_up load the ring gives 395.6, which is 104 lines per 1,000 cycles (21%) short. The counts below are from the same run.

.. list-table::
   :header-rows: 1

   * - Fold
     - Lines per 1,000 cycles
     - Mean entries in use
     - Set full per 1,000 cycles
     - Cycles with the retry buffer full
   * - xor_rotate3
     - 371.2
     - 164.9
     - 26.8
     - 59.3%
   * - xor_page_twice
     - 395.6
     - 176.1
     - 29.7
     - 56.5%
   * - add_spread
     - 356.6
     - 167.2
     - 23.4
     - 61.1%

A set-full count is a new read that found every way of its set in use. Such a line waits in the retry buffer until the oldest line of its set is released, which takes up to one host latency, and then for its own read. About 30 of these a thousand cycles, each waiting some hundreds of cycles, keep the four-entry retry buffer full for more than half of the time, and the splitter is held while it is full. Only 176 of the 256 entries are in use on average. The limit is therefore the number of lines that can wait for a full set, not the number of entries, and a fold of bits 17:6 does not remove it. The packet engine is 10,468 lines behind its schedule at the end of the run.

The same ring with every packet 1,500 bytes long does reach 500. The run gives 500.1 for xor_rotate3 and xor_page_twice under the catch_up load, and 458.1 for plain XOR.

Way arrangements
----------------

Two arrangements that keep the four tag macros and 256 entries were run. In both, each way's macro is read at its own address in T0, and a line may be held in one entry of each way.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Set of ways 0 to 3
     - 2 KiB ring
     - 1,500 B packed
     - 1,500 B in 4 KiB
   * - skewed_xor
     - xor_page_twice, xor_reverse, xor_rotate3, xor_twice_rotate3
     - 276.7
     - 333.6
     - 224.9
   * - skewed_mixed
     - xor_page_twice, add_spread, xor_reverse, add_rotate3
     - 272.5
     - 334.9
     - 256.3
   * - pair_flip
     - ways 0 and 1 at set s, ways 2 and 3 at s ^ 32
     - 395.6
     - 499.9
     - 500.1
   * - pair_skewed
     - ways 0 and 1 at xor_page_twice, ways 2 and 3 at xor_reverse
     - 294.7
     - 350.1
     - 322.6

Both are worse than the chosen fold. Skewed folds halve the set-full count on the ring (15 to 16 a thousand cycles), but a line whose four entries are taken now waits for lines of the last few packets, which are released one host latency later, and the regular layouts lose the exact spread that a single fold gives them. The retry buffer is full in 70% of the cycles on the ring. Reading ways 2 and 3 at s ^ 32 gives every line four entries that no line of another set can take, which is a plain four-way set with a renamed index, and the rates equal those of the chosen fold. A second choice that needs both sets read in all four ways takes two lookups and was not run.

Overflow alternatives
---------------------

Two ways of handling a full set were run with the chosen fold under the catch_up load. Apart from the change named, the model is the one described under Cycle model.

In the first, the retry buffer holds 8, 16 or 32 lines instead of four. It is served oldest first under the same rules.

In the second, displaced allocation, a new read whose set has no free way takes a free entry of another set at once and issues its RdShared. Its line address, entry number and state are held in a fully associative table (CAM) of D entries, and the tag macro word of the entry is written Invalid so that no set lookup can match it. Reads and snoops are compared against the CAM in T1 beside the four ways, and a CAM hit is treated as a set hit for sharing, GO and snoops. The CAM slot is freed with its entry. A read that finds the CAM full goes to the four-entry retry buffer as before, and the head of that buffer is woken when a CAM slot or an entry of its own set is freed. A read behind a waiting line of its own set still queues behind it, and a new read is never displaced into a set that a waiting line needs. Two ways of picking the entry were run:

- lowest, the lowest-numbered free entry at the time of the compare
- candidate, a register loaded at the end of every cycle by the rule of the tracker (section Displaced allocation in the tracker)

The model decides a read in T1 against the state that its T2 will see, so it loads the candidate register one cycle earlier than the tracker and leaves out the entry taken by the read that acts in the next cycle. The candidate is therefore never found taken, and the model stops with an error if it is. A read that finds no candidate waits in the retry buffer, and every read there is woken when a candidate appears after a cycle without one. Two simplifications are kept. The model counts a read as waiting from its T1, so its candidate leaves out the set of a read that has just been sent to the retry buffer one cycle before the tracker does. Its wake on a new candidate also takes effect two cycles before the tracker's. Removing that wake leaves every figure of the table unchanged.

The table gives lines released per 1,000 cycles. The snoop column is the 2 KiB ring with one snoop every 16 cycles, mixed as under Snoop load. The last four columns are from the 2 KiB ring without snoops, where the retry buffer column counts the cycles in which a full retry buffer holds the splitter. On the two other layouts the peak is 207 and 212 entries in every row. A rate within 0.5 of a goal counts as reaching it.

.. list-table::
   :header-rows: 1

   * - Alternative
     - 2 KiB ring
     - 1,500 B packed
     - 1,500 B in 4 KiB
     - 2 KiB ring with snoops
     - Peak entries
     - Set full per 1,000 cycles
     - CAM peak
     - Retry buffer full
   * - Retry buffer of 4 (plan)
     - 395.6
     - 499.9
     - 500.1
     - 394.9
     - 234
     - 29.7
     - 0
     - 56.5%
   * - Retry buffer of 8
     - 393.3
     - 499.9
     - 500.1
     - 393.2
     - 234
     - 49.0
     - 0
     - 54.5%
   * - Retry buffer of 16
     - 391.6
     - 499.9
     - 500.1
     - 391.6
     - 241
     - 74.4
     - 0
     - 50.9%
   * - Retry buffer of 32
     - 389.0
     - 499.9
     - 500.1
     - 389.9
     - 241
     - 105.3
     - 0
     - 33.4%
   * - CAM of 8, lowest
     - 424.0
     - 499.9
     - 500.1
     - 427.2
     - 241
     - 48.6
     - 8
     - 51.9%
   * - CAM of 16, lowest
     - 449.1
     - 499.9
     - 500.1
     - 449.8
     - 244
     - 69.3
     - 16
     - 47.6%
   * - CAM of 32, lowest
     - 478.4
     - 499.9
     - 500.1
     - 478.5
     - 254
     - 103.8
     - 32
     - 42.7%
   * - CAM of 48, lowest
     - 499.1
     - 499.9
     - 500.1
     - 499.4
     - 256
     - 129.7
     - 48
     - 26.5%
   * - CAM of 64, lowest
     - 500.0
     - 499.9
     - 500.1
     - 500.0
     - 255
     - 115.2
     - 64
     - 2.1%
   * - CAM of 8, candidate
     - 428.3
     - 499.9
     - 500.1
     - 427.8
     - 244
     - 51.5
     - 8
     - 50.9%
   * - CAM of 16, candidate
     - 447.8
     - 499.9
     - 500.1
     - 451.4
     - 251
     - 68.5
     - 16
     - 47.8%
   * - CAM of 32, candidate
     - 480.1
     - 499.9
     - 500.1
     - 481.5
     - 256
     - 107.9
     - 32
     - 41.3%
   * - CAM of 48, candidate
     - 500.0
     - 499.9
     - 500.1
     - 499.6
     - 256
     - 128.3
     - 48
     - 23.1%
   * - CAM of 64, candidate
     - 500.0
     - 499.9
     - 500.1
     - 500.0
     - 244
     - 115.1
     - 64
     - 2.3%

A deeper retry buffer does not help, and the rate falls slightly as it grows. The release stops at the slot of a waiting line until that line's own read returns, whatever the depth. The lines that go ahead in the meantime only hold their entries longer, which makes more sets overflow (105 new reads per 1,000 cycles at a depth of 32).

Displaced allocation removes the wait for most overflowing lines. The rate rises with the CAM depth, and every CAM is filled at some time in its run. CAMs of 8, 16 and 32 entries give 424 to 480 lines per 1,000 cycles on the ring, so none of them meets the specification's 500, although every CAM of 16 or 32 entries meets the 450 of the snoop run. The smallest configuration that reaches 500 on all three layouts and 450 with snoops is a 48-entry CAM with the candidate register. It has no margin. The same CAM with the lowest pick gives 499.1, with the packet engine on schedule at the end of the run, and the retry buffer is still full in 23% to 27% of the cycles. A 64-entry CAM reaches 500 with either pick, and the retry buffer is then full in about 2% of the cycles. At every depth the two picks are within 4.3 lines per 1,000 cycles of each other.

A CAM slot holds 57 bits (line address 51:6, entry number, state and a valid bit), so 48 slots take 2,736 flops and 64 slots 3,648, against 1,280 flops for the status table. The CAM compare lies in T1 beside the tag compare, which is one of the two critical paths, and it has not been timed. In the model, a GO to a displaced entry waits in the holding register under the same rules as a GO to a set entry.

The table was produced by ``make -C model -f fold.mk overflow``, which runs ``model/tracker_cycles.py --overflow --jobs 4`` and writes ``build/model/fold/overflow_table.txt``. The run takes 12 to 15 seconds on four processes. The table file also lists the displaced reads and the reads that found the CAM full.

Displaced allocation in the tracker
-----------------------------------

The tracker implements the 64-slot table with a candidate register in ``txf_tracker_displace``. The slots are flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - Valid
     - 1
     - Slot in use. Cleared by the link reset.
   * - Line address
     - 46
     - Address bits 51:6 of the displaced line
   * - Entry
     - 8
     - Entry that holds the line
   * - State
     - 2
     - Pending, Shared, Exclusive or Invalid, with the tag macro encoding
   * - Use count
     - 2
     - Copy of the entry's use count in the status table

The status table holds a displaced bit for each entry. A displaced entry is valid and takes its way in the free-way search of its own set, but its tag macro word is never written and a set lookup never hits it.

A new or retried read that misses in its set and in the table, finds no free way in its set and need not queue behind the retry buffer takes the candidate entry and the lowest-numbered free slot. The entry is allocated as any other (use count 1, Pending, RdShared, order slot) and marked displaced, and the slot is written with the line address, the entry and Pending. A slot freed in a cycle can be taken one cycle later at the earliest. A read that finds the table full, or no candidate, waits in the retry buffer as before. The quarantine after a link reset holds off displaced allocation too.

The candidate register is loaded every cycle with the lowest-numbered free entry outside every set that a read in the retry buffer waits for, so a displaced line never takes a way that an older waiting line needs. The entry that the read in T2 takes is left out as well, because it is still free in the status table until the end of the cycle. That entry is the read's own free way when it allocates in its own set, or the candidate when it is displaced. A read in T2 that shares or waits leaves every entry open. The candidate therefore cannot have been taken when it is used. When the candidate becomes valid after a cycle without one, every read in the retry buffer is woken, so a read that found no candidate is looked up again once a release in another set frees an entry.

Every lookup (new read, retry, snoop, replay) compares its line address with all valid slots in T1 and with the displaced allocation in T2, so a lookup one cycle behind the allocation of its line sees it. The compare is fed by a second copy of the T1 address register, which keeps the load of 64 comparators off the tag compare. The slot state and use count are taken after the updates of the same cycle (a snoop's change, a GO, a share or a release), which covers every update that lands before T2. A table hit is registered and acted on in T2 as a set hit on its entry. A read shares the entry under the use-count rules. The slot keeps its own copy of the count because a read of the status table by entry number in T2 would lie on the path from the share decision to the free of the entry. A snoop to a Pending line is parked on the entry, and a snoop that changes the state writes the slot. A hit on a slot that is freed at the end of T1 is registered as cancelled. A slot freed earlier gives no match, and a freed slot is taken one cycle later at the earliest, so a hit that is not cancelled still names the entry that was compared when it acts in T2. A read whose hit was cancelled looks up again, and a snoop is answered as for a line not held. A new read does not share a displaced entry that lies in a set the retry buffer waits for, and queues behind the buffer instead.

A GO for a displaced entry passes the GO queue and the holding register in order with every other GO. It needs no tag macro port, so it writes the slot state in its first cycle in the register, and go_seen is set and the snoop park woken in that cycle. A snoop changes a line only after it has seen the GO, so it never meets a held GO for a displaced entry and the holding register is never changed for one.

The slot is freed in the cycle its entry is freed, and a freed slot wakes every read in the retry buffer. A read that waits on a displaced entry (use count 3, or Invalid) is woken by every release of that entry, since the release is not in its own set.

The table takes 3,776 flops, the displaced bits 256 and the second address copy 46. Synthesized with yosys and mapped by abc at 941 ps on the SS corner, the tracker grows from 16,265 to 32,295 cells, of which 3,697 and 7,842 are flops. After repair_timing in OpenROAD on the tracker alone (ideal clock, wire-load estimate, SS with the 5% late derate), the worst slack is -20 ps and the total -51 ps, against 0 ps before the change. The table compare from the second address copy reaches the T2 registers at 899 ps of the 941 ps period, with 17 ps of slack.

With the testbench at a clock period of 0.9412 ns, the lines released per 1,000 cycles are:

.. list-table::
   :header-rows: 1

   * - Testbench test
     - Retry buffer only
     - Displaced allocation
   * - workload (2 KiB ring)
     - 374
     - 515
   * - snoop_workload (2 KiB ring, snoops)
     - 379
     - 501
   * - packed (1,500 B packed)
     - 572
     - 551
   * - buffers_4k (1,500 B in 4 KiB)
     - 510
     - 524

Snoop load
----------

The same command runs the chosen fold under the catch_up load with one snoop every 16 cycles. Half of the snoops go to random addresses that are not held, and half to held lines. Of those, half go to the line of the newest RdShared and half to a random held line. The opcodes are SnpData, SnpInv and SnpCur in equal shares.

.. list-table::
   :header-rows: 1

   * - Layout
     - Lines per 1,000 cycles
     - Park peak
     - Cycles with h2d_req_ready low
     - Longest wait at h2d_req (cycles)
   * - 2 KiB ring
     - 394.9
     - 16
     - 130
     - 7
   * - 1,500 B packed
     - 499.9
     - 16
     - 18
     - 0
   * - 1,500 B in 4 KiB
     - 500.1
     - 16
     - 111
     - 6

A snoop is taken at h2d_req only while the snoops in the park and the recirculation register and those taken but not yet through their first lookup number fewer than 17 (Interface specification, section Snoops). In these runs h2d_req_ready is low only while that count stands at 17. The count includes snoops to lines that are not held, so a snoop taken while 16 are counted holds h2d_req_ready low for the three cycles until its lookup settles, and for longer if it parks. The wait at h2d_req runs from h2d_req_valid to acceptance. Once taken, a snoop never waits for the park, and the longest time from acceptance to d2h_rsp_valid of a snoop that was never parked was 11 cycles on the ring and 6 cycles on the other two layouts. The model's T0 arbiter serves woken park entries and the recirculation register ahead of a new snoop, where the tracker gives a new snoop that lost to a replay the next slot, so the model's times can be longer than the tracker's. When every held-line snoop goes to the newest RdShared, the same run gives 5,212 to 6,870 cycles with h2d_req_ready low, all but 57 of them at a count of 17, waits at h2d_req of up to 80 cycles and at most 13 cycles from acceptance to d2h_rsp_valid, at unchanged line rates.

Cycle model
-----------

The cycle model contains the three-stage lookup with the bypass, the status table, the free-way search from way set[1:0], entry sharing with a use count of at most 3, the four-entry retry buffer served oldest first, 256 order slots with the filled bit, release of one line a cycle, the GO holding register with its waits, data buffer bank collisions, the 16-entry park with its recirculation register, a two-entry snoop input and the admission count at h2d_req. The descriptor queue holds 16 descriptors, the splitter issues up to one line a cycle while lines are waiting, and at most 64 packets are in flight. A read enters T0 only while the retry buffer has room for it. The host grants every RdShared Shared and returns GO and data together 400 cycles after the request leaves the pins. Every released slot is checked against the line that its descriptor asked for. A run fails if a snoop taken at h2d_req finds no place in the park or the register, or if a snoop older than four host latencies is still unanswered at its end.

A new read queues behind the retry buffer when it is for a line that waits there, or when it would take or share an entry that a waiting line can take. With one fold for all ways this is the whole set, as in the Implementation plan. With different folds per way the rule has to name entries, because a later line that holds the only entries an older line can take is never released.

The model leaves out link and APB resets, GO and data errors, backpressure on d2h_req, d2h_rsp and the line stream, and the end-offset table of one-line packets.

The tables were produced by ``make -C model -f fold.mk fold``, which runs ``model/tracker_cycles.py --jobs 4`` and writes ``build/model/fold/fold_table.txt``. The run takes 30 to 38 seconds on four processes.
