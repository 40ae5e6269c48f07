Release 1.0
===========

Version 1.0 of the block is the layout of run release_1_0, made from the committed files into an empty build folder, and it is tagged ``v1.0``. It is not signed off: its release sign-off run ended with SIGNOFF FAIL, with setup and hold, electrical and static IR drop open. The stage scripts are those of run rail_halo, and the ECO stage passes the routed database through (``ECO=0``), so the run repeats run rail_halo exactly: every stage summary, the routed slack, the LEF and both Liberty views and the layout picture are the same, byte for byte where they are files. Commit ``598bcd1`` holds the scripts of the run. The ECO stage was changed at commit ``4c86d12``, and with ``ECO=0`` it only writes the routed database again. The commit tagged ``v1.0`` differs from ``598bcd1`` in documents, run records, ``runs/signoff.csv``, ``signoff/pending`` and the Makefile's sign-off job count, and in none of the files that the stages, the views or sign-off's rebuilt and lock checks read.

Commands
--------

::

    make route
    make gds views
    make views-copy
    make signoff SIGNOFF_ARGS=--release

``make views-copy`` left ``views/`` unchanged. The sign-off command writes its record only in a run of its own (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the record was written by a second whole run on the same final database, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``, after the release run.

Stages
------

Placement parasitics at SS for setup and FF for hold up to the tree stage, global routes at 9_grt, the flow's own extraction with sign-off's rules at 10_route. The 10_route line counts the fill cells.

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
     - link_clk 298.8 to 340.8 ps, mac_clk 338.0 to 340.2 ps, 123 clock gates and 1,743 copies
   * - 9_grt
     - -80.7
     - -2.92
     - -37.1
     - -45.0
     - 103,576 cells, no repair
   * - 10_route
     - -152.5
     - -31.56
     - -38.2
     - -43.7
     - 0 router violations

The whole flow from synthesis to the routed database took 189 minutes of wall time at 8 threads a stage and 14 in detailed routing: synthesis 6 minutes, placement 34, the tree stage 44, global routing 34 and the routing stage 71, of which the detailed router took 59.7 (peak memory 24.3 GB). Run rail_halo took 87 minutes in all and 27.5 in the detailed router on another machine, with the same result. The views took about 12 minutes at 4 threads, going by the times of their logs.

Sign-off
--------

The release run, ``make signoff SIGNOFF_ARGS=--release`` (``signoff run signoff/txf.toml -D layout=build/flow/final --out build/signoff/txf -j 14 --release``), started at commit ``598bcd1`` and ended after 7,918 s (the routing check was the last to end). Its verdict::

    SIGNOFF FAIL txf (not signed off): 26 passed; failed: ir, slack, electrical, record;
        not applicable: frozen, antenna, levels, faults

    PASS  lock, rebuilt, size, design, structure, bench, equiv, crossings, coverage, grid,
          gatesim, placement, mutants, drc, power, parasitics, corners, lvs, rtl,
          exceptions, clocks, constrained, sdc, macros, routing, goals
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 1915 pins over; worst _1770_/A 2.507 ns (at most 0.32)
            fail capacitance/func/SS: 9 pins over; worst u_cxl_if.u_h2d_data/out_data[260]$_DFFE_PP_/QN 59.25 fF (at most 46.08)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.15249 ns, u_tracker/t1_table_addr[6]$_DFF_P_/QN to u_tracker/t2_table_entry[6]$_DFF_P_/D; 1165 of 43448 endpoints miss
            fail hold/func/SS: -0.046147 ns, mac_in_data[5] to u_mac_pass/stage1_data[5]$_DFF_P_/D; 1270 of 43437 endpoints miss
            fail hold/shift/SS: -0.29442 ns, mac_in_data[5] to u_mac_pass/stage1_data[5]$_DFF_P_/D; 1668 of 43438 endpoints miss
            fail hold/shift/FF: -0.16002 ns, the same path; 1991 of 43438 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.9851 % (at most 3), 34.9 mV at u_line_buffer_u_buf_bank0_lo_u_macro_clk_delay_root (136.188, 195.21)
            fail drop/VSS: 4.2779 % (at most 3), 29.9 mV at u_line_buffer_u_buf_bank1_hi_u_macro_clk_delay_root (136.188, 194.4)
    FAIL  record       14 of 24 items passed

The electrical check fails the same slew and capacitance items in both modes at SS, TT and FF, and the slack check also fails hold in func at TT and FF and hold in shift at TT (the worst lines are above). The record check compared the run with ``runs/signoff.csv``, which then held the figures of run sliced_pass, and ten figures differed by more than 2% (setup and hold slack, power, cell area, wire length, synthesized cells and four bench figures). At a release the items of ``signoff/pending`` count as failures. The mutant check passed at the release bars with survivors 16 and 21 (the apb_clk root mux's scan select and the link_clk reset synchronizer's input, both caught by run test_mode, which does not count at a release) and 96 (the splitter's ``eoff_valid``).

Record run
----------

The record run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` (``signoff run ... -j 6 --record``), ran on the same final database at the same configuration, beside the ECO stage of run eco_routed, and took 9,415 s in sign-off and 2 h 45 min in all. It wrote 22 figures into ``runs/signoff.csv`` and gave every figure of the release run again (setup -0.15249 ns, hold -0.29442 ns, power 152.72 mW, cell area 15,669 um2, wire 1,423,230 um, static drop 4.9851% and 4.2779%). Its verdict::

    SIGNOFF FAIL txf (not signed off): 26 passed; failed: record; open: ir, slack, electrical;
        not applicable: frozen, antenna, levels, faults
            fail pending/*: nothing fails under the pending row txf:record: remove the row

The pending row of the record was then removed, so that a run on this database leaves slack, electrical and IR drop open and nothing else failed.

Project's own checks
--------------------

``make own-checks`` ran after the record run inside ``make signoff``. The four-state reset check of the final netlist and the scan shift simulation of the final database were up to date from the release run's own checks on the same files, and had passed there: 6,078 scan_clk cycles, each of the eight chains (six of 3,030 or 3,031 link_clk flops, 1,202 mac_clk flops, 85 apb_clk flops) shifted a 3,047-bit pattern with no mismatch. The target scripts gave:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - hold buffers and delay cells
     - pass, 1.59% of standard-cell area (no hold buffer, 4,284 delay cells of 249.8 um2, of 15,669.3 um2 in 103,576 cells)
   * - SLVT share
     - pass, 17.32% of cells (17,943 of 103,576), 15.14% of area
   * - link_clk insertion at SS
     - fail, 379.9 ps over all 18,201 sinks (the tag way 1 read clock), 363.8 ps over the 18,183 unscheduled sinks, against 350 ps (FF 243.7 ps)
   * - link_clk skew at SS
     - pass, 55.9 ps over the unscheduled sinks (307.9 to 363.8 ps), against 80 ps
   * - mac_clk insertion and skew at SS
     - pass, 340.1 to 350.0 ps in the window of 300 to 350 ps, skew 9.9 ps
   * - scheduled offsets
     - fail, largest deviation 20.1 ps against 15 ps, largest offset 131.7 ps against 120 ps (FF: 52.9 ps and 103.3 ps)
   * - snoop latency, line rates
     - pass, 4 cycles against 6; 501 and 504 lines per 1,000 cycles

What is open
------------

Every open item stands in ``signoff/pending`` with its figure. The next steps are those of run rail_halo's record, and the first of them is the ECO stage on the routed database (run eco_reroute).

.. image:: rail_halo.png
