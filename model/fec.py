from collections import Counter
from dataclasses import dataclass, field

from model import braid, gf, rs

# Store depth per DECODERS value, sized from 1% symbol error rate runs with framing errors
STORE_DEPTH = {2: 24, 1: 32}
VISIBILITY = 11
CONFLICT_WINDOW = 10
MERGE_AGE = 12
DECIDE_STAGE = 8
WRITE_STAGE = 9


class ConsistencyError(Exception):
    pass


@dataclass
class Counters:
    blocks_in: int = 0
    blocks_dropped: int = 0
    blocks_out: int = 0
    corrections: int = 0
    dropped: int = 0
    uncorrected: int = 0

    def values(self):
        return [self.blocks_in, self.blocks_dropped, self.blocks_out,
                self.corrections, self.dropped, self.uncorrected]


@dataclass
class Step:
    index: int
    block: int
    row: int
    decodable: bool
    last: bool
    read: int = 0
    entry: int = 0
    result: rs.Decode = None
    decided: bool = False
    corrections: list = field(default_factory=list)
    write_back: int = None
    dropped: int = 0
    mark: tuple = None


@dataclass
class Update:
    key: tuple
    delta: int
    source: int


class DecoderUnit:
    def __init__(self, index, depth):
        self.index = index
        self.depth = depth
        self.store = {}
        self.sources = {}
        self.age_line = {}
        self.pipeline = {}
        self.applied = {}
        self.peak = 0
        self.histogram = Counter()

    def reserved(self):
        return sum(len(updates) for updates in self.age_line.values())

    def occupancy(self):
        return len(self.store) + self.reserved()

    def purge(self, slot):
        removed = 0
        for key in [key for key in self.store if key[0] == slot]:
            del self.store[key]
            del self.sources[key]
            removed += 1
        for source in list(self.age_line):
            kept = [update for update in self.age_line[source] if update.key[0] != slot]
            removed += len(self.age_line[source]) - len(kept)
            if kept:
                self.age_line[source] = kept
            else:
                del self.age_line[source]
        return removed

    def merge(self, updates):
        for update in updates:
            self.store[update.key] = self.store.get(update.key, 0) ^ update.delta
            self.sources.setdefault(update.key, []).append(update.source)


