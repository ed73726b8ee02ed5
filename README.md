# Moldavite-FFE

Moldavite-FFE is the feed-forward equalizer of one 53.125 GBd PAM4 receive lane. Every
core cycle it takes a word of 64 seven-bit ADC samples, filters each with a 9-tap FIR
whose coefficients are radix-4 Booth recoded, slices the results into 64 Gray-coded
symbols and error signs, and passes them on six cycles later. A capture unit records
256-word bursts in five SRAMs for firmware adaptation, and firmware configures the lane
through a request/acknowledge register port on its own clock. The block is built in
ASAP7 at 1.0 GHz as eight instances of the hardened tile `ffe_tile` and the top
`moldavite_ffe`.

![Routed top level, moldavite_ffe-route-2](doc/images/moldavite_ffe_routed.png)

**Status: not signed off.** The tile `ffe_tile` is signed off: its full run gives
SIGNOFF PASS with its own testbench (`ffe_tile-bench-1`), and a rebuild from a clean
checkout gave SIGNOFF PASS again with the same figures, netlist and abstract
(`ffe_tile-clean-1`, commit `a3f5720`). The top `moldavite_ffe` is not signed off. Its
full sign-off run on the rebuilt top (`moldavite_ffe-route-2`) passes 24 checks,
DRC, LVS and IR among them, and misses setup at SS by 9.1 ps, hold at FF by 12.9 ps at
an SRAM write enable, and the slew limit at 26 pins. A second ECO of that top with
wider margins (`moldavite_ffe-eco-2`) met every SRAM input's hold (hold -1.5 ps at one
input port) but missed setup by 33.3 ps and slew at 22 pins. In all three attempts the
ECO repaired the misses on extracted wires and the full reroute that the router forces
after an ECO moved the long nets again (the worst, after the reroute, runs over twice
its span); the next attempt routes critical nets first and bounds repaired nets'
length. Flat timing also finds a tile input reached at a 620 ps transition, which the
tile's scalar view hid; the views now carry a 100 ps input transition limit, which
takes effect in the clean rebuild. That rebuild (`moldavite_ffe-clean-1`) stopped three times at the top's global route
on faults now fixed in the flow; the fourth attempt was stopped in a hold repair that
did not converge, with slew misses in the multiples' part of the spine to be read
first. Every open item is listed in
`signoff/pending`. The RTL is frozen at commit `40244ea`, and release 1.0 is not cut.

## Targets and results

