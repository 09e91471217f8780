import argparse
import os
import random
import sys
import time

from model import braid, fec, gf, rs, traffic

COMMAND = "python3 -m model.generate (from the repository root) rebuilds every case exactly"
PADDING = 6
OVERRUN_IDLE = 2000
OVERRUN_TAIL = 12

Plan = traffic.BlockPlan


# HEX FILES
def beat_line(flags, data):
    return "%x%032x" % (flags, data)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def rx_lines(beats):
    return [beat_line(int(sob), data) for sob, data in beats]


def tx_lines(model):
    return [beat_line(flags, data) for flags, data in model.tx]


def counter_lines(model):
    return ["%08x" % (value & 0xFFFFFFFF) for value in model.counters.values()]


def payload_lines(sent):
    lines = []
    for block in sent:
        symbols = traffic.data_of(block)
        for beat in range(braid.BEATS_OUT):
            lines.append("%032x" % int.from_bytes(bytes(symbols[16 * beat:16 * beat + 16]), "big"))
    return lines


# ERROR PLACEMENT
def position_in(codeword, symbol):
    block, row = codeword
    symbol_block, symbol_row, column = symbol
    if symbol_block == block and symbol_row == row:
        return 32 + column
    group = column // 8
    if symbol_block == block - 1 and symbol_row == (row + 8 * group) % braid.ROWS:
        return column
    return None


def read_of(codeword, errors):
    word = 0
    for symbol, value in errors.items():
        position = position_in(codeword, symbol)
        if position is not None:
            word ^= gf.TERM[position][value]
    return word


def fails(codeword, errors, names):
    return rs.decode(read_of(codeword, {name: errors[name] for name in names})).fail


def miscorrects(codeword, errors, names):
    result = rs.decode(read_of(codeword, {name: errors[name] for name in names}))
    return len(result.corrections) == 2


def choose_values(symbols, accept, rng):
    while True:
        values = {symbol: rng.randrange(1, 256) for symbol in symbols}
        if accept(values):
            return values


def place(plans, values):
    for (block, row, symbol), value in values.items():
        plans[block].errors.append((row, symbol, value))


def padded(plans):
    return plans + [Plan() for _ in range(PADDING)]


# CASES
def case_workload():
    plans = padded([Plan(ser=0.01) for _ in range(70)])
    return {"beats": traffic.stream(plans, 101)[0], "seed": 101, "ser": 0.01,
            "notes": "70 blocks at 1%% symbol error rate, then %d clean blocks" % PADDING}


def case_clean():
    plans = [Plan() for _ in range(12)]
    return {"beats": traffic.stream(plans, 102)[0], "seed": 102, "ser": 0.0,
            "notes": "12 blocks without errors"}


def case_burst():
    plans = [Plan(ser=0.01) for _ in range(30)]
    plans[7].ser = 0.0
    plans[8].ser = 0.0
    place(plans, heavy_errors(8, random.Random(103)))
    for block in (13, 14):
        plans[block].ser = 0.04
    plans[20].burst = (100, 48)
    plans[25].burst = (600, 20)
    plans = padded(plans)
    return {"beats": traffic.stream(plans, 103)[0], "seed": 103, "ser": 0.01,
            "require": {"dropped store full": 1},
            "notes": "1%% symbol error rate, a row error and a diagonal error in every codeword of block 8, "
                     "which fills the store, blocks 13 and 14 at 4%%, a 48-symbol burst in block 20 and a 20-symbol "
                     "burst in block 25 (transmission order), then %d clean blocks" % PADDING}


def case_framing():
    plans = [Plan(ser=0.01) for _ in range(40)]
    plans[7] = Plan(ser=0.01, framing="early", cut=1)
    plans[13] = Plan(ser=0.01, framing="nosob")
    plans[19] = Plan(ser=0.01, framing="early", cut=63)
    plans[21] = Plan(ser=0.01, framing="nosob")
    plans[27] = Plan(ser=0.01, framing="early", cut=30)
    plans = padded(plans)
    beats, _, _ = traffic.stream(plans, 104)
    rng = random.Random(104)
    junk = [(False, rng.getrandbits(128)) for _ in range(5)]
    return {"beats": junk + beats, "seed": 104, "ser": 0.01,
            "notes": "5 beats without rx_sob before the first block, early rx_sob after 1, 63 and 30 beats "
                     "(sent blocks 7, 19 and 27), missing rx_sob on sent blocks 13 and 21, "
                     "then %d clean blocks" % PADDING}


