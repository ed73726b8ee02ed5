# Moldavite-FFE

Moldavite-FFE is the feed-forward equalizer of one 53.125 GBd PAM4 receive lane. Every
core cycle it takes a word of 64 seven-bit ADC samples, filters each with a 9-tap FIR
whose coefficients are radix-4 Booth recoded, slices the results into 64 Gray-coded
symbols and error signs, and passes them on six cycles later. A capture unit records
256-word bursts in five SRAMs for firmware adaptation, and firmware configures the lane
through a request/acknowledge register port on its own clock. The block is built in
ASAP7 at 1.0 GHz as eight instances of the hardened tile `ffe_tile` and the top
`moldavite_ffe`.

![Routed top level, moldavite_ffe-clean-2](doc/images/moldavite_ffe_routed.png)

**Status: both levels give SIGNOFF PASS; release 1.0 is not cut.** The tile
`ffe_tile` is signed off by its full run with its own testbench (`ffe_tile-bench-1`),
and a rebuild from a clean checkout gave SIGNOFF PASS again with the same figures
(`ffe_tile-clean-1`). The top `moldavite_ffe`, rebuilt in the same clean clone from its
clock tree on (`moldavite_ffe-clean-2`, flow at commit `f4f11a7`), gives SIGNOFF PASS in
its full sign-off run, 28 checks passed, with setup, hold, slew, clock pin slew, DRC,
LVS, IR and the levels check among them; the project's own checks (flat timing at SS
and FF over both netlists, flat clock, feeder fanout, SLVT share, channels, floorplan)
and the scan flush of all 24 chains pass on it. Three fixes made the difference to the
first clean rebuild (`moldavite_ffe-clean-1`): the clock balance drives a leaf group
through a clock buffer at its centre instead of a small delay buffer at one of its
flops, the ECO's slew repair no longer uses the weakest repeaters, whose routed slew
came out up to 2.6 times their estimate, and a last stage mends hold misses left by the
ECO's reroute by swapping cells to RVT in place. The top's stages were run one `make`
target at a time and taken up again after each fix, not as one uninterrupted `make
signoff`, and one database was taken back by hand in that run; `signoff/pending` says
so. The RTL is frozen at commit `40244ea`. Release 1.0 is not cut, since its figures are
to come from one uninterrupted `make signoff` of the release commit. `signoff run
--release` gave SIGNOFF PASS on the tile (27 checks); on the top SIGNOFF PASS (29 checks, its figures matching the recorded rows), both on the databases of `moldavite_ffe-clean-2`.

## Targets and results

