# Moldavite-FFE

Moldavite-FFE is the feed-forward equalizer of one 53.125 GBd PAM4 receive lane. Every
core cycle it takes a word of 64 seven-bit ADC samples, filters each with a 9-tap FIR
whose coefficients are radix-4 Booth recoded, slices the results into 64 Gray-coded
symbols and error signs, and passes them on six cycles later. A capture unit records
256-word bursts in five SRAMs for firmware adaptation, and firmware configures the lane
through a request/acknowledge register port on its own clock. The block is built in
ASAP7 at 1.0 GHz as eight instances of the hardened tile `ffe_tile` and the top
`moldavite_ffe`.

![Routed top level, release-1.1k (releases 1.2 and 1.3 are this layout with the ECOs below)](doc/images/moldavite_ffe_routed.png)

**Status: release 1.3 (commit `6965780`) is the signed-off release: its release run
`release-1.3`, one `make -j 3 signoff` of that commit from a clean checkout, gives
SIGNOFF PASS on the tile (27 checks) and on the delivered top (30 checks)**
(`runs/release-1.3.rst`). Release 1.3 mends the reset flag: a `CLEAR_RESET_FLAG`
acknowledged in the last few `cfg_clk` cycles before `rst_n` rose, or just before a
short core reset, could clear the flag that the reset set. The core now ignores a clear
that reaches it in its first 24 cycles out of reset (`doc/spec.rst`, Crossings), and
the interface states the rule once (`doc/interface.rst`, Resets). The mend is a second
ECO, on release 1.2's final top: the RTL change and the testbench's new `reset_flag`
run are the patch set in `eco/reset_flag/`, applied after the capture stride's, and the
delivered top has its own sign-off configuration
(`signoff/moldavite_ffe_reset_flag.toml`, with a `[frozen]` table and its own goals).
The ECO added 31 cells (at most 100), removed the two gates of the replaced next state,
moved none of the start's cells and rerouted 45 nets (at most 500); the delivered top
reads +25.0 ps setup at SS and +4.3 ps hold at FF in sign-off, +12.8 and +4.3 ps in
flat timing, and `power_mw` 139.10 mW (at most 139.5). Latency (6 cycles) and
throughput (64 symbols a cycle) are unchanged. One mutant of the mend survives: a count
that starts at 8 gives a hold-off of 16 cycles, which the project's tests at the port
clocks do not tell from 24 in RTL simulation.

`make signoff` rebuilds the tile and release 1.1's top, runs the capture stride ECO on
that top and the reset flag ECO on its result, and signs off the tile and the reset
flag top, the one delivered. Release 1.1's top and the capture stride top are built
only as the starts of the ECOs: they are not delivered and `make signoff` does not
judge them. The capture stride's routes are written from records of the build that
routed them, so its top is release 1.2's, wire for wire (`runs/moldavite_ffe-eco-7.rst`).
Release 1.2's own sign-off configuration (`signoff/moldavite_ffe_capture_stride.toml`,
`designs/moldavite_ffe_capture_stride.json`) stays in the tree outside the build and
CI, and runs at commit `e861e7f`.

Release 1.2 (commit `e861e7f`, run `release-1.2`) added `CAPTURE_STRIDE` (0x020), with
which a capture of 256 records spans up to 65,536 valid words, as a functional ECO on
release 1.1's final top, as the specification asks for a late change: release 1.1's
RTL, testbench, model and scripts are unchanged, and the change is the patch set in
`eco/capture_stride/`. That ECO added 234 cells (at most 400), moved none of the
start's, and rerouted 400 nets (at most 1,000); its top read +29.2 ps setup at SS and
+5.2 ps hold at FF in sign-off, +12.8 and +5.2 ps in flat timing, and `power_mw` 139.09
mW (at most 139.5).