def case_consumed_update():
    # Single errors in the row part. The row codeword corrects each at its first visit, so the update
    # reaches the partner codeword in the next block before that codeword is ever read.
    plans = padded([Plan() for _ in range(10)])
    plans[5].errors.append((4, 9, 0x5A))
    plans[6].errors.append((13, 2, 0x81))
    plans[7].errors.append((22, 20, 0x3C))
    plans[8].errors.append((31, 27, 0xE7))
    return {"beats": traffic.stream(plans, 105)[0], "seed": 105, "ser": 0.0,
            "notes": "single errors in block 5 row 4 symbol 9, block 6 row 13 symbol 2, block 7 row 22 "
                     "symbol 20 and block 8 row 31 symbol 27, each corrected once"}


def case_dropped_block():
    plans = [Plan() for _ in range(7)]
    plans[6].errors.append((10, 20, 0x77))
    plans[6].errors.append((3, 5, 0x19))
    plans.append(Plan(framing="early", cut=40))
    plans += [Plan(ser=0.002) for _ in range(11)]
    plans = padded(plans)
    return {"beats": traffic.stream(plans, 106)[0], "seed": 106, "ser": 0.002,
            "require": {"purged entries and updates": 2},
            "notes": "block 6 sends updates to the filling block 7, whose transfer ends after 40 beats with "
                     "an early rx_sob; the new stream takes block number 7 and slot 7 is reused by block 15"}


def partner_stale_values(rng):
    # R1 at 8 steps, decoder 0: (6, 4) and (6, 20) decode at their third visit, in sweep 8, once
    # (7, 20) and (7, 12) have removed two errors from each. (7, 4) reads 16 steps after (6, 4) and
    # 8 steps after (6, 20).
    a, k, b = (6, 20), (6, 4), (7, 4)
    eight = {"E": (6, 20, 17), "F1": (6, 20, 2), "F2": (6, 20, 11),
             "M": (6, 4, 5), "K1": (6, 4, 19), "K2": (6, 4, 28),
             "G1": (7, 4, 1), "G2": (7, 4, 10)}

    def accept_eight(values):
        return (fails(a, values, [eight[n] for n in ("E", "F1", "F2")])
                and fails(k, values, [eight[n] for n in ("M", "K1", "K2")])
                and fails(b, values, [eight[n] for n in ("M", "E", "G1", "G2")])
                and miscorrects(b, values, [eight[n] for n in ("E", "G1", "G2")]))

    # R1 at 4 steps, decoder 1: the same pattern on (6, 1), (6, 25) and (7, 1)
    a4, k4, b4 = (6, 25), (6, 1), (7, 1)
    four = {"E": (6, 25, 29), "F1": (6, 25, 3), "F2": (6, 25, 14),
            "M": (6, 1, 7), "K1": (6, 1, 10), "K2": (6, 1, 21),
            "G1": (7, 1, 4), "G2": (7, 1, 12)}

    def accept_four(values):
        return (fails(a4, values, [four[n] for n in ("E", "F1", "F2")])
                and fails(k4, values, [four[n] for n in ("M", "K1", "K2")])
                and fails(b4, values, [four[n] for n in ("M", "E", "G1", "G2")])
                and fails(b4, values, [four[n] for n in ("E", "G1", "G2")]))

    # R6, decoder 0: (11, 2) reads in sweep 12 at step 33, after corrections of its symbols by
    # (10, 2) at step 17, (10, 10) at step 21 and (10, 18) at step 25.
    c, a1, a2, k6 = (11, 2), (10, 10), (10, 18), (10, 2)
    six = {"E1": (10, 10, 9), "E2": (10, 18, 18), "M": (10, 2, 3), "H": (11, 2, 2),
           "A1F1": (10, 10, 4), "A1F2": (10, 10, 25), "A2F1": (10, 18, 6), "A2F2": (10, 18, 30),
           "KF1": (10, 2, 13), "KF2": (10, 2, 27)}

    def accept_six(values):
        return (fails(a1, values, [six[n] for n in ("E1", "A1F1", "A1F2")])
                and fails(a2, values, [six[n] for n in ("E2", "A2F1", "A2F2")])
                and fails(k6, values, [six[n] for n in ("M", "KF1", "KF2")])
                and fails(c, values, [six[n] for n in ("M", "E1", "E2", "H")])
                and miscorrects(c, values, [six[n] for n in ("E1", "E2", "H")]))

    values = {}
    values.update(choose_values(list(eight.values()), accept_eight, rng))
    values.update(choose_values(list(four.values()), accept_four, rng))
    values.update(choose_values(list(six.values()), accept_six, rng))
    return values


