import collections
import os
import re
import sys

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"hold_account: cannot read database {sys.argv[1:]}")
    sys.exit(2)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if block is None:
    print(f"hold_account: {sys.argv[1]} holds no block")
    sys.exit(2)


def stop(message):
    print(f"hold_account: {message}")
    sys.exit(2)


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def is_buffer(master):
    return re.match(r"(BUF|HB)", master.getName()) is not None and not master.isBlock()


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


MACRO_DATA = {"fakeregfile_128x64": {"wdata_in"}, "fakeram_256x128": {"wd_in"}}
MACRO_CONTROL = {"fakeregfile_128x64": {"raddr_in", "waddr_in", "ren_in", "wen_in", "wmask_in"},
                 "fakeram_256x128": {"addr_in", "ce_in", "we_in"}}
FLOP_PINS = {"D": "flop data", "SI": "scan inputs", "SE": "flop scan enables"}
GATE_PINS = {"ENA": "clock-gate enables", "SE": "clock-gate test enables"}
CLASSES = ["macro data", "macro address and control", "scan inputs", "flop data", "clock-gate enables",
           "output ports", "flop scan enables", "clock-gate test enables"]


# an endpoint's class, or None for a combinational cell
def endpoint_class(iterm):
    master = iterm.getInst().getMaster()
    pin = bus(iterm.getMTerm().getName())
    name = master.getName()
    if master.isBlock():
        if pin in MACRO_DATA.get(name, ()):
            return "macro data"
        if pin in MACRO_CONTROL.get(name, ()):
            return "macro address and control"
    elif name.startswith("ICG"):
        if pin in GATE_PINS:
            return GATE_PINS[pin]
    elif master.isSequential():
        if pin in FLOP_PINS:
            return FLOP_PINS[pin]
    elif outputs(iterm.getInst()):
        return None
    stop(f"cannot classify {iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({name})")


# repair_timing -hold names its buffers hold1, hold2 and on, inside the
# hierarchy of the pin it mends
hold_buffers = [inst for inst in block.getInsts() if re.search(r"(^|/)hold\d+$", inst.getName())]
if not hold_buffers:
    stop(f"no hold buffer (holdN) in {sys.argv[1]}")
masters = collections.Counter(inst.getMaster().getName() for inst in hold_buffers)
for inst in hold_buffers:
    if not is_buffer(inst.getMaster()) or len(inputs(inst)) != 1 or len(outputs(inst)) != 1:
        stop(f"{inst.getName()} is a {inst.getMaster().getName()}, not a buffer")

physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
logic = [inst for inst in block.getInsts()
         if inst.getMaster().isCore() and inst.getMaster().getType() not in physical
         and not inst.getMaster().getType().startswith("ENDCAP")]
# spare cells (spare_*) are tied off and carry no path
spares = sum(1 for inst in logic if inst.getName().startswith("spare_"))
cells = len(logic) - spares


# every sink of a hold buffer: at the end of its buffer chain, and the
# endpoints reached from there through combinational cells
def sinks(buffer):
    chain_end = set()
    endpoints = set()
    macro_pins = set()
    pending = [(outputs(buffer)[0].getNet(), True)]
    seen = set()
    while pending:
        net, in_chain = pending.pop()
        if net is None or (net.getId(), in_chain) in seen:
            continue
        seen.add((net.getId(), in_chain))
        for bterm in net.getBTerms():
            if bterm.getIoType() != "OUTPUT":
                stop(f"{buffer.getName()} reaches input port {bterm.getName()}")
            if in_chain:
                chain_end.add("output ports")
            endpoints.add("output ports")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            category = endpoint_class(iterm)
            if category is not None:
                if in_chain:
                    chain_end.add(category)
                endpoints.add(category)
                if category.startswith("macro"):
                    macro_pins.add((iterm.getInst().getName(), iterm.getMTerm().getName()))
                continue
            through_buffer = in_chain and is_buffer(iterm.getInst().getMaster())
            if in_chain and not through_buffer:
                chain_end.add("logic gate inputs")
            for output in outputs(iterm.getInst()):
                pending.append((output.getNet(), through_buffer))
    if not endpoints:
        stop(f"{buffer.getName()} reaches no register, macro or port")
    return chain_end, endpoints, macro_pins


def label(classes):
    return next(iter(classes)) if len(classes) == 1 else "mixed"


by_chain_end = collections.Counter()
by_endpoint = collections.Counter()
mixed_chain_end = collections.Counter()
mixed_endpoint = collections.Counter()
on_macro_alone = 0
on_macro_at_all = 0
macro_only = collections.Counter()
macro_shared = collections.Counter()
macro_inputs = collections.defaultdict(set)
for buffer in hold_buffers:
    chain_end, endpoints, macro_pins = sinks(buffer)
    by_chain_end[label(chain_end)] += 1
    by_endpoint[label(endpoints)] += 1
    if len(chain_end) > 1:
        mixed_chain_end[" + ".join(sorted(chain_end))] += 1
    if len(endpoints) > 1:
        mixed_endpoint[" + ".join(sorted(endpoints))] += 1
    macros = {inst for inst, _ in macro_pins}
    if macros:
        on_macro_at_all += 1
        if endpoints <= {"macro data", "macro address and control"}:
            on_macro_alone += 1
    for inst, pin in macro_pins:
        macro_inputs[inst].add(pin)
    for inst in macros:
        if endpoints <= {"macro data", "macro address and control"} and len(macros) == 1:
            macro_only[inst] += 1
        else:
            macro_shared[inst] += 1

total = len(hold_buffers)
inside = sum(1 for inst in hold_buffers if "/" in inst.getName())
print(f"hold_account {total} hold buffers, {total - inside} at the top and {inside} inside modules "
      f"({', '.join(f'{name} {count}' for name, count in masters.most_common())}), "
      f"{100.0 * total / cells:.1f}% of {cells} logic cells ({spares} spare cells left out)")


def share(count):
    return f"{count:5d} {100.0 * count / total:5.1f}%"


# a buffer whose sinks fall in more than one class counts once, as mixed
print(f"hold_account {'class':28s} {'chain end':>12s} {'endpoint':>12s}")
for name in CLASSES + ["logic gate inputs", "mixed"]:
    endpoint = share(by_endpoint[name]) if name != "logic gate inputs" else f"{'-':>12s}"
    print(f"hold_account {name:28s} {share(by_chain_end[name])} {endpoint}")
for name, count in mixed_chain_end.most_common():
    print(f"hold_account mixed at chain end, {name}: {count}")
for name, count in mixed_endpoint.most_common():
    print(f"hold_account mixed at endpoints, {name}: {count}")

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    live = sum(1 for iterm in inputs(inst)
               if iterm.getMTerm().getSigType() != "CLOCK" and iterm.getNet() is not None
               and not any(driver.getInst().getMaster().getName().startswith("TIE")
                           for driver in iterm.getNet().getITerms() if driver.isOutputSignal()))
    print(f"hold_account macro {name} ({inst.getMaster().getName()}): {macro_only[name]} buffers on its inputs alone, "
          f"{macro_shared[name]} with other endpoints, {len(macro_inputs[name])} of {live} live inputs reached")
print(f"hold_account macro inputs: {share(on_macro_alone).strip()} of hold buffers reach macro inputs alone, "
      f"{share(on_macro_at_all).strip()} reach one at all")
