Implementation plan
===================

Maritime-TXF fetches the lines of transmit packets from host memory for the packet engine of a 400G SmartNIC. Each descriptor (host address, length, tag) is split into 64-byte lines, every line is read from the host with RdShared on CXL.cache, and the lines go back to the packet engine in descriptor order, with byte enables, once each has its GO and its data. A line tracker of 256 entries holds each line from its request to its release, answers host snoops for it, and lets consecutive descriptors that share a line fetch it once. A 600-bit Ethernet receive bus crosses the block on its own clock through two flop stages. The block is one flat level, ``txf`` (top module ``txf_top``), in ASAP7 at 1.0625 GHz, with 91,869 cells after synthesis (about 50,000 were planned, see Size) and 13 SRAM macros. The ports, registers and the behaviour seen at them are given in the Interface specification.

Units and pipeline
------------------

Every unit runs on link_clk except the pass-through (mac_clk) and the APB side of the register bridge (apb_clk).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``txf_cxl_if``
     - two-entry input skid buffers on h2d_req, h2d_rsp and h2d_data, output registers on d2h_req and d2h_rsp
   * - ``txf_desc_queue``
     - ``DESC_DEPTH`` descriptors of 96 bits in flops (address, length, tag)
   * - ``txf_splitter``
     - one line request per cycle with its order slot and byte offset, end offsets and packet tags for the release unit
   * - ``txf_tracker``
     - lookup arbiter, stages T0 to T2, bypass, status table, GO holding register, retry buffer, refetch request register, RdShared queue, tag macros ``u_tag_way0`` to ``u_tag_way3``
   * - ``txf_snoop_park``
     - 16 parked snoops with their wake bits, the recirculation register and the snoop admission count (instance ``u_snoop_park`` in the tracker)
   * - ``txf_line_buffer``
     - data macros ``u_buf_bank0_lo`` to ``u_buf_bank3_hi`` in four banks, write and read arbitration
   * - ``txf_release``
     - order macro ``u_order``, filled vector, end-offset table, packet tag FIFO, line output skid buffer
   * - ``txf_regs``
     - register file and counters
   * - ``txf_apb_bridge``
     - APB3 slave and the request/acknowledge crossing into link_clk
   * - ``txf_mac_pass``
     - two mac_clk flop stages of the 600-bit receive bus
   * - ``txf_sram_ram``, ``txf_sram_regfile``, ``txf_clock_gate``, ``txf_clock_mux``, ``txf_sync``
     - wrappers around every macro, clock gate, clock mux and synchronizer, with no logic of their own

Line requests
~~~~~~~~~~~~~

The descriptor queue keeps bits 95:0 of each descriptor. The splitter takes one descriptor at a time and sends the tracker one line request per cycle, each with the next of 256 order slots, its start and end flags and one byte offset (the first byte of a start line, or the last byte of an end line that is not also a start line). For a line that is both start and end, the last byte goes to the release unit's end-offset table, which is indexed by slot. The tag of each descriptor is pushed into the release unit's packet tag FIFO (64 entries) at its first line. The splitter reserves a slot only while fewer than 256 are in use, and starts a descriptor only while the tag FIFO has room.

Entries and their state
~~~~~~~~~~~~~~~~~~~~~~~

An entry is named ``{way[1:0], set[5:0]}``, and this number is the CQID of its RdShared. The tag is address bits 51:12. The set is a fold of address bits 17:6, chosen with the transaction model over three address layouts and recorded in the Set-index fold study. Every candidate fold XORs bits 11:6 with a function of bits 17:12. Because the tag holds bits 17:12, tag and set together identify the line.

Each word of a tag macro holds the 40-bit tag and a 2-bit state: Invalid (00), Pending (01), Shared (10) or Exclusive (11). The status table in flops holds, for each of the 256 entries, ``valid``, ``go_seen``, ``data_seen``, ``error``, ``invalid`` and a two-bit use count, 1,792 flops in all. A way is free when its ``valid`` bit is 0. The state field of a free way is not used, because the macros are not cleared at reset. The ``invalid`` bit copies the Invalid state of a held entry, so that the release unit and the GO checks can see it without a tag read. It is set by a GO write of Invalid, and one cycle after the state write by a snoop that invalidates the line.

The status table is clocked in 16 groups of 16 entries, each group behind its own clock gate. A group's gate is opened from registers for every event that may name one of its entries. A read in T2 opens the groups of its free way, of the entry that it hits and of the displaced-line candidate, and a GO opens its group for as long as it waits in the holding register. Data, releases, snoop invalidations and lines fetched again open the group that they name. An entry with no event keeps its value when its group is opened for another entry, and the RTL asserts this in simulation, together with the rule that every event finds its group open. The enables were first decoded from the allocation, share and GO decisions themselves. The GO is written only when it meets no T0 read of its set, and that check waits for the T0 arbitration, the snoop park's replay address and the set of every other request. At the tree stage of run leaf_gates these paths left setup slack of down to -187.6 ps at SS on the enable pins of the gates, which is the reason for this change after the RTL freeze. It leaves every cycle at the ports unchanged.

