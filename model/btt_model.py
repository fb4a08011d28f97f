# Yildun-BTT reference model

WINDOW_DEPTH = 12
STORE_DEPTH = 12
RETIRE_LIMIT = -4096
RELATE_CYCLES = 64
WRAP = 1 << 16
BLOCK_ID = 0x42545401

# register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
SCRATCH = 0x03
COINC = 0x04
MOMENTUM = 0x05
ANGLE = 0x06
SPREAD = 0x07
MATCH = 0x08
TABLE_ADDR = 0x09
TABLE_DATA = 0x0A
HITS1 = 0x10
HITS2 = 0x11
HITS3 = 0x12
SEEDS = 0x13
TRIPLETS = 0x14
TRACKS = 0x15
CANDIDATES = 0x16
RECORDS = 0x17
UNMATCHED = 0x18
COMB_STALLS = 0x19
OUT_STALLS = 0x1A

COUNTER_NAMES = {
    HITS1: "HITS1",
    HITS2: "HITS2",
    HITS3: "HITS3",
    SEEDS: "SEEDS",
    TRIPLETS: "TRIPLETS",
    TRACKS: "TRACKS",
    CANDIDATES: "CANDIDATES",
    RECORDS: "RECORDS",
    UNMATCHED: "UNMATCHED",
    COMB_STALLS: "COMB_STALLS",
    OUT_STALLS: "OUT_STALLS",
}

RESET_VALUES = {
    SCRATCH: 0x00000000,
    COINC: 0x00101014,
    MOMENTUM: 0xFFFF0000,
    ANGLE: 0xFFFFFFFF,
    SPREAD: 0x0000FFFF,
    MATCH: 0x00000014,
    TABLE_ADDR: 0x00000000,
}

WRITE_MASKS = {
    SCRATCH: 0xFFFFFFFF,
    COINC: 0x00FFFFFF,
    MOMENTUM: 0xFFFFFFFF,
    ANGLE: 0xFFFFFFFF,
    SPREAD: 0x0000FFFF,
    MATCH: 0x000000FF,
    TABLE_ADDR: 0x000000FF,
}


# word helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def diff(a, b):
    return signed(a - b, 16)


def sat8(value):
    return max(-128, min(127, value)) & 0xFF


def hit_word(time, column, row):
    return ((time & 0xFFFF) << 16) | ((column & 0xFF) << 8) | (row & 0xFF)


def hit_fields(word):
    return (word >> 16) & 0xFFFF, (word >> 8) & 0xFF, word & 0xFF


def candidate_word(time, payload):
    return ((time & 0xFFFF) << 48) | (payload & 0xFFFFFFFFFFFF)


def candidate_time(word):
    return (word >> 48) & 0xFFFF


def track_time(word):
    return (word >> 16) & 0xFFFF


def record_word(candidate, track):
    return (candidate << 32) | track


# configuration registers