def case_partner_stale():
    rng = random.Random(107)
    plans = padded([Plan() for _ in range(14)])
    place(plans, partner_stale_values(rng))
    return {"beats": traffic.stream(plans, 107)[0], "seed": 107, "ser": 0.0,
            "require": {"partner read 4 steps after a correction": 1, "partner read 8 steps after a correction": 1,
                        "read with updates from 12 and 8 steps before": 1},
            "notes": "sweep 8 corrects (6, 20) and (6, 25), whose partners (7, 4) and (7, 1) are read 8 and "
                     "4 steps later with the update still in the age line; sweep 12 reads (11, 2) with the "
                     "update of (10, 10) from 12 steps before merged and that of (10, 18) from 8 steps "
                     "before not yet merged"}


def heavy_errors(block, rng, classes=range(8), row_only=(), taken=()):
    # Every codeword of the block gets one row error in group 0 and one diagonal error. The diagonal
    # errors of a row class sit in one row of the previous block, four to a row, so that row never
    # decodes before the codewords of the block do. Both corrections of each codeword then need an
    # update, to 16 filling-block codewords and 4 older ones per decoder.
    errors = {}
    for offset in list(classes) + list(row_only):
        rows = [offset + 8 * index for index in range(4)]
        if offset not in row_only:
            loaded = next(row for row in rows if (block - 1, row) not in taken)
            for group in range(4):
                errors[(block - 1, loaded, 8 * group + rng.randrange(8))] = rng.randrange(1, 256)
        for row in rows:
            errors[(block, row, rng.randrange(8))] = rng.randrange(1, 256)
    return errors


def late_flip(rng, chain):
    # (7, y) holds K and three errors in its row. Once (6, k) removes K in sweep 8, (7, y) reads the
    # three errors alone and miscorrects, flipping the symbol R that it shares with (6, 0).
    y, k, symbols = chain["y"], chain["k"], dict(chain["symbols"])
    r_position = position_in(y, chain["r"])
    k_position = position_in(y, symbols["K"])
    while True:
        for index, group in enumerate(chain["groups"]):
            symbols["E%d" % index] = (7, y[1], 8 * group + rng.randrange(8))
        if len(set(symbols.values())) < len(symbols):
            continue
        listed = list(symbols.values())
        errors_of_y = [symbols[name] for name in ("E0", "E1", "E2")]
        for _ in range(3000):
            values = {symbol: rng.randrange(1, 256) for symbol in listed}
            result = rs.decode(read_of(y, {symbol: values[symbol] for symbol in errors_of_y}))
            positions = [position for position, _ in result.corrections]
            if (len(positions) == 2 and r_position in positions and k_position not in positions
                    and fails(k, values, [symbols[name] for name in ("K", "F1", "F2")])
                    and fails(y, values, [symbols["K"]] + errors_of_y)):
                return values


def tx_err_values(rng):
    # Decoder 0, store full at a last visit. (7, 0) and (7, 24) miscorrect in sweep 8 and flip two
    # symbols of row 0 of block 6. (6, 0) decodes both at its last visit in sweep 9, when the updates
    # of block 8 have filled the store, so the second correction finds no entry.
    chosen = {}
    chosen.update(late_flip(rng, {"y": (7, 0), "k": (6, 8), "r": (6, 0, 5), "groups": (1, 2, 3), "symbols": {
        "K": (6, 8, 10), "F1": (6, 8, 4), "F2": (6, 8, 25)}}))
    chosen.update(late_flip(rng, {"y": (7, 24), "k": (6, 24), "r": (6, 0, 11), "groups": (3, 3, 3), "symbols": {
        "K": (6, 24, 6), "F1": (6, 24, 13), "F2": (6, 24, 18)}}))

    # Decoder 1, correction in the draining block at a last visit. (6, 1) holds D, T1 and T2 until
    # (7, 1) removes T1 and T2 in sweep 8, so it first decodes in sweep 9 and finds D in block 5,
    # which drains. (5, 25) and (6, 25) share three errors and never decode, so D stays.
    xd, kd, tau, w, z = (6, 1), (6, 9), (7, 1), (5, 25), (6, 25)
    drain = {"D": (5, 25, 27), "T1": (6, 1, 2), "T2": (6, 1, 6),
             "K": (6, 9, 13), "F1": (6, 9, 4), "F2": (6, 9, 21),
             "Y1": (5, 25, 1), "Y2": (5, 25, 3), "Y3": (5, 25, 6)}

    def accept_drain(values):
        return (fails(xd, values, [drain[n] for n in ("D", "T1", "T2")])
                and fails(kd, values, [drain[n] for n in ("K", "F1", "F2")])
                and fails(tau, values, [drain[n] for n in ("T1", "T2", "K")])
                and fails(w, values, [drain[n] for n in ("D", "Y1", "Y2", "Y3")])
                and fails(z, values, [drain[n] for n in ("Y1", "Y2", "Y3")]))

    chosen.update(choose_values(list(drain.values()), accept_drain, rng))
    return chosen


