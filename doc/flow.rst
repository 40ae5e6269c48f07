Implementation flow
===================

The block is synthesized with OpenROAD-flow-scripts (ORFS) and placed by the project's own OpenROAD stages. Each stage reads the database of the stage before it and writes its own under ``build/flow``. The make targets run the stages in order, and a stage runs again only when the content of one of its inputs changes (script, constraints, netlist or the database before it), because each stage keeps a checksum file of its inputs beside its database.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``flow/synth.mk``
     - ORFS Yosys synthesis at the slow corner, ``build/synth/txf_top.v``
   * - 2_floorplan
     - ``flow/floorplan.tcl``
     - outline, rows and tracks, macros, pins, well taps
   * - 3_pdn
     - ``flow/pdn.tcl``
     - power grid and the SRAM grids
   * - 4_scan_swap
     - ``flow/scan_swap.tcl``
     - every DFFHQN flop swapped for the SDFH scan flop of the same drive
   * - 5_gpl
     - ``flow/global_place.tcl``
     - port buffers, pass-through flop columns, timing-driven global placement
   * - 6_scan_stitch
     - ``flow/scan_stitch.tcl``
     - eight chains stitched by location, scan enable trees, design checks
   * - 7_dpl
     - ``flow/detail_place.tcl``
     - electrical repair, legal placement, setup repair at SS, design checks, congestion map
   * - 8_cts
     - ``flow/clock_tree.tcl``
     - clock trees, mac_clk root delay, SRAM clock chains for the Skew schedule, setup and hold repair with propagated clocks
   * - 9_grt
     - ``flow/global_route.tcl``
     - global routing, repair on global-route parasitics
   * - 10_route
     - ``flow/detail_route.tcl``
     - detailed routing on M2 to M7, fill cells
   * - 11_eco
     - ``flow/eco.tcl``
     - repair on extracted parasitics, global and detailed routing of the whole block again
   * - 12_vt
     - ``flow/vt_swap.tcl``
     - threshold-voltage swaps on the routed database, with no wire changed: failing setup paths to SLVT, failing hold paths to RVT
   * - final
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def`` and ``final.v``; ``make gds`` streams ``final.gds``

``flow/setup.tcl`` is read by every stage. It pins the thread count at 8, so that runs repeat exactly, and reads the Liberty of the L, R and SL flavours at SS and FF into the corners ``slow`` and ``fast``. The SRAMs have a typical view only, which serves at both corners. It also sets the wire parasitics of the platform, the cells that repair may not use, and the routing layers M2 to M7 (clock nets M4 to M7).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``make synth``
     - ``build/synth/txf_top.v``
   * - ``make floorplan``, ``make pdn``
     - ``build/flow/2_floorplan.odb``, ``3_pdn.odb``
   * - ``make gpl``
     - through the scan stitch (``6_scan_stitch.odb``), with the shift-mode constraint check
   * - ``make place``
     - through detailed placement (``7_dpl.odb``, ``7_dpl.def``) and its picture ``7_dpl.png``
   * - ``make cts``, ``make grt``, ``make route``, ``make eco``
     - through each stage's database
   * - ``make gds``
     - ``build/flow/final.gds``, streamed by the stock KLayout merge step with the SRAMs as empty cells
   * - ``make signoff``
     - ``make gds``, then ``signoff run signoff/txf.toml`` (both modes, SS, TT and FF) into ``build/signoff/txf``, then the project's own checks on the final netlist and database (four-state reset check, scan shift simulation, targets)
   * - ``make skew-plan``
     - placed slack around every SRAM clock pin, ``build/flow/skew_plan.rpt``, from which the Skew schedule is derived
   * - ``make check-floorplan``
     - ``make gpl``, then ``scripts/check_floorplan.tcl`` on its databases
   * - ``make clean``
     - removes ``build/synth`` and ``build/flow``

``DESC_DEPTH`` (default 16) sets the descriptor queue depth for synthesis. ``TIMING_DRIVEN=0`` places without timing, for a quicker check of constraints and legality, none of which depends on the placer's timing. ``FLOW`` names another build folder under ``build`` for a run beside the main one.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the constraints of the two modes. They are in ps and fF. Port delays count from the mean clock arrival at the registers, by ``at_mean_arrival`` from the sign-off command's own ``sdc.tcl``, which gives the bare clock before the tree is built. Every exception carries its reason in a comment.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - func
     - shift
   * - clocks
     - link_clk 941.2 ps, mac_clk 1,280 ps, apb_clk 10 ns
     - scan_clk 10 ns
   * - case analysis
     - test_mode, scan_en and scan_clk at 0
     - test_mode, scan_en and the three resets at 1
   * - ports
     - budgets of the specification by interface, scan ports at the budget of their chain's clock
     - 5 ns in and out on scan_clk
   * - resets
     - input delay 0, bound of 941.2 ps to the synchronizer, no hold check
     - held released by the tester
   * - apb_clk and link_clk
     - every path bounded to 941.2 ps without clock latency, no hold check
     - not applicable

