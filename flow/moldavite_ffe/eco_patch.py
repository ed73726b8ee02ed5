import glob
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Evaluator, Netlist, Prover, Sources, is_physical, netlist_from_block,
                         netlist_from_json, read_liberty_functions, register_name)

# FUNCTIONAL PATCH
# Compares the resynthesized netlist with the start database endpoint by endpoint and
# copies into the database the gates of every changed or new register's cone that the
# database does not already hold. A net of the database is reused where it is proved
# equal to the resynthesized one. The registers keep their names, so that the patched
# database and the resynthesized netlist can be compared register by register.
env = os.environ
work = env["ECO_WORK"]
os.makedirs(work, exist_ok=True)
report_lines = []


def note(text):
    print(f"ECO patch: {text}", flush=True)
    report_lines.append(text)


db = odb.dbDatabase.create()
odb.read_db(db, env["ECO_START_ODB"])
block = db.getChip().getBlock()
start = netlist_from_block(block)
patched = netlist_from_json(env["ECO_NEW_JSON"], "moldavite_ffe")
functions = read_liberty_functions(env["ECO_LIBS"].split())
note(f"{len(start.cells)} cells in the start database, {len(patched.cells)} in the resynthesized netlist")

MACROS = ("ffe_tile", "fakeram_256x128")
SCAN_FLOP = env.get("ECO_SCAN_FLOP", "SDFHx1_ASAP7_75t_L")
PREFIX = env.get("ECO_NAME_PREFIX", "eco_capture_stride")


# ENDPOINTS
# Register next states, clock gate enables, macro inputs and output ports. Scan paths
# are left out: the start's chains exist only there, and the flush covers them.
def endpoints(netlist):
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if master.startswith(("DFF", "SDF")):
            found[f"reg:{register_name(cell)}"] = (cell, "D", pins["D"][1])
        elif master.startswith("ICG"):
            found[f"icg:{cell}"] = (cell, "ENA", pins["ENA"][1])
        elif master in MACROS:
            for pin, (direction, net) in pins.items():
                if direction == "input" and "scan" not in pin:
                    found[f"in:{cell}:{pin}"] = (cell, pin, net)
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[f"port:{port}"] = ("port", port, net)
    return found


sources = Sources(20261223)
evaluators = {"start": Evaluator(start, functions, sources), "patched": Evaluator(patched, functions, sources)}
prover = Prover(evaluators, work)
start_ends = endpoints(start)
patched_ends = endpoints(patched)

# Clock gates that the tree step cloned (u_icg_0, u_icg_1, ...) share their original's
# enable.
counterpart = {}
for key in start_ends:
    base = re.sub(r"_[0-9]+$", "", key) if key.startswith("icg:") else key
    if key in patched_ends:
        counterpart[key] = key
    elif base in patched_ends:
        counterpart[key] = base
missing = sorted(set(start_ends) - set(counterpart))
if missing:
    raise RuntimeError(f"endpoints of the start that the resynthesized netlist lacks: {missing[:20]}")
added = sorted(set(patched_ends) - set(counterpart.values()))
changed = []
unproved = []
for key in sorted(counterpart):
    start_net = start_ends[key][2]
    patched_net = patched_ends[counterpart[key]][2]
    if start_net is None or patched_net is None:
        if start_net != patched_net:
            changed.append(key)
        continue
    if not (evaluators["start"].value(start_net) == evaluators["patched"].value(patched_net)).all():
        changed.append(key)
    elif any(part in key for part in ("u_regs.", "u_capture.", "u_ram_", "port:cfg_")):
        unproved.append(key)

# Equal signatures of the changed units' endpoints are proved, because an address
# decode is one in thousands of random patterns.
pairs = [("start", start_ends[key][2], "patched", patched_ends[counterpart[key]][2]) for key in unproved]
for key, equal in zip(unproved, prover.prove(pairs, "endpoints")):
    if not equal:
        changed.append(key)
note(f"{len(added)} new endpoints, {len(changed)} changed, {len(unproved)} of the changed units proved unchanged")
for key in added:
    note(f"new {key}")
for key in sorted(changed):
    note(f"changed {key}")
for key in changed + added:
    if not key.startswith(("reg:", "icg:", "in:")):
        raise RuntimeError(f"ECO patch: changed endpoint {key} is not a register, gate enable or macro input")

