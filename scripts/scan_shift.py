import argparse
import glob
import os
import random
import re
import subprocess
import sys

PATTERN_BITS = 96

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
parser.add_argument("netlist")
parser.add_argument("--top", default="kano_grd")
parser.add_argument("--liberty", nargs="*", help="cell Liberty files (default: the kit's TT views of L, R and SL cells)")
parser.add_argument("--model", nargs="*", default=["sim/fakeregfile_128x64.sv", "sim/fakeram_256x128.sv"])
parser.add_argument("--clock", nargs="*", default=["clk", "pclk"])
parser.add_argument("--enable", default="scan_en")
parser.add_argument("--out", default="build/scan_shift")
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def stop(message):
    print(f"scan_shift: {message}")
    sys.exit(2)


if arguments.liberty is None:
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    arguments.liberty = []
    for vt in ("L", "R", "SL"):
        for group in ("AO_211120", "INVBUF_220122", "OA_211120", "SEQ_220123", "SIMPLE_211120"):
            name, date = group.split("_")
            arguments.liberty += glob.glob(f"{nldm}/asap7sc7p5t_{name}_{vt}VT_TT_nldm_{date}.lib*")
for path in [arguments.netlist] + arguments.liberty + arguments.model:
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
if not arguments.liberty:
    stop("no Liberty files")

# netlist as OpenROAD writes it: ports, wires, assigns and cell instances
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(arguments.netlist).read(), flags=re.S)
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(){},.;=]|\S")
tokens = [token[1:] if token.startswith("\\") else token for token in token_pattern.findall(text)]

ports = {}
instances = []
aliases = {}
position = 0


def statement():
    global position
    try:
        end = tokens.index(";", position)
    except ValueError:
        stop(f"no end to the statement beginning '{' '.join(tokens[position:position + 6])}'")
    words = tokens[position:end]
    position = end + 1
    return words


while position < len(tokens):
    if tokens[position] == "endmodule":
        if position + 1 != len(tokens):
            stop("the netlist holds more than one module")
        break
    words = statement()
    keyword = words[0]
    if keyword == "module":
        if words[1] != arguments.top:
            stop(f"the netlist's module is {words[1]}, not {arguments.top}")
    elif keyword in ("input", "output", "inout"):
        width = 1
        names = words[1:]
        if names[0].startswith("["):
            high, low = (int(value) for value in names[0][1:-1].split(":"))
            width = high - low + 1
            names = names[1:]
        for name in names:
            if name != ",":
                ports[name] = (keyword, width)
    elif keyword == "wire":
        continue
    elif keyword == "assign" and len(words) == 4 and words[2] == "=":
        aliases[words[1]] = words[3]
    elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                stop(f"cannot parse the pins of {words[1]}")
            pin = words[index + 1]
            index += 3
            if words[index] == "{":
                close = words.index("}", index)
                bits = [word for word in words[index + 1:close] if word != ","]
                for bit, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = net
                index = close + 1
            elif words[index] != ")":
                pins[pin] = words[index]
                index += 1
            if words[index] != ")":
                stop(f"cannot parse pin {pin} of {words[1]}")
            index += 1
        instances.append((words[0], words[1], pins))
    else:
        stop(f"cannot parse the statement beginning '{' '.join(words[:6])}'")


def net_of(name):
    while name in aliases:
        name = aliases[name]
    return name


loads = {}
for number, (master, name, pins) in enumerate(instances):
    for pin, net in pins.items():
        loads.setdefault(net_of(net), []).append((number, pin))
output_ports = {net_of(f"{name}[{bit}]" if width > 1 else name): (name, bit)
                for name, (direction, width) in ports.items() if direction == "output" for bit in range(width)}


def is_scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


