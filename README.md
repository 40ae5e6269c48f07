# Maritime-TXF

Maritime-TXF is the CXL.cache transmit line fetcher of a 400G SmartNIC, one per CXL x16 host port. It takes transmit descriptors from the packet engine, reads every 64-byte line of each packet from host memory with RdShared, tracks up to 256 lines in flight in a 64-set, four-way line tracker that answers host snoops, buffers the returned data in eight single-port SRAMs and streams the lines back in descriptor order with byte enables. A 600-bit Ethernet receive bus passes through the block on its own clock. The block is implemented flat in ASAP7 at 1.0625 GHz (level `txf`, top module `txf_top`) with 13 SRAM macros.

![routed layout](runs/rail_halo.png)

The design is not signed off. The RTL is complete and its testbench passes. The outline was frozen with the RTL at commit `c210da8` (Implementation plan, section RTL freeze): core 289.980 x 193.320 um, die 294.300 x 197.640 um (58,165.45 um2), set by 48% utilization at the floorplan. Two RTL changes followed with reasons from reports: the status table's clock gates are opened from registers (the enables had about 1 ns of logic, -187.6 ps after the tree stage of run leaf_gates), and the descriptor queue is 8 deep, which holds every rate and brings synthesis to 91,869 cells (Implementation plan, section Size).

The first pass to GDS (run sliced_pass, `make signoff REPAIR=0`, runs/sliced_pass.rst) gives SIGNOFF FAIL in its whole sign-off run: 23 checks pass, among them DRC, LVS, power, gatesim, equivalence, rtl, crossings and sdc, and routing, IR drop, slack, clocks and electrical fail. Each stands in `signoff/pending` with its figures. The second pass (run leaf_gates, runs/leaf_gates.rst) copies the clock gates to the leaves and was routed without timing repair after the tree stage; its partial sign-off gives setup at -743.1 ps and hold at -120.1 ps at SS. Timed again stage by stage (runs/correlation.rst), its placement and tree stages read 400 to 800 ps better than sign-off on the worst paths, because nets that crossed congested channels of the macro field were routed up to 4.5 times their estimated length. Run upper_grid (runs/upper_grid.rst) adds a power grid up to M9 with grids over the SRAMs, a gap between the data macro rows, a buffered scan enable and layers assigned by net resistance in global routing, which brings the global routes' setup to -213.3 ps against -787.5 ps. Run registered_enables (runs/registered_enables.rst) is the first layout of the current RTL: -55.4 ps of setup after the tree stage and -64.1 ps on its global routes before repair. Runs trunk_tree and trunk_chains (runs/trunk_tree.rst) replace the tree builder on link_clk and mac_clk with hand-built trunks on the same placement: link_clk at 291.9 to 330.7 ps and setup at -22.8 ps after the tree stage, against 464.8 to 570.3 ps and -55.4 ps, with 13,969 fewer cells (103,080 against 117,049). On global routes the trees come 30 ps (link_clk) and 52 ps (mac_clk) later than the tree stage's estimate, and both miss their insertion targets. A probe detail-routed run trunk_tree's global routes without repair (the picture above): no router violation, setup -167.2 ps and hold -41.7 ps on the flow's own extraction, link_clk 319.0 to 373.3 ps and mac_clk 403.7 to 411.8 ps, 2 to 16 ps later than on the global routes. Run rail_halo (runs/rail_halo.rst, the picture above, scripts of commit `de590b8`) is the current stage scripts from synthesis to GDS with no ECO, and its whole sign-off run (`make signoff`) gives SIGNOFF FAIL: 23 checks pass, DRC, LVS, routing, clocks, power, gatesim, equivalence and rtl among them; slack (setup -152.5 ps at SS, hold -46.1 ps in func and -294.4 ps in shift), IR drop (4.99%), electrical (1,915 slew pins) and the record against `runs/signoff.csv` fail, and the committed views were rebuilt from it after the run. **The block is not signed off**, and no version has been released.

## Targets

Testbench, coverage and mutant figures come from the sign-off function run on the current RTL (commit `693bfd8`, `signoff run --only lock,design,bench,coverage,mutants`). Placement figures come from run registered_enables and tree stage figures from runs trunk_tree and trunk_chains, with placement parasitics at SS; global route figures come from run trunk_tree's probe with its wire rule taken off (runs/trunk_tree.rst). Routed figures come from run rail_halo (commit `de590b8`, current RTL) and its whole sign-off run, and the own scripts of `make own-checks` on its final database.