A lookup hits a way when the way is valid and its tag matches. For a snoop, a hit on a way whose state is Invalid counts as not held. For a read, such a hit means that the line is held Invalid, which is handled under Design rules below.

Lookup pipeline
~~~~~~~~~~~~~~~

The tracker takes one lookup per cycle in three stages.

In T0 the arbiter picks one request and presents its set to the read ports of the four tag macros. The order of priority is a replayed snoop (a woken park entry or the recirculation register), a new snoop, the head of the retry buffer, a line to be fetched again (section Lines fetched again), and a new read. A read or a line fetched again enters T0 only while the RdShared queue has room for it, and T2 does not wait for d2h_req.

In T1 the macros return the four ways of the set. The bypass overrides every way that a write still in flight has changed, and the four tag compares, the hit vector, the hit way's state and the first free way are registered at the end of the cycle. The free-way search starts at way ``set[1:0]``.

In T2 the registered result is acted on.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Request
     - Result
     - Action
   * - read
     - miss, free way
     - allocate the way (``valid``, use count 1), write tag and Pending, queue RdShared, write the order slot
   * - read
     - hit on Pending, Shared or Exclusive
     - share the entry (use count up by one) and write the order slot with its number
   * - read
     - miss, no free way
     - into the retry buffer
   * - snoop
     - hit on Pending
     - into the park
   * - snoop
     - any other
     - answer on d2h_rsp as given in the Interface specification, section Snoops, and write Invalid (SnpInv) or Shared (SnpData on Exclusive)
   * - line fetched again
     - the entry's own way, or its table slot
     - write Pending with the entry's own tag, queue RdShared with the entry's number, clear ``data_seen`` and ``invalid``

A write issued at a clock edge is not seen by a read latched at that edge. A lookup one cycle behind another compares while the first is in T2, and one two cycles behind reads the macro at the edge where the first one's write is latched. The bypass therefore gives each lookup in T1 the tag and state decided in T2 and the write latched at its own read edge, and also the state of a GO that waits in the holding register. The path from the T1 registers through the bypass and the next compare back into the T1 registers is the tracker's one-cycle loop.

GO and data
~~~~~~~~~~~

H2D Rsp and H2D Data carry the entry number as CQID and take no lookup. A GO with another opcode, or for an entry that is not valid or has already had a GO (one waiting in the holding register counts, and so does an entry with ``invalid`` set), is dropped and counted. An accepted GO writes its state into its way's macro by a masked write of the state bits. Shared and Exclusive are written as granted. A GO granting Invalid writes Invalid. The next use of the entry to be released still uses its line, and any uses after it are served by a new read (rule 11). A GO with state Error or any unknown code writes Invalid and sets the entry's ``error`` bit. The write can wait in a one-entry holding register (rule 8), and later GOs wait in the h2d_rsp skid buffer meanwhile.

H2D Data for a valid entry that has no data yet (a write still in flight counts) is written into the data buffer, and sets ``data_seen`` in the cycle the macro write happens. Data for any other entry, or with a CQID above 255, is dropped and counted. Poisoned data is written and sets ``error``.

Snoop park
~~~~~~~~~~

A park entry holds the snoop (opcode, address, UQID), its entry number and a wake bit. A woken entry (rule 4) is replayed through T0 at the highest priority. A replayed snoop keeps its park entry until its lookup ends. If it finds the line Pending again (freed and fetched anew meanwhile, or fetched again under rule 11), it stays parked.

A snoop to a Pending line that finds all 16 entries taken waits in the one-entry recirculation register, while snoops to other lines go on. It re-enters T0 when a park entry frees or its own GO has been written. If it finds the line Pending again, it moves into the first free entry, or stays in the register when a new snoop has taken that entry first.

A snoop is taken at h2d_req only with a place kept for it. The park counts the snoops that wait for a GO, in the park or the register, together with the snoops taken at the port whose first lookup has not ended, in the input skid buffer or in T0 to T2. h2d_req_ready is 0 while this count is 17. A new snoop that finds its line Pending therefore always finds a park entry or the register free, T2 never waits for the park, and a snoop at the head of the input waits only for the lookup and for room in the answer queue. Every snoop taken is either answered within the latency of the Interface specification, section Snoops, or parked on its own line, and at most 17 snoops that wait for GOs are ever taken.

Displaced lines
~~~~~~~~~~~~~~~

A read whose set has no free way takes any free entry of another set, so that it is fetched at once instead of waiting a host latency for a way of its own set. A table of 64 slots in flops holds each such line's address, entry, state and use count, and every lookup compares its address with the table in T1, beside the four tag compares. A displaced entry's tag macro word is never written, and a per-entry displaced bit keeps the entry out of every set hit while its own set's free-way search counts it as taken. The free-entry candidate is the lowest-numbered free entry outside the sets that reads in the retry buffer wait for, leaving out only the entry that the read now in T2 takes (the candidate itself when that read is displaced, or the way it takes in its own set). GOs, snoops and sharing work on a table hit as on a set hit. A displaced entry that is fetched again keeps its slot, takes its address from it and sets its state to Pending. The slot is freed with its entry. The table brings the 2 KiB ring from 374 to 515 lines per 1,000 cycles in the testbench, and its rules and costs are in Set-index fold study, section Displaced allocation in the tracker.

