Hand-built clock trunks
=======================

Runs trunk_tree and trunk_chains build the link_clk and mac_clk trees by hand (Flow, section Clock trees) on the placement of run registered_enables: the current RTL (commit ``693bfd8``, 91,869 cells after synthesis), the floorplan and grid of commit ``9a4f583``. Placement is repeated exactly: run trunk_chains placed again from synthesis with the stage scripts of commit ``6d4e431`` and gave the same summary and overflow as run registered_enables (setup -56.7 ps at SS, overflow 325 horizontal and 5 vertical).

Tree stage
----------

Run trunk_tree used the tree stage with a rule of double width and spacing on the trunk nets and the express chains, and with the order macro at -120 ps in the Skew schedule (commit ``5f65b6d``, the stage as run before its procedures were merged into ``flow/clock_procs.tcl``). Run trunk_chains uses the stage of commit ``6d4e431``: no wire rule, express chains chosen by length, and the order macro at -50 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement parasitics, SS; hold at FF)
     - run registered_enables (tree builder)
     - run trunk_tree
     - run trunk_chains
   * - link_clk registers (ps)
     - 464.8 to 570.3, mean 537.2
     - 291.9 to 330.7, mean 310.5
     - 308.2 to 350.2, mean 331.0
   * - mac_clk registers (ps)
     - 376.2 to 396.2, mean 387.3
     - 340.9 to 343.0, mean 341.8
     - 340.9 to 343.1, mean 341.8
   * - clock pin slew, link_clk / mac_clk (ps)
     -
     - 46.2 / 15.2
     - 46.2 / 15.2
   * - largest SRAM offset deviation (ps)
     -
     - 10.4 (order macro aside, at -48 against -120)
     - 12.2
   * - setup after the stage's repair (ps), TNS (ns)
     - -55.4, -0.28
     - -22.8, -0.10
     - see below
   * - hold at FF (ps)
     - -57.4
     - -33.7
     - see below
   * - cells after the stage
     - 117,049
     - 103,080
     - see below

Both hand-built trees have 38 link_clk taps, 203 middle buffers, 472 leaf buffers and 1,743 copies of the 123 clock gates, and 4 mac_clk taps, 8 middle buffers and 128 leaf buffers. No balancing chain was needed on link_clk. Without the wire rule the link_clk registers come about 20 ps later (294.1 to 336.2 ps, mean 317.0 ps, before the SRAM chains). The scan hold delay cells number 3,845 in run trunk_tree, against 13,765 in run registered_enables.

The worst setup paths of run trunk_tree after the stage run from the retry buffer into the T2 table state (-22.8 ps) and from the ``line_ready`` port into the line register (-6.2 ps). Hold at FF is led by the mac_in inputs (-33.7 ps), whose port budget counts from the mean mac_clk register arrival with a minimum input delay of 0.

The order macro stands about 280 um from the link_clk root mux. Behind an unbuffered 280 um wire its single-stage chain arrived 164 ps after its root buffer (hand-built tree on the placement of run leaf_gates); four express stages arrive 134 ps after it, at -48 ps against the register mean, which is the reason for its row of -50 ps in the Skew schedule. In run trunk_chains' first form (commit ``44dc4d0``) the express choice followed the stage spacing, and two bank chains between 120 and 160 um long swung for six rounds between three express stages, 30 ps early, and four plain ones, 48 ps late. That run's database was not written, because its stage script was edited while the stage ran, and it is not counted.

Global routing
--------------

With the wire rule on the trunk nets and express chains, global routing of run trunk_tree had not finished after 95 minutes and was stopped. Its log shows the router taking the rule off trunk nets one at a time (GRT-0273), and the installed router restarts its whole overflow loop after each. The rule is therefore gone from the stage.

A probe routed run trunk_tree's tree stage globally with the rule taken off its 77 nets and the stage's own settings (``flow/global_route.tcl`` without repair). Global routing took 1,623 s and used all 30 rounds against overflow, and ended with no overflow on any layer. On its parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS; hold at FF)
     - tree stage, placement parasitics
     - global routes, rule taken off
   * - link_clk registers (ps)
     - 291.9 to 330.7, mean 310.5
     - 319.3 to 363.7, mean 340.5
   * - mac_clk registers (ps)
     - 340.9 to 343.0, mean 341.8
     - 391.4 to 396.3, mean 394.1
   * - setup (ps), TNS (ns)
     - -22.8, -0.10
     - -68.5, -4.48
   * - hold at FF (ps)
     - -33.7
     - -36.2

On the global routes every SRAM pin is early against the later register mean: the bank chains by 8 to 31 ps, the order macro by 12 ps, the tag write clocks by 25 to 31 ps and the tag read clocks by 17 to 31 ps. The worst setup path runs from the T1 table address to the T2 table entry through about 900 ps of the displaced-line table's compare logic, launched at 347.4 ps and captured at 278.4 ps (the early derate of 0.95 on a 293 ps clock, with 24.9 ps of common path credit).

Both clocks miss their insertion targets on the global routes: link_clk's latest register is 13.7 ps over 350 ps, and mac_clk lies 44 ps above its 300 to 350 ps window, with the root delay buffers already at none. The tree stage's estimate reads 30 ps (link_clk) and 52 ps (mac_clk) early against the global routes.

