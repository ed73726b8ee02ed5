#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def lef_pins(path, macro):
    pins = {}
    inside = False
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[0] == "PIN":
            current = words[1]
            pins[current] = None
        elif inside and current and words[0] == "DIRECTION":
            pins[current] = words[1].lower()
        elif inside and current and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            del pins[current]
            current = None
        elif inside and current and words[:2] == ["END", current]:
            current = None
    if not inside:
        raise SystemExit(f"no MACRO {macro} in {path}")
    return pins


def netlist_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"no ports read for {module} in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("module")
    args = parser.parse_args()

    pins = lef_pins(args.lef, args.module)
    ports = netlist_ports(args.netlist, args.module)
    errors = []
    for name in sorted(set(ports) - set(pins)):
        errors.append(f"port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        errors.append(f"LEF pin {name} is not a port")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            errors.append(f"{name} is {pins[name]} in the LEF and {ports[name]} in the netlist")
    for line in errors[:20]:
        print(line)
    verdict = "FAIL" if errors else "PASS"
    print(f"View ports {verdict}: {args.module}, {len(ports)} ports, {len(pins)} signal pins, {len(errors)} differences")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