Every figure names the run that made it (`runs/`). Tile figures come from its full
sign-off run unless the run says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 64 symbols a cycle | 64 | top bench `workload`, in `moldavite_ffe-clean-2` |
| Latency, sample port to decision port | at most 10 cycles, equal for every symbol | 6 for every symbol | top bench `workload`, in `moldavite_ffe-clean-2` |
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
| Top outline | 80,600 to 82,200 um2 | 81,401 um2 (201.744 by 403.488 um) | `moldavite_ffe-clean-2` |
| Top routing | no violation | 0 after detailed route and after the ECO's reroute | `moldavite_ffe-clean-2` |
| Top setup at SS and hold at FF | not negative | sign-off: setup +30.5 ps at SS, hold +4.5 ps at FF (`adc_data[336]` to `u_ingress/in_data[336]`; +12.6 ps at TT, +20.4 ps at SS) | `moldavite_ffe-clean-2` |
| Top setup and hold, flat over both netlists | not negative | setup +21.7 ps at SS, hold +4.2 ps at FF; PASS | `moldavite_ffe-clean-2` |
| Clock insertion, `clk` pin to any flop, 5% OCV, flat | at most 595 ps | 520.1 ps latest flop at SS | `moldavite_ffe-clean-2` |
| Clock skew over every core flop, tiles included, flat | at most 100 ps | 71.8 ps at SS | `moldavite_ffe-clean-2` |
| Fanout of digit-select and multiple registers after routing | at most 24 loads | at most 2 loads | `moldavite_ffe-clean-2` |
| Top static IR drop | 2.5% | VDD 1.52%, VSS 1.73% with 40 bumps a rail | `moldavite_ffe-clean-2` (sign-off) |
| Top DRC and LVS | clean | DRC pass on the windows that `signoff` draws; LVS 0 shorts, 0 opens of 44,167 nets | `moldavite_ffe-clean-2` (sign-off) |
| Top slew | at most 320 ps | no pin over at any corner | `moldavite_ffe-clean-2` (sign-off) |
| Clock pin slew at TT | at most 60 ps | 47.6 ps worst (`u_capture_handshake/u_ack_sync/stage[0]/CLK`) | `moldavite_ffe-clean-2` (sign-off) |
| SLVT share | at most 25% a level | tile 0%, top 0% of 42,698 cells | `ffe_tile-route-2`, `moldavite_ffe-clean-2` |
| Plain channels between tiles | at most 10 um | 9.87 um | `moldavite_ffe-clean-2` |
| Scan flush, 24 top chains | every chain passes | SCAN FLUSH PASS | `moldavite_ffe-clean-2` |
| Top floorplan check (outline, macros, layers, chains and their tails) | pass | PASS | `moldavite_ffe-clean-2` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, again from a clean checkout; top PASS, 28 checks passed | `ffe_tile-bench-1`, `ffe_tile-clean-1`, `moldavite_ffe-clean-2` |

Sign-off's DRC runs the kit's deck on a sample of the die's windows (173 of 861 at the
top in `moldavite_ffe-clean-2`), as `signoff` draws them, and treats its black-box
SRAMs by their LEF pins. It leaves out the markers of rules that stock blocks break
too (87,252 markers in 18 rules at the top), as the requirement allows for ASAP7.
Its LVS traces the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck) and
takes the tiles and SRAMs by their pins. The top's power (149.2 mW on the workload run
at TT) counts each tile with the power of the tile's own run, and the SRAMs by their
Liberty, so power and IR drop are estimates.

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
HOME passed all 8 steps in 14 minutes on 5 pinned cores, beside the flow's runs, at
commit `f4f11a7`; the commits after it change only records and documents.

`make signoff` builds both levels, with the top's ECO and swap stage, runs the
project's checks, writes the hand-off views and runs sign-off on both levels, adding
each level's row to `runs/signoff.csv`. Its stages ran from a clean clone
(`ffe_tile-clean-1`, `moldavite_ffe-clean-1`, `moldavite_ffe-clean-2`), each stage
fixed where it failed and taken up again from there by the stage stamps, so not as one
uninterrupted `make signoff`: the tile in 88 minutes to SIGNOFF PASS; in
`moldavite_ffe-clean-2` the top's tree in 14 minutes with its reports, global route in
28, detailed route in 47 (10 threads), the ECO with its full reroute and finish in 48
(12 threads), the swap stage and finish in 14, the project's checks, scan flush and
views side by side in 14, and sign-off in 55 (beside the release runs). The top's figures above come from
that run. `make top-drt` stops a run after the top's detailed route, so that it can be
taken up again at the ECO.

| Target | What it builds |
|---|---|
| `make model` | Reference model and its tests |
| `make tile-test` | Unit test of `ffe_tile` against the exact sum |
| `make mutants-check` | `signoff --only lock,design,bench,coverage,mutants` on both levels |
| `make four-state` | Icarus four-state run of the top RTL (no unknown control output after reset) |
| `make tile-place`, `make top-place` | Synthesis to placement with placed timing at SS |
| `make tile-checks`, `make tile-signoff` | Routed tile, hand-off views, the project's checks, full sign-off |
| `make scan-flush-tile` | Shift through both tile chains in Icarus |
| `make top-grt`, `make top-route` | Top clock tree, global route, then detailed route, the ECO, the threshold swap stage and GDS |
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
