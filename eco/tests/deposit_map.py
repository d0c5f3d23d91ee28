import re
import sys

COUNTERS = 7
WIDTH = 32

if len(sys.argv) != 4:
    print("usage: deposit_map.py NETLIST CELLS_V OUT_SVH")
    sys.exit(2)
netlist_path, cells_path, out_path = sys.argv[1:]


def stop(message):
    print(f"deposit_map: {message}")
    sys.exit(1)


# counter flops keep the RTL register name, e.g. counters/counter[4].value[31]$_SDFF_PP0_
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\counters/counter\[(\d+)\]\.value\[(\d+)\]\S*)\s*\(", re.M)
flops = {}
for master, name, index, bit in instance_pattern.findall(open(netlist_path).read()):
    key = (int(index), int(bit))
    if key in flops:
        stop(f"two flops for counter {key[0]} bit {key[1]}: {flops[key][1]} and {name}")
    flops[key] = (master, name)
missing = [(index, bit) for index in range(COUNTERS) for bit in range(WIDTH) if (index, bit) not in flops]
if missing:
    stop(f"{len(missing)} of {COUNTERS * WIDTH} counter flops not found, the first counter {missing[0][0]} bit {missing[0][1]}")

# the state variable of each flop model, and whether the output inverts it
cells = open(cells_path).read()
state = {}
for master in sorted({master for master, name in flops.values()}):
    body = re.search(rf"^module {re.escape(master)}\(.*?^endmodule", cells, re.S | re.M)
    if body is None:
        stop(f"no model of {master} in {cells_path}")
    for output, variable, inverts in (("QN", "IQN", True), ("Q", "IQ", False)):
        if re.search(rf"^\s*reg {variable};", body.group(0), re.M) and \
                re.search(rf"^\s*assign {output} = {variable};", body.group(0), re.M):
            state[master] = (variable, inverts)
            break
    else:
        stop(f"the model of {master} has no state variable that drives its output directly")

lines = ["    case (index)"]
for index in range(COUNTERS):
    lines.append(f"      {index}: begin")
    for bit in range(WIDTH):
        master, name = flops[(index, bit)]
        variable, inverts = state[master]
        lines.append(f"        dut.{name} .{variable} <= {'!' if inverts else ''}value[{bit}];")
    lines.append("      end")
lines += ["      default: ;", "    endcase"]
open(out_path, "w").write("\n".join(lines) + "\n")
print(f"deposit_map: {len(flops)} counter flops ({', '.join(sorted(state))}) in {out_path}")
