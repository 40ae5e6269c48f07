Interface specification
=======================

Maritime-TXF reads the lines of transmit packets from host memory over CXL.cache and returns them to the packet engine in descriptor order. The packet engine posts a descriptor (host address, length, tag). The block splits it into 64-byte lines, reads each line with RdShared, keeps up to 256 lines in a line tracker that answers host snoops, and streams the lines out with byte enables once each has its GO and its data. A 600-bit Ethernet receive bus passes through the block on its own clock.

This section states what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Conventions
-----------

Every valid/ready channel transfers one item at a rising edge of its clock where valid and ready are both 1. An output valid, once asserted, stays asserted with its payload unchanged until the item is taken. The block never makes an output valid depend on the ready of the same channel in the same cycle. Inputs are expected to follow the same rule, and the block samples an input payload only with its valid.

A line address is host address bits 51:6. An entry is one of the 256 line trackers. Its number is {way[1:0], set[5:0]} and is sent as the CQID of its RdShared, with CQID bits 11:8 zero.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - link_clk
     - 1062.5 MHz (941.2 ps)
     - everything except the two groups below
   * - mac_clk
     - 781.25 MHz (1,280 ps)
     - the two pass-through stages
   * - apb_clk
     - 100 MHz
     - the APB side of the register bridge
   * - scan_clk
     - 100 MHz
     - every scan flop while test_mode is 1

The three functional clocks are asynchronous to each other. Each reset port (link_rst_n, mac_rst_n, apb_rst_n) is active low, passes a two-flop synchronizer in its own clock domain, and must be held low for at least four cycles of that clock. A domain enters reset two to three cycles after its port falls and leaves it two to three cycles after the port rises. While a domain is in reset, none of its input channels accepts a transfer (ready is 0, or PREADY is 0 for APB) and none of its output channels is valid.

Ports
-----

North edge, link_clk:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - h2d_req_valid, h2d_req_ready
     - in, out
     - 1, 1
     - snoop channel handshake
   * - h2d_req_opcode
     - in
     - 3
     - SnpData 001, SnpInv 010, SnpCur 011
   * - h2d_req_addr
     - in
     - 46
     - line address, bits 51:6
   * - h2d_req_uqid
     - in
     - 12
     - host tag, returned in the response
   * - h2d_rsp_valid, h2d_rsp_ready
     - in, out
     - 1, 1
     - response channel handshake
   * - h2d_rsp_opcode
     - in
     - 4
     - GO 0100
   * - h2d_rsp_state
     - in
     - 4
     - granted state: Shared 0001, Exclusive 0010, Invalid 0011, Error 0100
   * - h2d_rsp_cqid
     - in
     - 12
     - entry number of the request
   * - h2d_data_valid, h2d_data_ready
     - in, out
     - 1, 1
     - data channel handshake
   * - h2d_data_data
     - in
     - 512
     - the whole line, byte i on bits 8i+7:8i
   * - h2d_data_cqid
     - in
     - 12
     - entry number of the request
   * - h2d_data_poison
     - in
     - 1
     - the data is poisoned
   * - d2h_req_valid, d2h_req_ready
     - out, in
     - 1, 1
     - request channel handshake
   * - d2h_req_opcode
     - out
     - 5
     - always RdShared 00011
   * - d2h_req_addr
     - out
     - 46
     - line address, bits 51:6
   * - d2h_req_cqid
     - out
     - 12
     - entry number
   * - d2h_rsp_valid, d2h_rsp_ready
     - out, in
     - 1, 1
     - snoop response handshake
   * - d2h_rsp_opcode
     - out
     - 5
     - RspIHitI 00100, RspSHitSE 00001, RspIHitSE 00101, RspVHitV 00110
   * - d2h_rsp_uqid
     - out
     - 12
     - UQID of the snoop answered

