#!/usr/bin/env python3
"""Bad input for the scan flush: a copy of a netlist in which one scan flop's scan enable
is tied low, so that in shift mode it loads its functional input instead of the bit
before it. The chain still traces as before, so only the shift simulation can see it.

Usage: scan_flush_bad.py NETLIST BAD_NETLIST
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = Path(sys.argv[1]).read_text()
    # The middle scan flop of the netlist, so that the fault lies inside a chain
    flops = list(re.finditer(r"\bSDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    if not flops:
        sys.exit("scan_flush_bad: no scan flop in the netlist")
    flop = flops[len(flops) // 2]
    body = flop.group(2)
    bad_body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    if count != 1:
        sys.exit(f"scan_flush_bad: {flop.group(1)} has {count} SE connections")
    start, end = flop.span(2)
    Path(sys.argv[2]).write_text(text[:start] + bad_body + text[end:])
    print(f"scan_flush_bad: SE of {flop.group(1)} tied low")


if __name__ == "__main__":
    main()