def case_tx_err_cases():
    rng = random.Random(110)
    plans = padded([Plan() for _ in range(10)])
    place(plans, tx_err_values(rng))
    place(plans, heavy_errors(8, rng, classes=(1, 2, 3, 4, 5, 6, 7), row_only=(0,),
                              taken=[(7, 1), (7, 9), (7, 25)]))
    return {"beats": traffic.stream(plans, 110)[0], "seed": 110, "ser": 0.0,
            "require": {"dropped draining at last visit": 1, "marked store full": 1},
            "notes": "every codeword of block 8 has a row error and a diagonal error, so its updates fill the "
                     "store at the start of sweep 9; "
                     "(6, 0) decodes at its last visit, finds no store space and marks row 0 of block 6; "
                     "(6, 1) decodes at its last visit and its correction in the draining block 5 is dropped"}


def stuck_row(block, row, group, rng):
    # Three errors in one group of a row also sit in one codeword of the next block, so neither
    # codeword ever decodes and the row stays marked.
    columns = rng.sample(range(8 * group, 8 * group + 8), 3)
    symbols = [(block, row, column) for column in columns]
    partner = (block + 1, (row - 8 * group) % braid.ROWS)

    def accept(values):
        return fails((block, row), values, symbols) and fails(partner, values, symbols)

    return choose_values(symbols, accept, rng)


def store_fill(block, rng):
    # Rows 0 to 23 send one update each to the filling block and take store entries 0 to 23 in
    # order. Rows 24 and 25 then send a second update as well, to codewords that hold an entry.
    errors = {}
    for row in range(26):
        errors[(block, row, rng.randrange(8))] = rng.randrange(1, 256)
        if row >= 24:
            errors[(block, row, 8 + rng.randrange(8))] = rng.randrange(1, 256)
    return errors


def case_row_marks():
    rng = random.Random(111)
    plans = padded([Plan() for _ in range(12)])
    place(plans, stuck_row(3, 8, 0, rng))
    place(plans, stuck_row(3, 28, 0, rng))
    place(plans, stuck_row(6, 7, 0, rng))
    place(plans, store_fill(10, rng))
    return {"beats": traffic.stream(plans, 111)[0], "seed": 111, "ser": 0.0,
            "notes": "three errors in group 0 of block 3 rows 8 and 28 and of block 6 row 7 leave those rows "
                     "marked in slots 3 and 6; single row errors in rows 0 to 23 of block 10 and two in rows "
                     "24 and 25 hold 24 store entries while second updates merge"}


def case_stream_start():
    # The corrections of block 8 stall the end of sweep 8, so sweep 10 issues its first step right after
    # the last step of sweep 8. Block 9 starts a new stream, so the row updates decided in the first steps
    # of sweep 10 find their partners unreadable.
    rng = random.Random(112)
    plans = [Plan() for _ in range(9)]
    plans.append(Plan(framing="early", cut=1))
    plans += [Plan() for _ in range(4)]
    place(plans, heavy_errors(8, rng))
    plans = padded(plans)
    return {"beats": traffic.stream(plans, 112)[0], "seed": 112, "ser": 0.0,
            "notes": "every codeword of block 8 has a row error and a diagonal error, and an early rx_sob "
                     "after one beat makes block 9 the first of a new stream"}


# tx_a holds the beats that leave before the core reset takes effect, on the first clk edge
# after rst_n falls, in the testbench's core_reset run. How many that is depends on the drain's
# cycle timing, which the model leaves out, so the count is given here. One beat more means the
# reset took effect late.
RESET_BEATS = {2: 535, 1: 491}