class FecModel:
    def __init__(self, decoders=2, store_depth=None, check=True, merge_age=MERGE_AGE,
                 write_back_entries=True, purge=True, drop_draining=True, overrun=()):
        self.schedule = braid.Schedule(decoders)
        self.decoders = decoders
        self.store_depth = store_depth or STORE_DEPTH[decoders]
        self.check = check
        self.merge_age = merge_age
        self.write_back_entries = write_back_entries
        self.purge_enabled = purge
        self.drop_draining = drop_draining
        self.overrun = frozenset(overrun)

        self.banks = [[bytearray(8) for _ in range(128)] for _ in range(8)]
        self.macros = [[0] * 128 for _ in range(2)]
        self.units = [DecoderUnit(index, self.store_depth) for index in range(decoders)]
        self.counters = Counters()
        self.events = Counter()
        self.first = {}
        self.marks = {}
        self.tx = []
        self.write_backs = []
        self.loads = []
        self.arrivals = []
        self.next_step = 0
        self.sweep = None

        # input side
        self.hunting = True
        self.new_stream = True
        self.block_first = True
        self.beat = 0
        self.beats_received = 0
        self.starts_received = 0
        self.next_block = 0
        self.rows = [[0] * braid.SYMBOLS for _ in range(braid.ROWS)]
        self.previous_rows = [[0] * braid.SYMBOLS for _ in range(braid.ROWS)]

    # INPUT
    # A block whose slot still holds an unsent block is dropped. That depends on cycle
    # timing, which the model leaves out, so the overrun set names those blocks by the
    # ordinal of their rx_sob beat among all beats with rx_sob.
    def receive(self, sob, data):
        self.beats_received += 1
        slot_busy = False
        if sob:
            slot_busy = self.starts_received in self.overrun
            self.starts_received += 1
        if not sob:
            if self.beat:
                self.write_beat(data)
            elif not self.hunting:
                self.framing_error()
            return
        if self.beat:
            self.framing_error()
        if slot_busy:
            self.overrun_drop()
            return
        self.start_block()
        self.write_beat(data)

    def disable(self):
        if self.beat:
            self.counters.blocks_dropped += 1
        self.beat = 0
        self.hunting = True
        self.new_stream = True

    def framing_error(self):
        self.counters.blocks_dropped += 1
        self.events["framing"] += 1
        self.beat = 0
        self.hunting = True
        self.new_stream = True

    def overrun_drop(self):
        self.counters.blocks_dropped += 1
        self.events["overrun"] += 1
        self.beat = 0
        self.hunting = True
        self.new_stream = True

    def start_block(self):
        self.hunting = False
        self.block_first = self.new_stream
        self.new_stream = False
        self.beat = 0

    def write_beat(self, data):
        block = self.next_block
        row, half = divmod(self.beat, 2)
        symbols = data.to_bytes(16, "big")
        self.rows[row][16 * half:16 * half + 16] = list(symbols)
        for group in (2 * half, 2 * half + 1):
            bank, address = braid.bank_location(block, row, group)
            self.banks[bank][address][:] = symbols[8 * (group - 2 * half):8 * (group - 2 * half) + 8]

        if half:
            self.load(block, row)

        self.beat += 1
        if self.beat == braid.BEATS_IN:
            self.accept()

    def load(self, block, row):
        word = 0
        for position in range(32):
            group, offset = divmod(position, 8)
            word ^= gf.TERM[position][self.previous_rows[(row + 8 * group) % 32][8 * group + offset]]
        for symbol in range(32):
            word ^= gf.TERM[32 + symbol][self.rows[row][symbol]]
        macro, address = braid.macro_location(block, row)
        self.macros[macro][address] = word
        self.loads.append((self.beats_received - 1, macro))

    def accept(self):
        block = self.next_block
        self.next_block += 1
        self.first[block] = self.block_first
        self.counters.blocks_in += 1
        self.arrivals.append(self.beats_received - 1)
        self.previous_rows = self.rows
        self.rows = [[0] * braid.SYMBOLS for _ in range(braid.ROWS)]
        self.beat = 0
        if self.schedule.has_sweep(block):
            self.run_sweep(block)

    # SWEEPS
    def run_sweep(self, sweep):
        if self.next_step != 64 * sweep:
            raise AssertionError("sweep %d does not follow step %d" % (sweep, self.next_step))
        self.sweep = sweep

        for block in self.schedule.draining(sweep):
            if block >= 0:
                self.drain(block)

        for offset in range(self.schedule.steps):
            self.cycle(64 * sweep + offset)

        if self.check:
            self.check_consistency()

    def cycle(self, step):
        sweep = self.schedule.sweep_of_step(step)
        first_step = step == 64 * sweep
        for unit in self.units:
            occupancy = unit.occupancy()

            # purge
            if first_step and self.purge_enabled:
                for block in self.schedule.new_blocks(sweep):
                    if block >= 0 and self.first[block]:
                        self.events["purged entries and updates"] += unit.purge(braid.slot(block))

            # merge
            unit.merge(unit.age_line.pop(step - self.merge_age, []))

            # consume
            record = unit.pipeline.get(step - 1)
            if record is not None and record.decodable:
                self.consume(unit, record)

            # decide
            record = unit.pipeline.get(step - DECIDE_STAGE)
            if record is not None:
                self.decide(unit, record, occupancy, sweep)

            # write back and correct
            record = unit.pipeline.pop(step - WRITE_STAGE, None)
            if record is not None:
                self.finish(record)

            # issue
            unit.pipeline[step] = self.issue(step, unit.index)
            unit.applied.pop(step - DECIDE_STAGE - CONFLICT_WINDOW, None)
            unit.peak = max(unit.peak, unit.occupancy())
            unit.histogram[unit.occupancy()] += 1
        self.next_step = step + 1

    def issue(self, step, decoder):
        block, row = self.schedule.codeword(step, decoder)
        decodable = block >= 0 and not self.first[block]
        last = block >= 0 and self.schedule.last_visit(block, row) == step
        return Step(step, block, row, decodable, last)

    def consume(self, unit, record):
        macro, address = braid.macro_location(record.block, record.row)
        key = (braid.slot(record.block), record.row)
        entry = unit.store.pop(key, 0)
        sources = unit.sources.pop(key, [])
        record.entry = entry
        record.read = self.macros[macro][address] ^ entry
        record.result = rs.decode(record.read)

        pending = [source for source, updates in unit.age_line.items()
                   if any(update.key == key for update in updates)]
        if record.index - 12 in sources and record.index - 8 in pending:
            self.events["read with updates from 12 and 8 steps before"] += 1

    def readable(self, block, row, step, sweep):
        if block < 0:
            return False
        if block <= sweep and self.first[block]:
            return False
        return self.schedule.last_visit(block, row) >= step + VISIBILITY

    def decide(self, unit, record, occupancy, sweep):
        record.decided = True
        if record.block < 0:
            return
        if not record.decodable:
            if record.last:
                record.mark = (True, "first of stream")
            return

        result = record.result
        if result.fail:
            self.events["decode fail"] += 1
        free = unit.depth - occupancy
        draining = self.schedule.draining(sweep)
        recent = set()
        for source in range(record.index - CONFLICT_WINDOW, record.index):
            recent |= unit.applied.get(source, set())

        updates = []
        applied = []
        space_drop_in_row = False
        for position, value in result.corrections:
            block, row, symbol = braid.codeword_symbol(record.block, record.row, position)
            if self.drop_draining and block in draining:
                self.events["dropped draining"] += 1
                if record.last:
                    self.events["dropped draining at last visit"] += 1
                continue
            if (braid.slot(block), row, symbol) in recent:
                self.events["dropped conflict"] += 1
                continue

            partner_block, partner_row, partner_position = braid.partner(record.block, record.row, position)
            if self.readable(partner_block, partner_row, record.index, sweep):
                if len(updates) >= free:
                    record.dropped += 1
                    self.events["dropped store full"] += 1
                    if position >= 32:
                        space_drop_in_row = True
                    continue
                updates.append(Update((braid.slot(partner_block), partner_row),
                                      gf.TERM[partner_position][value], record.index))
            else:
                self.events["applied without update"] += 1
            applied.append((block, row, symbol, value, position))

            for visit in self.schedule.visits(partner_block, partner_row):
                if record.index < visit < record.index + VISIBILITY:
                    self.events["partner read %d steps after a correction" % (visit - record.index)] += 1

        unit.applied[record.index] = {(braid.slot(block), row, symbol) for block, row, symbol, _, _ in applied}
        if updates:
            unit.age_line[record.index] = updates

        own = record.read
        for _, _, _, value, position in applied:
            own ^= gf.TERM[position][value]
        if applied or (self.write_back_entries and record.entry):
            record.write_back = own
        record.corrections = applied

        if record.last:
            if result.fail:
                record.mark = (True, "decode fail")
            elif space_drop_in_row:
                record.mark = (True, "store full")
            else:
                record.mark = (False, None)

    def finish(self, record):
        self.counters.corrections += len(record.corrections)
        self.counters.dropped += record.dropped
        if record.mark is not None:
            uncorrected, reason = record.mark
            self.marks.setdefault(record.block, [None] * braid.ROWS)[record.row] = uncorrected
            if uncorrected:
                self.counters.uncorrected += 1
                self.events["marked %s" % reason] += 1

        if record.write_back is not None:
            macro, address = braid.macro_location(record.block, record.row)
            self.macros[macro][address] = record.write_back
            self.write_backs.append((record.index, macro))
        for block, row, symbol, value, _ in record.corrections:
            bank, address = braid.bank_location(block, row, symbol // 8)
            self.banks[bank][address][symbol % 8] ^= value

    # OUTPUT
    def pending_corrections(self):
        pending = {}
        for unit in self.units:
            for record in unit.pipeline.values():
                if record.decided:
                    for block, row, symbol, value, _ in record.corrections:
                        key = (block, row, symbol)
                        pending[key] = pending.get(key, 0) ^ value
        return pending

    def drain(self, block):
        if any(key[0] == block for key in self.pending_corrections()):
            raise AssertionError("block %d drains with a correction pending" % block)
        flags = self.marks.pop(block, None)
        if flags is None or None in flags:
            raise AssertionError("block %d drains before the last visit of every row" % block)

        symbols = []
        for row in range(braid.ROWS):
            row_symbols = []
            for group in range(braid.GROUPS):
                bank, address = braid.bank_location(block, row, group)
                row_symbols.extend(self.banks[bank][address])
            symbols.extend(row_symbols[:braid.DATA_SYMBOLS])

        for beat in range(braid.BEATS_OUT):
            rows = {(16 * beat + index) // braid.DATA_SYMBOLS for index in range(16)}
            error = any(flags[row] for row in rows)
            data = int.from_bytes(bytes(symbols[16 * beat:16 * beat + 16]), "big")
            self.tx.append(((int(error) << 1) | int(beat == 0), data))
        self.counters.blocks_out += 1

    # CHECKS
    def bank_symbol(self, block, row, symbol):
        bank, address = braid.bank_location(block, row, symbol // 8)
        return self.banks[bank][address][symbol % 8]

    def check_consistency(self):
        last = self.next_step - 1
        pending = self.pending_corrections()
        for unit in self.units:
            held = {}
            for record in unit.pipeline.values():
                if not record.decodable or record.index == last:
                    continue
                if record.decided:
                    if record.write_back is not None:
                        held[(record.block, record.row)] = record.write_back
                else:
                    held[(record.block, record.row)] = record.read

            in_flight = {}
            for updates in unit.age_line.values():
                for update in updates:
                    in_flight[update.key] = in_flight.get(update.key, 0) ^ update.delta

            for block in range(self.next_block):
                if self.first[block]:
                    continue
                for row in range(braid.ROWS):
                    if self.schedule.decoder_of_row(row) != unit.index:
                        continue
                    if self.schedule.last_visit(block, row) <= last:
                        continue
                    key = (braid.slot(block), row)
                    macro, address = braid.macro_location(block, row)
                    stored = held.get((block, row), self.macros[macro][address])
                    stored ^= unit.store.get(key, 0) ^ in_flight.get(key, 0)

                    data = 0
                    for position, symbol in enumerate(braid.codeword_symbols(block, row)):
                        value = self.bank_symbol(*symbol) ^ pending.get(symbol, 0)
                        data ^= gf.TERM[position][value]
                    if stored != data:
                        raise ConsistencyError(
                            "codeword (%d, %d) after step %d: stored syndrome %08x, data syndrome %08x"
                            % (block, row, last, stored, data))

    # RESULTS
    def peaks(self):
        return [unit.peak for unit in self.units]


def run(beats, decoders=2, **options):
    model = FecModel(decoders=decoders, **options)
    for sob, data in beats:
        model.receive(sob, data)
    return model