# CANDIDATE NETS
# Every net of the start database by signature, so that a resynthesized net can take an
# existing one of the same function.
by_signature = {}
for net in start.net_names:
    if net in start.drivers:
        signature = evaluators["start"].value(net).tobytes()
        by_signature.setdefault(signature, []).append(net)


def start_inst(cell):
    return block.findInst(start.original[cell])


start_flop_of = {}
for cell, (master, pins) in start.cells.items():
    if master.startswith(("DFF", "SDF")):
        start_flop_of[register_name(cell)] = cell


def driver_distance(net, target):
    driver = start.drivers.get(net)
    if target is None or driver is None or driver[0] != "cell":
        return 0
    inst = start_inst(driver[1])
    if inst is None:
        return 0
    x, y = inst.getLocation()
    return abs(x - target[0]) + abs(y - target[1])


# CONES
rejected = set()


def build_patch():
    plan = {"reuse": {}, "copy": {}, "flops": {}}

    def realize(net, target):
        if net in plan["reuse"] or net in plan["copy"]:
            return
        driver = patched.drivers.get(net)
        if driver is None:
            raise RuntimeError(f"resynthesized net {patched.net_names.get(net, net)} has no driver")
        if driver[0] == "const":
            plan["reuse"][net] = ("const", driver[1])
            return
        if driver[0] == "port":
            # Logic meets a port only behind the start's input buffer of that port (a
            # net of the port's signature that a cell drives), as sign-off's
            # port_buffers check asks; the port's own net is the last resort.
            port_net = start.ports[driver[1]][1]
            signature = evaluators["patched"].value(net).tobytes()
            buffered = [item for item in by_signature.get(signature, []) if item != port_net
                        and (item, net) not in rejected and start.drivers[item][0] == "cell"]
            best = min(buffered, key=lambda item: driver_distance(item, target)) if buffered else port_net
            plan["reuse"][net] = ("net", best)
            return
        _, cell, pin = driver
        master, pins = patched.cells[cell]
        if master.startswith(("DFF", "SDF")):
            name = register_name(cell)
            if not pin.startswith("QN"):
                raise RuntimeError(f"resynthesized register {cell} drives from {pin}")
            if name in start_flop_of:
                flop = start_flop_of[name]
                plan["reuse"][net] = ("net", start.cells[flop][1]["QN"][1])
            else:
                plan["reuse"][net] = ("flop", cell)
            return
        signature = evaluators["patched"].value(net).tobytes()
        candidates = [item for item in by_signature.get(signature, []) if (item, net) not in rejected]
        # A port's own net counts as at distance 0, so it would win over the input
        # buffer's net of the same signature (cfg_addr[2] to [5] in moldavite_ffe-eco-5,
        # which port_buffers failed): nets that a cell drives come first.
        driven = [item for item in candidates if start.drivers[item][0] == "cell"]
        if candidates:
            best = min(driven or candidates, key=lambda item: driver_distance(item, target))
            plan["reuse"][net] = ("net", best)
            return
        plan["copy"][net] = cell
        for input_pin, (direction, input_net) in pins.items():
            if direction == "input" and input_net is not None:
                realize(input_net, target)

    def copy_cost(net, seen):
        if net in seen:
            return 0
        seen.add(net)
        driver = patched.drivers.get(net)
        if driver is None or driver[0] != "cell" or patched.cells[driver[1]][0].startswith(("DFF", "SDF")):
            return 0
        signature = evaluators["patched"].value(net).tobytes()
        if any((item, net) not in rejected for item in by_signature.get(signature, [])):
            return 0
        pins = patched.cells[driver[1]][1]
        return 1 + sum(copy_cost(item, seen) for direction, item in pins.values() if direction == "input" and item)

    # A changed register whose new next state is its old one ORed with a term of the
    # resynthesized netlist gets that term alone, joined by an OR gate.
    def rectify(key, net):
        if not key.startswith("reg:") or key[4:] not in start_flop_of:
            return None
        start_net = start_ends[key][2]
        new_value = evaluators["patched"].value(net)
        old_value = evaluators["start"].value(start_net)
        if (old_value & ~new_value).any():
            return None
        difference = new_value & ~old_value
        cone = []
        stack = [net]
        seen = set()
        while stack and len(cone) < 20000:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cone.append(current)
            driver = patched.drivers.get(current)
            if driver and driver[0] == "cell" and not patched.cells[driver[1]][0].startswith(("DFF", "SDF")):
                stack.extend(item for direction, item in patched.cells[driver[1]][1].values() if direction == "input" and item)
        terms = []
        others = [item for item in patched.drivers if item != net and patched.drivers[item][0] == "cell"]
        for candidate in dict.fromkeys(cone[1:] + others):
            if (key, candidate) in rejected_terms:
                continue
            value = evaluators["patched"].value(candidate)
            if not (value & ~new_value).any() and not (difference & ~value).any():
                terms.append((copy_cost(candidate, set()), candidate))
        return min(terms)[1] if terms else None

    for key in changed + added:
        cell, pin, net = patched_ends[counterpart.get(key, key)]
        if key in changed:
            term = rectify(key, net)
            full = copy_cost(net, set())
            if term is not None and copy_cost(term, set()) + 1 < full:
                plan.setdefault("terms", {})[key] = term
                before = len(plan["copy"])
                realize(term, None)
                plan.setdefault("cost", {})[key] = len(plan["copy"]) - before + 1
                continue
        anchor = None
        if key.startswith("reg:"):
            name = key[4:]
            anchor = start_flop_of.get(name)
            if anchor is None:
                unit = name.split(".")[0]
                anchor = next((flop for reg, flop in sorted(start_flop_of.items()) if reg.startswith(unit + ".")), None)
            if name not in start_flop_of:
                plan["flops"][name] = cell
        target = start_inst(anchor).getLocation() if anchor and start_inst(anchor) else None
        before = len(plan["copy"])
        realize(net, target)
        plan.setdefault("cost", {})[key] = len(plan["copy"]) - before
    return plan


