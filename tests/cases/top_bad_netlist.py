#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def tile_bus(text, tile, port):
    block = re.search(rf"ffe_tile {tile} \((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"no instance {tile}")
    bus = re.search(rf"\.{port}\(\{{(.*?)\}}\)", block.group(1), re.S)
    if not bus:
        sys.exit(f"no bus {port} on {tile}")
    start = block.start(1) + bus.start(1)
    return start, bus.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()
    args.out.mkdir(parents=True, exist_ok=True)

    # FANOUT
    # Thirty digit-select pins of u_tile_1 joined to the net of bit 0 of u_tile_0, so
    # that one feeder net reaches 31 tile pins.
    _, bus_0 = tile_bus(text, "u_tile_0", "dig_sel")
    shared = [name.strip() for name in bus_0.split(",")][-1]
    start, bus_1 = tile_bus(text, "u_tile_1", "dig_sel")
    names = [name.strip() for name in bus_1.split(",")]
    # Escaped names end at white space, so a space goes before each comma
    rewired = " ,\n    ".join([shared] * 30 + names[30:]) + " "
    bad = text[:start] + rewired + text[start + len(bus_1):]
    (args.out / "bad_fanout.v").write_text(bad)
    print(f"30 dig_sel pins of u_tile_1 joined to {shared}")

    # CLOCK
    # The H-tree buffer above the tiles of the middle rows swapped for a BUFx2
    clock, count = re.subn(r"BUFx16f_ASAP7_75t_L tile_clock_h1 ", "BUFx2_ASAP7_75t_L tile_clock_h1 ", text)
    if count != 1:
        sys.exit("no buffer tile_clock_h1")
    (args.out / "bad_clock.v").write_text(clock)
    print("tile_clock_h1 swapped for a BUFx2")


if __name__ == "__main__":
    main()