South edge, link_clk:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - desc_valid, desc_ready
     - in, out
     - 1, 1
     - descriptor handshake
   * - desc_data
     - in
     - 128
     - host byte address [63:0], length in bytes [79:64], tag [95:80], reserved [127:96]
   * - line_valid, line_ready
     - out, in
     - 1, 1
     - line stream handshake
   * - line_data
     - out
     - 512
     - the line as received on H2D Data, byte i on bits 8i+7:8i
   * - line_be
     - out
     - 64
     - byte enables, bit i for byte i
   * - line_start, line_end
     - out
     - 1, 1
     - first and last line of a packet
   * - line_error
     - out
     - 1
     - the line's data was poisoned or its GO carried Error
   * - line_tag
     - out
     - 16
     - tag of the packet's descriptor, on every line of the packet

South edge, management and test:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - apb_clk, apb_rst_n
     - in
     - 1, 1
     - APB clock and reset
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - apb_pwdata, apb_prdata
     - in, out
     - 32, 32
     - write and read data
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - APB3 completion and error
   * - scan_clk, scan_en, test_mode
     - in
     - 1 each
     - scan clock, shift enable, test mode (0 in functional operation)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan chain ends

West and east edges, mac_clk:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - mac_clk, mac_rst_n
     - in
     - 1, 1
     - pass-through clock and reset
   * - mac_in_data, mac_out_data
     - in, out
     - 512
     - receive data
   * - mac_in_keep, mac_out_keep
     - in, out
     - 64
     - byte keep
   * - mac_in_user, mac_out_user
     - in, out
     - 20
     - user bits
   * - mac_in_valid, mac_out_valid
     - in, out
     - 1
     - beat valid
   * - mac_in_start, mac_out_start
     - in, out
     - 1
     - first beat of a frame
   * - mac_in_end, mac_out_end
     - in, out
     - 1
     - last beat of a frame
   * - mac_in_error, mac_out_error
     - in, out
     - 1
     - frame error

Link_clk and link_rst_n enter on the north edge, mac_clk and mac_rst_n on the west edge.

Descriptors and the line stream
-------------------------------

A descriptor with address A and length L covers bytes A to A+L-1. It becomes one line read for every 64-byte line that holds one of those bytes, from line A[51:6] upward. Address bits 63:52 are not used. Line addresses wrap, so a descriptor that crosses address 2^52 continues at line 0. A packet's lines leave on the line stream in order, and packets leave in descriptor order. The first line has line_start set and the last has line_end set, so a packet of one line has both. The byte enables of the first line are set from byte A[5:0] to 63, those of the last line from 0 to byte (A+L-1)[5:0], and those of a line that is both first and last from A[5:0] to (A+L-1)[5:0]. Every other line has all 64 enables set. line_data carries the whole line, including bytes whose enable is 0. Every line of a packet carries the descriptor's tag.

A descriptor of length 0 produces no line, sets ERROR.DESC_ZERO and is counted in DESC_COUNT. The largest descriptor (65,535 bytes) covers 1,024 or 1,025 lines.

Up to 64 descriptors can be between the splitter and the end of their last line, and up to 256 lines between their read request and their release. A descriptor beyond these limits waits in the descriptor queue (DESC_DEPTH entries, 8 as built). CTRL.FETCH_EN at 0 stops new line requests at a line boundary; lines already requested are still released.

Line reads
----------

Each line read that misses in the tracker takes a free entry and is sent as one RdShared on D2H Req, with the line address and the entry number as CQID, in the order in which entries are taken. The host answers each RdShared with one GO on H2D Rsp and one line on H2D Data, in either order and at any time later. A GO grants Shared, Exclusive or Invalid. A GO with state Error, and any state code other than the three above, completes the read with line_error set on every line that uses the entry. Such a GO leaves the line held Invalid: a snoop gets RspIHitI, and a later read waits until the entry is freed and reads the line again. Data with poison set is kept and sent with line_error set. The entry's line is released to the packet engine only after both its GO and its data have arrived.