rejected_terms = set()
for attempt in range(20):
    plan = build_patch()
    pairs = [("start", item[1], "patched", net) for net, item in plan["reuse"].items() if item[0] == "net"
             and ((patched.drivers[net][0] == "cell" and not patched.cells[patched.drivers[net][1]][0].startswith(("DFF", "SDF")))
                  or (patched.drivers[net][0] == "port" and item[1] != start.ports[patched.drivers[net][1]][1]))]
    terms = sorted(plan.get("terms", {}).items())
    term_pairs = [("patched", patched_ends[counterpart[key]][2], "or", (start_ends[key][2], term)) for key, term in terms]
    results = prover.prove(pairs + term_pairs, f"reuse_{attempt}")
    failed = [(pair[1], pair[3]) for pair, equal in zip(pairs, results) if not equal]
    failed_terms = [(key, term) for (key, term), equal in zip(terms, results[len(pairs):]) if not equal]
    rejected_terms.update(failed_terms)
    note(f"round {attempt}: {len(plan['copy'])} gates to copy, {len(pairs)} nets reused, {len(failed)} of them not equal, "
         f"{len(terms)} registers joined by an OR term, {len(failed_terms)} of them not equal")
    if not failed and not failed_terms:
        for key, cost in sorted(plan["cost"].items(), key=lambda item: -item[1]):
            note(f"cone of {key}: {cost} gates copied")
        break
    rejected.update(failed)
else:
    raise RuntimeError("ECO patch: no proved patch after 20 rounds")

# APPLY
def master(name):
    found = db.findMaster(name)
    if found is None:
        raise RuntimeError(f"no master {name}")
    return found


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise RuntimeError(f"net {name} exists")
    return net


# Names in the database escape their brackets, as the start's registers do
# (u_capture/sample_count\[3\]$_SDFF_PN0_); with plain brackets the SPEF that the
# database writes named the new registers' pins so that the netlist's reader found none
# of them, and sign-off read 68 nets without parasitics.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def inst_name(cell):
    return escaped(cell.replace(".", "/", 1) if cell.split(".")[0] in ("u_capture", "u_regs") else cell)


created_nets = {}
created_cells = []
counter = 0


def patched_net(net):
    global counter
    item = plan["reuse"].get(net)
    if item is not None and item[0] == "net":
        return block.findNet(item[1])
    if item is not None and item[0] == "const":
        raise RuntimeError(f"constant input {item[1]} in the patch")
    if net not in created_nets:
        counter += 1
        created_nets[net] = new_net(f"{PREFIX}_net_{counter}")
    return created_nets[net]


for name, cell in sorted(plan["flops"].items()):
    inst = odb.dbInst_create(block, master(SCAN_FLOP), inst_name(cell))
    if inst is None:
        raise RuntimeError(f"instance {cell} exists")
    created_cells.append(inst)
    output = [net for net, item in plan["reuse"].items() if item == ("flop", cell)]
    inst.findITerm("QN").connect(patched_net(output[0]) if output else new_net(escaped(f"{PREFIX}_net_{name}")))

