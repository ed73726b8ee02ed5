# RECORDED ROUTES OF A RELEASED ECO
# A released ECO's top is rebuilt with the wires that its own route gave, so that the
# next ECO starts from exactly the released layout without routing its nets again.
#
#   ECO_WIRES_MODE=record: ECO_WIRES_IN is the database that a route of the ECO read and
#     ECO_WIRES_OUT the one it wrote. Every signal net whose wire differs between them is
#     written to ECO_WIRES_FILE (gzip text) as the decoder reads it, with a SHA-256 of each
#     database's placement and connectivity and of each net's raw wire.
#   ECO_WIRES_MODE=apply: ECO_WIRES_IN must have the recorded input's digest, ECO_WIRES_NETS
#     the recorded list of nets to route; the recorded nets' wires are written with the
#     wire encoder, the held nets lose their guides as in eco_route_nets.tcl, and the
#     result, ECO_WIRES_OUT, must have the recorded output's digests, net by net.
#
# Any difference stops with an error: a record applies only to the database it was
# made from. Run with openroad -python.
import gzip
import hashlib
import io
import json
import os
import sys

import odb

D = odb.dbWireDecoder


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"ECO wires: cannot read {path}")
    return db


def raw_digest(wire):
    if wire is None:
        return "none"
    h = hashlib.sha256()
    n = wire.length()
    h.update(",".join(str(wire.getData(i)) for i in range(n)).encode())
    h.update(bytes(wire.getOpcode(i) for i in range(n)))
    return h.hexdigest()


def layout_digest(block):
    """Placement, masters and connectivity of every instance, and the block's vias."""
    h = hashlib.sha256()
    for inst in block.getInsts():
        x, y = inst.getLocation()
        h.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} {inst.getPlacementStatus()}\n".encode())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            h.update(f" {iterm.getMTerm().getName()}={net.getName() if net else '-'}".encode())
    for via in block.getVias():
        h.update(f"via {via.getName()}\n".encode())
    return h.hexdigest()


def wires_digest(block):
    """Every signal net's raw wire."""
    h = hashlib.sha256()
    for net in signal_nets(block):
        h.update(f"{net.getName()} {raw_digest(net.getWire())}\n".encode())
    return h.hexdigest()


def signal_nets(block):
    return [net for net in block.getNets() if not net.isSpecial()]


def raw_rects(wire):
    """The deltas of each RECT entry, in order: the Python decoder cannot return them."""
    rects = []
    n = wire.length()
    for i in range(n):
        if wire.getOpcode(i) & 0x1F == 0x0E:
            if i + 3 >= n or any(wire.getOpcode(i + k) & 0x1F != 0x0B for k in (1, 2, 3)):
                raise SystemExit(f"ECO wires: RECT without its three operands in {wire.getNet().getName()}")
            rects.append([wire.getData(i + k) for k in range(4)])
    return rects


def decode(wire):
    events = []
    rects = raw_rects(wire)
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            events.append(["P", dec.getLayer().getName(), dec.getWireType()])
        elif op == D.JUNCTION:
            events.append(["J", dec.getJunctionValue(), dec.getWireType()])
        elif op == D.SHORT:
            events.append(["S", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()])
        elif op == D.VWIRE:
            events.append(["W", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()])
        elif op == D.RULE:
            events.append(["R", dec.getRule().getName()])
        elif op == D.POINT:
            x, y = dec.getPoint()
            events.append(["p", x, y, dec.getProperty(), 0])
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            events.append(["e", x, y, ext, dec.getProperty(), 0])
        elif op == D.VIA:
            events.append(["v", dec.getVia().getName(), 0])
        elif op == D.TECH_VIA:
            events.append(["t", dec.getTechVia().getName(), 0])
        elif op == D.RECT:
            if not rects:
                raise SystemExit(f"ECO wires: more RECT entries decoded than stored in {wire.getNet().getName()}")
            events.append(["r", *rects.pop(0)])
        elif op == D.ITERM:
            events.append(["i", dec.getITerm().getName()])
        elif op == D.BTERM:
            events.append(["b", dec.getBTerm().getName()])
        else:
            raise SystemExit(f"ECO wires: unknown opcode {op} in {wire.getNet().getName()}")
    return events


