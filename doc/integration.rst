Integration
===========

Maritime-TXF is delivered to the chip as a hard macro, the flat ASAP7 block ``txf_top`` on a die of 294.300 x 197.640 um with one supply (VDD and VSS). This section gives what the top level needs to place, route, power, time and test it, and names the views that ``make views`` builds from the final database.

.. note::

   The block is not signed off. The committed views are of the final database of run park_admission (RTL of commit ``ab1d3ce``), after its macro edge stage, which is later than version 1.0, and so is every pin, obstruction, clock tree, timing, power, static drop and scan chain figure below. Its sign-off is partial and fails on slack and slew (run record of run park_admission, section Sign-off of the final database). The outline and the signal pins are fixed since RTL freeze.

Views
-----

``make views`` writes the views into ``$(FLOW)/views``. It reads ``final.odb``, ``final.def``, ``final.gds`` and ``final.spef`` of ``FLOW`` as they stand and never rebuilds them, so ``make gds`` must have run. The timing views take their parasitics from the final stage's extraction (``VIEWS_SPEF``, default ``$(FLOW)/final.spef``), made with sign-off's rules and cut resistances, which serve both corners. A SPEF that names a net or an instance that the database does not hold stops the timing view.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Made by
   * - layout with fill
     - ``txf_top.gds``
     - copy of ``final.gds``, the stream that sign-off checks
   * - abstract
     - ``txf_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the pins cut out of the obstructions (section Routing over the block)
   * - timing at SS and FF
     - ``txf_top_SS.lib``, ``txf_top_FF.lib``
     - ``write_timing_model`` in mode func, each corner in an OpenROAD session of its own, with the SPEF of that corner
   * - clock insertion
     - ``txf_top_SS_clocks.rpt``, ``txf_top_FF_clocks.rpt``
     - the same sessions
   * - netlist
     - ``txf_top.v``
     - ``write_verilog`` without well taps and fill
   * - netlist for LVS
     - ``txf_top.pg.v``
     - ``write_verilog -include_pwr_gnd`` with well taps and fill
   * - parasitics
     - ``txf_top_SS.spef``, ``txf_top_FF.spef``
     - copies of the final stage's extraction
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``, port budgets included
   * - Skew schedule
     - ``skew_schedule.rst``
     - copy of the Skew schedule

With several corners loaded in one session, ``write_timing_model`` gives the fast view the slow corner's clock latency, which would hide hold misses at the top, so each corner has its own session. The model is written from ``constraints/func.sdc`` with no driving cell on the clock ports, because ``write_timing_model`` would count the driving cell's delay into every arc. The tool writes VDD and VSS as input pins, and the script turns them into ``pg_pin`` groups. A Liberty model holds only the paths through the ports, so the block's internal misses do not show in it. Both models are of mode func. Test mode has no model, and a top level times it from ``shift.sdc`` and the netlist.

The LEF and both Liberty files are committed under ``views/`` (``make views-copy``), each with a first line that names its generator. With a ``[[rebuilt]]`` entry for each in ``signoff/txf.toml``, sign-off's rebuilt check compares the committed files with the built ones.

``scripts/check_views.py`` runs at the end of ``make views``. It fails unless the pins and directions of the LEF and of both Liberty files equal the ports of the netlist's ``txf_top``, the LEF's SIZE equals the DEF's DIEAREA, every mac_in pin lies on the west edge and every mac_out pin on the east edge in the same order of bits, no signal pin lies under an obstruction of its own layer, and M1 to M7 are obstructed. In each Liberty file the three functional clocks must be clock pins, every input must have setup and hold arcs and every output a clock-to-output arc, except the ports held by case analysis in ``constraints/func.sdc`` and those that ``signoff/txf.toml`` allows as unread inputs or constant outputs. Each reset must have a setup or recovery arc to a clock. A missing file or a section that cannot be parsed fails the check. On the views of run leaf_gates it passed (2,729 ports) and failed on scratch copies with one pin dropped, two pass-through pins swapped, a wrong size, a missing arc and a truncated file.

The committed LEF and Liberty files were built from the final database of run park_admission and the final stage's extraction of it, and sign-off's rebuilt check passed on them (run record of run park_admission, section Sign-off of the final database). Their 2,729 signal pins stand where those of version 1.0 stood.

Outline and pins
----------------

