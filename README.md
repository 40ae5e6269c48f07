# Maritime-TXF

Maritime-TXF is the CXL.cache transmit line fetcher of a 400G SmartNIC, one per CXL x16 host port. It takes transmit descriptors from the packet engine, reads every 64-byte line of each packet from host memory with RdShared, tracks up to 256 lines in flight in a 64-set, four-way line tracker that answers host snoops, buffers the returned data in eight single-port SRAMs and streams the lines back in descriptor order with byte enables. A 600-bit Ethernet receive bus passes through the block on its own clock. The block is implemented flat in ASAP7 at 1.0625 GHz (level `txf`, top module `txf_top`) with 13 SRAM macros.

![placed layout](runs/placed.png)

The design is not signed off. The RTL is complete and its testbench passes. The flow runs through detailed placement at the real clock, and the clock tree, routing, ECO and stream-out stages are scripted. The first pass through them reached the clock tree. Its global routing did not finish, so no GDS has been made and no whole sign-off run has been made (runs/first_pass.rst). RTL freeze has not been declared.

## Targets

Testbench figures come from commit `c210da8` (`signoff run --only lock,design,bench` and `--only coverage`), and the mutant figures from commit `e030221`. Placement figures come from run placed (RTL before rule 11, commit `4fea1bc`) and run refetch_placed (commit `c210da8`), and clock tree figures from the attempts in `runs/clock_tree.rst` (RTL before rule 11).

| Target | Required | Measured | Run |
|---|---|---|---|
| Line rate, 2 KiB ring, 400-cycle host latency | 500 lines per 1,000 cycles | 501 | run workload |
| Line rate with one snoop in 16 cycles | 450 | 489 | run snoop_workload |
| Line rate, 1,500 B packed / in 4 KiB buffers | 500 / 500 | 542 / 520 | runs packed, buffers_4k |
| Snoop answer to a line not held | 6 cycles | 4 | run snoop_latency |
| RTL line / branch coverage | 90% / 90% | 99.6% / 99.3% | `signoff --only coverage` |
| Mutants caught, all / control | 85% / 70% | 93.3% / 90.0% | `signoff --only mutants` |
| Placed setup slack at SS, func | -47 ps or better at placement | -39.5 ps (0.2 ps before rule 11) | runs refetch_placed, placed |
| Utilization at the floorplan | 48% | 47.9% | `make floorplan` |
| SLVT share of cells | at most 25% | 13.3% placed | run refetch_placed |
| link_clk insertion and skew at SS | 350 ps, 80 ps | 735 ps latest, 599 to 735 ps (mean 649) | `runs/clock_tree.rst`, missed |
| Scheduled SRAM clock offsets | within 15 ps of the Skew schedule | 16 of 18 within 15 ps at the clock tree stage (worst 19.2 ps) | clock tree stage, not routed |
| mac_clk insertion and skew | 300 to 350 ps, 80 ps | mean 343.8 ps, skew not measured | clock tree stage |
| Hold buffers and delay cells | at most 10% of cell area | not measured | the hold repair after the tree did not finish |
| Static IR drop per rail | 3% | not run | sign-off |
| Cell count | about 50,000 instances planned | 96,605 after synthesis | `make synth` |

The cell count misses the planned 50,000 instances at every descriptor-queue depth: the queue is about 1,500 cells of the total, and the tracker with its displaced-line table is over 32,000. Rule 11 added 7,009. The depth stays at 16 (8 would come nearest, and its rate has not been measured yet).

Open items stand in `signoff/pending`. Known misses and weaknesses:

- The link_clk tree misses its insertion and skew targets by far, and the clock gate enables then meet a clock about 250 ps before their launching flops. After the tree, 2,085 endpoints missed setup (worst -315 ps at placement parasitics) and 12,580 missed hold with scan_en free (worst -128 ps), and neither repair finished within 35 minutes. A hand-built trunk with the gated trees built alone below their gates is the next attempt (Clock tree attempts).
- The first pass after placement ran with `REPAIR=0`, so its timing figures are those of an unrepaired layout. Its global routing did not finish in over 95 minutes.
- Each line fetched again under rule 11 holds the in-order release for a host round trip. In run backpressure, whose host grants Invalid to one read in ten, about 50 lines are fetched again and the lines sent in its fixed posting time fall from 6,411 to 5,231 (seed 1). A snoop invalidation also counts as held Invalid, which the rule requires only of a GO granting Invalid.
- The mutant run at `e030221` left four survivors, and it has not been repeated since. Three now fail the testbench when applied by hand to a copy of the RTL. The park_full sub-case replay_in_stream catches `snoop_first_q` held at 1, which lets a stream of snoops keep a woken parked snoop from the lookup. Run test_mode, built with `TXF_TEST_MODE` as an extra bench (Implementation plan, section Test), catches the scan_clk leg of the apb_clk root mux and the test-mode reset of the d2h_req skid buffer, but it does not count at a release.
- The fourth survivor sets the splitter's `eoff_valid` in every cycle and is taken as invisible at the ports, which no proof has confirmed. `eoff_slot` and `eoff_offset` load only in the cycles where the RTL sets `eoff_valid`, so every extra write stores into the end-offset table the value that its entry already holds. Before the first one-line packet after power-up, the extra write lands in an entry that is read only for a one-line packet in that slot. That packet's own write comes one cycle after its request, several cycles before the release unit can fetch the slot. A copy of the RTL that keeps both tables found no difference over the twelve runs (3,334 one-line packets, all from zeroed flops).
- Collisions sub-case displaced_stale_tag catches the displaced bit of entry 123 and covers entries 123, 55, 100 and 144 only. Its check that the target entry was taken by a displaced line fails, as it should, when the other sets are not filled first or when the table picks the highest free entry.
- The pipeline model now contains the displaced-line table and the refetch of rule 11 (Protocol models), and every verifier passes, but its main size takes 191 to 215 s against the 300 s limit on a shared machine. The wake of waiting reads at a refetch, and rules R24 and R25, have no fault switch, because removing the wake changed no outcome at the model's sizes. The model looks up every read that enters the retry buffer once more, so a wake condition missing in the RTL would not be found.
- The reset X check runs on the RTL in CI. On netlists it has run only on those of the RTL before its output flags were cleared.

## Use

Tools: the `signoff` command installed on the machine is the project's sign-off and is needed for `make ci` and `make bench`. The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and `make model` needs Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model test, four-state reset check, `signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`, the extra run `invalid_go_share`, the flow through global placement and scan stitching, `signoff run --early` on that database, the floorplan and scan check, and the scan shift simulation of all eight chains |
| `make bench` | the testbench's twelve runs under the sign-off command |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages through detailed placement (doc/flow.rst) |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the stages after placement; `REPAIR=0` leaves their repairs out |
| `make signoff` | `make gds`, the whole `signoff run signoff/txf.toml` and the project's own checks on the final netlist and database |
| `make targets`, `make skew-plan` | the targets that `signoff` does not measure, and the placed slack from which the Skew schedule comes |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation (doc/checks.rst) |
| `make model` | the Murphi models, outside CI (doc/protocol_model.rst) |
| `make fold` | the cycle model's set-index and overflow tables (doc/set_index.rst) |

`build/` holds every result and may be a link to a cache folder. Each stage is rebuilt when the content of its inputs changes.

## Documents

- `doc/interface.rst`: the interface specification (ports, messages, registers, outcomes when requests meet, resets).
- `doc/plan.rst`: the implementation plan (units, design rules, memories, sizes and margins, floorplan, clocks, test).
- `doc/design_review.rst`: review cases with their fixes and covering tests.
- `doc/skew_schedule.rst`: the scheduled SRAM clock offsets with the paths that give and take the time.
- `doc/protocol_model.rst`, `doc/set_index.rst`, `doc/flow.rst`, `doc/checks.rst`.
- `runs/`: the table of runs and a record of each run that decided something.
