# Moldavite-FFE

Moldavite-FFE is the feed-forward equalizer of one 53.125 GBd PAM4 receive lane. Every
core cycle it takes a word of 64 seven-bit ADC samples, filters each with a 9-tap FIR
whose coefficients are radix-4 Booth recoded, slices the results into 64 Gray-coded
symbols and error signs, and passes them on six cycles later. A capture unit records
256-word bursts in five SRAMs for firmware adaptation, and firmware configures the lane
through a request/acknowledge register port on its own clock. The block is built in
ASAP7 at 1.0 GHz as eight instances of the hardened tile `ffe_tile` and the top
`moldavite_ffe`.

![Routed top level](doc/images/moldavite_ffe_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have had a full sign-off
run. The tile `ffe_tile` gives SIGNOFF OPEN with one open item (four control mutants
that only hold a clock gate's enable). The top `moldavite_ffe` was routed and had a full
sign-off run (`moldavite_ffe-route-1`, SIGNOFF FAIL), then was repaired by a scripted ECO
on the routed database and routed again. Sign-off of the repaired top
(`moldavite_ffe-eco-1`) failed on setup and slew, because that ECO put in delay cells
that the flow bars, as long-wire repeaters; its DRC was stopped after 56 of 173 windows
to land this state. The ECO was mended and run again
(`moldavite_ffe-eco-2`), but its detailed route was stopped unfinished so that this
state could land, and it has no results yet. Every open item is listed in `signoff/pending`. The
RTL is frozen at commit `40244ea`.

## Targets and results

Every figure names the run that made it (`runs/`). Tile figures come from its full
sign-off run unless the run says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 64 symbols a cycle | 64 | bench `workload`, in `ffe_tile-route-2` |
| Latency, sample port to decision port | at most 10 cycles, equal for every symbol | 6 for every symbol | bench `workload`, in `ffe_tile-route-2` |
| Tile setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | not negative | +88.3 ps | `ffe_tile-route-2` |
| Tile hold at FF, 10 ps uncertainty | not negative | +18.0 ps | `ffe_tile-route-2` |
| Tile stage balance at SS (routed, with parasitics) | within 120 ps | 59.9 ps | `ffe_tile-route-2` |
| Clock insertion inside the tile at SS, 5% OCV | 220 ps (plan's share of 595 ps) | 203.7 ps latest flop | `ffe_tile-route-2` |
| Tile utilization | 58% | 58.07% | `ffe_tile-route-2` |
| Tile static IR drop | 0.5% | 0.247% | `ffe_tile-route-2` |
| Tile cells at first synthesis | nearest 24,000 with 7 to 11 taps | 22,767 at 9 taps | `ffe_tile-taps-1` |
| Top setup at SS, flat over both netlists | not negative | -329.2 ps (before the ECO -20.6 ps) | `moldavite_ffe-eco-1` |
| Top hold at SS and FF, flat | not negative | +11.0 ps at SS, -0.4 ps at FF (before the ECO -9.1 and -14.6 ps) | `moldavite_ffe-eco-1` |
| Top setup and hold, sign-off (tiles by their Liberty views) | not negative | setup -329.2 ps, hold -0.4 ps at FF | `moldavite_ffe-eco-1` |
| Clock insertion, `clk` pin to any flop, 5% OCV, flat | at most 595 ps | 498.7 ps latest flop (before the ECO 549.4 ps) | `moldavite_ffe-eco-1` |
| Clock skew over every core flop, tiles included, flat | at most 100 ps | 84.9 ps over 12,124 clock pins (before the ECO 133.9 ps) | `moldavite_ffe-eco-1` |
| Fanout of digit-select and multiple registers after routing | at most 24 loads | at most 2 loads on 6,324 nets | `moldavite_ffe-checks-1` |
| Top static IR drop | 2.5% | VDD 2.24%, VSS 2.35% (40 bumps a rail) | `moldavite_ffe-eco-1` |
| SLVT share | at most 25% a level | tile 0%, top 0% of 37,397 cells | `ffe_tile-route-2`, `moldavite_ffe-eco-1` |
| Plain channels between tiles | at most 10 um | 9.87 um | `moldavite_ffe-checks-1` |
| Scan flush, 24 top chains | every chain passes | 24 of 24 on the routed top | `moldavite_ffe-scan-1`, `moldavite_ffe-eco-1` |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN; top FAIL in its full run, and FAIL on slack, electrical and LVS after the ECO (DRC not finished) | `ffe_tile-route-2`, `moldavite_ffe-route-1`, `moldavite_ffe-eco-1` |

Sign-off's DRC runs the kit's deck on a sample of the die's windows (173 of 861 at the
top), as `signoff` draws them, and treats its black-box SRAMs by their LEF pins.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The test command is

    make ci

which CI runs through `.ci/run`. It checks the lock of the specification's limits,
runs the reference model's tests, the tile's unit test and the four-state run, runs
sign-off's design, bench, coverage and mutant checks on both levels, takes the tile
through global placement with the flow's own checks and a scan flush, and runs
sign-off's early checks on both levels (the top on its synthesized netlist).

`make signoff` builds both levels, with the top's ECO, runs the project's checks and
sign-off. It has not been run end to end from a clean checkout. Its stages were run one
by one on this machine, and the routed top in `runs/` carries hold buffers that the
repair after global route put in before that repair kept to the flow's cell list (9
`HB4xp67` cells), so a rebuild will differ there.

The tile's control mutants miss the bar: 5 of 9 are caught, and the four survivors hold
the T2 clock-gate enable, which cannot change the tile's outputs. No test can catch
them, and sign-off's equivalence proof does not finish at the tile's size, so the item
stands in `signoff/pending`.

| Target | What it builds |
|---|---|
| `make model` | Reference model and its tests |
| `make tile-test` | Unit test of `ffe_tile` against the exact sum |
| `make mutants-check` | `signoff --only lock,design,bench,coverage,mutants` on both levels |
| `make four-state` | Icarus four-state run of the top RTL (no unknown control output after reset) |
| `make tile-place`, `make top-place` | Synthesis to placement with placed timing at SS |
| `make tile-checks`, `make tile-signoff` | Routed tile, hand-off views, the project's checks, full sign-off |
| `make scan-flush-tile` | Shift through both tile chains in Icarus |
| `make top-grt`, `make top-route` | Top clock tree, global route, then detailed route, the ECO and GDS |
| `make top-checks`, `make top-checks-bad` | Flat timing and clock, feeder fanout, SLVT share, channels and floorplan of the routed top; each again on a bad copy, where it must fail |
| `make scan-flush-top` | Shift through the 24 top chains in Icarus, the tiles by their netlist |
| `make signoff` | Both levels from a clean checkout to GDS, sign-off and the project's checks |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |

`build/` holds every result and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and the SRAM simulation model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings, floorplan, grid, scan and clock scripts by level |
| `scripts/` | The project's own checks (stage balance, floorplan, clock insertion, Vt share, flat timing and clock, feeder fanout, channels, scan flush) |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Tile unit test and the project's own test inputs |