class Config:
    def __init__(self):
        self.registers = {}
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)

    def write(self, address, data):
        self.registers[address] = data & WRITE_MASKS[address]

    def field(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    @property
    def t_half(self):
        return self.field(COINC, 0, 8)

    @property
    def col_half(self):
        return self.field(COINC, 8, 8)

    @property
    def row_half(self):
        return self.field(COINC, 16, 8)

    @property
    def mom_min(self):
        return self.field(MOMENTUM, 0, 16)

    @property
    def mom_max(self):
        return self.field(MOMENTUM, 16, 16)

    @property
    def angle_x_max(self):
        return self.field(ANGLE, 0, 16)

    @property
    def angle_y_max(self):
        return self.field(ANGLE, 16, 16)

    @property
    def spread_max(self):
        return self.field(SPREAD, 0, 16)

    @property
    def match_half(self):
        return self.field(MATCH, 0, 8)


# lane arithmetic

def average_offset(q):
    return (q * 0x5555 + 0x8000) >> 16


def table_index(v):
    return max(0, min(255, v + 128))


class Fit:
    def __init__(self, hit1, hit2, hit3, table, config):
        t1, col1, row1 = hit_fields(hit1)
        t2, col2, row2 = hit_fields(hit2)
        t3, col3, row3 = hit_fields(hit3)
        self.sx = col3 - col1
        self.sy = row3 - row1
        self.v = 2 * row2 - row1 - row3
        self.index = table_index(self.v)
        word = table[self.index]
        if word is None:
            raise ValueError("table entry %d used before it was loaded" % self.index)
        self.p = word >> 16
        self.k = signed(word, 16)
        self.ay = self.sy + self.k
        self.d1 = diff(t1, t2)
        self.d3 = diff(t3, t2)
        self.q = self.d1 + self.d3
        self.avg = average_offset(self.q)
        self.time = (t2 + self.avg) & 0xFFFF
        self.spread = max(self.d1, 0, self.d3) - min(self.d1, 0, self.d3)
        self.momentum_ok = config.mom_min <= self.p <= config.mom_max
        self.angle_ok = abs(self.sx) <= config.angle_x_max and abs(self.ay) <= config.angle_y_max
        self.spread_ok = self.spread <= config.spread_max
        self.accepted = self.momentum_ok and self.angle_ok and self.spread_ok
        self.track = (self.time << 16) | ((self.p >> 8) << 8) | sat8(self.ay)


# time alignment

class Station:
    # Wrap count and newest hit of one station's input since the flush
    def __init__(self):
        self.started = False
        self.epoch = 0
        self.newest = 0
        self.cycle = None

    def epoch_of(self, time):
        return self.epoch + (1 if self.started and time < self.newest else 0)

    def recent(self, cycle):
        return self.started and cycle - self.cycle <= RELATE_CYCLES

    def take(self, epoch, time, cycle):
        self.started = True
        self.epoch = epoch
        self.newest = time
        self.cycle = cycle


def nearest_offset(seed_epoch, seed_time, hit_epoch, hit_time):
    # Wraps to add to the hit's own count so that it lies within half a wrap of the seed
    step = hit_time - seed_time
    wrap = 1 if step >= WRAP // 2 else (-1 if step < -(WRAP // 2) else 0)
    return seed_epoch - hit_epoch - wrap


class Item:
    def __init__(self, word, serial, epoch, cycle, offsets):
        self.word = word
        self.serial = serial
        self.time = hit_fields(word)[0]
        self.epoch = epoch
        self.cycle = cycle
        self.offsets = offsets

    def __repr__(self):
        return "Item(%08x, epoch %d, cycle %s, offsets %s)" % (self.word, self.epoch, self.cycle, self.offsets)


class Realignment:
    # The last change of an outer station's offset: the transfer cycle that caused it, the old and the new offset
    def __init__(self, cycle, old, new):
        self.cycle = cycle
        self.old = old
        self.new = new


def distance(hit, seed, outer, offset, realignment):
    # Distance of an outer hit from a seed
    # A seed and a hit on one side of the last realignment take that side's offset. A seed before it places a later
    # hit with whichever offset places the hit later, and a seed after it places an earlier hit with whichever
    # places it earlier, so that each seed sees the station's hits in time order.
    if realignment is not None:
        seed_after = seed.cycle >= realignment.cycle
        hit_after = hit.cycle >= realignment.cycle
        if seed_after == hit_after:
            offset = realignment.new if seed_after else realignment.old
        elif hit_after:
            offset = max(realignment.old, realignment.new)
        else:
            offset = min(realignment.old, realignment.new)
    if offset is None:
        raise ValueError("no offset between station 2 and outer station %d for %r and %r" % (outer, hit, seed))
    return (hit.epoch + offset - seed.epoch) * WRAP + hit.time - seed.time


# outer station window

class Window:
    def __init__(self, outer, model):
        self.outer = outer
        self.model = model
        self.hits = []
        self.next = 0

    def distance(self, hit, seed):
        return distance(hit, seed, self.outer, self.model.offsets[self.outer], self.model.realignments[self.outer])

    def add(self, item):
        self.hits.append(item)

    def advance(self, seed, t_half):
        while self.next < len(self.hits):
            if self.distance(self.hits[self.next], seed) > t_half:
                return True
            self.next += 1
        return False

    def later_serial(self):
        if self.next < len(self.hits):
            return self.hits[self.next].serial
        return None

    def eligible(self):
        return range(max(0, self.next - WINDOW_DEPTH), self.next)

    def matches(self, seed, config):
        _, seed_col, seed_row = hit_fields(seed.word)
        found = []
        for i in self.eligible():
            hit = self.hits[i]
            _, col, row = hit_fields(hit.word)
            offset = self.distance(hit, seed)
            if abs(offset) <= config.t_half and abs(col - seed_col) <= config.col_half \
                    and abs(row - seed_row) <= config.row_half:
                found.append(hit.word)
        return found


# seed outcome

class SeedResult:
    def __init__(self, serial, seed, later1, later3):
        self.serial = serial
        self.seed = seed
        self.later1 = later1
        self.later3 = later3
        self.fits = []

    @property
    def tracks(self):
        return [fit.track for fit in self.fits if fit.accepted]


# track store

class TrackStore:
    def __init__(self):
        self.entries = []

    def add(self, track):
        self.entries.append([track, False])
        if len(self.entries) > STORE_DEPTH:
            self.entries.pop(0)

    def live(self):
        return [track for track, retired in self.entries if not retired]

    def match(self, time, half):
        best = None
        best_distance = None
        older_retired = True
        for entry in self.entries:
            offset = diff(track_time(entry[0]), time)
            if offset < RETIRE_LIMIT and older_retired:
                entry[1] = True
            older_retired = older_retired and entry[1]
            if entry[1] or abs(offset) > half:
                continue
            if best is None or abs(offset) <= best_distance:
                best = entry[0]
                best_distance = abs(offset)
        return best


# block

class Model:
    def __init__(self):
        self.config = Config()
        self.table = [None] * 256
        self.table_address = 0
        self.scratch = 0
        self.tracks = []
        self.seed_serial = 0
        self.hit_serials = [0, 0, 0]
        self.reset_core()

    def reset_core(self):
        self.new_spill()
        self.seeds = []
        self.store = TrackStore()
        self.cycle = -RELATE_CYCLES - 1
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.combination_stalls_possible = False
        self.output_stalls_possible = False

    def reset_config(self):
        self.config.reset()
        self.table_address = 0

    # configuration port

    def write(self, address, data):
        if address == TABLE_ADDR:
            self.table_address = data & 0xFF
        elif address == TABLE_DATA:
            self.table[self.table_address] = data & 0xFFFFFFFF
            self.table_address = (self.table_address + 1) & 0xFF
        elif address == CTRL:
            if data & 1:
                self.flush()
        elif address in WRITE_MASKS:
            self.config.write(address, data)

    def read(self, address):
        if address == ID:
            return BLOCK_ID
        if address == TABLE_ADDR:
            return self.table_address
        if address in self.config.registers:
            return self.config.registers[address]
        if address in COUNTER_NAMES:
            return self.counters[address] & 0xFFFFFFFF
        return 0

    def read_mask(self, address):
        if address == COMB_STALLS and self.combination_stalls_possible:
            return 0
        if address == OUT_STALLS and self.output_stalls_possible:
            return 0
        return 0xFFFFFFFF

    def note_ready_mode(self, mode):
        if mode != 0:
            self.output_stalls_possible = True

    # hits and seeds

    def new_spill(self):
        self.windows = [Window(0, self), Window(1, self)]
        self.stations = [Station(), Station(), Station()]
        self.offsets = [None, None]
        self.realignments = [None, None]

    def transfer(self, cycle, words):
        # Take the hits transferred in one cycle, a word or None for each station
        epochs = [None if word is None else self.stations[station].epoch_of(hit_fields(word)[0])
                  for station, word in enumerate(words)]
        for outer, station in ((0, 0), (1, 2)):
            seed_side, hit_side = self.stations[1], self.stations[station]
            pair = None
            if words[1] is not None and words[station] is not None:
                pair = (epochs[1], hit_fields(words[1])[0], epochs[station], hit_fields(words[station])[0])
            elif words[station] is not None and (seed_side.recent(cycle) or
                                                 (seed_side.started and self.offsets[outer] is None)):
                pair = (seed_side.epoch, seed_side.newest, epochs[station], hit_fields(words[station])[0])
            elif words[1] is not None and (hit_side.recent(cycle) or
                                           (hit_side.started and self.offsets[outer] is None)):
                pair = (epochs[1], hit_fields(words[1])[0], hit_side.epoch, hit_side.newest)
            if pair is not None:
                offset = nearest_offset(*pair)
                if self.offsets[outer] is not None and offset != self.offsets[outer]:
                    self.realignments[outer] = Realignment(cycle, self.offsets[outer], offset)
                self.offsets[outer] = offset
        for station, word in enumerate(words):
            if word is None:
                continue
            self.stations[station].take(epochs[station], hit_fields(word)[0], cycle)
            item = Item(word, self.hit_serials[station], epochs[station], cycle, list(self.offsets))
            self.hit_serials[station] += 1
            self.counters[HITS1 + station] += 1
            if station == 1:
                self.seeds.append((self.seed_serial, item))
                self.seed_serial += 1
            else:
                self.windows[station // 2].add(item)

    def send_hits(self, hits1, hits2, hits3, cycles=None):
        # Without transfer cycles, each station's hits of a call take consecutive cycles, starting more than 64
        # cycles after the last hit
        if cycles is None:
            start = self.cycle + RELATE_CYCLES + 1
            cycles = [[start + position for position in range(len(words))] for words in (hits1, hits2, hits3)]
        by_cycle = {}
        for station, (words, times) in enumerate(zip((hits1, hits2, hits3), cycles)):
            if len(words) != len(times):
                raise ValueError("station %d: %d hits and %d cycles" % (station + 1, len(words), len(times)))
            for word, cycle in zip(words, times):
                slot = by_cycle.setdefault(cycle, [None, None, None])
                if slot[station] is not None:
                    raise ValueError("station %d transfers two hits in cycle %d" % (station + 1, cycle))
                slot[station] = word
        for cycle in sorted(by_cycle):
            if cycle < self.cycle:
                raise ValueError("cycle %d lies before the model's cycle %d" % (cycle, self.cycle))
            self.transfer(cycle, by_cycle[cycle])
            self.cycle = cycle
        return self.compare_seeds(flushing=False)

    def compare_seeds(self, flushing):
        results = []
        while self.seeds:
            serial, seed = self.seeds[0]
            complete = [window.advance(seed, self.config.t_half) for window in self.windows]
            if not flushing and not all(complete):
                break
            self.seeds.pop(0)
            results.append(self.compare(serial, seed))
        return results

    def compare(self, serial, item):
        window1, window3 = self.windows
        seed = item.word
        result = SeedResult(serial, seed, window1.later_serial(), window3.later_serial())
        matches1 = window1.matches(item, self.config)
        matches3 = window3.matches(item, self.config)
        for hit1 in matches1:
            for hit3 in matches3:
                result.fits.append(Fit(hit1, seed, hit3, self.table, self.config))
        if len(result.fits) > 2:
            self.combination_stalls_possible = True
        self.counters[SEEDS] += 1
        self.counters[TRIPLETS] += len(result.fits)
        for track in result.tracks:
            self.store.add(track)
            self.tracks.append(track)
            self.counters[TRACKS] += 1
        return result

    def pending_seeds(self):
        return len(self.seeds)

    def flush(self):
        results = self.compare_seeds(flushing=True)
        self.new_spill()
        self.store = TrackStore()
        return results

    # candidates

    def send_candidates(self, words):
        records = []
        for word in words:
            track = self.store.match(candidate_time(word), self.config.match_half)
            self.counters[CANDIDATES] += 1
            if track is None:
                self.counters[UNMATCHED] += 1
                records.append(None)
            else:
                self.counters[RECORDS] += 1
                records.append(record_word(word, track))
        return records

    def count_candidates(self, sent, matched):
        self.counters[CANDIDATES] += sent
        self.counters[RECORDS] += matched
        self.counters[UNMATCHED] += sent - matched