Run trunk_chains reached the same on its own global routes (``make grt`` with the stage of commit ``6d4e431``; figures before the repair). Without the two root delay buffers that run trunk_tree's mac_clk tree took, mac_clk lands inside its window, and the chains, tuned without the length-dependent swing, stay nearer their rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, global routes before repair)
     - run trunk_tree (probe)
     - run trunk_chains
   * - link_clk registers (ps)
     - 319.3 to 363.7, mean 340.5
     - 318.7 to 370.9, mean 343.2
   * - mac_clk registers (ps)
     - 391.4 to 396.3 (two root delay buffers)
     - 340.2 to 343.3 (none)
   * - largest SRAM offset deviation (ps)
     - 31.1
     - 20.1 (tag way 0 read clock); 12.1 next
   * - setup (ps), TNS (ns)
     - -68.5, -4.48
     - -83.6, -3.21
   * - hold at FF (ps)
     - -36.2
     - -35.9

link_clk's latest register stands 20.9 ps over the 350 ps insertion target in run trunk_chains. Run trunk_mac (commit ``d5e3fc2``: a centre buffer for each arm of the mac_clk trunk and BUFx12f port buffers in SL) brings link_clk to 298.8 to 340.8 ps at the tree stage, 9.4 ps earlier than run trunk_chains, and mac_clk to 338.0 to 340.2 ps. On its global routes before repair link_clk reads 310.3 to 357.1 ps (mean 333.2 ps), 13.8 ps earlier at the latest register than run trunk_chains and 7.1 ps over the target, mac_clk 340.7 to 345.0 ps, the largest SRAM offset deviation is 20.4 ps (tag way 0 read clock, 10.7 ps next), and setup reads -62.7 ps (TNS -2.11 ns) with hold at -36.7 ps at FF.

Detailed routing of the probe
-----------------------------

The probe's global routes of run trunk_tree were detail-routed with the routing stage (``flow/detail_route.tcl``, 14 threads), with no repair after the tree stage and no ECO. The router ended with no violation after 75 minutes (peak memory 24.1 GB), with 1,423,000 um of wire and 1,466,000 vias. The routed layout is ``runs/trunk_tree.png``.

Timed on its own extraction (``flow/extraction.tcl``, SS), the routed probe reads setup at -167.2 ps (TNS -46.5 ns) and hold at -41.7 ps at FF (mac_in inputs). The worst setup path is the one of the global routes, T1 table address to T2 table entry: a BUFx10 drives 24 compare inputs across the displaced-line table, and the wire to one XNOR2 takes 170 ps where the global routes gave it 70 ps. Nothing on this database was repaired, so these are the misses that the repair on global routes and the ECO stage start from.

The clock script (``make clock-targets``, routed extraction, SS) reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - routed probe of run trunk_tree
   * - link_clk insertion, skew
     - 350 ps, 80 ps
     - 373.3 ps (319.0 to 373.3, mean 342.5), 54.3 ps
   * - mac_clk insertion, skew
     - 300 to 350 ps, 80 ps
     - 403.7 to 411.8 ps, 8.1 ps
   * - SRAM offsets
     - 15 ps from the schedule
     - largest deviation 41.7 ps, every pin early

The routed clocks read 2 to 16 ps later than on the global routes, where the stock tree of run sliced_pass came out some 120 ps over its placement estimate. The tree stage's estimate is the one that reads early, by about 30 ps on link_clk. What remains for the trees: link_clk's latest register 23 ps earlier, the chains tuned on global routes, and mac_clk without root delay buffers (run trunk_chains, 340.2 to 343.3 ps on global routes, which routing would move by about 15 ps).

Sign-off on the routed probe
----------------------------

A partial sign-off run (``signoff run signoff/txf.toml -D layout=build/flow4r/10_route --only parasitics,slack,clocks,electrical,routing,ir,power``) read the routed probe. Parasitics and power pass.

* Slack: setup -167.22 ps at SS on 1,516 of 43,448 endpoints, the path and figure of the flow's own extraction. Hold in func reads -48.0 ps at SS and -40.5 ps at FF (mac_in inputs, up to 1,720 endpoints), and in shift -296.6 ps at SS and -169.8 ps at FF, on the same inputs. Output hold in shift reads -12.5 ps at FF (``apb_pslverr``).
* Electrical: 3,078 pins over the slew limit at SS, led by the SE pins of clock gate copies at 14.4 ns. The probe left out the global route stage's repair of the scan enable nets, which the stage runs before routing. Five register outputs load more than 46.1 fF, the worst 68.3 fF (an h2d data register).
* IR (VDD): the worst static drop is 58.0 mV, or 8.29%, on the VDD rail at y 147.69 um, 2 um above the upper data macro row. Along that rail the voltage falls from 0.690 V at x 100 um to 0.642 V at x 147 um and rises again to 0.685 V at x 185 um, while the VDD rail one pair of rows lower, at y 147.15 um, stays at 0.689 V. The rail is joined to the grid only beyond the macro field's middle, which points to the SRAM grids' region covering it. The drop is not confined to that rail: the next worst is 0.665 V (5.0%) in the top row at x 136 um, and thousands of cell pins in the channel between the data macros and the tag macros (y 160 to 165 um) sit below 0.686 V (2%).
