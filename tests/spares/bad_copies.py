import os
import re
import sys

import odb

placed, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
cases = []


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, placed)
    return database, database.getChip().getBlock()


def write(database, label, expected, what):
    path = os.path.join(out, f"{label}.odb")
    odb.write_db(database, path)
    cases.append(f"{label}|{path}||{expected}")
    print(f"bad_copies: {what} in {label}.odb")


database, block = load()
islands = sorted({match.group(1) for match in (re.match(r"spare_(\d\d)_", inst.getName()) for inst in block.getInsts())
                  if match})
if len(islands) < 3:
    print(f"bad_copies: {len(islands)} spare islands in {placed}, at least 3 needed")
    sys.exit(1)
first = islands[0]
middle = islands[len(islands) // 2]

# one island removed with its tie nets
removed = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{middle}_")]
tie_nets = {iterm.getNet() for inst in removed for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None}
for inst in removed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
for net in tie_nets:
    if net.getITermCount() == 0:
        odb.dbNet.destroy(net)
write(database, "no_island", f"island {middle} missing", f"island {middle}'s {len(removed)} cells removed")

# every spare removed
database, block = load()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
for inst in spares:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
write(database, "no_spares", "no spare cells", f"all {len(spares)} spares removed")

# dont_touch refuses any edit of an instance, so each edit below lifts it and
# puts it back
database, block = load()
gate = block.findInst(f"spare_{first}_nand2_0")
gate.setDoNotTouch(False)
gate.findITerm("B").disconnect()
gate.setDoNotTouch(True)
write(database, "open_input", f"spare inputs open: 1 ({gate.getName()}/B)", f"{gate.getName()}/B left open")

database, block = load()
gate = block.findInst(f"spare_{first}_xor2")
gate.setDoNotTouch(False)
if not gate.swapMaster(database.findMaster("XOR2xp5_ASAP7_75t_R")):
    print(f"bad_copies: {gate.getName()} could not be swapped to XOR2xp5_ASAP7_75t_R")
    sys.exit(1)
gate.setDoNotTouch(True)
write(database, "rvt", f"{gate.getName()} is XOR2xp5_ASAP7_75t_R", f"{gate.getName()} swapped to its RVT twin")

database, block = load()
gate = block.findInst(f"spare_{first}_aoi21")
gate.setDoNotTouch(False)
write(database, "touch", f"dont_touch not set: 1 ({gate.getName()})", f"dont_touch cleared on {gate.getName()}")

# an input of the second island put on the first island's low tie net
database, block = load()
tie_net = block.findInst(f"spare_{first}_tielo").findITerm("L").getNet()
gate = block.findInst(f"spare_{islands[1]}_nand2_1")
gate.setDoNotTouch(False)
gate.findITerm("A").disconnect()
gate.findITerm("A").connect(tie_net)
gate.setDoNotTouch(True)
write(database, "tie_leak", f"tie net pins outside their island: 1 ({tie_net.getName()} of island {first} "
      f"at {gate.getName()}/A)", f"{gate.getName()}/A moved to {tie_net.getName()}")

# one inverter driving the other, as a metal-only patch would wire them
database, block = load()
driver = block.findInst(f"spare_{first}_inv_0")
load_gate = block.findInst(f"spare_{first}_inv_1")
net = odb.dbNet_create(block, f"spare_{first}_patch")
driver.setDoNotTouch(False)
load_gate.setDoNotTouch(False)
driver.findITerm("Y").connect(net)
load_gate.findITerm("A").disconnect()
load_gate.findITerm("A").connect(net)
write(database, "wired", f"unused spare outputs with a net: 1 ({driver.getName()}/Y on {net.getName()})",
      f"{driver.getName()}/Y wired to {load_gate.getName()}/A, both without dont_touch")
cases.append(f"wired_used|{os.path.join(out, 'wired.odb')}|{driver.getName()},{load_gate.getName()}|PASS")

with open(os.path.join(out, "cases.txt"), "w") as listing:
    listing.write("\n".join(cases) + "\n")