Releases 1.2 (commit `e861e7f`), 1.1 (commit `c16252c`, run `release-1.1k`) and 1.0
(commit `b1781aa`, run `release-1`) stay buildable from their commits; `release-1.2`
rebuilt release 1.1's tile and top with its figures exactly, and `release-1.3` rebuilt
the tile and release 1.1's top with the same lines and tile figures. Release 1.1 lowered power at the same
function, clock, outlines and limits: the top's `power_mw` fell from 149.19 to 139.05
mW, its clock network from 8.46 to 3.90 mW and the tile from 10.94 to 10.34 mW. Two of
its five power targets are missed and listed in `signoff/pending`: the top's own cells
(17.21 mW against 17.0; 17.25 mW after the capture stride ECO and 17.26 mW after the
reset flag ECO) and the hold cells (6,153 against
2,500). The frozen RTL is unchanged since commit `40244ea`.

![ECO of release 1.3: the nets it routed and its new cells, release-1.3](doc/images/moldavite_ffe_eco_reset_flag.png)
![Where release 1.3's new cells lie, release-1.3](doc/images/moldavite_ffe_eco_reset_flag_zoom.png)
![ECO of release 1.2: the nets it routed and its new cells, release-1.2](doc/images/moldavite_ffe_eco_capture_stride.png)
![Where most of release 1.2's new cells lie, release-1.2](doc/images/moldavite_ffe_eco_capture_stride_zoom.png)

The ECO's scripts use z3 (on this machine's PATH) for their proofs.

Release 1.1 changes the flow only: the tile's power recovery, the top's clock gates
driving their flops through BUFx4 leaves, a balance built from HB4xp67 delay cells
trimmed with BUFx2, the scan chains stitched again by clock leaf after the tree (with a
check that no data load moves), the input port nets held during every hold repair, an
ECO that repairs hold only where it is missed (under 5 ps) and keeps a 15 ps margin
there, 40 ps of hold uncertainty at the sample and scan-in ports' flops and 30 ps at
the SRAMs in the ECO, a slew mend after the ECO's reroute, a scan flush that gives the
flops a clock-to-output, the corrected power account with a breakdown by unit and class,
and shift power. `doc/release.rst` gives the account of every release.
`signoff/pending` lists what is open.

## Targets and results

Release 1.3's reset flag ECO targets (`release-1.3`, from the delivered top's sign-off
unless named):

| Figure | Release 1.2 (`release-1.2`) | ECO target | Release 1.3 (`release-1.3`) |
|---|---|---|---|
| Sign-off of the delivered top with the locked limits | SIGNOFF PASS (30 checks) | SIGNOFF PASS, with every project check and the scan flush | SIGNOFF PASS (30 checks); project checks, scan flush of 24 chains and four-state run PASS |
| `cells_moved` | 0 (its own ECO) | 0 | 0 |
| `cells_added` | 234 (its own ECO) | at most 100 | 31 (2 removed) |
| `nets_rerouted` | 400 (its own ECO) | at most 500 | 45 |
| Top setup at SS / hold at FF, sign-off | +29.2 / +5.2 ps | not negative | +25.0 / +4.3 ps |
| Top setup at SS / hold at FF, flat | +12.8 / +5.2 ps | not negative | +12.8 / +4.3 ps |
| Top `power_mw`, same workload | 139.09 mW | at most 139.5 mW | 139.10 mW |
| Latency and throughput | 6 cycles, 64 a cycle | unchanged | 6 cycles, 64 a cycle |
| Flat clock insertion / skew at SS | 528.8 / 80.0 ps | (at most 595 / 100 ps) | 528.8 / 80.0 ps |

Release 1.2's ECO targets (`release-1.2`, from the ECO'd top's sign-off unless named):

| Figure | Release 1.1 (`release-1.1k`) | ECO target | Release 1.2 (`release-1.2`) |
|---|---|---|---|
| Sign-off of the ECO'd top with the locked limits | n/a | SIGNOFF PASS, with every project check and the scan flush | SIGNOFF PASS (30 checks); project checks, scan flush of 24 chains and four-state run PASS |
| `cells_moved` | n/a | 0 | 0 |
| `cells_added` | n/a | at most 400 | 234 (11 removed) |
| `nets_rerouted` | n/a | at most 1,000 | 400 |
| Top setup at SS / hold at FF, sign-off | +20.7 / +4.0 ps | not negative | +29.2 / +5.2 ps |
| Top setup at SS / hold at FF, flat | +13.1 / +4.0 ps | not negative | +12.8 / +5.2 ps |
| Top `power_mw`, same workload | 139.05 mW | at most 139.5 mW | 139.09 mW |
| Latency and throughput | 6 cycles, 64 a cycle | unchanged | 6 cycles, 64 a cycle |
| Flat clock insertion / skew at SS | 526.5 / 79.8 ps | (at most 595 / 100 ps) | 528.8 / 80.0 ps |

