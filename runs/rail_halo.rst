Run rail_halo: the whole flow and sign-off on the current scripts
=================================================================

Run rail_halo is the first routed database of the current stage scripts and the first whole sign-off run since run sliced_pass. It was made from the committed files alone, synthesis included, on a new machine: ``make route``, then ``make signoff`` with the ECO stage passing the routed database through (``ECO=0``, now the default; Implementation flow and the Makefile give the reason). Commit ``de590b8`` holds its scripts; the views, the per-row offset lines of the clock script and this record came after it and change no stage.

Change of this run
------------------

The SRAM macro grid's halo above the macros is 1.8 um in place of 2.0 um (``flow/pdn.tcl``). Cause: at 2.0 um the core's M5 straps stopped 0.072 um short of the VDD rail 2 um above the upper data macro row, so that rail had no M2 to M5 stack for 75.6 um and dropped 8.29% on the routed probe of run trunk_tree. The change adds 27 VDD stacks and nothing else.

Stages
------

Placement parasitics at SS for setup and FF for hold up to the tree stage, global routes at 9_grt, the flow's own extraction with sign-off's rules at 10_route. The 10_route line counts the fill cells in its cell count, area and utilization; sign-off's figures below do not.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Stage
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold FF (ps)
     - Hold SS (ps)
     - Note
   * - 7_dpl
     - -56.7
     - -0.57
     - -8.6
     - 10.2
     - 96,258 cells, 50.4%
   * - 8_cts
     - -24.6
     - -0.07
     - -36.9
     - -44.0
     - link_clk 298.8 to 340.8 ps, mac_clk 338.0 to 340.2 ps
   * - 9_grt
     - -80.7
     - -2.92
     - -37.1
     - -45.0
     - no repair (``GRT_REPAIR=0``); link_clk 312.1 to 353.7 ps
   * - 10_route
     - -152.5
     - -31.56
     - -38.2
     - -43.7
     - 0 router violations

The whole flow from synthesis to the routed database took 87 minutes of wall time at 8 threads a stage and 14 in detailed routing, which ended with no violation after 27.5 minutes (peak memory 23.9 GB), 1,423,230 um of wire and 1,478,922 vias.

Sign-off
--------

``make signoff`` (``signoff run signoff/txf.toml -D layout=build/flow/final -j 14``) took 4,140 s and gave::

    SIGNOFF FAIL txf (not signed off): 23 passed; failed: routing, clocks, record; open: ir, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults

Routing and clocks failed only because nothing failed under their pending rows any more: the router left no violation, sign-off's routing check passes with the data macro rows 0.24 um apart, and its clock check passes. Both rows are removed. Passed: lock, size, design, structure, bench, crossings, equiv, placement, coverage, grid, gatesim, mutants, macros, drc, lvs, power, rtl, parasitics, corners, exceptions, constrained, sdc and goals.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run rail_halo
     - Before (routed probe of run trunk_tree)
   * - setup, func, SS
     - -152.5 ps on 1,165 of 43,448 endpoints (TNS 32 ns)
     - -167.2 ps on 1,516
   * - hold, func, SS / FF
     - -46.1 / -38.4 ps (mac_in inputs)
     - -48.0 / -40.5 ps
   * - hold, shift, SS / FF
     - -294.4 / -160.0 ps (mac_in inputs)
     - -296.6 / -169.8 ps
   * - static IR drop, VDD / VSS
     - 4.99% (34.9 mV) / 4.28% (29.9 mV)
     - 8.29% / not read
   * - slew over the limit, SS
     - 1,915 pins, worst 2.51 ns
     - 3,078 pins, worst 14.4 ns
   * - capacitance over the limit
     - 9 pins, worst 59.3 fF
     - 5 pins, worst 68.3 fF
   * - power at the workload, TT
     - 152.7 mW (SRAMs 113.9 mW, clock 14.0 mW)
     - not read
   * - DRC, LVS
     - pass, pass
     - not run

The worst setup path is the one of every run since run registered_enables: ``u_tracker/t1_table_addr[6]`` through the displaced-line table's compare (XNOR2, OR4, OR5, OR5, OR4, about 375 ps of OR trees) into ``u_tracker/t2_table_entry[6]``, launched at 344.8 ps and captured at 297.8 ps, so the tree takes 47 ps from it besides the 30 ps of uncertainty. Setup is met at TT (+56.4 ps) and FF (+107.7 ps).

The worst drop has moved from the rail above the upper data macro row to the cluster of SRAM chain root buffers in the top channel near x 136 um, y 195 um (``u_line_buffer_u_buf_bank0_lo_u_macro_clk_delay_root``), which is where the probe of the change read it beforehand. The worst slew is on the test-mode nets of the root muxes (``_1770_/A``, ``u_mac_clk_mux.u_select_inv/A``), which the repairs skip because case analysis holds them. Shift hold is the mac_clk test leg's: the tree stage sizes the leg on placement estimates before the scan_clk port net is buffered, and the leg's four stages put the mac_clk registers late in shift. The ECO stage's leg retune, which shortens it, did not run.

Record: the main figures differ from ``runs/signoff.csv``, which holds the whole sign-off run of run sliced_pass, by more than 2% (setup, hold, power, cell area and four bench figures). Rebuilt: the committed views were those of run leaf_gates when the run started; the views of this run were committed after it.

Project's own checks
--------------------

``make own-checks`` on the final database and sign-off's SS extraction:

* four-state reset check on ``final.v``: pass; scan shift simulation through all eight chains on ``final.odb``: pass.
* hold buffers and delay cells 1.59% of standard-cell area (4,284 delay cells, no hold buffer), limit 10%: pass; SLVT 17.32% of cells, limit 25%: pass; utilization 52.25% with the macros.
* snoop latency 4 cycles, line rate 501, with snoops 504: pass.
* link_clk insertion 379.9 ps at SS (tag way 1 read clock, a scheduled pin), 363.8 ps over the unscheduled sinks, limit 350 ps: fail. link_clk skew 55.9 ps: pass. mac_clk 340.1 to 350.0 ps: pass at the window's edge, skew 9.9 ps.
* scheduled offsets: largest deviation 20.1 ps (tag way 0 read clock), limit 15 ps, and the tag write clocks at -120.6 to -131.7 ps, beyond 120 ps: fail. Each row's figure is in the Skew schedule.

Views
-----

``make views`` built every view from the final database in about six minutes, and the view check passed: 2,729 ports in the LEF and both Liberty files, die 294.3 x 197.64 um, pass-through order on both edges.

What is next
------------

* Setup: the displaced-line compare needs either a lighter compare tree or the capture register later on the tree; the 47 ps that the tree takes from it are a third of the miss.
* Hold in shift: size the test legs after the scan_clk port net is buffered, at the tree stage, so that no ECO is needed for them.
* The ECO stage: its incremental detailed route did not converge on run trunk_mac with 4,511 hold buffers; a hold repair with fewer, larger delay cells, or rerouting from the guides, is to be judged on this database.
* IR drop: the SRAM chain root buffers stand in one cluster in the top channel; spreading them or adding straps over the channel is next.
* Test-mode nets of the root muxes: buffer them at placement, as the clock ports are.

.. image:: rail_halo.png
