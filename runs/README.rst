Runs
====

Each run below was made with the stage scripts of its time and decided something about the flow or the floorplan. Figures are at SS for setup (func mode, placement parasitics, 5% derates, 10% on the SRAMs; ideal clocks before the clock tree and propagated after it) and at FF for hold, from the stage summary of the last stage reached. Hold is left to the repair after the clock tree, so the hold figures before it are for reference only. Overflow is the sum of the overflow in the global router's congestion report of the placed design (M2 to M7), with the clock nets left out until their trees are built. Runs sliced_pass and leaf_gates were routed: their DRC count is the detailed router's, their slack is sign-off's (extracted, each corner alone) and their overflow is that of their own global routing, clocks included. Area is standard-cell area without taps. The SRAMs have a typical view only, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 9 9 9 9 8 12

   * - Run
     - RTL cells
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - enable_net
     - 71,480
     - 5_gpl, stopped
     -
     -
     -
     -
     - not run
     -
   * - column_overlap
     - 71,480
     - 7_dpl, failed
     -
     -
     -
     -
     - not run
     -
   * - first_placement
     - 71,480
     - 7_dpl
     - -0.5
     - -1
     - -14.6
     - 7,574
     - not run
     - 11,143
   * - spread_placement
     - 89,596
     - 6_scan_stitch
     - -3,831.5
     - -7,161,284
     - -12.2
     -
     - not run
     - 14,537
   * - placed
     - 89,596
     - 7_dpl
     - 0.2
     - 0
     - -13.8
     - 1,381
     - not run
     - 14,446
   * - refetch_placed
     - 96,605
     - 7_dpl
     - -39.5
     - -282
     - -13.7
     - 21,073
     - not run
     - 15,407
   * - first_pass
     - 89,596
     - 8_cts, global routing stopped
     - -314.7
     - -79,983
     - -128.0
     - not measured
     - not run
     - 15,244
   * - balanced_tree
     - 96,605
     - 8_cts (database of refetch_placed)
     - -267.2
     - -214,120
     - -92.5
     - not measured
     - not run
     - 16,280
   * - sliced_placed
     - 96,605
     - 7_dpl
     - -20.1
     - -269
     - -8.4
     - 46
     - not run
     - 15,265
   * - sliced_pass
     - 96,605
     - final, GDS (REPAIR=0)
     - -501.7
     - -840,600
     - -246.9
     - no report
     - 4
     - 16,198
   * - leaf_gates
     - 96,605
     - final, GDS (GRT_REPAIR=0, ECO=0)
     - -743.1
     - -548,800
     - -109.9
     - no report
     - 4
     - 17,554
   * - upper_grid
     - 96,605
     - 9_grt
     - -208.4
     - -37,490
     - -8.5
     - 57
     - not run
     - 18,075
   * - registered_enables
     - 91,869
     - 9_grt, before repair
     - -64.1
     - -1,653
     - -55.7
     - 330
     - not run
     - 17,039
   * - trunk_tree
     - 91,869
     - 10_route probe, unrepaired
     - -167.2
     - -46,960
     - -40.5
     - 0
     - 0
     - 15,626
   * - trunk_chains
     - 91,869
     - 8_cts
     - -24.5
     - -67
     - -36.3
     - 330
     - not run
     - 15,658
   * - rail_halo
     - 91,856
     - final, whole sign-off
     - -152.5
     - -32,000
     - -38.4
     - not logged
     - 0
     - 15,669
   * - release_1_0
     - 91,856
     - final, release and record sign-off (SIGNOFF FAIL)
     - -152.5
     - -31,558
     - -38.2
     - not logged
     - 0
     - 15,669
   * - eco_reroute
     - 91,856
     - 11_eco, stopped after routing
     - -42.2
     - -929
     - 3.0
     - not logged
     - 0
     -
   * - eco_routed
     - 91,856
     - final, partial sign-off
     - -135.2
     - -5,699
     - -4.6
     - not logged
     - 0
     - 16,002
   * - ir_layers
     - 91,856
     - drop analysis of release_1_0
     -
     -
     -
     -
     -
     -
   * - dense_grid
     - 91,856
     - 12_vt, GDS
     - -83.8
     - -1,831
     - -7.1
     - 136
     - 0
     - 16,199
   * - kept_guides
     - 91,856
     - 12_vt, GDS
     - -105.4
     - -4,969
     - 8.1
     - 136
     - 0
     - 16,192
   * - m6_capacity
     - 91,856
     - 10_route
     - -144.7
     - -56,454
     - -25.2
     - 136
     - 0
     -
   * - m6_eco
     - 91,856
     - 11_eco
     - -114.7
     - -7,835
     - 5.3
     - 136
     - 0
     -
   * - park_admission
     - 91,790
     - 13_edges, GDS
     - -131.2
     - -6,682
     - -2.1
     - 0
     - 0
     - 16,462
   * - late_gates
     - 92,547
     - 10_route
     - -139.7
     - -37,236
     - -35.9
     - 0
     - 1
     -

