Run dense_grid: the denser upper grid and spread chain roots
============================================================

Run dense_grid is the stage scripts of commit ``27992df`` from the power grid stage on, on the synthesized netlist and floorplan of run release_1_0, in a build folder of its own: M6 straps at 2.7 um, M7 at 5.4 um, M8 and M9 of 1.7 um at 5.4 um and 1 um apart, the feed points on the new M9 straps, each SRAM chain's root buffer on its chain's line, and the ECO stage on. The routing stage ran on these scripts; the ECO stage ran on the scripts of commit ``d26f21a`` (Routing and ECO stage below).

Change of this run
------------------

Both changes come from run ir_layers (Static drop by layer), which put about 20 mV of run release_1_0's 34.9 mV of static drop in M8 and M9 over the tag way macros, and about 7 mV more in the rails and cuts under the cluster of chain root buffers in the top channel.

Stages
------

Placement parasitics at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Stage
     - Run release_1_0
     - Run dense_grid
     - Hold FF, dense_grid (ps)
     - Note
   * - 5_gpl
     - -246.0 ps
     - -250.0 ps
     - -13.6
     - 95,592 cells against 95,231
   * - 7_dpl
     - -56.7 ps
     - -1.0 ps
     - -9.7
     - placed overflow 124 horizontal and 12 vertical, against 258 and 4
   * - 8_cts
     - -24.6 ps (TNS -0.07 ns)
     - -25.2 ps (TNS -0.07 ns)
     - -36.8
     - link_clk 287.4 to 338.9 ps (mean 319.0), mac_clk 337.6 to 339.6 ps; 123 clock gates and 1,813 copies; 4,461 scan hold delay cells
   * - 9_grt
     - -80.7 ps (TNS -2.92 ns)
     - -60.4 ps (TNS -3.47 ns)
     - -34.7
     - global routes, no repair; 104,203 cells; the router's log warns of no congestion, as on run release_1_0

The floorplan check, the stage's scan constraint check (123 clock gates held open), an early sign-off run (``--early`` on ``6_scan_stitch.odb``: lock, placement, exceptions, constrained and sdc pass) and the scan shift simulation of the stitched database (all eight chains) passed on this run, which are the checks that ``make ci`` runs on the placed database.

The placed overflow does not grow with the denser M6 and M7 straps, and the global routes read 20 ps better in setup than run release_1_0's. The static drop analysis of run ir_layers on this run's tree stage reads 13.8 mV (1.97%) on VDD and 17.8 mV (2.54%) on VSS, against 34.9 mV (4.99%) on run release_1_0's tree stage with the same analysis.

Routing
-------

The routing stage (``make gds`` from the global routes, 14 threads in the detailed router) ended with no violation after 70.6 minutes, peak memory 26.3 GB, with 1,463,987 um of wire: M2 218,715, M3 399,320, M4 321,568, M5 213,162, M6 214,108 and M7 97,112 um. Run release_1_0 routed 1,423,230 um, with 231,911 um on M6 and 102,862 um on M7. The flow's extraction with sign-off's rules (``10_route.summary``) read:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Stage
     - Setup SS (TNS)
     - Hold FF / SS
     - Run release_1_0
   * - 9_grt, global routes
     - -60.4 ps (-3.47 ns)
     - -34.7 / -41.5 ps
     - -80.7 ps (-2.92 ns)
   * - 10_route, routed
     - -164.7 ps (-63.75 ns)
     - -39.1 / -46.5 ps
     - -152.5 ps (-31.56 ns)

The global routes read 20 ps better than run release_1_0's and the routed database 12 ps worse, with twice the negative slack in all: the loss from global to detailed routes grew from 72 to 104 ps on the worst path and from 28.6 to 60.3 ns in all. The M6 straps at 2.7 um take 0.77 um of each 2.7 um (28% of the layer, against 14% at 5.4 um), and the M7 straps 1.25 um of each 5.4 um (23%, against 12%). M6 carries 7.7% less signal wire than on run release_1_0 and M2 to M5 5 to 7% more. The global router's overflow did not show this (placed overflow 136 against 262). Run ir_layers put 3 mV of run release_1_0's drop in M6 and M7 and 20 mV in M8 and M9, which carry no signals, so the next grid keeps M8 and M9 as here and gives M6 its pitch of 5.4 um back (run grid_m6).

