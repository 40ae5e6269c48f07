Run kept_guides: routed guides kept through the ECO stage, repeater lines on the test clock legs
==============================================================================================

Run kept_guides is the stage scripts of commit ``3aaefb3`` from synthesis on, built from an empty build folder on a new machine; its ECO stage stopped at legalisation, and with the lock fix of commit ``0c98b4c`` the ECO and VT stages then took it to GDS. Up to the routed database its scripts do the same as those of run dense_grid; the ECO stage differs in two ways, each from a cause that run dense_grid's record names.

Changes of this run
-------------------

* Guides. On run dense_grid the ECO stage's setup repair read -72.0 ps on the routed parasitics of the nets that it left alone, and the stage then gave every net new global routes: the flow's extraction of the new routes read -132.4 ps, and sign-off agreed. The stage now keeps the global route guides and the pins of every signal net as it reads the routed database, and after its global routing gives each net whose pins are the same and whose cells are neither new, resized nor moved its routed guides back, so that the detailed router lays it where it lay.
* Test clock legs. On run dense_grid shift hold missed by 85.0 ps at SS and 69.6 ps at FF because the link_clk mux's scan_clk input hung on the port buffer's wire, about 200 ps at both corners, against the apb_clk leg's chain of BUFx2, 19 ps a stage at SS and 9.3 ps at FF. The stage now builds the link_clk and mac_clk legs as lines of BUFx12f repeaters, balances the two within 10 ps at SS, and gives the apb_clk chain the length whose larger miss of link_clk, at SS or FF, is the smaller.

Stages
------

Every stage summary up to the routed database equals run dense_grid's to the figure (placement parasitics at SS for setup and FF for hold up to the global routes, the flow's extraction with sign-off's rules after routing):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary
     - Ended (UTC)
   * - synthesis
     - ORFS synthesis of the RTL at descriptor queue depth 8, 6 minutes
     - 19:24
   * - 5_gpl
     - 95,592 cells, setup -250.0 ps, hold FF -13.6 ps
     - 19:42
   * - 7_dpl
     - setup -1.0 ps, hold FF -9.7 ps
     - 20:02
   * - 8_cts
     - 104,173 cells, setup -25.2 ps (TNS -0.07 ns), hold FF -36.8 ps; link_clk 287.4 to 338.9 ps, mac_clk 337.6 to 339.6 ps
     - 20:46
   * - 9_grt
     - setup -60.4 ps (TNS -3.47 ns), hold FF -34.7 ps
     - 21:42
   * - 10_route
     - setup -164.7 ps (TNS -63.75 ns), hold FF -39.1 ps, SS -46.5 ps; 1,463,987 um of wire, as on run dense_grid layer by layer
     - 23:06

The detailed router took 69.3 minutes at 14 threads (peak memory 26.4 GB), and the global route stage 56 minutes.

Parasitics at the fast corner
-----------------------------

The stage scripts read each extraction once, with ``read_spef`` and no corner, in a session with the slow and fast corners loaded. On the routed database (``10_route.odb`` and ``10_route.spef``), a session that read the SPEF once read hold at FF as -39.1 ps and one that read it once for each corner (``read_spef -corner slow`` and ``-corner fast``) -39.2 ps, with setup at SS -164.7 ps in both; the APB bridge's worst hold endpoints differed by 0.6 ps. The single read therefore serves both corners here, and it does not explain the 11 ps by which the ECO stage's closing summary of run dense_grid misjudged hold at FF.

Test clock legs on the global routes
------------------------------------

A harness that runs the stage's new steps alone (guide store, test legs, legalisation and guide restore; no repair and no routing) on ``9_grt.odb`` with placement estimates gave these mean scan_clk arrivals of each domain's registers in test mode:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Legs
     - link_clk SS / FF (ps)
     - mac_clk SS / FF (ps)
     - apb_clk SS / FF (ps)
   * - as built by the tree stage
     - 693.2 / 428.1
     - 780.1 / 432.8
     - 577.4 / 274.3
   * - link_clk: 3 x BUFx12f over 324.6 um; mac_clk: 2 x BUFx12f over 360.2 um; apb_clk: 17 BUFx2 (from 21)
     - 446.3 / 255.2
     - 437.7 / 265.3
     - 463.0 / 225.0

The apb_clk domain still misses link_clk by +16.7 ps at SS and -30.2 ps at FF. Its chain and its short tree slow down 2.1 times from FF to SS with the derates, and the link_clk path 1.75 times; of BUFx2, HB1xp67, BUFx4 and BUFx12f in L, R and SL the least ratio in the Liberty tables is 1.62 (BUFx12f in SL, at one table point), 1.79 with the derates, so no chain of these cells matches link_clk at both corners. Of the 107,969 signal nets, 107,809 kept their guides in the harness; the others are the legs' nets, the nets of the five cells that legalisation moved, and the nets of the removed stages.

ECO stage
---------

