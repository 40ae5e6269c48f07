Pass to routing on the sliced floorplan
=======================================

Run sliced_pass takes the database of run sliced_placed (RTL of commit ``c210da8``) through the stages after placement with ``REPAIR=0``, so that the layout is measured as it comes: ``make signoff REPAIR=0 SIGNOFF_ARGS=--record`` with the stage scripts of commit ``65bc6b2``. The clock tree and global routing stages ran by hand with the same scripts and checksum files before that make, which took them as built.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (SS setup, FF hold, func)
     - 8_cts
     - 9_grt
     - 10_route
     - target
   * - parasitics
     - placement
     - global routes
     - extracted (OpenRCX)
     -
   * - setup WNS (ps)
     - -309.2
     - -507.2
     - -68.0
     - 0
   * - setup TNS (ns)
     - -99.2
     - -910.2
     - -0.17
     - 0
   * - hold WNS at FF (ps)
     - -83.1
     - -267.4
     - -121.0
     - 0
   * - cells (no taps or fill)
     - 106,749
     - 106,749
     - 106,749
     -
   * - overflow or router violations
     -
     - no report written
     - 4
     - 0

Global routing took 19 minutes with 8 threads and wrote no congestion report, which it does only when overflow is left. Detailed routing took 74 minutes with 14 threads and 21 GB: 56,345 violations after the first round, 11,313 after the second and 4 from the 40th round on, 1,453,126 um of wire and 1,455,505 vias. The four left are M4 spacing between the topmost pin of each macro in the lower data buffer row and the M4 obstruction of the macro above it, which stands flush::

    violation type: Metal Spacing
        srcs: inst:u_line_buffer/u_buf_bank2_lo/u_macro net:u_line_buffer/bank_rdata_lo\[768\]
        bbox = (65.8840, 98.6400) - (65.9200, 98.6880) on Layer M4

The first attempt at this stage lost its routing: the fill step stopped with ``DPL-0050 No fillers found for LVTN`` after 74 minutes, because only RVT fillers were listed and the database was written after fill. The stage now lists the fillers of all three threshold voltages and writes ``10_route_unfilled.odb`` right after routing (commit ``65bc6b2``). An earlier start stopped at once on ``DRT-0509`` (``-bottom_routing_layer`` is no longer an option of ``detailed_route``).

Routed timing
-------------

With extracted parasitics the picture is far better than the global routes made it look. Four endpoints miss setup at SS, all of them enables of status table clock gates launched from ``u_tracker/t2_valid``, and the worst hold paths run from the snoop park's address registers into the tag macros, whose read clocks the Skew schedule sets 40 to 45 ps late::

    u_tracker/t2_valid -> u_tracker/u_status/g_group[10].u_gate.u_icg   setup  -67.97
    u_tracker/t2_valid -> u_tracker/u_status/g_group[15].u_gate.u_icg   setup  -40.37
    u_tracker/t2_valid -> u_tracker/u_status/g_group[13].u_gate.u_icg   setup  -24.79
    u_tracker/u_snoop_park/g_slot[8].addr[10] -> u_tracker/u_tag_way3/u_macro   hold  -121.04
    u_tracker/u_snoop_park/g_slot[9].addr[6] -> u_tracker/u_tag_way1/u_macro    hold  -113.08

These are the stage's own figures (OpenRCX rules extracted once, with both corners loaded in one session), and they are wrong. Sign-off, which extracts each corner and times it in a session of its own, found setup at -501.7 ps at SS (4,886 of 43,251 endpoints, from ``u_tracker/t2_table_entry[5]`` into a status table clock gate, as at global routing) and hold at -259.6 ps at SS and -246.9 ps at FF (between displaced-line table slots). The stage's timing after extraction must be set up as sign-off's before it can guide a repair. The ECO stage, which repairs setup and hold on the routed database, was passed through in this run.

Clock trees
-----------

The link_clk tree came out of the tree builder at 564.5 to 670.4 ps (mean 622.1), and balancing (Clock tree attempts, section Balancing after the tree) brought it to 557.6 to 656.6 ps. As written, with the SRAM chains built, link_clk spans 564.4 to 663.4 ps (mean 601.1) and mac_clk 381.9 to 403.4 ps (mean 392.8), with placement parasitics. 17 of 18 SRAM offsets lie within 15 ps of the Skew schedule (tag way 3 read clock 17.7 ps off).