def case_reset():
    before = padded([Plan(ser=0.01) for _ in range(8)])
    after = padded([Plan(ser=0.01) for _ in range(8)])
    return {"parts": {"a": traffic.stream(before, 108)[0], "b": traffic.stream(after, 109)[0]},
            "seed": "108 (a), 109 (b)", "ser": 0.01, "cut": {"a": RESET_BEATS},
            "notes": "rx_a is sent before a core reset in mid-traffic, rx_b after it from an empty design; "
                     "tx_a holds the first %d (DECODERS = 2) and %d (DECODERS = 1) beats of the model's output "
                     "for rx_a, those that leave before the reset takes effect on the first clk edge after rst_n "
                     "falls in the testbench's core_reset run; tx before the reset must be a prefix of tx_a"
                     % (RESET_BEATS[2], RESET_BEATS[1])}


def row_errors(block, rng):
    # One error in group 0 of every row. Codeword (b, i) holds the row error of (b, i) and the
    # diagonal error of (b - 1, i), so it has two when both blocks carry errors.
    return {(block, row, rng.randrange(8)): rng.randrange(1, 256) for row in range(braid.ROWS)}


def overrun_shape(seed, clean, burst, after):
    rng = random.Random(seed)
    plans = [Plan() for _ in range(clean + burst + after + OVERRUN_TAIL)]
    for block in range(clean, clean + burst):
        place(plans, row_errors(block, rng))
    beats, sent, errors = traffic.stream(plans, seed)
    return {"beats": beats, "sent": sent, "errors": errors, "burst": (clean, clean + burst - 1),
            "idle": (braid.BEATS_IN * (clean + burst + after), OVERRUN_IDLE)}


def case_overrun():
    return {"shapes": {1: overrun_shape(113, 4, 31, 16), 2: overrun_shape(114, 40, 19, 60)},
            "seed": "113 (DECODERS = 1), 114 (DECODERS = 2)", "ser": 0.0,
            "notes": "one error in group 0 of every row of the burst blocks, so every codeword of a burst block "
                     "after the first has two; with DECODERS = 1 blocks 0 to 3 are clean, 4 to 34 burst and "
                     "35 to 50 clean, with DECODERS = 2 blocks 0 to 39 are clean, 40 to 58 burst and 59 to 118 "
                     "clean; then %d idle cycles and %d clean blocks. Which blocks the design drops depends on "
                     "its timing, so the case gives each sent block's data payload (payload*.hex, 56 lines a "
                     "block) and the first beat after the idle cycles with their count (idle*.hex), and no "
                     "expected tx" % (OVERRUN_IDLE, OVERRUN_TAIL)}


CASES = {
    "workload": case_workload,
    "clean": case_clean,
    "burst": case_burst,
    "framing": case_framing,
    "reset": case_reset,
    "partner_stale": case_partner_stale,
    "consumed_update": case_consumed_update,
    "dropped_block": case_dropped_block,
    "tx_err_cases": case_tx_err_cases,
    "row_marks": case_row_marks,
    "stream_start": case_stream_start,
    "overrun": case_overrun,
}


# OUTPUT
def run_both(beats):
    return {decoders: fec.run(beats, decoders=decoders) for decoders in (2, 1)}


def write_part(directory, suffix, beats, models):
    write_lines(os.path.join(directory, "rx%s.hex" % suffix), rx_lines(beats))
    write_lines(os.path.join(directory, "tx%s.hex" % suffix), tx_lines(models[2]))
    write_lines(os.path.join(directory, "tx%s_d1.hex" % suffix), tx_lines(models[1]))


def summary(models, beats):
    two, one = models[2], models[1]
    lines = [
        "rx beats = %d" % len(beats),
        "blocks in = %d" % two.counters.blocks_in,
        "blocks dropped = %d" % two.counters.blocks_dropped,
        "blocks out = %d (DECODERS = 2), %d (DECODERS = 1)" % (two.counters.blocks_out, one.counters.blocks_out),
        "corrections = %d (DECODERS = 2), %d (DECODERS = 1)" % (two.counters.corrections, one.counters.corrections),
        "dropped for store space = %d (DECODERS = 2), %d (DECODERS = 1)" % (two.counters.dropped,
                                                                           one.counters.dropped),
        "uncorrected rows = %d (DECODERS = 2), %d (DECODERS = 1)" % (two.counters.uncorrected,
                                                                    one.counters.uncorrected),
        "store peak = %s (DECODERS = 2), %s (DECODERS = 1)" % (" / ".join(map(str, two.peaks())),
                                                              " / ".join(map(str, one.peaks()))),
    ]
    return lines