Every figure names the run that made it (`runs/`). Tile figures come from its full
sign-off run unless the run says otherwise. Release 1.1's figures for the closure
targets, beside 1.0's:

| Target | Limit | 1.0 (`release-1`) | 1.1 (`release-1.1k`) |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | PASS (26 and 28 checks) | PASS (27 and 29 checks) |
| Tile setup at SS / hold at FF | not negative | +88.3 / +18.0 ps | +49.3 / +9.8 ps |
| Top setup at SS / hold at FF, sign-off | not negative | +30.5 / +4.5 ps | +20.7 / +4.0 ps |
| Top flat setup at SS / hold at FF | not negative | +21.7 / +4.2 ps | +13.1 / +4.0 ps |
| Clock insertion, flat, SS | at most 595 ps | 520.1 ps | 526.5 ps |
| Clock skew over every core flop, flat | at most 100 ps | 71.8 ps | 79.8 ps |
| Clock pin slew at TT | at most 60 ps | 47.6 ps | 44.7 ps |
| Top static IR drop | 2.5% | 1.52% / 1.73% | 1.70% |
| Top DRC on sign-off's windows | clean | 0 | 0 |
| SLVT share | at most 25% | 0% | 0% (21,071 and 38,676 cells) |
| Plain channels between tiles | at most 10 um | 9.87 um | 9.87 um |
| Feeder fanout | at most 24 loads | 2 | 2 |
| Scan flush, 24 top chains, and four-state run | pass | PASS | PASS |

The table below is release 1.0's, in full. With the 1.1 flow the tile's stage balance
reads 9.1 ps and its latest flop 196.9 ps (`release-1.1`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 64 symbols a cycle | 64 | top bench `workload`, in `release-1` |
| Latency, sample port to decision port | at most 10 cycles, equal for every symbol | 6 for every symbol | top bench `workload`, in `release-1` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (27 in the release run) | `release-1` |
| Tile setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | not negative | +88.3 ps | `release-1` |
| Tile hold at FF, 10 ps uncertainty | not negative | +18.0 ps | `release-1` |
| Tile control mutants | 70% | 9 of 9 | `release-1` |
| Tile stage balance at SS (routed, with parasitics) | within 120 ps | 59.9 ps | `release-1` |
| Clock insertion inside the tile at SS, 5% OCV | 220 ps (plan's share of 595 ps) | 203.7 ps latest flop | `release-1` |
| Tile outline | 4,690 to 4,790 um2 | 4,740.3 um2 | `release-1` |
| Tile utilization | 58% | 58.07% | `ffe_tile-route-2` |
| Tile static IR drop | 0.5% | 0.260% | `release-1` |
| Tile cells at first synthesis | nearest 24,000 with 7 to 11 taps | 22,767 at 9 taps | `ffe_tile-taps-1` |
| Top outline | 80,600 to 82,200 um2 | 81,401 um2 (201.744 by 403.488 um) | `release-1` |
| Top routing | no violation | 0 after detailed route and after the ECO's reroute | `release-1` |
| Top setup at SS and hold at FF | not negative | sign-off: setup +30.5 ps at SS, hold +4.5 ps at FF (`adc_data[336]` to `u_ingress/in_data[336]`; +12.6 ps at TT, +20.4 ps at SS) | `release-1` |
| Top setup and hold, flat over both netlists | not negative | setup +21.7 ps at SS, hold +4.2 ps at FF; PASS | `release-1` |
| Clock insertion, `clk` pin to any flop, 5% OCV, flat | at most 595 ps | 520.1 ps latest flop at SS | `release-1` |
| Clock skew over every core flop, tiles included, flat | at most 100 ps | 71.8 ps at SS | `release-1` |
| Fanout of digit-select and multiple registers after routing | at most 24 loads | at most 2 loads | `release-1` |
| Top static IR drop | 2.5% | VDD 1.52%, VSS 1.73% with 40 bumps a rail | `release-1` (sign-off) |
| Top DRC and LVS | clean | DRC pass on the windows that `signoff` draws; LVS 0 shorts, 0 opens of 44,167 nets | `release-1` (sign-off) |
| Top slew | at most 320 ps | no pin over at any corner | `release-1` (sign-off) |
| Clock pin slew at TT | at most 60 ps | 47.6 ps worst (`u_capture_handshake/u_ack_sync/stage[0]/CLK`) | `release-1` (sign-off) |
| SLVT share | at most 25% a level | tile 0% of 21,616 cells, top 0% of 42,698 cells | `release-1` |
| Plain channels between tiles | at most 10 um | 9.87 um | `release-1` |
| Scan flush, 24 top chains | every chain passes | SCAN FLUSH PASS | `release-1` |
| Top floorplan check (outline, macros, layers, chains and their tails) | pass | PASS | `release-1` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, 26 checks; top PASS, 28 checks; `--release` PASS on both (27 and 29 checks) | `release-1` |

Sign-off's DRC runs the kit's deck on a sample of the die's windows (173 of 861 at the
top in `release-1`), as `signoff` draws them, and treats its black-box
SRAMs by their LEF pins. It leaves out the markers of rules that stock blocks break
too (87,252 markers in 18 rules at the top), as the requirement allows for ASAP7.
Its LVS traces the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck) and
takes the tiles and SRAMs by their pins. The top's power counts each tile as a macro at
its own run's power, and each SRAM by its Liberty (2.82 mW) plus the 5 mW a macro that
the specification plans for the IR analysis, so power and IR drop are estimates. The
1.0 documents read 14.06 mW a tile at the top; that was a misreading of this account,
and a tile counts the same at both levels.

