Run m6_capacity: the global router's capacity on M6 and M7
==========================================================

Run m6_capacity takes the tree stage's database of run kept_guides (``8_cts.odb``, copied with the stages before it into a build folder of its own) through the global route and routing stages with one change: the global router derates M6 and M7 by 0.05 instead of 0.25 (``flow/global_route_layers.tcl``, read by the global route and ECO stages after ``routing_setup``). Its ECO stage and sign-off have not run.

Cause
-----

Run kept_guides' slew probe on its routed database found 653 nets with a load over the 320 ps limit at SS. Their routed wire, read from the database layer by layer, has a median of 227 um against a median pin-box span of 104 um (2.33 times), and 36% of it lies on M2 and M3; the 337 single-load BUFx3 nets among them have a median of 252 um of wire for a 110 um span. One of them, ``net25371`` from ``place25371`` at (73.4, 111.1) to ``place25370`` at (183.4, 111.6), both on one line across the north row of data macros, was routed south in a staircase of M2 and M3 through the west channel to y = 45 um, under the south macro row, east to x = 214 um, north through the east channel and back west on M6: 414 um for a 110 um span, and 1.51 ns of slew. The detailed router followed its global route guides, so the detour is the global router's.

The macros' obstructions cover M1 to M4, so M6 is the only horizontal layer over the macro field. The pass-through bus alone puts 600 nets, 64 on each 10 um of the field's height, across it, beside every other net between the west and east halves. The power grid's M6 straps and the 0.25 adjustment of ``routing_setup`` left the global router 821,769 of the layer's 1,206,772 track resources, about 4.6 tracks per 0.57 um routing cell, and its log for the tree stage's database read 31.9% of M6 and 32.5% of M7 derated.

Global routing probes
---------------------

Three probes ran the global route stage's first steps (repair_design, legalisation and ``global_route`` with the stage's options, 4 threads) on run kept_guides' ``8_cts.odb`` and measured the guides of the signal nets whose pin box spans 60 um or more: the summed guide length on M2 to M7 over the span, and the share of that length by layer. ``scripts/grt_detour.tcl`` repeats these steps and this measure.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Probe
     - nets of 60 um or more: length over span, median (mean)
     - over 100 um: median (mean), M2+M3 share
     - pass-through: median (mean), M6+M7 share
     - total wire, routing time
   * - 0.25 on every layer, resistance-aware (the stage as it stood)
     - 1.66 (1.83)
     - 1.75 (1.92), 27.9%
     - 1.72 (1.95), 32.7%
     - 1,708,533 um, 45.4 min
   * - 0.05 on M6 and M7
     - 1.47 (1.54)
     - 1.45 (1.50), 21.6%
     - 1.24 (1.37), 58.2%
     - 1,587,611 um, 19.4 min
   * - 0.25 on every layer, without ``-resistance_aware``
     - 1.79 (2.08)
     - 1.92 (2.27), 29.5%
     - 1.76 (2.15), 33.4%
     - 1,838,751 um, 31.4 min

Each probe ended with no overflow. With 0.25 the router reached that by rerouting nets round the field through the channels; with 0.05 on M6 and M7 the pass-through nets kept to M6 over the field, M6 carried 43.4% of its derated resources and M7 14.5%. Resistance-aware layer assignment shortens the routes and stays. The probes' figures were taken from guide dumps with the same measure as ``scripts/grt_detour.tcl``, counting the pins of cells only; the committed script also counts the block's pins and only nets of signal use. Its measuring part alone, run on the global route stage's own database of this run (``9_grt.odb``, 0.05 on M6 and M7), gave 1.46 (1.54) for the 5,105 nets of 60 um or more, 1.45 (1.50) with 21.7% on M2 and M3 for the 1,541 over 100 um, and 1.24 (1.37) with 58.2% on M6 and M7 for the 697 pass-through nets; on the tree stage's database, which has no guides, it stopped on the first long net without one, as it should. Its first whole runs stopped after their global routing on a Tcl error in the measuring part (a real number given to ``dict incr``), which was then fixed; the whole script has not yet run to its end.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Database
     - Run kept_guides
     - Run m6_capacity
     - Change
   * - ``9_grt``: setup SS, TNS
     - -60.4 ps, -3.47 ns
     - -22.1 ps, -0.88 ns
     - +38.3 ps
   * - ``9_grt``: hold FF, SS
     - -34.7 ps, -41.5 ps
     - -33.1 ps, -39.3 ps
     -
   * - ``9_grt``: stage time
     - 56 min
     - 25 min
     -
   * - ``10_route``: setup SS, TNS
     - -164.7 ps, -63.75 ns
     - -144.7 ps, -56.45 ns
     - +20.0 ps
   * - ``10_route``: hold FF, SS
     - -39.1 ps, -46.5 ps
     - -25.2 ps, -28.0 ps
     -
   * - ``10_route``: wire
     - 1,463,987 um
     - 1,374,662 um
     - -6.1%
   * - ``10_route``: M2 / M3 / M4 / M5 / M6 / M7
     - 218,715 / 399,320 / 321,568 / 213,162 / 214,108 / 97,112 um
     - 202,132 / 369,382 / 290,865 / 175,005 / 252,322 / 84,955 um
     - M6 +18%
   * - nets with a load over 320 ps at SS (probe on ``10_route``)
     - 653
     - 195
     - -70%

The routed database's figures are the flow's extraction with sign-off's rules (``10_route.summary``). The detailed router ended with no violation after 87.6 minutes at 14 threads (peak 25.7 GB), sharing the machine with the VT stage and a sign-off run of run kept_guides for most of it; its first iteration left 54,169 violations against 59,363.

Of the 195 nets over the slew limit, 10 lie in the pass-through (197 before), 36 are single loads of a BUFx3 from the placement repair (337 before), and the median span is 101 um. The worst are the test_mode buffer's net (1.419 ns, nine loads over 457 um), an inverter with seven loads over 401 um (0.950 ns) and an INVx1 with 35 loads in the displaced-line table (0.707 ns).

What is left
------------

The global routes still read 122 ps better than the routed database: -22.1 against -144.7 ps. The worst routed path, ``u_tracker/t1_table_addr[11]`` into ``u_tracker/t2_table_entry[1]``, runs through three OR4x1 in a row at 109 to 124 ps each on 10 to 15 fF, with the capture register's clock 67 ps before the launch (280.2 against 347.3 ps). The ECO stage, which sizes such cells on the routed parasitics, has not run on this database, nor has sign-off. The long nets still run 1.45 times their span on the global routes.