Every figure names the run that made it (`runs/`). Tile figures come from its full
sign-off run unless the run says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 64 symbols a cycle | 64 | top bench `workload`, in `moldavite_ffe-route-1` |
| Latency, sample port to decision port | at most 10 cycles, equal for every symbol | 6 for every symbol | top bench `workload`, in `moldavite_ffe-route-1` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `ffe_tile-bench-1` |
| Tile setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | not negative | +88.3 ps | `ffe_tile-bench-1` |
| Tile hold at FF, 10 ps uncertainty | not negative | +18.0 ps | `ffe_tile-bench-1` |
| Tile control mutants | 70% | 9 of 9 | `ffe_tile-bench-1` |
| Tile stage balance at SS (routed, with parasitics) | within 120 ps | 59.9 ps | `ffe_tile-route-2` |
| Clock insertion inside the tile at SS, 5% OCV | 220 ps (plan's share of 595 ps) | 203.7 ps latest flop | `ffe_tile-route-2` |
| Tile outline | 4,690 to 4,790 um2 | 4,740.3 um2 | `ffe_tile-bench-1` |
| Tile utilization | 58% | 58.07% | `ffe_tile-route-2` |
| Tile static IR drop | 0.5% | 0.260% | `ffe_tile-bench-1` |
| Tile cells at first synthesis | nearest 24,000 with 7 to 11 taps | 22,767 at 9 taps | `ffe_tile-taps-1` |
| Top outline | 80,600 to 82,200 um2 | 81,401 um2 (201.744 by 403.488 um) | `moldavite_ffe-route-2` |
| Top routing | no violation | 0 after detailed route and after the ECO's reroute | `moldavite_ffe-route-2` |
| Top setup at SS and hold at FF | not negative | sign-off: setup -9.1 ps, hold -12.9 ps at an SRAM write enable; after a second ECO, setup -33.3 ps, hold -1.5 ps | `moldavite_ffe-route-2`, `moldavite_ffe-eco-2` |
| Top setup and hold, flat over both netlists | not negative | setup -41.4 ps at SS (TNS -50.5 ps), hold -12.9 ps at FF (TNS -18.3 ps); FAIL. After a second ECO: setup -39.8 ps, hold -11.0 ps | `moldavite_ffe-route-2`, `moldavite_ffe-eco-2` |
| Clock insertion, `clk` pin to any flop, 5% OCV, flat | at most 595 ps | 513.7 ps latest flop, with the tile trunk trimmed from measured arrivals | `moldavite_ffe-route-2` |
| Clock skew over every core flop, tiles included, flat | at most 100 ps | 70.2 ps over 12,124 clock pins | `moldavite_ffe-route-2` |
| Fanout of digit-select and multiple registers after routing | at most 24 loads | at most 2 loads on 6,896 nets | `moldavite_ffe-route-2` |
| Top static IR drop | 2.5% | VDD 1.60%, VSS 1.75% with 40 bumps a rail | `moldavite_ffe-route-2` (sign-off) |
| Top DRC and LVS | clean | DRC pass on the windows that `signoff` draws; LVS 0 shorts, 0 opens of 40,870 nets | `moldavite_ffe-route-2` (sign-off) |
| Top slew | at most 320 ps | 26 pins over at SS, worst 374.8 ps; after a second ECO 22 pins, worst 358.2 ps | `moldavite_ffe-route-2`, `moldavite_ffe-eco-2` |
| SLVT share | at most 25% a level | tile 0%, top 0% of 39,405 cells | `ffe_tile-route-2`, `moldavite_ffe-route-2` |
| Plain channels between tiles | at most 10 um | 9.87 um | `moldavite_ffe-route-2` |
| Scan flush, 24 top chains | every chain passes | SCAN FLUSH PASS after the nets named after ports were renamed (8 of 24 before) | `moldavite_ffe-route-2` |
| Top floorplan check (outline, macros, layers, chains and their tails) | pass | PASS, with the 16 tile chains traced through their tails | `moldavite_ffe-route-2`, `moldavite_ffe-eco-2` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, again from a clean checkout; top FAIL, 24 checks passed, slack and slew open | `ffe_tile-bench-1`, `ffe_tile-clean-1`, `moldavite_ffe-route-2` |

Sign-off's DRC runs the kit's deck on a sample of the die's windows (173 of 861 at the
top in `moldavite_ffe-route-2`), as `signoff` draws them, and treats its black-box
SRAMs by their LEF pins. It leaves out the markers of rules that stock blocks break
too (86,819 markers in 19 rules at the top), as the requirement allows for ASAP7.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The test command is

    make ci

which CI runs through `.ci/run`. It checks the lock of the specification's limits,
runs the reference model's tests, the tile's unit test and the four-state run, runs
sign-off's design, bench, coverage and mutant checks on both levels, takes the tile
through global placement with the flow's own checks and a scan flush, and runs
sign-off's early checks on both levels (the top on its synthesized netlist). The steps
run side by side with pinned thread counts, each with its log in `build/ci/`, and a
failed step stops only the steps that need its results. A clean clone with an empty
HOME passed all 8 steps in 14 minutes on 7 cores, at commit `0bf2761`, while other runs used the remaining cores; the commits after it change only records and documents.

`make signoff` builds both levels, with the top's ECO, runs the project's checks,
writes the hand-off views and runs sign-off on both levels, adding each level's row to
`runs/signoff.csv`. It has not yet run end to end from a clean checkout: a clean
clone rebuilt the tile to SIGNOFF PASS in 88 minutes (`ffe_tile-clean-1`); its top
reached global route, stopped there three times on faults now fixed, and a fourth
attempt was stopped in a hold repair that did not converge (`moldavite_ffe-clean-1`). The top's figures above come from databases that were
rebuilt stage by stage on this machine (`moldavite_ffe-route-2`) and from a trial of
the ECO on a copy of it (`moldavite_ffe-eco-2`). `make top-drt` stops a run after
the top's detailed route, so that it can be taken up again at the ECO.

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
| `make views`, `make views-bad` | Hand-off views of both levels (GDS, LEF, Liberty by corner, netlists, SPEF by corner, SDC by mode) and the check of the LEF's pins against the netlist's ports; that check again on a LEF that lost a pin |

`build/` holds every result and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level and tile testbenches and the SRAM simulation model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings, floorplan, grid, scan and clock scripts by level |
| `scripts/` | The project's own checks (stage balance, floorplan, clock insertion, Vt share, flat timing and clock, feeder fanout, channels, scan flush) |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Tile unit test and the project's own test inputs |