In func the scan flops' SI pins are still timed at the functional clocks, because the SDFH Liberty puts no condition on its SI checks, and the clock gates pass their clocks with scan_en at 0. Every shift path is therefore seen by the hold repair after the clock tree, although scan_en is held by case analysis. In shift OpenSTA passes no clock through a clock gate whose test enable is held at 1. The flow's shift check (``flow/shift_check.tcl``) therefore holds the gates' own SE pins at 0, which passes the same clock edge, and then requires ``check_setup`` to be clean.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Value
     - Reason
   * - ``SYNTH_HDL_FRONTEND``
     - slang
     - the SystemVerilog RTL reads with Yosys's built-in ``read_slang``
   * - ``CORNER``
     - WC
     - maps at the slow corner, where setup is timed
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT first gives the flops and ties. ABC picks the flavour of each gate by speed, which gave 20.5% SLVT at synthesis and 14.6% after placement (run placed), under the ceiling of 25%
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - the stock adder map and the synth command's own ABC pass give slower logic than the final ABC run
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 1000
     - units stay modules with their instance names, small wrappers fold into them
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4``
     - every flop maps to DFFHQN, which has an SDFH twin. The list is set on make's command line, because the platform overwrites it
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 941
     - the link_clk period

Synthesis keeps the clock muxes and clock gates that the RTL instantiates.

Outline
-------

The outline comes from the synthesis of the complete RTL at ``DESC_DEPTH`` 16 with the refetch of rule 11 (Implementation plan), which gave 96,605 standard cells. At the floorplan they take 13,246 um2, and the 13 macros take 13,619 um2 (8 x 33.25 x 46.8 and 5 x 8.36 x 28.0). At 48% utilization, cells and macros over the core, the core needs 26,865 / 0.48 = 55,970 um2, which at 1.5:1 is 193.2 um high. Rounded up to rows of 0.27 um and sites of 0.054 um, the core is 289.980 x 193.320 um (716 rows of 5,370 sites), 1.500:1 at 47.9%. The die adds 2.16 um on each side for the pins. The synthesis before rule 11 (89,596 cells, 12,485 um2) had a core of 285.552 x 190.350 um, which the runs up to the first pass to the clock tree use. The outline is fixed at RTL freeze, so a later synthesis changes only the utilization at the floorplan, which the floorplan check limits to 49%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit (instance)
     - Cells
     - Macros
   * - ``u_release``
     - 20,884
     - 1
   * - ``u_tracker`` with its park, retry, status and displacement tables
     - 38,497
     - 4
   * - ``u_desc_queue``
     - 8,538
     -
   * - ``u_line_out``
     - 5,771
     -
   * - ``u_line_buffer``
     - 4,679
     - 8
   * - ``u_cxl_if.u_h2d_data``
     - 4,565
     -
   * - ``u_mac_pass``
     - 2,405
     -
   * - ``u_regs``
     - 1,366
     -
   * - ``u_splitter``
     - 857
     -
   * - the rest of the top (CXL registers, APB bridge, synchronizers, clock muxes)
     - 2,034
     -

The unit counts above are those of the synthesis before rule 11. The first synthesis of the RTL before the displacement table was added gave 71,480 cells of 9,712 um2.

Floorplan
---------

.. image:: ../runs/placed.png
   :width: 100%

The core has three bands. The middle band is the data buffer, two rows of four fakeram7_64x256 flush on each other, 93.6 um high and centred in the core. Banks 0 and 1 form the top row and banks 2 and 3 the bottom row. The field is sliced by bit: the lo halves (bits 255:0) of all four banks face the west channel and the hi halves (bits 511:256) the east channel, each channel 48 um wide. From west to east a row holds the lo half of its first bank (MY, pins east), the west channel, the lo half of its second bank (R0, pins west), the hi half of the first bank (MY, pins east), the east channel and the hi half of the second bank (R0, pins west). Banks 0 and 2 are mirrored (MY), banks 1 and 3 unrotated (R0). The north band holds the four tag ways at the north core edge, way 0 and way 2 MY and way 1 and way 3 R0, each pair facing a 20 um channel for its compare logic, the two pairs back to back at the centre. The order macro stands at the south core edge under the east hi half (R0, pins west towards the release logic). Every macro has its lower left corner on a multiple of 0.048 um, so its M4 pins lie on tracks, and rows stop 2 um short of a macro.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gap
     - Width
     - Rule
   * - data buffer channel
     - 48.0 um
     - at least 14 um of rows
   * - tag pair channel
     - 20.0 um
     - at least 14 um of rows
   * - field to west and east core edges
     - 28.3 um
     - at least 14 um of rows
   * - field to tag ways, field to order macro
     - 21.2 um, 19.5 um
     - at least 14 um of rows
   * - tag ways to the north edge, order macro to the south edge, backs of banks and of tag pairs
     - closed
     - flush

