#!/usr/bin/env python3
"""Hold a placed fec_decoder to its floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 5.0
# The tree, hold buffers and repair add cells after placement, so the final database is
# held to a ceiling rather than to the floorplan's target.
FINAL_UTILIZATION = 70.0
HALF_LIMIT = 65.0
HALF_SPREAD = 8.0
SLVT_LIMIT = 35.0
ASPECT_RATIO = 1.3
PIN_SIDES = [
    (r"rx_", "west"),
    (r"tx_", "east"),
    (r"ahb_|irq$|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$", "south"),
]
BANK_ORIENTATION = {"FN": "mirrored", "N": "upright"}


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "regions": {}, "groups": {}, "special_layers": {}}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * 270 * design["units"] // 1000))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and place:
            design["pins"][unescape(name.group(1))] = (int(place.group(1)), int(place.group(2)), layer.group(1) if layer else "")

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if regions:
        for entry in regions.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name:
                design["regions"][name.group(1)] = [tuple(int(value) for value in box) for box in boxes]
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if groups:
        for entry in groups.group(1).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-" and "REGION" in words:
                members = words[2:words.index("+")]
                design["groups"][words[1]] = (words[words.index("REGION") + 1], [unescape(member) for member in members])

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                design["special_layers"][name.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))
    routed = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", routed.group(1))) if routed else set()
    return design


def footprint(master, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed OpenROAD database")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--final", action="store_true", help="the database is routed: utilization has a ceiling")
    args = parser.parse_args()

    settings = read_config(args.config)
    def_file = args.def_file
    if args.odb:
        if not os.path.exists(args.odb):
            print(f"FAIL database {args.odb} is missing")
            print("0 passed, 1 failed")
            return 1
        def_file = os.path.join(tempfile.mkdtemp(), "placed.def")
        script = os.path.join(os.path.dirname(def_file), "write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {args.odb}\nwrite_def {def_file}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                       stdout=subprocess.DEVNULL)

    design = read_def(def_file)
    sizes = read_lef_sizes(PLATFORM_LEF)
    micron = design["units"]
    results = []

    def check(ok, text):
        results.append(ok)
        print(("PASS " if ok else "FAIL ") + text)

    # OUTLINE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    check(abs(ratio - ASPECT_RATIO) < 0.02, f"outline {(die_x1 - die_x0) / micron:.2f} x {(die_y1 - die_y0) / micron:.2f} um, width to height {ratio:.3f} (target {ASPECT_RATIO})")

    core = [float(value) * micron for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / micron ** 2
    cell_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = footprint(master, orient, sizes)
        cell_area += width * height
        if master.startswith("fake"):
            macros[name] = (master, x, y, x + round(width * micron), y + round(height * micron), orient)
    utilization = 100.0 * cell_area / core_area
    if args.final:
        check(utilization <= FINAL_UTILIZATION,
              f"utilization {utilization:.1f}% of {core_area:.0f} um2 (at most {FINAL_UTILIZATION:.0f} when routed)")
    else:
        check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization {utilization:.1f}% of {core_area:.0f} um2 (target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")

    # HALVES AND STRIPS
    # Cells and macros are counted by the part of their outline that lies in each span of
    # the core, split at the die's middle and at the bank columns' outer faces.
    banks = [(x0, x1) for master, x0, y0, x1, y1, orient in macros.values() if master == "fakeram7_128x64"]
    middle = (die_x0 + die_x1) / 2
    spans = {"west half": (core[0], middle), "east half": (middle, core[2])}
    if banks:
        bank_west, bank_east = min(x0 for x0, x1 in banks), max(x1 for x0, x1 in banks)
        spans.update({"west of the banks": (core[0], bank_west), "bank columns": (bank_west, bank_east),
                      "east of the banks": (bank_east, core[2])})
    used = dict.fromkeys(spans, 0.0)
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = footprint(master, orient, sizes)
        x1 = x + width * micron
        for span, (left, right) in spans.items():
            used[span] += max(0.0, min(x1, right) - max(x, left)) * height * micron
    shares = {span: 100.0 * used[span] / ((right - left) * (core[3] - core[1]))
              for span, (left, right) in spans.items()}
    print("INFO utilization by span: " + ", ".join(f"{span} {share:.1f}%" for span, share in shares.items()))
    west, east = shares["west half"], shares["east half"]
    check(max(west, east) <= HALF_LIMIT and abs(west - east) <= HALF_SPREAD,
          f"halves: west {west:.1f}%, east {east:.1f}% (at most {HALF_LIMIT:.0f}, {HALF_SPREAD:.0f} points apart)")

    # MACROS
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * micron
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * micron
    crowded = []
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        keepout = (x0 - halo_x + 1, y0 - halo_y + 1, x1 + halo_x - 1, y1 + halo_y - 1)
        for row in design["rows"]:
            if row[0] < keepout[2] and row[2] > keepout[0] and row[1] < keepout[3] and row[3] > keepout[1]:
                crowded.append(name)
                break
    check(len(macros) == 10 and not crowded,
          f"keep-outs: {len(macros)} macros, no row within {halo_x / micron:.2f} x {halo_y / micron:.2f} um of any" +
          (f" (rows inside: {', '.join(crowded)})" if crowded else ""))

    wrong = []
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        index = re.search(r"(?:bank|macro)\[(\d)\]", name)
        if not index:
            wrong.append(f"{name} unknown")
            continue
        west = int(index.group(1)) < 4 if master == "fakeram7_128x64" else index.group(1) == "0"
        wanted = "FN" if west else "N"
        if orient != wanted:
            wrong.append(f"{name} {orient}, wanted {wanted}")
    check(not wrong, "orientation: west bank column and syndrome macro 0 mirrored (FN), the others N" +
          (" (" + "; ".join(wrong) + ")" if wrong else ""))

    # PINS
    misplaced = []
    # A pin's DEF location is the centre of its shape, inside the edge.
    edges = {"west": lambda x, y: x - die_x0 < micron, "east": lambda x, y: die_x1 - x < micron,
             "south": lambda x, y: y - die_y0 < micron}
    for name, (x, y, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        sides = [side for pattern, side in PIN_SIDES if re.match(pattern, name)]
        if not sides:
            misplaced.append(f"{name} has no side")
        elif not edges[sides[0]](x, y):
            misplaced.append(f"{name} not on the {sides[0]} edge")
    for bus in ("rx_data", "tx_data"):
        heights = [design["pins"].get(f"{bus}[{bit}]", (0, 0, ""))[1] for bit in range(128)]
        if heights != sorted(heights):
            misplaced.append(f"{bus} not in bit order from the south")
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    check(not misplaced,
          f"pins: {len(signal_pins)} signal pins, rx west, tx east, bus, clocks, resets and scan south" +
          (" (" + "; ".join(misplaced[:5]) + ")" if misplaced else ""))

    # LAYERS
    top_signal = settings.get("MAX_ROUTING_LAYER", "")
    high = {layer for layer in design["signal_layers"] if int(layer[1]) > 7}
    supply_layers = design["special_layers"].get("VDD", set()) | design["special_layers"].get("VSS", set())
    supply_pins = [layer for name, (x, y, layer) in design["pins"].items() if name in ("VDD", "VSS")]
    check(top_signal == "M7" and not high and {"M8", "M9"} <= supply_layers and supply_pins and set(supply_pins) == {"M9"},
          f"layers: signals up to {top_signal}" + (f" but routed on {sorted(high)}" if high else "") +
          f", supply straps on {sorted(supply_layers)}, supply pins on {sorted(set(supply_pins))}")

    # SCAN
    flops = {name: master for name, (master, *_rest) in design["components"].items()
             if re.match(r"(SDFH|DFF|ASYNC_DFF)", master)}
    scan = [name for name, master in flops.items() if master.startswith("SDFH")]
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDFH"))
    # only the reset synchronizer's three asynchronous stages stay plain
    allowed = all(name.startswith("u_reset_sync.") and "ASR" in flops[name] for name in plain)
    check(len(plain) == 3 and allowed and len(scan) > 0,
          f"scan: {len(scan)} scan flops, {len(plain)} plain ({', '.join(plain[:4])})")

    # THRESHOLD MIX
    flavours = {"L": 0, "R": 0, "SL": 0}
    for master, *_rest in design["components"].values():
        flavour = master.rsplit("_", 1)[-1]
        if flavour in flavours and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            flavours[flavour] += 1
    cells = sum(flavours.values())
    slvt = 100.0 * flavours["SL"] / max(cells, 1)
    check(cells > 0 and slvt <= SLVT_LIMIT,
          f"threshold mix: {cells} cells, LVT {100.0 * flavours['L'] / max(cells, 1):.1f}%, "
          f"RVT {100.0 * flavours['R'] / max(cells, 1):.1f}%, SLVT {slvt:.1f}% (at most {SLVT_LIMIT:.0f})")

    # SLICE REGIONS
    outside = []
    for group, (region, members) in design["groups"].items():
        boxes = design["regions"].get(region, [])
        for member in members:
            if member not in design["components"]:
                continue
            master, x, y, orient = design["components"][member]
            width, height = footprint(master, orient, sizes)
            x1, y1 = x + width * micron, y + height * micron
            if not any(box[0] <= x and box[1] <= y and x1 <= box[2] and y1 <= box[3] for box in boxes):
                outside.append(member)
    # 16 rx, 64 bank-port and 16 tx slices, and 4 syndrome bytes and 8 Chien groups a decoder
    decoders = {match.group(1) for name in design["components"]
                for match in [re.match(r"decoder_slot\[(\d)\]\.u_decoder_unit\.", name)] if match}
    wanted = 16 + 64 + 16 + 12 * len(decoders)
    slice_flops = sum(len(members) for region, members in design["groups"].values())
    check(decoders and len(design["groups"]) == wanted and not outside,
          f"slices: {len(design['groups'])} regions (want {wanted} for {len(decoders)} decoders), {slice_flops} flops, {len(outside)} outside" +
          (f" ({', '.join(outside[:3])})" if outside else ""))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
