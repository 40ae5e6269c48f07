Release 1.0
===========

Version 1.0 of the block is to be the layout of run release_1_0, made from the committed files into an empty build folder. It is not signed off, and its release sign-off run had not ended when this record was written, so no commit is tagged ``v1.0`` yet. The stage scripts are those of run rail_halo, and the ECO stage passes the routed database through (``ECO=0``), so the run repeats run rail_halo exactly: every stage summary, the routed slack, the LEF and both Liberty views and the layout picture are the same, byte for byte where they are files. Commit ``598bcd1`` holds the scripts of the run. The ECO stage was changed at commit ``4c86d12``, and with ``ECO=0`` it only writes the routed database again.

Commands
--------

::

    make route
    make gds views
    make views-copy
    make signoff SIGNOFF_ARGS=--release

``make views-copy`` left ``views/`` unchanged. The sign-off command writes its record only in a run of its own (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so ``runs/signoff.csv`` still holds run sliced_pass's figures and the release run's record check compares against them.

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

The release run, ``make signoff SIGNOFF_ARGS=--release`` (``signoff run signoff/txf.toml -D layout=build/flow/final --out build/signoff/txf -j 14 --release``), started at commit ``598bcd1`` and had not ended when this record was written, after 131 minutes: the routing check and those after it were still running, and the project's own checks come after them. Its verdict is therefore not known, and no commit is tagged ``v1.0``. The timing audits of modes func and shift at SS alone ran from minute 36 to minute 114. The checks that had ended gave::

    PASS  lock, rebuilt, size, design, structure, bench, equiv, crossings, coverage, grid,
          gatesim, placement, mutants, drc, power, parasitics, corners, lvs, rtl,
          exceptions, clocks, constrained, sdc, macros
    N/A   frozen, antenna
    FAIL  electrical   1 of 13 items passed
    FAIL  slack        29 of 36 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.9851 % (at most 3), 34.9 mV at u_line_buffer_u_buf_bank0_lo_u_macro_clk_delay_root (136.188, 195.21)
            fail drop/VSS: 4.2779 % (at most 3), 29.9 mV at u_line_buffer_u_buf_bank1_hi_u_macro_clk_delay_root (136.188, 194.4)

The three failures stand in ``signoff/pending``. The slack reports give the figures of run rail_halo where they were read (hold in shift -294.4 ps at SS and -160.0 ps at FF). The mutant check passed at the release bars with survivors 16 and 21 (the apb_clk root mux's scan select and the link_clk reset synchronizer's input, both caught by run test_mode, which does not count at a release) and 96 (the splitter's ``eoff_valid``).

Run rail_halo's whole sign-off run on the same layout gave SIGNOFF FAIL with slack, electrical and IR drop open and the record failing, and ``rebuilt`` failing only because its views were copied after it.

Project's own checks
--------------------

``make own-checks`` runs after the sign-off run inside ``make signoff``, so it had not run on this layout when this record was written. On run rail_halo's identical database the reset X check, the scan shift simulation of all eight chains, the hold buffer share (1.59%), the SLVT share (17.32%) and the bench targets passed, and the link_clk insertion (363.8 ps) and the SRAM offsets (20.1 ps) failed.

What is open
------------

Every open item stands in ``signoff/pending`` with its figure. The next steps are those of run rail_halo's record, and the first of them is the ECO stage on the routed database (run eco_reroute).

.. image:: rail_halo.png