Test clock legs on the routed parasitics (the routed extraction over placement estimates, the changed nets estimated), from the stage's log:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Legs
     - link_clk SS / FF (ps)
     - mac_clk SS / FF (ps)
     - apb_clk SS / FF (ps)
   * - as routed
     - 603.9 / 360.3
     - 784.0 / 427.3
     - 560.0 / 257.4
   * - link_clk: 2 x BUFx12f; mac_clk: 2 x BUFx12f and one BUFx2 delay stage; apb_clk: 19 BUFx2 (from 21)
     - 464.5 / 265.2
     - 470.5 / 278.7
     - 497.0 / 235.9

The lines took link_clk from 603.9 to 460.6 ps and mac_clk from 784.0 to 452.7 ps at SS; mac_clk then took one delay stage (17.8 ps) to meet link_clk. The apb_clk domain is left 32.5 ps late at SS and 29.3 ps early at FF, the nearest that a chain of BUFx2 comes to link_clk at both corners. On run dense_grid it stood 134.8 ps late at SS at the reference register and 108 ps early at FF at the synchronizer that it feeds.

The stage's repairs then ran as on run dense_grid: repair_design found 700 slew violations and inserted 227 buffers, the setup repair took the worst from -164.7 to -72.0 ps (1,284 cells resized, 1,146 of them to another threshold voltage, 11 buffers, 13 endpoints left), and the hold repair inserted 3,167 hold buffers (1.3% more cell area) to the 10 ps margin. Legalisation moved 6,697 cells (largest move 34.5 um), and ``check_placement`` then failed with one overlap and one padding fault (DPL-0033), so the stage stopped before its global routing and wrote no database. A copy of the stage that ends at that check with ``check_placement -verbose``, run on the same routed database, named the fault: ``u_mac_clk_mux_u_mux_scan_delay_2``, the BUFx2 delay stage that the leg balance appends, overlaps the mac_clk root mux ``u_mac_clk_mux.u_mux``, on whose origin it had been laid; legalisation reported every move a success and left it there. The stage locks through legalisation every cell whose name and master it held before the repairs; the leg rebuild had removed the tree stage's stages 1 to 3 of that leg and the balance had then laid a new stage 2, of the same name and master as the removed one, so it was locked where it had been laid. A second copy with the stage laid 2 um above the mux failed the same check on the same cell, now not aligned to a site (DPL-0006), which confirms that legalisation never moved it. The stage now locks a cell only if its master, location and orientation are all as before (commit ``0c98b4c``), and with that fix it ran again on the same routed database (below).

Slew on the routed database
---------------------------

A probe on ``10_route.odb`` with its extraction listed every net with a load pin over the 320 ps limit at SS: 653 nets (run dense_grid's sign-off on the VT stage's database: 617). Their half-perimeter spans have a median of 104 um, and 618 of them span 50 um or more. 350 are driven by a BUFx3 from the placement repair (``place*``), 337 of those with one load, median span 109 um and median slew 481 ps, 293 of them under 640 ps; 197 of the 653 nets lie in the pass-through (``u_mac_pass``), whose flops stand 280 um apart on the west and east core edges, and the placement repair's buffers between them stand at the edges of the macro field. Strong drivers also miss: ``load_slew27184``, a BUFx16f, reads 1.592 ns on a single load 116 um away, so on such nets the wire that the router laid, not the driver, sets the slew. The worst nets are a scan enable buffer (2.749 ns, three loads over 182 um), the test_mode buffer (1.815 ns, nine loads over 457 um) and a logic inverter with seven loads over 401 um (2.047 ns). The fix that this points to is a driver of twice the strength or more on the single-load buffers and the upper layers for the long nets; it is not made in this run.

ECO stage, second attempt
-------------------------

