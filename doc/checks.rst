Reset and scan checks
=====================

Every control output of txf_top must be known once its domain has left reset, and each of the eight scan chains must shift from scan_in[i] to scan_out[i]. The sign-off command checks neither, so two simulations of the project's own cover them. Both run in Icarus Verilog 13, which keeps four states, so an unknown value is seen rather than read as 0. Their testbenches are in tests/cases and their scripts in scripts.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Design
     - Products
   * - xcheck
     - reset_xcheck.sh
     - RTL (rtl/sim_files.f)
     - build/xcheck/rtl
   * - xcheck-netlist
     - reset_xcheck.sh
     - synthesized netlist, or the netlist named by XCHECK_NETLIST
     - build/xcheck/NAME
   * - scan-sim
     - scan_shift.sh
     - scan-stitched database (build/flow/6_scan_stitch.odb), or the database named by SCAN_DB
     - build/scan_sim/NAME

The targets are defined in flow/checks.mk. A target writes a .pass file only when its script passes. A script exits non-zero with a message on a failed check, a compile error, a missing tool or input, or a simulation that stops before its end.

Cell models
-----------

The RTL instantiates kit cells for the clock muxes and the clock gates, and its run reads the AO, INVBUF and SEQ models of the kit ($FLOW_HOME/platforms/asap7/verilog/stdcell) as libraries. Those models are for RVT only, while a netlist holds cells of all three flavours. For a netlist, the scripts write a run-time copy of the AO, INVBUF, OA, SEQ and SIMPLE models under the check's build folder, once for each of the L, R and SL flavours, with the flavour suffix changed in every module name. In that copy the output of every flop and latch is given a delay of 20 ps. Without it, a flop whose clock passes more zero-delay gates (a clock gate, for example) would take the new value of a flop clocked a delta cycle earlier, and a scan chain would lose bits. The SRAMs are simulated from their models in rtl/model. Icarus warns that it does not support ifnone on an edge-sensitive path in the SEQ models. The warning is expected and is not reported.

Reset X check
-------------

The testbench instantiates txf_top and drives every input to a known value. The clocks run at their functional periods and every other input is held at 0.

.. list-table::
   :header-rows: 1

   * - Input
     - Drive
   * - link_clk
     - 0.9412 ns period
   * - mac_clk
     - 1.28 ns period
   * - apb_clk
     - 10 ns period
   * - link_rst_n, mac_rst_n, apb_rst_n
     - 0 until 77.5 ns (7.75 apb_clk cycles), then 1
   * - scan_clk, scan_en, test_mode, scan_in
     - 0
   * - every other input
     - 0

The three resets are released together. The check starts at the fifth rising edge of apb_clk after the release (125 ns), which leaves time for the two-flop reset synchronizers, and then runs for 200 apb_clk cycles, until 2,125 ns. Each output is sampled at every falling edge of its own domain's clock. Any sample that holds an X or a Z fails the check, and the first such sample of each output is printed.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs checked
   * - link_clk
     - h2d_req_ready, h2d_rsp_ready, h2d_data_ready, d2h_req_valid, d2h_rsp_valid, d2h_rsp_opcode, desc_ready, line_valid, line_start, line_end, line_error
   * - mac_clk
     - mac_out_valid, mac_out_start, mac_out_end, mac_out_error
   * - apb_clk
     - apb_pready, apb_pslverr

The data buses (d2h_req_addr, d2h_req_cqid, d2h_req_opcode, d2h_rsp_uqid, line_data, line_be, line_tag, apb_prdata and mac_out_data, keep and user) may be unknown and are not checked. Neither is scan_out.

The check does not cover outputs during reset, traffic of any kind, a reset of one domain while the others run, or test mode. Icarus takes the else branch of an RTL if whose condition is unknown, so the RTL run can show a register as known where the gates would not. The netlist runs cover that case.

Scan shift simulation
---------------------

The script writes the netlist of the scan-stitched database with write_verilog in an OpenROAD session, then traces the chains in that netlist with scripts/scan_chains.py. Starting from each scan_in[i], the tracer follows buffers, inverters and the SI pin of each SDFH flop to a scan_out port. The chain's length is the number of flops on the way, and its inversion is the parity of the flops and inverters passed. ASAP7's SDFH flops have only a QN output and the stitcher joins each QN straight to the next SI, so a chain of odd length returns its input inverted. The clock domain of a flop is found by following its CLK net back through buffers, inverters and clock gates to the functional input of the clock mux.

The tracer fails a chain that breaks, forks, loops or ends on another chain's scan_out, a chain without flops, and a chain whose flops are not all in the domain given in the Interface specification, section Scan. It also fails if any scan flop is reached from no scan_in port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 5
     - link_clk
   * - 6
     - mac_clk
   * - 7
     - apb_clk

The testbench holds test_mode and scan_en at 1, so that the clock muxes route scan_clk to every flop, and clocks scan_clk with a 10 ns period. The functional clocks are held low and the resets high. Each chain is given a pattern as long as the longest chain plus 16 bits. The first quarter is a single one in zeros, the second a single zero in ones, and then come 64 alternating bits and zeros to the end. Each chain's pattern is offset by its index, so that two chains swapped or shorted give different outputs. A new bit is applied 0.5 ns before each rising edge of scan_clk, and scan_out is compared at the same time. After exactly a chain's length in rising edges, scan_out[i] must return the pattern bit for bit, inverted when the chain's inversion is 1. A bit that differs or is unknown is a mismatch. The shift runs for the longest chain's length plus the pattern length, and the result of every chain (length, domain, bits compared, mismatches) is printed. The check passes only when all eight chains trace and each returns its whole pattern without a mismatch.

The pattern is kept sparse because every scan flop also drives its functional logic, and the run time grows with the number of toggles.

The simulation has zero delay apart from the 20 ps on flop outputs, so it proves the connectivity and order of the chains and not their timing. Shift timing is left to the shift mode in sign-off. Capture cycles (scan_en at 0) and the reset bypass in test mode are not simulated, the SRAMs hold no scan state, and no fault coverage is measured.

Extra testbench run
-------------------

Run invalid_go_share (Design review, R19) is a run of the same testbench outside the twelve that the sign-off command runs. ``make ci`` runs it on the bench binary that its sign-off step has just built (``build/ci/function/bench/obj/bench``, seed 1) and passes only if the run ends in BENCH PASS. A missing binary fails the step. On the RTL before rule 11 was built the run failed, with the second read of the line sent data older than the host's write.

Clock coupling check
--------------------

``make coupling COUPLING_DB=...`` reads a routed database in OpenROAD's Python (``scripts/clock_coupling.py``) and sums, for every mac_clk net, the length that runs beside link_clk nets on the same layer within two track pitches edge to edge. A net belongs to a clock through the tree that reaches it from the clock port and the registers that tree clocks. Scan nets and the apb_clk domain are left out. The check fails when a net exceeds the limit of the Implementation plan, section Floorplan and pins (29 um), and lists the worst nets and pairs with the parallel run per layer. A database with no routed wire, or one it cannot read, ends the check as unmeasured with a non-zero exit. ``make own-checks`` runs it on the final database.

``tests/coupling_bad_inputs.sh`` builds small routed databases with one pair of registers on each clock, whose data nets run 40 um side by side on M6, and expects a failure with the nets on the next and on the second track, a pass on the third track, a failure with a limit of 0, and an unmeasured result for an unrouted and for a missing database. It ran in 4 s.

