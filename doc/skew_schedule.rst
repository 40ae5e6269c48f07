Skew schedule
=============

The link_clk tree is balanced over the registers, and the SRAM clock pins are clocked apart from it by scheduled offsets. Each offset is the arrival at the pin minus the mean arrival over the link_clk register clock pins, at SS. The pins are held off the tree while it is built and are then driven by buffer chains from the net that clocked them before the tree, and the length of each chain sets its offset. No register has an offset in this schedule, so no shift path spans an offset difference.

Derivation
----------

An offset d (the pin clocked d later) adds d to the setup slack of the paths into the macro and takes d from their hold slack and from the setup slack of the paths out of it. The SRAM inputs need about 50 ps of hold at every corner, which costs hold buffers on hundreds of data pins, so each pin is clocked as early as its inputs allow. The offset leaves the paths into the pin 80 ps of setup slack at placement, for the skew of the tree and the loss in routing, and is rounded to 5 ps within 105 ps either way, so that a pin that the routed tree clocks within the 15 ps tolerance of its offset stays within the 120 ps limit. The tag macros' write clocks stand at that bound: at -120 ps, run park_admission clocked tag way 0's write clock 3.1 ps early, at -123.1 ps, which met the tolerance and broke the limit. Slacks are those of the placed database with ideal clocks at SS (``make skew-plan``, ``build/flow/skew_plan.rpt``, run placed of Placement runs).

A negative offset is given by the paths into the macro (write data, write and chip enables, addresses) and taken by the paths out of it (read data into the line register or the compare stage) and by the hold checks at its inputs. The tag macros' read clocks are the exception. Their address path from T0 arbitration has only 34 to 38 ps of placed slack, so they are clocked late, which the T1 compare path out of the macro pays for.

The order macro is the exception on the early side. It stands in the south-east corner, about 280 um from the link_clk root mux at the north edge, and four express stages (BUFx12f, 70 um apart, then on a wire rule of double width and spacing) bring its clock pins no earlier than about 258 ps at SS against a register mean of 310 ps (tree stage of run trunk_tree, placement parasitics). Its paths in and out have 313 ps or more of placed slack, so its offset is -50 ps and its inputs take hold buffers for the rest.

Offsets
-------

The routed tree must match each offset within 15 ps (``scripts/clock_targets.tcl``). The last column gives the offset that the clock script measured at SS on the final database of run release_1_0 (version 1.0), with sign-off's extraction, against the mean of 332.5 ps over the unscheduled link_clk sinks; no ECO retuned the chains in that run, and run rail_halo gave the same figures. The read clocks of tag ways 0 and 3 (20.1 and 18.9 ps early) miss the 15 ps, and no other row does, and the four tag write clocks lie beyond 120 ps from the mean. The column of run eco_routed gives the same measure on the ECO stage's database, which retunes the chains on routed parasitics, against its mean of 308.5 ps: every offset lies within 15 ps (largest deviation 11.0 ps, bank 3 hi), and the tag way 0 write clock, at -127.8 ps, lies beyond 120 ps from the mean.

.. list-table::
   :header-rows: 1
   :widths: 28 8 23 23 9 9

   * - Sink
     - Offset (ps)
     - Gives time (placed setup slack, ps)
     - Takes time (placed setup slack, ps)
     - Routed (ps), run release_1_0
     - Routed (ps), run eco_routed
   * - ``u_line_buffer/u_buf_bank0_hi/u_macro/clk``
     - -10
     - paths into the macro (89)
     - read data out (303) and input hold
     - -7.2
     - -4.6
   * - ``u_line_buffer/u_buf_bank0_lo/u_macro/clk``
     - -10
     - paths into the macro (88)
     - read data out (486) and input hold
     - -10.3
     - -8.0
   * - ``u_line_buffer/u_buf_bank1_hi/u_macro/clk``
     - -20
     - paths into the macro (99)
     - read data out (321) and input hold
     - -19.4
     - -19.2
   * - ``u_line_buffer/u_buf_bank1_lo/u_macro/clk``
     - -45
     - paths into the macro (125)
     - read data out (461) and input hold
     - -38.8
     - -38.5
   * - ``u_line_buffer/u_buf_bank2_hi/u_macro/clk``
     - -70
     - paths into the macro (148)
     - read data out (475) and input hold
     - -70.8
     - -69.0
   * - ``u_line_buffer/u_buf_bank2_lo/u_macro/clk``
     - -60
     - paths into the macro (138)
     - read data out (586) and input hold
     - -58.7
     - -56.8
   * - ``u_line_buffer/u_buf_bank3_hi/u_macro/clk``
     - -85
     - paths into the macro (164)
     - read data out (491) and input hold
     - -76.2
     - -74.0
   * - ``u_line_buffer/u_buf_bank3_lo/u_macro/clk``
     - -95
     - paths into the macro (175)
     - read data out (564) and input hold
     - -90.1
     - -89.0
   * - ``u_release/u_order/u_macro/rclk``
     - -50
     - paths into the macro (449)
     - read data out (313) and input hold
     - -38.0
     - -49.4
   * - ``u_release/u_order/u_macro/wclk``
     - -50
     - paths into the macro (431)
     - input hold (the write port launches nothing)
     - -42.3
     - -50.5
   * - ``u_tracker/u_tag_way0/u_macro/rclk``
     - 45
     - T1 compare from read data (235)
     - T0 address into the macro (37)
     - +24.9
     - +46.2
   * - ``u_tracker/u_tag_way0/u_macro/wclk``
     - -105
     - paths into the macro (221)
     - input hold (the write port launches nothing)
     - -128.5
     - -127.8
   * - ``u_tracker/u_tag_way1/u_macro/rclk``
     - 45
     - T1 compare from read data (308)
     - T0 address into the macro (34)
     - +47.5
     - +49.0
   * - ``u_tracker/u_tag_way1/u_macro/wclk``
     - -105
     - paths into the macro (224)
     - input hold (the write port launches nothing)
     - -131.7
     - -111.8
   * - ``u_tracker/u_tag_way2/u_macro/rclk``
     - 40
     - T1 compare from read data (334)
     - T0 address into the macro (38)
     - +26.1
     - +47.0
   * - ``u_tracker/u_tag_way2/u_macro/wclk``
     - -105
     - paths into the macro (208)
     - input hold (the write port launches nothing)
     - -120.6
     - -117.9
   * - ``u_tracker/u_tag_way3/u_macro/rclk``
     - 45
     - T1 compare from read data (386)
     - T0 address into the macro (34)
     - +26.1
     - +46.9
   * - ``u_tracker/u_tag_way3/u_macro/wclk``
     - -105
     - paths into the macro (242)
     - input hold (the write port launches nothing)
     - -126.0
     - -116.0