# repeaters pass the scan bit on; an inverter flips it
def repeater(master):
    if re.match(r"(BUF|HB)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


def next_stage(net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in output_ports and output_ports[net][0] == "scan_out":
            found.append(("port", output_ports[net][1], parity))
        for number, pin in loads.get(net, []):
            master, name, pins = instances[number]
            if pin == "SI" and is_scan_flop(master):
                found.append(("flop", number, parity))
            elif pin == "A" and repeater(master) is not None and "Y" in pins:
                stack.append((net_of(pins["Y"]), parity ^ repeater(master)))
    return found


if "scan_in" not in ports or "scan_out" not in ports:
    stop("the netlist has no scan_in or scan_out port")
chain_count = ports["scan_in"][1]
chains = []
broken = []
on_chains = set()
for chain in range(chain_count):
    start = f"scan_in[{chain}]" if chain_count > 1 else "scan_in"
    net = net_of(start)
    parity = 0
    length = 0
    while True:
        found = next_stage(net, parity)
        if len(found) != 1:
            where = instances[on_chain_last][1] if length else start
            broken.append(f"chain {chain} {'forks' if found else 'ends'} at {where} ({length} flops)")
            break
        kind, target, parity = found[0]
        if kind == "port":
            if target != chain:
                broken.append(f"chain {chain} reaches scan_out[{target}]")
                break
            if length:
                chains.append((chain, length, parity))
            else:
                broken.append(f"chain {chain} holds no flop")
            break
        if target in on_chains:
            broken.append(f"chain {chain} meets {instances[target][1]} a second time")
            break
        on_chains.add(target)
        on_chain_last = target
        length += 1
        net = net_of(instances[target][2].get("QN", ""))
        parity ^= 1

# spare flops (spare_*) are tied off and on no chain
spare_flops = {index for index, (master, name, pins) in enumerate(instances)
               if is_scan_flop(master) and name.startswith("spare_")}
scan_flops = sum(1 for master, name, pins in instances if is_scan_flop(master)) - len(spare_flops)
off_chains = scan_flops - len(on_chains - spare_flops)
if on_chains & spare_flops:
    broken.append(f"{len(on_chains & spare_flops)} spare flops on a chain")
print(f"scan_shift: {len(instances)} cells, {scan_flops} scan flops, {len(chains)} of {chain_count} chains traced, "
      f"{off_chains} scan flops on no chain, {len(spare_flops)} spare flops left out")
for chain, length, parity in chains:
    print(f"scan_shift: chain {chain}: {length} flops, scan_out {'inverts' if parity else 'follows'} scan_in")
for message in broken:
    print(f"scan_shift: MISS {message}")

if not chains:
    print(f"scan_shift 0 of {chain_count} chains traced, nothing to shift: MISS")
    sys.exit(1)

# testbench: every clock in phase at 10 ns, scan_en high, each chain fed its own pattern
os.makedirs(arguments.out, exist_ok=True)
cycles = max([length for chain, length, parity in chains], default=0) + PATTERN_BITS + 1
patterns = []
for chain in range(chain_count):
    generator = random.Random(chain)
    patterns.append([generator.getrandbits(1) for _ in range(PATTERN_BITS)])
connections = []
for name, (direction, width) in ports.items():
    if name in arguments.clock:
        connections.append(f".{name}(clock)")
    elif name in (arguments.enable, "scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif direction == "input":
        connections.append(f".{name}('0)")
    else:
        connections.append(f".{name}()")
for name in arguments.clock + [arguments.enable]:
    if name not in ports:
        stop(f"the netlist has no port {name}")
pattern_lines = "\n".join(
    f"    patterns[{chain}] = {PATTERN_BITS}'b{''.join(str(bit) for bit in reversed(patterns[chain]))};"
    for chain in range(chain_count))
testbench = f"""module scan_shift_tb;
  logic clock;
  logic {arguments.enable};
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  logic [{PATTERN_BITS - 1}:0] patterns [{chain_count}];

  {arguments.top} dut ({', '.join(connections)});

  initial begin
{pattern_lines}
    clock = 1'b0;
    {arguments.enable} = 1'b1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {chain_count}; chain++)
        scan_in[chain] = cycle < {PATTERN_BITS} ? patterns[chain][cycle] : 1'b0;
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $display("shift %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""
open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w").write(testbench)

# cell models from Liberty; it gives no function for the clock gate, so that one is written here
reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty)
cells = os.path.join(arguments.out, "cells.v")
result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
                        capture_output=True, text=True)
if result.returncode:
    stop(f"yosys could not read the Liberty files: {result.stderr.strip()[-300:]}")
gates = sorted({master for master, name, pins in instances if master.startswith("ICG")})
gate_models = "".join(f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""" for master in gates)
open(os.path.join(arguments.out, "clock_gates.sv"), "w").write(gate_models)

build = os.path.join(arguments.out, "obj")
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "--top-module", "scan_shift_tb", "--Mdir", build, "-j", str(arguments.jobs), "-o", "scan_shift",
           cells, os.path.join(arguments.out, "clock_gates.sv"), *arguments.model, arguments.netlist,
           os.path.join(arguments.out, "scan_shift_tb.sv")]
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode:
    stop(f"verilator failed: {result.stderr.strip()[-600:]}")
result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True)
if result.returncode:
    stop(f"the simulation failed: {result.stdout.strip()[-300:]} {result.stderr.strip()[-300:]}")

# scan_out after each rising edge; the bit fed before edge n leaves a chain of L flops after edge n + L - 1
shifted = {}
for line in result.stdout.splitlines():
    match = re.match(r"shift (\d+) ([01xz]+)$", line)
    if match:
        shifted[int(match.group(1))] = match.group(2)[::-1]
if len(shifted) != cycles:
    stop(f"the simulation printed {len(shifted)} of {cycles} cycles")

delivered = 0
for chain, length, parity in chains:
    wrong = [bit for bit in range(PATTERN_BITS)
             if shifted[bit + length - 1][chain] != str(patterns[chain][bit] ^ parity)]
    if wrong:
        print(f"scan_shift: MISS chain {chain} delivers {PATTERN_BITS - len(wrong)} of {PATTERN_BITS} pattern bits")
    else:
        delivered += 1

passed = delivered == chain_count and off_chains == 0 and not on_chains & spare_flops
print(f"scan_shift {delivered} of {chain_count} chains deliver the {PATTERN_BITS}-bit pattern, "
      f"{len(on_chains)} of {scan_flops} scan flops on chains: {'pass' if passed else 'MISS'}")
sys.exit(0 if passed else 1)