Failing endpoints of the routed database at SS, grouped by register (a probe on ``10_route.odb`` and ``10_route.spef``, 274 groups):

* ``u_tracker/t1_set`` to ``u_tracker/t2_addr``: 46 endpoints, worst -109.3 ps.
* ``u_tracker/t2_retry`` to the enables of the displaced-line slot clock gates and their copies (about 400 endpoints, worst -104.2 ps), to the status table bits (worst -98.8 ps) and to the tag way write masks (worst -47.2 ps): one register with a fanout of several hundred.
* ``u_tracker/t1_table_addr`` to ``u_tracker/t2_table_entry`` (8 endpoints, worst -164.7 ps) and ``t2_table_slot`` (6, -142.4 ps). The launch registers are clocked at 351.9 ps and the capture registers at 271.7 ps, so 80 ps of the miss is tree skew. No tracker register has an offset in the Skew schedule yet, which the Implementation plan (section Clock trees and skew schedule) foresees for the tracker loops.
* ``u_release/rel_entry`` to ``u_tracker/u_displace/refetch_slot_q`` (55 endpoints, worst -37.3 ps) and ``valid_q`` (33, -42.9 ps).
* ``line_ready`` to ``u_line_out/out_data`` (30 endpoints, worst -31.5 ps).

ECO stage
---------

Three attempts of the ECO stage ran on the routed database, each with a fix of the one before:

* Commit ``7ddaff1``: the stage read the routed extraction over placement estimates of every net (``11_eco_estimated.summary`` equals ``11_eco_before.summary``, so the extraction stands over the estimates) and rebuilt the mac_clk test leg. repair_design then stopped with EST-0104 (inconsistent parasitics state), since the leg and chain edits had left nets that the estimator had marked and not updated.
* Commit ``a68276f``: every net estimated and the extraction read again after those edits. repair_design ran (700 slew violations, 227 buffers, no EST-0027) and the setup repair stopped in its first move with GRT-0703 (no routed segment at a pin position) while incremental global routing was open.
* Commit ``d26f21a``: the whole block routed globally again after the repairs, with the global route stage's settings, in place of incremental global routing.

The test legs on the routed parasitics (first two attempts, same figures): the mac_clk registers' mean scan_clk arrival in test mode came at 784.0 ps against 603.9 ps for link_clk with the tree stage's four BUFx2 stages, and at 576.0 ps as a line of two BUFx12f repeaters; the apb_clk leg went from 21 to 23 stages (561.3 to 600.0 ps against 610.0 ps).

The third attempt ran to its end. Its setup repair read -72.0 ps on 13 endpoints (1,263 cells resized, 11 buffers), its hold repair inserted 3,198 hold buffers (1.3% more cell area) to the 10 ps margin, and the detailed router ended with no violation. The flow's own extraction with sign-off's rules (``11_eco.summary``) read setup -132.4 ps at SS with -15.57 ns in all (routed database before the stage: -164.7 ps and -63.75 ns), hold -1.3 ps at FF and 15.4 ps at SS. Sign-off's slack and electrical checks have not run on this database.

Static drop
-----------

Sign-off's IR check (``signoff run --only ir`` on a copy of the routed database before the ECO stage, 2,005 s) passed on both rails: 2.0057% (14 mV) on VDD and 2.5971% (18.2 mV) on VSS, at the tag way 3 write clock chain's root buffer (136.2, 195.2 um), against 4.99% and 4.28% on run release_1_0. The check failed only on the pending row for the drop, which it asked to remove, so that row leaves ``signoff/pending``. The ECO stage's final database has not been judged.

What is open
------------

Sign-off's slack, electrical, clocks and power checks, the drop on the final database and the own checks on the ECO stage's database: the build folder holds every stage, and a sign-off run on ``final`` is next. Run grid_m6 (runs/grid_m6.rst) tried M6 at 5.4 um and was not taken.