## Release 1.1 power targets

| Figure | 1.0 (`release-1`) | 1.1 target | 1.1 result | Run |
|---|---|---|---|---|
| Top `power_mw`, same workload, same SRAM account | 149.19 mW | at most 141 mW | 139.05 mW, met | `release-1.1k` |
| Top's own cells (`power_mw` less `macro_power_mw`) | 22.59 mW | at most 17.0 mW | 17.21 mW, missed (pending) | `release-1.1k` |
| Top `clock_power_mw` | 8.46 mW | at most 5.5 mW | 3.90 mW, met | `release-1.1k` |
| Hold buffers at the top (cells named `hold*`) | 9,156 | at most 2,500 | 6,153, missed (pending); 3,973 in a trial ECO with delay cells, which costs the sample ports setup | `release-1.1k`, `moldavite_ffe-power-2` |
| Tile `power_mw` | 10.94 mW | at most 10.4 mW | 10.34 mW, met | `release-1.1k` |
| Shift power at 100 MHz, whole block | 19.27 mW (`release-1-rebuild`) | measured | 17.24 mW on 1.1's databases | `release-1.1-shift-power` |

The top's power account in 1.0 is 87.51 mW for the eight tiles at their own run's
10.94 mW, 14.10 mW for the SRAMs by their Liberty, 25.00 mW for the 5 mW a SRAM that the
IR analysis plans, and 22.59 mW for the top's own cells (`make power-breakdown-top` on
`release-1-rebuild`). Of the last, the clock network took 8.46 mW and the 9,156 hold
buffers 1.90 mW. The goals of 1.1 stand in `signoff/moldavite_ffe.toml` and
`signoff/ffe_tile.toml`; the locked limits are unchanged.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `patch`, and z3 for the
ECOs' proofs. The test command is

    make ci

