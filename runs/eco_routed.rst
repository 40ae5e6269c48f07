Run eco_routed: the ECO stage taken to GDS and timed by sign-off
================================================================

Run eco_routed is the ECO stage (``make gds ECO=1``, scripts of commit ``b437b2c``, whose ECO stage is that of commit ``4c86d12``) on the routed database of run release_1_0, in a build folder of its own, followed by stream-out and a partial sign-off run (``signoff run signoff/txf.toml -D layout=build/flow/final --only parasitics,slack,electrical,clocks -j 6``). It repeats run eco_reroute, whose database was lost before it was timed, and times the result. It ran beside the record run of run release_1_0.

Change of this run
------------------

None against run eco_reroute: the same scripts on the same database. The stage's log repeats run eco_reroute's figures line for line: the mac_clk test leg cut from four stages to one and the apb_clk leg from 21 to 19, 594 nets repaired for slew and load with 175 buffers, setup repaired from -152.5 ps on 1,091 endpoints to -42.2 ps on 61 by 1,274 resized cells, hold repaired from -36.1 ps to the 3 ps margin with 4,267 hold buffers (1.1% more cell area), and 53,794 violations after the detailed router's first iteration. The router ended with no violation after 68.9 minutes at 14 threads (peak memory 28.3 GB), with 1,419,610 um of wire (M2 209,164, M3 382,070, M4 301,255, M5 195,228, M6 233,052, M7 98,840 um) and 1,503,850 vias.

Results
-------

The flow's own extraction with sign-off's rules (``11_eco.summary``) read setup -135.2 ps at SS (TNS -5.42 ns) and hold -3.8 ps at FF and 13.3 ps at SS. Sign-off, on its own extraction, one corner at a time:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run release_1_0 (no ECO), release run
     - Run eco_routed
   * - setup, func, SS
     - -152.5 ps, 1,165 of 43,448 endpoints, 32.0 ns in all
     - -135.2 ps, 209 endpoints, 5.70 ns in all
   * - setup, func, TT and FF
     - met
     - met
   * - hold, func, SS / TT / FF
     - -46.1 / -39.9 / -38.4 ps (mac_in inputs), 1,270 / 1,520 / 1,861 endpoints
     - met / met / -4.6 ps on 13 endpoints (write data into the bank 0 low data macro)
   * - hold, shift, SS / TT / FF
     - -294.4 / -205.9 / -160.0 ps, 1,668 / 1,845 / 1,991 endpoints
     - -166.8 / -129.7 / -114.6 ps, 681 / 647 / 881 endpoints
   * - slew over the limit, SS
     - 1,915 pins, worst 2.507 ns (test-mode net of the root muxes)
     - 1,254 pins, worst 2.107 ns (``wire26638/A``, ``scan_enable_6_0_28_buffer/A``)
   * - load over the limit
     - 9 register outputs, worst 59.3 fF
     - none
   * - slack and electrical items passed
     - 29 of 36, 1 of 13
     - 31 of 36, 7 of 13

The setup repair's own figure (-42.2 ps) rested on the routed parasitics of untouched nets and estimates for the 11,083 touched ones, and the routed figure is 93 ps worse. The worst path now runs from the release unit's entry register ``u_release/rel_entry[2]`` through the status table into the displaced-line table's valid bits (``u_tracker/u_displace/valid_q[17]``). Of its 1,284.5 ps arrival, 167.2 ps lie in ``clone27163`` (a BUFx4 in R that the setup repair cloned), which stands at (166.2, 168.8) um between tag ways 2 and 3 while its driver ``u_tracker/u_displace/place18395`` (a BUFx8 with 39 loads and 47 fF) stands at (211.6, 161.5) um; the capture register is clocked 65.5 ps before the launch (249.9 against 315.5 ps). The next endpoints are the T2 table state and entry registers (-99.5 to -60.2 ps), the paths of run release_1_0.