def encode(block, tech, net, events):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if not events:
        return
    wire = odb.dbWire_create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    i = 0
    while i < len(events):
        ev = events[i]
        kind = ev[0]
        rule = None
        if kind in "PJSW" and i + 1 < len(events) and events[i + 1][0] == "R":
            rule = block.findNonDefaultRule(events[i + 1][1])
            rule_layer = None
            if rule is None:
                raise SystemExit(f"ECO wires: no rule {events[i + 1][1]}")
        if kind == "P":
            layer = tech.findLayer(ev[1])
            if rule is None:
                enc.newPath(layer, ev[2])
            else:
                rule_layer = rule.getLayerRule(layer)
                enc.newPath(layer, ev[2], rule_layer)
        elif kind == "J":
            if rule is None:
                enc.newPath(ev[1], ev[2])
            else:
                raise SystemExit("ECO wires: junction with a rule is not handled")
        elif kind == "S":
            enc.newPathShort(ev[1], tech.findLayer(ev[2]), ev[3])
        elif kind == "W":
            enc.newPathVirtualWire(ev[1], tech.findLayer(ev[2]), ev[3])
        elif kind == "R":
            pass
        elif kind == "p":
            if ev[3]:
                enc.addPoint(ev[1], ev[2], ev[3])
            else:
                enc.addPoint(ev[1], ev[2])
        elif kind == "e":
            enc.addPoint(ev[1], ev[2], ev[3], ev[4])
        elif kind in "vt":
            if kind == "v":
                via = block.findVia(ev[1])
                if via is None:
                    raise SystemExit(f"ECO wires: no block via {ev[1]}")
                enc.addVia(via)
            else:
                via = tech.findVia(ev[1])
                if via is None:
                    raise SystemExit(f"ECO wires: no tech via {ev[1]}")
                enc.addTechVia(via)
        elif kind == "r":
            enc.addRect(*ev[1:5])
        elif kind == "i":
            iterm = block.findITerm(ev[1])
            if iterm is None:
                raise SystemExit(f"ECO wires: no pin {ev[1]}")
            enc.addITerm(iterm)
        elif kind == "b":
            enc.addBTerm(block.findBTerm(ev[1]))
        i += 1
    enc.end()


def record():
    a = load(os.environ["ECO_WIRES_IN"]).getChip().getBlock()
    b = load(os.environ["ECO_WIRES_OUT"]).getChip().getBlock()
    listed = [n for n in open(os.environ["ECO_WIRES_NETS"]).read().split("\n") if n]
    nets_b = {net.getName(): net for net in signal_nets(b)}
    changed = []
    for net in signal_nets(a):
        other = nets_b.pop(net.getName(), None)
        if other is None:
            raise SystemExit(f"ECO wires: {net.getName()} is not in the output")
        if raw_digest(net.getWire()) != raw_digest(other.getWire()):
            changed.append(other)
    if nets_b:
        raise SystemExit(f"ECO wires: the output has {len(nets_b)} nets more than the input")
    rec = {
        "input": layout_digest(a),
        "output": layout_digest(b),
        "input_wires": wires_digest(a),
        "output_wires": wires_digest(b),
        "listed": listed,
        "nets": [{"name": net.getName(), "raw": raw_digest(net.getWire()),
                  "events": decode(net.getWire()) if net.getWire() is not None else []}
                 for net in changed],
    }
    # No time or name in the gzip header, so that a record made again is the same file.
    with open(os.environ["ECO_WIRES_FILE"], "wb") as raw, \
            gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed, \
            io.TextIOWrapper(packed, encoding="utf-8") as stream:
        stream.write(f"# Generated by eco_wires.py (record) from {os.path.basename(os.environ['ECO_WIRES_IN'])} and "
                     f"{os.path.basename(os.environ['ECO_WIRES_OUT'])}: the wires that the route changed. Do not edit.\n")
        json.dump(rec, stream, separators=(",", ":"))
    print(f"ECO wires: {len(changed)} nets recorded, {len(listed)} listed")


def apply():
    db = load(os.environ["ECO_WIRES_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    with gzip.open(os.environ["ECO_WIRES_FILE"], "rt") as stream:
        stream.readline()
        rec = json.load(stream)
    listed = [n for n in open(os.environ["ECO_WIRES_NETS"]).read().split("\n") if n]
    if listed != rec["listed"]:
        raise SystemExit(f"ECO wires: the nets to route differ from the record's ({len(listed)} against {len(rec['listed'])})")
    if layout_digest(block) != rec["input"]:
        raise SystemExit("ECO wires: the input's placement or connectivity differs from the record's")
    if wires_digest(block) != rec["input_wires"]:
        raise SystemExit("ECO wires: the input's wires differ from the record's")
    names = set()
    for entry in rec["nets"]:
        net = block.findNet(entry["name"])
        if net is None or net.isSpecial():
            raise SystemExit(f"ECO wires: no signal net {entry['name']}")
        encode(block, tech, net, entry["events"])
        names.add(entry["name"])
    # eco_route_nets.tcl clears the guides of every held net.
    listed_set = set(listed)
    for net in signal_nets(block):
        if net.getName() not in listed_set:
            net.clearGuides()
    bad = [e["name"] for e in rec["nets"] if raw_digest(block.findNet(e["name"]).getWire()) != e["raw"]]
    if bad:
        raise SystemExit(f"ECO wires: {len(bad)} nets differ from the record after writing, first {bad[0]}")
    if layout_digest(block) != rec["output"]:
        raise SystemExit("ECO wires: the result's placement or connectivity differs from the record's output")
    if wires_digest(block) != rec["output_wires"]:
        raise SystemExit("ECO wires: the result's wires differ from the record's output")
    odb.write_db(db, os.environ["ECO_WIRES_OUT"])
    print(f"ECO wires: {len(names)} recorded nets written, {len(listed)} listed")


if __name__ == "__main__":
    mode = os.environ.get("ECO_WIRES_MODE")
    if mode == "record":
        record()
    elif mode == "apply":
        apply()
    else:
        raise SystemExit("ECO wires: set ECO_WIRES_MODE to record or apply")
