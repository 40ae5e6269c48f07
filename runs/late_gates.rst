Run late_gates: late signals in the last gate, the extraction read for each corner and the clock estimate fitted to the routed tree
===================================================================================================================================

Run late_gates lays out the RTL of commit ``c8d53c3``. It is the one layout of the changes below, each made for a figure of run park_admission's final database that had fallen behind an earlier run's:

* RTL (``c8d53c3``): in the retry buffer, ``slot_freed`` joins each wake bit and the ready flag in their last gate; in the displaced-line slot table, the matched state is formed with and without this cycle's GO, and ``go_write`` selects in the last gate. The cycle behaviour is unchanged (section RTL).
* The extraction is read once for each corner in every stage after routing (``read_routed``, ``db341f9``).
* The clock wire estimate is fitted to the routed tree (``clock_wire_rc``, 15.0 ohm and 0.180 fF per um, ``e152c64``).
* A BUFx16f repeater stands halfway along each mac_clk trunk net of more than 150 um to one place (``db341f9``, ``5f9c369``).
* Skew schedule: the tag way write clocks at -105 ps in place of -120 ps (``db341f9``).
* VT stage: the register that launches a failing hold path may go to RVT (``a768940``).
* Tree stage: the root muxes in SLVT, each SRAM chain ends on the last-stage size that came nearest, and the first mac_clk root delay buffer goes in only below 314.5 ps (``b52c2b4``).

Run park_admission's databases and sign-off results were moved out of the build folder before the run, and the figures marked "before" were measured on them. The synthesis folder was kept, and synthesis ran again for the new RTL; the flow folder started empty.

RTL
---

Both modules were proven equal to their previous versions with Yosys (``read_slang`` of the two versions with the package, the clock gate replaced on both sides by an AND of clock and enable, ``proc``, ``flatten``, ``memory``, then ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct`` and ``equiv_status -assert``): 784 equivalence points in the retry buffer and 9,218 in the slot table, all proven. In the retry buffer the internal wires ``wake_now`` and ``release_match``, whose meaning changed, were hidden from the name matching. The proof scripts are not in the repository.

The sign-off function run on commit ``c8d53c3`` (``signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants``) passes 5 of 5: bench 18 of 18 with every bench figure equal to that of commit ``d761721`` (503 lines per 1,000 cycles, 12,210 cycles), lines 99.6% and branches 99.4%, mutants 30 of 30 and control 19 of 20, the survivor being the splitter's ``eoff_valid`` as before.

Synthesis gives 92,547 cells against 91,790: the slot table's state is now formed twice over its 64 slots.
Causes
------

Each figure of the table below was traced on run park_admission's databases, which were kept for the purpose outside the build folder.

Setup. The endpoints that failed at SS on run park_admission's final database, timed with sign-off's extraction in a session of that corner alone, fall into these groups (worst slack, endpoints):

.. code-block:: text

   -131.2    1 u_release/rel_entry -> u_tracker/u_retry/head_ready
   -111.3    4 u_release/rel_entry -> u_tracker/u_retry/wake_q
    -70.2   64 u_release/rel_entry -> u_tracker/u_displace/valid_q
    -63.9   64 u_release/rel_entry -> u_tracker/u_displace/refetch_slot_q
    -61.0    1 u_release/rel_entry -> u_tracker/u_displace/room
    -57.8    2 u_tracker/u_snoop_park/g_slot[].addr -> u_tracker/t2_table_state
    -48.8    1 u_release/rel_entry -> u_tracker/t2_table_live
    -47.2    4 u_tracker/u_go_queue.g_slot[].stored -> u_tracker/u_gate_hold clock gate enables
    -40.0    8 u_release/rel_entry -> u_tracker/refetch_entry_q