Retry buffer
~~~~~~~~~~~~

The retry buffer holds four reads that could not be completed in T2 (rules 2, 3, 5 and 6), which with the displaced-line table happens only when the table is full, or for a read that must wait on its own line. Its head looks up again after a release of an entry in its set, a release of the entry it waits on, the freeing of a table slot, or the appearance of a free-entry candidate after a cycle without one. A retried read keeps the order slot reserved for it, and the release order is unchanged. Lines of other sets go ahead of it.

Release
~~~~~~~

The order macro holds four 16-bit slots in each 64-bit word (entry, start, end and byte offset), 256 slots in all, written one slot at a time by masked writes. A 256-bit filled vector marks each slot from one cycle after its order write lands until its release. The release unit takes the head slot when it is filled and its entry has both ``go_seen`` and ``data_seen``. It reads the line from the data buffer, forms the byte enables from the slot, and from the end-offset table for a one-line packet, and sends the line with ``line_error`` from the entry's ``error`` bit and the tag at the head of the tag FIFO. The tag is popped as the packet's end line leaves. The release of each slot sends ``rel_valid`` to the tracker, which lowers the entry's use count and frees the entry at zero, clearing ``valid``, ``go_seen``, ``data_seen``, ``error`` and ``invalid``. The release rate is at least one line every two cycles, and one a cycle is intended. An order fetch waits while the same order word is being written, because a read that meets a write of its word is undefined.

Because the end-offset table is indexed by slot, two one-line packets on one entry each keep their own last byte, and neither waits for the other.

Lines fetched again
~~~~~~~~~~~~~~~~~~~

A read that shares a Pending entry can be posted after the host has read the line for the entry's RdShared. If the GO then grants Invalid, the host may write the line without a snoop, and the line held by the entry is older than the later reads that share it. The entry therefore reads the line again for the uses that are left when the next one is released (rule 11).

The status table gives the release unit a vector ``refetch_due``, set for an entry with ``invalid`` set, ``error`` clear and a use count of 2 or more. The release unit looks the bit up for its head slot beside ``go_seen`` and ``data_seen``. A slot whose bit is set is called a refetch release, and its ``rel_valid`` carries ``rel_refetch``. When a refetch release is taken, the next slot of the same entry is held until the tracker has cleared ``go_seen``, because the head slot's readiness is looked up a cycle ahead. Only one refetch release is handled at a time. A second one waits until the tracker has sent the first one's request through T2. The use count can still include a release in flight, so a refetch release can turn out to be the entry's last use. The entry is then freed as usual and nothing is fetched.

On a refetch release that leaves uses, the status table clears ``go_seen`` and keeps ``data_seen`` and ``invalid``, and the entry number is loaded into the refetch request register. The request takes a lookup slot below the retry buffer and above new reads. In T1 the address is rebuilt from the entry's tag word (bits 11:6 are the set with the fold of the tag taken out) or, for a displaced entry, read from the table slot found at the release. No write reaches the tag word of an entry held Invalid, so the word needs no bypass. In T2 the entry returns to Pending through the T2 write, so the bypass shows it to the lookups behind. The RdShared is queued with the entry's number, ``data_seen`` and ``invalid`` are cleared, and the reads waiting in the retry buffer for the set or for the entry are woken, because they may share the entry now. READ_COUNT counts the new request.

The table below gives what meets an entry between the refetch release and the new GO and data.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - a snoop looked up ahead of the request
     - answered as for a line held Invalid (RspIHitI), with no state change
   * - a snoop looked up behind it
     - parked until the new GO, as for any Pending line
   * - a GO for the entry before the T2 of the request
     - dropped and counted as a duplicate, because ``invalid`` is set
   * - data for the entry before the T2 of the request
     - dropped and counted as a duplicate, because ``data_seen`` is still set
   * - a GO or data for the entry after the T2 of the request, even before the RdShared has left
     - taken as the answer to the new request, as for any RdShared
   * - a read of the line looked up ahead of the request
     - waits in the retry buffer (rule 5) and is woken by the request's T2
   * - a read of the line looked up behind it
     - shares the entry while the use count allows
   * - link reset
     - the request register and the release unit's hold are cleared with everything else, and the new RdShared is forgotten like any other

The release that starts the request has read its line from the data buffer before ``rel_valid``, and its data is in the line output two edges after the bank accepted the read. The new RdShared is queued at least three cycles after ``rel_valid`` and must go out and back through the host before the new data can be written, so the write can never meet the release read of the old line.

Data buffer
~~~~~~~~~~~

The data buffer holds one line for each entry in four banks of two single-port macros. The bank is ``entry[1:0]`` (the low set bits), the row is ``{entry[5:2], entry[7:6]}``, and the lo and hi macros hold data bits 255:0 and 511:256. A write and a release read of one bank in the same cycle collide. The write wins, and the read is made in a later cycle. Consecutive lines fall in consecutive banks, so collisions are rare. A read returns its data two edges after the bank accepts it.

Design rules
~~~~~~~~~~~~

