"""Instances of the design and mutant copies for the miter.

Each register of a copy drives an output X, and the copy's logic reads it
back through the input X.i. The mutant reads the design's register where the
two are to stay equal, and its own where they may part."""
import json
import sys

design_json, mutant_json, separate_list, output = sys.argv[1:5]


def ports(path, module):
    netlist = json.load(open(path))
    return {name: (port["direction"], len(port["bits"]))
            for name, port in netlist["modules"][module]["ports"].items()}


def wire(copy, name):
    return f"{copy}__{name.replace('.', '__')}"


design = ports(design_json, "ingress_design")
mutant = ports(mutant_json, "ingress_mutant")
if design != mutant:
    sys.exit("pair_copies: the two copies have different ports")

registers = [name for name, (direction, width) in design.items()
             if direction == "output" and design.get(name + ".i") == ("input", width)]
separate = [line.split("#")[0].strip() for line in open(separate_list)]
separate = [name for name in separate if name]
absent = [name for name in separate if name not in registers]
if absent:
    print(f"pair_copies: not registers of these copies, {', '.join(absent)}")
separate = [name for name in separate if name in registers]

inputs = {"macro_rdata": "read_data", "site_clk": "site_edge", "core_clk": "core_edge"}
lines = []

# Both copies take the same late choices of the synchronizer model from the
# miter's input, and the model's step registers follow every step.
offset = 0
for name, (direction, width) in design.items():
    if name.endswith("_late"):
        inputs[name] = f"late_choices[{offset + width - 1}:{offset}]"
        offset += width
    if name.endswith("_step"):
        inputs[name] = "1'b1"
if offset > 32:
    sys.exit(f"pair_copies: {offset} late choices, more than the miter's 32")

for copy, module in (("design", "ingress_design"), ("mutant", "ingress_mutant")):
    for name, (direction, width) in design.items():
        if direction == "output":
            lines.append(f"wire [{width - 1}:0] {wire(copy, name)};")
    connections = []
    for name, (direction, width) in design.items():
        if direction == "output":
            signal = wire(copy, name)
        elif name.endswith(".i") and name[:-2] in registers:
            register = name[:-2]
            owner = copy if register in separate else "design"
            signal = wire(owner, register)
        else:
            signal = inputs.get(name, name)
        connections.append(f"  .\\{name} ({signal})")
    lines.append(f"{module} {copy} (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

# Both copies power up in one state.
for name in registers:
    lines.append(f"always @* if ($initstate) assume ({wire('design', name)} == {wire('mutant', name)});")

# A shared register must take the same value in the mutant on every step.
lines.append("`ifndef REACH")
for name in registers:
    if name not in separate:
        lines.append(f"always @* assert ({wire('design', name)} == {wire('mutant', name)});")
lines.append("`endif")

with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")

bits = sum(design[name][1] for name in registers)
separate_bits = sum(design[name][1] for name in separate)
print(f"pair_copies: {len(registers)} registers, {bits} bits, "
      f"{len(separate)} of them with {separate_bits} bits separate in the mutant")