Each data buffer channel carries its 256-bit half of the write bus to both rows and the read data of four macro halves, about 768 vertical nets. M3, M5 and M7 give about 64 vertical tracks per um, so 48 um holds about 3,000 tracks. The congestion map of the placed design shows almost no vertical overflow in the channels (run record Placed design), so the width that the real core added beyond the plan's 250 um went to the side strips, which hold the pass-through columns.

The first floorplans put both halves of a bank across one channel, so every channel needed the whole 512-bit write bus. With the data pins over the west half of the north edge, the write bus then ran about 115 um east along the north band to the east channel, beside the lookup pipeline, and the read data of the two channels met in the same way in the south. In run refetch_placed those nets and the tracker's own wiring overflowed the north band (62% of the horizontal overflow lay north of the macro field, and 97% of the overflowing nets ran mostly east to west). Slicing the field by bit keeps each data bit in one channel from its north pin to its south pin.

Pins
~~~~

North and south pins are on M5 and west and east pins on M4, each on a track, spread evenly over their span. Within a group the ports follow in the order of their names, each bus from bit 0 upwards, from west to east or from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports, west to east or south to north
     - Span
   * - north
     - h2d_data_data[0..255]
     - 56 um centred on the west channel
   * - north
     - h2d_data_cqid, h2d_data_poison, h2d_data_valid, h2d_data_ready
     - east end of the west data span to the centre - 24 um
   * - north
     - h2d_req_*, d2h_req_*
     - centre - 24 um to the centre
   * - north
     - link_clk, link_rst_n
     - centre
   * - north
     - h2d_rsp_*, d2h_rsp_*
     - centre to the centre + 24 um
   * - north
     - h2d_data_data[256..511]
     - 56 um centred on the east channel
   * - south
     - desc_*
     - core west edge + 4 um to the west data span
   * - south
     - line_data[0..255]
     - 56 um centred on the west channel
   * - south
     - line_be, line_tag, line_start, line_end, line_error, line_valid, line_ready
     - between the two data spans
   * - south
     - line_data[256..511]
     - 56 um centred on the east channel
   * - south
     - apb_clk, apb_rst_n, apb_p*
     - east end of the east data span to the core east edge - 25 um
   * - south
     - scan_clk, test_mode, scan_en, scan_in[0..7], scan_out[0..7]
     - core east edge - 25 um to - 4 um
   * - west
     - mac_in_* (600 bits), with mac_clk and mac_rst_n in the two middle slots
     - height of the macro field
   * - east
     - mac_out_* (600 bits), the two middle slots empty
     - height of the macro field

The pass-through pins take 602 slots of 0.155 um over the 93.6 um of the macro field, in the order data[0..511], keep[0..63], user[0..19], valid, start, end, error from south to north, the same on both edges, so that every mac_in pin has its mac_out pin at the same height. The stage 1 flop of each bit is placed at the west core edge in the row of its pin, and its stage 2 flop at the east core edge in the same row, before global placement. The 280 um between them is routed over the macros on M6. The legalizer may move a column flop by a few sites if the placer's repair has resized it.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical straps, also over every macro to reach its M4 supply pins
   * - M6
     - 0.288 um
     - 2.7 um
     - horizontal straps
   * - M7
     - 0.544 um
     - 5.4 um
     - vertical straps
   * - M8
     - 1.7 um, 1 um apart
     - 5.4 um
     - horizontal straps
   * - M9
     - 1.7 um, 1 um apart
     - 5.4 um
     - vertical straps, the block's VDD and VSS pins

The M6 to M7 vias have a cut pitch of 0.08 um, because pdngen's own arrays put the cuts 34 nm apart, below the 45 nm spacing of the rule deck, and the M8 to M9 vias a cut pitch of 0.114 um, because the stock arrays break the wire rules of the stream-out. The SRAMs have a grid of their own, M5 straps at a pitch of 1.08 um over each macro that join its M4 supply pins to the M6 straps. Its halo is 2.0 um on three sides and 1.8 um above the macro, so that the core's M5 straps reach the first rail above the upper data macro row. The pitches of M6 to M9 are half those of run release_1_0 (M6 5.4 um, M7 to M9 10.8 um, M8 and M9 1.6 um wide and 0.4 um apart), because its static drop of 4.99% lay mostly in M8 and M9 over the tag way macros (Static drop by layer). M8 and M9 straps are 1.7 um wide, under the deck's 2 um width limit, and 1 um apart, the spacing that the deck asks of edges longer than 1 um; at 0.4 um the pairs of run release_1_0 broke M8.S.8 and M9.S.8, which sign-off's DRC leaves unjudged because stock blocks break them too. pdngen warns (PDN-0110) at 148 crossings of an M6 strap with the end of a macro grid's M5 strap where no via fits; the other crossings of each strap connect. ``make power-sources`` writes the feed points of ``signoff/power_sources.toml`` from the power grid database: on every M9 strap of a net 43.2 um from the last, every 43.2 um along it, centred on the core.

