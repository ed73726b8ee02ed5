import os

import odb

# NEW CELLS OF AN ECO
# The logic cells of the ECO'd database whose names its start lacks, for the ECO's
# picture. Fill, taps and other physical-only cells are left out.
env = os.environ
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def logic_cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return {inst.getName() for inst in db.getChip().getBlock().getInsts()
            if not inst.getMaster().isFiller() and inst.getMaster().getType() not in PHYSICAL}


new = sorted(logic_cells(env["ECO_CELLS_ODB"]) - logic_cells(env["ECO_START_ODB"]))
if not new:
    raise SystemExit("ECO cells: the ECO'd database has no new logic cell")
with open(env["ECO_CELLS_FILE"], "w") as stream:
    stream.write("\n".join(new) + "\n")
print(f"ECO cells: {len(new)} new logic cells")
