Run m6_eco: the M6 and M7 derating from an empty build folder, and a hold repair in both modes
==============================================================================================

Run m6_eco is the stage scripts of commit ``c92a865`` (global route and ECO stages with M6 and M7 derated by 0.05) built from an empty build folder on a new machine, through the ECO stage. The VT stage, stream-out and sign-off have not run on it. Between the routing and ECO stages, two attempts of an ECO stage that repairs hold in func and shift mode in one session (commit ``09fa3d9``) were stopped, and that change was taken out again; the ECO stage that ran to its end is the one of commit ``c92a865``.

Stages up to the routed database
--------------------------------

The flow ran with ``make route`` from synthesis. Every stage summary equals those of runs kept_guides (up to the tree stage) and m6_capacity (global routes and routing) to the figure, so run m6_capacity, which was made from a copy of run kept_guides' tree stage database, is repeated from an empty build folder. Times are those of this machine, which had the flow to itself.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary (placement parasitics at SS and FF up to the global routes, the flow's extraction with sign-off's rules after routing)
     - Ended (UTC)
   * - 5_gpl
     - 95,592 cells, setup -250.0 ps, hold FF -13.6 ps
     - 07:00, 12 minutes after the start of synthesis
   * - 7_dpl
     - setup -1.0 ps, hold FF -9.7 ps
     - 07:08
   * - 8_cts
     - 104,173 cells, setup -25.2 ps (TNS -0.07 ns), hold FF -36.8 ps; link_clk 287.4 to 338.9 ps, mac_clk 337.6 to 339.6 ps
     - 07:29
   * - 9_grt
     - setup -22.1 ps (TNS -0.88 ns), hold FF -33.1 ps
     - 07:41
   * - 10_route
     - setup -144.7 ps (TNS -56.45 ns), hold FF -25.2 ps, SS -28.0 ps; 1,374,662 um of wire, M6 252,322 um
     - 08:19; the detailed router took 33.7 minutes at 14 threads (peak 25.7 GB), against 87.6 minutes on the shared machine of run m6_capacity

Hold in both modes in one session
---------------------------------

Cause. On run kept_guides sign-off read hold in shift -67.2 ps at SS and -49.1 ps at FF, every miss from an input port, while hold in func was met at every corner. The ECO stage repairs hold with the func constraints, in which scan_en is freed but every port counts from its functional clock, so no shift-mode port delay reaches the repair.

Change (commit ``09fa3d9``). ``flow/shift_mode.tcl`` defined two scenes of a mode named shift beside the func scenes, on the same Liberty, read ``constraints/shift.sdc`` into that mode once the test legs were set, and the ECO stage's hold repair then ran over all scenes. Four limits of this OpenROAD had to be worked through, each found by a probe on the tree stage's database:

* ``set_mode`` renames the session's mode while it is the unnamed default, and otherwise makes a new mode without switching to it; ``define_scene`` switches the session to its new scene; ``set_scene`` stops on a command that does not exist (``set_scene_cmd``). The session was put back on its func scene with ``sta::set_cmd_scene``.
* Once a second mode stood, the scenes made by ``define_corners`` found no path; defined again by name with ``define_scene`` on the func mode, they timed as before, and ``get_scenes`` then lists ``slow`` and ``fast`` twice.
* With the platform's wire rates set before the scenes were defined, ``estimate_parasitics`` stopped on an index past the end of its per-scene table (an assertion in ``est::EstimateParasitics::setLayerRC``); the scenes had to be defined between ``read_db`` and the wire rates.
* The SDC helper's ``at_mean_arrival`` looks up the clock of every register arrival of every scene in the session's current mode, and stopped on ``link_clk`` while shift.sdc was read (and on ``scan_clk`` the other way round). The shift mode therefore got a virtual clock of each func clock's name first.

With these, the func figures of the tree stage's database were the same to the figure with and without the shift scenes (setup -25.16 ps at SS, hold -36.79 ps at FF and -43.92 ps at SS, TNS -70.3 ps), and the shift scenes read hold -167.4 ps at SS and -174.9 ps at FF before the ECO stage's legs.

First attempt. The ECO stage sized the test legs on figures of 1,117.8 ps (link_clk) and 1,441.2 ps (mac_clk) at SS, and was stopped. ``graph_arrival`` (``flow/clock_procs.tcl``) takes a vertex's worst arrival over every scene, and until shift.sdc is read the shift scenes have no clock, so the port paths reach the register clock pins there unclocked: a link_clk register of the APB bridge read 1,105.2 ps at SS, an unclocked arrival of scene shift_slow, against 320.5 ps in a session without the shift scenes. An arrival of a rising clock edge over the func scenes only gave 320.5 ps again, and the test-mode figures of a session without the shift scenes (560.1 ps at SS and 327.9 ps at FF on the same register) to the figure.