Global placement
----------------

Synthesis buffers are removed, and every port that switches gets a buffer. ``buffer_ports`` leaves out the clocks and the inputs under case analysis (test_mode, scan_en, scan_clk), which get theirs by ``insert_buffer``. Placement is timing-driven and routability-driven at a target density of 0.6. The cells fill about a third of the free core, so this keeps each unit's cells together and leaves free space between them. At 0.5 the placer spread the cells evenly over the whole core, and the paths between the parts of a unit became long wires (run record Even spread and a duplicated chain flop).

Scan
----

Every DFFHQN is replaced by the SDFH of the same drive and flavour before global placement. Both keep the inverted state on QN, so no inverter is added or removed. SE and SI stay open until the chains are stitched, which keeps the enable net of every flop out of the placer's repair (run record Scan enable net in global placement).

After global placement each scan flop is assigned to the clock that reaches it in func, and the chains are stitched from scan_in[i] through SI and QN to a buffer that drives scan_out[i], in place of the RTL's tie-off.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Chains
     - Clock
     - Flops each
     - Order
   * - 0 to 5
     - link_clk
     - 3,099 to 3,100
     - one order over the core, cut into six of nearly equal length
   * - 6
     - mac_clk
     - 1,202
     - both pass-through columns and the mac reset synchronizer
   * - 7
     - apb_clk
     - 85
     - the APB side of the bridge and its synchronizers

The lengths are those of run ``placed`` (19,886 scan flops, 286 of them tracker loop registers).

The order runs through strips 10 um high, east and west in turn. Three rules are laid over it.

* The second stage of every synchronizer (a first stage is a ``stage1_q`` flop of ``txf_sync``) follows its first stage directly. A first stage then feeds nothing but its second stage and never ends a chain.
* The tracker's flops in the combinational cone of a tag macro pin, the tracker loop registers that take scheduled clock offsets, stand together in one stretch of a link_clk chain, placed in the order where their centre falls. Only the two ends of the stretch see an offset difference during shift.
* A cut between chains never falls inside that stretch or between the two stages of a synchronizer.

Scan enable reaches each chain through its own buffer tree in chain order, a leaf buffer for every 24 flops and a middle buffer for every 24 leaves, each placed at the centre of its loads. ``build/flow/scan_chains.txt`` lists each chain's clock, length and ends.

Clock trees
-----------

The link_clk and mac_clk trees are built by hand (``flow/clock_tree.tcl``, procedures in ``flow/clock_procs.tcl``); only the 85 apb_clk registers, in the south-east corner beside their root mux, get a tree from OpenROAD's builder. The stock builder's trees, with the gate copies described below, read 464.8 to 570.3 ps on link_clk after balancing (run registered_enables), against 291.9 to 330.7 ps for the hand-built tree on the same placement (run trunk_tree, placement parasitics, SS).

The SRAM clock pins are disconnected first, and get delay chains once the trees stand. Each clock's port buffer and root mux are moved to the free point nearest its clock pin, so that the trunk's first wire runs from there. The mac_clk root mux had stood 165 um from its port buffer, and that net, with no rule of its own and on the lower layers, read 214 ps on global routes.

