Run grid_m6: M6 straps back at 5.4 um
=====================================

Run grid_m6 is the stage scripts of commit ``d26f21a`` from the power grid stage to global routing, on the synthesized netlist and floorplan of run dense_grid, in a build folder of its own, with one line of ``flow/pdn.tcl`` changed: the core grid's M6 straps at a pitch of 5.4 um (as on run release_1_0) in place of 2.7 um. M7 stays at 5.4 um and M8 and M9 at 1.7 um on 5.4 um, as on run dense_grid. The change is not committed: this record says why.

Why
---

Run dense_grid lost 104 ps of setup and 60.3 ns of negative slack from its global routes to its routed database, against 72 ps and 28.6 ns on run release_1_0, and its straps take 28% of M6 (run dense_grid, section Routing). Run ir_layers put about 3 mV of run release_1_0's drop in M6 and M7 and 20 mV in M8 and M9. This run asks whether M6 at its old pitch gives the signal routes back for little drop.

Results
-------

Placement parasitics at SS for the first three rows, global routes for the last (stage summaries):

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Stage
     - Run grid_m6
     - Run dense_grid
     - Note
   * - 5_gpl
     - -231.8 ps
     - -250.0 ps
     -
   * - 7_dpl
     - -32.6 ps; placed overflow 256 horizontal, 4 vertical
     - -1.0 ps; overflow 124 and 12
     - run release_1_0, with M6 at 5.4 um: overflow 258 and 4
   * - 8_cts
     - -32.4 ps (TNS -0.16 ns), hold FF -36.8 ps
     - -25.2 ps (TNS -0.07 ns), hold FF -36.8 ps
     - link_clk 290.5 to 338.9 ps, mean 318.9 ps
   * - 9_grt
     - -1,362.3 ps (TNS -445.3 ns), hold FF -53.7 ps
     - -60.4 ps (TNS -3.47 ns)
     - the global router ended with congestion (GRT-0115)

The static drop analysis of run ir_layers (sign-off's parameters and feed points, instance powers matched by name) on this run's tree stage read 16.6 mV (2.37%) on VDD and 19.9 mV (2.84%) on VSS, against 13.8 mV (1.97%) and 17.8 mV (2.54%) on run dense_grid's tree stage. On run dense_grid the same analysis was within 0.06 points of sign-off's on its routed database (2.01% and 2.60%).

The worst path on the global routes runs from ``u_tracker/u_displace/refetch_slot_q[1]`` to ``u_tracker/t2_addr[10]``, with 1,567.7 ps in the wire behind ``place25804`` (a BUFx3 driving 113.2 fF). The congestion report lists horizontal overflows of one track in the displaced-line table's region (around x 116 um, y 150 um).

What it decided
---------------

M6 at 5.4 um brings the placed horizontal overflow back to run release_1_0's (256 against 124 with M6 at 2.7 um), and the global routes end with congestion and a detour of 1.5 ns on the displaced-line table's nets, while the drop on VSS rises to within 0.16 points of the 3% limit. The change is not taken: the grid of run dense_grid stays. Why the denser M6 lowers the placed horizontal overflow was not looked into. The routed loss of run dense_grid is to be sought elsewhere first: its worst routed paths run from the T1 table address and from ``t2_retry``, whose fanout reaches several hundred clock gate enables (run dense_grid, section Routing).
