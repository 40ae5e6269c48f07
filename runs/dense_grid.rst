Run dense_grid: the denser upper grid and spread chain roots
============================================================

Run dense_grid is the stage scripts of commit ``27992df`` from the power grid stage on, on the synthesized netlist and floorplan of run release_1_0, in a build folder of its own: M6 straps at 2.7 um, M7 at 5.4 um, M8 and M9 of 1.7 um at 5.4 um and 1 um apart, the feed points on the new M9 straps, each SRAM chain's root buffer on its chain's line, and the ECO stage on. The run had begun detailed routing when this record was written, so it has no routed figure yet.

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

What is open
------------

Detailed routing, the ECO stage and sign-off of this run: the build folder holds every stage that had ended, and ``make gds`` goes on from there.
