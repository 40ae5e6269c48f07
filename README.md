# Maritime-TXF

Maritime-TXF is the CXL.cache transmit line fetcher of a 400G SmartNIC, one per CXL x16 host port. It takes transmit descriptors from the packet engine, reads every 64-byte line of each packet from host memory with RdShared, tracks up to 256 lines in flight in a 64-set, four-way line tracker that answers host snoops, buffers the returned data in eight single-port SRAMs and streams the lines back in descriptor order with byte enables. A 600-bit Ethernet receive bus passes through the block on its own clock. The block is implemented flat in ASAP7 at 1.0625 GHz (level `txf`, top module `txf_top`) with 13 SRAM macros.

![routed layout](runs/rail_halo.png)

**Version 1.0 is released, tagged `v1.0`, and the block is not signed off.** Version 1.0 is the layout of run release_1_0 (runs/release_1_0.rst), the stage scripts of commit `598bcd1` from synthesis to GDS with no ECO stage, built from an empty build folder; the picture above is of it. Its release sign-off run (`make signoff SIGNOFF_ARGS=--release`) gave SIGNOFF FAIL with slack (setup -152.5 ps at SS, hold -46.1 ps in func and -294.4 ps in shift), electrical (1,915 pins over the slew limit) and static IR drop (4.99% against 3%) open.

The RTL is complete and its testbench passes. The outline was frozen with the RTL at commit `c210da8` (Implementation plan, section RTL freeze): core 289.980 x 193.320 um, die 294.300 x 197.640 um (58,165.45 um2). Three RTL changes followed. The status table's clock gates are opened from registers and the descriptor queue is 8 deep (Implementation plan, section Size), commit `ab1d3ce` mends four faults that the testbench now covers: the park's snoop admission, PARK.PEAK, the displaced-line candidate and a link reset shorter than an apb_clk period in the APB bridge, and commit `c8d53c3` moves two late signals (the retry buffer's `slot_freed`, the slot table's `go_write`) into the last gate of their logic, with the cycle behaviour unchanged and proven so with Yosys (runs/late_gates.rst, section RTL).

The stage scripts differ from version 1.0 in these ways (doc/flow.rst). The ECO stage runs by default and keeps the routed guides of the nets it leaves unchanged. The power grid's M6 to M9 straps stand at half the pitch, with the feed points on the new M9 straps (`make power-sources`). The tree stage places each SRAM chain's root buffer along its chain. A VT stage (`12_vt`, `flow/vt_swap.tcl`) moves the logic cells of failing setup paths to SLVT and of failing hold paths to RVT on the routed database without changing a wire. The global route and ECO stages derate M6 and M7 by 0.05 (run m6_capacity), and they keep the pass-through nets between the two flop columns on M6 and M7 (run park_admission). A macro edge stage (`13_edges`, `flow/macro_edges.tcl`) after the VT stage keeps free the routing tracks beside the SRAM edges that take a wire but no via, and routes the nets that used them again. The stages after routing read each extraction once for each corner, which is how sign-off times it; the tree stage estimates the clock nets at a rate fitted to the routed tree, puts a repeater halfway along each long mac_clk trunk net, sets the three root muxes to SLVT and ends each SRAM chain on its nearest last-stage size; and the VT stage may move the register that launches a failing hold path to RVT.

The hand-off layout is run park_admission (runs/park_admission.rst): the RTL of commit `ab1d3ce` with the stage scripts of commit `8389602` up to the routed database, of commit `1024e58` for the ECO and VT stages and of commit `74fe0fb` for the macro edge stage and after, built from an empty build folder to GDS. The committed views are of its final database. A sign-off run of the layout, logic, timing and bench checks on the final database (runs/park_admission.rst, section Sign-off of the final database) gave SIGNOFF FAIL. Routing (no router violation, open or short), LVS, DRC, power (153.5 mW), IR drop (2.03% VDD, 2.39% VSS), clocks, sdc, constrained, crossings, equiv, rtl, structure, bench, goals, gatesim and rebuilt pass; the run's routing check failed only on the pending row of the violation that the macro edge stage removed, and passes with the row gone. Slack and electrical are open: setup -131.2 ps at SS on 183 endpoints, hold in func -2.1 ps at FF on 16 endpoints, hold in shift -39.7 ps at SS and -34.2 ps at FF, and 856 pins over the slew limit at SS. The pass-through coupling rule is missed (`make coupling`: 1,996 nets over 29 um). The function checks passed on commit `d761721`, whose RTL and testbench the layout was built from; the exceptions audit and the record check have not run on this layout, and `runs/signoff.csv` still holds the whole sign-off run of run dense_grid's ECO stage database. Each row of the table below names its run.

