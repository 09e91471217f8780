import argparse
import sys

from model import fec

COUNTERS = ["BLOCKS_IN", "BLOCKS_DROPPED", "BLOCKS_OUT", "CORRECTIONS", "DROPPED", "UNCORRECTED"]
SHOWN = 12


class TraceError(Exception):
    pass


# FILES
def read_rx(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                value = int(line, 16)
                beats.append((bool(value >> 128 & 1), value & ((1 << 128) - 1)))
    return beats


def read_trace(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise TraceError("%s does not end with its end line" % path)

    trace = {"tx": [], "drops": [], "counters": {}}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "tx":
                trace["tx"].append(((int(fields[2]) << 1) | int(fields[1]), int(fields[3], 16)))
            elif fields[0] == "drop":
                trace["drops"].append(int(fields[1]))
            elif fields[0] == "counter":
                trace["counters"][fields[1]] = int(fields[2], 16)
            elif fields[0] in ("decoders", "blocks"):
                trace[fields[0]] = int(fields[1])
            elif fields[0] in ("case", "rx", "irq_status"):
                trace[fields[0]] = fields[1]
            else:
                raise TraceError("%s line %d: unknown entry %r" % (path, number, line))
        except (IndexError, ValueError):
            raise TraceError("%s line %d: cannot read %r" % (path, number, line))

    for key in ("decoders", "rx", "blocks"):
        if key not in trace:
            raise TraceError("%s has no %s line" % (path, key))
    missing = [name for name in COUNTERS if name not in trace["counters"]]
    if missing:
        raise TraceError("%s has no value for %s" % (path, ", ".join(missing)))
    return trace


def beat_text(beat):
    flags, data = beat
    return "sob %d err %d data %032x" % (flags & 1, flags >> 1, data)


# COMPARISON
def compare(trace, beats):
    failures = []
    starts = sum(1 for sob, _ in beats if sob)
    if starts != trace["blocks"]:
        failures.append("rx holds %d beats with rx_sob, the trace %d blocks" % (starts, trace["blocks"]))
    if any(drop < 0 or drop >= starts for drop in trace["drops"]):
        failures.append("drops %s outside rx_sob beats 0 to %d" % (trace["drops"], starts - 1))
        return failures

    model = fec.run(beats, decoders=trace["decoders"], overrun=set(trace["drops"]))
    print("model: %d tx beats, design: %d tx beats, %d drops" % (len(model.tx), len(trace["tx"]),
                                                                  len(trace["drops"])))

    differences = [index for index, (expected, got) in enumerate(zip(model.tx, trace["tx"])) if expected != got]
    for index in differences[:SHOWN]:
        print("tx beat %d (block %d beat %d) expected %s got %s" % (index, index // 56, index % 56,
                                                                    beat_text(model.tx[index]),
                                                                    beat_text(trace["tx"][index])))
    if differences:
        blocks = len({index // 56 for index in differences})
        failures.append("%d tx beats in %d blocks differ from the model" % (len(differences), blocks))
    if len(model.tx) != len(trace["tx"]):
        failures.append("model sends %d tx beats, the design %d" % (len(model.tx), len(trace["tx"])))

    for name, expected in zip(COUNTERS, model.counters.values()):
        got = trace["counters"][name]
        print("%-15s model %6d design %6d" % (name, expected & 0xFFFFFFFF, got))
        if got != expected & 0xFFFFFFFF:
            failures.append("counter %s expected %d got %d" % (name, expected, got))
    return failures


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.replay",
                                     description="Run the model on a bench trace's rx beats with the trace's "
                                                 "dropped blocks and compare tx and counters.")
    parser.add_argument("trace", help="trace written by the bench's overrun test")
    parser.add_argument("--rx", help="rx beats (default: the file named in the trace)")
    options = parser.parse_args()

    try:
        trace = read_trace(options.trace)
        rx_path = options.rx or trace["rx"]
        beats = read_rx(rx_path)
    except (OSError, TraceError) as problem:
        print("REPLAY FAIL %s" % problem)
        return 1
    print("trace %s, rx %s, DECODERS = %d, drops %s" % (options.trace, rx_path, trace["decoders"], trace["drops"]))

    failures = compare(trace, beats)
    for failure in failures:
        print("REPLAY FAIL %s" % failure)
    if failures:
        return 1
    print("REPLAY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