Hold in shift is the mac_clk test leg's. The leg kept one BUFx2 (``u_mac_clk_mux_u_mux_scan_delay_0``), which now drives the whole 39.5 fF wire from the scan_clk port buffer to the mac_clk root mux: 187.2 ps with a slew of 267 ps, and the mux (AO22x2 in R) takes 162.5 ps more. The mac_clk registers are clocked at 655.3 ps in shift at SS against 401.3 ps for the link_clk register that the scan inputs' delay is referred to. The stage cut the leg by the delay per stage measured with four stages (80.4 ps), and one stage driving the whole wire is slower than a quarter of the four.

Of the 1,254 pins over the slew limit at SS, 520 are scan enable inputs (SE) of clock gate copies and registers, among them the snoop park registers at 1.88 ns, and the worst are the inputs of the scan enable buffers themselves (``scan_enable_6_0_28_buffer/A``, 2.10 ns) and of a wire buffer of the slew repair (``wire26638/A``, 2.11 ns). Most of the rest are inputs of the displaced-line table's logic and of repair buffers, up to 1.24 ns. The slew repair ran with scan_en free and still left the scan enable tree's nets over the limit.

Own checks
----------

A ``make scan-sim`` and ``make xcheck-netlist`` called in this run's build folder with the worktree's Makefile, whose default was still ``ECO=0``, remade the ECO stage as a pass-through and overwrote the stage's database with the routed one; the first results of those checks were of that database and are not used. The checks below read sign-off's own copy of this run's final database and netlist, which the partial sign-off run had taken before (``layout/final.odb``, ``layout/final.v``), and its SS extraction (``make targets TARGET_DB=... TARGET_SPEF=...``, ``make scan-sim SCAN_DB=...``, ``make xcheck-netlist XCHECK_NETLIST=...``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - Run release_1_0
     - Run eco_routed
   * - hold buffers and delay cells
     - 1.59%, no hold buffer, 4,284 delay cells
     - 3.51%, 4,267 hold buffers (311.1 um2) and 4,284 delay cells (249.8 um2) of 16,002.4 um2 in 108,019 cells
   * - SLVT share
     - 17.32% of cells
     - 17.63% of cells (19,048)
   * - link_clk insertion at SS, all sinks / unscheduled sinks
     - 379.9 / 363.8 ps, mean 332.5 ps
     - 357.5 / 343.5 ps, mean 308.5 ps; the target of 350 ps fails on the tag way 1 read clock, a scheduled pin
   * - link_clk skew at SS
     - 55.9 ps
     - 60.4 ps (FF 47.9 ps)
   * - mac_clk insertion and skew at SS
     - 340.1 to 350.0 ps, 9.9 ps
     - 332.2 to 341.8 ps, 9.7 ps
   * - scheduled offsets, largest deviation / largest offset
     - 20.1 ps / 131.7 ps
     - 11.0 ps (bank 3 hi) / 127.8 ps (tag way 0 write clock, -127.8 against -120 ps); fails on the 120 ps bar alone
   * - four-state reset check of the netlist
     - pass
     - pass
   * - scan shift simulation, eight chains
     - pass
     - pass: each of the eight chains shifted a 3,047-bit pattern with no mismatch

What it decided
---------------

The ECO stage improves every timing and electrical figure that sign-off judges on this database, and brings every SRAM clock offset within 15 ps of the schedule, so ``ECO ?= 1`` is now the Makefile's default. Open after it:

* Setup, -135.2 ps on 209 endpoints: the setup repair's clones and buffers on the release-to-tracker paths are placed far from their drivers, and routed parasitics read them 93 ps worse than the repair did. A second repair round on the routed parasitics of this database, or moving the release unit's control beside the tracker, is next.
* Hold in shift, -166.8 ps: the mac_clk test leg needs a strong driver for the wire to the root mux, not fewer weak stages.
* Hold in func at FF, -4.6 ps on 13 SRAM write data pins, against the repair's 3 ps margin.
* Slew: 1,254 pins, 520 of them scan enable inputs; the scan enable tree is to be sized at stitching for its routed load.
* The link_clk insertion at the tag way 1 read clock (357.5 ps, a scheduled pin 49 ps late) and the tag way 0 write clock's offset (-127.8 ps against the 120 ps bar).

.. image:: eco_routed.png
