Run eco_reroute: the ECO stage with a whole detailed route from the guides
=========================================================================

Run eco_reroute is the ECO stage (``make eco ECO=1``, scripts of commit ``4c86d12``) on the routed database of run release_1_0, in a build folder of its own. It ran at the lowest priority beside the release run's sign-off, so its times are not those of a machine to itself.

Change of this run
------------------

On run trunk_mac the ECO stage took up the wires of the 10,757 nets on new, moved or resized cells and kept the rest, and its detailed route ended the first iteration with 6.3 million violations and did not converge. The stage now gives those nets new guides by incremental global routing, then takes up every signal wire and routes the whole block from the stored guides, which is the routing stage's own job with a known end. A net with two or more pins and no guide stops the stage before the router starts, and none did. The stage also frees test_mode for its slew repair, because case analysis had kept the test-mode nets into the root muxes out of every repair (2.51 ns of slew at sign-off).

Repairs
-------

From the flow's log (``11_eco.log``), on the routed parasitics of run release_1_0 extracted with sign-off's rules:

* Test clock legs: the mac_clk leg's registers came 765.9 ps after the scan_clk edge against 527.8 ps for link_clk's, and the leg was cut from four stages to one. The apb_clk leg went from 21 stages to 19 (568.6 ps).
* SRAM clock chains: the largest deviation from the Skew schedule, measured by the stage against the mean over all link_clk register pins, went from 20.1 ps (tag way 0 read clock) to 8.8 ps (bank 3 hi), with the last stage of seven chains resized.
* Slew and load: 594 nets repaired with 175 buffers and 43 cells resized.
* Setup: from -152.5 ps on 1,091 endpoints to -42.2 ps on 61 (total -0.93 ns at the end points), by 1,274 resized cells (1,118 of them to a faster threshold voltage, 156 to a larger drive), 32 pin swaps and 6 clones. The worst path is now ``u_tracker/t2_table_state[0]``.
* Hold: 1,992 endpoints, the worst -36.1 ps at ``u_mac_pass/stage1_data[5]`` (mac_in), repaired to the 3 ps margin with 4,267 hold buffers (1.1% more cell area).
* 11,083 nets had new or changed pins.

These figures are the repair's own, on routed parasitics for the old nets and estimates for the new ones.

Routing
-------

The detailed router's first iteration ended with 53,794 violations, against 51,859 in the routing stage of run release_1_0, so the whole route behaves as the routing stage's did. It then fell to 12,439, 10,894, 164 and 2, and the route ended with no violation after 72 minutes (DRT-0267, 13.0 CPU hours at 14 threads, peak memory 28.6 GB), against 59.7 minutes for the routing stage alone on the machine.

The run was stopped during the extraction after the route, to give the release run's sign-off the memory that the stage held (about 29 GB of 47), and make removed the unfinished target, so ``11_eco.odb`` was lost with it. The routed slack, hold, the hold buffer share and the clock targets of this route were therefore not measured.

What is open
------------

* The routed figures of the ECO stage: the next closing run takes the stage into the flow (``ECO=1``) and measures them with sign-off.
* Setup: 61 endpoints at up to -42.2 ps remain after the repair, on the T2 table state and entry registers.
* The hold repair's 4,267 buffers are 1.1% of cell area, within the 10% that the specification allows, but the figure is the repair's own and not the project's script on a final database.
* The ECO stage at 14 threads takes about 2 hours on this machine (extraction, repairs and incremental global routing 56 minutes and routing 72, both at the lowest priority beside sign-off).
