import os
import re
import sys

import odb

TARGET = 85.0

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"gated_share: cannot read database {sys.argv[1:]}")
    sys.exit(2)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if block is None:
    print(f"gated_share: {sys.argv[1]} holds no block")
    sys.exit(2)


def is_clock_gate(master):
    return master.getName().startswith("ICG")


# buffers and inverters a clock may pass on its way from a gate
def is_repeater(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master.getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def gated(clock_pin):
    net = clock_pin.getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return False
        master = source.getInst().getMaster()
        if is_clock_gate(master):
            return True
        if not is_repeater(master):
            return False
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


# flops are the sequential standard cells other than clock gates
flops = 0
behind_gate = 0
spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or not master.isSequential() or is_clock_gate(master):
        continue
    # spare flops (spare_*) have their clock tied low and clock nothing
    if inst.getName().startswith("spare_"):
        spares += 1
        continue
    clock_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
    if len(clock_pins) != 1:
        print(f"gated_share: {inst.getName()} ({master.getName()}) has {len(clock_pins)} clock pins")
        sys.exit(2)
    flops += 1
    if gated(clock_pins[0]):
        behind_gate += 1

if flops == 0:
    print(f"gated_share: no flops in {sys.argv[1]}")
    sys.exit(2)

share = 100.0 * behind_gate / flops
passed = share >= TARGET
print(f"gated_share {share:.1f}% ({behind_gate} of {flops} flops behind a clock gate), "
      f"target at least {TARGET:.0f}%: {'pass' if passed else 'MISS'}; {spares} spare flops left out")
sys.exit(0 if passed else 1)