These rules cover the cases where requests meet inside the tracker. Their outcomes at the ports are in the Interface specification, section Outcomes when requests meet.

1. An invalidation (SnpInv, or a snoop with an unknown opcode) that hits an entry whose GO waits in the holding register also changes the held state to Invalid, so that the delayed GO write cannot restore Shared or Exclusive.
2. A read that registered a hit in T1 checks the entry's ``valid`` bit again in T2. If the entry was freed in between, the read is not shared and goes to the retry buffer to look up again. When a share and a release reach one entry in the same cycle, the use count is unchanged and the entry stays valid.
3. The use count saturates at 3. A read that hits an entry with three uses waits in the retry buffer until one of them is released.
4. A park entry's wake bit is set when its entry's ``go_seen`` is set, or when its entry's GO write lands in that cycle, including the cycle in which the snoop enters the park. The bit stays set until the snoop has been replayed. A replayed snoop looks up again, and one whose line was freed meanwhile is answered RspIHitI.
5. A read that hits a line held Invalid (invalidated by a snoop or granted Invalid, and not yet freed) waits in the retry buffer until the entry is freed, then allocates anew and fetches the line again. If the entry is fetched again under rule 11 first, the read shares it instead.
6. The retry buffer is served oldest first. A new read to a set or an address that the retry buffer holds joins it behind the older reads, and stalls the splitter if it is full.
7. After a link reset alone, allocation stays off for ``QUARANTINE`` cycles, and a GO or data for an entry that is not valid, or that has already had one, is dropped and counted (see Resets).
8. ``go_seen`` is set in the cycle the GO's state write lands in the tag macro, never when the GO enters the holding register. The GO waits in the holding register while an allocation or an invalidation writes the same way, or while T0 reads the same set.
9. A read that enters the retry buffer is looked up again once without waiting, because the release that it would wait for can land while it is between T1 and T2. After that, the oldest read looks up again after each release in its set.
10. A new read that reaches T2 while the retry buffer holds a read of its set or its line goes into the buffer behind that read and takes no action, and the T1 bypass does not show the allocation it would have made.
11. When a use of an entry held Invalid is released while other uses remain and the entry's ``error`` bit is clear, the entry sends a new RdShared with its own CQID and returns to Pending, with ``go_seen`` and ``data_seen`` cleared, and the remaining uses wait for the new GO and data. A read that shared the entry while it was Pending may have been posted after the host read the line, and a GO that grants Invalid leaves the host free to write the line without a snoop. The rule applies after a snoop invalidation too, where it is not needed, so that the release unit needs no record of why a line is Invalid. The state is taken from the ``invalid`` bit when the release unit takes the slot. A snoop's invalidation reaches it three cycles after the snoop's T2, and a use taken before then is sent with the old line, which the Interface specification allows for a read looked up before the snoop. The rest of the rule is given in section Lines fetched again.
12. The host must send the GO of every RdShared without waiting for the answer to a snoop of the same line, because the snoop is parked until that GO.
13. A new read enters T0, or joins the retry buffer, only while the buffer has room for it and for every new read in T1 and T2.
14. In the T1 view of an entry, the write decided in T2 is newer than the state of a GO waiting in the holding register.

Rules 9 to 14 were found with the protocol models (Protocol models, section Rules found by the models).

Memories
--------

All 13 macros come from the kit. Their pins lie on the left edge on M4, and they obstruct M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_tag_way0`` to ``u_tag_way3``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - tag and state of one way, one read and one write port, masked writes
   * - ``u_order``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - order slots, four to a word, masked writes
   * - ``u_buf_bank0_lo`` to ``u_buf_bank3_hi``
     - fakeram7_64x256
     - 33.25 x 46.8
     - data buffer, one single port each, half a line per word

The only timing view of either macro is typical (218 ps from clock to output, 50 ps setup and hold). Timing analysis derates it by 10%, and every figure that rests on it is an estimate. The kit ships no usable simulation model, so the project has its own for both macros. In them a read and a write of one address at one edge return X for the whole word, which keeps read-during-write undefined in simulation too.

Sizes and margins
-----------------

The figures below are derived for the target rate of 0.5 lines per cycle with 400 cycles of host latency.

Lookups
~~~~~~~

Each line costs one lookup, and one snoop in 16 cycles adds 0.0625. Replays add at most about one per snoop, another 0.0625, and retries a few percent. The total is 0.5 + 0.0625 + 0.0625 + about 0.03 = about 0.66, under 0.7 of the one lookup slot a cycle.

Tag macro writes
~~~~~~~~~~~~~~~~

Each line costs one allocation write and one GO write, 1.0 a cycle, and snoops that change a held state add a little more. Spread over the four write ports this is about 0.26 per port. The spread depends on the free-way search starting at way ``set[1:0]``. With a fixed start, a contiguous stream with every entry in use allocates 64 lines in a row in one way. That way's port then takes every allocation and many of the GOs, and h2d_rsp stalls.

Entries
~~~~~~~