The die's lower left corner is the origin, and the core of 289.980 x 193.320 um is inset by 2.16 um on every side. Every signal pin is a rectangle 0.024 um wide along the die edge and 0.096 um deep, on a routing track. North and south pins are on M5, west and east pins on M4. Within a group the ports stand in the order listed, the ports under one pattern in the order of their names, and each bus from its lowest bit upwards, from west to east or from south to north. The receive pass-through has an order of its own, given below the table. Spans are the pin centres in the committed LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - north
     - M5
     - h2d_data_data[0..255]
     - x 62.028 to 117.804
   * - north
     - M5
     - h2d_data_cqid, h2d_data_poison, h2d_data_valid, h2d_data_ready
     - x 118.092 to 122.988
   * - north
     - M5
     - h2d_req_*, d2h_req_*
     - x 123.228 to 146.556
   * - north
     - M5
     - link_clk, link_rst_n
     - x 147.132, 148.140
   * - north
     - M5
     - h2d_rsp_*, d2h_rsp_*
     - x 148.908 to 170.892
   * - north
     - M5
     - h2d_data_data[256..511]
     - x 176.508 to 232.332
   * - south
     - M5
     - desc_*
     - x 6.396 to 61.692
   * - south
     - M5
     - line_data[0..255]
     - x 62.028 to 117.804
   * - south
     - M5
     - line_be, line_tag, line_start, line_end, line_error, line_valid, line_ready
     - x 118.284 to 176.076
   * - south
     - M5
     - line_data[256..511]
     - x 176.508 to 232.332
   * - south
     - M5
     - apb_clk, apb_rst_n, apb_p*
     - x 232.620 to 266.940
   * - south
     - M5
     - scan_clk, test_mode, scan_en, scan_in[0..7], scan_out[0..7]
     - x 267.708 to 287.580
   * - west
     - M4
     - mac_in_* (600 bits), mac_clk and mac_rst_n in the two middle slots
     - y 51.900 to 145.596, mac_clk 98.700, mac_rst_n 98.844
   * - east
     - M4
     - mac_out_* (600 bits)
     - y 51.900 to 145.596

The receive pass-through runs in the order data[0..511], keep[0..63], user[0..19], valid, start, end, error from south to north on both edges, and each mac_out pin stands at the height of its mac_in pin. The receive bus can therefore continue on both sides of the block in one order, with no bits crossing.

Routing over the block
----------------------

Inside the block the stage scripts route signals on M2 to M7, and the global route keeps the clock trunks, and the pass-through nets between the two flop columns, on M6 and M7. The power grid has rails on M1 and M2 and straps on M5 to M9, and its supply pins are the M9 straps (section Power). The committed LEF obstructs every metal layer from M1 to M9 over the whole die, and the threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) too. Around each pin the obstruction of the pin's own layer is cut back by one pitch of that layer, which leaves the edge pins on M4 and M5 reachable from outside the die and the supply straps on M9 reachable from above. ``write_abstract_lef`` itself covers the pins, and the router then finds no access to them.

No layer is left for routing over the block, so the top level must route around it. It reaches each signal pin on the pin's own layer from beyond the die edge. The LEF script takes the grid's top layer from the database and requires both supply pins on it, so a grid that ends on another layer moves the pins and the obstructions with it.

Power
-----

The committed views hold the power grid of the current stage scripts. VDD and VSS are pins on M9, straps 1.7 um wide running south to north across the core (y 2.151 to 195.489 um), at a pitch of 5.4 um for each net with VSS 2.7 um west of VDD. The 53 VDD straps are centred at x 6.86 to 287.66 um and the 54 VSS straps at x 4.16 to 290.36 um. Below them the grid has straps on M8 (1.7 um at a pitch of 5.4 um), M7 (0.544 um, 5.4 um), M6 (0.288 um, 2.7 um) and M5 (0.12 um, 5.4 um, and 1.08 um over the SRAMs). The chip's grid is taken to land on every eighth M9 strap of a net every 43.2 um in both directions, 35 feed points a net (``flow/power_sources.tcl``, ``signoff/power_sources.toml``). The VDD feed points lie at x 17.66 to 276.86 um and the VSS feed points at x 14.96 to 274.16 um, on rows at y 12.42 to 185.22 um, and sign-off judges the drop from those points.

