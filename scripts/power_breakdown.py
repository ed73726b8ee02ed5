#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_COLUMNS = ["instance", "master", "master_type", "register", "clock", "buffer"]
FIGURES = ["internal", "switching", "leakage", "liberty", "added", "total"]

# Classes in the order printed
CLASSES = [
    "clock: gates",
    "clock: tree buffers",
    "clock: tree loads",
    "clock: delay buffers (clock_delay)",
    "clock: split buffers (clock_split)",
    "clock: tile clock tree (tile_clock)",
    "clock: CTS delay buffers (delaybuf)",
    "clock: other",
    "sequential",
    "hold buffers",
    "port buffers",
    "other repair buffers",
    "combinational",
    "physical (tap, decap, fill)",
    "macros: tiles",
    "macros: SRAMs",
]

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR_NAME = re.compile(r"^([A-Za-z][A-Za-z_]*?)_?\d+(_\d+)?$")
INDEX = re.compile(r"\[\d+\]")
CTS_NET_PREFIX = re.compile(r"^clkbuf_(\d+_)+(_f_)?(?=[A-Za-z])")

# A row's total may differ from the sum of its parts only by rounding, which the timer
# does in single precision.
ROUNDING_W = 1e-12
ROUNDING_SHARE = 1e-6
SUM_TOLERANCE = 1e-6


class BreakdownError(Exception):
    pass


# TABLES
def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    unknown = [name for name in header if name not in columns]
    missing = [name for name in columns if name not in header]
    if unknown:
        raise BreakdownError(f"{path}: unknown column {', '.join(unknown)}")
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
        row = dict(zip(header, fields))
        if row["instance"] in rows:
            raise BreakdownError(f"{path} line {number}: instance {row['instance']} listed twice")
        rows[row["instance"]] = row
    if not rows:
        raise BreakdownError(f"{path} has no instance")
    return rows


def watts(row, column, where):
    try:
        value = float(row[column])
    except ValueError:
        raise BreakdownError(f"{where}: {column} of {row['instance']} is {row[column]!r}")
    if value != value or value < 0:
        raise BreakdownError(f"{where}: {column} of {row['instance']} is {value}")
    return value