Run late_gates (runs/late_gates.rst) lays out the current RTL and stage scripts, and is not finished: it has no ECO, VT or macro edge stage, no GDS, no views and no sign-off yet. Its first pass reached the routed database with the root muxes in RVT; the second pass, from the tree stage, reads setup -0.1 ps after the tree stage against -49.0 ps on run park_admission, and on its routed database, before the ECO stage and with the flow's extraction, setup -139.7 ps, mac_clk 325.4 to 337.9 ps (inside its window), the largest scheduled offset 115.3 ps and link_clk 379.9 ps at the tag way 1 read clock. The before-and-after table of the run record gives every figure that it has reached; none is a sign-off figure.

## Targets

Testbench, coverage and mutant figures come from the sign-off function run on the current RTL and testbench (commit `c8d53c3`; commit `d761721` gave the same figures, `signoff run --only lock,design,bench,coverage,mutants`). Placement and tree stage figures come from the stage summaries of run release_1_0 with placement parasitics at SS. Routed figures come from the release and record sign-off runs of run release_1_0 (scripts of commit `598bcd1`, tagged `v1.0`) and the own scripts of `make own-checks` on its final database; run rail_halo (commit `de590b8`) gave the same figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Line rate, 2 KiB ring, 400-cycle host latency | 500 lines per 1,000 cycles | 503 | run workload |
| Line rate with one snoop in 16 cycles | 450 | 506 | run snoop_workload |
| Line rate, 1,500 B packed / in 4 KiB buffers | 500 / 500 | 548 / 521 | runs packed, buffers_4k |
| Snoop answer to a line not held | 6 cycles | 4 | run snoop_latency |
| RTL line / branch coverage | 90% / 90% | 99.6% / 99.4% | `signoff --only coverage` (with run test_mode) |
| Mutants caught, all / control | 85% / 70% | 100% / 95.0% (93.3% / 95.0% by the main bench alone, which binds at a release) | `signoff --only mutants` |
| Placed setup slack at SS, func | -47 ps or better at placement | -56.7 ps after placement, -24.6 ps after the tree stage, -80.7 ps on global routes; missed at placement | run release_1_0, stage summaries; run late_gates, second pass: -0.1 ps after the tree stage |
| Routed setup / hold slack, func | 0 / 0 | -152.5 ps at SS on 1,165 endpoints (met at TT and FF) / -46.1 ps at SS, -38.4 ps at FF; shift hold -294.4 ps at SS | run release_1_0, release and record sign-off; run dense_grid, ECO stage, record sign-off: setup -132.4 ps on 469 endpoints, hold -13.0 ps at FF, shift hold -85.0 ps at SS and -69.6 ps at FF; run dense_grid, VT stage, partial sign-off: setup -83.8 ps on 116 endpoints, hold -7.1 ps at FF, shift hold unchanged; run kept_guides, VT stage, partial sign-off: setup -105.4 ps on 70 endpoints, func hold met at SS, TT and FF (+8.1 ps at FF), shift hold -67.2 ps at SS and -49.1 ps at FF; run park_admission, final database, partial sign-off: setup -131.2 ps on 183 endpoints, func hold -2.1 ps at FF on 16 endpoints (met at SS and TT), shift hold -39.7 ps at SS and -34.2 ps at FF |
| Router violations after detailed routing | 0 | 0; sign-off's DRC, LVS and routing checks pass | run release_1_0, release sign-off; run park_admission, final database: 0 after the macro edge stage, sign-off's DRC, LVS and routing checks pass |
| Utilization at the floorplan | 48% at RTL freeze, outline held since | 46.9% (47.9% at freeze) | run release_1_0, floorplan stage |
| SLVT share of cells | at most 25% | 17.32% of cells | run release_1_0, own script on the final database; run dense_grid, VT stage: 17.77%; run kept_guides, VT stage: 17.83%; run park_admission, final database: 19.74% |
| link_clk insertion and skew at SS | 350 ps, 80 ps | 363.8 ps over the unscheduled sinks (379.9 ps at the tag way 1 read clock), skew 55.9 ps; insertion missed | run release_1_0, own script, sign-off extraction; run eco_routed: 343.5 ps over the unscheduled sinks, 357.5 ps at the tag way 1 read clock; run dense_grid, VT stage: 367.9 ps at the tag way 1 read clock, 358.1 ps over the unscheduled sinks, skew 78.4 ps; run kept_guides, VT stage: 366.9 ps at the tag way 1 read clock, 361.3 ps over the unscheduled sinks, skew 80.1 ps; run park_admission, final database: 368.9 ps at the tag way 1 read clock, 354.9 ps over the unscheduled sinks, skew 73.6 ps |
| Scheduled SRAM clock offsets | within 15 ps of the Skew schedule, within 120 ps | largest deviation 20.1 ps (tag way 0 read clock); tag write clocks at up to -131.7 ps; missed | run release_1_0, own script; run eco_routed: largest deviation 11.0 ps, tag way 0 write clock at -127.8 ps; run dense_grid, VT stage: largest deviation 10.1 ps, tag way 1 write clock at -122.0 ps; run kept_guides, VT stage: largest deviation 9.3 ps, tag way 1 write clock at -122.2 ps; run park_admission, final database: largest deviation 10.1 ps, tag way 0 write clock at -123.1 ps |
| mac_clk insertion and skew | 300 to 350 ps, 80 ps | 340.1 to 350.0 ps, skew 9.9 ps; met | run release_1_0, own script; run dense_grid, VT stage: 347.8 to 361.9 ps, skew 14.1 ps, insertion missed; run kept_guides, VT stage: 337.8 to 350.7 ps, skew 12.9 ps, insertion missed by 0.7 ps; run park_admission, final database: 368.3 to 372.8 ps, skew 4.6 ps, insertion missed by 22.8 ps; run late_gates, routed database before the ECO stage (the flow's extraction): 325.4 to 337.9 ps, skew 12.5 ps |
| Hold buffers and delay cells | at most 10% of cell area | 1.59% (4,284 delay cells, no hold buffer: no hold repair ran) | run release_1_0, own script; run dense_grid, VT stage: 3.98% (5,275 hold buffers, 4,461 delay cells); run kept_guides, VT stage: 3.93% (5,169 hold buffers, 4,461 delay cells); run park_admission, final database: 4.71% (7,045 hold buffers, 4,498 delay cells) |
| Static IR drop per rail | 3% | 4.99% VDD, 4.28% VSS (SRAM chain root buffers in the top channel) | run release_1_0, sign-off; run dense_grid, ECO stage's database, record sign-off: 1.98% VDD, 2.61% VSS, met; run park_admission, final database, partial sign-off: 2.03% VDD, 2.39% VSS, met |
| Power at the workload, TT | none set | 152.7 mW (SRAMs 113.9 mW, clock network 14.0 mW, registers 11.8 mW, logic 13.0 mW) | run release_1_0, sign-off; run dense_grid, ECO stage, record sign-off: 154.7 mW; run park_admission, final database, partial sign-off: 153.5 mW |
| Cell count | about 50,000 instances planned | 92,547 after synthesis (descriptor queue 8 deep) | run late_gates; run park_admission: 91,790 after synthesis, 112,687 on the final database without fill; run release_1_0: 91,856 after synthesis, 103,576 routed without fill |
| CI time on a clean checkout | about 20 minutes | 1,050 s for commit `4c4cd4b` on one machine, 2,098 s for commit `ac87cdb` on another, 1,749 s for commit `341af4b` | CI |

The cell count misses the planned 50,000 instances at every descriptor-queue depth. The tracker takes 44,113 cells and the release unit 22,030; the queue went from 8,538 cells at depth 16 to 4,067 at depth 8 (Implementation plan, section Size).

Open items stand in `signoff/pending`. Known misses and weaknesses:

- The pass-through rule of the plan (nets of the two clocks do not run in parallel on one layer) is not met. The global route keeps the pass-through on M6 and M7, and `make coupling` on run park_admission's final database finds 1,996 nets beside nets of the other clock for more than 29 um, worst 487.9 um, 85,373 of the 106,940 um of parallel run on M6, the only horizontal layer over the macro field for link_clk nets as well. A spacing rule of two free tracks on each side would take about 1,800 M6 tracks for the 600 bits, against about 1,466 over the field's height, so the rule wants M6 tracks over the field kept for the pass-through in a band of its own, or link_clk wires kept off M6 there. The typing of the pass-through nets as CLOCK for the global route is a workaround: the router has no layer range per net, and it gives the clock layer range to CLOCK nets that clock no register.
- Setup at SS misses by 152.5 ps on the release database and by 132.4 ps on run dense_grid's ECO stage database, on the T1 table address through the displaced-line table's compare into the T2 table entry, where the tree clocks the capture registers about 70 ps before the launch. The VT stage takes the flow's figure to -83.8 ps; what is left (the release entry through the status table into the retry buffer's head_ready, and the T1 to T2 table paths at -80.7 ps) is SLVT throughout and wants larger cells or a clock offset. Setup is met at TT and FF. On run kept_guides the VT stage's database reads -105.4 ps at sign-off, on `u_tracker/t1_set[1]` into `u_tracker/t2_addr[49]` through a BUFx10 with 56 loads on 185 um of wire; on run m6_capacity's routed database, before any ECO, the worst path is again the T1 table address into the T2 table entry (-144.7 ps), through three OR4x1 in a row with the capture clock 67 ps before the launch. On run park_admission the final database reads -131.2 ps at sign-off on 183 endpoints, from the release entry through the status table, the displaced-line candidate and the retry buffer's wake on a new candidate (commit `ab1d3ce`) into `u_tracker/u_retry/head_ready`, whose logic is SLVT throughout and whose capture register is clocked 76 ps before the launch.
- No hold repair ran on the release database. The ECO stage repairs slew, setup and hold on routed parasitics, retunes the SRAM clock chains and the scan_clk test legs, and reroutes the whole block from the stored guides. It is the default since version 1.0 (`ECO ?= 1`): on run eco_routed (runs/eco_routed.rst), the stage on the release database, sign-off read setup -135.2 ps on 209 endpoints, hold in func -4.6 ps at FF on 13 SRAM write data pins, hold in shift -166.8 ps and 1,254 pins over the slew limit, all better than the release database. Its setup repair read -42.2 ps on its own estimates, 93 ps better than routing gave, on clones and buffers placed far from their drivers; and its cut of the mac_clk test leg to one BUFx2, which then drives the whole wire to the root mux, leaves the mac_clk registers 254 ps late in shift.
- The test-mode nets into the root muxes read 2.51 ns of slew on the release database, because case analysis keeps them out of every repair before the ECO stage; on run eco_routed the worst slew is 2.11 ns, and 520 of the 1,254 pins over the limit are scan enable inputs.
- Until commit `db341f9` the stages after routing read their extraction once with no corner, in a session with both corners, which gave the fast corner other delays on the SRAM clock chains: on run park_admission's final database the write data of data macro bank 0 lo read +10.0 ps of hold at FF there, against -2.1 ps at sign-off. Every hold figure of the stage summaries before run late_gates is of that reading; the ECO stage's summary on run dense_grid read -1.3 ps where sign-off read -13.0 ps.
- Hold in shift misses on run dense_grid by 85.0 ps at SS (apb_pwdata inputs into the APB bridge) and 69.6 ps at FF (the APB request register into its link_clk synchronizer). The link_clk test leg is one BUFx4 driving the scan_clk port net to the root mux, about 200 ps of wire at both corners, while the apb_clk leg is a chain of 23 BUFx2 that gives 19 ps a stage at SS and 9.3 ps at FF, so no chain length matches it at both corners; the link_clk leg needs a repeater line of its own first (runs/dense_grid.rst). On run kept_guides the legs are repeater lines and shift hold reads -67.2 ps at SS (apb_pwdata[24] into the APB bridge) and -49.1 ps at FF (scan_in[6] into a pass-through register whose scan_clk arrives 94 ps after the link_clk register that the input delay is taken from); every remaining miss starts at an input port, and the ECO stage repairs hold with the func constraints only (runs/kept_guides.rst). On run park_admission shift hold reads -39.7 ps at SS (apb_pwdata[2] into the APB bridge) and -34.2 ps at FF, where the worst path is internal: the APB bridge's request register into its link_clk synchronizer.
- 1,658 pins miss the 320 ps slew limit at SS on run dense_grid, on 621 nets. Most are single loads that a BUFx2 or BUFx3 from the placement repair drives across the macro field, up to 114 um, where no buffer can stand; the worst pin (1.351 ns) is on the 35 loads of the input rsp_opcode[3]. On run kept_guides' routed database, before the ECO stage, 653 nets miss; 337 of them are single loads of a BUFx3 from the placement repair with a median span of 109 um and a median slew of 481 ps, 197 lie in the pass-through, and some strong drivers miss too (a BUFx16f at 1.592 ns on one load 116 um away), so both the drivers and the layers of the long nets want changing (runs/kept_guides.rst). Sign-off on run kept_guides' VT stage's database reads 1,443 pins at SS. The routes of these nets ran at 2.3 times their span because the global router sent them round the macro field; with M6 and M7 derated by 0.05 (run m6_capacity) 195 nets miss on the routed database, 36 of them single loads of a placement-repair BUFx3. Sign-off on run park_admission's final database reads 856 pins at SS, worst 0.866 ns.
- The mac_clk registers are clocked at 368.3 to 372.8 ps at SS on run park_admission, 22.8 ps beyond the window of 300 to 350 ps and about 25 ps later than on run kept_guides, where the tree stage's placement estimate read 338.9 to 341.0 ps. The time was lost in the two 193 um trunk wires, half of whose capacitance is to neighbours on M6 (63.3 ps against 40.3 ps estimated from the centre buffer to the east column), and the tree stage, estimating clock wires at the platform's M6 and M7 values, had added a 21 ps root delay buffer (runs/late_gates.rst, section Causes).
- The link_clk tree is 4.9 ps over its 350 ps insertion target on the unscheduled sinks of run park_admission (354.9 ps). The tree stage's estimate read that tree 12 ps early at the platform's M6 and M7 values, and reads it within 0.4 ps of the routed mean at the fitted rate of commit `e152c64`. On the first pass of run late_gates the link_clk root mux stayed in RVT and the unscheduled sinks came at up to 381.5 ps; the tree stage now sets it to SLVT.
- The static drop peaked at 4.99% on the release database at the cluster of SRAM clock chain root buffers in the top channel near x 136 um, y 195 um, about 20 mV of the 34.9 mV in M8 and M9 over the tag way macros (run ir_layers, runs/ir_layers.rst). The grid at half the pitch reads 1.98% and 2.61% at sign-off on run dense_grid's ECO stage database; the VT stage's database has its own reading in the run record.
- The detailed router took 59.7 minutes at 14 threads in run release_1_0 (189 minutes from synthesis to the routed database), against 27.5 minutes in run rail_halo on another machine, with the same result.
- Each line fetched again under rule 11 holds the in-order release for a host round trip. In run backpressure, whose host grants Invalid to one read in ten, about 50 lines are fetched again and the lines sent in its fixed posting time fall from 6,411 to 5,231 (seed 1). A snoop invalidation also counts as held Invalid, which the rule requires only of a GO granting Invalid.
- The mutant run at `65bc6b2` catches 30 of 30 and 19 of 20, with the splitter's `eoff_valid` (below) the one survivor. The park_full sub-case replay_in_stream catches `snoop_first_q` held at 1, which lets a stream of snoops keep a woken parked snoop from the lookup. Run test_mode, built with `TXF_TEST_MODE` as an extra bench (Implementation plan, section Test), catches the scan_clk leg of the apb_clk root mux and the test-mode reset of the d2h_req skid buffer, but it does not count at a release.
- The survivor sets the splitter's `eoff_valid` in every cycle and is taken as invisible at the ports, which no proof has confirmed. `eoff_slot` and `eoff_offset` load only in the cycles where the RTL sets `eoff_valid`, so every extra write stores into the end-offset table the value that its entry already holds. Before the first one-line packet after power-up, the extra write lands in an entry that is read only for a one-line packet in that slot. That packet's own write comes one cycle after its request, several cycles before the release unit can fetch the slot. A copy of the RTL that keeps both tables found no difference over the twelve runs (3,334 one-line packets, all from zeroed flops).
- Collisions sub-case displaced_stale_tag catches the displaced bit of entry 123 and covers entries 123, 55, 100 and 144 only. Its check that the target entry was taken by a displaced line fails, as it should, when the other sets are not filled first or when the table picks the highest free entry.
- The pipeline model contains the displaced-line table and the refetch of rule 11 (Protocol models), and `make model` passes on both models as they stand, but the pipeline model's main size takes 191 to 215 s against the 300 s limit on a shared machine. The wake of waiting reads at a refetch, and rules R24 and R25, have no fault switch, because removing the wake changed no outcome at the model's sizes. The model looks up every read that enters the retry buffer once more, so a wake condition missing in the RTL would not be found.
- The kit gives no antenna rules that sign-off could judge, and the flow has no antenna repair.
- The macro edge stage's restart after a DRT-1231 stop (the stage lists the net and exits with status 3, and make starts it again) has not run end to end: the first start of run park_admission's stage stopped before the stage could list the net, and the second start read a list written by hand for it (runs/park_admission.rst, section Macro edge stage).

