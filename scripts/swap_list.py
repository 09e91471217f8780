"""List the threshold ECO's swaps: cells whose master differs between two master lists.

Each list is written by flow/cell_masters.tcl (name and master a line). Prints the
count of swaps by master and threshold, by unit, and each swap; an instance that is in
one list only, an unreadable line or an empty list is an error (exit 1).
"""
import collections
import re
import sys


def read(path):
    masters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            masters[fields[0]] = fields[1]
    if not masters:
        raise ValueError(f"{path}: empty")
    return masters


def main():
    if len(sys.argv) != 3:
        print("usage: swap_list.py BEFORE AFTER")
        return 1
    try:
        before, after = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"swap list: {error}")
        return 1
    if set(before) != set(after):
        print(f"swap list: {len(set(before) ^ set(after))} instances in one list only")
        return 1
    swaps = sorted((name, before[name], after[name]) for name in before if before[name] != after[name])
    kinds = collections.Counter(
        (re.sub(r"_ASAP7_75t_\w+$", "", old), old.rsplit("_", 1)[1] + " to " + new.rsplit("_", 1)[1])
        for _name, old, new in swaps)
    units = collections.Counter(re.split(r"[.\\[]", name)[0] if "." in name else "top-level logic"
                                for name, _old, _new in swaps)
    print(f"swaps: {len(swaps)} of {len(before)} instances")
    print("by cell: " + ", ".join(f"{cell} {change} {count}" for (cell, change), count in kinds.most_common()))
    print("by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    for name, old, new in swaps:
        print(f"  {name} {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
