Run kept_guides: routed guides kept through the ECO stage, repeater lines on the test clock legs
==============================================================================================

Run kept_guides is the stage scripts of commit ``3aaefb3`` from synthesis on, built from an empty build folder on a new machine; it reached the ECO stage. Up to the routed database its scripts do the same as those of run dense_grid; the ECO stage differs in two ways, each from a cause that run dense_grid's record names.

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

The stage's repairs then ran as on run dense_grid: repair_design found 700 slew violations and inserted 227 buffers, the setup repair took the worst from -164.7 to -72.0 ps (1,284 cells resized, 1,146 of them to another threshold voltage, 11 buffers, 13 endpoints left), and the hold repair inserted 3,167 hold buffers (1.3% more cell area) to the 10 ps margin. Legalisation moved 6,697 cells (largest move 34.5 um), and ``check_placement`` then failed with one overlap and one padding fault (DPL-0033), so the stage stopped before its global routing and wrote no database. A copy of the stage that ends at that check with ``check_placement -verbose``, run on the same routed database, named the fault: ``u_mac_clk_mux_u_mux_scan_delay_2``, the BUFx2 delay stage that the leg balance appends, overlaps the mac_clk root mux ``u_mac_clk_mux.u_mux``, on whose origin it had been laid; legalisation reported every move a success and left it there. The stage locks through legalisation every cell whose name and master it held before the repairs; the leg rebuild had removed the tree stage's stages 1 to 3 of that leg and the balance had then laid a new stage 2, of the same name and master as the removed one, so it was locked where it had been laid. A second copy with the stage laid 2 um above the mux failed the same check on the same cell, now not aligned to a site (DPL-0006), which confirms that legalisation never moved it. The stage now locks a cell only if its master, location and orientation are all as before; that fix has not run yet.

Slew on the routed database
---------------------------

A probe on ``10_route.odb`` with its extraction listed every net with a load pin over the 320 ps limit at SS: 653 nets (run dense_grid's sign-off on the VT stage's database: 617). Their half-perimeter spans have a median of 104 um, and 618 of them span 50 um or more. 350 are driven by a BUFx3 from the placement repair (``place*``), 337 of those with one load, median span 109 um and median slew 481 ps, 293 of them under 640 ps; 197 of the 653 nets lie in the pass-through (``u_mac_pass``), whose flops stand 280 um apart on the west and east core edges, and the placement repair's buffers between them stand at the edges of the macro field. Strong drivers also miss: ``load_slew27184``, a BUFx16f, reads 1.592 ns on a single load 116 um away, so on such nets the wire that the router laid, not the driver, sets the slew. The worst nets are a scan enable buffer (2.749 ns, three loads over 182 um), the test_mode buffer (1.815 ns, nine loads over 457 um) and a logic inverter with seven loads over 401 um (2.047 ns). The fix that this points to is a driver of twice the strength or more on the single-load buffers and the upper layers for the long nets; it is not made in this run.