Second attempt. With that, the legs came out as on earlier runs (below), the slew repair found 222 violations and inserted 96 buffers, and the setup repair reached -56.0 ps on the stage's own estimates. The shift scenes then read hold -97.9 ps at SS and -78.5 ps at FF, and the hold repair found 3,377 endpoints with a hold miss in either mode. It made no move in the next 46 minutes, at one core, and was stopped. Two probes on the tree stage's database, with the stage's hold repair (func, scan_en free, 10 ps margin): in a session without the shift scenes it found 2,219 endpoints and inserted 1,528 hold buffers in 80 s; in a session with the shift scenes defined but shift.sdc not yet read, so that it saw the same 2,219 endpoints, it had made no move after 10 minutes and was stopped. The hold repair is therefore unusable in a session with more scenes than the two of ``define_corners``, whether from the shift scenes or from the func scenes defined twice, and this probe does not tell which. The change was taken out, and the ECO stage repairs hold in func alone as before.

What is left: a shift hold repair in a session of its own (the shift constraints alone, on the repaired database before legalisation), or func scenes defined once with ``define_scene`` in the flow setup so that the duplicate scenes can be ruled out; the latter changes every stage's inputs.

Global routes against the routed wires
--------------------------------------

The global routes read setup -22.1 ps and the routed database -144.7 ps. The worst routed path, ``u_tracker/t1_table_addr[11]`` to ``u_tracker/t2_table_entry[1]``, timed on the global routes of ``9_grt.odb`` as the stage times it, reads -3.6 ps: its launch clock arrives 16.0 ps earlier and its capture clock 14.5 ps earlier than on the routed database, and its data path takes 852.5 ps against 992.8 ps. Every net of the data path carries more capacitance routed: the INVx4 with 14 loads 35.4 against 44.9 fF, the three OR4x1 outputs 7.0, 9.7 and 10.6 against 9.9, 13.7 and 15.2 fF, and the three OR4x1 take 291.5 ps against 356.3 ps.

The wire capacitance of all 104,651 signal nets at SS was read from both databases (global route estimates with the stage's settings; the routed extraction read as SPEF):

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Pin-box half perimeter
     - nets
     - routed over global route, median
     - 90th percentile
     - 99th percentile
     - total, wire only
   * - under 10 um
     - 83,448
     - 0.68
     - 1.06
     - 1.34
     - 0.80
   * - 10 to 30 um
     - 9,830
     - 1.10
     - 1.28
     - 1.44
     - 1.03
   * - 30 to 60 um
     - 6,268
     - 1.17
     - 1.38
     - 1.62
     - 1.15
   * - 60 to 100 um
     - 3,564
     - 1.18
     - 1.37
     - 1.51
     - 1.17
   * - 100 um and more
     - 1,541
     - 1.15
     - 1.33
     - 1.47
     - 1.14

The global route estimates use the platform's layer values. The capacitances per um fitted to sign-off's extraction on run leaf_gates (``flow/wire_rc.tcl``) lie above them by 16% on M3, 14% on M4, 12% on M5, 6% on M6 and 35% on M7 (5% below on M2), which matches the median excess of 15 to 18% on nets of 10 um and more. The nets of the worst path lie near the 90th percentile. The fitted layer values are not yet used by the global route stage; that is the next change for finding the routed slack at global routing.

A probe timed ``9_grt.odb`` on its global routes again with ``flow/wire_rc.tcl`` sourced after the stage's layer settings (fitted layer values; the clock nets at the fitted M6 and M7 rates), with no other change: setup at SS -57.2 ps and TNS -8.40 ns, against -22.1 ps and -0.88 ns with the platform's values and -144.7 ps and -56.45 ns on the routed database; hold at FF -36.6 ps. The worst endpoint is the same T2 table entry. The fitted values close 35 of the 123 ps; the rest follows the nets whose routed capacitance lies in the upper tail of the table above.

ECO stage
---------

The stage of commit ``c92a865`` (hold repaired in func, scan_en free) ran on the routed database from 10:45 to 12:59 UTC. The test legs set the mean scan_clk arrivals to 480.0 ps (link_clk), 473.9 ps (mac_clk) and 515.1 ps (apb_clk) at SS and 272.6, 288.1 and 242.4 ps at FF. The slew repair found 222 violations and inserted 155 buffers, the setup repair reached -56.1 ps on the stage's estimates (1,030 cells resized, 6 buffers), and the hold repair inserted 1,381 hold buffers to the 10 ps margin. 11,729 nets had new or changed pins and took new global routes; 100,823 kept their routed guides. The detailed router ended with no violation after 38.0 minutes at 14 threads (peak 32.2 GB), with 1,381,629 um of wire. The stage summary (the flow's extraction with sign-off's rules) reads:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``11_eco``
     - run kept_guides
     - run m6_eco
     - change
   * - setup SS, TNS
     - -168.1 ps, -14.6 ns
     - -114.7 ps, -7.84 ns
     - +53.4 ps
   * - hold FF, SS
     - +4.5 ps, -
     - +5.3 ps, +26.6 ps
     -
   * - setup after the stage's repair, on its estimates
     - -72.0 ps
     - -56.1 ps
     -

The worst path starts at ``u_tracker/t2_valid`` and ends at the enable of a displaced-line slot's clock gate (``u_tracker/u_displace/g_slot[42].u_gate.u_icg``). The routed setup still reads 59 ps worse than the repair's estimate.