With the parasitics of the global routes, the clock reaches some registers about 300 ps later than with placement parasitics. The worst hold path runs between two slots of the displaced-line table, whose gated clocks now arrive 428 and 727 ps after the edge at FF (417 ps with placement parasitics for the later one), and the worst setup path launches from ``u_tracker/t2_table_entry[5]`` at 924 ps into a status table clock gate whose clock arrives at 394 ps::

    u_tracker/t2_table_entry[5]$_DFF_P_/CLK          clock network delay   923.86
    u_tracker/u_status/g_group[10].u_gate.u_icg/ENA  data arrival         1814.71
    u_tracker/u_status/g_group[10].u_gate.u_icg/CLK  clock network delay   393.58
    slack (VIOLATED)                                                       -507.19

Each slot of that table has one clock gate for about 58 registers, spread over up to 150 um, and the last buffer of such a branch drives its registers through about 33 ps of wire with a slew of 99 ps at FF even with placement parasitics.

Sign-off
--------

GDS was made (255 MB, the SRAMs as empty cells) and ``signoff run signoff/txf.toml`` started on the final database. By the end of the session it had given:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Check
     - Result
     - Note
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - size
     - PASS
     - 2 of 2 items passed, 53 s
   * - design
     - PASS
     - 14 of 14 items passed, 63 s
   * - structure
     - PASS
     - 7 of 7 items passed, 64 s; constant outputs that are listed: 9; unread inputs that are listed: 34
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - bench
     - PASS
     - 18 of 18 items passed, 239 s; no run toggles the clock scan_clk
   * - placement
     - PASS
     - 4 of 4 items passed, 254 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 287 s; compared only with scan_en = 0, test_mode = 0; outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - crossings
     - PASS
     - 6 of 6 items passed, 303 s; mode shift only shifts scan chains, and was not searched; an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it; structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - coverage
     - PASS
     - 3 of 3 items passed, 351 s; 3 points in constant functions, or in code that constants switch off, are not counted; lines: 99.6% by the design's own bench alone, which is what binds at a release; branches: 99.3% by the design's own bench alone, which is what binds at a release
   * - grid
     - PASS
     - 7 of 7 items passed, 362 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 789 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 973 s; all: 93.3% by the design's own bench alone, which is what binds at a release; control: 95.0% by the design's own bench alone, which is what binds at a release; survivor 96 (control): rtl/txf_splitter.sv:179: 'issue & first_q & last_q' stuck at 1, in the logic of u_splitter.eoff_valid
   * - power
     - PASS
     - 5 of 5 items passed, 1520 s; activity comes from a run without cell delays, so glitch power is left out; the power of fakeram7_64x256, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   * - drc
     - PASS
     - 3 of 3 items passed, 1573 s; black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64; the deck ran on 120 of the die's 600 windows; --seed draws others; 78607 markers lie in 18 rules that stock blocks break too, and are not judged
   * - lvs
     - PASS
     - 7 of 7 items passed, 1616 s; black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64; asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   * - parasitics
     - PASS
     - 3 of 3 items passed, 2014 s
   * - electrical
     - FAIL
     - 1 of 13 items passed, 2015 s; neither Liberty nor the SDC limits fanout
   * - macros
     - PASS
     - 11 of 11 items passed, 2020 s
   * - slack
     - FAIL
     - 22 of 36 items passed, 2020 s; paths that touch fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only; the worst paths are in /var/cache/txf/build_main/signoff/txf/timing/MODE/CORNER/setup.rpt and hold.rpt
   * - corners
     - PASS
     - 11 of 11 items passed, 2020 s; one set of RC rules serves the slow and the fast corner

The checks that had not finished are listed in signoff/pending (row ``signoff_full``), and none of them has a result from this run. The own checks (scan shift simulation, reset X check and targets on the final netlist) come after sign-off in ``make signoff`` and were not reached. Slack failed in both modes: in shift, hold misses by up to 529 ps at SS (from the APB request register into its synchronizer) and at the APB outputs, with scan_en free of repair. Electrical failed on slew at 1,686 to 2,969 pins, led by the scan enable buffers at 9 ns, whose nets the flow never repaired after stitching, and on the load of two registers (57.0 and 49.6 fF against 46.1 fF). DRC ran on 120 of the die's 600 windows and LVS traced metal to the cells' pins, as sign-off does for ASAP7.

.. image:: sliced_pass.png
   :width: 60%