Power at workload activity (sign-off's power check at TT on the database of the committed views, run record of run park_admission, section Sign-off of the final database):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power (mW)
     - Current (mA)
   * - VDD, the whole block
     - 153.5
     - 219, the power over 0.7 V
   * - VSS, the return
     -
     - 219
   * - clock network
     - 14.5
     -
   * - registers
     - 11.8
     -
   * - logic
     - 13.3
     -
   * - 13 SRAM macros
     - 113.9
     -
   * - leakage (included above)
     - 2.1
     -

The four parts add up to the total. Of the macros' share, 60.5 mW comes from the configuration's own figures (6.0 mW for each of the eight fakeram7_64x256, 2.5 mW for each of the five fakeregfile_64x64) and the rest from their Liberty views. The static drop analysis takes the instances' power from the same run: 3.0 mW for each data macro and 5.85 mW for each register file macro from their Liberty views, so that the four tag way macros at the north edge draw 23.4 mW between x 110 and 184 um.

The specification allows the block a static drop of 3% of the supply (21 mV) from the feed points, and the drop of the chip's grid down to them comes on top of that. Sign-off reads 2.03% (14.2 mV) on VDD and 2.39% (16.7 mV) on VSS on the database of the committed views, both at SRAM clock chain root buffers near (136.2, 195.2) um, in the channel between tag ways 0 and 1 at the north edge.

Clocks
------

The three functional clocks are asynchronous to each other and enter at single pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Pin
     - Period
     - Uncertainty, setup and hold
   * - link_clk
     - north, M5
     - 941.2 ps
     - 30 ps, 10 ps
   * - mac_clk
     - west, M4
     - 1,280 ps
     - 35 ps, 10 ps
   * - apb_clk
     - south, M5
     - 10 ns
     - 50 ps, 10 ps
   * - scan_clk (test)
     - south, M5
     - 10 ns
     - 50 ps, 10 ps

The Liberty files describe each tree by a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on its clock pin. The min arc is the earliest arrival of the rising edge over the tree's register clock pins with the early derate, and the max arc the latest with the late derate, both measured from an ideal edge at the clock pin with the final stage's extraction. The committed views give these trees:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - link_clk
     - 186.8 to 337.6
     - 126.6 to 233.9
   * - mac_clk
     - 328.1 to 344.7
     - 240.5 to 252.1
   * - apb_clk
     - 106.3 to 116.4
     - 62.2 to 68.8

The link_clk range takes in SRAM clock pins that the Skew schedule clocks apart from the tree. ``make views`` also writes the late arrival at every register clock pin, and at the input and output registers apart, into ``txf_top_SS_clocks.rpt`` and ``txf_top_FF_clocks.rpt`` beside the views. These reports are not committed.

The insertion targets are judged at SS (Implementation plan, section Clocks) by ``make clock-targets``, which drives the clock port through the driving cell of the constraints and reads sign-off's extraction. The models leave that driving cell out, and their max arcs lie below the judged figures. On the database of the committed views link_clk reaches 354.9 ps over its 18,188 unscheduled sinks, with a skew of 73.6 ps, and 368.9 ps at the tag way 1 read clock, over the target of 350 ps. mac_clk lies at 368.3 to 372.8 ps, 22.8 ps beyond the window of 300 to 350 ps (run record of run park_admission, section Own checks). Both misses stand in ``signoff/pending``. In test mode scan_clk drives all three trees through their root muxes, and the Liberty files, being of mode func, give no arc for it.

Resets
------

Each reset port is active low and passes a two-flop synchronizer of its own clock, and the block has no asynchronous reset inside. A reset may be asserted at any time, but must stay low for at least four cycles of its clock with that clock running. The domain enters reset two to three cycles after the port falls and leaves it two to three cycles after the port rises. The resets are independent and can be applied in any order or alone (Interface specification, section Reset of one domain alone).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Clock
     - Domain and sequence
   * - link_rst_n
     - link_clk
     - The link_clk domain, except the link side of the register bridge. After the release no line is requested for ``QUARANTINE`` link_clk cycles (2,048 from reset), and a first reset after power-up starts the same quarantine. Descriptors are accepted during it.
   * - mac_rst_n
     - mac_clk
     - The two pass-through stages. mac_out_valid is 0 from the second cycle of the reset until two cycles after its release. Data, keep and user are not reset.
   * - apb_rst_n
     - apb_clk and link_clk
     - The APB side of the bridge, and through a fourth synchronizer the link side of it. PREADY is 0 during the reset.

In test mode each domain takes its reset straight from its port, and the tester holds all three high while it shifts. In func the path from each reset port to its first synchronizer stage is bounded to 941.2 ps inside the block and has no hold check, so the top level owes the resets no timing relation to the clocks.

Port budgets
------------

The constraints of the block (``constraints/func.sdc`` and ``constraints/shift.sdc``, with the limits of ``signoff/txf.limits.toml``) give each interface a budget outside the block. Every input is driven by a BUFx4_ASAP7_75t_R and every output carries the load in the table. Budgets count from the clock edge at the mean arrival over the block's registers of that clock, not from the clock pin. An input must be valid at its pin no later than the maximum input delay after that edge, and a new value must not reach the pin before that edge (minimum 0). An output's path outside the block, up to and including the capturing register's setup, may take the maximum output delay, and must give that register its hold with no help from the block (minimum 0).

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - Interface
     - Ports
     - Clock
     - Input and output delay, max / min
     - Load
   * - CXL.cache, north
     - h2d_*, d2h_*
     - link_clk
     - 375 / 0 ps
     - 5 fF
   * - packet engine, south
     - desc_*, line_*
     - link_clk
     - 470 / 0 ps
     - 15 fF
   * - APB, south
     - apb_p*
     - apb_clk
     - 5,000 / 0 ps
     - 10 fF
   * - receive pass-through
     - mac_in_*, mac_out_*
     - mac_clk
     - 640 / 0 ps
     - 5 fF
   * - scan chains 0 to 5, func
     - scan_in[0..5], scan_out[0..5]
     - link_clk
     - 470 / 0 ps
     - 10 fF
   * - scan chain 6, func
     - scan_in[6], scan_out[6]
     - mac_clk
     - 640 / 0 ps
     - 10 fF
   * - scan chain 7, func
     - scan_in[7], scan_out[7]
     - apb_clk
     - 5,000 / 0 ps
     - 10 fF
   * - every port, shift
     - all but scan_clk, test_mode, scan_en and the resets
     - scan_clk
     - 5,000 / 0 ps
     - 10 fF

test_mode, scan_en and scan_clk are held at 0 in func. The committed Liberty files give the block's side of each budget against its clock pin, as ``scripts/view_figures.py`` reads them: the largest setup and hold over each group, and clock to output at the load above.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Setup at SS / FF (ps)
     - Hold at SS / FF (ps)
     - Clock to output at SS / FF (ps)
   * - h2d_* inputs
     - 198.0 / 149.6
     - 171.5 / 140.5
     -
   * - d2h_* inputs (ready)
     - 117.2 / 12.4
     - 155.4 / 133.5
     -
   * - north outputs
     -
     -
     - 399.8 to 647.1 / 253.5 to 399.1
   * - desc_* inputs, line_ready
     - 120.7 / 65.1
     - 162.5 / 134.8
     -
   * - south outputs
     -
     -
     - 442.5 to 640.9 / 278.3 to 414.5
   * - apb_p* inputs
     - 321.9 / 190.2
     - 48.9 / 36.1
     -
   * - apb_p* outputs
     -
     -
     - 266.0 to 334.8 / 146.2 to 179.2
   * - mac_in_*
     - -72.5 / -118.1
     - 198.1 / 183.1
     -
   * - mac_out_*
     -
     -
     - 462.3 to 529.7 / 311.5 to 341.7

The input hold figures are large because the input registers are clocked late. At SS the h2d inputs need 171.5 ps of hold, against link_clk tree paths of 186.8 to 337.6 ps (section Clocks). The top level must clock its launching registers for each interface at about the block's input register arrival, or delay the data. The mac_in setup figures are negative, so mac_in data may reach the pins up to 72.5 ps at SS and 118.1 ps at FF after the edge at the mac_clk pin. The ECO stage repairs hold in mode func. Sign-off of the database of the committed views meets func hold at SS and TT and misses it by 2.1 ps at FF on 16 endpoints, the worst a write data pin of data macro bank 0 lo (run record of run park_admission, section Sign-off of the final database).

Test
----

The test pins are on the south edge: scan_clk (10 ns), test_mode, scan_en, scan_in[7:0] and scan_out[7:0]. In functional operation test_mode, scan_en and scan_clk must be held at 0. With test_mode at 1 each root mux passes scan_clk to its tree, and with scan_en at 1 the eight chains shift from scan_in[i] to scan_out[i]. The resets must be held high while shifting.

The chains below were traced in the final netlist of the database of the committed views by ``scripts/scan_chains.py``, which found all 19,474 scan flops on them. The SDFH scan flops have only a QN output, so a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Chain
     - Clock in func
     - Flops
     - Returns inverted
   * - 0, 1, 3, 4
     - link_clk
     - 3,031 each
     - yes
   * - 2, 5
     - link_clk
     - 3,032 each
     - no
   * - 6
     - mac_clk
     - 1,202
     - no
   * - 7
     - apb_clk
     - 84
     - no

On the database of the committed views the scan shift simulation passes on all eight chains, but shift timing is not clean. Its sign-off reads hold in mode shift at -39.7 ps at SS (input apb_pwdata[2] into the APB bridge), -17.2 ps at TT (input scan_in[6] into the pass-through) and -34.2 ps at FF. The worst path at FF is internal to the block, from the APB bridge's request register into its link_clk synchronizer (run record of run park_admission, section Sign-off of the final database).

Estimates
---------

The following figures rest on estimates rather than on views of the real parts.

* The SRAMs (fakeram7_64x256 and fakeregfile_64x64) have typical Liberty views only, which serve at SS and FF with a 10% derate on their cells. Every path through them and the Skew schedule are estimates, and both Liberty files say so in their header.
* The kit has no layout of the SRAMs. They are empty cells in ``txf_top.gds``, and the top level's layout checks see no shapes inside them.
* Their power is that of the Liberty views plus the configuration's own figures, so the power and the IR drop above are estimates as well.
* The switching activity comes from a simulation without cell delays, so glitch power is left out.
