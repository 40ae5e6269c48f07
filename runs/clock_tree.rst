Clock tree attempts
===================

Five trees were built on the database of run placed (commit ``4fea1bc`` RTL, 94,257 cells), each measured with placement parasitics at SS (late arrivals, 5% derates) over the 18,599 link_clk register clock pins before any repair. The SRAM clock pins were held off the tree in every attempt. The target is at most 350 ps of insertion and 80 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - Attempt
     - Mean (ps)
     - Earliest to latest (ps)
     - Result
   * - stock tree builder, SL buffers, clock wires at the M5 rate
     - 648.9
     - 599.3 to 734.7
     - kept for the first full pass
   * - clock gates sized from ICGx1 to ICGx5, a BUFx12f beside each root mux
     - 722.7
     - 421.0 to 975.9
     - worse
   * - the BUFx12f beside each root mux alone
     - 705.8
     - 420.6 to 987.2
     - worse
   * - as the second, with the tree builder's insertion delay off (``-no_insertion_delay``)
     - 543.8
     - 130.9 to 884.4
     - worse
   * - every clock gate cloned for each group of at most 40 flops, split by location (440 gates)
     - 680.3
     - 610.3 to 773.0
     - worse, and the setup slack before repair fell to -521 ps

Cause
-----

The latest sink of the stock tree shows where the time goes. The root mux (AO22x2) drives the first buffers of the tree through 26 fF and takes 112 ps with a 237 ps slew. The tree builder puts the 123 clock gates on a tree of their own, four levels deep, and an ICGx1 then drives its gated tree through 22 fF in 157 ps with a 344 ps slew, followed by four more levels. The ungated registers are padded to that depth by a chain of 18 delay buffers (about 270 ps) at the root of their tree. The earliest gated and ungated sinks still end 135 ps apart.

::

    u_link_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)       111.95  149.86
    ... 4 levels of the clock gates' tree ...                   313.62
    u_tracker/u_gate_t2.u_icg/GCLK (ICGx1_ASAP7_75t_R) 157.32  470.94
    ... 4 levels below the gate ...                             620.53

A strong buffer beside the mux and larger gates take about 180 ps out of the latest path, but the tree builder then balances the gated branches against each other with chains of up to 22 delay buffers and leaves a spread of over 500 ps. Cloning the gates shortens the trees below them but lengthens the one above, and the padding of the ungated tree stays. The tree builder's balancing of gated against free branches is the limit, as the 135 ps spread of the stock tree already shows.

Balancing after the tree
------------------------

The sixth attempt keeps the stock tree and works on it afterwards (run balanced_tree, on the database of run refetch_placed, 18,956 link_clk registers). Every clock gate is sized from ICGx1 to ICGx4 once the tree is built, which brings the gated branches about 130 ps earlier. Three rounds then aim all registers at a 50 ps window around the median arrival. A round removes the tree builder's delay buffers above branches whose registers all end late, as long as none of them falls below the window, and puts a chain of BUFx8 on the highest net whose registers all end early. The first round removed 11 delay buffers and added 163 buffers on 65 nets, and the third changed nothing.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Step (placement parasitics, SS)
     - Mean (ps)
     - Earliest to latest (ps)
     - Setup / hold at FF (ps)
   * - stock tree
     - 588.9
     - 531.5 to 690.0
     - -323.9 / -144.3
   * - clock gates sized to ICGx4
     - 547.2
     - 398.0 to 690.0
     - -324.0 / -177.1
   * - after three balancing rounds
     - 535.9
     - 497.5 to 618.6
     - -252.1 / -92.7
   * - clock tree stage as written (SRAM chains built)
     - 542.2
     - 503.7 to 625.0
     - -267.2 / -92.5

The spread falls from 158 to 121 ps and the mean by 47 ps. The window could not close further, because the latest registers (the displaced-line table's slots) hang on a slow branch below the 11 delay buffers at the root of the free tree, which also feed registers at the early end. Aimed at the 75th percentile instead, with the last buffer of each late register sized up to BUFx16f, the window crept later in each round (564.6 to 700.4 ps after the first), because the larger buffers loaded their drivers. The stage script keeps the median variant.

On the placement of run sliced_placed the same stage gave 564.5 to 670.4 ps (mean 622.1) from the tree builder, 557.6 to 656.6 ps (mean 594.3) after balancing, and 564.4 to 663.4 ps (mean 601.1) as written, with setup at -309.2 ps and hold at FF at -83.1 ps (run sliced_pass). mac_clk came out at a mean of 392.8 ps, 381.9 to 403.4 ps, above its window, with no root delay buffer.

Clock gates at the leaves
-------------------------

The seventh attempt removes the depth above the registers instead of padding against it (run leaf_gates, on the placement of run sliced_placed). Each of the 123 clock gates is copied until no copy clocks more than 16 registers, which adds 973 copies, each an ICGx4 at the centre of its registers. The tree builder then runs as before, with sink clusters of at most 16 sinks and 30 um, and builds a one-level tree behind each copy. The balancing rounds aim at a 50 ps window that ends at the latest register, since no delay buffer is left to trim.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step (placement parasitics, SS)
     - Mean (ps)
     - Earliest to latest (ps)
   * - tree builder, gate copies at the leaves
     - 421.6
     - 384.3 to 454.1
   * - after three balancing rounds (32 chains, 52 buffers)
     - 422.6
     - 391.6 to 454.1

The spread falls to 62.5 ps, within the 80 ps target, and the mean by about 180 ps against run sliced_pass. Insertion stays above 350 ps. mac_clk came out at a mean of 388.9 ps, still above its 300 to 350 ps window. Built from the root nets alone (``clock_tree_synthesis -clk_nets``), the tree builder moved 602 of the 1,202 mac_clk registers to a copy of the mac_clk root mux and built them no tree (arrivals up to 1,181 ps), so the stage builds every net's tree.

Hand-built trunks
-----------------

The eighth attempt builds the link_clk and mac_clk trees by hand: trunks of BUFx16f cut in halves from root muxes moved to their clock pins, then middle buffers, leaf buffers and the gate copies, every register six cells below its root mux, with only apb_clk left to the tree builder (Hand-built clock trunks; Flow, section Clock trees). On the placement of run registered_enables it gives link_clk 291.9 to 330.7 ps with the trunks on a wire rule of double width and spacing (run trunk_tree) and 308.2 to 350.2 ps without it (run trunk_chains), against 464.8 to 570.3 ps from the tree builder with gate copies on the same placement, and mac_clk 341.8 ps in both.

Open
----

The stock tree builder's trees missed the insertion target of link_clk in seven attempts. The hand-built trunks meet the insertion and skew targets of link_clk at the tree stage with placement parasitics in run trunk_tree (latest register 330.7 ps) and reach 350.2 ps without the wire rule (run trunk_chains), but on global routes the tree stage's estimate reads about 30 ps early on link_clk and 52 ps early on mac_clk, and both miss their insertion targets there (pending rows ``link_clk_tree`` and ``mac_clk_tree``).
