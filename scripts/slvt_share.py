import collections
import os
import sys

import odb

TARGET = 25.0

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"slvt_share: cannot read database {sys.argv[1:]}")
    sys.exit(2)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if block is None:
    print(f"slvt_share: {sys.argv[1]} holds no block")
    sys.exit(2)

# fill, decap, tap and endcap cells carry no logic and come in every threshold, so they are left out
physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
thresholds = collections.Counter()
spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getType() in physical or master.getType().startswith("ENDCAP"):
        continue
    # spare cells (spare_*) are LVT by design and carry no logic until used
    if inst.getName().startswith("spare_"):
        spares += 1
        continue
    name = master.getName()
    for suffix in ("_ASAP7_75t_SL", "_ASAP7_75t_SRAM", "_ASAP7_75t_L", "_ASAP7_75t_R"):
        if name.endswith(suffix):
            thresholds[suffix.rsplit("_", 1)[1]] += 1
            break
    else:
        print(f"slvt_share: {inst.getName()} ({name}) is no ASAP7 standard cell")
        sys.exit(2)

cells = sum(thresholds.values())
if cells == 0:
    print(f"slvt_share: no standard cells in {sys.argv[1]}")
    sys.exit(2)

share = 100.0 * thresholds["SL"] / cells
passed = share <= TARGET
print(f"slvt_share {share:.1f}% ({thresholds['SL']} of {cells} logic cells; "
      f"L {thresholds['L']}, R {thresholds['R']}, SRAM {thresholds['SRAM']}), "
      f"target at most {TARGET:.0f}%: {'pass' if passed else 'MISS'}; {spares} spare cells left out")
sys.exit(0 if passed else 1)
