import os

import odb

# NETS TO ROUTE
# A signal net is routed again when its pins differ from the start's, when one of its
# cells is new, moved or resized, or when it has no wires. Every other net keeps its
# wires. A net with one terminal (an unread input port) has nothing to route.
env = os.environ


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def cells(block):
    return {inst.getName(): (inst.getLocation(), inst.getMaster().getName(), inst.getOrient())
            for inst in block.getInsts()}


def pins(net):
    return sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()) + \
        sorted(bterm.getName() for bterm in net.getBTerms())


start = read(env["ECO_START_ODB"])
current = read(env["ECO_NETS_ODB"])
start_cells = cells(start)
current_cells = cells(current)
changed_cells = {name for name, state in current_cells.items() if start_cells.get(name) != state}
start_pins = {net.getName(): pins(net) for net in start.getNets() if not net.isSpecial()}

touched = []
for net in current.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if (start_pins.get(name) != pins(net) or net.getWire() is None
            or any(iterm.getInst().getName() in changed_cells for iterm in net.getITerms())):
        if len(net.getITerms()) + len(net.getBTerms()) >= 2:
            touched.append(name)
with open(env["ECO_NETS_FILE"], "w") as stream:
    stream.write("\n".join(sorted(touched)) + "\n")
moved = [name for name in changed_cells if name in start_cells and start_cells[name][0] != current_cells[name][0]]
print(f"ECO nets: {len(touched)} nets to route, {len(changed_cells)} cells new, moved or resized "
      f"({len(moved)} start cells moved)")