def write_cells(odb, libs, sdc, out, log):
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_LIBS=" ".join(str(lib) for lib in libs),
                       POWER_SDC=str(sdc), POWER_CELLS=str(out))
    script = Path(__file__).with_name("power_cells.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    text = Path(log).read_text()
    if result.returncode != 0 or "CELLS WRITTEN" not in text:
        tail = "\n".join([line for line in text.splitlines() if "STA-1212" not in line][-8:])
        raise BreakdownError(f"openroad could not list the cells (exit {result.returncode}), see {log}:\n{tail}")


# CLASSES
def classify(row, cell, tile_masters):
    leaf = row["instance"].rsplit("/", 1)[-1]
    master = cell["master"]
    if cell["master_type"].startswith("BLOCK"):
        return "macros: tiles" if master in tile_masters else "macros: SRAMs"
    if PHYSICAL_MASTER.match(master) or cell["master_type"] in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        return "physical (tap, decap, fill)"
    if master.startswith("ICG"):
        return "clock: gates"
    if cell["register"] == "1":
        return "sequential"
    if cell["clock"] == "1":
        for prefix, name in (("clock_delay", "clock: delay buffers (clock_delay)"),
                             ("clock_split", "clock: split buffers (clock_split)"),
                             ("tile_clock", "clock: tile clock tree (tile_clock)"),
                             ("delaybuf", "clock: CTS delay buffers (delaybuf)"),
                             ("clkload", "clock: tree loads")):
            if leaf.startswith(prefix):
                return name
        return "clock: tree buffers" if cell["buffer"] == "1" else "clock: other"
    if cell["buffer"] == "1":
        match = REPAIR_NAME.match(leaf)
        if match and match.group(1) == "hold":
            return "hold buffers"
        if match and match.group(1) in ("input", "output"):
            return "port buffers"
        if match:
            return "other repair buffers"
    return "combinational"


# The unit of a cell: its module instance down to the given depth, with generate
# indices folded, or the macro's own instance. The clock tree builder names a buffer
# after the net that it drives (clkbuf_3_5__f_u_multiples/...), so such a buffer goes
# to the module of that net.
def unit_of(name, cls, depth, level):
    if cls.startswith("macros"):
        return name
    parts = name.split("/")[:-1]
    if not parts:
        return f"{level} own cells"
    parts[0] = CTS_NET_PREFIX.sub("", parts[0])
    return INDEX.sub("[*]", "/".join(parts[:depth]))


class Account:
    def __init__(self, level, tile_masters=(), depth=1):
        self.level = level
        self.tile_masters = set(tile_masters)
        self.depth = depth
        self.classes = {name: dict.fromkeys(FIGURES, 0.0) for name in CLASSES}
        self.counts = dict.fromkeys(CLASSES, 0)
        self.units = {}
        self.unit_counts = {}
        self.repair_prefixes = {}
        self.table_total = 0.0
        self.planned = 0.0
        self.instances = 0
        self.macros = []

    # Adds every row of a power table, each under its cell's facts
    def add(self, power, cells, where):
        only_power = sorted(set(power) - set(cells))
        only_cells = sorted(set(cells) - set(power))
        if only_power or only_cells:
            example = (only_power or only_cells)[0]
            raise BreakdownError(f"{len(only_power)} instances of {where} are not in the database and "
                                 f"{len(only_cells)} of the database not in the table (e.g. {example})")
        for name, row in power.items():
            internal = watts(row, "internal_w", where)
            switching = watts(row, "switching_w", where)
            leakage = watts(row, "leakage_w", where)
            total = watts(row, "total_w", where)
            liberty = internal + switching + leakage
            added = total - liberty
            if abs(added) <= max(ROUNDING_W, ROUNDING_SHARE * total):
                added = 0.0
            cls = classify(row, cells[name], self.tile_masters)
            if added and not cls.startswith("macros"):
                raise BreakdownError(f"{name}: total_w is {total:.4g} W but its parts add to {liberty:.4g} W")
            self.table_total += total
            self.instances += 1
            self.counts[cls] += 1
            figures = self.classes[cls]
            for key, value in zip(FIGURES, (internal, switching, leakage, liberty, added, total)):
                figures[key] += value
            unit = unit_of(name, cls, self.depth, self.level)
            if cls.startswith("macros"):
                self.macros.append((name, cells[name]["master"], cls, unit))
            self.units.setdefault(unit, {})
            self.units[unit][cls] = self.units[unit].get(cls, 0.0) + total
            self.unit_counts[unit] = self.unit_counts.get(unit, 0) + 1
            if cls == "other repair buffers":
                prefix = REPAIR_NAME.match(name.rsplit("/", 1)[-1]).group(1)
                self.repair_prefixes[prefix] = self.repair_prefixes.get(prefix, 0) + 1

    # Power that sign-off gives a macro beyond the table: its planned figure, or a
    # hardened block's own run
    def add_planned(self, watts_by_master):
        for name, master, cls, unit in self.macros:
            if master not in watts_by_master:
                continue
            watts = watts_by_master[master]
            self.classes[cls]["added"] += watts
            self.classes[cls]["total"] += watts
            self.units[unit][cls] += watts
            self.planned += watts

    def total(self, member=lambda cls: True):
        return sum(figures["total"] for cls, figures in self.classes.items() if member(cls))

    def check_sum(self):
        if abs(self.total() - self.planned - self.table_total) > SUM_TOLERANCE * self.table_total:
            raise BreakdownError(f"classes add to {(self.total() - self.planned) * 1e3:.4f} mW without the "
                                 f"planned macro power, the table to {self.table_total * 1e3:.4f} mW")

    def class_lines(self):
        keys = (("internal", 10), ("switching", 11), ("leakage", 10), ("liberty", 10), ("added", 9), ("total", 10))
        header = f"{'class':<38}{'cells':>8}" + "".join(f"{key:>{width}}" for key, width in keys) + f"{'share':>8}"
        lines = [header, "-" * len(header)]
        for cls in CLASSES:
            if self.counts[cls] == 0:
                continue
            figures = self.classes[cls]
            lines.append(f"{cls:<38}{self.counts[cls]:>8}"
                         + "".join(f"{figures[key] * 1e3:>{width}.3f}" for key, width in keys)
                         + f"{100 * figures['total'] / self.total():>7.1f}%")
        lines.append("-" * len(header))
        for name, member in (("clock network", lambda cls: cls.startswith("clock")),
                             ("repair buffers (hold, port, other)",
                              lambda cls: cls in ("hold buffers", "port buffers", "other repair buffers"))):
            cells = sum(self.counts[cls] for cls in CLASSES if member(cls))
            lines.append(f"{name:<38}{cells:>8}{'':>50}{self.total(member) * 1e3:>10.3f}"
                         f"{100 * self.total(member) / self.total():>7.1f}%")
        lines.append(f"{'total':<38}{self.instances:>8}"
                     + "".join(f"{sum(figures[key] for figures in self.classes.values()) * 1e3:>{width}.3f}"
                               for key, width in keys) + f"{100.0:>7.1f}%")
        if self.repair_prefixes:
            lines.append("Other repair buffers by name: "
                         + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(self.repair_prefixes.items())))
        return lines

    def unit_lines(self):
        header = f"{'unit':<40}{'cells':>8}" + "".join(f"{name:>9}" for name, _ in UNIT_GROUPS) + f"{'total':>10}"
        lines = [header, "-" * len(header)]
        for unit in sorted(self.units, key=lambda unit: -sum(self.units[unit].values())):
            values = self.units[unit]
            row = f"{unit:<40}{self.unit_counts[unit]:>8}"
            for _, member in UNIT_GROUPS:
                row += f"{sum(value for cls, value in values.items() if member(cls)) * 1e3:>9.3f}"
            lines.append(row + f"{sum(values.values()) * 1e3:>10.3f}")
        return lines


