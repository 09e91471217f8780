#!/usr/bin/env python3
import argparse
import sys

CHAINS = 16


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "hold":
                continue
            if fields[0] == "chain":
                index = int(fields[1])
                current = {"domain": fields[2], "length": int(fields[5]), "flops": []}
                chains[index] = current
                continue
            if current is None or len(fields) != 3 or fields[1] not in ("odd", "even"):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            position = int(fields[0])
            if position != len(current["flops"]):
                sys.exit(f"{path}:{number}: position {position} out of order")
            current["flops"].append((fields[1] == "odd", fields[2]))
    return chains


def verilog_name(name):
    # The database escapes brackets; the written netlist uses escaped identifiers instead.
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("include")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        sys.exit(f"{arguments.chains}: no chain {missing}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"{arguments.chains}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
    longest = max(len(chain["flops"]) for chain in chains.values())

    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        "",
    ]
    for index in range(CHAINS):
        flops = chains[index]["flops"]
        parity = "".join("1" if odd else "0" for odd, _ in reversed(flops))
        lines.append(f"localparam logic [LONGEST-1:0] PARITY_{index} = {longest}'b{parity};")

    lines.append("")

    lines.append("function automatic int length_of(int chain);")
    lines.append("  case (chain)")
    for index in range(CHAINS):
        lines.append(f"    {index}: return {len(chains[index]['flops'])};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [LONGEST-1:0] parity_of(int chain);")
    lines.append("  case (chain)")
    for index in range(CHAINS):
        lines.append(f"    {index}: return PARITY_{index};")
    lines.append("    default: return '0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    # The taps are read only when checked: continuous taps would be evaluated on every shift.
    lines.append("function automatic logic [LONGEST-1:0] chain_qn(int chain);")
    lines.append("  logic [LONGEST-1:0] state = '0;")
    lines.append("  case (chain)")
    for index in range(CHAINS):
        lines.append(f"    {index}: begin")
        for position, (_, name) in enumerate(chains[index]["flops"]):
            lines.append(f"      state[{position}] = dut.{verilog_name(name)}.QN;")
        lines.append("    end")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("  return state;")
    lines.append("endfunction")

    with open(arguments.include, "w") as include:
        include.write("\n".join(lines) + "\n")
    print(f"{arguments.chains}: {sum(len(c['flops']) for c in chains.values())} flops, longest chain {longest}")


if __name__ == "__main__":
    main()
