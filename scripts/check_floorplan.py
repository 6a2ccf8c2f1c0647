#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the plan and its flow settings.

Run from the project root:
  scripts/check_floorplan.py --level mce_site --config flow/mce_site/config.mk \
      --pins flow/pins/mce_site.pins --odb build/mce_site/3_3_place_gp.odb
  --legal     the placement is legal, so cells are held to the keep-outs too
  --selftest  also run every configuration in tests/cases/floorplan_bad, each
              of which must fail

Prints one line per finding and 'check_floorplan: PASS' or 'FAIL' last.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets from the specification, sections Levels and Floorplan, with the die
# sizes re-sized from the first synthesis.
PLAN = {
    "mce_site": {
        "top_layer": "M5",
        "utilization_pct": 54.0,
        "size_um": (100.1, 160.4),
    },
    "mce_top": {
        "top_layer": "M7",
        "utilization_pct": None,
        "size_um": (436.6, 227.9),
    },
}
SIZE_TOLERANCE = 0.05
KEEP_OUT_UM = 2.0
CHANNEL_MAX_UM = 12.0
STRIP_UM = 4.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Facts of the database, one per line, from a short OpenROAD session.
DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [format %.4f [expr {double($value) / $dbu}]] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  }
  set se -
  if {[string match SDFH* [$master getName]]} {
    set term [$inst findITerm SE]
    set net [$term getNet]
    set se [expr {$net eq "NULL" ? "open" : [$net getName]}]
  }
  puts "inst $kind [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $se"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "supply [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$bterm getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      set placed 1
    }
  }
  if {!$placed} {
    puts "pin [$bterm getName] - - - - -"
  }
}
"""


def read_config(path):
    """The 'export NAME = value' settings of a flow configuration, with those
    of each 'include FILE' (from the project root, or under $(PROJECT)) in its
    place."""
    settings = {}
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            name = included.group(1).replace("$(PROJECT)/", "")
            settings.update(read_config(ROOT / name))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def read_pin_list(path):
    """(edge, layer spec, port) per bit, in file order, as flow/scripts/pin_list.tcl reads it."""
    pins = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        edge, layer, port = line.split()
        match = re.match(r"^(.+)\[(\d+):(\d+)\]$", port)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                pins.append((edge, layer, f"{match.group(1)}[{bit}]"))
        else:
            pins.append((edge, layer, port))
    return pins


def read_database(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "dump.tcl"
        script.write_text(DUMP)
        environment = dict(os.environ, CHECK_ODB=str(odb))
        result = subprocess.run(
            ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(script)],
            capture_output=True, text=True, env=environment, timeout=600)
    if result.returncode != 0:
        raise RuntimeError(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    facts = {"insts": [], "pins": {}, "supplies": set(), "rows": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("die", "core"):
            facts[words[0]] = tuple(float(value) for value in words[1:5])
        elif words[0] == "inst":
            kind, name, master, orient, status = words[1:6]
            box = tuple(float(value) for value in words[6:10])
            facts["insts"].append({"kind": kind, "name": name, "master": master, "orient": orient,
                                   "status": status, "box": box, "se": words[10]})
        elif words[0] == "pin":
            name, layer = words[1], words[2]
            box = None if layer == "-" else tuple(float(value) for value in words[3:7])
            facts["pins"][name] = (layer, box)
        elif words[0] == "row":
            facts["rows"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "supply":
            facts["supplies"].add((words[1], words[2]))
    if "die" not in facts:
        raise RuntimeError(f"no die area read from {odb}")
    return facts


def box_gap(first, second):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Check:
    def __init__(self):
        self.failed = []

    @property
    def failures(self):
        return len(self.failed)

    def expect(self, condition, text):
        if condition:
            print(f"ok    {text}")
        else:
            print(f"FAIL  {text}")
            self.failed.append(text)
        return condition


def check_settings(check, level, settings):
    plan = PLAN[level]
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == plan["top_layer"],
                 f"MAX_ROUTING_LAYER is {top or 'unset'}, the plan routes {level} to {plan['top_layer']}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is M2")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(name, "")
        check.expect(value != "" and abs(float(value) - KEEP_OUT_UM) < 1e-6,
                     f"{name} is {value or 'unset'}, the keep-out is {KEEP_OUT_UM} um")
    check.expect(settings.get("CORNER") == "WC", "synthesis maps at the slow corner (CORNER = WC)")
    check.expect(settings.get("CORNERS", "").split() == ["slow", "fast"], "CORNERS = slow fast")
    vts = settings.get("ASAP7_USE_VT", "").split()
    check.expect(vts[:1] == ["RVT"] and "SLVT" not in vts[:2],
                 f"ASAP7_USE_VT {' '.join(vts) or 'unset'} starts with RVT and LVT")


def check_size(check, level, settings, facts):
    die = facts["die"]
    configured = [float(value) for value in settings.get("DIE_AREA", "").split()]
    check.expect(len(configured) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(configured, die)),
                 f"die {' '.join(f'{value:g}' for value in die)} as DIE_AREA sets it")
    width, height = die[2] - die[0], die[3] - die[1]
    plan_width, plan_height = PLAN[level]["size_um"]
    check.expect(abs(width / plan_width - 1) <= SIZE_TOLERANCE and abs(height / plan_height - 1) <= SIZE_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um within {SIZE_TOLERANCE:.0%} of the plan's "
                 f"{plan_width:g} x {plan_height:g} um")


def check_utilization(check, level, facts):
    """Cells, taps and macros over the core. Fill and decap cells, which a
    routed database has in every free site, are left out."""
    core = facts["core"]
    used = sum(area(inst["box"]) for inst in facts["insts"] if inst["kind"] != "fill")
    percent = 100.0 * used / area(core)
    limit = PLAN[level]["utilization_pct"]
    if limit is None:
        print(f"note  utilization {percent:.1f}% (cells, taps and macros over the core)")
        return
    check.expect(percent <= limit,
                 f"utilization {percent:.1f}% (cells, taps and macros over the core), at most {limit:g}%")


def check_placement(check, facts):
    unplaced = [inst["name"] for inst in facts["insts"] if inst["status"] in ("NONE", "UNPLACED")]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    macros = [inst for inst in facts["insts"] if inst["kind"] == "macro"]
    loose = [macro["name"] for macro in macros if macro["status"] not in ("FIRM", "LOCKED", "COVER")]
    check.expect(not loose, f"every macro fixed ({', '.join(loose) or 'all FIRM'})")


def check_keep_outs(check, facts, legal):
    """No row, and in a legal placement no cell, within the keep-out of a macro."""
    macros = [inst for inst in facts["insts"] if inst["kind"] == "macro"]
    halos = [(macro["name"], (macro["box"][0] - KEEP_OUT_UM, macro["box"][1] - KEEP_OUT_UM,
                              macro["box"][2] + KEEP_OUT_UM, macro["box"][3] + KEEP_OUT_UM)) for macro in macros]

    def intrusions(boxes):
        found = []
        for label, box in boxes:
            for name, halo in halos:
                if box[0] < halo[2] - 1e-3 and box[2] > halo[0] + 1e-3 and box[1] < halo[3] - 1e-3 and box[3] > halo[1] + 1e-3:
                    found.append(f"{label} by {name}")
        return found

    rows = intrusions((f"row at y {row[1]:.2f}", row) for row in facts["rows"])
    check.expect(not rows, f"no row within {KEEP_OUT_UM} um of a macro"
                 + (f" ({len(rows)}, first {rows[0]})" if rows else ""))
    if legal:
        cells = intrusions((inst["name"], inst["box"]) for inst in facts["insts"] if inst["kind"] != "macro")
        check.expect(not cells, f"no cell within {KEEP_OUT_UM} um of a macro"
                     + (f" ({len(cells)}, first {cells[0]})" if cells else ""))
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            box_a, box_b = first["box"], second["box"]
            if box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]:
                overlaps.append(f"{first['name']} and {second['name']}")
    check.expect(not overlaps, "no macros overlap" + (f" ({overlaps[0]})" if overlaps else ""))


def check_site_macros(check, facts):
    core = facts["core"]
    middle = (core[0] + core[2]) / 2
    srams = [inst for inst in facts["insts"] if inst["master"] == "fakeram_256x64"]
    check.expect(len(srams) == 4, f"four grid SRAMs ({len(srams)})")
    for sram in srams:
        box = sram["box"]
        if (box[0] + box[2]) / 2 < middle:
            check.expect(abs(box[0] - core[0]) < 1e-3 and sram["orient"] == "MY",
                         f"{sram['name']} flush with the west core edge, mirrored (MY), pins to the middle "
                         f"(x {box[0]:.3f}, {sram['orient']})")
        else:
            check.expect(abs(box[2] - core[2]) < 1e-3 and sram["orient"] == "R0",
                         f"{sram['name']} flush with the east core edge, unmirrored (R0), pins to the middle "
                         f"(x {box[2]:.3f}, {sram['orient']})")
        check.expect(box[1] >= (core[1] + core[3]) / 2 - 1e-3 - (box[3] - box[1]) / 2,
                     f"{sram['name']} in the north of the core (y {box[1]:.2f})")
    buffers = [inst for inst in facts["insts"] if inst["master"] == "fakeregfile_64x64"]
    check.expect(len(buffers) == 1, f"one elastic buffer register file ({len(buffers)})")
    for buffer in buffers:
        box = buffer["box"]
        centre = (box[0] + box[2]) / 2
        # The register file stands eleven rows (2.97 um) above the core's
        # south edge, plus less than a track pitch to put its pins on the M4
        # tracks, so that a routing channel passes under it.
        lift = box[1] - core[1]
        check.expect(2.97 - 1e-3 < lift < 2.97 + 0.2 and abs(centre - middle) < 0.2,
                     f"{buffer['name']} in the middle of the south edge (x centre {centre:.2f}, y {box[1]:.2f})")


def check_top_macros(check, facts):
    core = facts["core"]
    blocks = sorted((inst for inst in facts["insts"] if inst["master"] == "mce_site"), key=lambda inst: inst["box"][0])
    check.expect(len(blocks) == 4, f"four partitions ({len(blocks)})")
    for block in blocks:
        check.expect(block["orient"] == "R0", f"{block['name']} unmirrored ({block['orient']})")
        check.expect(abs(block["box"][1] - core[1] - STRIP_UM) < 0.3,
                     f"{block['name']} above the {STRIP_UM:g} um strip (y {block['box'][1]:.2f})")
    for west, east in zip(blocks, blocks[1:]):
        channel = east["box"][0] - west["box"][2]
        check.expect(0 < channel <= CHANNEL_MAX_UM + 1e-3,
                     f"channel {west['name']} to {east['name']} {channel:.3f} um, at most {CHANNEL_MAX_UM:g}")
    if len(blocks) == 4:
        mouth = (blocks[1]["box"][2], blocks[2]["box"][0])
        egress = [(name, centre_x(box)) for name, (layer, box) in facts["pins"].items()
                  if name.startswith("m_axis_") and box is not None]
        outside = [name for name, x in egress if not mouth[0] <= x <= mouth[1]]
        check.expect(egress and not outside, f"{len(egress)} egress pins in the centre channel's mouth, "
                     f"x {mouth[0]:.2f} to {mouth[1]:.2f}" + (f" ({len(outside)} outside, first {outside[0]})" if outside else ""))
    srams = sorted((inst for inst in facts["insts"] if inst["master"] == "fakeram7_64x256"), key=lambda inst: inst["box"][0])
    check.expect(len(srams) == 6, f"six covariance SRAMs ({len(srams)})")
    orients = [sram["orient"] for sram in srams]
    check.expect(orients == ["MY", "MY", "R0", "MY", "R0", "R0"],
                 f"SRAM groups mirrored about the middle, lanes next to it ({' '.join(orients)})")
    for sram in srams:
        # Snapping the pins onto their tracks moves an SRAM by up to a few tens of nm.
        check.expect(abs(sram["box"][3] - core[3]) < 0.27, f"{sram['name']} along the north edge "
                     f"({core[3] - sram['box'][3]:.3f} um below it)")


def check_pins(check, level, facts, pins):
    top_layer = LAYERS.index(PLAN[level]["top_layer"])
    die = facts["die"]
    listed = {port for _, _, port in pins}
    missing = [name for name in facts["pins"] if name not in listed]
    check.expect(not missing, f"every port in the pin list ({len(missing)} not, e.g. {missing[:3]})")
    unknown = [port for port in listed if port not in facts["pins"]]
    check.expect(not unknown, f"every listed pin is a port ({len(unknown)} not, e.g. {unknown[:3]})")
    wrong_side, wrong_layer, high = [], [], []
    for edge in ("south", "north"):
        row = [(layer_spec, port) for side, layer_spec, port in pins if side == edge and port in facts["pins"]]
        index_of_spec = 0
        previous_spec = None
        positions = []
        for layer_spec, port in row:
            layer, box = facts["pins"][port]
            if box is None:
                wrong_side.append(port)
                continue
            y = (box[1] + box[3]) / 2
            on_edge = abs(box[1] - die[1]) < 1e-3 if edge == "south" else abs(box[3] - die[3]) < 1e-3
            if not on_edge:
                wrong_side.append(port)
            index_of_spec = index_of_spec + 1 if layer_spec == previous_spec else 0
            previous_spec = layer_spec
            choices = layer_spec.split("+")
            if layer != choices[index_of_spec % len(choices)]:
                wrong_layer.append(f"{port} on {layer}")
            if LAYERS.index(layer) > top_layer:
                high.append(port)
            positions.append(((box[0] + box[2]) / 2, port))
        out_of_order = [positions[index + 1][1] for index in range(len(positions) - 1)
                        if positions[index + 1][0] <= positions[index][0]]
        check.expect(not out_of_order, f"{edge} pins in the listed order, west to east"
                     + (f" ({len(out_of_order)} not, first {out_of_order[0]})" if out_of_order else ""))
    check.expect(not wrong_side, "every pin on its listed edge" + (f" ({len(wrong_side)} not, first {wrong_side[0]})" if wrong_side else ""))
    check.expect(not wrong_layer, "every pin on its listed layer" + (f" ({wrong_layer[0]})" if wrong_layer else ""))
    check.expect(not high, f"no pin above {PLAN[level]['top_layer']}" + (f" ({high[0]})" if high else ""))

    # clock pins
    # Each site clock stands in the middle of its site group, and core_clk at
    # the middle of the die's width.
    for _, _, port in pins:
        if port not in facts["pins"] or facts["pins"][port][1] is None:
            continue
        x = centre_x(facts["pins"][port][1])
        if port == "core_clk":
            middle = (die[0] + die[2]) / 2
            check.expect(abs(x - middle) <= 1.0, f"core_clk at the middle of the die (x {x:.2f}, middle {middle:.2f})")
        elif re.fullmatch(r"site_clk\d?", port):
            group = [centre_x(facts["pins"][name][1]) for name in site_group(pins, port)
                     if name in facts["pins"] and facts["pins"][name][1] is not None]
            middle = (min(group) + max(group)) / 2
            tolerance = 0.05 * (max(group) - min(group)) + 0.5
            check.expect(abs(x - middle) <= tolerance,
                         f"{port} in the middle of its group (x {x:.2f}, group {min(group):.2f} to {max(group):.2f})")


def centre_x(box):
    return (box[0] + box[2]) / 2


def site_group(pins, port):
    """The ports of port's site: the whole south edge of a partition, or one site's group at the top."""
    site = re.search(r"(\d)$", port)
    if not site:
        return [name for edge, _, name in pins if edge == "south"]
    pattern = re.compile(rf"^(s{site.group(1)}_axis_|site_(clk|rst){site.group(1)}(_n)?$)")
    return [name for _, _, name in pins if pattern.match(name)]


def check_supply_pins(check, level, facts):
    layers = {layer for _, layer in facts["supplies"]}
    expected = {"mce_site": {"M6"}, "mce_top": None}[level]
    if expected is not None:
        check.expect(layers == expected, f"supply pins on {', '.join(sorted(expected))} ({', '.join(sorted(layers)) or 'none'})")


def check_scan(check, facts):
    flops = [inst for inst in facts["insts"] if re.match(r"^(DFFHQN|SDFH)x", inst["master"])]
    prefixes = {re.match(r"^(.*\.)sync_stage1", inst["name"]).group(1)
                for inst in flops if re.match(r"^(.*\.)sync_stage1", inst["name"])}
    plain = [inst["name"] for inst in flops if inst["master"].startswith("DFFHQN")
             and not any(inst["name"].startswith(prefix) for prefix in prefixes)]
    check.expect(not plain, f"every flop outside the synchronizers is a scan flop ({len(plain)} not"
                 + (f", first {plain[0]})" if plain else ")"))
    synchronized = [inst["name"] for inst in flops if inst["master"].startswith("SDFH")
                    and any(inst["name"].startswith(prefix) for prefix in prefixes)]
    check.expect(not synchronized, f"no synchronizer flop is a scan flop ({len(synchronized)})")
    open_enables = [inst["name"] for inst in flops if inst["master"].startswith("SDFH") and inst["se"] == "open"]
    check.expect(not open_enables, f"every scan flop's SE connected ({len(open_enables)} open)")
    scan = sum(1 for inst in flops if inst["master"].startswith("SDFH"))
    print(f"note  {scan} scan flops, {len(flops) - scan} synchronizer flops")


def run(level, config, pin_list, facts, legal):
    check = Check()
    settings = read_config(config)
    check_settings(check, level, settings)
    check_size(check, level, settings, facts)
    check_utilization(check, level, facts)
    check_placement(check, facts)
    check_keep_outs(check, facts, legal)
    if level == "mce_site":
        check_site_macros(check, facts)
    else:
        check_top_macros(check, facts)
    check_pins(check, level, facts, read_pin_list(pin_list))
    check_supply_pins(check, level, facts)
    check_scan(check, facts)
    return check.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(PLAN))
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legal: check cells too")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        facts = read_database(arguments.odb)
        verdict = not run(arguments.level, arguments.config, arguments.pins, facts, arguments.legal)
        if arguments.selftest:
            cases = sorted((ROOT / "tests/cases/floorplan_bad").glob("*.mk"))
            if not cases:
                print("FAIL  no bad cases in tests/cases/floorplan_bad")
                verdict = False
            for case in cases:
                expected = re.search(r"^# expect: (.+)$", case.read_text(), re.MULTILINE)
                print(f"--- bad case {case.name}, must fail")
                failed = run(arguments.level, case, arguments.pins, facts, arguments.legal)
                if expected and any(expected.group(1) in text for text in failed):
                    print(f"ok    bad case {case.name} failed on '{expected.group(1)}' as it must")
                else:
                    print(f"FAIL  bad case {case.name} did not fail on '{expected.group(1) if expected else '?'}'")
                    verdict = False
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        verdict = False
    print(f"check_floorplan: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