| Target | Required | Measured | Run |
|---|---|---|---|
| Line rate, 2 KiB ring, 400-cycle host latency | 500 lines per 1,000 cycles | 501 | run workload |
| Line rate with one snoop in 16 cycles | 450 | 504 | run snoop_workload |
| Line rate, 1,500 B packed / in 4 KiB buffers | 500 / 500 | 548 / 521 | runs packed, buffers_4k |
| Snoop answer to a line not held | 6 cycles | 4 | run snoop_latency |
| RTL line / branch coverage | 90% / 90% | 99.6% / 99.6% | `signoff --only coverage` (with run test_mode) |
| Mutants caught, all / control | 85% / 70% | 100% / 95.0% (93.3% / 95.0% by the main bench alone, which binds at a release) | `signoff --only mutants` |
| Placed setup slack at SS, func | -47 ps or better at placement | -56.7 ps after placement (run registered_enables); -22.8 ps after the tree stage (run trunk_tree), -24.5 ps (run trunk_chains); -68.5 ps on global routes before repair | runs registered_enables, trunk_tree, trunk_chains |
| Routed setup / hold slack, func | 0 / 0 | -152.5 ps at SS on 1,165 endpoints (met at TT and FF) / -46.1 ps at SS, -38.4 ps at FF; shift hold -294.4 ps at SS | run rail_halo, whole sign-off, commit `de590b8` |
| Router violations after detailed routing | 0 | 0; sign-off's routing, DRC and LVS pass | run rail_halo, commit `de590b8` |
| Utilization at the floorplan | 48% at RTL freeze, outline held since | 46.9% (47.9% at freeze) | `make floorplan` |
| SLVT share of cells | at most 25% | 17.32% of cells (15.14% of area) | run rail_halo, own script on the final database |
| link_clk insertion and skew at SS | 350 ps, 80 ps | 363.8 ps over the unscheduled sinks (379.9 ps at the tag way 1 read clock), skew 55.9 ps; missed | run rail_halo, own script, sign-off extraction |
| Scheduled SRAM clock offsets | within 15 ps of the Skew schedule, within 120 ps | largest deviation 20.1 ps (tag way 0 read clock); tag write clocks at up to -131.7 ps; missed | run rail_halo, own script |
| mac_clk insertion and skew | 300 to 350 ps, 80 ps | 340.1 to 350.0 ps, skew 9.9 ps; met | run rail_halo, own script |
| Hold buffers and delay cells | at most 10% of cell area | 1.59% (4,284 delay cells, no hold buffer: no hold repair ran) | run rail_halo, own script |
| Static IR drop per rail | 3% | 4.99% VDD, 4.28% VSS (SRAM chain root buffers in the top channel); 8.29% before the halo change | run rail_halo, sign-off |
| Cell count | about 50,000 instances planned | 91,869 after synthesis (descriptor queue 8 deep) | `make synth` |

The cell count misses the planned 50,000 instances at every descriptor-queue depth. The tracker takes 44,113 cells and the release unit 22,030; the queue went from 8,538 cells at depth 16 to 4,067 at depth 8 (Implementation plan, section Size).

Open items stand in `signoff/pending`. Known misses and weaknesses:

- The clock trees miss their targets on global routes. The hand-built trunks (runs/trunk_tree.rst) meet link_clk's targets at the tree stage with placement parasitics, but global routes put link_clk at 319.3 to 363.7 ps and mac_clk at 391.4 to 396.3 ps, and the SRAM chains 8 to 31 ps early, because the stage's estimate reads the trees 30 and 52 ps early. No stage tunes the chains on global routes yet. With a wire rule on the trunks, global routing did not finish, because the router takes such rules off one net at a time and restarts its overflow loop after each.
- The status table's gate enables are registered now. After the tree stage the worst setup paths (-22.8 ps, run trunk_tree) run from the retry buffer into the T2 table state; on global routes the worst (-68.5 ps) runs from the T1 table address through about 900 ps of the displaced-line table's compare into the T2 table entry.
- The repair on global routes ran to its end in run upper_grid: `repair_design` added about 750 buffers and cost 26 ps of setup, the setup repair reached -207.5 ps at SS, and the hold repair inserted 1,303 hold buffers (1.1% of area) in about 75 minutes on 2,443 endpoints, leaving hold at -8.5 ps at FF and met at SS. The ECO stage has not run on this floorplan, and the own script has not measured the hold buffer share on a final database. The four router violations of run sliced_pass are M4 spacing between the top pin of each lower data macro and the macro that stood flush above it; the rows now stand 0.24 um apart, and the detailed router left no violation on the routed probe of run trunk_tree; sign-off's routing check has not yet ended on a routed database of these rows. The flow has no antenna repair; the kit gives no antenna rules that sign-off could judge.
- The static IR drop is 8.29% against 3% on the routed probe of run trunk_tree, with the grid to M9, M7 straps every 10.8 um and dense M5 straps over every SRAM. The worst is one VDD rail 2 um above the upper data macro row, which reaches the grid only beyond the macro field's middle; the next worst is 5.0%, in the top row near x 136 um. Run sliced_pass read 7.85% on the grid that ended on M8.
- Each line fetched again under rule 11 holds the in-order release for a host round trip. In run backpressure, whose host grants Invalid to one read in ten, about 50 lines are fetched again and the lines sent in its fixed posting time fall from 6,411 to 5,231 (seed 1). A snoop invalidation also counts as held Invalid, which the rule requires only of a GO granting Invalid.
- The mutant run at `e030221` left four survivors. Three now fail the testbench, and the mutant run at `65bc6b2` catches 30 of 30 and 19 of 20, with the splitter's `eoff_valid` (below) the one survivor. The park_full sub-case replay_in_stream catches `snoop_first_q` held at 1, which lets a stream of snoops keep a woken parked snoop from the lookup. Run test_mode, built with `TXF_TEST_MODE` as an extra bench (Implementation plan, section Test), catches the scan_clk leg of the apb_clk root mux and the test-mode reset of the d2h_req skid buffer, but it does not count at a release.
- The fourth survivor sets the splitter's `eoff_valid` in every cycle and is taken as invisible at the ports, which no proof has confirmed. `eoff_slot` and `eoff_offset` load only in the cycles where the RTL sets `eoff_valid`, so every extra write stores into the end-offset table the value that its entry already holds. Before the first one-line packet after power-up, the extra write lands in an entry that is read only for a one-line packet in that slot. That packet's own write comes one cycle after its request, several cycles before the release unit can fetch the slot. A copy of the RTL that keeps both tables found no difference over the twelve runs (3,334 one-line packets, all from zeroed flops).
- Collisions sub-case displaced_stale_tag catches the displaced bit of entry 123 and covers entries 123, 55, 100 and 144 only. Its check that the target entry was taken by a displaced line fails, as it should, when the other sets are not filled first or when the table picks the highest free entry.
- The pipeline model now contains the displaced-line table and the refetch of rule 11 (Protocol models), and `make model` passes on both models as they stand, but the pipeline model's main size takes 191 to 215 s against the 300 s limit on a shared machine. The wake of waiting reads at a refetch, and rules R24 and R25, have no fault switch, because removing the wake changed no outcome at the model's sizes. The model looks up every read that enters the retry buffer once more, so a wake condition missing in the RTL would not be found.
- The reset X check runs on the RTL in CI. On netlists it has run only on those of the RTL before its output flags were cleared.

## Use

Tools: the `signoff` command installed on the machine is the project's sign-off and is needed for `make ci` and `make bench`. The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and `make model` needs Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model test, four-state reset check, `signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`, the extra run `invalid_go_share`, the flow through global placement and scan stitching, `signoff run --early` on that database, the floorplan and scan check, and the scan shift simulation of all eight chains |
| `make bench` | the testbench's twelve runs under the sign-off command |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages through detailed placement (doc/flow.rst) |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the stages after placement; `REPAIR=0` leaves their repairs out; the ECO stage passes the routed database through unless `ECO=1` (its detailed route did not converge on run trunk_mac), and `GRT_REPAIR=1` adds the repair on global routes |
| `make signoff` | `make gds`, the whole `signoff run signoff/txf.toml` on `$(FLOW)/final` and the project's own checks on the final netlist and database, which run whatever the verdict; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make targets`, `make skew-plan` | the targets that `signoff` does not measure, and the placed slack from which the Skew schedule comes |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation (doc/checks.rst) |
| `make model` | the Murphi models, outside CI (doc/protocol_model.rst) |
| `make fold` | the cycle model's set-index and overflow tables (doc/set_index.rst) |

`make ci` runs its independent steps side by side and prints the log of each step in a fixed order once all have ended. The logs stay in `build/ci/`. One run in a clean clone of commit `d5bf873` took 2,146 s (36 min) at a load average of 8 to 20 from other runs on the machine's 15 cores, against 3,231 s for the last CI run with the steps one after another. The placement with its synthesis (1,687 s) and the scan shift simulation after it (421 s) set that time, and the function step (808 s) runs beside them.

`build/` holds every result and may be a link to a cache folder. Each stage is rebuilt when the content of its inputs changes.

## Documents

- `doc/interface.rst`: the interface specification (ports, messages, registers, outcomes when requests meet, resets).
- `doc/plan.rst`: the implementation plan (units, design rules, memories, sizes and margins, floorplan, clocks, test).
- `doc/design_review.rst`: review cases with their fixes and covering tests.
- `doc/skew_schedule.rst`: the scheduled SRAM clock offsets with the paths that give and take the time.
- `doc/protocol_model.rst`, `doc/set_index.rst`, `doc/flow.rst`, `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.