index = 0
for net, cell in sorted(plan["copy"].items()):
    index += 1
    cell_master, pins = patched.cells[cell]
    inst = odb.dbInst_create(block, master(cell_master), f"{PREFIX}_{index}")
    created_cells.append(inst)
    for pin, (direction, pin_net) in pins.items():
        if pin_net is not None:
            inst.findITerm(pin).connect(patched_net(pin_net))

# CLOCK, SCAN ENABLE AND CHAIN
# A new register takes the clock leaf and scan enable net of the nearest register of
# its clock that no clock gate feeds, and enters that register's chain right after it.
# Each chain takes at most its share of the new registers of its clock, plus one.
def clock_root(net, through_gates=False):
    while True:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if through_gates and name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        if not name.startswith(("BUF", "HB", "CKBUF")):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        net = inputs[0].getNet()


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def scan_ends(iterm):
    """The scan pins that a load reaches through buffers alone, or None if it reaches
    anything else."""
    inst = iterm.getInst()
    if iterm.getMTerm().getName() == "SI" or inst.getMaster().getName().startswith("DLL"):
        return [iterm]
    if not is_buffer(inst):
        return None
    output = [item for item in inst.getITerms() if item.isOutputSignal()][0].getNet()
    if output is None or output.getBTerms():
        return None
    found = []
    for load in output.getITerms():
        if load.isInputSignal():
            ends = scan_ends(load)
            if ends is None:
                return None
            found.extend(ends)
    return found


def chain_successor(net):
    """The load of a net that leads on along its chain, with the scan pin that it
    reaches."""
    found = []
    for load in net.getITerms():
        if load.isInputSignal():
            ends = scan_ends(load)
            if ends:
                found.append((load, ends))
    return found if len(found) == 1 and len(found[0][1]) == 1 else []


domain_of = {}
chain_of = {}
for port in [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]:
    net = port.getNet()
    position = 0
    while net is not None:
        successors = chain_successor(net)
        if not successors:
            break
        inst = successors[0][1][0].getInst()
        chain_of[inst.getName()] = port.getName()
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = output[0].getNet() if output else None
flops_by_domain = {}
chained_by_domain = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF") and inst.getName() in chain_of:
        root = clock_root(inst.findITerm("CLK").getNet())
        if root:
            flops_by_domain.setdefault(root, []).append(inst)
        root = clock_root(inst.findITerm("CLK").getNet(), through_gates=True)
        if root:
            chained_by_domain.setdefault(root, []).append(inst)