Each trunk is a tree of BUFx16f whose buffers stand at the centres of boxes cut in halves, so that the wires of one net are of equal length. Each buffer that would fall on a macro moves along its cut to the nearest free point. The link_clk trunk cuts the core north and south, then each half twice more, across and along, to give taps on a grid of about 73.5 by 24.7 um, of which those that receive sinks are kept. The mac_clk trunk has two buffers on the die's middle line, clear of the SRAMs, each driving the centre of one flop column of the pass-through, which is cut into two taps. Each mac_clk trunk net that runs from its buffer to one place over more than 150 um (the root buffer to the centre buffers, each centre buffer to its column, about 193 um each) gets a BUFx16f repeater halfway along the L that it takes, moved along x into the free column between the macros: routed on M6 beside the pass-through, the centre to east column wire of run park_admission took 63 ps at SS, and a wire's delay grows with the square of its length. Each port buffer is a BUFx12f in SL, and each root mux, which the RTL instantiates as AO22x2 in RVT, is moved to SL: left in RVT on the first pass of run late_gates, the link_clk mux took 48 ps at SS against 30 ps in SL, and every link_clk register came that much later. Buffers go ahead of the mac_clk root mux until the mean mac_clk arrival is near 325 ps, the middle of its window, the first only where the mean lies more than 10.5 ps (half a BUFx4's 21 ps) below it. The trunk buffers are FIRM through every later legalisation. The trunk wires carry no non-default rule: the global router takes such a rule off a net where it meets overflow and then restarts its whole overflow loop, once for each net, and with double width and spacing on the 57 trunk nets and the express chains, global routing of run trunk_tree had not finished after 95 minutes.

Below the taps every register stands six cells from its root mux:

* Each clock gate is copied until no copy clocks more than 16 registers within 20 um, and each copy (ICGx4, or ICGx5 above eight registers), with the gate's clock, enable and test enable, stands at the centre of its registers. With one gate ahead of each gated tree, the gates were clocked some 250 ps before the registers that compute their enables, and the gated trees of the displaced-line slots spread over 180 um (run sliced_pass).
* The free registers go in groups of at most 16 within 20 um behind a leaf buffer (BUFx4, or BUFx6f above eight).
* The leaf drivers, buffers and gate copies alike, go to their nearest tap in groups of at most 16 within 40 um behind a middle buffer (BUFx8 or BUFx12f).
* A tap with more than 12 loads gets more buffers beside it, and each tap buffer is sized to its fanout (BUFx8 to BUFx24).

``repair_design`` then buffers the enables, which now fan out to the copies, and the scan enable nets. The constraints are read again with ``clock_tree_built`` set, which propagates the clocks and moves the port budgets onto the mean register arrival. Up to three rounds then pad, with chains of BUFx8, the branches whose registers all end more than 70 ps under the latest link_clk register (none in run trunk_tree).

mac_clk gets BUFx4 delay buffers behind its port buffer until its mean insertion reaches the middle of the 300 to 350 ps window. In test mode scan_clk drives all three trees through the root muxes, and the apb_clk and mac_clk trees are much shorter than link_clk's: on run sliced_pass the paths between the domains and the ports of the short domains missed hold in shift by up to 529 ps. A chain of BUFx2 on the scan_clk leg of the apb_clk and mac_clk muxes, which the functional clocks never pass, brings their test insertion to link_clk's, in up to three rounds measured with scan_clk timed as a probe clock.

Each SRAM clock pin is then driven by a chain of buffers from the net that clocked it, laid in a straight line from that net's driver to the pin, behind a BUFx12f of its own, so that rebuilding one chain does not move the others' arrivals. That root buffer stands on the chain's line 10 um from the driver, or halfway to the pin if that is nearer: beside the driver, the 18 root buffers stood in one cluster of about 4 um in the top channel, where run release_1_0 read its worst static drop; with M6 to M9 taken as lossless the cluster still read 12.0 mV, against 4.6 mV anywhere else (Static drop by layer). A chain has a stage at least every 80 um. Where its stages stand more than 40 um apart it is an express chain, of BUFx12f; otherwise its stages are BUFx4. The stage count is set from the measured delay per stage, and where the count is right the last stage is sized one step at a time, in up to eight rounds, until the pin's arrival is within 5 ps of the mean link_clk register arrival plus its offset in the Skew schedule; a chain that has not come within 5 ps ends on the size that came nearest with its final stage count. The offsets as built are written to ``build/flow/8_cts.offsets``, and the global route stage writes them again on its parasitics (``9_grt_before_repair.offsets``, ``9_grt.offsets``). The tree and global route stages are rerun when a row's sink or offset changes, and not for the schedule's measured column or prose (``build/flow/schedule.rows``).

Wire parasitics of the clock nets that clock no register (trunk, middle and chain nets) are estimated at 15.0 ohm and 0.180 fF per um (``clock_wire_rc`` in ``flow/setup.tcl``), and the leaf nets at the signal rate. The rate is fitted to run park_admission's tree: estimated so, its tree stage database reads the link_clk registers at a mean of 314.1 ps and the mac_clk registers at 361.5 to 363.8 ps, against 313.7 ps and 368.3 to 372.8 ps in sign-off's extraction of its final database. At the mean of the platform's M6 and M7 values (12.2 ohm and 0.162 fF), which the stages took before, the same database reads 301.5 ps and 338.9 to 341.0 ps; at the trunk and chain nets' own routed rate per um of routed wire (19.4 ohm and 0.189 fF, half the capacitance to neighbours on M6) it reads 335.9 ps and 398.2 to 401.0 ps. The root delay of mac_clk and the lengths of the SRAM chains and test legs are set on these estimates. The global router gives its clock layer range only to those same nets, and that range is M6 to M7: on M4 to M7 it laid the trunks on M4 and M5, which have the higher resistance. The leaf nets keep the signal layers, and carry most of the clock wire on M2 and M3.

A chain step is a wire from one register's output to the next one's SI, with nothing in it, so that a few tens of ps of clock skew between the two is a hold miss. With scan_en free, each SI whose hold slack lies below 10 ps at FF or at SS gets a chain of HB1xp67 delay cells beside it, as many as the miss needs at 12 ps a cell (FF) or 20 ps (SS), in up to three rounds.

Setup is then repaired, bounded to 300 moves (``REPAIR=1``). Setup and hold are then repaired on the routed parasitics in the ECO stage with scan_en free (hold margin 10 ps; 3 ps on run eco_routed, which read -4.6 ps at FF at sign-off), so that the shift paths, which share the functional trees, get their hold repair. The stages after routing read each extraction once for each corner (``read_routed`` in ``flow/extraction.tcl``). Read once with no corner, in a session with both corners, the SPEF gave the fast corner other delays on the SRAM clock chains: on run park_admission's final database the write data of data macro bank 0 lo read +10.0 ps of hold at FF so, against -2.1 ps at sign-off and with a read for each corner. A repair on global routes (``GRT_REPAIR=1``, hold margin 5 ps) is off by default: on run trunk_chains it took 72 minutes and left setup at -162.5 ps against -83.6 ps before it, once its 4,502 hold buffers had been legalised and routed incrementally. The case analysis of scan_en is restored before each database is written.

Routing and stream out
----------------------

Global routing uses M2 to M7 with a capacity adjustment of 0.25 on M2 to M5 and 0.05 on M6 and M7 (``flow/global_route_layers.tcl``) and up to 30 rounds against overflow, orders no nets by slack and weighs each net's resistance in layer assignment. M6 is the only horizontal layer over the macro field, since the macros block M1 to M4, and on the tree stage's database of run kept_guides the router with 0.25 on every layer laid the 5,101 nets of 60 um span or more at 1.66 times their half perimeter (median), and the pass-through nets at 1.72 with a third of their wire on M6 and M7; with 0.05 on M6 and M7 the figures were 1.47 and 1.24, with 58% on M6 and M7 (runs/m6_capacity.rst). The nets between the two pass-through columns, with any buffers the repairs put on them, are typed CLOCK for the global route alone and SIGNAL again after it, so that the router gives them the clock range, M6 to M7, as it does the clock trunks. It has no layer range per net, and two passes with ``set_nets_to_route`` did not keep the first pass's guides. The nets are traced from the mac_in ports through up to 32 cells to the stage 1 flops, and back from each stage 2 flop to a stage 1 flop, and the stage stops unless all 600 bits are found. On run park_admission 92.3% of their guides and 93.8% of their routed wire lie on M6 and M7 (runs/park_admission.rst). The optional setup and hold repair runs on its parasitics. Slew and load are repaired in the ECO stage on routed parasitics, because ``repair_design`` on the global routes of run registered_enables buffered 559 nets and took setup from -64.1 to -108.9 ps. Detailed routing then runs on the same layers. The routed database is written before fill (``10_route_unfilled.odb``). Fill cells of all three threshold voltages go in after routing, because they carry the rails only and each implant needs its own fillers. Decap cells are left out, because their first metal could break spacing to routed wires. The routed timing of the routing and ECO stages comes from the routed wires, extracted with the platform's OpenRCX rules and the cut resistances that sign-off's extraction gives (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9; ``flow/extraction.tcl``), and the SPEF is written and read back. ``extract_parasitics`` leaves its result in the database, where the timer does not look: the routing stage of run leaf_gates read -20.2 ps of setup slack from the extraction alone, and -743.1 ps, sign-off's figure, once the SPEF was read back. The same gap had made run sliced_pass read -68 ps against sign-off's -502 ps. Global routing counts the same cut resistances in its estimates. The ECO stage, which runs unless ``ECO=0`` (run eco_routed: sign-off's setup from -152.5 to -135.2 ps, hold in shift from -294.4 to -166.8 ps, hold in func met but for -4.6 ps at FF), first reads the routed extraction over placement estimates of every net, so that a net that the stage changes is estimated anew and the others keep their routed parasitics. The same is done again after the test legs and chains are set, since repair_design stops on nets that those edits marked and the estimator did not update (EST-0104); the legs' nets, whose pins the extraction no longer matches, are then estimated last. Without an estimate the resizer reads a changed net as one with no wire (EST-0027), and on run eco_routed that left a slew buffer 100 um from its scan enable loads (2.1 ns at sign-off), a setup clone 45 um from its driver (167 ps) and a mac_clk test leg that one BUFx2 drove across 360 um. It then sets the scan_clk legs of the root muxes by their registers' mean scan_clk arrival in test mode (``flow/eco_clocks.tcl``), at SS from the latest arrivals and at FF from the earliest. The link_clk mux's scan_clk input had hung on the scan_clk port buffer's net, so that one BUFx4 drove the wire across the die to the mux, about 200 ps at both corners on run dense_grid, while the apb_clk leg's delay chain took 19 ps a stage at SS and 9.3 ps at FF; no length of that chain matched link_clk at both corners, and shift hold missed by 85.0 ps at SS and 69.6 ps at FF. The link_clk and mac_clk legs, 325 um and 360 um long, are therefore each built as a line of BUFx12f repeaters, one per 80 um down to two, standing evenly on the straight line from the port buffer to the mux at the nearest points outside the macros, and the earliest line stays. The earlier of the two lines then takes BUFx2 delay stages at its mux until it meets the later one at SS, within 10 ps. The apb_clk leg, a chain of close stages beside the port, gains or loses stages at its measured delay per stage, and takes the length whose larger miss of the link_clk mean, at SS or at FF, is the smaller. On the routed database of run kept_guides (routed parasitics, the changed nets estimated), this took the mean scan_clk arrivals from 603.9 ps (link_clk), 784.0 ps (mac_clk) and 560.0 ps (apb_clk) at SS, and 360.3, 427.3 and 257.4 ps at FF, to 464.5, 470.5 and 497.0 ps at SS and 265.2, 278.7 and 235.9 ps at FF, with two repeaters on each line, one delay stage on the mac_clk leg and 19 stages on the apb_clk leg. The apb_clk domain still misses link_clk by 32.5 ps at SS and 29.3 ps at FF in opposite directions: its chain and its short tree slow down 2.1 times from FF to SS with the derates, the link_clk path 1.75 times, and of BUFx2, HB1xp67, BUFx4 and BUFx12f in L, R and SL the least ratio in the Liberty tables is 1.62 (BUFx12f in SL, at one table point), 1.79 with the derates, so no chain of these cells matches link_clk at both corners. The tree stage sizes those legs before the scan_clk port net is buffered, and on the routed probe of run trunk_tree the mac_clk leg put its registers 241 ps late, which was the shift hold miss of -297 ps on the mac_in inputs. It then steps the last stage of each SRAM clock chain along a ladder of cells, BUFx12f down to BUFx2 in SL, then BUFx2 in L and R, then HB1xp67, until the pin is within 5 ps of its offset or six rounds have passed. On the routed probe of run trunk_tree that took the largest deviation from 41.7 ps to 9.4 ps on the same parasitics. The stage then repairs slew and load, with test_mode freed for that repair alone because case analysis keeps its nets out of it, then setup and hold, and locks the cells that the repairs left unchanged (master, location and orientation as before) through legalisation, so that only new, resized and rebuilt cells move. The stage keeps the global route guides and the pins of every signal net as it reads the routed database. After the repairs every signal wire is taken up and the block is routed globally again with the global route stage's settings; every net whose pins are the same and whose cells are neither new, resized nor moved then gets its routed guides back, and the detailed router routes the whole block from the guides. On run dense_grid, where every net took new guides, setup went from -72.0 ps in the repair, which reads the untouched nets' routed parasitics, to -132.4 ps on the new routes. Incremental global routing is not used: on run dense_grid, with the stage's new nets on placement estimates, the setup repair stopped in its first move with GRT-0703 (no routed segment at a pin position) while it was open. On run trunk_mac the router kept the untouched nets' wires and rerouted only the 10,757 touched nets, and it ended its first iteration with 6.3 million violations and did not converge. A net with pins on two or more cells and no guide stops the stage before routing. The VT stage (``12_vt``) then works on the routed database without moving a wire. The LVT, RVT and SLVT variants of an ASAP7 cell have the same outline and pin shapes, so a logic cell can change flavour after detailed routing. On the stage's own extraction it moves every logic cell of each setup path within 10 ps at SS to SLVT, in up to six passes, while the SLVT share stays under 24% of the standard cells by count. Registers, clock gates, latches and cells that drive a clock net keep their flavour in the setup passes, so that the trees and the scheduled offsets stay as routed. A swap that leaves a hold path within 3 ps at FF or SS is taken back, and a logic cell on such a path, or the register that launches it, goes to RVT if every setup path through it keeps 40 ps at SS. A register's clock pin sees the same load in every flavour. The launch registers were added for the write data of data macro bank 0 lo, whose paths run from a register through one RVT inverter into the macro: on run park_admission's ECO stage database the stage with logic cells alone and the extraction read once left them at -2.1 ps at FF at sign-off, and with the registers and the extraction read for each corner it left the worst hold path of the block at +3.0 ps at FF (one corner a session, as sign-off times it). The resizer cannot make these moves on a routed database loaded from disk: ``repair_timing -sequence vt_swap`` stopped with a segmentation fault in the global router's netlist callback, which has no global routing to update. The macro edge stage (``13_edges``, ``flow/macro_edges.tcl``) then keeps the routing tracks beside the SRAM edges free where a wire fits but no via does. The macros block M1 to M4 over their whole outline, and their widths (33.25 and 8.36 um) are not multiples of the 36 nm pitch of M2 and M3, so the nearest track outside an edge can stand anywhere from 1 to 36 nm from it. From 27 nm out a wire on that track keeps the 18 nm spacing, but a via on it does not until further out: VIA23 lands with 14 nm on each side along M2 and along M3, so it needs 32 nm beside a level edge (M2 tracks) and beside an upright one (M3 tracks), and VIA34 lands on M4 with 20 nm, so beside an upright edge it keeps M4's 24 nm only from 44 nm out. The detailed router takes such a track for its wire and pays only at the vias, and where the channel beside the macro is crowded it can end with one of those vias in place. The stage lays an obstruction over each such track beside every macro edge that does not abut another macro, from the edge to the track's centre line, on M3 beside upright edges and on M2 beside level ones, takes up the wires of every net with an M2 or M3 shape within 18 nm of an obstruction, and runs the detailed router with every other wire kept and the nets' stored guides. The obstructions are removed before the database is written, because they are not metal and would otherwise be streamed with the DEF. The stage then extracts and reports like the ECO stage, and the final stage reads its database. ``scripts/clock_wire.py`` reads a routed DEF and prints the clock nets' wire by layer and the longest clock nets. ``make gds`` streams the final DEF with the stock KLayout merge step of the flow scripts, which finds the cells' layouts in the kit. The SRAMs have no layout in the kit and stay empty cells (``GDS_ALLOW_EMPTY``).