An entry keeps its line after the read completes, until every line slot that uses it has been released. A later read of the same line address finds the entry, shares it, and issues no RdShared. At most three line slots share one entry. A fourth read of the same line waits until one of them is released and then shares the entry, or, if every use has been released by the time it looks up again, takes a new entry and reads the line again. A read never shares an entry that a snoop has invalidated or whose GO granted Invalid: it waits until the entry is freed and then reads the line again, or shares the entry once the line is fetched again as below.

A read that shared an entry while it was Pending can have been posted after the host read the line, and a GO that grants Invalid lets the host write the line without a snoop. The block therefore fetches such a line again. When a line slot of an entry held Invalid (granted Invalid, or invalidated by a snoop) is released, later slots still use the entry, and neither its GO nor its data carried an error, the block sends a new RdShared for the line with the same CQID after that release. A slot whose release has already begun when a snoop invalidates the line counts as released before the snoop. A release can begin while up to five earlier lines wait on the line stream. The later slots are released only after the new GO and data have arrived, with the new line and with line_error from the new GO and data. If the new GO grants Invalid again, the next release repeats this. The new RdShared is counted in READ_COUNT and is answered like any other. Until it has been decided, a GO or data line for the entry is dropped and counted as a duplicate. After that, a GO or data line for the entry is taken as its answer, even one that reaches the block before the RdShared has left it, so the host must not send one before it has received the request.

Snoops
------

Every snoop accepted on H2D Req gets exactly one response on D2H Rsp with its UQID. The host must send the GO of every RdShared without waiting for h2d_req_ready, or for the response to a snoop of the same line. The response depends on the line's state in the tracker when the snoop is looked up:

.. list-table::
   :header-rows: 1

   * - Snoop
     - Not held, or held Invalid
     - Held Shared
     - Held Exclusive
   * - SnpData
     - RspIHitI
     - RspSHitSE, stays Shared
     - RspSHitSE, becomes Shared
   * - SnpInv
     - RspIHitI
     - RspIHitSE, becomes Invalid
     - RspIHitSE, becomes Invalid
   * - SnpCur
     - RspIHitI
     - RspVHitV, unchanged
     - RspVHitV, unchanged

A line is held from the cycle its RdShared is decided until its entry is freed. A line whose RdShared has been decided but whose GO has not yet arrived is Pending. A line that is fetched again (section Line reads) stays held Invalid from the release that starts it until its new RdShared is decided, and is Pending from then until the new GO. A snoop to a Pending line is parked and answered from the granted state after the GO, never before. A snoop that finds the GO arrived but not yet written into the tracker is answered at once from the granted state. This holds whether the snoop or the GO reaches the block first, and whether the RdShared has already left the block. If the entry is freed before the parked snoop is looked up again, the snoop is answered as not held. Any other opcode sets ERROR.SNP_OPCODE and is handled as SnpInv.

Responses to different snoops can leave in any order. A snoop that finds no Pending line is answered in at most 6 cycles: if h2d_req is accepted at edge N, d2h_rsp_valid is sampled high at edge N+6 at the latest (N+4 without contention), provided d2h_rsp_ready has been 1 and no other snoop, replay or retry competed for the lookup.

