# Static drop of one supply net split by layer and via level, from sign-off's IR run
# Run as: python3 scripts/ir_split.py NETWORK.sp SIGNOFF_IR_DIR NET OUT_STEM
import os
import re
import struct
import sys
import zlib

import numpy

network_file, signoff_ir, net, out_stem = sys.argv[1:5]
supply = 0.7


def fail(message):
    print(f"ir_split: {message}")
    print("IR SPLIT FAIL")
    sys.exit(1)


# Resistive network as written by write_pg_spice
node_index = {}
names = []
first, second, conductance = [], [], []
resistor = re.compile(r"^R\S+ (\S+) (\S+) R=(\S+)$")
with open(network_file) as stream:
    for line in stream:
        if not line.startswith("R"):
            continue
        match = resistor.match(line.strip())
        if not match:
            fail(f"unparsed resistor line: {line.strip()}")
        ends = []
        for name in match.group(1, 2):
            if name not in node_index:
                node_index[name] = len(names)
                names.append(name)
            ends.append(node_index[name])
        first.append(ends[0])
        second.append(ends[1])
        conductance.append(1.0 / float(match.group(3)))
if not names:
    fail(f"no resistor in {network_file}")
first = numpy.array(first)
second = numpy.array(second)
conductance = numpy.array(conductance)
count = len(names)

node_name = re.compile(r"^(ITermNode|BPinNode|Node)_(M[0-9])_(-?[0-9]+)_(-?[0-9]+)$")
layer = numpy.zeros(count, dtype=int)
x_nm = numpy.zeros(count)
y_nm = numpy.zeros(count)
for index, name in enumerate(names):
    match = node_name.match(name)
    if not match:
        fail(f"unparsed node name {name}")
    layer[index] = int(match.group(2)[1:])
    x_nm[index] = float(match.group(3))
    y_nm[index] = float(match.group(4))

# Instance power as sign-off set it, and each terminal's node and voltage
with open(f"{signoff_ir}/{net}.tcl") as stream:
    script = stream.read()
match = re.search(r"set ::so::watts \[list (.*?)\]\n", script, re.S)
if not match:
    fail(f"no instance power in {signoff_ir}/{net}.tcl")
items = re.findall(r'"([^"]*)"', match.group(1))
watts = {name.replace("\\", ""): float(value) for name, value in zip(items[0::2], items[1::2])}

sink = numpy.zeros(count)
terminals = []
with open(f"{signoff_ir}/{net}.voltage.csv") as stream:
    header = stream.readline()
    if not header.startswith("Instance,Terminal,Layer"):
        fail(f"unexpected header in {net}.voltage.csv: {header.strip()}")
    for line in stream:
        fields = line.strip().split(",")
        if len(fields) != 6:
            fail(f"unparsed line in {net}.voltage.csv: {line.strip()}")
        instance, terminal, pin_layer, x, y, voltage = fields
        key = f"ITermNode_{pin_layer}_{round(float(x) * 1000)}_{round(float(y) * 1000)}"
        if key not in node_index:
            fail(f"no network node {key} for {instance}/{terminal}")
        terminals.append((instance.replace("\\", ""), node_index[key], float(voltage)))
per_instance = {}
for instance, node, voltage in terminals:
    per_instance.setdefault(instance, []).append(node)
for instance, nodes in per_instance.items():
    for node in nodes:
        sink[node] += watts.get(instance, 0.0) / supply / len(nodes)
print(f"ir_split {net}: {count} nodes, {len(conductance)} resistors, {len(terminals)} terminals, "
      f"{sink.sum() * 1e3:.2f} mA drawn")

# Pin resistors of 1 mOhm join a terminal to its rail. They are merged into
# one node, because they would stall the solver.
parent = numpy.arange(count)


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


for a, b, g in zip(first, second, conductance):
    if g > 100.0:
        parent[root(a)] = root(b)
merged = numpy.array([root(index) for index in range(count)])
kept = conductance <= 100.0
solve_first = merged[first[kept]]
solve_second = merged[second[kept]]
solve_conductance = conductance[kept]
solve_sink = numpy.bincount(merged, sink, count)

# Drop from the M9 pins, which sign-off holds at the supply, by conjugate
# gradients with a diagonal preconditioner
source = layer == 9
source_merged = numpy.zeros(count, dtype=bool)
source_merged[merged[source]] = True
free = ~source_merged & (numpy.bincount(solve_first, minlength=count) + numpy.bincount(solve_second, minlength=count) > 0)
diagonal = numpy.bincount(solve_first, solve_conductance, count) + numpy.bincount(solve_second, solve_conductance, count)
diagonal[diagonal == 0.0] = 1.0


def laplacian(values):
    flow = solve_conductance * (values[solve_first] - values[solve_second])
    return numpy.bincount(solve_first, flow, count) - numpy.bincount(solve_second, flow, count)