A line is held from allocation to release for about 400 cycles of host latency plus about 15 of pipeline, so 0.5 lines a cycle needs 0.5 x 415 = about 208 entries. That leaves 48 of 256 (19%) for uneven use of the sets, which is why the set fold is chosen on real layouts. The margin is not enough on the 2 KiB ring with random packet lengths, where single sets are asked for more than four lines at a time whatever the fold. The cycle model gives about 396 lines per 1,000 cycles there with the chosen fold and the retry buffer alone (Set-index fold study, section Shortfall on the 2 KiB ring), against 500 on the two other layouts. The table of displaced lines (section Displaced lines) takes a line whose set is full into a free entry of another set, which is why the 48 spare entries are enough.

Descriptors in flight
~~~~~~~~~~~~~~~~~~~~~

The 64-entry tag FIFO allows 64 packets between the splitter and the end of their last line. Keeping 208 lines in flight then needs packets of 208 / 64 = 3.25 lines on average (about 210 bytes). A stream of shorter packets is limited by the tag FIFO to 64 packets in 415 cycles (about 154 lines per 1,000 cycles for one-line packets). The three layouts that set the rate all average well above that.

Descriptor queue
~~~~~~~~~~~~~~~~

The queue is built 8 deep (DESC_DEPTH), the depth within 8 to 20 that comes nearest the planned size. At the first depth of 16 it synthesized to 8,538 cells, of which 1,657 flops, and at 8 to 4,067 cells, of which 884 flops. The workload, snoop, packed and 4 KiB runs gave 501, 504, 548 and 521 lines per 1,000 cycles at depth 8 against 501, 489, 542 and 520 at 16 (seed 1 of the sign-off bench), and over seeds 1 to 20 the means differ by at most 1.6 lines, so the depth costs no measurable rate. Note that the workload rate has no margin at either depth: six of the 20 seeds read below 500 at depth 16 and nine at depth 8.

Park occupancy
~~~~~~~~~~~~~~

A snoop to a just-requested line waits about one host latency for its GO. One snoop in 32 cycles to a Pending line keeps 410 / 32 = about 13 of the 16 entries busy. One in 16, every snoop to a Pending line, would need about 25, and the recirculation register and h2d_req_ready then take the excess.

Snoop latency
~~~~~~~~~~~~~

The Interface specification, section Snoops, allows 6 edges from acceptance to d2h_rsp_valid being sampled. A snoop that misses and meets no other request uses edges N to N+4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Snoop that hits no Pending line
   * - N
     - accepted into the h2d_req skid buffer
   * - N+1
     - set latched by the tag macros at the end of T0
   * - N+2
     - compare and hit vector registered at the end of T1
   * - N+3
     - answer in the d2h_rsp output register at the end of T2
   * - N+4
     - d2h_rsp_valid sampled by the controller

Edges N+5 and N+6 leave two cycles for losing T0 to replays or to an earlier snoop.

Data buffer traffic
~~~~~~~~~~~~~~~~~~~

At 0.5 writes and 0.5 reads a cycle over four banks, each bank sees 0.125 writes and 0.125 reads a cycle, so each macro is busy a quarter of its cycles. About 0.5 / 4 = 12.5% of reads meet a write to their bank and are made a cycle later, and the release then needs about 0.5 x 1.125 = 0.56 of its one read a cycle.

Area and outline
~~~~~~~~~~~~~~~~

