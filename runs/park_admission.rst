Run park_admission: the mended snoop admission, PARK.PEAK, displaced-line candidate and APB link reset, with the pass-through held to M6 and M7
=============================================================================================================================================

Run park_admission lays out the RTL of commit ``ab1d3ce`` (snoop admission, PARK.PEAK, displaced-line candidate and short link reset mended) with the stage scripts of commit ``8389602``, which type the pass-through nets CLOCK for the global route so that the router keeps them on M6 and M7. It was built from an empty build folder on a new machine. Up to the tree stage the scripts equal those of run m6_eco, so the changes in the figures there come from the RTL alone.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary (placement parasitics at SS and FF up to the global routes, the flow's extraction with sign-off's rules after routing)
     - Ended (UTC)
   * - synthesis
     - 91,790 cells (91,856 on run m6_eco's RTL)
     - 23:58, 4 minutes after the start
   * - 5_gpl
     - 96,602 cells, setup -315.0 ps, hold FF -12.3 ps (run m6_eco: 95,592, -250.0 ps)
     - 00:08
   * - 7_dpl
     - setup -3.1 ps, hold FF -7.4 ps (run m6_eco: -1.0 ps)
     - 00:19
   * - 8_cts
     - 105,418 cells, setup -49.0 ps (TNS -0.23 ns), hold FF -36.4 ps; link_clk 273.2 to 328.7 ps, mac_clk 338.9 to 341.0 ps (run m6_eco: -25.2 ps)
     - 00:40
   * - 9_grt
     - setup -38.7 ps (TNS -0.89 ns), hold FF -39.7 ps (run m6_eco: -22.1 ps, -0.88 ns); no overflow
     - 01:09, global routing of the stage with the typed pass-through 16 minutes
   * - 10_route
     - setup -155.9 ps (TNS -36.05 ns), hold FF -47.1 ps, SS -48.7 ps; 1,365,153 um of wire, M6 289,702 um (run m6_eco: -144.7 ps, TNS -56.45 ns, hold FF -25.2 ps, 1,374,662 um, M6 252,322 um); one M2 spacing violation left beside data macro bank 3 hi
     - 03:34; the detailed router took 53.4 minutes at 14 threads (peak 27.6 GB) in its second start

The first start of the detailed router was killed by the kernel for want of memory at 02:33 (iteration 13, 78 violations left), when a second detailed route of a copy of the tree stage's database (4 threads, 23 GB) ran beside it. The figures above are of the second start, with the machine to itself.

The worst routed setup path starts at ``u_tracker/t2_table_hit`` and ends at the clock gate enable of status table group 7, through a BUFx2 with 15 loads and an OA21x2 driving 26.5 fF (217 ps of slew), then an AO221x1 and an AO21x1 whose outputs slew at 246 and 328 ps; the ECO stage repairs slew and setup on these parasitics.

.. image:: park_admission.png

The picture is of the routed database before fill.

Snoop admission and the bench
-----------------------------

Each snoop taken while 16 wait in the park now holds h2d_req_ready low for three cycles, until its first lookup settles, so the bench's park_full check that h2d_req_ready never fell with 16 parked and the register free failed on the mended RTL (30 cycles for ten snoops). That check was written against the Interface specification's former sentence and was replaced by one of the present rule: low for exactly the three cycles after each take, and each snoop answered within 6 cycles. On the RTL before the mend the new check fails with the ready never falling.

The sign-off function run (lock, design, bench, coverage, mutants) on commit ``d761721`` passes: 18 of 18 bench items, lines 99.6% and branches 99.4%, mutants 30 of 30 (93.3% by the main bench alone) and control 19 of 20 (95.0%). Before the case own_way_candidate was added, the own-way term of the candidate (``own_alloc_entry[3]`` stuck at 0 in the compare of entry 70) survived.

Pass-through layers and coupling
--------------------------------

The global route and ECO stages type the 2,405 nets between the two pass-through columns CLOCK for their global route, which gives them the router's clock layer range, M6 and M7, and SIGNAL again after it (``flow/global_route_layers.tcl``). The router has no layer range per net, and two passes with ``set_nets_to_route`` did not keep the first pass's guides. ``scripts/pass_through_layers.tcl`` reads, on the routed database:

.. code-block:: text

   pass_through_layers: guides 196980 um on M2 to M7, M6+M7 92.3%
   pass_through_layers: wire 180562 um on M2 to M7, M6+M7 93.8%: M2 471 um 0.3%, M3 826 um 0.5%, M4 6353 um 3.5%, M5 3587 um 2.0%, M6 165221 um 91.5%, M7 4104 um 2.3%

On run m6_capacity's global routes 58.2% of the pass-through wire lay on M6 and M7. The global route stage took 16 minutes against 12 on run m6_eco.

``make coupling`` on the routed database fails:

.. code-block:: text

   REPORT total parallel run: 105003.5 um over 56244 net pairs, M2 278.6, M3 1005.5, M4 9397.5, M5 4105.0, M6 86002.1, M7 4214.8
   FAIL mac_clk beside link_clk: 2015 nets over 29 um, worst 485.1 um, total 105003.5 um

The worst net is the link_clk trunk (485.1 um), and the longest pass-through nets run 240 to 277 um beside link_clk nets. M6 is the only horizontal layer over the macro field for link_clk nets as well, so holding the pass-through to M6 puts it beside them there. No routed database of the earlier global route was measured with the check, because the detailed route of the untyped copy was stopped to free memory for this run. The rule stays open in ``signoff/pending``.

Not run
-------

The ECO stage did not finish, and the VT stage, stream-out, the hand-off views and sign-off have not run on this layout. The first start of the ECO stage (03:35 to 03:50) stopped before its global route: the pass-through trace found no stage 1 flop, because the stage's hold repair (3,317 hold buffers) had put chains of more than four cells between the mac_in ports and the stage 1 flops. The trace now searches 32 cells deep (commit ``1024e58``); the global route stage, rerun for that change, gave a database identical to the first, so the routed database was kept. Before it stopped, the stage's slew repair had found 197 violations and inserted 174 buffers, and its setup repair had reached -67.7 ps on its own estimates (1,194 cells resized). The second start (from 04:10) repeated those figures, inserted 3,317 hold buffers, typed the 2,405 pass-through nets for its global route, kept the routed guides of 101,204 nets and rerouted 15,022. Its detailed route began with 61,714 violations and had 319 left at its tenth iteration at 05:32, 75 minutes in, against 38 minutes to a clean route on run m6_eco; it was stopped there, so the stage has no summary.