def solve(drawn):
    values = numpy.zeros(count)
    residual = numpy.where(free, drawn - laplacian(values), 0.0)
    preconditioned = numpy.where(free, residual / diagonal, 0.0)
    direction = preconditioned.copy()
    product = residual @ preconditioned
    target = 1e-10 * numpy.linalg.norm(drawn)
    for step in range(20000):
        applied = numpy.where(free, laplacian(direction), 0.0)
        alpha = product / (direction @ applied)
        values += alpha * direction
        residual -= alpha * applied
        if numpy.linalg.norm(residual) < target:
            return values[merged], step + 1
        preconditioned = numpy.where(free, residual / diagonal, 0.0)
        new_product = residual @ preconditioned
        direction = preconditioned + new_product / product * direction
        product = new_product
    fail("the solver did not converge in 20000 steps")


drop, step = solve(solve_sink)

# The solution must give sign-off's terminal voltages. On the ground net
# the terminals rise above 0 V by their drop.
mismatch = max(abs(supply - drop[node] - voltage) if net == "VDD" else abs(drop[node] - voltage)
               for _, node, voltage in terminals)
print(f"ir_split {net}: solved in {step} steps, terminals within {mismatch * 1e6:.1f} uV of sign-off's")
if mismatch > 50e-6:
    fail(f"terminal voltages differ from sign-off's by {mismatch * 1e6:.1f} uV")

# Classes of resistor
stack_top = set()
for a, b in zip(first, second):
    if {layer[a], layer[b]} == {6, 7}:
        stack_top.add(a if layer[a] == 6 else b)
macro_pin = set()
for a, b in zip(first, second):
    if layer[a] == 4 and layer[b] == 4:
        macro_pin.update((a, b))


def resistor_class(a, b):
    low, high = sorted((layer[a], layer[b]))
    if names[a].startswith("ITermNode") or names[b].startswith("ITermNode"):
        return "cell and macro pins"
    if low == high:
        return {1: "M1 and M2 rails", 2: "M1 and M2 rails", 4: "macro M4 pins", 5: "M5 and M6 straps",
                6: "M5 and M6 straps", 8: "M8 straps", 9: "M9 straps"}.get(low, f"M{low}")
    if (low, high) == (1, 2):
        return "M1 and M2 rails"
    if (low, high) == (4, 5) and (a in macro_pin or b in macro_pin):
        return "macro M4 to M5 vias"
    if high <= 5:
        return "M2 to M5 stacks"
    if (low, high) == (5, 6):
        upper = a if layer[a] == 6 else b
        return "M5 to M8 stacks" if upper in stack_top else "M5 and M6 straps"
    if high <= 8:
        return "M5 to M8 stacks"
    return "M8 to M9 vias"


# Worst terminal, and each resistor's part of its drop. With a unit current
# drawn at that terminal alone, the drop there equals the sum over every
# resistor of its voltage in the real solution times its current in the
# unit one (Tellegen), so the parts add up exactly.
worst_instance, worst_node, worst_voltage = max(terminals, key=lambda item: drop[item[1]])
unit = numpy.zeros(count)
unit[merged[worst_node]] = 1.0
weight, _ = solve(unit)
parts = conductance * (drop[first] - drop[second]) * (weight[first] - weight[second])
shares = {}
for a, b, part in zip(first, second, parts):
    name = resistor_class(a, b)
    shares[name] = shares.get(name, 0.0) + part
total = drop[worst_node]
order = ["cell and macro pins", "M1 and M2 rails", "M2 to M5 stacks", "macro M4 pins", "macro M4 to M5 vias",
         "M5 and M6 straps", "M5 to M8 stacks", "M8 straps", "M8 to M9 vias", "M9 straps"]
lines = [f"{net}: worst terminal {worst_instance} at ({x_nm[worst_node] / 1000:.3f}, {y_nm[worst_node] / 1000:.3f}) um, "
         f"drop {total * 1e3:.2f} mV ({total / supply * 100:.3f}% of {supply} V)",
         f"{'Part':<22} {'mV':>7} {'share':>7}"]
for name in order + sorted(set(shares) - set(order)):
    if name in shares:
        lines.append(f"{name:<22} {shares[name] * 1e3:7.2f} {shares[name] / total * 100:6.1f}%")
lines.append(f"{'total':<22} {sum(shares.values()) * 1e3:7.2f} {sum(shares.values()) / total * 100:6.1f}%")
with open(f"{out_stem}.txt", "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))

# Drop map of the M1 and M2 rails: black at no drop, red at half the
# scale, yellow at the scale, which is the worst drop unless
# IR_SPLIT_SCALE_MV gives one, so that two maps can share it
scale = float(os.environ.get("IR_SPLIT_SCALE_MV", total * 1e3)) / 1e3
width = int(x_nm.max() / 1000 * 4) + 1
height = int(y_nm.max() / 1000 * 4) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
rails = layer <= 2
columns = (x_nm[rails] / 1000 * 4).astype(int)
rows = height - 1 - (y_nm[rails] / 1000 * 4).astype(int)
level = numpy.clip(drop[rails] / scale, 0.0, 1.0)
grid = numpy.zeros((height, width))
numpy.maximum.at(grid, (rows, columns), level)
image[..., 0] = (255 * numpy.clip(grid * 2, 0, 1)).astype(numpy.uint8)
image[..., 1] = (255 * numpy.clip(grid * 2 - 1, 0, 1)).astype(numpy.uint8)
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(f"{out_stem}.png", "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"ir_split {net}: {out_stem}.txt and {out_stem}.png written")
print("IR SPLIT DONE")
