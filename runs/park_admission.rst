Run park_admission: the mended snoop admission, PARK.PEAK, displaced-line candidate and APB link reset, with the pass-through held to M6 and M7
=============================================================================================================================================

Run park_admission lays out the RTL of commit ``ab1d3ce`` (snoop admission, PARK.PEAK, displaced-line candidate and short link reset mended) with the stage scripts of commit ``8389602``, which type the pass-through nets CLOCK for the global route so that the router keeps them on M6 and M7. It was built from an empty build folder on a new machine. Up to the tree stage the scripts equal those of run m6_eco, so the changes in the figures there come from the RTL alone. Its final database is that of the macro edge stage (commit ``74fe0fb``, section Macro edge stage), which routed again the nets beside the SRAM edges after the VT stage.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary (placement parasitics at SS and FF up to the global routes, the flow's extraction with sign-off's rules after routing)
     - Ended (UTC)
   * - synthesis
     - 91,790 cells (91,856 on run m6_eco's RTL)
     - 23:58, 4 minutes after the start
   * - 5_gpl
     - 96,602 cells, setup -315.0 ps, hold FF -12.3 ps (run m6_eco: 95,592, -250.0 ps)
     - 00:08
   * - 7_dpl
     - setup -3.1 ps, hold FF -7.4 ps (run m6_eco: -1.0 ps)
     - 00:19
   * - 8_cts
     - 105,418 cells, setup -49.0 ps (TNS -0.23 ns), hold FF -36.4 ps; link_clk 273.2 to 328.7 ps, mac_clk 338.9 to 341.0 ps (run m6_eco: -25.2 ps)
     - 00:40
   * - 9_grt
     - setup -38.7 ps (TNS -0.89 ns), hold FF -39.7 ps (run m6_eco: -22.1 ps, -0.88 ns); no overflow
     - 01:09, global routing of the stage with the typed pass-through 16 minutes
   * - 10_route
     - setup -155.9 ps (TNS -36.05 ns), hold FF -47.1 ps, SS -48.7 ps; 1,365,153 um of wire, M6 289,702 um (run m6_eco: -144.7 ps, TNS -56.45 ns, hold FF -25.2 ps, 1,374,662 um, M6 252,322 um); one M2 spacing violation left beside data macro bank 3 hi
     - 03:34; the detailed router took 53.4 minutes at 14 threads (peak 27.6 GB) in its second start
   * - 11_eco
     - setup -141.0 ps (TNS -17.76 ns), hold FF -6.6 ps, SS +10.4 ps; 1,381,985 um of wire, M6 288,062 um; one M2 spacing violation left beside data macro bank 1 hi
     - 08:03, third start, 2 hours 8 minutes from 05:55
   * - 12_vt
     - setup -131.2 ps (TNS -6.71 ns), hold FF +2.6 ps, SS +27.1 ps; 2,069 cells changed flavour, 19.74% SLVT
     - 08:07
   * - 13_edges
     - setup -131.2 ps (TNS -6.65 ns), hold FF +2.6 ps, SS +27.1 ps; 1,381,983 um of wire; no router violation
     - 12:31, second start, 23 minutes from 12:08
   * - final
     - GDS of 260 MB, the SRAMs as empty cells
     - 12:34 (first at 08:10, from the VT stage)

The first start of the detailed router was killed by the kernel for want of memory at 02:33 (iteration 13, 78 violations left), when a second detailed route of a copy of the tree stage's database (4 threads, 23 GB) ran beside it. The figures above are of the second start, with the machine to itself.

The worst routed setup path starts at ``u_tracker/t2_table_hit`` and ends at the clock gate enable of status table group 7, through a BUFx2 with 15 loads and an OA21x2 driving 26.5 fF (217 ps of slew), then an AO221x1 and an AO21x1 whose outputs slew at 246 and 328 ps; the ECO stage repairs slew and setup on these parasitics.

.. image:: park_admission.png

The picture is of the final database.

Snoop admission and the bench
-----------------------------

Each snoop taken while 16 wait in the park now holds h2d_req_ready low for three cycles, until its first lookup settles, so the bench's park_full check that h2d_req_ready never fell with 16 parked and the register free failed on the mended RTL (30 cycles for ten snoops). That check was written against the Interface specification's former sentence and was replaced by one of the present rule: low for exactly the three cycles after each take, and each snoop answered within 6 cycles. On the RTL before the mend the new check fails with the ready never falling.

The sign-off function run (lock, design, bench, coverage, mutants) on commit ``d761721`` passes: 18 of 18 bench items, lines 99.6% and branches 99.4%, mutants 30 of 30 (93.3% by the main bench alone) and control 19 of 20 (95.0%). Before the case own_way_candidate was added, the own-way term of the candidate (``own_alloc_entry[3]`` stuck at 0 in the compare of entry 70) survived.

Pass-through layers and coupling
--------------------------------

The global route and ECO stages type the 2,405 nets between the two pass-through columns CLOCK for their global route, which gives them the router's clock layer range, M6 and M7, and SIGNAL again after it (``flow/global_route_layers.tcl``). The router has no layer range per net, and two passes with ``set_nets_to_route`` did not keep the first pass's guides. ``scripts/pass_through_layers.tcl`` reads, on the routed database:

.. code-block:: text

   pass_through_layers: guides 196980 um on M2 to M7, M6+M7 92.3%
   pass_through_layers: wire 180562 um on M2 to M7, M6+M7 93.8%: M2 471 um 0.3%, M3 826 um 0.5%, M4 6353 um 3.5%, M5 3587 um 2.0%, M6 165221 um 91.5%, M7 4104 um 2.3%

On run m6_capacity's global routes 58.2% of the pass-through wire lay on M6 and M7. The global route stage took 16 minutes against 12 on run m6_eco.

``make coupling`` on the routed database fails:

.. code-block:: text

   REPORT total parallel run: 105003.5 um over 56244 net pairs, M2 278.6, M3 1005.5, M4 9397.5, M5 4105.0, M6 86002.1, M7 4214.8
   FAIL mac_clk beside link_clk: 2015 nets over 29 um, worst 485.1 um, total 105003.5 um

The worst net is the link_clk trunk (485.1 um), and the longest pass-through nets run 240 to 277 um beside link_clk nets. M6 is the only horizontal layer over the macro field for link_clk nets as well, so holding the pass-through to M6 puts it beside them there. No routed database of the earlier global route was measured with the check, because the detailed route of the untyped copy was stopped to free memory for this run. The rule stays open in ``signoff/pending``.

ECO and VT stages
-----------------

The first start of the ECO stage (03:35 to 03:50) stopped before its global route: the pass-through trace found no stage 1 flop, because the stage's hold repair had put chains of more than four cells between the mac_in ports and the stage 1 flops. The trace now searches 32 cells deep (commit ``1024e58``); the global route stage, rerun for that change, gave a database identical to the first, so the routed database was kept. The second start (from 04:10) was stopped in its detailed route at the end of a session (iteration 10, 319 violations, 75 minutes in).

The third start (``make gds``, 05:55 to 08:10, the machine to itself) repeated the second to the figure up to its detailed route. The slew repair found 197 violations and inserted 174 buffers; the setup repair reached -67.7 ps on the stage's estimates (1,194 cells resized, 18 buffers, 2 clones); the hold repair inserted 3,317 hold buffers to the 10 ps margin. 15,022 nets had new or changed pins and took new global routes, with the 2,405 pass-through nets typed CLOCK, and 101,204 kept their routed guides. The detailed router began with 61,714 violations, had 141 left at iteration 12 and one from iteration 48 on, and ended after 100.6 minutes at 14 threads (peak 36.0 GB) with one M2 spacing violation between the pin of data macro bank 1 hi and a net of the status table. Iterations 9, 10, 12, 13 and 16 took 5.5 to 9 minutes each, where the routing stage's took one to two at the same counts, and M6 shorts were most of what was left (58 of 141 at iteration 12).

The stage's worst path at SS (-141.0 ps) starts at ``u_release/rel_entry[4]`` and ends at ``u_tracker/u_retry/head_ready``: the release entry through the status table (OA33x2 and AND5x2 outputs slewing at 159 and 144 ps), the displaced-line candidate logic and five levels of the retry buffer's wake logic, with the capture register clocked 68 ps before the launch. The retry buffer's wake on a new candidate (commit ``ab1d3ce``) feeds this path. The VT stage moved 1,860 cells to SLVT in its first pass and 216 more in five further passes, none of which changed the worst slack; it took 10 swaps back for hold and moved 3 cells to RVT. On the VT stage's database the worst path starts at ``u_release/rel_entry[7]`` and takes the same route into ``head_ready``; every logic cell on it is SLVT, its two flops are LVT, and the capture register is clocked 76 ps before the launch.

Macro edge stage
----------------

The first sign-off (below) failed the routing check on the VT stage's database, on the violation that the ECO stage's router left. Read on that database, the net ``u_tracker/_01779_`` runs on M3 from y 136.530 to 145.854 um on the track at x 228.393 um, 27 nm west of data macro bank 1 hi (x 228.420 um), and turns to M2 at its south end through a VIA23 whose M2 landing spans x 228.379 to 228.407 um, 13 nm from the macro's M2 obstruction against the 18 nm rule. The routing stage's violation beside bank 3 hi lay at the same x, on the same track. An M3 wire on that track keeps 18 nm from the macro; a via on it does not, since VIA23 lands with 14 nm along M2. The macros block M1 to M4 over their whole outline, and their widths (33.25 and 8.36 um) are not multiples of the 36 nm track pitch, so tracks of this kind stand beside several edges, and the router pays for them only at their vias. The floorplan is that of commit ``9a4f583`` in every run since, so runs kept_guides and m6_eco had the same tracks; their databases are no longer on the machine, and how often their routes used the tracks was not measured.

The new stage ``13_edges`` (``flow/macro_edges.tcl``, doc/flow.rst) lays an obstruction over every such track beside a macro edge that abuts no other macro, takes up the nets with an M2 or M3 shape within 18 nm of one and routes them again with every other wire kept. On this database it laid 19 obstructions:

* M3, VIA23 (track 27 nm out): the west edges of bank 1 hi and bank 3 hi, the order macro's west edge and tag way 3's east edge;
* M3, VIA34 (track 37 to 43 nm out, where VIA34's M4 landing comes within 24 nm): the east edges of bank 0 lo and bank 2 lo, the west edges of bank 1 lo, bank 3 lo, tag way 1 and tag way 3, and the order macro's east edge;
* M2, VIA23 (track 27 nm out): the north edges of the lower data macro row and the south edges of the four tag ways.

The west edges of bank 0 hi and bank 2 hi (track 29 nm out) abut bank 1 lo and bank 3 lo and get none. 81 nets had a shape on or beside an obstruction, most of them read data and write data of the data macros.

The first start (from 11:35, stopped about 12:04) stopped in the third iteration of its detailed route with DRT-1231: the scan enable pin of ``u_cxl_if.u_d2h_req.out_data[31]``, on net ``scan_enable_5_0_86``, which the stage had not taken up, had no access point. The stage now lists such a net and exits with status 3, and make starts it again with that net taken up too. The second start (12:08 to 12:31) was given the first start's net by that list, written by hand for this one start because the first start ran before the stage could write it. Its detailed router took 850 violations after the first iteration to 57, 36, 19, 19, 1, 1 and none at the eighth, in 14.4 minutes at 14 threads (peak 28.3 GB). The stage's extraction reads setup -131.2 ps at SS (TNS -6.65 ns against -6.71 ns), hold +2.6 ps at FF and +27.1 ps at SS, as on the VT stage's database. The final stage, the stream-out and ``make views-copy`` then ran from it: the LEF is unchanged, and the Liberty figures of the integration notes moved by at most 0.1 ps.

Sign-off of the VT stage's database
-----------------------------------

The first sign-off ran on the final database of the VT stage, after ``make views-copy``, each run with a folder of its own:

* ``signoff run signoff/txf.toml -D layout=build/flow/final --only lock,size,structure,equiv,rtl,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,goals --out build/signoff/layout -j 10`` from 08:11, at the configuration of commit ``4df9570``;
* ``--only gatesim`` (``--out build/signoff/gatesim``) and ``--only rebuilt`` beside it, and ``--only crossings`` after the crossing list was mended (commit ``18b317a``). A second run of routing, power, ir, clocks and goals was started at 09:12, because the first ran its jobs one at a time and spent 86 minutes in the constraint audits of shift and func at SS; it was stopped at 10:06 once the first had passed clocks, and every figure below is the first run's.

The first run ended at 10:25 after 7,894 s:

.. code-block:: text

   SIGNOFF FAIL txf (not signed off): 17 passed; failed: crossings, routing, goals; open: slack, electrical; not run: design, bench, coverage, mutants, gatesim, frozen, antenna, exceptions, rebuilt, levels, faults, record
   figures: synth_cells=91777 die_area_um2=58165 core_area_um2=56059 cell_area_um2=16462 wire_length_um=1.382e+06 power_mw=153.5 period_ns=0.9412 setup_slack_ns=-0.13124 hold_slack_ns=-0.039279 timed_endpoints=89934

The exceptions audit, the record check and the function checks were left out: the audit took 14,449 s in run dense_grid's record run, and the function checks ran on commit ``d761721``, whose RTL and bench this layout was built from.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock, size, structure, equiv, rtl, placement, grid, macros, corners, parasitics
     - pass (rtl 430 s, macros 1,233 s); rtl notes 3 of 62,216 compare points resting on 20,000 random cycles
   * - lvs, drc
     - pass (1,352 s and 1,478 s; the deck on 120 of the die's 600 windows)
   * - gatesim
     - pass, 24 of 24 items (612 s)
   * - rebuilt
     - pass, the committed LEF and both Liberty files
   * - crossings
     - failed on the configuration of commit ``4df9570``: 33 unlisted crossings from ``u_apb_bridge.complete_error``, and no match for ``u_apb_bridge.error_q``, because synthesis names the error register after the net that it drives since commit ``ab1d3ce``; passes, 6 of 6 items, with the entry of commit ``18b317a``
   * - slack
     - open, 31 of 36 items: setup -131.2 ps at SS on 185 of 43,657 endpoints (-6.74 ns); hold in func -2.1 ps at FF on 16 endpoints (``u_line_buffer/wr_data_q[233]`` into data macro bank 0 lo), met at SS and TT; hold in shift -39.3 ps at SS on 47 endpoints (``apb_pwdata[2]`` into ``u_apb_bridge.access_wdata[2]``), -17.0 ps at TT on 369 (``scan_in[6]`` into ``u_mac_pass/out_data[0]``), -34.2 ps at FF on 633 (``u_apb_bridge.request_q`` into ``u_apb_bridge.u_link_sync.stage1_q``)
   * - electrical
     - open, 7 of 13 items: slew over the limit at 856 pins at SS, 724 at TT and 830 at FF in both modes, worst 0.892 ns at SS at ``u_tracker/u_displace/_22567_/A1``; no load over its limit
   * - power, ir
     - pass: 153.5 mW at TT on the workload (SRAMs 113.9 mW, clock network 14.5 mW); static drop 2.03% (14.2 mV) on VDD and 2.39% (16.7 mV) on VSS, both at SRAM clock chain root buffers near (136.2, 195.2) um, against 3%
   * - clocks, sdc, constrained
     - pass (6,737 s, most of it the constraint audit of each mode, 41 minutes for shift at SS)
   * - routing
     - fail, 4 of 5 items: no open, no short, nothing above M7, and one M2 spacing violation between a pin of data macro bank 1 hi and ``u_tracker/_01779_`` at (228.413, 136.539) um, the one that the detailed router left
   * - goals
     - error: two goals read bench figures, and the run left out the bench

Against run kept_guides' VT stage (sign-off): setup -131.2 ps on 185 endpoints against -105.4 ps on 70, func hold -2.1 ps at FF against +8.1 ps, shift hold -39.3 / -34.2 ps at SS / FF against -67.2 / -49.1 ps, and 856 pins over the slew limit at SS against 1,443.

Sign-off of the final database
------------------------------

After the macro edge stage, the final stage and ``make views-copy`` (12:37), sign-off ran on the new final database, each run with a folder of its own:

* ``signoff run signoff/txf.toml -D layout=build/flow/final --only lock,size,structure,equiv,rtl,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,goals,bench --out build/signoff/edges -j 10`` from 12:38, at the configuration of commit ``74fe0fb``, which still held the pending row txf:routing;
* ``--only gatesim,rebuilt`` (``--out build/signoff/edges_gatesim``) beside it;
* ``--only routing,lvs,power,ir`` (``--out build/signoff/edges_layout``) from 13:41, because the first run again ran its jobs one at a time behind the constraint audits, with one core busy; its routing check found no violation and failed only on the pending row, which was then removed;
* ``--only routing`` (``--out build/signoff/edges_routing``) from 14:08, with the row removed.

The first run ended at 14:46 after 7,725 s:

.. code-block:: text

   SIGNOFF FAIL txf (not signed off): 20 passed; failed: routing; open: slack, electrical; not run: design, coverage, mutants, gatesim, frozen, antenna, exceptions, rebuilt, levels, faults, record
   figures: bench_lines_per_kcycle=503 bench_h2d_rsp_stall_cycles=371 bench_cycles=12210 bench_snoop_lines_per_kcycle=506 bench_park_peak=14 bench_h2d_req_stall_cycles=0 bench_packed_lines_per_kcycle=548 bench_buffers_4k_lines_per_kcycle=521 bench_snoop_latency_cycles=4 synth_cells=91777 die_area_um2=58165 core_area_um2=56059 cell_area_um2=16462 wire_length_um=1.382e+06 power_mw=153.5 period_ns=0.9412 setup_slack_ns=-0.13119 hold_slack_ns=-0.039657 timed_endpoints=89934

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - routing
     - pass, 5 of 5 items, in the run with the row removed (752 s): no violation, no open among 116,453 signal nets, no short, nothing above M7, nothing outside the die; the first run and the layout run read the same and failed only on the pending row (nothing failed under it)
   * - lvs, drc
     - pass (the deck on 120 of the die's 600 windows, as before)
   * - lock, size, structure, equiv, rtl, crossings, placement, grid, macros, corners, parasitics, clocks, sdc, constrained
     - pass (crossings 6 of 6; clocks, sdc and constrained 6,808 s)
   * - bench, goals
     - pass, 18 of 18 bench items in 179 s; the goals read 503 and 506 lines per 1,000 cycles and a die of 58,165 um2
   * - gatesim, rebuilt
     - pass, 24 of 24 items (447 s); the committed LEF and both Liberty files
   * - power, ir
     - pass: 153.5 mW at TT on the workload (SRAMs 113.9 mW, clock network 14.5 mW, registers 11.8 mW, logic 13.3 mW, leakage 2.1 mW); static drop 2.03% (14.2 mV) on VDD and 2.39% (16.7 mV) on VSS, as on the VT stage's database
   * - slack
     - open, 31 of 36 items: setup -131.2 ps at SS on 183 endpoints (-6.68 ns), from ``u_release/rel_entry[7]`` into ``u_tracker/u_retry/head_ready`` with the capture register clocked 76 ps before the launch; hold in func -2.1 ps at FF on 16 endpoints (``u_line_buffer/wr_data_q[233]`` into data macro bank 0 lo), met at SS and TT; hold in shift -39.7 ps at SS on 47 endpoints (``apb_pwdata[2]``), -17.2 ps at TT on 374 (``scan_in[6]``), -34.2 ps at FF on 633 (``u_apb_bridge.request_q`` into its link_clk synchronizer)
   * - electrical
     - open, 7 of 13 items: slew over the limit at 856 pins at SS, 724 at TT and 831 at FF in both modes, worst 0.866 ns at SS at ``u_tracker/u_displace/_22754_/A``; no load over its limit

Against the VT stage's database: the routing check's violation is gone, setup and func hold are the same to 0.1 ps on two endpoints fewer, shift hold moved by 0.4 ps at SS and 0.2 ps at TT, and the slew count moved by one pin at FF.

Own checks
----------

On the final database and netlist after the macro edge stage (``make xcheck-netlist``, ``scan-sim``, ``coupling`` and ``targets`` on sign-off's SS extraction and bench logs of the run above). Every figure equals that on the VT stage's final database but the coupling figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - four-state reset check of the final netlist (``make xcheck-netlist``)
     - pass, 30,022 samples of 17 control outputs
   * - scan shift (``make scan-sim``)
     - pass, all eight chains
   * - hold buffers and delay cells (``make cell-targets``)
     - pass, 4.71% of standard-cell area (7,045 hold buffers of 513.6 um2, 4,498 delay cells of 262.3 um2, 112,687 cells of 16,462.0 um2)
   * - SLVT share
     - pass, 19.74% of cells (22,246), 17.62% of area
   * - link_clk insertion at SS (``make clock-targets`` on sign-off's SS extraction)
     - fail, 368.9 ps at the tag way 1 read clock over all 18,206 sinks, 354.9 ps over the 18,188 unscheduled sinks (mean 313.7 ps), against 350 ps; FF 251.9 ps
   * - link_clk skew at SS
     - pass, 73.6 ps (281.3 to 354.9 ps)
   * - mac_clk insertion at SS
     - fail, 368.3 to 372.8 ps against the window of 300 to 350 ps (run kept_guides: 337.8 to 350.7 ps); FF 269.6 ps
   * - mac_clk skew at SS
     - pass, 4.6 ps
   * - scheduled offsets
     - fail, largest deviation 10.1 ps (tag way 1 read clock, within 15 ps), largest offset 123.1 ps (tag way 0 write clock, against 120 ps); FF: largest deviation 46.3 ps
   * - snoop latency and line rates (``make bench-targets`` on the bench logs of the function run on commit ``d761721``)
     - pass, 4 cycles; 503 and 506 lines per 1,000 cycles (bench logs of the sign-off run above)
   * - pass-through coupling (``make coupling``)
     - fail, see below

The mac_clk registers are clocked about 25 ps later than on run kept_guides, at a skew of 4.6 ps. The tree stage's placement estimate read 338.9 to 341.0 ps; where the routed tree lost the time was not traced.

``make coupling`` and ``scripts/pass_through_layers.tcl`` on the final database read:

.. code-block:: text

   REPORT total parallel run: 106940.2 um over 61229 net pairs, M2 460.6, M3 2027.4, M4 10417.6, M5 4430.0, M6 85373.3, M7 4231.3
   FAIL mac_clk beside link_clk: 1996 nets over 29 um, worst 487.9 um, total 106940.2 um
   pass_through_layers: wire 180810 um on M2 to M7, M6+M7 93.7%: M2 516 um 0.3%, M3 840 um 0.5%, M4 6350 um 3.5%, M5 3733 um 2.1%, M6 165190 um 91.4%, M7 4181 um 2.3%

The ECO stage kept the pass-through on M6 and M7 as the routing stage did, and the coupling figures stayed within 2% of the routed database's.

Not run and open
----------------

The exceptions audit (14,449 s in run dense_grid's record run), the record check, frozen, antenna, levels and faults were not run on this layout, so ``runs/signoff.csv`` still holds run dense_grid's record. The function checks design, coverage and mutants ran on commit ``d761721``, whose RTL and bench this layout's synthesis read; the bench ran again in the sign-off of the final database. Open: slack, electrical, the pass-through coupling rule, the link_clk and mac_clk insertion targets, the tag way 0 write clock offset and the cell count, with their figures in ``signoff/pending``.
