Placement with the data buffer sliced by bit
============================================

Run refetch_placed left 20,841 units of horizontal overflow after placement, against 232 vertical. Its congestion report names 5,631 nets in overflowing cells. Weighted by the cells they cross, 97% of them run mostly east to west, and most are 60 to 120 um long: two-pin nets of the data buffer about 115 um long, the pass-through bits, and the tracker's address and slot clock nets. 62% of the overflow lay north of the macro field. With both halves of a bank across one channel, each channel needed the whole 512-bit write bus, and the data pins stood over the west half of the north edge, so the write bus to the east channel ran along the north band beside the lookup pipeline. In that band of 54 um it took about a fifth of the horizontal tracks.

The floorplan now slices the data buffer by bit (Implementation flow, section Floorplan). The lo halves of all four banks face the west channel and the hi halves the east one, and each half of the h2d_data and line_data buses has its pins over its own channel. No data bit crosses from one channel to the other. The RTL (commit ``c210da8``) and the other stage scripts are unchanged. Padding every cell by one site in global placement, tried on the old floorplan first, left the placer's own overflow estimate where it was (2,851 against 2,759), so the congestion was not local density.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - refetch_placed
     - sliced_placed
     - change
   * - placer's routing overflow, first routability round
     - 2,758.8
     - 665.5
     - -76%
   * - placer's top 0.5% congestion
     - 1.93
     - 1.43
     -
   * - cells after detailed placement
     - 103,009
     - 101,488
     - -1,521
   * - WNS at SS, func (ps)
     - -39.5
     - -20.1
     - +19.4
   * - TNS at SS (ps)
     - -282
     - -269
     -
   * - hold at FF before the tree (ps)
     - -13.7
     - -8.4
     -
   * - SLVT share of cells
     - 13.3%
     - 13.6%
     -
   * - global route overflow, horizontal / vertical (10 rounds, clocks left out)
     - 20,841 / 232
     - 41 / 5
     - -99.8%

The floorplan check fails on the database of run refetch_placed with the new rule (four macros in the wrong orientation, and "data buffer halves are not sliced by bit"), and passes on this one at 47.92% utilization.

.. image:: sliced_placed.png
   :width: 60%