Checks
------

``make gpl`` stops with an error when any of the following holds.

* A name in an SDC matches nothing. OpenSTA only warns about it, and the flow turns the warning into an error.
* ``check_setup`` reports anything in func, such as an unconstrained endpoint or an input without a delay, or in shift with the clock gates held open.
* A macro is not fixed, lies outside the core or overlaps another.
* ``check_power_grid`` fails on VDD or VSS, or a supply pin of any instance is not on its net.

``make place`` repeats the same checks after detailed placement and runs ``check_placement``.

``scripts/check_floorplan.tcl`` holds the databases to this floorplan and scan plan: the frozen core of 289.980 x 193.320 um, utilization at the floorplan at most 49% with no lower bound (a smaller netlist on the frozen core only lowers it), a 1.5:1 core with its long side east-west, every gap between macros or to a core edge either closed or at least 14 um, the macro orientations above, every port on its edge, the pass-through order and heights, the eight chains with their clocks and ends, every scan flop in a chain, and signals on M7 at most. It prints each failure and ends with an error if there is one.

Targets
-------

Three scripts measure the targets of the Implementation plan that the sign-off command does not. Each prints one line per target that starts with PASS, FAIL or UNMEASURED, or REPORT for a figure without a limit. A script exits with 1 when a target misses its limit and with 2 when a target cannot be measured, for example when a database, a figure or the schedule is missing.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Script
     - Input
     - Targets
   * - ``scripts/cell_targets.tcl``
     - ``TARGET_DB``
     - hold buffers and delay cells at most 10% of standard-cell area, SLVT cells at most 25% by count, utilization with the core's size (REPORT)
   * - ``scripts/clock_targets.tcl``
     - ``TARGET_DB``, ``TARGET_SPEF``, ``TARGET_CORNER``, ``TARGET_SCHEDULE``, ``TARGET_BESIDE``
     - link_clk insertion and unscheduled skew, mac_clk insertion window and skew, scheduled offsets against the Skew schedule
   * - ``scripts/bench_targets.py``
     - bench logs, or a folder of them
     - snoop latency at most 6 cycles, and the figures ``lines_per_kcycle`` and ``snoop_lines_per_kcycle`` present

