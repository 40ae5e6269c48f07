Run ir_layers: static drop by layer
===================================

Run ir_layers reads where the static drop of run release_1_0 (4.99%, 34.9 mV on VDD) lies. It is OpenROAD's drop analysis (``analyze_power_grid``) on run release_1_0's final database, with the instance powers, layer and cut resistances and the 35 VDD feed points of that database's record sign-off run, in thirteen variants: the first as sign-off ran it, five with one group of layers made lossless (1e-5 ohm a square or a cut), and seven with layers' resistances scaled to a denser or wider grid. A variant took about 4 minutes at one thread. None of these figures is a sign-off figure; they choose the grid of the next run, and sign-off judges that run.

The power that feeds the drop
-----------------------------

The power check gives each register file macro 5.85 mW and each data macro 3.0 mW. The four tag way macros stand side by side at the north edge between x 110 and 184 um, 8.36 x 28 um each, and draw 23.4 mW there. The 10 um square with the most standard-cell power (0.455 mW) is at x 130, y 190 um, beside them, where the 18 SRAM chain root buffers (BUFx12f, 10 to 17 uW each), the common chain root (35 uW) and the link_clk trunk's first buffer (27 uW) stand within about 4 um of the link_clk root mux (136.2, 195.2 um); other 10 um squares reach 0.41 mW. The worst drop outside that cluster is at the tag way 2 macro (151.3, 181.4 um), 32.1 mV.

Lossless layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Variant
     - Worst (mV)
     - Worst outside the cluster (mV)
   * - as sign-off ran it
     - 34.9
     - 32.1, tag way 2
   * - M8, M9 and their cuts lossless
     - 15.1
     - 11.9
   * - M6 to M9 and their cuts lossless
     - 12.0
     - 4.6
   * - M5 to M9 and the cuts from V4 up lossless
     - 8.2
     - 4.1
   * - cuts V1 to V3 lossless
     - 30.5
     - 30.5
   * - rails M1 and M2 lossless
     - 28.6
     - 28.6

About 20 mV of the drop lies in M8 and M9, 3 mV in M6 and M7 and 4 mV in M5 and V4, and the rest below. The feed points are single 1.6 um landings 43.2 um apart, so the current of each one's tile spreads out through the M8 and M9 straps, which cover 15% of each layer for each net (1.6 um every 10.8 um). With M6 to M9 lossless, the cluster of chain root buffers still reads 12.0 mV against 4.6 mV anywhere else: that part lies in the rails and the cuts under the cluster.

Denser straps
-------------

Each variant scales a layer's sheet resistance by the share of the layer that its straps cover, and a cut layer's by the number of cuts in its crossings.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Variant
     - Worst (mV)
     - Worst outside the cluster (mV)
   * - M8 and M9 2.0 um at 5.4 um, 0.4 um apart
     - 23.5
     - 20.5
   * - M8 and M9 2.0 um at 4.8 um, 0.4 um apart
     - 22.6
     - 19.6
   * - the same, with M1 and M2 lossless
     - 18.6
     - 18.6
   * - M8 and M9 1.7 um at 5.4 um, 1 um apart
     - 25.0
     - 22.0
   * - the same with M7 at 5.4 um
     - 23.8
     - 20.1
   * - the same with M6 at 2.7 um
     - 24.1
     - 19.0
   * - the same with M6 at 2.7 um and M7 at 5.4 um
     - 22.8
     - 17.1

The deck limits M8 and M9 to 2 um of width and asks 1 um between edges longer than 1 um (M8.S.8, M9.S.8), so 1.7 um straps 1 um apart at 5.4 um are the densest pairs that keep to it at a pitch that divides the feed point pitch. With M6 and M7 at half their pitch too, the drop outside the cluster reads 17.1 mV (2.44%), and the cluster 22.8 mV (3.26%).

The tree stage of the next run
------------------------------

The same analysis, with the same instance powers matched by name, ran on the tree stage database (``8_cts.odb``) of run dense_grid, which has the new grid and the spread chain roots, with the new feed points, and on the tree stage database of run release_1_0 with the old ones. Release_1_0's tree stage read 34.9 mV (4.99%) at the same buffer as sign-off read on its final database, so the tree stage already holds every cell that the drop depends on. On run dense_grid's tree stage:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Run release_1_0, tree stage
     - Run dense_grid, tree stage
   * - VDD
     - 34.9 mV (4.99%)
     - 13.8 mV (1.97%)
   * - VSS
     - not run
     - 17.8 mV (2.54%)

Both worst points stay at the chain root buffers in the top channel (136.2, 195.2 um and 136.2, 194.9 um). The instance names of the two runs' repair buffers differ, so 7.1% of run release_1_0's instance power (6.6 of 92.2 mW, mostly on placement repair buffers; the macros' power all matched) found no instance in run dense_grid and was left out; with every drop scaled up by that share, they would read 14.9 mV (2.1%) and 19.2 mV (2.74%). Sign-off on the routed database of run dense_grid judges the drop.

What it decided
---------------

The power grid gets M6 at 2.7 um, M7 at 5.4 um, and M8 and M9 of 1.7 um at 5.4 um, 1 um apart (``flow/pdn.tcl``), and the feed points move onto the new M9 straps at the same 43.2 um pitch (``make power-sources``). The tree stage puts each chain's root buffer on the chain's line, 10 um from the driver or halfway to the pin, which spreads the cluster (``flow/clock_tree.tcl``). Both changes are in the next whole run from the power grid stage on; the extra M6 and M7 straps take about 12% more of each of those layers' tracks from signal routing, which that run's global routes will show. Two M8 and M9 pairs per 10.8 um instead of one also clears the M8.S.8 and M9.S.8 markers that the 0.4 um spacing gave.