The data macros take 8 x 33.25 x 46.8 = 12,449 um2 and the regfiles 5 x 8.36 x 28.0 = 1,170 um2, 13,620 um2 together. About 50,000 instances give about 6,500 um2 of cells. At 48% utilization (cells and macros over the core) the core is (6,500 + 13,620) / 0.48 = about 41,900 um2, which at 1.5:1 is about 250 x 167 um. The first synthesis replaces the cell estimate, and the Implementation flow records the result. The outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``c210da8``, the RTL with the refetch of rule 11. The first pass to GDS on it (run sliced_pass) called for no RTL change: its routed misses lie in the clock tree and in the repair stages that the pass left out, and the logic checks of sign-off that finished on it (size, structure, equivalence, crossings, gate-level simulation) pass. The frozen outline is set by 48% utilization at the floorplan (96,605 cells of 13,246 um2 and the 13 macros of 13,619 um2, 47.9% as placed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height (um)
     - Area (um2)
   * - core
     - 289.980 x 193.320
     - 56,058.93
   * - die (2.16 um margin for the pins)
     - 294.300 x 197.640
     - 58,165.45

From here on, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Size
~~~~

The planned 50,000 instances were an estimate before the tracker's displaced-line table and the refetch of rule 11 existed. The synthesized size is 91,869 cells with the 13 macros, after the queue depth of 8 and the status table's registered gate enables (both changes after freeze, with their reasons in their commits). The outline stays as frozen, and utilization at the floorplan falls to 46.9%. The cells go to the units as follows (hierarchical synthesis, macros counted as one cell each):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Cells
   * - tracker: status table
     - 15,404
   * - tracker: displaced-line table
     - 16,739
   * - tracker: request path, T0 to T2, with the four tag macros
     - 7,701
   * - tracker: snoop park
     - 2,754
   * - tracker: retry buffer
     - 1,515
   * - release unit, with the order macro
     - 22,030
   * - line output skid buffer
     - 5,771
   * - line buffer, with the eight data macros
     - 4,674
   * - h2d_data skid buffer
     - 4,565
   * - descriptor queue
     - 4,067
   * - receive pass-through
     - 2,405
   * - registers
     - 1,337
   * - splitter
     - 864
   * - top level: CXL interface control, APB bridge, synchronizers, clock muxes and gates
     - 2,043
   * - total
     - 91,869

Buffer channels
~~~~~~~~~~~~~~~

A channel carries its 256-bit half of the write bus down to both rows, and the read data of its four macro halves is multiplexed where the rows meet, so about 256 + 2 x 256 = 768 nets run vertically through its lower half. M3, M5 and M7 give 1/0.036 + 1/0.048 + 1/0.064 = about 64 vertical tracks per um. A 40 um channel has about 2,570 tracks, of which the buses take 30%, which leaves room for the M5 and M7 straps and the cells' own wiring, so a channel needs at least 40 um. Four macros and two such channels take 4 x 33.25 + 2 x 40 = 213 um of the estimated 250 um core width, and the 37 um left go to the two pass-through columns. Any width that the real core adds goes to the channels first.

Pass-through
~~~~~~~~~~~~

The 600 nets from the west flop column to the east one run on M6 over the macro field. Its 93.6 um height gives 93.6 / 0.064 = 1,462 M6 tracks, of which the bus takes 41%, beside the M6 straps. Each flop column holds 600 scan flops (1.35 x 0.27 um) over the 346 rows of the field, two to a row, which needs a column under 5 um wide.

Hold at macro inputs
~~~~~~~~~~~~~~~~~~~~

The macros have about 2,800 data, address and control inputs (8 x 264 and 5 x 142). One buffer of the smallest usable size (0.073 um2) on each would be 206 um2, about 3% of the cells, which counts against the 10% limit on hold buffers and delay cells. An early clock on a macro helps hold at its inputs.

IR drop
~~~~~~~

Static drop is judged at the typical corner (0.7 V), where 3% per rail is 21 mV on VDD and 21 mV on VSS. The macros alone take 8 x 6 + 5 x 2.5 = 60.5 mW (estimates), or 86 mA per rail, and 48 mW of that lies in the 250 x 94 um macro field. The cells' share comes from the power check on the workload run. As the block is one flat level, the whole 3% lies between its M9 supply pins and every cell. If it were split into hardened partitions, the limit would be shared between the levels, because the drop in each level adds to the drop in the level above. The chip's grid above is taken to land on the block's M9 straps every 43.2 um in both directions (every eighth strap of each net, 35 points a net), and each landing is a feed point of the drop analysis. ``flow/power_sources.tcl`` writes these points into ``signoff/power_sources.toml`` from the power grid database.

Floorplan and pins
------------------

The core is a 1.5:1 rectangle with its long side east-west, in three bands. Macros sit flush with each other or with a core edge, or leave at least 14 um of rows, so that every row gets its taps.

The middle band is the macro field, two rows of four data macros, 93.6 um high. The top row holds banks 0 and 1, the bottom row banks 2 and 3. The field is sliced by bit. The lo macros (bits 255:0) of all four banks face the west channel and the hi macros (bits 511:256) the east channel, each channel at least 40 um wide, so a data bit stays in one channel from its north pin to its south pin. Banks 0 and 2 are mirrored (MY) and banks 1 and 3 unrotated (R0), and the backs of the lo half of one bank and the hi half of the other abut between the channels. The write buses from the north and the read buses to the south run in the channels on M3, M5 and M7, with the write registers and row multiplexers in the channel rows.

The north band holds the four tag macros at the north core edge, centred under the link_clk pin, as two mirrored pairs (way 0 and way 2 MY, way 1 and way 3 R0). Each pair faces a channel of at least 14 um that holds its compare logic, and the two pairs stand back to back. The CXL input and output registers and the rest of the lookup pipeline sit in the rows around them.

The south band holds the order macro at the south core edge, below the line output registers, and the descriptor queue, the splitter, the release unit, the register file and the APB bridge in the rows beside it.

With the tag and order macros at the core edges and 14 um of rows between each of them and the field, the core must be at least 93.6 + 2 x (28 + 14) = 177.6 um high. The 167 um of the estimate falls short of this, so the outline taken from the first synthesis must reach it, or one of the two macro rows sits flush with the field instead.

The pass-through bus enters on the west edge and leaves on the east edge at the same heights and in the same order as its neighbours, with its pins and both flop columns spread over the height of the macro field. Stage 1 stands in a column at the west core edge and stage 2 at the east core edge, and the bus between them is routed on M6 over the macros, which leave M5 and above free. The buffer buses cross it only at right angles, and nets of the two clocks do not run in parallel on one layer. The global route holds the nets between the two columns, with any buffers on them, to M6 and M7. A mac_clk net may run beside link_clk nets on one layer, within two track pitches edge to edge, for at most 29 um in all. Opposite switching then adds at most 10 ps, the ECO stage's hold margin, to a net driven as weakly as an SDFHx2 in LVT at SS (3.3 ps/fF), at the coupling of M7 at minimum spacing (0.105 fF/um in the kit's extraction rules, the largest of M2 to M7), and those rules couple no track beyond the second.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - north
     - h2d_req, h2d_rsp, h2d_data, d2h_req, d2h_rsp, link_clk and link_rst_n at the centre
   * - south
     - desc, line, apb, apb_clk, apb_rst_n, scan_clk, scan_en, test_mode, scan_in, scan_out
   * - west
     - mac_in, mac_clk, mac_rst_n
   * - east
     - mac_out