Sixteen parked snoops and one more held in a recirculation register can wait at once. Snoops to other lines keep being answered while snoops wait in the park. Every snoop taken at h2d_req has a place kept for it in the park or the register, so h2d_req_ready is 0 while the snoops waiting for a GO and the snoops taken but not yet through their first lookup number 17 together. h2d_req_ready is also 0 while two snoops wait at the input. When the lookup is taken by replays or GO writes, this lasts at most two cycles. When d2h_rsp_ready is low and the response queue is full, it lasts as long as the port holds d2h_rsp_ready low and at most five cycles once it is 1 again.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two reads of one line address, the first still Pending, Shared or Exclusive
     - The second shares the entry. Both slots send the same line data.
   * - A read of one line address and a release that frees its entry in the same cycle
     - The read does not share the freed entry. It looks up again and takes a new entry (a new RdShared).
   * - A read sharing an entry and the release of another use of it in one cycle
     - The count is unchanged and the entry stays valid.
   * - A fourth read of a line held by three slots
     - Waits until one slot is released, then shares.
   * - A read and a SnpInv of one line
     - Order free. If the read is looked up first it shares the line. It sends the old data, or the line fetched again when an earlier slot of the entry is released after the SnpInv. If the SnpInv is looked up first, the read waits for the entry to be freed and fetches the line again, or shares the entry once its line is fetched again.
   * - A read sharing a Pending line and a GO Invalid for it
     - The entry's first slot to be released sends the line as read. Unless the data was poisoned, the later slots wait for a new RdShared with the same CQID and send its line.
   * - A snoop and the GO of its line
     - A snoop that finds the line Pending is answered after the GO, from the granted state, whichever cycle the GO arrives in.
   * - A SnpInv and a GO waiting to be written for the same entry
     - The line ends Invalid. The GO completes the read but cannot restore Shared or Exclusive.
   * - Reads of five or more lines to one set with no free way
     - Each further line is read at once in any free entry, whose number is its CQID, as long as fewer than 64 lines are held this way. Beyond that, up to four wait in the retry buffer, oldest first. A later read to that set or to an address held there waits behind them. Lines of other sets go ahead while the retry buffer has room. While it is full, no new line is read. Release order is unchanged.
   * - Two GOs, or two data lines, for one entry
     - The second is dropped and counted (ERROR.GO_DUPLICATE or ERROR.DATA_DUPLICATE, DROP_COUNT). This holds for an entry whose line is to be fetched again until its new RdShared has been decided.
   * - A GO or data for an entry that is not valid, or a CQID above 255
     - Dropped and counted (ERROR.GO_UNEXPECTED or ERROR.DATA_UNEXPECTED, DROP_COUNT).
   * - H2D Data and a release read of one buffer bank in one cycle
     - The write is taken, the read is made in a later cycle. Not visible at the ports except as a one-cycle delay.
   * - Two lines becoming ready out of order
     - Released in slot order. A line never leaves before every earlier line of every earlier descriptor.

Throughput
----------

With 400 cycles of host latency (from RdShared on the pins to GO and data on the pins), d2h_req_ready and h2d channels never stalled, and line_ready always 1, the block sustains 500 lines per 1,000 cycles (34 GB/s) on a ring of 2 KiB buffers with packets of 64 to 1,518 bytes, on 1,500-byte packets packed back to back, and on 1,500-byte packets in 4 KiB buffers. On the 2 KiB ring with one snoop every 16 cycles and d2h_rsp_ready always 1, it sustains at least 450 lines per 1,000 cycles. Each snoop is SnpInv, SnpData or SnpCur at random (34%, 33% and 33%), and its line is, with equal chance, one of the 128 lines last requested with RdShared or a line that no descriptor covers.

Registers
---------

All registers lie in the link_clk domain and are reached over APB through a request/acknowledge crossing, so an access takes several apb_clk cycles (PREADY low until it completes). Reads of unused bits return 0. An access to an address not in the table completes with PSLVERR set, returns 0 and writes nothing, and so does an access that meets a link reset (section Reset of one domain alone). A write to a read-only register is ignored and completes without PSLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] FETCH_EN, [8] CLEAR (write 1 to clear every counter and load PARK.PEAK with PARK[4:0], reads 0)
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] QUARANTINE (allocation held off), [1] IDLE (no entry valid, no descriptor queued and none being split), [24:16] ENTRIES (entries valid, 0 to 256)
   * - 0x008
     - QUARANTINE
     - RW
     - 0x800
     - [15:0] cycles that allocation stays off after the link domain leaves reset
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - sticky: [0] GO_UNEXPECTED, [1] GO_DUPLICATE, [2] DATA_UNEXPECTED, [3] DATA_DUPLICATE, [4] POISON, [5] GO_ERROR, [6] DESC_ZERO, [7] RSP_OPCODE, [8] SNP_OPCODE
   * - 0x010
     - DESC_COUNT
     - RO
     - 0
     - descriptors accepted
   * - 0x014
     - READ_COUNT
     - RO
     - 0
     - RdShared requests issued
   * - 0x018
     - LINE_COUNT
     - RO
     - 0
     - lines released on the line stream
   * - 0x01C
     - SNOOP_COUNT
     - RO
     - 0
     - snoop responses sent
   * - 0x020
     - DROP_COUNT
     - RO
     - 0
     - GO and data messages dropped
   * - 0x024
     - PARK
     - RO
     - 0
     - [4:0] snoops waiting for a GO now, in the park or the recirculation register (0 to 17), [12:8] PEAK, the most at once since reset or CLEAR
   * - 0x028
     - STALL_COUNT
     - RO
     - 0
     - cycles with h2d_req_ready low outside reset
   * - 0x02C
     - ID
     - RO
     - 0x5458_4601
     - block identifier