The first two groups, and the tree stage's worst paths (-49.0 ps into head_ready, -28.7 ps into wake_q), run from the release through the status table to ``slot_freed`` in the slot table and then through six levels of the retry buffer's wake and ready logic. Commit ``ab1d3ce`` put the wake on a new candidate into that logic as one more input of the same OR. The t2_table_state group (-35.3 ps at the tree stage) runs from a parked snoop's address through the GO holding register's conflict check (``hold_fire``, the slot table's ``go_write``) and then through twelve levels of the slot table's state forwarding. Both late signals now join in the last gate (commit ``c8d53c3``); the cycle behaviour is unchanged, which Yosys proved for both modules, and the bench's figures are the same to the cycle.

The capture registers of these paths take their clock 60 to 76 ps before the launch in the reports. Most of that is the derates (5% late on the launch clock, 5% early on the capture clock) beyond the common part of the two clock paths. A tree stage with the link_clk balance window at 40 ps in place of 70 ps, on run park_admission's placed database, raised the earliest link_clk register from 290.0 to 300.5 ps and left the latest at 345.4 ps; it was not kept.

Func hold. Timed at FF alone with either extraction (the flow's or sign-off's), the write data of data macro bank 0 lo reads -2.12 ps on run park_admission's final database. The stage scripts read the extraction once, with no corner, in a session with both corners, and that session read the same path at +9.98 ps: the bank's clock chain arrived at 180.8 ps there against 200.9 ps. With ``read_spef -corner slow`` and ``-corner fast`` in that session the path reads -2.12 ps. So the ECO stage's hold repair and the VT stage's hold pass never saw these paths, and the VT stage could not have mended them anyway, since each runs from a register through one RVT inverter into the macro.

mac_clk insertion. Traced from the port to ``u_mac_pass/out_data[0]`` in the east flop column, the routed tree (370.2 ps) is 11.4 ps later than a placement estimate with the layer values of ``flow/wire_rc.tcl`` (358.8 ps), and the wire from the centre buffer to the column's trunk buffer, 193 um with 92% on M6 and M7, took 63.3 ps against 40.3 ps estimated; the cells were faster routed than estimated. Sign-off's extraction gives that net 41.2 fF, 26.5 fF of it to neighbours (a status table net, pass-through nets, the link_clk trunk), and 2.70 kohm. Over the 112 trunk and chain nets the routed rate is 19.4 ohm and 0.189 fF per um, against the 12.2 ohm and 0.162 fF of the platform's M6 and M7 values that the stages estimated them with. At that rate the tree stage read its mean at 318.8 ps before the root delay and added one BUFx4 (21 ps) to reach 325 ps, so the routed tree came out 21 ps later than it needed and another 30 ps later than estimated.

link_clk at the tag way 1 read clock and the tag way 0 write clock offset. The read clock's chain is sized to the mean register arrival plus 45 ps on the same estimates and came out 10.1 ps beyond its offset. The write clocks' offset of -120 ps in the Skew schedule sat on the 120 ps limit itself, so a chain within its 15 ps tolerance could still break the limit: tag way 0's came out at -123.1 ps.

Stages
------

The first pass ran the scripts of commit ``e152c64`` to the routed database; its ECO stage was stopped after about 20 minutes, once the routed figures had shown the link_clk root mux in RVT (section First pass). The second pass runs the scripts of commit ``b52c2b4`` from the tree stage on the same placed database. Figures are the stage summaries: placement parasitics at SS and FF up to the global routes, the flow's extraction with sign-off's rules, read for each corner, after routing.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary
     - Ended (UTC)
   * - synthesis
     - 92,547 cells (91,790 on run park_admission's RTL)
     - 16:41, 4 minutes after the start
   * - 5_gpl
     - 96,745 cells, setup -225.7 ps, hold FF -13.4 ps (run park_admission: 96,602, -315.0 ps)
     - first pass
   * - 7_dpl
     - setup +2.6 ps, hold FF -9.1 ps; overflow 175 horizontal and 12 vertical (run park_admission: -3.1 ps, 111 and 7)
     - first pass; the placement stages ran again at 17:27 for a change of ``flow/setup.tcl`` that none of them reads, and gave the same summaries
   * - 8_cts, first pass
     - 104,617 cells, setup +0.2 ps (TNS 0), hold FF -36.0 ps; link_clk 301.7 to 354.6 ps, mac_clk 334.2 to 337.0 ps, no mac_clk root delay buffer (run park_admission: setup -49.0 ps)
     - 17:55
   * - 9_grt, first pass
     - setup -37.9 ps (TNS -0.78 ns), hold FF -39.6 ps; no overflow (run park_admission: -38.7 ps, -0.89 ns)
     - about 18:17
   * - 10_route, first pass
     - setup -126.4 ps (TNS -36.43 ns), hold FF -43.9 ps; 1,338,897 um of wire, M6 284,428 um; no router violation after 52.8 minutes at 14 threads (peak 26.5 GB) (run park_admission: -155.9 ps, -36.05 ns, 1,365,153 um, M6 289,702 um, one violation)
     - 19:10

First pass
----------

A tree stage at the routed trunk rate of commit ``db341f9`` (19.4 ohm and 0.189 fF per um) ended at 17:18 with setup -19.0 ps (TNS -0.32 ns) and the registers at link_clk 321.3 to 379.1 ps and mac_clk 357.6 to 361.0 ps. Estimated at that rate, run park_admission's tree stage database read link_clk at a mean of 335.9 ps and mac_clk at 398.2 to 401.0 ps, 22 and 29 ps later than its routed tree, so the rate was fitted to the routed arrivals instead (commit ``e152c64``, 15.0 ohm and 0.180 fF: a mean of 314.1 ps against 313.7 ps, and mac_clk 361.5 to 363.8 ps against 368.3 to 372.8 ps), and the stage ran again. The placement stages ran again with it, since every stage's checksum includes ``flow/setup.tcl``, and gave the same summaries.

On the routed database of the first pass, ``make clock-targets TARGET_DB=build/flow/10_route.odb`` (the flow's extraction with sign-off's rules, SS) read:

.. code-block:: text

   FAIL link_clk insertion: 382.2 ps at ss (ff 265.7 ps), limit 350 ps; latest arrival from the port over all 18206 sinks (u_tracker/u_tag_way2/u_macro/rclk), 381.5 ps over the 18188 unscheduled, mean of those 340.1 ps
   PASS link_clk skew: 68.7 ps at ss (ff 58.0 ps), limit 80 ps
   PASS mac_clk insertion: 344.6 ps at ss (ff 236.9 ps), window 300 to 350 ps; mean 339.3 ps
   PASS mac_clk skew: 10.9 ps at ss (ff 9.8 ps), limit 80 ps; over 1202 sinks from 333.8 to 344.6 ps
   PASS scheduled offsets: largest deviation 14.0 ps, largest offset 112.3 ps at ss (ff largest deviation 50.9 ps, largest offset 95.8 ps), limits 15 ps from the schedule and 120 ps from the mean

The mac_clk tree came inside its window, 28 to 35 ps earlier than on run park_admission. The link_clk registers came about 26 ps later. Traced from the port to ``u_tracker/u_retry/head_ready`` on both routed databases, the link_clk root mux took 47.8 ps (AO22x2 in RVT, as the RTL instantiates it) against 30.2 ps (in SLVT on run park_admission, where no script had set it), the trunk wire from ``link_clk_trunk_1`` to ``link_clk_trunk_1_3`` 36.2 ps against 24.9 ps, and the tap buffer a BUFx8 in place of a BUFx12f. The routed setup figure reads -126.4 ps on ``u_tracker/t1_table_addr`` into ``u_tracker/t2_table_entry``; the retry buffer's wake paths now read -99.9 ps (``wake_q``) and -98.1 ps (``head_ready``) before any repair, against -155.9 ps for the worst of run park_admission's routed database.

The ECO stage of the first pass was stopped after about 20 minutes, before its repairs had ended, and the tree stage was changed (commit ``b52c2b4``): the three root muxes in SLVT, each SRAM chain ending on its nearest last-stage size (the tag way 0 write clock had swung between 5.7 ps early and 11.7 ps late and was left late), and the first mac_clk root delay buffer only below 314.5 ps, since with the mac_clk mux in SLVT the estimate falls to about 317 ps and one 21 ps buffer would take it to 338 ps.

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Summary
     - Ended (UTC)
   * - 8_cts
     - 104,617 cells, setup -0.1 ps (TNS 0), hold FF -36.8 ps; link_clk 284.9 to 337.8 ps (mean 315.7 ps), mac_clk 320.3 to 323.2 ps, no mac_clk root delay buffer; the tag way 0 and 1 write clocks and the tag way 1 read clock ended on their nearest last-stage sizes
     - 19:36
   * - 9_grt
     - setup -41.6 ps (TNS -0.95 ns), hold FF -34.8 ps; no overflow; worst ``line_ready`` into ``u_line_out/skid_data``, through a BUFx24 driving 120 loads
     - 19:47
   * - 10_route
     - setup -139.7 ps (TNS -37.24 ns), hold FF -35.9 ps; 1,338,699 um of wire; one M3 spacing violation between data macro bank 3 hi and a status table net at (232.52, 98.64) um, after 49.3 minutes at 14 threads (peak 31.5 GB)
     - 20:45
   * - 11_eco
     - started 20:45, stopped by the end of the session before its repairs had ended
     -

``make clock-targets TARGET_DB=build/flow/10_route.odb`` on the second pass's routed database (the flow's extraction with sign-off's rules, SS):

.. code-block:: text

   FAIL link_clk insertion: 379.9 ps at ss (ff 250.1 ps), limit 350 ps; latest arrival from the port over all 18206 sinks (u_tracker/u_tag_way1/u_macro/rclk), 359.0 ps over the 18188 unscheduled, mean of those 322.2 ps
   PASS link_clk skew: 69.7 ps at ss (ff 56.7 ps), limit 80 ps; over 18188 unscheduled sinks from 289.3 to 359.0 ps, mean 322.2 ps
   PASS mac_clk insertion: 337.9 ps at ss (ff 238.8 ps), window 300 to 350 ps; mean 331.7 ps
   PASS mac_clk skew: 12.5 ps at ss (ff 11.9 ps), limit 80 ps; over 1202 sinks from 325.4 to 337.9 ps
   PASS scheduled offsets: largest deviation 13.3 ps, largest offset 115.3 ps at ss (ff largest deviation 49.6 ps, largest offset 95.2 ps), limits 15 ps from the schedule and 120 ps from the mean

The tag way 1 read clock reads 57.7 ps after the mean against its 45 ps; the ECO stage sizes each chain's last stage again on the routed parasitics. The unscheduled link_clk sinks still come 8.5 ps later on average than on run park_admission's final database, which was timed after its ECO stage; part of the difference traced on the first pass lies in the trunk wire from ``link_clk_trunk_1`` to ``link_clk_trunk_1_3`` and in the tap buffer sizes, and has not been traced further.

The routed setup miss is again the T1 table address into the T2 table entry (-139.7 ps), then the release entry into the slot table's ``valid_q`` (-122.8 ps) and ``room`` (-119.3 ps), and ``head_ready`` at -113.6 ps. Those from the release run through the status table to ``entry_freed``, which reaches the 64 slot registers and the refetch slot register through fanout trees; commit ``c8d53c3`` took only the last gates of the retry buffer and of the state forwarding.

Before and after
----------------

"Before" is run park_admission's final database (the hand-off layout), timed by sign-off or by ``make clock-targets`` on sign-off's extraction. "Listed before" is the figure that the block listed for run kept_guides' VT stage, or for run release_1_0 after the tree stage, which a later layout must reach while the target is missed. Run late_gates has no final database yet: its figures are of the stages named, with the flow's extraction (sign-off's rules, read for each corner), and none of them is a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 34

   * - Figure
     - Target
     - Listed before
     - Before
     - Run late_gates so far
   * - Setup at SS, func
     - 0 ps
     - -105.4 ps on 70 endpoints
     - -131.2 ps on 183 endpoints
     - routed database before the ECO stage: -139.7 ps (second pass), -126.4 ps (first pass); run park_admission's routed database read -155.9 ps
   * - Hold at FF, func
     - 0 ps
     - met, +8.1 ps at FF
     - -2.1 ps on 16 endpoints
     - not measured on a final database; the VT stage of commit ``a768940`` left run park_admission's ECO stage database at +2.98 ps worst at FF in a session of that corner alone
   * - mac_clk insertion at SS
     - 300 to 350 ps
     - 337.8 to 350.7 ps
     - 368.3 to 372.8 ps
     - routed database: 325.4 to 337.9 ps (second pass), 333.8 to 344.6 ps (first pass)
   * - link_clk at the tag way 1 read clock, SS
     - 350 ps
     - 366.9 ps
     - 368.9 ps
     - routed database before the ECO stage's chain sizing: 379.9 ps (second pass)
   * - Unscheduled link_clk insertion, SS
     - 350 ps
     - 361.3 ps
     - 354.9 ps
     - routed database: 359.0 ps (second pass), 381.5 ps (first pass, root mux in RVT)
   * - Largest scheduled offset
     - 120 ps
     - 122.2 ps
     - 123.1 ps
     - routed database: 115.3 ps (second pass), 112.3 ps (first pass)
   * - Largest deviation from the Skew schedule
     - 15 ps
     - 9.3 ps
     - 10.1 ps
     - routed database: 13.3 ps (second pass), 14.0 ps (first pass)
   * - Setup after the tree stage, placement parasitics at SS
     - met
     - -24.6 ps
     - -49.0 ps
     - -0.1 ps, TNS 0 (second pass); +0.2 ps (first pass)

Not run on this layout: the ECO, VT and macro edge stages, stream-out, views, sign-off and every own check on a final database (shift hold, slew, coupling and the routing check, whose figures on run park_admission must not be fallen behind). The second pass's ECO stage started at 20:45 and was stopped by the end of the session; the build cache holds the routed database, from which ``make gds`` goes on.