## Use

Tools: the `signoff` command installed on the machine is the project's sign-off and is needed for `make ci` and `make bench`. The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and `make model` needs Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model test, four-state reset check, `signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`, the extra run `invalid_go_share`, the flow through global placement and scan stitching, `signoff run --early` on that database, the floorplan and scan check, and the scan shift simulation of all eight chains |
| `make bench` | the testbench's twelve runs under the sign-off command |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages through detailed placement (doc/flow.rst) |
| `make cts`, `make grt`, `make route`, `make eco`, `make vt`, `make edges`, `make gds` | the stages after placement; `REPAIR=0` leaves their repairs out; the ECO stage runs unless `ECO=0`, which passes the routed database through; the VT stage swaps cell flavours on the routed database; the macro edge stage keeps the tracks beside the SRAM edges that take a wire but no via free and routes the nets that used them again; `GRT_REPAIR=1` adds the repair on global routes |
| `make signoff` | `make gds`, the whole `signoff run signoff/txf.toml` on `$(FLOW)/final` and the project's own checks on the final netlist and database, which run whatever the verdict; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, `--release` applies the release bars, and `SIGNOFF_JOBS` (default 14) sets sign-off's job count, which no figure follows |
| `make views`, `make views-copy` | the hand-off views from the final database and their check, and the copy of the LEF and both Liberty files into `views/` (Integration, section Views) |
| `make targets`, `make skew-plan` | the targets that `signoff` does not measure, and the placed slack from which the Skew schedule comes |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation (doc/checks.rst) |
| `make coupling COUPLING_DB=...` | the parallel run of mac_clk nets beside link_clk nets on one layer, on a routed database, against the plan's 29 um (doc/checks.rst); `make own-checks` runs it on the final database |
| `make model` | the Murphi models, outside CI (doc/protocol_model.rst) |
| `make fold` | the cycle model's set-index and overflow tables (doc/set_index.rst) |

`make ci` runs its independent steps side by side and prints the log of each step in a fixed order once all have ended. The logs stay in `build/ci/`. The CI run of commit `4c4cd4b` on a clean checkout took 1,050 s, against 3,231 s with the steps one after another.

`build/` holds every result and may be a link to a cache folder. Each stage is rebuilt when the content of its inputs changes.

## Documents

- `doc/interface.rst`: the interface specification (ports, messages, registers, outcomes when requests meet, resets).
- `doc/plan.rst`: the implementation plan (units, design rules, memories, sizes and margins, floorplan, clocks, test).
- `doc/design_review.rst`: review cases with their fixes and covering tests.
- `doc/skew_schedule.rst`: the scheduled SRAM clock offsets with the paths that give and take the time.
- `doc/protocol_model.rst`, `doc/set_index.rst`, `doc/flow.rst`, `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.