anchors = dict(pair.split("=", 1) for pair in env.get("ECO_ANCHORS", "").split())
new_registers = sorted(plan["flops"].items())
added_to_chain = {}
for name, cell in new_registers:
    inst = block.findInst(inst_name(cell))
    clock_bit = patched.cells[cell][1]["CLK"][1]
    domain = patched.drivers[clock_bit][1] if patched.drivers[clock_bit][0] == "port" else None
    if domain not in flops_by_domain:
        raise RuntimeError(f"register {cell} has no clock port of its own ({domain})")
    unit = name.split(".")[0]
    anchor_cell = next((flop for reg, flop in sorted(start_flop_of.items()) if reg.startswith(unit + ".")), None)
    sibling = name.replace("_stride", "_active").replace("_skip", "_active").replace("_running", "_active")
    anchor_cell = start_flop_of.get(re.sub(r"\[[0-9]+\]$", "", sibling), anchor_cell)
    stem = re.sub(r"\[[0-9]+\]$", "", name)
    if stem in anchors:
        anchor_cell = start_flop_of.get(anchors[stem], anchor_cell)
    if name.startswith("u_regs.capture_stride"):
        anchor_cell = start_flop_of.get(name.replace("capture_stride", "capture_read_address"), anchor_cell)
    if anchor_cell is None:
        raise RuntimeError(f"register {name} has no register of the start to be placed at")
    x, y = start_inst(anchor_cell).getLocation()
    inst.setLocation(x, y)
    def distance(flop):
        return abs(flop.getLocation()[0] - x) + abs(flop.getLocation()[1] - y)

    chains = sorted({chain_of[flop.getName()] for flop in chained_by_domain[domain]})
    share = -(-len([1 for other, other_cell in new_registers
                   if patched.drivers[patched.cells[other_cell][1]["CLK"][1]][1] == domain]) // len(chains)) + 1
    previous = min((flop for flop in chained_by_domain[domain] if added_to_chain.get(chain_of[flop.getName()], 0) < share
                    and len(chain_successor(flop.findITerm("QN").getNet())) == 1), key=distance)
    leaf = min(flops_by_domain[domain], key=distance)
    chain = chain_of[previous.getName()]
    added_to_chain[chain] = added_to_chain.get(chain, 0) + 1
    inst.findITerm("CLK").connect(leaf.findITerm("CLK").getNet())
    inst.findITerm("SE").connect(leaf.findITerm("SE").getNet())
    link = previous.findITerm("QN").getNet()
    successor = chain_successor(link)[0][0]
    successor.disconnect()
    successor.connect(inst.findITerm("QN").getNet())
    inst.findITerm("SI").connect(link)
    note(f"{inst.getName()} clocked from {domain} with {leaf.getName()}, after {previous.getName()} in chain {chain}")

rewired = []
terms = plan.get("terms", {})
for key in changed + added:
    cell, pin, net = patched_ends[counterpart.get(key, key)]
    if key in terms:
        start_cell, start_pin, start_net = start_ends[key]
        index += 1
        gate = odb.dbInst_create(block, master(env.get("ECO_OR_CELL", "OR2x2_ASAP7_75t_R")), f"{PREFIX}_{index}")
        created_cells.append(gate)
        gate.findITerm("A").connect(block.findNet(start_net))
        gate.findITerm("B").connect(patched_net(terms[key]))
        counter += 1
        joined = new_net(f"{PREFIX}_net_{counter}")
        gate.findITerm("Y").connect(joined)
        iterm = start_inst(start_cell).findITerm(start_pin)
        iterm.disconnect()
        iterm.connect(joined)
        rewired.append((start_inst(start_cell).getName(), start_pin, start_net))
        continue
    if key.startswith("reg:") and key[4:] in plan["flops"]:
        target = block.findInst(inst_name(cell))
        target.findITerm("D").connect(patched_net(net))
        continue
    start_cell, start_pin, _ = start_ends[key]
    inst = start_inst(start_cell)
    iterm = inst.findITerm(start_pin)
    old_net = iterm.getNet()
    iterm.disconnect()
    iterm.connect(patched_net(net))
    rewired.append((inst.getName(), start_pin, old_net.getName() if old_net else None))
note(f"{len(created_cells)} cells created ({len(plan['flops'])} registers), {len(rewired)} pins rewired")

# SWEEP
# The gates that fed only the rewired pins are removed, back from those pins, with
# their nets. Clock tree load cells, which drive nothing by design, are not reached.
removed = []
pending = [block.findNet(item[2]) for item in rewired if item[2]]
while pending:
    net = pending.pop()
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or is_physical(name) or name.startswith(("DFF", "SDF", "DLL", "ICG")):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(other.getBTerms() or any(iterm.isInputSignal() for iterm in other.getITerms()) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        removed.append((inst.getName(), name))
        odb.dbInst_destroy(inst)
        for other in outputs:
            if len(other.getITerms()) == 0:
                odb.dbNet_destroy(other)
        pending.extend(inputs)
note(f"{len(removed)} dead cells removed")

# START LOCATIONS
# Each new gate starts at the mean location of the cells that it connects, so that the
# legalizer moves it little.
located = {inst.getName() for inst in created_cells if inst.getMaster().getName() == SCAN_FLOP}
for round_index in range(4):
    for inst in created_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in ("SI", "SE", "CLK"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst != inst and (other_inst.isPlaced() or other_inst.getName() in located):
                    points.append(other_inst.getLocation())
        if points and not inst.getMaster().getName() == SCAN_FLOP:
            inst.setLocation(sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
            located.add(inst.getName())
for inst in created_cells:
    inst.setPlacementStatus("PLACED")
note(f"chains lengthened: {sorted(added_to_chain.items())}")

with open(os.path.join(work, "created.txt"), "w") as stream:
    for inst in created_cells:
        stream.write(inst.getName() + "\n")

with open(os.path.join(work, "patch.json"), "w") as stream:
    json.dump({"created": [inst.getName() for inst in created_cells],
               "registers": sorted(inst_name(cell) for cell in plan["flops"].values()),
               "rewired": rewired, "removed": removed}, stream, indent=1)
with open(env["ECO_PATCH_REPORT"], "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
odb.write_db(db, env["ECO_PATCH_ODB"])
