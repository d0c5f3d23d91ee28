# Writes three damaged copies of a placed database, for the measurement scripts'
# failure tests (tests/measure/run.sh):
#   slvt.odb     every logic cell that has an SLVT twin swapped to it
#   ungated.odb  every flop's clock pin moved from its clock gate's net to the clock port's net
#   notch_wire.odb  a wire on M4 through the notch
# usage: openroad -python -no_init -exit tests/measure/bad_copies.py PLACED.odb OUT_DIR
import os
import sys

import odb

placed, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, placed)
    return database, database.getChip().getBlock()


database, block = load()
swapped = 0
spares = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    # spare cells are dont_touch (a swap stops the session) and slvt_share
    # leaves them out
    if inst.getName().startswith("spare_"):
        spares += 1
        continue
    if name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_R"):
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
odb.write_db(database, os.path.join(out, "slvt.odb"))
print(f"bad_copies: {swapped} cells swapped to SLVT in slvt.odb, {spares} spare cells left out")

database, block = load()
clock_net = block.findBTerm("clk").getNet()
moved = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.getName().startswith("ICG") or master.isBlock():
        continue
    # a spare flop's clock pin is tied low, not on a clock
    if inst.getName().startswith("spare_"):
        continue
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None and iterm.getNet() != clock_net:
            iterm.disconnect()
            iterm.connect(clock_net)
            moved += 1
odb.write_db(database, os.path.join(out, "ungated.odb"))
print(f"bad_copies: {moved} flop clock pins moved to the clock port in ungated.odb")

# a wire through the notch, for scripts/check_floorplan.py's wire check
database, block = load()
tech_layer = database.getTech().findLayer("M4")
net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech_layer, "ROUTED")
encoder.addPoint(180000, 90000)
encoder.addPoint(190000, 90000)
encoder.end()
odb.write_db(database, os.path.join(out, "notch_wire.odb"))
print(f"bad_copies: a wire on M4 through the notch for net {net.getName()} in notch_wire.odb")