North and south pins are on M5, west and east pins on M4, each on a track. Signals route on M2 to M7. The power grid uses M1 and M2 rails and straps on M5 (0.12 um at a pitch of 5.4 um), M6 (0.288 um, 2.7 um), M7 (0.544 um, 5.4 um), M8 and M9 (1.7 um, 5.4 um). The block's supply pins are its M9 straps. The M5 straps cross every macro to reach its M4 supply pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Clock
     - Enters
     - Period
     - Uncertainty setup/hold
     - Drives
   * - link_clk
     - north, centre
     - 941.18 ps
     - 30/10 ps
     - all logic but the two groups below, and 18 macro clock pins
   * - mac_clk
     - west
     - 1,280 ps
     - 35/10 ps
     - the 1,200 pass-through flops
   * - apb_clk
     - south
     - 10 ns
     - 50/10 ps
     - the APB side of the register bridge
   * - scan_clk
     - south
     - 10 ns
     - 50/10 ps
     - every scan flop in shift, through the root muxes

The three functional clocks are asynchronous to each other. Each passes a clock mux (``txf_clock_mux``, a fixed kit cell) at its root, which selects scan_clk when test_mode is 1. There are two modes. In ``func`` test_mode and scan_en are 0, and in ``shift`` both are 1. Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV.

The link_clk tree is built for at most 350 ps of insertion and 80 ps of skew at SS. Offsets are scheduled only at SRAM clock pins and tracker loop registers, each within plus or minus 120 ps. These pins and registers are left off the tree during clock tree synthesis and reconnected afterwards on buffers whose delay sets their offset. The schedule, with the path that gives time and the path that takes it for each offset, will be kept in the Skew schedule, written after placement from placed timing. The routed tree must match it within 15 ps. Port registers get no offsets, because port budgets count from the mean clock arrival at the port registers.

The paths that the schedule serves are the T1 compare (macro clock to output, bypass, 40-bit compare, hit and free-way encoding) and the T0 arbitration into the macro address pins. Both are estimated at 450 to 550 ps of the 941 ps period at SS before skew, and the scan mux of the flops adds about 18 ps to each. Because both depend on the tag macros' read clock, one offset cannot help both, and the stage registers' offsets are planned together with it. An early read clock on the tag macros helps the compare and costs the address path. An early clock on the data macros helps the read into the line register, costs the write data, and eases hold at the macro inputs.

The mac_clk tree is a balanced trunk with one leaf group in each flop column, and a delay at its root brings insertion to 300 to 350 ps with at most 80 ps of skew, so that the bus meets the neighbours' ends. Insertion windows are judged at SS, with the FF figures reported beside them.

Register crossing
~~~~~~~~~~~~~~~~~

The only crossing is the register bridge between apb_clk and link_clk. The mac_clk domain has none. The register file lives in the link_clk domain.

The APB side starts a request only while its synchronized acknowledge is low. It captures address, write flag and write data, holds them while the request is open, and raises the request. The link side sees the request through two flops, makes the access once, captures the read data and an error flag, and raises the acknowledge. The APB side sees the acknowledge through two flops, completes the transfer and drops the request, and the link side then drops the acknowledge. The held values settle long before the synchronized control bit that qualifies them. A synchronized link-in-reset bit lets the APB side answer PSLVERR without crossing while the link domain is in reset.

Resets
------

Each reset port passes a two-flop synchronizer (``txf_reset_sync``) in its own domain and must be held low for at least four cycles of that clock. A fourth synchronizer carries the APB reset into link_clk for the link side of the bridge. Every flop has a synchronous reset, because the kit's scan flops have no asynchronous one. In test mode each domain takes its reset straight from its port. The macros are never reset. Every read of them is qualified by flops that the reset clears (``valid`` for the tags, the filled vector for the order slots, ``data_seen`` for the buffer rows), and stale contents cannot reach an output. The Interface specification, section Reset of one domain alone, gives what is seen at the ports.

