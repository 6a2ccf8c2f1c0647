#!/usr/bin/env python3
# Lockstep harness of the RTL top and its final netlists, written for scripts/lockstep.sh
import argparse
import glob
import json
import os
import re
import sys


def fail(message):
    print(f"lockstep_harness: ERROR {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--site", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--invert", metavar="PORT", help="invert the partition netlist's output buffer of PORT")
parser.add_argument("--design", default="design.json", help="design JSON of the RTL, the bench and its runs")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)


def write(name, text):
    with open(os.path.join(arguments.out, name), "w") as file:
        file.write(text)
    return os.path.join(arguments.out, name)


# ports of a module header, as (direction, range, name)
def ports_of(text, module, header_only=False):
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        fail(f"no module {module}")
    body = text[start.start():text.index(");" if header_only else "endmodule", start.start())]
    found = re.findall(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]*\])?\s*([A-Za-z_]\w*)\s*[,;)]?", body, re.M)
    if not found:
        fail(f"no ports in module {module}")
    return [(direction, width or "", name) for direction, width, name in found]


# design files
try:
    design = json.loads(read(arguments.design))
    rtl_patterns = design["files"]
    bench_patterns = design["bench"]["files"]
    plusargs = design["bench"]["plusargs"]
    include_folders = design["bench"].get("inc", []) + design.get("inc", [])
except (ValueError, KeyError, TypeError) as error:
    fail(f"cannot parse {arguments.design} ({error})")


def expand(patterns):
    names = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no file matches {pattern} of {arguments.design}")
        names += found
    return names


rtl_files = expand(rtl_patterns)
bench_files = expand(bench_patterns)
rtl_top_files = [name for name in rtl_files if name.endswith("/top/mce_top.sv")]
if len(rtl_top_files) != 1:
    fail(f"the file list of {arguments.design} holds {len(rtl_top_files)} files top/mce_top.sv, not 1")
rtl_top_file = rtl_top_files[0]

# RTL side
# The RTL top becomes mce_top_rtl. Its partitions and macros keep their names.
rtl_top = read(rtl_top_file)
if not re.search(r"^module mce_top\b", rtl_top, re.M):
    fail(f"no module mce_top in {rtl_top_file}")
top_ports = ports_of(rtl_top, "mce_top", header_only=True)
rtl_copy = write("mce_top_rtl.sv", re.sub(r"^module mce_top\b", "module mce_top_rtl", rtl_top, count=1, flags=re.M))

# netlist side
# The final netlists become mce_top_final and mce_site_final, so that they
# sit beside the RTL modules of the same names.
top_netlist = read(arguments.top)
site_netlist = read(arguments.site)
if len(re.findall(r"^\s*module\s", top_netlist, re.M)) != 1 or not re.search(r"^\s*module mce_top\b", top_netlist, re.M):
    fail(f"{arguments.top} must hold exactly the module mce_top")
if len(re.findall(r"^\s*module\s", site_netlist, re.M)) != 1 or not re.search(r"^\s*module mce_site\b", site_netlist, re.M):
    fail(f"{arguments.site} must hold exactly the module mce_site")
site_ports = ports_of(site_netlist, "mce_site")
final_top_ports = {name for _, _, name in ports_of(top_netlist, "mce_top")}
if final_top_ports != {name for _, _, name in top_ports}:
    fail(f"the ports of {arguments.top} differ from those of {rtl_top_file}")

top_netlist = re.sub(r"^(\s*)module mce_top\b", r"\1module mce_top_final", top_netlist, count=1, flags=re.M)
top_netlist, partitions = re.subn(r"^(\s*)mce_site(\s+)(u_site\d)\b", r"\1mce_site_final\2\3", top_netlist, flags=re.M)
if partitions != 4:
    fail(f"{arguments.top} instantiates mce_site {partitions} times, not 4")
site_netlist = re.sub(r"^(\s*)module mce_site\b", r"\1module mce_site_final", site_netlist, count=1, flags=re.M)

# self-test
# The output buffer of one partition port becomes an inverter of the same
# size, which changes exactly one gate in the copy.
if arguments.invert:
    buffer = re.compile(r"^(\s*)BUF(x\w+?_ASAP7_75t_(?:R|L|SL))(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" +
                        re.escape(arguments.invert) + r"\)\);)", re.M)
    site_netlist, changed = buffer.subn(r"\1INV\2\3", site_netlist)
    if changed != 1:
        fail(f"no single output buffer drives {arguments.invert} in {arguments.site}")
top_copy = write("mce_top_final.v", top_netlist)
site_copy = write("mce_site_final.v", site_netlist)