# Without drops every block after the first leaves clean, so a beat with tx_err low and other data
# than its payload is a fault of the design.
def shape_summary(name, decoders, shape):
    model = fec.run(shape["beats"], decoders=decoders)
    for index in range(1, model.counters.blocks_out):
        beats = model.tx[braid.BEATS_OUT * index:braid.BEATS_OUT * (index + 1)]
        symbols = b"".join(data.to_bytes(16, "big") for _, data in beats)
        if symbols != bytes(traffic.data_of(shape["sent"][index])) or any(flags & 2 for flags, _ in beats):
            raise AssertionError("case %s: block %d does not leave clean without drops" % (name, index))
    return [
        "rx beats = %d" % len(shape["beats"]),
        "blocks sent = %d" % len(shape["sent"]),
        "burst blocks = %d to %d" % shape["burst"],
        "symbol errors = %d" % shape["errors"],
        "idle cycles = %d before beat %d" % (shape["idle"][1], shape["idle"][0]),
        "without drops: blocks out = %d, corrections = %d, dropped for store space = %d, uncorrected rows = %d"
        % (model.counters.blocks_out, model.counters.corrections, model.counters.dropped,
           model.counters.uncorrected),
    ]


def build(name, directory):
    case = CASES[name]()
    os.makedirs(directory, exist_ok=True)
    meta = ["generated = " + COMMAND, "case = " + name, "seed = %s" % case["seed"], "ser = %s" % case["ser"],
            "store depth = %d (DECODERS = 2), %d (DECODERS = 1)" % (fec.STORE_DEPTH[2], fec.STORE_DEPTH[1])]

    if "shapes" in case:
        blocks = 0
        for decoders, shape in case["shapes"].items():
            suffix = "_d1" if decoders == 1 else ""
            beats = shape["beats"]
            write_lines(os.path.join(directory, "rx%s.hex" % suffix), rx_lines(beats))
            write_lines(os.path.join(directory, "payload%s.hex" % suffix), payload_lines(shape["sent"]))
            write_lines(os.path.join(directory, "idle%s.hex" % suffix), ["%x" % value for value in shape["idle"]])
            meta += ["DECODERS = %d: %s" % (decoders, line) for line in shape_summary(name, decoders, shape)]
            blocks += len(shape["sent"])
    elif "parts" in case:
        blocks = 0
        for part, beats in case["parts"].items():
            models = run_both(beats)
            for decoders, count in case.get("cut", {}).get(part, {}).items():
                models[decoders].tx = models[decoders].tx[:count]
            write_part(directory, "_" + part, beats, models)
            if part == "b":
                write_lines(os.path.join(directory, "counters_b.hex"), counter_lines(models[2]))
                write_lines(os.path.join(directory, "counters_b_d1.hex"), counter_lines(models[1]))
            meta += ["%s: %s" % (part, line) for line in summary(models, beats)]
            blocks += models[2].counters.blocks_in
    else:
        beats = case["beats"]
        models = run_both(beats)
        for event, count in case.get("require", {}).items():
            if models[2].events[event] < count:
                raise AssertionError("case %s: event '%s' seen %d times" % (name, event, models[2].events[event]))
        write_part(directory, "", beats, models)
        write_lines(os.path.join(directory, "counters.hex"), counter_lines(models[2]))
        write_lines(os.path.join(directory, "counters_d1.hex"), counter_lines(models[1]))
        meta += summary(models, beats)
        meta += ["event %s = %d" % (event, count) for event, count in sorted(models[2].events.items()) if count]
        blocks = models[2].counters.blocks_in

    meta.append("notes = " + case["notes"])
    write_lines(os.path.join(directory, "meta.txt"), meta)
    return blocks


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.generate",
                                     description="Rebuild the test vectors in tests/cases/.")
    parser.add_argument("cases", nargs="*", help="cases to rebuild (default: all)")
    parser.add_argument("--output", default=os.path.join("tests", "cases"))
    options = parser.parse_args()

    for name in options.cases or list(CASES):
        start = time.time()
        blocks = build(name, os.path.join(options.output, name))
        print("%-16s %4d blocks in  %5.1f s" % (name, blocks, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
