#!/usr/bin/env python3
"""Reference netlist of a functional ECO: one netlist's register cones put into another.

The start netlist (the frozen design's synthesis) keeps every cell, but those that only
feed the D pins of the named registers. Those registers get the fan-in cones that the new
netlist (the patched RTL's synthesis) gives them, copied back to the first register,
macro, clock gate or port, whose outputs are found in the start netlist by instance name
and pin. A flat resynthesis restructures logic far from the change, since ABC maps the
whole block at once; this netlist differs from the start only in the named cones.

    eco_cones.py --start START.v --new NEW.v --registers GLOB [--registers GLOB] \\
        --liberty DIR_OR_FILE ... --out OUT.v

Exits non-zero, writing nothing, where a register is missing from either netlist, a cone
input has no counterpart in the start netlist, a cell type has no Liberty cell, or a
line of an instance is not understood.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys


class EcoError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """{cell: {"outputs": set, "inputs": set, "state": bool}} from the files given."""
    cells = {}
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lib")) + glob.glob(os.path.join(path, "*.lib.gz")))
        else:
            matched = sorted(glob.glob(path))
            if not matched:
                raise EcoError("no Liberty file %s" % path)
            files += matched
    if not files:
        raise EcoError("no Liberty file found in %s" % " ".join(paths))
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(input|output|inout)\"?")
    state_re = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(name, "rt", errors="replace") as handle:
            for line in handle:
                found = cell_re.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), {"outputs": set(), "inputs": set(), "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = pin_re.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = dir_re.match(line)
                if found and pin is not None:
                    (cell["outputs"] if found.group(1) != "input" else cell["inputs"]).add(pin)
                    continue
                if state_re.match(line):
                    cell["state"] = True
    return cells


# NETLIST
class Instance:
    def __init__(self, cell, name, pins, text):
        self.cell = cell
        self.name = name
        self.pins = pins  # [(pin, net expression)]
        self.text = text  # the lines as written, attributes included


class Netlist:
    """A flat Yosys netlist: the module header and declarations, and its instances."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.declarations = []
        self.instances = []
        self.ports = set()
        self.footer = []
        self.read()
        self.by_name = {inst.name: inst for inst in self.instances}

    def read(self):
        with open(self.path) as handle:
            lines = handle.readlines()
        start = next((i for i, line in enumerate(lines) if line.startswith("module ")), None)
        if start is None:
            raise EcoError("%s: no module" % self.path)
        if sum(1 for line in lines if line.startswith("module ")) != 1:
            raise EcoError("%s: more than one module; a flat netlist is needed" % self.path)
        i = start
        while not lines[i].rstrip().endswith(");"):
            self.header.append(lines[i])
            i += 1
        self.header.append(lines[i])
        i += 1
        head_re = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
        pin_re = re.compile(r"^\s+\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
        decl_re = re.compile(r"^\s+(input|output|inout|wire)\b")
        attributes = []
        while i < len(lines):
            line = lines[i]
            stripped = line.strip()
            if stripped == "endmodule":
                self.footer = lines[i:]
                break
            if stripped == "":
                i += 1
                continue
            if stripped.startswith("(*"):
                attributes.append(line)
                i += 1
                continue
            if decl_re.match(line):
                self.declarations.append(attributes + [line])
                attributes = []
                kind = line.split()[0]
                if kind in ("input", "output", "inout"):
                    self.ports.update(declared_bits(line))
                i += 1
                continue
            if stripped.startswith("assign "):
                raise EcoError("%s:%d: assign statements are not handled" % (self.path, i + 1))
            found = head_re.match(line)
            if not found:
                raise EcoError("%s:%d: line not understood: %s" % (self.path, i + 1, stripped))
            text = attributes + [line]
            attributes = []
            pins = []
            i += 1
            while lines[i].strip() != ");":
                pin = pin_re.match(lines[i])
                if not pin:
                    raise EcoError("%s:%d: connection not understood: %s" % (self.path, i + 1, lines[i].strip()))
                pins.append((pin.group(1), normal(pin.group(2))))
                text.append(lines[i])
                i += 1
            text.append(lines[i])
            i += 1
            self.instances.append(Instance(found.group(1), found.group(2), pins, text))
        else:
            raise EcoError("%s: no endmodule" % self.path)


def normal(expression):
    """A net expression with runs of white space made one and the ends stripped. The space
    that ends an escaped name stays inside a bus bit (\\name [3])."""
    return re.sub(r"\s+", " ", expression.strip())


def emit(net):
    """A net expression as Verilog: an escaped name ends with a space."""
    if net.startswith("\\") and " " not in net:
        return net + " "
    return net


def declared_bits(line):
    """Names declared by an input/output/inout/wire line, bits of a bus as name[i]."""
    found = re.match(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?)\s*;\s*$", line)
    if not found:
        raise EcoError("declaration not understood: %s" % line.strip())
    names = [normal(name) for name in found.group(3).split(",")]
    if found.group(1) is None:
        return set(names)
    high, low = int(found.group(1)), int(found.group(2))
    form = "%s [%d]" if names and names[0].startswith("\\") else "%s[%d]"
    return {form % (name, bit) for name in names for bit in range(min(high, low), max(high, low) + 1)}


def is_constant(net):
    return re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$", net) is not None


# CONES
class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}  # net -> (instance, pin)
        self.loads = {}  # net -> [(instance, pin)]
        for inst in netlist.instances:
            cell = library.get(inst.cell)
            for pin, net in inst.pins:
                if cell is None:
                    # A macro or black box: taken as a boundary; its outputs are looked up by
                    # pin name, so all its pins stand as both.
                    self.loads.setdefault(net, []).append((inst, pin))
                    continue
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise EcoError("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (inst, pin)
                elif pin in cell["inputs"]:
                    self.loads.setdefault(net, []).append((inst, pin))
                else:
                    raise EcoError("%s: %s has no pin %s in Liberty" % (netlist.path, inst.cell, pin))
        self.library = library

    def boundary(self, inst):
        cell = self.library.get(inst.cell)
        return cell is None or cell["state"]

    def cone(self, roots):
        """Combinational cells in the fan-in of the nets in roots, up to registers, macros,
        clock gates, ports and constants."""
        cells = {}
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.driver.get(net)
            if found is None:
                continue
            inst = found[0]
            if self.boundary(inst) or inst.name in cells:
                continue
            cells[inst.name] = inst
            for pin, input_net in inst.pins:
                if pin in self.library[inst.cell]["inputs"]:
                    stack.append(input_net)
        return cells


def d_pin(inst, library):
    nets = [net for pin, net in inst.pins if pin == "D"]
    if len(nets) != 1:
        raise EcoError("register %s (%s) has no single D pin" % (inst.name, inst.cell))
    return nets[0]


def short(path):
    """A path as its last two parts, so that the output does not name the work area."""
    return "/".join(os.path.abspath(path).split(os.sep)[-2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="instance name glob (as in the netlist, without the leading backslash)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    start = Netlist(args.start)
    new = Netlist(args.new)
    for netlist in (start, new):
        for inst in netlist.instances:
            if inst.cell not in library and not inst.cell.startswith("fake"):
                raise EcoError("%s: cell %s of %s is in no Liberty file" % (netlist.path, inst.cell, inst.name))
    start_graph = Graph(start, library)
    new_graph = Graph(new, library)

    def bare(name):
        return name[1:] if name.startswith("\\") else name

    targets = sorted(inst.name for inst in new.instances
                     if any(fnmatch.fnmatchcase(bare(inst.name), pattern) for pattern in args.registers))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(bare(name), pattern) for name in targets):
            raise EcoError("no register of %s matches %s" % (args.new, pattern))
    for name in targets:
        if name not in start.by_name:
            raise EcoError("register %s is in %s but not in %s" % (name, args.new, args.start))
        for netlist in (start, new):
            inst = netlist.by_name[name]
            if not library.get(inst.cell, {}).get("state"):
                raise EcoError("%s: %s (%s) is no register" % (netlist.path, name, inst.cell))
    start_targets = sorted(inst.name for inst in start.instances
                           if any(fnmatch.fnmatchcase(bare(inst.name), pattern) for pattern in args.registers))
    if start_targets != targets:
        raise EcoError("the registers matched differ between the netlists")

    # The new cones, with their nets renamed; inputs from outside a cone map to the start
    # netlist's net on the same instance and pin, or the same port or constant.
    new_d = {name: d_pin(new.by_name[name], library) for name in targets}
    new_cells = new_graph.cone(new_d.values())
    renamed = {}
    for inst in new_cells.values():
        for pin, net in inst.pins:
            if pin in library[inst.cell]["outputs"]:
                renamed[net] = "\\eco_cone.n%d" % len(renamed)

    def mapped(net):
        if net in renamed:
            return renamed[net]
        if is_constant(net):
            return net
        found = new_graph.driver.get(net)
        if found is None:
            if net in new.ports:
                if net not in start.ports:
                    raise EcoError("port %s is not in %s" % (net, args.start))
                return net
            raise EcoError("cone input %s of %s has no driver" % (net, args.new))
        inst, pin = found
        twin = start.by_name.get(inst.name)
        if twin is None or not start_graph.boundary(twin):
            raise EcoError("cone input %s: %s.%s has no counterpart in %s" % (net, inst.name, pin, args.start))
        nets = [twin_net for twin_pin, twin_net in twin.pins if twin_pin == pin]
        if len(nets) != 1:
            raise EcoError("cone input %s: %s has no pin %s in %s" % (net, inst.name, pin, args.start))
        return nets[0]

    # The start cells that only feed the registers' D pins.
    start_d = {name: d_pin(start.by_name[name], library) for name in targets}
    target_pins = {(name, "D") for name in targets}
    removed = start_graph.cone(start_d.values())
    changed = True
    while changed:
        changed = False
        for name in list(removed):
            inst = removed[name]
            for pin, net in inst.pins:
                if pin not in library[inst.cell]["outputs"]:
                    continue
                outside = net in start.ports or any(
                    (load.name, load_pin) not in target_pins and load.name not in removed
                    for load, load_pin in start_graph.loads.get(net, []))
                if outside:
                    del removed[name]
                    changed = True
                    break

    # Nets that lose every connection: their one-bit declarations go.
    used = {}
    for inst in start.instances:
        if inst.name in removed:
            continue
        for pin, net in inst.pins:
            if inst.name in start_d and pin == "D":
                continue
            used[net] = True
    gone = set()
    for inst in removed.values():
        for pin, net in inst.pins:
            if net not in used and net not in start.ports:
                gone.add(net)

    with open(args.out + ".tmp", "w") as out:
        out.write("// Generated by scripts/eco_cones.py: %s with the fan-in cones of %d registers (%s)\n"
                  % (short(args.start), len(targets), ", ".join(args.registers)))
        out.write("// taken from %s; %d cells taken out, %d put in.\n"
                  % (short(args.new), len(removed), len(new_cells)))
        out.writelines(start.header)
        for declaration in start.declarations:
            line = declaration[-1]
            found = re.match(r"^\s*wire\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$", line)
            if found and normal(found.group(1)) in gone:
                continue
            out.writelines(declaration)
        for net in sorted(set(renamed.values())):
            out.write("  wire %s;\n" % emit(net))
        for inst in start.instances:
            if inst.name in removed:
                continue
            if inst.name in start_d:
                lines = []
                for line in inst.text:
                    if re.match(r"^\s+\.D\(", line):
                        line = "    .D(%s)%s\n" % (emit(mapped(new_d[inst.name])), "," if line.rstrip().endswith(",") else "")
                    lines.append(line)
                out.writelines(lines)
            else:
                out.writelines(inst.text)
        for index, inst in enumerate(sorted(new_cells.values(), key=lambda cell: cell.name)):
            out.write("  %s \\eco_cone.g%d  (\n" % (inst.cell, index))
            out.write(",\n".join("    .%s(%s)" % (pin, emit(mapped(net))) for pin, net in inst.pins))
            out.write("\n  );\n")
        out.writelines(start.footer)
    os.replace(args.out + ".tmp", args.out)
    print("eco_cones: %d registers; %d start cells taken out, %d cells of %s put in; %s"
          % (len(targets), len(removed), len(new_cells), short(args.new), args.out))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("eco_cones: error: %s" % error, file=sys.stderr)
        sys.exit(1)