# cell models
# The combinational cells are the platform's own models, read where they lie.
# Verilator updates a sequential UDP at once, so that a flop's new state
# races through to the next flop on the same edge. The flops are therefore
# written again here from the platform's models, with each flop UDP as a
# nonblocking process and the timing checks left out. The process holds the
# flop's true output (IQ in the Liberty files), so that a start from all zeros
# or all ones gives the netlist's registers the RTL's power-up state.
cell_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
combinational = []
for group in ["AO", "OA", "SIMPLE", "INVBUF"]:
    found = sorted(glob.glob(f"{cell_folder}/asap7sc7p5t_{group}_RVT_*.v"))
    if len(found) != 1:
        fail(f"expected one {group} model file in {cell_folder}, found {len(found)}")
    combinational += found
sequential = sorted(glob.glob(f"{cell_folder}/asap7sc7p5t_SEQ_RVT_*.v"))
if len(sequential) != 1:
    fail(f"expected one SEQ model file in {cell_folder}, found {len(sequential)}")

header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
models = {}
for path in combinational + sequential:
    text = read(path)
    for match in header.finditer(text):
        end = text.index("endmodule", match.end())
        models[match.group(1)] = (path in sequential, [port.strip() for port in match.group(2).split(",")],
                                  text[match.end():end])

used = set()
for text in (top_netlist, site_netlist):
    used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
missing = sorted(name for name in used if re.sub(r"_(L|SL)$", "_R", name) not in models)
if missing:
    fail("no platform model for " + " ".join(missing))


def flop(name, body):
    if "// Function" not in body or "// Timing" not in body:
        fail(f"{name} has no function or no timing part")
    declarations, function = body.split("// Function", 1)
    function = function.split("// Timing", 1)[0]
    lines = [line.rstrip() for line in declarations.strip("\n").splitlines() if line.strip()]
    for delayed in re.findall(r"\bdelayed_(\w+)\b", declarations):
        lines.append(f"\tassign delayed_{delayed} = {delayed};")
    for line in function.strip("\n").splitlines():
        primitive = re.match(r"\s*(altos_\w+)\s*\(([^)]*)\)\s*;", line)
        if not primitive:
            if line.strip():
                lines.append(line.rstrip())
            continue
        kind, pins = primitive.group(1), [pin.strip() for pin in primitive.group(2).split(",")]
        if kind.endswith("_err"):
            continue
        if not pins[0].endswith("IQN"):
            fail(f"{name} keeps {pins[0]} in its UDP, not the inverted state")
        state = f"{pins[0][:-1]}_state"
        if kind == "altos_dff":
            lines += [f"\treg {state};", f"\talways @(posedge {pins[2]}) {state} <= ~{pins[3]};"]
        elif kind == "altos_dff_sr_0":
            # The UDP's level rows also set the flop when reset is released
            # while set is still asserted. That case is left out, since one
            # of the two pins of every such flop here is tied off.
            clock, data, set_, reset = pins[2:6]
            lines += [f"\treg {state};",
                      f"\talways @(posedge {clock} or posedge {set_} or posedge {reset})",
                      f"\t\tif ({reset}) {state} <= 1'b1;",
                      f"\t\telse if ({set_}) {state} <= 1'b0;",
                      f"\t\telse {state} <= ~{data};"]
        else:
            fail(f"{name} uses {kind}, which has no nonblocking form here")
        lines.append(f"\tassign {pins[0]} = ~{state};")
    return lines


cells = [f"// Generated by scripts/lockstep_harness.py from the models in {cell_folder}", "`timescale 1ns/10ps"]
for name in sorted(used):
    twin = re.sub(r"_(L|SL)$", "_R", name)
    is_sequential, ports, body = models[twin]
    if name == twin and not is_sequential:
        continue
    if name == twin:
        cells += [f"module {name} ({', '.join(ports)});"] + flop(name, body) + ["endmodule"]
        continue
    declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
    cells += [f"module {name} ({', '.join(ports)});"] + [f"\t{line}" for line in declarations]
    cells += [f"\t{twin} twin ({', '.join(f'.{port}({port})' for port in ports)});", "endmodule"]
for twin in sorted({re.sub(r"_(L|SL)$", "_R", name) for name in used} - used):
    is_sequential, ports, body = models[twin]
    if is_sequential:
        cells += [f"module {twin} ({', '.join(ports)});"] + flop(twin, body) + ["endmodule"]
cell_copy = write("cells.v", "\n".join(cells) + "\n")

# harness
# The bench drives the wrapper, and the wrapper's outputs are the RTL's.
outputs = [(width, name) for direction, width, name in top_ports if direction == "output"]
lines = ["// Generated by scripts/lockstep_harness.py: the RTL top and the final netlists side by side",
         "module mce_top ("]
lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                        for direction, width, name in top_ports))
lines.append(");")
lines += [f"  logic {width + ' ' if width else ''}final_{name};" for width, name in outputs]
lines.append("  mce_top_rtl u_rtl (" + ", ".join(f".{name}({name})" for _, _, name in top_ports) + ");")
lines.append("  mce_top_final u_final (" + ", ".join(
    f".{name}({name if direction == 'input' else 'final_' + name})" for direction, _, name in top_ports) + ");")
lines.append("""
  longint differences = 0;
  longint core_edges = 0;
  longint host_edges = 0;
  longint idle_differences = 0;
  longint count [string];
  realtime first [string];

  task automatic compare(input string point, input logic [1535:0] rtl_value, input logic [1535:0] final_value);
    if (rtl_value !== final_value) begin
      differences++;
      if (!count.exists(point)) begin
        count[point] = 0;
        first[point] = $realtime;
        $display("LOCKSTEP: %s differs first at %0.3f ns: RTL %0h, final %0h", point, $realtime, rtl_value, final_value);
      end
      count[point]++;
    end
  endtask

  task automatic compare_all();""")

# top outputs
# The scan chains exist only in the netlist, so scan_out has no RTL partner.
# Data of the output stream mean nothing while tvalid is low, and the
# differences there are counted apart.
for width, name in outputs:
    if name == "scan_out":
        continue
    if name == "m_axis_tdata":
        lines += ["    if (m_axis_tvalid)",
                  f"      compare(\"{name}\", 1536'({name}), 1536'(final_{name}));",
                  f"    else if ({name} !== final_{name})",
                  "      idle_differences++;"]
        continue
    lines.append(f"    compare(\"{name}\", 1536'({name}), 1536'(final_{name}));")

# partition pins
# Every pin but the clocks and the scan pins, in both directions.
skipped = {"core_clk", "site_clk", "scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"}
partition_pins = [name for _, _, name in site_ports if name not in skipped]
for partition in range(4):
    for pin in partition_pins:
        lines.append(f"    compare(\"u_site{partition}/{pin}\", 1536'(u_rtl.u_site{partition}.{pin}), "
                     f"1536'(u_final.u_site{partition}.{pin}));")

# covariance SRAM pins
macros = re.findall(r"^\s*fakeram7_64x256\s+\\(u_cov_store\.g_sram\[(\d+)\]\.u_sram\.u_macro)\s", top_netlist, re.M)
if len(macros) != 6:
    fail(f"{arguments.top} holds {len(macros)} covariance SRAMs, not 6")
macro_pins = [name for _, _, name in ports_of(read("rtl/macros/fakeram7_64x256.v"), "fakeram7_64x256", header_only=True) if name != "clk"]
for instance, index in macros:
    for pin in macro_pins:
        lines.append(f"    compare(\"u_cov_store.g_sram[{index}]/{pin}\", "
                     f"1536'(u_rtl.u_cov_store.g_sram[{index}].u_sram.u_macro.{pin}), "
                     f"1536'(u_final.\\{instance} .{pin}));")

# sampling
# Both sides start from the same power-up state, and the bench's checks are
# armed on the fourth core_clk edge, so the comparison starts there too.
lines.append("""  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 4)
      compare_all();
  end

  always @(posedge hclk)
    if (core_edges > 4) begin
      host_edges++;
      compare_all();
    end

  final begin
    foreach (count[point])
      $display("LOCKSTEP: %s differs in %0d samples, first at %0.3f ns", point, count[point], first[point]);
    $display("LOCKSTEP: %0d differences over %0d core_clk and %0d hclk edges, %0d idle m_axis_tdata samples differ",
             differences, core_edges, host_edges, idle_differences);
  end

endmodule""")
harness = write("lockstep.sv", "\n".join(lines) + "\n")

# file list for Verilator
sources = [harness, top_copy, site_copy, cell_copy] + combinational + [rtl_copy]
sources += sorted(glob.glob("rtl/macros/*.v"))
sources += [name for name in rtl_files if name != rtl_top_file] + bench_files
write("sources.f", "\n".join(sources) + "\n")
write("plusargs.txt", "\n".join(plusargs) + "\n")

# include folders
# Only the folders of the bench's and the design's own files go on the search
# path, so that Verilator cannot resolve a module from another copy of the
# sources, such as the repository's beside a patched one.
folders = []
for name in bench_files + rtl_files:
    folder = os.path.dirname(name) or "."
    if folder not in folders:
        folders.append(folder)
folders += [folder for folder in include_folders if folder not in folders]
write("include.f", "".join(f"-I{folder}\n" for folder in folders))
compared = len(outputs) - 1 + 4 * len(partition_pins) + 6 * len(macro_pins)
print(f"lockstep_harness: {len(used)} cell types, {compared} points compared, "
      f"{len(partition_pins)} pins per partition, {len(macro_pins)} per covariance SRAM")