``make gds`` with the scripts of commit ``0c98b4c`` on the same routed database (``10_route.odb`` unchanged, so the stage's inputs differ only in ``flow/eco.tcl``). Up to the repairs the stage repeated the first attempt to the figure: the same test legs and arrivals, the same chains, 700 slew violations and 227 buffers, setup -72.0 ps after the setup repair on its own estimates, 3,167 hold buffers. Legalisation moved 6,698 cells (largest move 34.5 um) and ``check_placement`` passed. 12,860 nets had new or changed pins and took new global routes; 100,323 kept their routed guides. The detailed router ended with no violation after 77.9 minutes at 14 threads (peak 33.2 GB, with two global routing probes beside it for the first 40 minutes), with 1,469,703 um of wire. The stage summaries (the flow's extraction with sign-off's rules) read:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Database
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Hold SS (ps)
   * - ``10_route``
     - -164.7
     - -63,754
     - -39.1
     - -46.5
   * - ``11_eco``
     - -168.1
     - -14,627
     - +4.5
     - +20.0
   * - ``12_vt`` (1,868 cells changed flavour, 17.83% SLVT)
     - -105.4
     - -4,969
     - -0.0
     - +23.8

The worst routed path of the ECO stage is ``u_tracker/t1_set[1]`` to ``u_tracker/t2_addr[49]``: the BUFx10 ``u_tracker/place22598`` drives 56 loads over a 66 um pin box on 185 um of wire (187 um before the stage), and its farthest load reads 231 ps of wire and cell delay. Keeping the guides took setup TNS from -63.8 to -14.6 ns; the worst path still reads about 100 ps worse than the repair's estimate, on nets that the router lays at about 1.7 times their span (runs/m6_capacity.rst).

Sign-off on the VT stage's database
-----------------------------------

``signoff run signoff/txf.toml -D layout=build/flow/final --only lock,rebuilt,lvs,drc,routing,parasitics,slack,electrical,power,corners --out build/signoff/eco2 -j 5`` after ``make views-copy``, beside the routing stage of run m6_capacity. The exceptions audit, the IR check and the function checks were not run. Lock, rebuilt, LVS (2,814 s), DRC (3,256 s, 120 of 600 windows), parasitics, corners and power passed; the routing check had not ended when this record was written.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run dense_grid, VT stage
     - This run, VT stage
   * - setup, func, SS
     - -83.8 ps on 116 endpoints, -1.83 ns
     - -105.4 ps on 70 endpoints, -4.97 ns
   * - hold, func, FF / TT / SS
     - -7.1 ps on 31 / met / met
     - +8.1 / +18.6 / +32.7 ps, met
   * - hold, shift, SS
     - -85.0 ps on 687 endpoints
     - -67.2 ps on 640 endpoints, -6.45 ns (``apb_pwdata[24]`` into the APB bridge)
   * - hold, shift, FF
     - -69.6 ps on 1,946 endpoints
     - -49.1 ps on 1,195 endpoints, -26.67 ns (``scan_in[6]`` into ``u_mac_pass/out_data[0]``)
   * - hold, shift, TT
     - not recorded
     - -44.5 ps on 651 endpoints
   * - slew at SS / TT / FF
     - 1,647 / 1,307 / 1,311 pins
     - 1,443 / 1,217 / 1,289 pins, worst 1.595 ns at ``wire27182/A``

Func hold is met at every corner, which no earlier run reached. The shift hold misses that remain start at input ports, whose input delay in shift mode is taken from an early link_clk register's scan_clk arrival. At FF the worst, ``scan_in[6]`` into ``u_mac_pass/out_data[0]``, has that reference at 276.5 ps and the mac_clk register's scan_clk at 370.8 ps, after the root mux at 170.4 ps and four trunk and middle stages, so the three HB1xp67 stages that the tree stage put on the path for hold (``scan_hold_*``) leave it 49.1 ps short. The stage's own leg figures had put the mac_clk registers' mean at 278.7 ps at FF, against link_clk's 265.2 ps; this sink reads 92 ps later than that mean on the routed tree, which has not been looked into. The stage repairs hold with the func constraints only, so no path from a shift-mode input is repaired. The fix that this points to is a hold repair with the shift constraints after the func one; it is not made in this run.

Own checks on the VT stage's database
-------------------------------------

``make scan-sim SCAN_DB=build/flow/final.odb`` shifted 3,047 bits through each of the eight chains with no mismatch (900 s). ``make cell-targets`` and ``make clock-targets TARGET_SPEF=build/signoff/eco2/parasitics/SS.spef`` (sign-off's SS extraction of the run above) read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Run dense_grid, VT stage
     - This run, VT stage
   * - hold buffers and delay cells, at most 10% of cell area
     - 3.98%
     - 3.93% (5,169 hold buffers, 4,461 delay cells), pass
   * - SLVT share, at most 25% of cells
     - 17.77%
     - 17.83%, pass
   * - link_clk insertion at SS, at most 350 ps
     - 367.9 ps at the tag way 1 read clock, 358.1 ps over the unscheduled sinks
     - 366.9 ps at the tag way 1 read clock, 361.3 ps over the 18,183 unscheduled sinks (mean 312.6 ps), fail
   * - link_clk skew at SS, at most 80 ps
     - 78.4 ps
     - 80.1 ps (281.2 to 361.3 ps), fail
   * - mac_clk insertion at SS, 300 to 350 ps
     - 347.8 to 361.9 ps
     - 337.8 to 350.7 ps, fail by 0.7 ps
   * - mac_clk skew at SS, at most 80 ps
     - 14.1 ps
     - 12.9 ps, pass
   * - scheduled offsets, within 15 ps of the schedule and 120 ps of the mean
     - largest deviation 10.1 ps, tag way 1 write clock at -122.0 ps
     - largest deviation 9.3 ps, tag way 1 write clock at -122.2 ps against its -120 ps, fail

The bench targets were not run, since the RTL and bench are unchanged.

.. image:: kept_guides.png
   :alt: layout of run kept_guides' final database after the ECO and VT stages