Counters are 32 bits wide and wrap. They count events inside the block (a descriptor taken by the splitter, a RdShared decided, a line released, a snoop answered), so they equal the handshakes seen at the ports once traffic has stopped. An event in the same cycle as CLEAR is not counted, and an error event in the same cycle as a write of 1 to its ERROR bit leaves the bit set. ERROR.GO_ERROR is set by a GO with state Error or an unknown state that is taken. A dropped GO sets only its drop bit. ERROR.RSP_OPCODE is set by an H2D Rsp opcode other than GO, and the message is dropped and counted in DROP_COUNT. ERROR.POISON is set by poisoned data that is kept.

Reset of one domain alone
-------------------------

Link reset (link_rst_n low while the other resets are high). Every register of the link domain returns to its reset value: the descriptor queue, the tracker with its entries, park and retry buffer, the line buffer's control, the release unit, the registers and counters. Every outstanding request is forgotten. The line stream restarts with the next descriptor accepted after the reset. While the link domain is in reset, desc_ready, h2d_req_ready, h2d_rsp_ready and h2d_data_ready are 0, and line_valid, d2h_req_valid and d2h_rsp_valid are 0. After the reset, no entry is allocated for QUARANTINE cycles (2,048 after the reset), so that GOs and data for requests sent before the reset find no valid entry. They are accepted on their channels, dropped and counted in DROP_COUNT and ERROR. Descriptors are accepted during the quarantine and wait. After the reset, snoops are answered as for lines that are not held until new lines are requested. Snoops accepted before the reset and not yet answered are not answered (the host's link reset clears its own snoop state). The APB side sees the link reset through a synchronizer, two to three apb_clk cycles late. An access started while it sees the link domain in reset completes with PSLVERR at once, without crossing. An access whose request the link side holds open (seen and not yet acknowledged) at any time during the link reset is answered after the reset ends: it completes with PSLVERR, returns 0 and writes nothing. An access that the link side made before the reset, or sees only after it, completes with its own result. No access returns read data mixed from two registers or is performed twice.

APB reset (apb_rst_n low alone). The APB side of the bridge returns to idle and PREADY is 0 while it lasts. An access that was open on the link side finishes there, and the bridge accepts no new APB access until the link side has dropped its acknowledge. Link registers keep their values and a write that had reached the link side takes effect. The master must drop PSEL while apb_rst_n is low and start any access again after it.

MAC reset (mac_rst_n low alone). Both pass-through stages clear valid, start, end and error, so mac_out_valid is 0 from the reset's second cycle in the mac_clk domain until two cycles after it ends. The link and APB domains are not affected.

Receive pass-through
--------------------

Every mac_clk edge moves the 600 bits through exactly two flop stages: the value sampled on mac_in_* at edge N is on mac_out_* after edge N+1, bit for bit. There is no backpressure and no gap. Bits are passed whether or not valid is set.

Scan
----

With test_mode at 1 every functional clock is replaced by scan_clk at its root, and each domain's reset is taken straight from its port. With scan_en at 1 the eight chains shift from scan_in[i] to scan_out[i]. Chains 0 to 5 hold link_clk flops, chain 6 the mac_clk flops and chain 7 the apb_clk flops. In functional operation test_mode and scan_en are 0 and scan_out is not used.
