"""Compare the clock cells of the tree's database with those of a later database.

Each file is written by flow/clock_cells.tcl: a header line '# clock cells of DB: N'
and one line per cell: name, master, x, y, orientation, placement status. Cells that
are added, removed, swapped to another master or moved make the check fail; so does a
file that is missing, empty, short of its header's count or has a line it cannot read.
The placement status is reported but not compared.
"""
import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    header = re.fullmatch(r"# clock cells of (\S+): (\d+)", lines[0])
    if not header:
        raise ValueError(f"{path}: no header line")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6 or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, master, x, y, orient, _status = fields
        if name in cells:
            raise ValueError(f"{path}:{number}: {name} twice")
        cells[name] = (master, int(x), int(y), orient)
    if len(cells) != int(header.group(2)) or not cells:
        raise ValueError(f"{path}: {len(cells)} cells, header says {header.group(2)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", help="list from the tree stage's database")
    parser.add_argument("later", help="list from a later database")
    args = parser.parse_args()
    try:
        tree, later = read(args.tree), read(args.later)
    except (OSError, ValueError) as error:
        print(f"FAIL clock cells: {error}")
        return 1
    added = sorted(set(later) - set(tree))
    removed = sorted(set(tree) - set(later))
    swapped = sorted(name for name in set(tree) & set(later) if tree[name][0] != later[name][0])
    moved = sorted(name for name in set(tree) & set(later) if tree[name][1:] != later[name][1:])
    for label, names in (("added", added), ("removed", removed), ("swapped", swapped), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name} {tree.get(name, '')} -> {later.get(name, '')}")
    verdict = "PASS" if not (added or removed or swapped or moved) else "FAIL"
    print(f"{verdict} clock cells: {len(tree)} after the tree, {len(later)} later; "
          f"{len(added)} added, {len(removed)} removed, {len(swapped)} swapped, {len(moved)} moved")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