Link reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - During and after a link reset
   * - CXL channels
     - skid buffers and output registers emptied, every ready and valid 0 during the reset
   * - descriptor queue, splitter
     - emptied, slot ring and tag FIFO restart at zero, the next descriptor accepted starts the line stream again
   * - tracker
     - every entry freed, GO holding register, retry buffer, refetch request register and RdShared queue emptied, quarantine started
   * - park
     - the 16 entries and the recirculation register emptied, and their snoops not answered (the host's link reset clears its own snoop state)
   * - line buffer, release
     - control, filled vector and line output emptied, macro contents left and not read
   * - registers
     - every register and counter back to its reset value
   * - bridge, link side
     - not reset, so an open access is neither lost nor repeated

After the tracker leaves reset it counts link_clk cycles and allocates no entry until the count reaches ``QUARANTINE``. The reset value is 2,048, about five host latencies of 415 cycles. The link reset also returns the register to 2,048, so another value takes effect only when it is written during the quarantine. A first reset after power-up starts the same quarantine. During the quarantine every entry is free. Each GO or data line for a request sent before the reset then finds no valid entry and is dropped and counted. Descriptors are accepted and wait, and snoops are answered as for lines not held. A response that arrives after the quarantine would complete a new request with old data, so ``QUARANTINE`` must exceed the host's longest response time.

The link side of the bridge is reset only by the APB reset. It records a link reset during which it holds a request open (seen and not yet acknowledged). Once the reset ends it acknowledges that request with the error flag set and without making the access, so the APB side completes it with PSLVERR and read data 0 and a write takes no effect. The outcome is decided on the link side alone, because the APB side can miss a link reset shorter than an apb_clk period. An access that the link side made before the reset keeps its own result, and one that it sees only after the reset is made as usual.

APB reset alone
~~~~~~~~~~~~~~~

The APB side returns to idle and holds PREADY at 0. The APB reset reaches the link side of the bridge through its own synchronizer and clears its acknowledge. An access that the link side has already made stays made, and one it has not yet seen is not made. The read data flops have no reset, so an access that completes as the reset arrives still returns its own register. Because the APB reset lasts at least 40 ns, the link side has dropped its acknowledge long before the APB side leaves reset, and no new access starts until then. Link registers and counters keep their values.

MAC reset alone
~~~~~~~~~~~~~~~

Only valid, start, end and error of the two pass-through stages are reset. Data, keep and user pass through unchanged, and the other domains are not affected.

The resets run of the testbench applies each reset alone in mid-traffic and makes an access on each port in the first cycle after it ends.

Test mode is checked by a second build of the testbench, with the define ``TXF_TEST_MODE`` and the single run test_mode. It holds a RdShared on d2h_req and switches the block to test mode with scan_en at 0 and scan_clk at 10 ns. Registers are read and written over APB on scan_clk, and the link reset is applied from its port, which must clear every valid and ready of the link domain at once. The run is kept out of the main build because Verilator simulates every run three to four times slower once the bench writes test_mode. The sign-off configuration lists it as an extra bench, so it runs in the coverage and mutant checks but does not count at a release.

Test
----

The design has full scan with eight chains, each within one clock domain: six on link_clk, one on mac_clk and one on apb_clk. Their ports are given in the Interface specification, section Scan. Synthesis maps the flops to plain cells, and a flow step then swaps each for an SDFH scan flop in the database and stitches the chains in placement order, because OpenROAD's scan_replace does not work with this kit.

Clock gates (ICG cells behind ``txf_clock_gate``) sit on the data buffer write registers, the tracker stage and status registers, and the release registers. Their test enable is scan_en, which lets every gated flop shift. Registers with scheduled offsets are stitched next to each other, or behind a lockup latch, so that no shift path spans an offset difference of up to 240 ps.

OpenSTA passes no clock through an ICG whose test enable is held at 1 by case analysis, so about 2,700 gated flops would be untimed in the flow's own shift view. The flow therefore repairs hold with scan_en left free, and sign-off holds it at 1 by case analysis. Shift runs at 100 MHz with 5 ns port budgets. A scan shift simulation passes a pattern through every chain of the routed netlist.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Limit
     - Measured by
   * - link_clk insertion
     - at most 350 ps at SS
     - project script, clock tree and routed database
   * - link_clk skew, unscheduled
     - at most 80 ps
     - project script
   * - scheduled offsets
     - SRAM clock pins and tracker loop registers only, each within plus or minus 120 ps, each listed with its paths
     - project script against the Skew schedule
   * - routed offsets
     - within 15 ps of the schedule
     - project script, routed database
   * - mac_clk insertion and skew
     - 300 to 350 ps, skew at most 80 ps
     - project script
   * - hold buffers and delay cells
     - at most 10% of standard-cell area
     - project script, final netlist
   * - SLVT cells
     - at most 25% of cells
     - project script, final netlist
   * - static IR drop
     - at most 3% per rail, with 6 mW per 64x256 and 2.5 mW per 64x64 macro
     - sign-off
   * - setup, hold and port budgets
     - both modes, setup at SS, hold at SS and FF, 5% OCV
     - sign-off
   * - utilization and outline
     - 48%, 1.5:1, long side east-west
     - floorplan check in CI
   * - throughput
     - 500 lines per 1,000 cycles at 400 cycles of host latency, on each of three layouts
     - testbench runs workload (``FIGURE lines_per_kcycle``, the sign-off goal), packed and buffers_4k (each failing below 500)
   * - throughput with snoops
     - 450 lines per 1,000 cycles with one snoop every 16 cycles
     - testbench run snoop_workload (``FIGURE snoop_lines_per_kcycle``)
   * - snoop latency
     - d2h_rsp_valid sampled within 6 edges of acceptance, without contention
     - testbench run snoop_latency
   * - descriptor-queue depth
     - 8 to 20, 8 as built, with the rate unchanged
     - first synthesis, then the workload run at the chosen depth