UNIT_GROUPS = [
    ("clock", lambda cls: cls.startswith("clock")),
    ("seq", lambda cls: cls == "sequential"),
    ("hold", lambda cls: cls == "hold buffers"),
    ("repair", lambda cls: cls in ("port buffers", "other repair buffers")),
    ("comb", lambda cls: cls == "combinational"),
    ("phys", lambda cls: cls.startswith("physical")),
    ("macro", lambda cls: cls.startswith("macros")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a signoff run")
    parser.add_argument("--odb", help="the level's final database")
    parser.add_argument("--sdc", help="function-mode SDC, for the clock network")
    parser.add_argument("--cells", help="cell table written earlier by power_cells.tcl, in place of the database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, for the timer")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tile-master", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--depth", type=int, default=1, help="module levels kept in a unit's name")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives a macro's planned power")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="MASTER=REPORT: report.json of a hardened block's own sign-off run")
    parser.add_argument("--work", help="folder for the cell table and its log")
    arguments = parser.parse_args()

    try:
        run = Path(arguments.run)
        power_table = run / "power" / "instances.tsv"
        power = read_table(power_table, POWER_COLUMNS)

        if arguments.cells:
            cells_path = Path(arguments.cells)
        else:
            for path in [arguments.odb, arguments.sdc] + arguments.lib:
                if not path or not Path(path).is_file():
                    raise BreakdownError(f"no file {path}")
            if not arguments.lib:
                raise BreakdownError("no --lib given")
            work = Path(arguments.work or tempfile.mkdtemp(prefix="power_breakdown_"))
            work.mkdir(parents=True, exist_ok=True)
            cells_path = work / f"{arguments.level}_cells.tsv"
            write_cells(arguments.odb, arguments.lib, arguments.sdc, cells_path,
                        work / f"{arguments.level}_cells.log")
        cells = read_table(cells_path, CELL_COLUMNS)

        account = Account(arguments.level, arguments.tile_master, arguments.depth)
        account.add(power, cells, str(power_table))
        account.check_sum()

        # Planned macro power, which sign-off adds outside the table
        planned = {}
        if arguments.limits:
            limits = tomllib.loads(Path(arguments.limits).read_text())
            for master, milliwatts in limits.get("power", {}).get("macro_mw", {}).items():
                planned[master] = float(milliwatts) * 1e-3
        for text in arguments.macro_report:
            master, _, path = text.partition("=")
            figures = json.loads(Path(path).read_text()).get("figures", {})
            if not isinstance(figures.get("power_mw"), (int, float)):
                raise BreakdownError(f"{path} gives no power_mw")
            planned[master] = figures["power_mw"] * 1e-3
        account.add_planned(planned)

        # The run's own figures
        report = run / "report.json"
        if not report.is_file():
            raise BreakdownError(f"no {report}, so the run has not finished")
        figures = json.loads(report.read_text()).get("figures", {})
        if not isinstance(figures.get("power_mw"), (int, float)):
            raise BreakdownError(f"{report} gives no power_mw")
        if abs(figures["power_mw"] - account.total() * 1e3) > 0.005 * figures["power_mw"]:
            raise BreakdownError(f"{report} gives {figures['power_mw']:.3f} mW, the table adds to "
                                 f"{account.table_total * 1e3:.3f} mW and the planned macro power to "
                                 f"{account.planned * 1e3:.3f} mW")
        report_line = "report.json: " + ", ".join(
            f"{key} {figures[key]:.3f}" for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                    "combinational_power_mw", "macro_power_mw")
            if isinstance(figures.get(key), (int, float)))
    except (BreakdownError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, ValueError,
            subprocess.TimeoutExpired) as error:
        print(f"power breakdown: {error}")
        print("POWER BREAKDOWN FAIL")
        return 1

    print(f"{arguments.level}: {account.instances} instances in {power_table}, "
          f"{account.table_total * 1e3:.3f} mW in the table, {account.planned * 1e3:.3f} mW planned macro power, "
          f"total {account.total() * 1e3:.3f} mW")
    print(report_line)
    print()
    print("\n".join(account.class_lines()))
    print("Figures in mW at the run's typical corner. 'liberty' is the table's power, 'added' the planned"
          " power that sign-off gives a macro beyond it (macro_mw of the limits, or a hardened block's own run).")
    print()
    print("\n".join(account.unit_lines()))
    print("POWER BREAKDOWN DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