The runs that stopped or failed have no figures for their last stage. The first two and the first placement used the RTL of the first synthesis, before the displacement table was added, in an outline of 270.162 x 180.090 um. Run refetch_placed uses the outline of Implementation flow, section Outline, and the runs between use the 285.552 x 190.350 um outline of the RTL before rule 11. The clock tree attempts on run placed's database are recorded in Clock tree attempts, and the pass after placement in First pass after placement. Run balanced_tree is the sixth clock tree attempt (Clock tree attempts, section Balancing after the tree), run sliced_placed the first placement with the data buffer sliced by bit (Placement with the data buffer sliced by bit), run sliced_pass the first routed pass (Pass to routing on the sliced floorplan), and run leaf_gates the seventh clock tree attempt on the same placement, taken to routing (Clock gates at the leaves). The slack of run leaf_gates is sign-off's, from a partial run on its routed database.

Run upper_grid is the grid to M9, the macro row gap and the repair on global routes on run leaf_gates' netlist (Grid to M9, macro row gap and repair on global routes); its slack and hold are those of its global routes after the repair. Run registered_enables is the first layout of the current RTL (Registered gate enables and queue depth 8), with the figures of its global routes before repair. Runs trunk_tree and trunk_chains build the link_clk and mac_clk trees by hand on run registered_enables' placement (Hand-built clock trunks). The figures of run trunk_tree are those of a probe that routed its tree stage globally with the trunks' wire rule taken off, since the stage's own global routing did not finish with it, and then detail-routed it with no repair; its slack is sign-off's, from a partial run, and its overflow is that of the probe's global routes. Run trunk_chains' figures are those of its tree stage. Run rail_halo (The whole flow and sign-off on the current scripts) is the current scripts from synthesis to GDS with the SRAM grid's top halo at 1.8 um, no ECO, and a whole sign-off run (SIGNOFF FAIL); its slack and hold are sign-off's; its global route log holds no overflow figure, and the router wrote no congestion report. Run release_1_0 (Release 1.0) is the same scripts built again from an empty build folder, and it repeats run rail_halo exactly; it is version 1.0, and its figures are those of the flow's own extraction at 10_route, which sign-off's equals on the worst paths. Run eco_reroute (The ECO stage with a whole detailed route from the guides) is the ECO stage on run release_1_0's routed database; its slack and hold are those of its repairs before the route, and its database was lost before it was timed. Run eco_routed (The ECO stage taken to GDS and timed by sign-off) repeats it and is timed by a partial sign-off run; its slack and hold are sign-off's. Run ir_layers (Static drop by layer) is the drop analysis of run release_1_0's final database with groups of layers made lossless or scaled. Run dense_grid (The denser upper grid and spread chain roots) is the current scripts from the power grid stage on, through the ECO and VT stages to GDS; its setup slack and TNS are sign-off's on the VT stage's database (the flow's extraction reads -83.8 ps and -1,849 ps), its hold is sign-off's at FF on the same database, and its overflow is the placed database's. Run kept_guides (Routed guides kept through the ECO stage, repeater lines on the test clock legs) is the scripts of commit ``0c98b4c`` built again from an empty build folder on a new machine; up to the routed database it repeats run dense_grid to the figure, its first ECO attempt stopped at the legalisation check, and the second went on through the VT stage to GDS; its setup slack, TNS and hold are sign-off's on the VT stage's database, from a partial run. Run m6_capacity (The global router's capacity on M6 and M7) takes run kept_guides' tree stage database through global routing and routing with M6 and M7 derated by 0.05; its figures are those of the routed database (flow's extraction), before any ECO stage. Run m6_eco (The M6 and M7 derating from an empty build folder, and a hold repair in both modes) builds the same scripts from an empty build folder on a new machine, repeats run m6_capacity to the figure and adds the ECO stage; its figures are the ECO stage's summary (flow's extraction), and its overflow is that of run m6_capacity's placement, which it repeats. Run park_admission (The mended snoop admission, PARK.PEAK, displaced-line candidate and APB link reset, with the pass-through held to M6 and M7) lays out the RTL of commit ``ab1d3ce`` from an empty build folder with the pass-through typed for the global route, through the ECO, VT and macro edge stages to GDS; its setup slack, TNS and hold are sign-off's on the final database after the macro edge stage, from a partial run, and its DRC figure is that stage's detailed router's, which sign-off's routing check confirms.

Run late_gates is the current RTL and stage scripts; its row gives the flow's own summary of its routed database (second pass), before the ECO stage, whose hold repair has not run (runs/late_gates.rst).

The stages of runs leaf_gates and release_1_0 are timed against their sign-off in Timing correlation with sign-off, with a wire model fitted to sign-off's extraction on run leaf_gates.

``runs/signoff.csv`` holds the figures of the whole sign-off run on the ECO stage's final database of run dense_grid (scripts of commit ``d26f21a``, before the VT stage), written by ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``). A later run's record check compares its figures with them; the VT stage's database differs from them in setup slack by more than the check allows, so the next whole sign-off run has to record again.
