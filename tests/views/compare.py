#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = [("rx_", "rx_*"), ("tx_", "tx_*"), ("ahb_", "ahb_*"), ("irq", "irq")]
SUPPLIES = {"VDD", "VSS"}


def group_of(name):
    for prefix, label in GROUPS:
        if name.startswith(prefix):
            return label
    return None


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, direction, setup, hold = fields
        slacks[name] = (direction, parse_slack(setup), parse_slack(hold))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def parse_slack(text):
    if text in ("none", "INF", "inf", "1e+30"):
        return None
    value = float(text)
    return None if math.isinf(value) or abs(value) >= 1e29 else value


def check_ports(path, corner, failures):
    netlist, liberty, lef = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "netlist" and len(fields) == 3:
            netlist[fields[1]] = fields[2]
        elif fields[0] == "liberty" and len(fields) == 3:
            liberty[fields[1]] = fields[2]
        elif fields[0] == "lef" and len(fields) == 5:
            lef[fields[1]] = (fields[2], fields[3], fields[4])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not netlist or not liberty or not lef:
        raise ValueError(f"{path}: a port list is empty")

    # Liberty lists each bus once more by its own name.
    buses = {re.sub(r"\[\d+\]$", "", name) for name in netlist if name.endswith("]")}
    liberty = {name: direction for name, direction in liberty.items() if name not in buses}

    for view, ports in (("liberty", liberty), ("lef", {name: entry[0] for name, entry in lef.items()})):
        signal = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
        missing = sorted(set(netlist) - set(signal))
        extra = sorted(set(signal) - set(netlist))
        turned = sorted(name for name in set(netlist) & set(signal) if netlist[name] != signal[name])
        for label, names in (("missing", missing), ("not in the netlist", extra), ("direction differs", turned)):
            if names:
                failures.append(f"{corner} {view}: {len(names)} ports {label}: {' '.join(names[:8])}")
    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        entry = lef.get(supply)
        if entry is None or entry[1] != use or entry[2] != "M9":
            failures.append(f"{corner} lef: {supply} is {entry}, not a {use} pin on M9 alone")
    signal_layers = sorted({entry[2] for name, entry in lef.items() if name not in SUPPLIES})
    print(f"{corner} ports: netlist {len(netlist)}, liberty {len(liberty)}, lef {len(lef)}"
          f" (signal pins on {' '.join(signal_layers)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--pessimism", type=float, default=25.0)
    parser.add_argument("--hold-pessimism", type=float, default=10.0)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    failures = []
    rows = []
    try:
        for corner in arguments.corners:
            check_ports(arguments.folder / f"ports_{corner}.tsv", corner, failures)
            flat = read_slacks(arguments.folder / f"flat_{corner}.tsv")
            block = read_slacks(arguments.folder / f"block_{corner}.tsv")
            if set(flat) != set(block):
                failures.append(f"{corner}: the two sessions report different ports")
                continue
            table = {}
            for name, (direction, flat_setup, flat_hold) in flat.items():
                _, block_setup, block_hold = block[name]
                group = group_of(name)
                for check, flat_slack, block_slack in (("setup", flat_setup, block_setup),
                                                       ("hold", flat_hold, block_hold)):
                    if (flat_slack is None) != (block_slack is None):
                        failures.append(f"{corner} {name} {check}: flat {flat_slack}, model {block_slack}")
                        continue
                    if flat_slack is None:
                        continue
                    key = (group, direction, check)
                    entry = table.setdefault(key, {"ports": 0, "flat": None, "block": None, "worst": 0.0, "port": "",
                                                   "late": None, "late_port": ""})
                    entry["ports"] += 1
                    entry["flat"] = flat_slack if entry["flat"] is None else min(entry["flat"], flat_slack)
                    entry["block"] = block_slack if entry["block"] is None else min(entry["block"], block_slack)
                    if abs(block_slack - flat_slack) >= abs(entry["worst"]):
                        entry["worst"] = block_slack - flat_slack
                        entry["port"] = name
                    if entry["late"] is None or block_slack - flat_slack > entry["late"]:
                        entry["late"] = block_slack - flat_slack
                        entry["late_port"] = name
            for key in sorted(table):
                rows.append((corner, *key, table[key]))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    # Output hold comes from the early model. It may be pessimistic up to its limit, and is
    # never optimistic: the most optimistic port must not beat flat timing by more than the
    # rounding of the reports.
    print(f"{'corner':6} {'ports':6} {'dir':6} {'check':5} {'count':>5} {'flat ps':>9} {'model ps':>9} "
          f"{'worst diff':>10}  worst port")
    passed = 0
    for corner, group, direction, check, entry in rows:
        if direction == "output" and check == "hold":
            ok = entry["late"] <= 0.05 and entry["worst"] >= -arguments.hold_pessimism
            detail = f" (most optimistic {entry['late']:+.1f} ps at {entry['late_port']})"
        else:
            # A model output that arrives later than flat (lower setup slack) is safe up to
            # the pessimism limit, and the clock-to-output tables land 10 to 22 ps late.
            low = -arguments.pessimism if direction == "output" else -arguments.tolerance
            ok = low <= entry["worst"] <= arguments.tolerance
            detail = ""
        verdict = "ok" if ok else "MISMATCH"
        if ok:
            passed += 1
        else:
            failures.append(f"{corner} {group} {direction} {check}: model differs by {entry['worst']:.1f} ps"
                            f" at {entry['port']}{detail}")
        print(f"{corner:6} {group:6} {direction:6} {check:5} {entry['ports']:5d} {entry['flat']:9.1f} "
              f"{entry['block']:9.1f} {entry['worst']:10.1f}  {entry['port']} {verdict}{detail}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