which CI runs through `.ci/run`. It checks the lock of the specification's limits,
runs the reference model's tests, the tile's unit test and the four-state run, runs
sign-off's design, bench, coverage and mutant checks on both levels, takes the tile
through global placement with the flow's own checks, a scan flush and the flush on a bad netlist, and runs
sign-off's early checks on both levels (the top on its synthesized netlist), and runs
the reset flag ECO's checks on its patched copy, which carries the capture stride's
patches too (`make eco-check`). The steps
run side by side with pinned thread counts, each with its log in `build/ci/`, and a
failed step stops only the steps that need its results. A clean clone with an empty
HOME passed all 8 steps in 21 minutes (1,238 s) at commit `b1781aa` on 5 pinned cores
beside the flow's runs, in 5.5 minutes at commit `646c919` (the 1.1 flow) beside the
single-threaded hold repair of `release-1.1`, in 6.5 minutes at commit `a9183d8`
beside the release run `release-1.1f`, in 6.5 minutes alone at commit `33ed6a9`, in 5.8 minutes at commit `8cce914` beside `release-1.1j`, and with the ECO's checks (9 steps) in 8.7 minutes at commit `b1fc3e1`, 11.2 minutes at commit `07e8f2b` 8.6 minutes at commit `94173bb`, each beside the ECO's runs, and in 21.4 minutes at commit `286cf76` (the reset flag ECO's checks) and 21.2 minutes at commit `b56b1ab`, each beside ECO routes, and in 18 minutes at commit `a3ba9b1` (the recorded routes) and 24 minutes at commit `76061d5`, each beside the capture stride's route, and in 20 minutes at commit `9f17d2f` alone.

    make -j 3 signoff

builds the tile and release 1.1's top from a clean checkout, with the top's ECO and
swap stage, runs the two functional ECOs in order, writes the hand-off views of the tile
and the delivered top, runs the project's checks and the scan flush on both, and runs
sign-off on both, adding each level's rows to `runs/signoff.csv`. Up to release 1.2 it
also signed off release 1.1's top. Run `release-1` did this once, uninterrupted, from a clean clone of `b1781aa` in 1 hour 44
minutes on 15 cores: the tile to SIGNOFF PASS in 26 minutes (detailed route 10 minutes
on 14 threads), the top's synthesis to GDS in 56 (detailed route 12 and the ECO's
reroute 13, each on 14 threads), checks, scan flush and views side by side in 6, and the
top's sign-off in 22. `TILE_ROUTE_CORES` and `TOP_ROUTE_CORES` (14) set the router's
threads, and nothing runs beside it. The stage stamps rebuild a stage only when the
content of its inputs changes. `make top-drt` stops a run after the top's detailed
route, so that it can be taken up again at the ECO.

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
| `make signoff` | The tile from a clean checkout to GDS with its checks and sign-off, release 1.1's top, the capture stride ECO and the reset flag ECO, and the delivered top's checks, views and sign-off |
| `make eco-sources`, `make eco-check` | The patched copy of the RTL, testbench and model with both patch sets (`eco/capture_stride/`, then `eco/reset_flag/`), and its model tests, four-state run and sign-off's RTL-level checks |
| `make eco-capture-stride`, `make eco` | The capture stride ECO on release 1.1's final top (`build/eco_capture_stride`); `make eco` then runs the reset flag ECO on its result: synthesis of the patched RTL, the patch and its placement, repair and route of the touched nets, finish and GDS in `build/eco_reset_flag` |
| `make eco-record-routes` | Records of an ECO build's routes in `eco/NAME/routes` (`ECO_NAME`, `ECO_RECORD_STEMS`), which later builds write in place of routing |
| `make eco-place`, `make eco-route`, `make eco-stages` | The reset flag ECO's stages alone, on a capture stride top already built |
| `make eco-checks`, `make eco-scan-flush`, `make eco-views`, `make eco-signoff` | The top's checks, scan flush, hand-off views and sign-off on the delivered top |
| `make eco-image` | The pictures of the ECO'd top in `doc/images/` (the nets that the ECO routed and its new cells highlighted) |
| `make power-breakdown-tile`, `make power-breakdown-top` | Each level's sign-off power by unit and class, with the cell count of each class (hold buffers among them) |
| `make shift-power-tile`, `make shift-power-top` | Power in scan shift at 100 MHz and TT, from a netlist simulation of random shifting |
| `make power-checks-bad`, `make scan-reorder-bad`, `make scan-flush-bad` | The power scripts, the top's scan reorder (a forked chain, mixed clocks, a moved data load) and the scan flush (a flop's scan enable tied low), each on a bad input, where it must fail; the reorder also on its own database, where it must pass |
| `make views`, `make views-bad` | Hand-off views of the tile and of release 1.1's top (GDS, LEF, Liberty by corner, netlists, SPEF by corner, SDC by mode) and the check of the LEF's pins against the netlist's ports; that check again on a LEF that lost a pin |

