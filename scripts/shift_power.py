#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import power_breakdown as breakdown  # noqa: E402
import scan_flush  # noqa: E402

FILL_MARGIN = 16        # shifts beyond the longest chain before the window opens
RANDOM_SEED = 2025
BENCH = "shift_power_bench"


class ShiftError(Exception):
    pass


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    if result.returncode != 0:
        tail = [line for line in Path(log).read_text().splitlines() if "STA-1212" not in line][-10:]
        raise ShiftError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def need_file(path, what):
    if not path or not Path(path).is_file():
        raise ShiftError(f"no {what} {path}")
    return Path(path).resolve()


# BENCH
# Every input that is not a clock, scan_en or held takes a fresh random value at each
# shift, or zero, and every scan input a fresh random bit.
def random_value(width):
    words = (width + 31) // 32
    return "{" + ", ".join(["$random(seed)"] * words) + "}" if words > 1 else "$random(seed)"


def write_bench(path, module, clocks, scan_enable, holds, random_inputs, fill, window, period_ns, vcd):
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]
    connections = []
    for port in module.ports:
        bounds = module.range.get(port)
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        kind = "wire" if module.direction[port] == "output" else "reg"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["  integer cycle;", f"  integer seed = {RANDOM_SEED};", f"  {module.name} dut (",
              ",\n".join(connections), "  );", "  initial begin"]
    changing = []
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        if port in clocks:
            lines.append(f"    {port} = 0;")
        elif port == scan_enable:
            lines.append(f"    {port} = 1;")
        elif port in holds:
            lines.append(f"    {port} = {holds[port]};")
        elif port.startswith("scan_in") or random_inputs:
            changing.append(port)
        else:
            lines.append(f"    {port} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {fill + window}; cycle = cycle + 1) begin")
    lines.append(f"      if (cycle == {fill}) begin")
    lines.append(f'        $dumpfile("{vcd}");')
    # The timer takes activity from the cells' own ports, so every level is dumped.
    lines.append("        $dumpvars(0, dut);")
    lines.append("      end")
    for port in changing:
        bounds = module.range.get(port)
        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        lines.append(f"      {port} = {random_value(width)};")
    lines.append(f"      #{period_ns / 2};")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{period_ns / 2};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("    end")
    lines += ['    $display("DONE");', "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


# Longest scan chain, as the scan flush traces it, so that the window opens on full chains
def longest_chain(modules, cells, top, scan_in, scan_out):
    flat = scan_flush.Flat()
    scan_flush.flatten(modules, cells, flat, top, "", {})
    ins = list(reversed(top.bits(scan_in)))
    outs = list(reversed(top.bits(scan_out)))
    graph = scan_flush.Graph(flat, cells, outs)
    longest = 0
    for scan_in_bit, scan_out_bit in zip(ins, outs):
        flops, _, problem = graph.trace(flat, scan_in_bit, scan_out_bit)
        if problem:
            raise ShiftError(f"scan chain from {scan_in_bit}: {problem}")
        longest = max(longest, len(flops))
    return len(ins), longest, len(graph.flops)


# ANNOTATION
# The lines of report_activity_annotation that count pins, by source
def annotated_share(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0].lower()] = int(fields[1])
    if "vcd" not in counts or not counts:
        raise ShiftError(f"{path} gives no count of pins annotated from the VCD")
    total = sum(counts.values())
    if total == 0:
        raise ShiftError(f"{path} counts no pin")
    return counts["vcd"], total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--spef", required=True, help="the level's extracted parasitics at the typical corner")
    parser.add_argument("--sdc", required=True, help="the level's shift-mode SDC")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file at the typical corner")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER,ODB,SPEF,SDC,NETLIST of a hardened block simulated by its netlist")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty file for the blocks' cells")
    parser.add_argument("--extra-model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--random-inputs", action="store_true", help="other inputs take random values")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--window", type=int, default=200, help="shifts measured")
    parser.add_argument("--vcd", help="activity from this VCD, in place of the shift simulation")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="pins annotated from the VCD, percent")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk"]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        # Inputs
        odb = need_file(arguments.odb, "database")
        spef = need_file(arguments.spef, "SPEF")
        sdc = need_file(arguments.sdc, "SDC")
        if not arguments.lib:
            raise ShiftError("no --lib given")
        libs = [need_file(lib, "Liberty file") for lib in arguments.lib]
        block_libs = [need_file(lib, "Liberty file") for lib in arguments.block_lib]
        extra_models = [need_file(model, "model") for model in arguments.extra_model]
        blocks = []
        for text in arguments.block:
            fields = text.split(",")
            if len(fields) != 5:
                raise ShiftError(f"--block {text}: expected MASTER,ODB,SPEF,SDC,NETLIST")
            blocks.append([fields[0]] + [need_file(path, f"{fields[0]} file") for path in fields[1:]])
        if blocks and not block_libs:
            raise ShiftError("a --block needs --block-lib")
        holds = dict(hold.split("=", 1) for hold in arguments.hold)

        # Netlist
        netlist = work / f"{arguments.level}.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / "write_netlist.log")
        netlists = [netlist] + [block[4] for block in blocks]
        models = sorted(Path(arguments.models).glob("asap7sc7p5t_*.v")) + [Path(arguments.models) / "empty.v"]
        if len(models) < 2 or not all(path.is_file() for path in models):
            raise ShiftError(f"no cell models in {arguments.models}")
        cells = scan_flush.read_cell_pins(models + extra_models)
        modules = scan_flush.parse_netlist(netlists)
        if arguments.level not in modules:
            raise ShiftError(f"no module {arguments.level} in {netlist}")
        top = modules[arguments.level]
        for port in [arguments.scan_enable, arguments.scan_in, arguments.scan_out] + clocks + list(holds):
            if port not in top.direction:
                raise ShiftError(f"{arguments.level} has no port {port}")
        block_instances = {block[0]: [instance.lstrip("\\") for cell, instance, _ in top.instances
                                      if cell == block[0]] for block in blocks}

        # Simulation
        if arguments.vcd:
            vcd = need_file(arguments.vcd, "VCD")
            chains = longest = flops = fill = simulation_seconds = None
        else:
            chains, longest, flops = longest_chain(modules, cells, top, arguments.scan_in, arguments.scan_out)
            fill = longest + FILL_MARGIN
            vcd = work / "shift.vcd"
            bench = work / f"{BENCH}.v"
            write_bench(bench, top, clocks, arguments.scan_enable, holds, arguments.random_inputs, fill,
                        arguments.window, arguments.period_ns, vcd)
            simulated = work / "netlist_models.v"
            text = "\n".join(path.read_text() for path in netlists)
            simulated.write_text(re.sub(r"(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text))
            executable = work / "shift_power.vvp"
            run(["iverilog", "-g2012", "-o", str(executable), "-s", BENCH, str(bench), str(simulated)]
                + [str(path) for path in models + extra_models], work / "compile.log")
            simulation_start = time.monotonic()
            run(["vvp", "-n", str(executable)], work / "simulate.log")
            simulation_seconds = time.monotonic() - simulation_start
            if "DONE" not in (work / "simulate.log").read_text().splitlines() or not vcd.is_file():
                raise ShiftError(f"simulation did not finish, see {work / 'simulate.log'}")

        # Power of the level, and of each block from its instances' activity
        sessions = [(arguments.level, odb, spef, sdc, libs, [f"{BENCH}/dut"])]
        for master, block_odb, block_spef, block_sdc, _ in blocks:
            if not block_instances[master]:
                raise ShiftError(f"no instance of {master} in {arguments.level}")
            sessions.append((master, block_odb, block_spef, block_sdc, block_libs,
                             [f"{BENCH}/dut/{instance}" for instance in block_instances[master]]))
        results = {}
        blocks_account = breakdown.Account("blocks", [block[0] for block in blocks])
        for name, session_odb, session_spef, session_sdc, session_libs, scopes in sessions:
            out = work / name
            out.mkdir(exist_ok=True)
            environment = dict(os.environ, SHIFT_LIBS=" ".join(map(str, session_libs)), SHIFT_ODB=str(session_odb),
                               SHIFT_SPEF=str(session_spef), SHIFT_SDC=str(session_sdc), SHIFT_VCD=str(vcd),
                               SHIFT_SCOPES=" ".join(scopes), SHIFT_OUT=str(out))
            log = work / f"{name}_sta.log"
            run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                 str(Path(__file__).with_name("shift_power.tcl"))], log, environment)
            if "SHIFT POWER WRITTEN" not in log.read_text():
                raise ShiftError(f"openroad stopped early, see {log}")
            cell_facts = breakdown.read_table(out / "cells.tsv", breakdown.CELL_COLUMNS)
            for scope in scopes:
                tag = scope.rsplit("/", 1)[-1]
                annotated, pins = annotated_share(out / f"{tag}.annotation")
                power = breakdown.read_table(out / f"{tag}.instances.tsv", breakdown.POWER_COLUMNS)
                account = breakdown.Account(tag if scope != f"{BENCH}/dut" else arguments.level,
                                            [block[0] for block in blocks])
                account.add(power, cell_facts, str(out / f"{tag}.instances.tsv"))
                account.check_sum()
                if scope != f"{BENCH}/dut":
                    blocks_account.add({f"{tag}/{key}": dict(row, instance=f"{tag}/{key}") for key, row in power.items()},
                                       {f"{tag}/{key}": row for key, row in cell_facts.items()},
                                       str(out / f"{tag}.instances.tsv"))
                report = (out / f"{tag}.power").read_text().rstrip()
                if "Total" not in report:
                    raise ShiftError(f"{out / f'{tag}.power'} has no total")
                results[scope] = (name, tag, annotated, pins, account, report)
    except (ShiftError, breakdown.BreakdownError, scan_flush.FlushError, OSError,
            subprocess.TimeoutExpired, ValueError) as error:
        print(f"shift power: {error}")
        print("SHIFT POWER FAIL")
        return 1

    # REPORT
    low = [(scope, annotated, pins) for scope, (_, _, annotated, pins, _, _) in results.items()
           if 100.0 * annotated / pins < arguments.min_annotated]
    level = results[f"{BENCH}/dut"][4]
    block_total = sum(result[4].table_total for scope, result in results.items() if scope != f"{BENCH}/dut")
    seconds = time.monotonic() - started
    print(f"{arguments.level}: shift mode, {', '.join(clocks)} at {1e3 / arguments.period_ns:.0f} MHz, "
          f"{arguments.scan_enable} = 1" + "".join(f", {port} = {value}" for port, value in holds.items()))
    if arguments.vcd:
        print(f"Activity from {vcd}")
    else:
        print(f"{chains} chains, {flops} scan flops, longest chain {longest}; {fill} shifts to fill, "
              f"then {arguments.window} shifts ({arguments.window * arguments.period_ns:.0f} ns) measured; "
              f"inputs {'random at each shift' if arguments.random_inputs else 'held at 0'}")
    print(f"Typical corner Liberty, SPEF {spef}, SDC {sdc}")
    if simulation_seconds is None:
        print(f"Simulation not run, whole run {seconds:.0f} s")
    else:
        print(f"Simulation {simulation_seconds:.0f} s, whole run {seconds:.0f} s")
    print()
    print(f"{'scope':<30}{'pins':>9}{'from VCD':>10}{'share':>8}{'clock':>9}{'seq':>9}{'comb':>9}"
          f"{'macro':>9}{'total':>10}")
    for scope, (_, tag, annotated, pins, account, _) in results.items():
        clock = account.total(lambda cls: cls.startswith("clock"))
        sequential = account.total(lambda cls: cls == "sequential")
        macro = account.total(lambda cls: cls.startswith("macros"))
        combinational = account.table_total - clock - sequential - macro
        print(f"{tag if scope != f'{BENCH}/dut' else arguments.level:<30}{pins:>9}{annotated:>10}"
              f"{100.0 * annotated / pins:>7.1f}%" + "".join(f"{value * 1e3:>9.3f}" for value in
                                                             (clock, sequential, combinational, macro))
              + f"{account.table_total * 1e3:>10.3f}")
    if low:
        for scope, annotated, pins in low:
            print(f"shift power: {scope}: {annotated} of {pins} pins annotated from the VCD "
                  f"({100.0 * annotated / pins:.1f}%, at least {arguments.min_annotated:.0f}% needed)")
        print("SHIFT POWER FAIL")
        return 1
    if blocks:
        tile_macros = level.total(lambda cls: cls == "macros: tiles")
        print(f"Total with the blocks by netlist: {(level.table_total - tile_macros + block_total) * 1e3:.3f} mW "
              f"({arguments.level} {level.table_total * 1e3:.3f} mW, of which its block macros' Liberty "
              f"{tile_macros * 1e3:.3f} mW is replaced by {block_total * 1e3:.3f} mW from their netlists)")
    print("Figures in mW. 'comb' is every cell that is not clock network, sequential or macro.")
    print()
    print(f"report_power of {arguments.level}")
    print(results[f"{BENCH}/dut"][5])
    print()
    print(f"{arguments.level} by class")
    print("\n".join(level.class_lines()))
    if blocks:
        print()
        print(f"Blocks by class, {len(results) - 1} instances together")
        print("\n".join(blocks_account.class_lines()))
    print("SHIFT POWER DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
