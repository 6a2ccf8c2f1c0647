"""Design and mutant instances of site_prb_avg for the PRB average miter.

Each register X of a copy drives an output X and is read back through the
input X.i. The mutant reads the design's register unless X is listed as
separate. Shared registers power up equal in both copies and are asserted
equal on every step; separate ones power up free in each copy for the
proof."""
import json
import re
import sys

design_json, mutant_json, separate_list, output = sys.argv[1:5]


def ports(path, module):
    netlist = json.load(open(path))
    return {name: (port["direction"], len(port["bits"]))
            for name, port in netlist["modules"][module]["ports"].items()}


def wire(copy, name):
    return f"{copy}__{re.sub(r'[^A-Za-z0-9_]', '_', name)}"


design = ports(design_json, "prb_avg_design")
mutant = ports(mutant_json, "prb_avg_mutant")
if design != mutant:
    sys.exit("pair_prb_avg: the two copies have different ports")

registers = [name for name, (direction, width) in design.items()
             if direction == "output" and design.get(name + ".i") == ("input", width)]
separate = [line.split("#")[0].strip() for line in open(separate_list)]
separate = [name for name in separate if name]
absent = [name for name in separate if name not in registers]
if absent:
    sys.exit(f"pair_prb_avg: not registers of these copies, {', '.join(absent)}")
shared = [name for name in registers if name not in separate]

lines = []
for copy, module in (("design", "prb_avg_design"), ("mutant", "prb_avg_mutant")):
    for name, (direction, width) in design.items():
        if direction == "output":
            lines.append(f"wire [{width - 1}:0] {wire(copy, name)};")
    connections = []
    for name, (direction, width) in design.items():
        if direction == "output":
            signal = wire(copy, name)
        elif name.endswith(".i") and name[:-2] in registers:
            register = name[:-2]
            signal = wire(copy if register in separate else "design", register)
        else:
            signal = name
        connections.append(f"  .\\{name} ({signal})")
    lines.append(f"{module} {copy} (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

for name in shared:
    lines.append(f"always @* if ($initstate) assume ({wire('design', name)} == {wire('mutant', name)});")

# The reach runs power up the separate registers equal as well, so that a
# difference between the copies comes from the mutation alone.
lines.append("`ifdef REACH")
for name in separate:
    lines.append(f"always @* if ($initstate) assume ({wire('design', name)} == {wire('mutant', name)});")
lines.append("`endif")

lines.append("`ifndef REACH")
for name in shared:
    lines.append(f"always @* assert ({wire('design', name)} == {wire('mutant', name)});")
lines.append("`endif")

with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")

bits = sum(design[name][1] for name in registers)
separate_bits = sum(design[name][1] for name in separate)
print(f"pair_prb_avg: {len(registers)} registers, {bits} bits, "
      f"{len(separate)} of them with {separate_bits} bits separate in the mutant")