Standard cells are every instance except macros, well taps, fill and decap cells. Hold buffers are recognised by the last part of their instance name, ``hold`` and a number, which is how ``repair_timing -hold`` names each buffer it inserts in the module of its loads. The tracker's own registers named ``hold_*`` do not match. Delay cells are recognised by their masters (``HB*x*``) wherever they are placed. A delay cell inserted by hold repair is counted once, as a delay cell.

The clock script loads the Liberty of one corner only (``TARGET_CORNER``, SS unless FF is given) with the typical SRAM views, reads ``constraints/func.sdc`` with the clocks propagated, and takes parasitics from ``TARGET_SPEF``, or else from the global routes held in the database, or else from placement. A NOTE line at the start names the corner and the parasitics used. A sink is the clock pin of a flop or macro that the clock reaches, including the regfiles' write clocks, and its arrival is the late arrival of the rising edge from the clock port. Insertion is the latest arrival over all sinks. Skew and the mean are taken over the sinks that have no scheduled offset. Each offset in the Skew schedule is the sink's arrival minus that mean, and it must lie within 15 ps of the schedule and within plus or minus 120 ps. At SS every target is judged. At FF the same figures are printed as REPORT lines, and a run at SS given the FF log in ``TARGET_BESIDE`` prints them beside its own.

``flow/targets.mk`` runs the three scripts on ``build/flow/final.odb`` (``TARGET_DB`` names another database) and on the bench logs of ``make bench`` (``BENCH_LOGS``). The logs go to ``build/flow/targets``, together with one summary line for each script.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Logs
   * - ``make cell-targets``
     - ``cells.log``
   * - ``make clock-targets``
     - ``clocks_ff.log``, then ``clocks.log`` at SS with the FF figures beside
   * - ``make bench-targets``
     - ``bench.log``
   * - ``make targets``
     - all three, then their summary lines, failing if any script failed

``tests/targets_bad_inputs.sh`` gives each script a bad input (a schedule row whose sink does not exist, a database with added hold buffers, bench logs with the snoop latency over 6 or a figure missing) and fails unless every script reports it.