Run `release-1.3` did this once for release 1.3, from a fresh worktree of `6965780`, in
335 minutes on 15 cores (beside a 4-thread development run of the reset flag ECO at low
priority for its first 296 minutes): 39 for the tile to GDS, 145 for release 1.1's top
to GDS, 30 for the capture stride's stages with their recorded routes, 78 for the reset
flag ECO's stages (one route of 42 nets in two rounds of 39 and 28 minutes on 14
threads), and 43 for the delivered top's checks, views and sign-off run.
Run `release-1.2` did this once for release 1.2, from a fresh worktree of `e861e7f`, in
278 minutes on 15 cores (beside a 4-thread ECO run for its first 200 minutes): about 100
for release 1.1's two levels, 125 for the ECO's stages, whose five routes of a few nets
take 15 to 25 minutes each on the whole top, and 55 for the two top sign-off runs.
Run `release-1.1k` did it for release 1.1, from a clean clone of `c16252c`, in
98 minutes on 15 cores beside another run for its first half hour. After the top's
ECO and reroute, `eco_slew.tcl` checks slew at SS and, when a limit is missed, repairs
and routes the top again, which adds about 15 minutes a round (none were needed in
`release-1.1k`).

On the machine that ran the stopped release run of `7a471e2` (early on 2026-12-25) the
same stages ran about twice as slowly: that run took 47 minutes for the tile and 148 for release 1.1's top, and each
round of the capture stride's routes took over 40 minutes, since the router's first two
passes cover the whole die (about 2.4 CPU hours each on 8 threads) however few nets are
listed. It was stopped in the capture stride's first route, projected past eight hours
(`runs/moldavite_ffe-eco-7.rst`). The capture stride's routes are therefore kept as
records: `eco/capture_stride/routes/*.json.gz`, generated by `make eco-record-routes
ECO_NAME=capture_stride` from a build that routed them with release 1.2's settings,
hold the wires of every net that each route changed, with SHA-256 digests of the
route's input and output (placement, connectivity and every wire). Where a record
exists, the route writes those wires instead (`flow/moldavite_ffe/eco_wires.py`, about
a minute) and stops unless its input and result equal the recorded ones, so the
capture stride top is release 1.2's, wire for wire. `ECO_ROUTE_REPLAY=0` routes every
net as before. Every capture stride route that lists nets has its record in the tree:
the first route (402 nets changed), the route after the repair at SS (2) and the one
after the repair at FF (17); the last repair at SS routes nothing. With them, the
capture stride's stages ran from release 1.1's top in 31 minutes and gave a final top
equal to the routed build's in placement, connectivity, every wire and its extracted
SPEF (`runs/moldavite_ffe-eco-7.rst`).
Since release 1.3 the reset flag ECO's route has its record too
(`eco/reset_flag/routes/eco_route.json.gz`, 43 nets, generated by `make
eco-record-routes ECO_NAME=reset_flag` from `release-1.3`'s build); written again from
the capture stride's final top, it gave a final top equal to release 1.3's in placement,
connectivity, every wire, SPEF, netlist and GDS but for its dates, and the reset flag
stages took 21 minutes instead of 78 (`runs/moldavite_ffe-eco-9.rst`). Release 1.3's
own commit, `6965780`, routes it.

`build/` holds every result and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level and tile testbenches and the SRAM simulation model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS settings, floorplan, grid, scan and clock scripts by level |
| `scripts/` | The project's own checks (stage balance, floorplan, clock insertion, Vt share, flat timing and clock, feeder fanout, channels, scan flush) and power account (breakdown, shift power) |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Tile unit test and the project's own test inputs |
