#!/usr/bin/env python3
# Yildun-BTT case generator

import argparse
import bisect
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import btt_model as btt  # noqa: E402

# opcodes
END = 0x00
WAIT = 0x01
CFG_WRITE = 0x02
CFG_READ = 0x03
SEND_HITS = 0x04
SEND_CANDS = 0x05
EXPECT_RECORDS = 0x06
FLUSH = 0x07
LOAD_TABLE = 0x08
RESET_CORE = 0x09
RESET_CFG = 0x0A
READY_MODE = 0x0B
LOOSE_RECORDS = 0x0C
STEADY = 0x0D
DISCARD = 0x0E
IDLE = 0x0F

QUIET_WAIT = 200
RATE_WAIT = 100
STEP_WAIT = 70
LEAD_WAIT = 100
HELD_CYCLES = 300
SETTLE_WAIT = 40
MAX_HIT_STEP = 8000

# estimated clk cycles of one configuration access
CFG_ACCESS_CYCLES = 10
CORE_ACCESS_CYCLES = 25

# case configuration
COINC_DEFAULT = 0x00101014
MOMENTUM_WINDOW = (56000 << 16) | 16000
ANGLE_WINDOW = (24 << 16) | 20
SPREAD_WINDOW = 10
MATCH_NARROW = 20
MATCH_WIDE = 255


# coefficient table

def make_table(variant=0):
    words = []
    for index in range(256):
        distance = abs(index - 128)
        momentum = 60000 * 8 // (8 + distance) + (index * 97) % 200
        correction = -(index - 128) // 4 + (index * 37) % 7 - 3
        if index < 4:
            correction = 300 + index
        if index > 251:
            correction = -300 - index
        if variant and distance > 8:
            momentum = momentum * 3 // 4
            correction = -correction
        words.append((momentum << 16) | (correction & 0xFFFF))
    return words


def unwrap(time, reference):
    return reference + btt.diff(time, reference)


def index_runs(indices):
    runs = []
    for index in sorted(indices):
        if runs and index <= runs[-1][1] + 2:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


class TrackedTable(list):
    def __init__(self):
        super().__init__([None] * 256)
        self.used = set()

    def __getitem__(self, index):
        self.used.add(index)
        return list.__getitem__(self, index)


# hits of one burst

class Burst:
    def __init__(self, rate=None):
        self.rate = rate
        self.events = [[], [], []]

    def hit(self, station, time, column, row, cycle=None):
        column = max(0, min(255, column))
        row = max(0, min(255, row))
        self.events[station].append((time, len(self.events[station]), column, row, cycle))

    def particle(self, time, column, row, dcol=0, drow=0, bend=0, jitter=(0, 0, 0), skip=()):
        rows = (row, row + drow + bend, row + 2 * drow)
        for station in range(3):
            if station not in skip:
                self.hit(station, time + jitter[station], column + station * dcol, rows[station])

    def count(self, station):
        return len(self.events[station])

    def first_time(self):
        return min(events[0][0] for events in self.events if events)

    def streams(self):
        result = []
        for station in range(3):
            events = sorted(self.events[station])
            origin = self.first_time()
            previous = -1
            stream = []
            for time, _, column, row, cycle in events:
                if cycle is None:
                    cycle = 0 if self.rate is None else int((time - origin) / self.rate)
                cycle = max(cycle, previous + 1)
                stream.append((cycle - previous - 1, time, btt.hit_word(time, column, row), cycle))
                previous = cycle
            result.append(stream)
        return result


# one case folder

class Case:
    def __init__(self, name, seed, table, band):
        self.name = name
        self.random = random.Random(seed)
        self.table = table
        self.band = band
        self.model = btt.Model()
        self.model.table = TrackedTable()
        self.commands = []
        self.hits = [[], [], []]
        self.candidates = []
        self.expected = []
        self.figures = dict(seeds=0, triplets=0, records=0)
        self.last_hit = [None, None, None]
        self.last_candidate = None
        self.cycles = 0
        self.seed_results = []

    # script

    def command(self, opcode, a=0, b=0, c=0):
        self.commands.append((opcode, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def wait(self, cycles):
        self.command(WAIT, cycles)
        self.cycles += cycles

    def access(self, address):
        core_side = address == btt.TABLE_DATA or address in btt.COUNTER_NAMES
        self.cycles += CORE_ACCESS_CYCLES if core_side else CFG_ACCESS_CYCLES

    def write(self, address, data):
        self.command(CFG_WRITE, address, data)
        self.access(address)
        if address == btt.CTRL and data & 1:
            self.note_seeds(self.model.flush())
            self.new_spill()
        else:
            self.model.write(address, data)

    def read(self, address, mask=None):
        if mask is None:
            mask = self.model.read_mask(address)
        self.command(CFG_READ, address, self.model.read(address), mask)
        self.access(address)

    def read_counters(self, masks=None):
        masks = masks or {}
        for address in btt.COUNTER_NAMES:
            self.read(address, masks.get(address))

    def configure(self, coinc=COINC_DEFAULT, momentum=MOMENTUM_WINDOW, angle=ANGLE_WINDOW,
                  spread=SPREAD_WINDOW, match=MATCH_NARROW):
        for address, data in ((btt.COINC, coinc), (btt.MOMENTUM, momentum), (btt.ANGLE, angle),
                              (btt.SPREAD, spread), (btt.MATCH, match)):
            self.write(address, data)

    def load_table(self):
        if self.band is None:
            self.load_table_full()
            return
        for low, high in self.band:
            self.write(btt.TABLE_ADDR, low)
            for index in range(low, high + 1):
                self.write(btt.TABLE_DATA, self.table[index])

    def load_table_full(self):
        self.command(LOAD_TABLE)
        self.cycles += CFG_ACCESS_CYCLES + 256 * CORE_ACCESS_CYCLES
        self.model.write(btt.TABLE_ADDR, 0)
        for word in self.table:
            self.model.write(btt.TABLE_DATA, word)

    def ready_mode(self, mode, seed=0):
        self.command(READY_MODE, mode, seed)
        self.model.note_ready_mode(mode)

    def flush(self):
        self.command(FLUSH)
        self.cycles += 4 * CFG_ACCESS_CYCLES
        self.note_seeds(self.model.flush())
        self.new_spill()

    def new_spill(self):
        self.last_hit = [None, None, None]
        self.last_candidate = None

    # hits

    def check_order(self, station, time):
        previous = self.last_hit[station]
        if previous is not None:
            step = time - previous
            if step < 0 or step > MAX_HIT_STEP:
                raise ValueError("%s: station %d step %d breaks the hit order" % (self.name, station + 1, step))
        self.last_hit[station] = time

    def note_seeds(self, results):
        for result in results:
            self.figures["seeds"] += 1
            self.figures["triplets"] += len(result.fits)
            self.seed_results.append(result)
        return results

    def append_streams(self, streams, count=None):
        # The transfer cycles are the script's estimate, which assumes no back-pressure
        sent = [[], [], []]
        cycles = [[], [], []]
        length = 0
        for station, stream in enumerate(streams):
            cycle = -1
            for position, (gap, time, word, _) in enumerate(stream):
                cycle += gap + 1
                self.hits[station].append((gap, word))
                if count is not None and position >= count[station]:
                    continue
                self.check_order(station, time)
                sent[station].append(word)
                cycles[station].append(self.cycles + cycle)
            length = max(length, cycle + 1)
        self.cycles += length
        return sent, cycles

    def send_hits(self, burst):
        streams = burst.streams()
        self.command(SEND_HITS, *[len(stream) for stream in streams])
        sent, cycles = self.append_streams(streams)
        return self.note_seeds(self.model.send_hits(*sent, cycles=cycles))

    def trial(self, burst, flush=False):
        # Try on the whole table, because a burst that is then dropped may use entries that the case never loads
        model = copy.deepcopy(self.model)
        model.table = list(self.table)
        streams = burst.streams()
        sent = [[word for _, _, word, _ in stream] for stream in streams]
        cycles = [[self.cycles + sum(gap + 1 for gap, _, _, _ in stream[:position + 1]) - 1
                   for position in range(len(stream))] for stream in streams]
        results = model.send_hits(*sent, cycles=cycles)
        if flush:
            results += model.flush()
        return model, results

    # candidates

    def candidate_entries(self, times, gaps=None):
        entries = []
        for position, time in enumerate(times):
            if self.last_candidate is not None and time < self.last_candidate:
                raise ValueError("%s: candidates out of time order" % self.name)
            self.last_candidate = time
            gap = 0 if gaps is None else gaps[position]
            entries.append((gap, btt.candidate_word(time, self.random.getrandbits(48))))
        return entries

    def send_candidates(self, times, gaps=None, expect=True):
        entries = self.candidate_entries(times, gaps)
        if not entries:
            return []
        self.command(SEND_CANDS, len(entries))
        self.candidates.extend(entries)
        self.cycles += len(entries) + sum(gap for gap, _ in entries)
        records = [record for record in self.model.send_candidates([word for _, word in entries]) if record]
        if expect:
            self.expect(records)
        return records

    def expect(self, records):
        if records:
            self.command(EXPECT_RECORDS, len(records))
            self.expected.extend(records)
            self.figures["records"] += len(records)
        self.wait(SETTLE_WAIT)

    def loose_candidates(self, times, gaps):
        entries = self.candidate_entries(times, gaps)
        self.command(SEND_CANDS, len(entries))
        self.candidates.extend(entries)
        self.model.count_candidates(len(entries), len(entries))

    def loose(self, count):
        self.command(LOOSE_RECORDS, count)
        self.figures["records"] += count

    def probe_times(self, reference, unmatched=2):
        half = self.model.config.match_half
        live = sorted(unwrap(btt.track_time(track), reference) for track in self.model.store.live())
        times = []
        for time in live:
            roll = self.random.random()
            if roll < 0.15:
                offset = self.random.choice((-half, half))
            elif roll < 0.25:
                offset = self.random.choice((-half - 1, half + 1))
            else:
                offset = self.random.randint(-half, half)
            times.append(time + offset)
        for first, second in zip(live, live[1:]):
            if (second - first) % 2 == 0 and second - first <= 2 * half:
                times.append((first + second) // 2)
        for time in live:
            if live.count(time) > 1:
                times.append(time)
        if live:
            for _ in range(unmatched):
                times.append(self.random.choice((live[0] - 2 * half - 40, live[-1] + 2 * half + 40)))
        floor = self.last_candidate if self.last_candidate is not None else -(1 << 40)
        return sorted(set(time for time in times if time >= floor))

    def probe(self, reference, unmatched=2, gaps=False):
        times = self.probe_times(reference, unmatched)
        gap_list = [self.random.choice((0, 0, 0, 1, 3)) for _ in times] if gaps else None
        return self.send_candidates(times, gap_list)

    def stable_times(self, old_store, new_tracks, old_times, reference, count=30):
        half = self.model.config.match_half
        states = []
        for length in range(len(new_tracks) + 1):
            store = copy.deepcopy(old_store)
            for track in new_tracks[:length]:
                store.add(track)
            states.append(store)
        stable = []
        floor = self.last_candidate
        for _ in range(200):
            time = unwrap(self.random.choice(old_times), reference) + self.random.randint(-half, half)
            outcomes = set(copy.deepcopy(store).match(time & 0xFFFF, half) for store in states)
            if len(outcomes) == 1 and None not in outcomes and time >= floor:
                stable.append(time)
            if len(stable) == count:
                break
        return sorted(stable)

    def send_beside(self, burst, old_store, times):
        # Send candidates that every store state of the burst answers alike, while the burst runs
        gaps = [15] + [0] * (len(times) - 1)
        entries = self.candidate_entries(times, gaps)
        self.command(SEND_CANDS, len(entries))
        self.candidates.extend(entries)
        self.send_hits(burst)
        records = []
        for gap, word in entries:
            track = old_store.match(btt.candidate_time(word), self.model.config.match_half)
            records.append(btt.record_word(word, track))
        if records != [record for record in self.model.send_candidates([word for _, word in entries]) if record]:
            raise ValueError("%s: candidates beside the burst disagree with the model" % self.name)
        return records

    # particles

    def clean_particle(self, burst, time, column=None, row=None):
        rng = self.random
        column = rng.randint(50, 205) if column is None else column
        row = rng.randint(50, 205) if row is None else row
        burst.particle(time, column, row, rng.randint(-6, 6), rng.randint(-4, 4),
                       rng.choice((-6, -4, -3, -2, -1, 1, 2, 3, 4, 6)),
                       [rng.randint(-1, 1) for _ in range(3)])

    def random_particle(self, burst, time, skip=()):
        rng = self.random
        column = rng.randint(50, 205)
        row = rng.randint(50, 205)
        dcol = rng.randint(-8, 8)
        drow = rng.randint(-5, 5)
        bend = rng.choice([value for value in range(-9, 10) if value])
        jitter = [rng.randint(-2, 2) for _ in range(3)]
        roll = rng.random()
        if roll < 0.07:
            bend = 0
        elif roll < 0.14:
            bend = rng.choice((-12, -11, 11, 12))
            drow = rng.randint(-3, 3)
        elif roll < 0.21:
            dcol = rng.choice((-11, -10, 10, 11))
        elif roll < 0.28:
            drow = rng.choice((-12, -11, 11, 12))
            bend = rng.randint(-3, 3)
        elif roll < 0.35:
            jitter = [rng.randint(-8, -5), 0, rng.randint(5, 8)]
        burst.particle(time, column, row, dcol, drow, bend, jitter, skip)

    def noise_hit(self, burst, station, time):
        burst.hit(station, time, self.random.randint(10, 245), self.random.randint(10, 245))

    def close(self, burst, time, column=None, row=None):
        for station in (0, 2):
            burst.hit(station, time,
                      self.random.randint(10, 245) if column is None else column,
                      self.random.randint(10, 245) if row is None else row)

    def exact_burst(self, start, count, make, limit=12):
        for attempt in range(20):
            state = self.random.getstate()
            burst = Burst(rate=self.random.choice((None, 30, 60)))
            time = make(burst, start, count)
            model, results = self.trial(burst)
            tracks = sum(len(result.tracks) for result in results)
            if tracks <= limit and model.pending_seeds() == 0:
                return burst, time
            self.random.setstate(state)
            self.random.random()
            count = max(2, count - 1)
        raise ValueError("%s: no burst within %d tracks" % (self.name, limit))

    def spaced_particles(self, burst, start, count, noise=0.0, missing=0.0):
        time = start
        for _ in range(count):
            skip = ()
            if self.random.random() < missing:
                skip = (self.random.randrange(3),)
            self.random_particle(burst, time, skip)
            if self.random.random() < noise:
                self.noise_hit(burst, self.random.randrange(3), time + self.random.randint(10, 30))
            time += self.random.randint(45, 120)
        self.close(burst, time + 40)
        return time + 40

    # output

    def save(self, base):
        self.command(END)
        folder = os.path.join(base, self.name)
        os.makedirs(folder, exist_ok=True)
        files = {
            "script.hex": [word for command in self.commands for word in command],
            "table.hex": self.table,
            "st1.hex": [word for entry in self.hits[0] for word in entry],
            "st2.hex": [word for entry in self.hits[1] for word in entry],
            "st3.hex": [word for entry in self.hits[2] for word in entry],
            "cand.hex": [part for gap, word in self.candidates
                         for part in (gap, word >> 32, word & 0xFFFFFFFF)],
            "expect.hex": [part for record in self.expected
                           for part in (record >> 64, (record >> 32) & 0xFFFFFFFF, record & 0xFFFFFFFF)],
            "tracks.hex": self.model.tracks,
        }
        files["sizes.hex"] = [len(self.commands), len(self.hits[0]), len(self.hits[1]), len(self.hits[2]),
                              len(self.candidates), len(self.expected), len(self.model.tracks)]
        for name, words in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("// generated by tests/cases/generate.py from the reference model; do not edit\n")
                for word in list(words) + [0]:
                    handle.write("%08x\n" % (word & 0xFFFFFFFF))

    def summary(self):
        return dict(hits1=len(self.hits[0]), hits2=len(self.hits[1]), hits3=len(self.hits[2]),
                    seeds=self.figures["seeds"], triplets=self.figures["triplets"],
                    tracks=len(self.model.tracks), candidates=len(self.candidates),
                    records=self.figures["records"],
                    cycles=self.cycles)


# registers

def build_registers(case):
    for address in (btt.ID, btt.CTRL, btt.STATUS, btt.SCRATCH, btt.COINC, btt.MOMENTUM, btt.ANGLE,
                    btt.SPREAD, btt.MATCH, btt.TABLE_ADDR, btt.TABLE_DATA):
        case.read(address)
    case.read_counters()
    for address in (0x0B, 0x0F, 0x1B, 0x1F, 0x40, 0xFF):
        case.read(address)

    # check read-back
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0x00000000):
        for address in (btt.SCRATCH, btt.COINC, btt.MOMENTUM, btt.ANGLE, btt.SPREAD, btt.MATCH,
                        btt.TABLE_ADDR):
            case.write(address, pattern)
            case.read(address)

    # check read-only and unmapped writes
    for address in (btt.ID, btt.STATUS, btt.TABLE_DATA, btt.HITS1, btt.RECORDS, 0x0C, 0x1C, 0x80):
        case.write(address, 0x12345678 if address != btt.TABLE_DATA else case.table[0])
        case.read(address)
    case.write(btt.CTRL, 0)
    case.read(btt.CTRL)

    # check table address wrap
    case.write(btt.TABLE_ADDR, 0xFE)
    for index in (0xFE, 0xFF, 0x00):
        case.write(btt.TABLE_DATA, case.table[index])
    case.read(btt.TABLE_ADDR)

    # run short spill
    case.configure()
    case.load_table()
    burst, end = case.exact_burst(3000, 8, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.read_counters()
    case.probe(3000)
    case.read_counters()
    case.flush()
    case.read(btt.CTRL)
    case.read_counters()


# idle

def build_idle(case):
    case.configure()
    case.load_table()
    burst, end = case.exact_burst(20000, 6, case.spaced_particles)
    case.noise_hit(burst, 0, end + 300)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(20000)
    case.flush()
    case.wait(64)
    case.read_counters()
    case.command(IDLE, 1)
    case.wait(1000)
    case.command(IDLE, 0)
    case.read_counters()


# workload

def build_workload(case):
    rng = case.random
    case.configure(match=MATCH_WIDE)
    case.load_table()
    slots = 3000
    start = 50000
    times = []
    time = start
    for _ in range(slots):
        times.append(time)
        time += rng.randint(36, 44)
    burst = Burst()
    pattern = None
    for slot, slot_time in enumerate(times):
        if pattern == "pair1" or pattern == "pair3":
            station = 0 if pattern == "pair1" else 2
            case.random_particle(burst, slot_time, skip=(station,))
            pattern = None
            continue
        roll = rng.random()
        if roll < 0.06 and slot + 1 < slots:
            pattern = "pair1" if rng.random() < 0.5 else "pair3"
            station = 0 if pattern == "pair1" else 2
            case.clean_particle(burst, slot_time)
            column, row = burst.events[station][-1][2:4]
            burst.hit(station, slot_time + 1, column + 1, row)
        elif roll < 0.10:
            station = rng.randrange(3)
            case.random_particle(burst, slot_time, skip=(station,))
            case.noise_hit(burst, station, slot_time + rng.randint(-2, 2))
        else:
            case.random_particle(burst, slot_time)
    case.close(burst, time + 40)

    # split into ramp, steady part and tail
    streams = burst.streams()
    cuts = [(0, 400), (400, 2600), (2600, slots + 2)]
    shares = []
    for low, high in cuts:
        low_time = times[low] - 10
        high_time = times[high] - 10 if high < slots else 1 << 40
        shares.append([[entry for entry in stream if low_time <= entry[1] < high_time] for stream in streams])

    # plan candidates
    tracks = []
    trial_model, results = case.trial(burst)
    if max(len(result.fits) for result in results) > 2:
        raise ValueError("workload seed with more than two combinations")
    offsets = []
    for share in shares:
        base = offsets[-1][1] if offsets else 0
        length = max(stream[-1][3] - stream[0][3] + 1 for stream in share if stream)
        offsets.append((base, base + length))
    station_cycles = [[], [], []]
    for (base, _), share in zip(offsets, shares):
        for station in range(3):
            station_cycles[station].extend(base + (entry[3] - share[station][0][3]) for entry in share[station])
    previous = -1
    for result in results:
        ready = max(station_cycles[1][result.serial], station_cycles[0][result.later1],
                    station_cycles[2][result.later3])
        previous = max(ready, previous + 1)
        for track in result.tracks:
            tracks.append((previous, btt.track_time(track)))
    track_cycles = [cycle for cycle, _ in tracks]
    total = offsets[-1][1]

    # Keep a candidate only when a track in range is in the store for every
    # offset from -2 to 16 cycles between the track's seed latency and the
    # candidate's compare latency, because LOOSE_RECORDS waits for one record
    # per candidate.
    def robust(cycle, time):
        for delta in range(-2, 17):
            stop = bisect.bisect_right(track_cycles, cycle - delta)
            window = tracks[max(0, stop - btt.STORE_DEPTH):stop]
            if not any(abs(btt.diff(track_time, time)) <= MATCH_WIDE for _, track_time in window):
                return False
        return True

    cand_times = []
    cand_cycles = []
    cycle = 40
    floor = 0
    while cycle < total - 40:
        choices = []
        for slot in range(max(0, cycle - 20), min(slots, cycle - 9)):
            candidate = times[slot] + rng.randint(-60, 60)
            if candidate >= floor and robust(cycle, candidate & 0xFFFF):
                choices.append(candidate)
        if choices:
            candidate = rng.choice(choices)
            cand_times.append(candidate)
            cand_cycles.append(cycle)
            floor = candidate
        cycle += rng.randint(5, 11)
    gaps = [cand_cycles[0]] + [later - earlier - 1 for earlier, later in zip(cand_cycles, cand_cycles[1:])]

    # run traffic
    case.loose_candidates(cand_times, gaps)
    sent = [[], [], []]
    cycles = [[], [], []]
    for position, share in enumerate(shares):
        if position == 1:
            case.command(STEADY, 1)
        case.command(SEND_HITS, *[len(stream) for stream in share])
        part, part_cycles = case.append_streams(share)
        for station in range(3):
            sent[station].extend(part[station])
            cycles[station].extend(part_cycles[station])
        if position == 1:
            case.command(STEADY, 0)
    case.note_seeds(case.model.send_hits(*sent, cycles=cycles))
    case.wait(QUIET_WAIT)
    case.loose(len(cand_times))
    case.wait(SETTLE_WAIT)
    case.read_counters()
    case.flush()
    case.read_counters()


# backpressure

def build_backpressure(case):
    case.configure()
    case.load_table()
    start = 9000
    for mode, seed in ((2, 0), (1, 0x5EED), (1, 0xBEEF)):
        burst, end = case.exact_burst(start, 14, case.spaced_particles)
        case.send_hits(burst)
        case.wait(QUIET_WAIT)
        case.ready_mode(mode, seed)
        times = []
        for _ in range(3):
            times.extend(case.probe_times(start, unmatched=1))
        times = sorted(times)
        case.send_candidates(times)
        case.ready_mode(0)
        start = end + 500
    case.flush()
    case.read_counters()


# combinations

def cluster(case, burst, time, column, row, count1, count3, row_offset=0, time_spread=3, row_spread=3):
    rng = case.random
    burst.hit(1, time, column, row)
    for station, count in ((0, count1), (2, count3)):
        for position in range(count):
            burst.hit(station, time + rng.randint(-time_spread, time_spread),
                      column + rng.randint(-3, 3), row + row_offset + rng.randint(-row_spread, row_spread))


def build_combinations(case):
    rng = case.random
    case.configure()
    case.load_table()

    # oldest compared entry only, then a wide seed after an accepted one
    burst = Burst()
    burst.hit(1, 1000, 100, 100)
    burst.hit(1, 1010, 170, 150)
    burst.hit(0, 985, 98, 102)
    burst.hit(0, 990, 168, 147)
    for position in range(10):
        burst.hit(0, 991 + 3 * position, 30 + 3 * position, 220)
    burst.hit(0, 1025, 230, 30)
    burst.hit(2, 1000, 101, 101)
    burst.hit(2, 1011, 171, 149)
    case.clean_particle(burst, 1200, 120, 120)
    cluster(case, burst, 1260, 80, 160, 3, 3, time_spread=6)
    case.clean_particle(burst, 1320, 60, 90)
    case.clean_particle(burst, 1400, 140, 70)
    case.close(burst, 1460)
    model, results = case.trial(burst)
    if len(results[0].fits) != 1 or len(results[1].fits) != 1:
        raise ValueError("combinations: oldest entry seeds do not pair once")
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(1000)
    case.read_counters()

    # anchor track for the held candidate
    burst = Burst()
    case.clean_particle(burst, 2000, 60, 60)
    case.close(burst, 2025, 230, 230)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    anchor = btt.track_time(case.model.store.live()[-1])

    # candidate held while a wide seed fills the store
    burst = Burst()
    cluster(case, burst, 2030, 150, 100, 8, 8, time_spread=2)
    case.close(burst, 2100)
    model, results = case.trial(burst)
    wide = [btt.track_time(track) for track in results[0].tracks]
    held = anchor + 15
    if len(wide) < 12 or any(abs(btt.diff(time, held)) > MATCH_NARROW for time in wide):
        raise ValueError("combinations: held candidate is not surely matched")
    case.loose_candidates([held], [22])
    case.send_hits(burst)
    case.loose(1)
    case.wait(QUIET_WAIT)
    case.read_counters()

    # wide seeds while match_ready toggles
    old_store = copy.deepcopy(case.model.store)
    burst = Burst()
    time = 2200
    for kind in "RRARARARAR":
        if kind == "R":
            cluster(case, burst, time, rng.randint(60, 190), rng.randint(80, 170), 6, 6, row_offset=-13,
                    row_spread=1)
        else:
            column, row = rng.randint(60, 190), rng.randint(80, 170)
            burst.hit(1, time, column, row)
            for station in (0, 2):
                burst.hit(station, time - 15, column + 2, row + 1)
                burst.hit(station, time, column + 1, row - 2 if station == 0 else row)
                burst.hit(station, time + 15, column, row)
        time += 60
    case.close(burst, time)
    model, results = case.trial(burst)
    new_tracks = [track for result in results for track in result.tracks]
    if len(new_tracks) > 8:
        raise ValueError("combinations: too many tracks while the output stalls")
    old_times = sorted(btt.track_time(track) for track in old_store.live()[-4:])
    stable = case.stable_times(old_store, new_tracks, old_times, 2000)
    case.ready_mode(2)
    records = case.send_beside(burst, old_store, stable)
    case.wait(QUIET_WAIT)
    case.expect(records)
    case.ready_mode(1, 0xC0FFEE)
    case.probe(2000, gaps=True)
    case.ready_mode(0)
    case.flush()
    case.read_counters()


# core reset

def build_reset_core(case):
    case.configure()
    case.load_table()
    burst, end = case.exact_burst(30000, 8, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(30000)
    case.read_counters()

    # reset mid-burst
    burst = Burst()
    time = end + 200
    for _ in range(60):
        case.random_particle(burst, time)
        time += case.random.randint(40, 60)
    streams = burst.streams()
    case.command(RESET_CORE, 25, 6)
    case.command(SEND_HITS, *[len(stream) for stream in streams])
    case.append_streams(streams, count=(0, 0, 0))
    case.model.reset_core()
    case.new_spill()
    restart = time + 400
    follow = Burst()
    case.noise_hit(follow, 0, restart - 100)
    _, cycles = case.append_streams(follow.streams())
    case.model.send_hits([case.hits[0][-1][1]], [], [], cycles=cycles)
    case.wait(64)
    case.read_counters()
    for address in (btt.COINC, btt.MOMENTUM, btt.ANGLE, btt.SPREAD, btt.MATCH):
        case.read(address)

    # new spill on the kept table
    burst, end = case.exact_burst(restart, 10, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(restart)
    case.flush()
    case.read_counters()


# configuration reset

def build_reset_cfg(case):
    case.configure()
    case.write(btt.SCRATCH, 0x600DF00D)
    case.load_table()
    burst, end = case.exact_burst(40000, 8, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(40000)

    # reset in a quiet stretch of the burst
    kept = Burst()
    time = end + 200
    for _ in range(30):
        case.clean_particle(kept, time)
        time += case.random.randint(45, 60)
    kept_streams = kept.streams()
    quiet = max(stream[-1][3] for stream in kept_streams) + 1
    dropped = Burst()
    later = time + 2000
    for _ in range(20):
        case.random_particle(dropped, later)
        later += 50
    dropped_streams = dropped.streams()
    for station in range(3):
        gap, time_value, word, cycle = dropped_streams[station][0]
        last_kept = kept_streams[station][-1][3]
        dropped_streams[station][0] = (quiet + 60 - last_kept - 1, time_value, word, cycle)
    model = copy.deepcopy(case.model)
    sent = [[entry[2] for entry in stream] for stream in kept_streams]
    strict = model.send_hits(*sent) + model.flush()
    model = copy.deepcopy(case.model)
    model.reset_config()
    loose = model.send_hits(*sent) + model.flush()
    if [result.tracks for result in strict] != [result.tracks for result in loose]:
        raise ValueError("reset_cfg: traffic depends on the configuration")
    before = (quiet + 30) * 2 // 7
    streams = [kept_streams[station] + [(gap, time_value, word, quiet + 60 + cycle)
                                        for gap, time_value, word, cycle in dropped_streams[station]]
               for station in range(3)]
    case.command(RESET_CFG, before, 4)
    case.command(SEND_HITS, *[len(stream) for stream in streams])
    _, cycles = case.append_streams(streams, count=[len(stream) for stream in kept_streams])
    case.note_seeds(case.model.send_hits(*sent, cycles=cycles))
    case.model.reset_config()
    follow = Burst()
    case.noise_hit(follow, 0, time + 100)
    _, cycles = case.append_streams(follow.streams())
    case.note_seeds(case.model.send_hits([case.hits[0][-1][1]], [], [], cycles=cycles))
    case.wait(64)
    for address in (btt.SCRATCH, btt.COINC, btt.MOMENTUM, btt.ANGLE, btt.SPREAD, btt.MATCH,
                    btt.TABLE_ADDR, btt.CTRL):
        case.read(address)
    case.read_counters()
    case.flush()
    case.read_counters()

    # new spill after the flush
    case.configure()
    restart = time + 3000
    burst, end = case.exact_burst(restart, 10, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(restart)
    case.flush()
    case.read_counters()


# table load

def build_table_load(case):
    rng = case.random
    first = make_table(0)
    case.configure()
    for low, high in case.band or [(0, 255)]:
        case.write(btt.TABLE_ADDR, low)
        for index in range(low, high + 1):
            case.write(btt.TABLE_DATA, first[index])

    # queue wide seeds on the unchanged entries
    burst = Burst()
    time = 5000
    for _ in range(60):
        cluster(case, burst, time, rng.randint(60, 190), rng.randint(60, 190), 6, 6, time_spread=4)
        time += 60
    case.close(burst, time)
    case.send_hits(burst)
    case.load_table_full()
    case.wait(QUIET_WAIT)
    case.probe(5000)
    case.read_counters()
    case.flush()

    # check the changed entries
    restart = time + 1000
    burst = Burst(rate=40)
    time = restart
    for _ in range(10):
        column, row = rng.randint(60, 190), rng.randint(60, 190)
        bend = rng.choice((-10, -9, -8, -7, -6, 6, 7, 8, 9, 10))
        burst.particle(time, column, row, rng.randint(-4, 4), rng.randint(-3, 3), bend,
                       [rng.randint(-1, 1) for _ in range(3)])
        time += rng.randint(50, 90)
    case.close(burst, time)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(restart)
    case.flush()
    case.read_counters()


# flush

def build_flush(case):
    case.configure()
    case.load_table()

    # leftovers on both outer stations
    burst, end = case.exact_burst(1000, 8, case.spaced_particles)
    for offset in range(6):
        case.noise_hit(burst, 0, end + 400 + 10 * offset)
    case.noise_hit(burst, 2, end + 450)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(1000)
    case.flush()
    case.read_counters()

    # last seed completed by the flush
    start = 40000
    burst = Burst(rate=50)
    time = start
    for _ in range(6):
        case.clean_particle(burst, time)
        time += case.random.randint(60, 90)
    case.clean_particle(burst, time)
    burst.hit(0, time + 500, 20, 20)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    pending = case.model.pending_seeds()
    if pending != 1:
        raise ValueError("flush: %d seeds wait for the flush" % pending)
    case.send_candidates(sorted(case.probe_times(start, unmatched=1) + [time + 1]))
    case.read_counters()
    case.flush()
    case.read_counters()

    # candidates held in their buffer while the flush waits
    # match_ready stays low from before the first record, so the output stall keeps every later candidate in the
    # candidate buffer with the matcher's candidate stages empty, and the flush can end only after match_ready rises.
    start = 60000
    burst, end = case.exact_burst(start, 8, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    times = sorted(unwrap(btt.track_time(track), start) for track in case.model.store.live())
    case.ready_mode(3, HELD_CYCLES)
    records = case.send_candidates(times, [0] + [4] * (len(times) - 1), expect=False)
    if len(records) != len(times) or len(records) < 3:
        raise ValueError("flush: %d of %d held candidates meet a track" % (len(records), len(times)))
    case.wait(5 * len(times) + 10)
    case.flush()
    case.expect(records)
    case.ready_mode(0)
    case.read_counters()

    # restart after the flush
    start = 25000 + 2 * 65536
    burst, end = case.exact_burst(start, 10, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    case.flush()
    case.read_counters()


# noise

def build_noise(case):
    rng = case.random
    case.configure()
    case.load_table()
    start = 7000

    # noise and missing hits on single stations
    for noise, missing in ((0.5, 0.0), (0.0, 0.4), (0.4, 0.3)):
        burst, end = case.exact_burst(start, 12, lambda burst, begin, count: case.spaced_particles(
            burst, begin, count, noise, missing))
        case.send_hits(burst)
        case.wait(QUIET_WAIT)
        case.probe(start)
        start = end + 400

    # uneven interleaving at one hit per cycle
    def uneven(burst, begin, count):
        time = begin
        for pair in range(count // 2):
            station = 0 if pair % 2 == 0 else 2
            case.clean_particle(burst, time)
            column, row = burst.events[station][-1][2:4]
            burst.hit(station, time + 1, column + 1, row)
            time += 71
            case.random_particle(burst, time, skip=(station,))
            time += 71
        case.close(burst, time)
        return time
    burst, end = case.exact_burst(start, 14, uneven)
    burst.rate = None
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    start = end + 400

    # thirteen and twelve coincident hits
    burst = Burst()
    for count, seed_time in ((13, start), (12, start + 200)):
        burst.hit(1, seed_time, 120, 120)
        burst.hit(0, seed_time - 15, 118, 122)
        for position in range(count - 1):
            burst.hit(0, seed_time - 14 + 2 * position, 200, 30)
        burst.hit(2, seed_time + 1, 121, 119)
    case.close(burst, start + 300)
    model, results = case.trial(burst)
    if [len(result.fits) for result in results] != [0, 1]:
        raise ValueError("noise: coincident hit seeds pair %s" % [len(result.fits) for result in results])
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    case.read_counters()
    case.flush()

    # clamp and saturate on a wide row window
    case.configure(coinc=(0xFF << 16) | (16 << 8) | 20, momentum=0xFFFF0000, angle=0xFFFFFFFF,
                   spread=0xFFFF, match=MATCH_NARROW)
    start = start + 5000
    burst = Burst(rate=40)
    time = start
    for row1, row2, row3 in ((20, 200, 20), (230, 40, 230), (60, 124, 61), (124, 60, 124),
                             (60, 124, 60), (125, 60, 124), (10, 250, 10), (100, 90, 95)):
        column = rng.randint(60, 190)
        burst.hit(0, time, column, row1)
        burst.hit(1, time, column + 1, row2)
        burst.hit(2, time, column + 2, row3)
        time += 80
    case.close(burst, time, 250, 0)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    case.flush()
    case.read_counters()
    coincidence_edges(case)


# coincidence window edges

def coincidence_edges(case):
    case.configure(spread=0xFFFF)
    half = case.model.config.t_half
    start = 40000

    # outer hits at the edges of the next seed's window
    # Seeds stand closer than the window, so an edge hit enters the window before its own seed loads. The
    # out-of-box hits behind it set which of the newest entries holds it at that moment, and the uneven seed
    # spacing varies the low bits of the difference.
    for station in (0, 2):
        burst = Burst()
        time = start
        inside = 0
        place = 0
        edges = [(offset, between) for offset in (-half - 1, -half - 2, -half - 3, -half - 4, -half, half, half + 1)
                 for between in range(6)]
        for offset, between in edges * 4:
            column, row = 60 + 60 * (place % 3), 70 + 80 * (place // 3 % 2)
            jitter = [0, 0, 0]
            jitter[station] = offset
            jitter[2 - station] = case.random.randint(-2, 2)
            burst.particle(time, column, row, case.random.randint(-4, 4), case.random.randint(-3, 3),
                           case.random.choice((-4, -3, -2, 2, 3, 4)), jitter)
            for position in range(between):
                step = position + 1 if offset < 0 else -(position + 1)
                burst.hit(station, time + offset + step, (column + 90) % 256, row)
            inside += abs(offset) <= half
            place += 1
            time += half + 10 + case.random.randint(0, 7)
        case.close(burst, time + 3 * half)
        model, results = case.trial(burst)
        paired = sum(1 for result in results if result.fits)
        if paired != inside:
            raise ValueError("%s: %d seeds pair, %d edge hits are inside" % (case.name, paired, inside))
        case.send_hits(burst)
        case.wait(QUIET_WAIT)
        case.probe(start)
        case.read_counters()
        start = time + 400
    case.flush()
    case.read_counters()


# time wrap

def build_wrap(case):
    rng = case.random
    case.configure()
    case.load_table()

    # spill across the wrap
    start = 65536 - 350
    burst, end = case.exact_burst(start, 10, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    stale = sorted(unwrap(btt.track_time(track), start) for track in case.model.store.live())
    case.flush()
    case.read_counters()

    # stale times after the gap
    base = 3 * 65536
    case.last_candidate = None
    case.send_candidates([base + time - 65536 for time in stale])
    start = base + 1000
    burst, end = case.exact_burst(start, 6, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start, unmatched=0)

    # walk once around the wrap without new tracks
    last = case.model.store.live()[-1]
    seed_time = unwrap(btt.track_time(last), start)
    previous_seed = [result for result in case.seed_results if last in result.tracks][-1].seed
    for step in range(1, 10):
        step_time = seed_time + 7800 * step if step < 9 else seed_time + 65536
        burst = Burst()
        if step < 9:
            burst.hit(1, step_time, rng.randint(20, 230), rng.randint(20, 230))
        else:
            _, column, row = btt.hit_fields(previous_seed)
            burst.hit(1, step_time, column, row)
        case.close(burst, step_time + 100)
        before = case.figures["triplets"]
        case.send_hits(burst)
        if case.figures["triplets"] != before:
            raise ValueError("wrap: retired window entry paired")
        case.wait(70)
        case.send_candidates([step_time - 3000 if step < 9 else step_time])
    case.read_counters()
    case.flush()
    case.read_counters()

    # meet retired tracks a wrap later
    # Each spill puts its oldest track in slot 4 or 6. After the probe, the first candidate retires it, the second
    # lies where its distance is positive again, and the third lies 5 LSB from it one wrap later and must not meet
    # it. The slot-4 track has bit 10 of its time set and is retired within 1024 LSB of the half wrap, so a distance
    # that lost that bit would wrap and skip the retire. The slot-6 track is retired between 4096 and 8192 LSB.
    start = seed_time + 3 * 65536
    for slot, steps in ((4, (32000, 49000, 65541)), (6, (6000, 38000, 65541))):
        start = ((start + 4096) & ~0x7FF) + 0x500
        for attempt in range(20):
            state = rng.getstate()
            burst = Burst(rate=rng.choice((None, 30)))
            time = start
            for _ in range(slot + 1):
                case.clean_particle(burst, time)
                time += rng.randint(45, 120)
            case.close(burst, time)
            _, results = case.trial(burst)
            tracks = [track for result in results for track in result.tracks]
            if len(tracks) == slot + 1 and btt.track_time(tracks[0]) & 0x700 == 0x500:
                break
            rng.setstate(state)
            rng.random()
        else:
            raise ValueError("wrap: no burst fills slot %d" % slot)
        case.send_hits(burst)
        case.wait(QUIET_WAIT)
        case.probe(start, unmatched=0)
        oldest = case.model.store.entries[0]
        if len(case.model.store.entries) != slot + 1 or oldest[1]:
            raise ValueError("wrap: the oldest track is not live in slot %d" % slot)
        base = unwrap(btt.track_time(oldest[0]), start)
        if case.send_candidates([base + step for step in steps]):
            raise ValueError("wrap: a candidate after the retiring one meets a track")
        if not oldest[1] or abs(btt.diff(btt.track_time(oldest[0]), base + steps[-1])) > case.model.config.match_half:
            raise ValueError("wrap: the slot %d track is not retired or not in range of the last candidate" % slot)
        case.read_counters()
        case.flush()
        start = time + 2000
    case.read_counters()

    # start one side over half a wrap after the other, on both sides of the wrap
    base = (start + 65536) & ~0xFFFF
    for lead, low, span in (((0, 2), 37, (40000, 44000)), ((0, 2), 29000, (52000, 58000)),
                            ((1, 2), 25, (44000, 48000)), ((0, 1), 40000, (36000, 40000))):
        base += 2 * 65536
        late_start(case, lead, base + low - rng.randint(*span), base + low)

    # start the seeds just under half a wrap after the outer stations
    edge_start(case, base + 2 * 65536 + 52000)
    case.configure()
    case.read_counters()

    # relate the stations only after their first hits, with the first pair placing the outer stations a wrap early
    # and a wrap late
    realign_early(case, base + 6 * 65536 + 5000)
    realign_one_side(case, base + 7 * 65536 + 5000, 0)
    realign_one_side(case, base + 8 * 65536 + 5000, 2)
    realign_late(case, base + 9 * 65536 + 40000)
    realign_by_hit(case, base + 12 * 65536 + 5000)
    unrelated_start(case, base + 15 * 65536 + 600)
    quiet_station_ahead(case, base + 18 * 65536 + 3000, 2)
    quiet_station_ahead(case, base + 22 * 65536 + 3000, 0)
    early_hit_waits(case, base + 26 * 65536 + 5000)
    late_hit_enters(case, base + 29 * 65536 + 45000)
    realign_deep_ring(case, base + 41 * 65536, 20)
    case.read_counters()


# spill starts with one side quiet

def send_alone(case, hits):
    # One SEND_HITS of the given (station, time, column, row), then a wait beyond the 64-cycle rule
    burst = Burst()
    for hit in hits:
        burst.hit(*hit)
    results = case.send_hits(burst)
    case.wait(STEP_WAIT)
    return results


def particle_hits(case, time):
    burst = Burst()
    case.clean_particle(burst, time)
    return [(station, *burst.events[station][0][:1], *burst.events[station][0][2:4]) for station in range(3)]


def noise(case, station, time):
    return (station, time, case.random.randint(10, 245), case.random.randint(10, 245))


def realign_early(case, t):
    # Stations 1 and 3 send the outer hits of particles at t + 30000 and t + 38000 more than 64 cycles before the
    # first seeds, t and t + 1, so that the first pair places them a wrap early. Station 2 catches up alone. The
    # first particle's seed comes alone, so the conditions do not relate it and it pairs as the first pair placed
    # the stations. The second particle's seed comes with a hit of each outer station, which realigns the offset,
    # but its outer hits came before the realignment and stay a wrap early for it. A third particle after the
    # realignment pairs.
    for attempt in range(20):
        state = case.random.getstate()
        particles = [particle_hits(case, t + 30002), particle_hits(case, t + 38000), particle_hits(case, t + 38100)]
        trial = copy.deepcopy(case)
        results = realign_early_sends(trial, t, particles) + trial.model.flush()
        tracks = [len(result.tracks) for result in results]
        if tracks[-1] == 1 and sum(tracks) == 1:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no realigned particle at %d" % (t + 38000))
    realign_early_sends(case, t, particles)
    case.wait(QUIET_WAIT)
    case.probe(t + 30000)
    case.read_counters()
    case.flush()


def realign_early_sends(case, t, particles):
    send_alone(case, [hits[station] for hits in particles[:2] for station in (0, 2)])
    results = []
    for time in (t, t + 8001, t + 16001, t + 24001):
        results += send_alone(case, [noise(case, 1, time)] + ([noise(case, 1, time + 1)] if time == t else []))
    results += send_alone(case, [particles[0][1]])
    results += send_alone(case, [particles[1][1], noise(case, 0, t + 38040), noise(case, 2, t + 38040)])
    results += send_alone(case, particles[2] + [noise(case, 0, t + 38300), noise(case, 2, t + 38300)])
    return results


def realign_one_side(case, t, lead):
    # As realign_early, with only the lead station placed a wrap early. The other outer station sends a hit with
    # every station-2 hit, so it is related to station 2 throughout, and the first particle's triplet is left out
    # only by the lead station's offset.
    other = 2 - lead
    for attempt in range(20):
        state = case.random.getstate()
        particles = [particle_hits(case, t + 30002), particle_hits(case, t + 38000), particle_hits(case, t + 38100)]
        trial = copy.deepcopy(case)
        results = realign_one_side_sends(trial, t, lead, particles) + trial.model.flush()
        tracks = [len(result.tracks) for result in results]
        if tracks[-1] == 1 and sum(tracks) == 1:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no realigned particle at %d with station %d leading" % (t + 38000, lead + 1))
    realign_one_side_sends(case, t, lead, particles)
    case.wait(QUIET_WAIT)
    case.probe(t + 30000)
    case.read_counters()
    case.flush()


def realign_one_side_sends(case, t, lead, particles):
    other = 2 - lead
    send_alone(case, [hits[lead] for hits in particles[:2]])
    results = []
    for time in (t, t + 8000, t + 16000, t + 24000):
        results += send_alone(case, [noise(case, 1, time + (time > t)), noise(case, other, time)]
                              + ([noise(case, 1, t + 1)] if time == t else []))
    results += send_alone(case, [particles[0][1], particles[0][other]])
    results += send_alone(case, [particles[1][1], particles[1][other], noise(case, lead, t + 38040),
                                 noise(case, other, t + 38040)])
    results += send_alone(case, particles[2] + [noise(case, 0, t + 38300), noise(case, 2, t + 38300)])
    return results


def realign_by_hit(case, t):
    # Station 2 sends a hit at t, and stations 1 and 3 their first hits at t + 40000 more than 64 cycles later, so
    # that the first pair places them a wrap early. Station 2 catches up alone to two seeds of one particle at
    # t + 40100, and 10 cycles after them stations 1 and 3 send the particle's outer hits, which realign the offset.
    # Both seeds came before the realignment and pair with hits that came after it.
    send_alone(case, [noise(case, 1, t)])
    send_alone(case, [noise(case, station, t + 40000) for station in (0, 2)])
    for time in (t + 8000, t + 16000, t + 24000, t + 32000, t + 39000):
        send_alone(case, [noise(case, 1, time)])
    for attempt in range(20):
        state = case.random.getstate()
        hits = particle_hits(case, t + 40100)
        burst = Burst()
        station, time, column, row = hits[1]
        burst.hit(1, time, column, row, cycle=0)
        burst.hit(1, time + 3, column + case.random.randint(-2, 2), row + case.random.randint(-2, 2), cycle=1)
        for station, time, column, row in (hits[0], hits[2]):
            burst.hit(station, time, column, row, cycle=10)
        for station in (0, 2):
            case.noise_hit(burst, station, t + 40400)
            burst.events[station][-1] = burst.events[station][-1][:4] + (40,)
        model, results = case.trial(burst)
        if [len(result.tracks) for result in results] == [0, 0, 0, 0, 0, 0, 1, 1]:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no pair of seeds for the realigning hits at %d" % (t + 40100))
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(t + 40100)
    case.read_counters()
    case.flush()


def unrelated_start(case, t):
    # Stations 1 and 3 send a hit at t - 6000 and the outer hits of a particle at t, just after a wrap, and station 2
    # sends the particle's seed more than 64 cycles later as its first hit. The first pair then sets an offset of one
    # wrap, and the seed pairs by it; a closing hit on each outer station follows within 64 cycles.
    hits = particle_hits(case, t)
    send_alone(case, [noise(case, station, t - 6000) for station in (0, 2)])
    send_alone(case, [hits[0], hits[2]])
    case.wait(LEAD_WAIT - STEP_WAIT)
    results = send_alone(case, [hits[1], noise(case, 0, t + 300), noise(case, 2, t + 300)])
    if sum(len(result.tracks) for result in results) != 1:
        raise ValueError("wrap: the seed at %d after its outer hits forms %d tracks"
                         % (t, sum(len(result.tracks) for result in results)))
    case.wait(QUIET_WAIT)
    case.probe(t)
    case.read_counters()
    case.flush()


def quiet_station_ahead(case, t, quiet):
    # One outer station stays quiet while 18 seeds, each with a hit of the other outer station, step over two wraps
    # and wait in ring 2. Its first hit then comes near the newest seed, two wraps ahead of the seed in the register,
    # which it completes; the counters are read before the flush, while the last seeds still wait.
    other = 2 - quiet
    times = [t + (131272 * step) // 17 for step in range(18)]
    for time in times:
        send_alone(case, [noise(case, 1, time), noise(case, other, time + 40)])
    send_alone(case, [noise(case, quiet, times[-1] - 100)])
    case.wait(QUIET_WAIT)
    case.read_counters()
    send_alone(case, [noise(case, quiet, times[-1] + 300), noise(case, other, times[-1] + 300)])
    case.wait(QUIET_WAIT)
    case.probe(times[-1])
    case.read_counters()
    case.flush()


def early_hit_waits(case, t):
    # Station 2 sends a seed at t with a station-3 hit just before it, and station 1 its first hits more than 64
    # cycles later from t + 65600 on, so that the first pair places station 1 a wrap early. Four of them fill the
    # window ahead of the seed, which waits for station 3, and the fifth waits in ring 1 at the old offset's place
    # of a particle at t + 264. Station 2 then sends the particle's seed and climbs a wrap alone to a pair with
    # station 1 that raises the offset. The particle's station-3 hit then releases the seeds, and the hit waiting
    # in ring 1 meets its seed by the old offset, since both came before the realignment.
    for attempt in range(20):
        state = case.random.getstate()
        particle = particle_hits(case, t + 264)
        trial = copy.deepcopy(case)
        results = early_hit_waits_sends(trial, t, particle) + trial.model.flush()
        if sum(len(result.tracks) for result in results) == 1:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no particle for the waiting early hit at %d" % (t + 264))
    early_hit_waits_sends(case, t, particle)
    case.wait(QUIET_WAIT)
    case.probe(t + 264)
    case.read_counters()
    case.flush()


def early_hit_waits_sends(case, t, particle):
    results = send_alone(case, [noise(case, 1, t), noise(case, 2, t - 100)])
    station, time, column, row = particle[0]
    ahead = [noise(case, 0, t + 65600 + 50 * step) for step in range(4)]
    results += send_alone(case, ahead + [(station, time + 65536, column, row)])
    results += send_alone(case, [particle[1]])
    for step in range(1, 8):
        results += send_alone(case, [noise(case, 1, t + 263 + 8000 * step)])
    results += send_alone(case, [noise(case, 1, t + 64000), noise(case, 0, t + 65850)])
    results += send_alone(case, [particle[2], noise(case, 2, t + 400)])
    return results


def late_hit_enters(case, t):
    # Station 3 sends a hit at t - 38000 more than 64 cycles before the first hits of stations 1 and 2, near
    # t - 500, so that the first pair places station 3 a wrap late, and then catches up alone to the outer hit of a
    # particle at t + 30. A station-3 hit paired with a seed at t then lowers the offset, and the particle's seed
    # follows a cycle later. The waiting station-3 hit enters the window as the seed at t completes, in the cycle
    # that the particle's seed loads, and takes the new offset for it.
    for attempt in range(20):
        state = case.random.getstate()
        particle = particle_hits(case, t + 30)
        trial = copy.deepcopy(case)
        results = late_hit_enters_sends(trial, t, particle) + trial.model.flush()
        if sum(len(result.tracks) for result in results) == 1:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no particle for the entering late hit at %d" % (t + 30))
    late_hit_enters_sends(case, t, particle)
    case.wait(QUIET_WAIT)
    case.probe(t + 30)
    case.read_counters()
    case.flush()


def late_hit_enters_sends(case, t, particle):
    results = send_alone(case, [noise(case, 2, t - 38000)])
    results += send_alone(case, [noise(case, 1, t - 500), noise(case, 0, t - 600)])
    for time in (t - 30000, t - 22000, t - 14000, t - 6000):
        results += send_alone(case, [noise(case, 2, time)])
    results += send_alone(case, [particle[2]])
    burst = Burst()
    for (station, time, column, row), cycle in ((noise(case, 1, t), 0), (noise(case, 2, t + 60), 0),
                                                (particle[1], 1), (particle[0], 1), (noise(case, 0, t + 100), 2)):
        burst.hit(station, time, column, row, cycle=cycle)
    results += case.send_hits(burst)
    case.wait(STEP_WAIT)
    return results


def realign_deep_ring(case, wrap, lead):
    # Station 3 sends 100 hits and station 1 one, all just under the wrap, before the first seed, which places them
    # around itself. Station 2 then steps a whole wrap on alone while station 1 stays quiet, so the first seed waits
    # and ring 3 keeps its backlog. A station-1 hit coincident with the third seed comes lead cycles before the pair
    # that raises both offsets, so that the second seed drains ring 3 while the pair comes. The last old station-3
    # hit lies just under the wrap and the third seed just over it, and both meet the old station-1 hit.
    seeds = [wrap - 536, wrap - 106, wrap + 5] + [wrap + 5 + 8000 * step for step in range(1, 9)]
    particle = particle_hits(case, wrap)
    send_alone(case, [noise(case, 0, wrap - 636)] + [noise(case, 2, wrap - 436 + 2 * index) for index in range(100)]
               + [(2, wrap - 6, *particle[2][2:])])
    send_alone(case, [noise(case, 1, seeds[0]), noise(case, 1, seeds[1]), (1, seeds[2], *particle[1][2:])])
    for time in seeds[3:]:
        send_alone(case, [noise(case, 1, time)])

    # pair after the station-1 hit, then close both outer stations
    burst = Burst()
    burst.hit(0, wrap + 2, *particle[0][2:], cycle=0)
    burst.hit(1, wrap + 65641, case.random.randint(10, 245), case.random.randint(10, 245), cycle=lead)
    burst.hit(2, wrap + 94, case.random.randint(10, 245), case.random.randint(10, 245), cycle=lead)
    for station in (0, 2):
        case.noise_hit(burst, station, wrap + 300)
        burst.events[station][-1] = burst.events[station][-1][:4] + (lead + 10,)
    results = case.send_hits(burst)
    met = [result for result in results if btt.hit_fields(result.seed)[0] == (wrap + 5) & 0xFFFF]
    if len(met) != 1 or len(met[0].fits) != 1:
        raise ValueError("wrap: the seed over the wrap at %d does not form one triplet" % (wrap + 5))
    case.wait(QUIET_WAIT)
    case.probe(wrap)
    case.read_counters()
    case.flush()


def realign_late(case, t):
    # Stations 1 and 3 send a hit at t - 38000 more than 64 cycles before the first seeds, t and t + 1, so that the
    # first pair places them a wrap late. They catch up alone in steps of 8000 LSB, and particles from t + 500 on
    # relate the stations and realign. The outer hits from before then lie far behind every later seed.
    send_alone(case, [noise(case, station, t - 38000) for station in (0, 2)])
    send_alone(case, [noise(case, 1, t), noise(case, 1, t + 1)])
    for time in (t - 30000, t - 22000, t - 14000, t - 6000):
        send_alone(case, [noise(case, station, time) for station in (0, 2)])
    burst, end = case.exact_burst(t + 500, 8, case.spaced_particles)
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(t + 500)
    case.read_counters()
    case.flush()


def quiet_lead(case, stations, first, last):
    # Send one hit per station and time step, each step a SEND_HITS of its own, so that hits far apart in time also
    # reach the block far apart in cycles
    rng = case.random
    count = -(-(last - first) // 6500)
    for step in range(count + 1):
        time = first + (last - first) * step // count
        burst = Burst()
        for station in stations:
            offset = 0 if step == 0 else rng.randint(-60, 0)
            if 0 < step < count:
                offset += rng.randint(-500, 500)
            case.noise_hit(burst, station, time + offset)
        case.send_hits(burst)
        case.wait(STEP_WAIT)


def lone_tracks(case, calls):
    # Tracks of the given hits as a spill of their own
    model = btt.Model()
    model.config = copy.deepcopy(case.model.config)
    model.table = list(case.table)
    results = []
    for sent in calls:
        results += model.send_hits(*sent)
    results += model.flush()
    return [track for result in results for track in result.tracks]


def late_start(case, lead, first, start):
    # Let the lead stations deliver from first on, and start the others at start with the in-time particles
    quiet_lead(case, lead, first, start - 100)
    case.read_counters()
    for attempt in range(20):
        state = case.random.getstate()
        burst = Burst(rate=case.random.choice((None, 30)))
        case.spaced_particles(burst, start, 8)
        sent = [[word for _, _, word, _ in stream] for stream in burst.streams()]
        alone = lone_tracks(case, [sent])
        if 3 <= len(alone) <= btt.STORE_DEPTH:
            break
        case.random.setstate(state)
        case.random.random()
    else:
        raise ValueError("wrap: no in-time burst at %d" % start)

    # check that the stations quiet so far change no track
    model, results = case.trial(burst)
    tracks = [track for result in results for track in result.tracks]
    if tracks != alone or model.pending_seeds():
        raise ValueError("wrap: %d tracks after the quiet start at %d, %d from the in-time hits alone"
                         % (len(tracks), start, len(alone)))
    case.send_hits(burst)
    case.wait(QUIET_WAIT)
    case.probe(start)
    case.read_counters()
    case.flush()


def edge_start(case, start):
    # Place the first seed's partners 8210 to 8220 LSB behind the newest outer hits, about as far as the operating
    # conditions allow with a 240 LSB time window, and the oldest outer hits just under half a wrap before the seed
    rng = case.random
    case.configure(coinc=0x001010F0, spread=0xFFFF)
    for attempt in range(20):
        state = rng.getstate()
        particles = []
        for offset in (0, 3500, 7990):
            burst = Burst()
            case.clean_particle(burst, start + offset)
            particles.append([burst.events[station][0] for station in range(3)])
        particles[0][0] = (start - 230,) + particles[0][0][1:]
        particles[0][2] = (start - 220,) + particles[0][2][1:]
        words = [[btt.hit_word(time, column, row) for time, _, column, row, _ in hits] for hits in particles]
        fits = [btt.Fit(hits[0], hits[1], hits[2], case.table, case.model.config) for hits in words]
        if all(fit.accepted for fit in fits):
            break
        rng.setstate(state)
        rng.random()
    else:
        raise ValueError("wrap: no accepted track at the edge of the retire span")
    quiet_lead(case, (0, 2), start - 32767, start - 3000)

    # send the outer hits, then the seeds, then a closing pair
    for hits in particles:
        burst = Burst()
        for station in (0, 2):
            time, _, column, row, _ = hits[station]
            burst.hit(station, time, column, row)
        case.send_hits(burst)
        case.wait(STEP_WAIT)
    burst = Burst()
    for time, _, column, row, _ in (hits[1] for hits in particles):
        burst.hit(1, time, column, row)
    results = case.send_hits(burst)
    case.wait(STEP_WAIT)
    closing = Burst()
    case.close(closing, start + 8400)
    results += case.send_hits(closing)
    if [result.tracks for result in results] != [[fit.track] for fit in fits]:
        raise ValueError("wrap: the seeds at the edge of the retire span form %s"
                         % [len(result.tracks) for result in results])
    case.wait(QUIET_WAIT)
    case.probe(start)
    case.read_counters()
    case.flush()


# stress

def sustained_runs(case, start, slots):
    # Station 3 sends one to three extra hits after a particle and none in as many following slots, so it runs
    # ahead of the seeds by up to three hits while every port stays at one hit per cycle.
    rng = case.random
    burst = Burst()
    time = start
    skip = 0
    for _ in range(slots):
        if skip:
            case.random_particle(burst, time, skip=(2,))
            skip -= 1
        else:
            case.clean_particle(burst, time)
            column, row = burst.events[2][-1][2:4]
            skip = rng.choice((1, 2, 3, 3, 3))
            for extra in range(skip):
                burst.hit(2, time + 1 + extra, column + (30 if column < 128 else -30), row)
        time += rng.randint(36, 44)
    case.close(burst, time + 40)
    return burst, time + 40


def wide_runs(case, start, periods):
    # Every sixth cycle is idle on all three ports. The first seed of each period has five station-1 hits in its
    # time window, one of them a match, and the next four seeds have none, so station 1 can hold only four of the
    # five ahead and the first seed waits one cycle in the seed register while ring 2 streams.
    rng = case.random
    burst = Burst()
    time = start
    cycle = 0
    for _ in range(periods):
        column, row = rng.randint(60, 190), rng.randint(60, 190)
        offsets = sorted(rng.sample(range(-8, 9), 5))
        partner = rng.randrange(5)
        for position, offset in enumerate(offsets):
            shift = rng.randint(-3, 3) if position == partner else 45
            burst.hit(0, time + offset, column + shift, row + rng.randint(-3, 3), cycle + position)
        for position in range(5):
            seed_column = column if position == 0 else rng.randint(60, 190)
            seed_row = row if position == 0 else rng.randint(60, 190)
            burst.hit(1, time, seed_column, seed_row, cycle + position)
            burst.hit(2, time + rng.randint(-1, 1), seed_column + rng.randint(-3, 3), seed_row + rng.randint(-3, 3),
                      cycle + position)
            time += rng.randint(36, 44)
        cycle += 6
    case.close(burst, time + 40)
    return burst, time + 40


def seed_time(case, base):
    # Pick a seed time whose low byte sits at or near a byte boundary of the coincidence bounds
    rng = case.random
    half = case.model.config.t_half
    low = rng.choice((0, 1, 2, 0xFF, 0xFE, 0xFF - half, 0xFE - half, 0x100 - half, 0x101 - half,
                      rng.randrange(256), rng.randrange(256)))
    return (base & ~0xFF) + 0x100 + (low & 0xFF)


def outer_times(case, count, low, high, edges):
    times = sorted(case.random.randint(low, high) for _ in range(count))

    # put the newest offset on the upper bound, or the oldest on the lower one
    if times and edges:
        times[-1 if edges > 0 else 0] = high if edges > 0 else low
    return times


def shaped_seed(case, burst, time, counts, newer=(0, 0), older=(0, 0), spread=4, positive=False):
    # Place a seed with count1 x count3 matches, and non-matching hits newer and older than the matches
    rng = case.random
    half = case.model.config.t_half
    column, row = rng.randint(60, 190), rng.randint(60, 190)
    burst.hit(1, time, column, row)
    low = 0 if positive else -min(spread, half)
    high = min(spread, half)
    for station, count, after, before in ((0, counts[0], newer[0], older[0]), (2, counts[1], newer[1], older[1])):
        for offset in outer_times(case, count, low, high, 0):
            burst.hit(station, time + offset, column + rng.randint(-4, 4), row + rng.randint(-4, 4))
        side = rng.choice((-45, 45))
        for offset in outer_times(case, after, high, half, rng.choice((0, 1))):
            burst.hit(station, time + offset, column + side, row)
        for offset in outer_times(case, before, -half, low, rng.choice((0, -1))):
            burst.hit(station, time + offset, column - side, row)


def ahead_seed(case, burst, time, cycle, lead, matches, noise, later, positive=False, cross=False):
    # Hold back the later hit of the other outer station, so that the leading station fills its look-ahead
    # entries, and the head that follows them, while the seed waits
    # With cross set, the first four later hits keep the seed's high byte and the others carry into the next one.
    rng = case.random
    half = case.model.config.t_half
    column, row = rng.randint(60, 190), rng.randint(60, 190)
    burst.hit(1, time, column, row, cycle)
    low = 0 if positive else -half
    near = sorted([(offset, True) for offset in outer_times(case, matches, low, half, 0)] +
                  [(offset, False) for offset in outer_times(case, noise, low, half, rng.choice((0, 1)))])
    step = 0
    for offset, matching in near:
        burst.hit(lead, time + offset, column + (rng.randint(-4, 4) if matching else 45), row + rng.randint(-3, 3),
                  cycle + step)
        step += 1
    if cross:
        edge = 0xFF - (time & 0xFF)
        offsets = outer_times(case, 4, half + 1, edge, -1) + outer_times(case, later - 4, edge + 1, 0xFF, 0)
    else:
        offsets = outer_times(case, later, half + 1, half + 1 + rng.choice((8, 60, 240)), rng.choice((0, -1)))
    for offset in offsets:
        burst.hit(lead, time + offset, column + rng.randint(-40, 40), row + rng.randint(-40, 40), cycle + step)
        step += 1
    lag = 2 - lead
    for _ in range(rng.choice((1, 1, 2))):
        burst.hit(lag, time + rng.randint(-3, 3), column + rng.randint(-4, 4), row + rng.randint(-3, 3), cycle)
    burst.hit(lag, time + half + 1 + rng.choice((0, 0, 5, 40)), column + 90, row, cycle + 45)
    return time + max(offsets + [half + 41]) + 2


def pattern_seed(case, burst, time, cycle, pattern1, pattern3):
    # Lay out the outer hits of a seed oldest first from a pattern of matches (M) and other hits (x)
    # Station 3 sends two cycles after station 1, so that it completes the seed last and its mask holds one later
    # entry at position 0, with the newest pattern hit at position 1.
    rng = case.random
    column, row = rng.randint(60, 190), rng.randint(60, 190)
    burst.hit(1, time, column, row, cycle)
    for station, pattern in ((0, pattern1), (2, pattern3)):
        offsets = sorted(rng.randint(-4, 4) for _ in pattern)
        for offset, mark in zip(offsets, pattern):
            if mark == "M":
                burst.hit(station, time + offset, column + rng.randint(-4, 4), row + rng.randint(-4, 4), cycle + station)
            else:
                burst.hit(station, time + offset, column + 45, row, cycle + station)


def random_pattern(case, length, matches):
    marks = ["M"] * matches + ["x"] * (length - matches)
    case.random.shuffle(marks)
    return "".join(marks)


def slot_probe(case, reference):
    # Probe every stored track at small offsets on both sides and at the range limits
    rng = case.random
    half = case.model.config.match_half
    live = sorted(unwrap(btt.track_time(track), reference) for track in case.model.store.live())
    times = []
    for time in live:
        offsets = {0, -half, half, rng.randint(1, 3), -rng.randint(1, 3), rng.randint(-half, half)}
        times.extend(time + offset for offset in offsets)
    floor = case.last_candidate if case.last_candidate is not None else -(1 << 40)
    return case.send_candidates(sorted(set(time for time in times if time >= floor)))


def settle(case, results):
    # Wait for the pipeline to drain, with time for every triplet of a combination stall
    case.wait(QUIET_WAIT + sum(len(result.fits) for result in results) // 2)


def check_burst(case, results, reference):
    settle(case, results)
    case.read(btt.TRIPLETS)
    case.read(btt.TRACKS)
    case.probe(reference)


# Each pattern lists its hits oldest first. The first ones put a station-3 match at position 4 and none at 5, the
# next ones split five station-3 matches 3, 1 and 1 over positions 0 to 3, 4 to 7 and 8 to 15, also as the five
# left after a first pair, and the last ones leave one station-3 match against two station-1 matches.
SELECT_PATTERNS = [
    ("MM", "MxMx"), ("MMM", "xMxMx"), ("MM", "xMxxM"), ("M", "MxxxMxMMM"), ("MM", "MxxxMxMMM"),
    ("M", "MxMxxMMM"), ("MM", "xMxxMxMMM"), ("M", "MMMxxxMxMMM"), ("MMM", "MxxMMxMMM"),
    ("MM", "MMM"), ("xMM", "xMMxM"), ("MMMM", "MxMM"),
]


# Send a burst of at most two combinations a seed, and read the seed and triplet counts soon after it
def send_counted(case, burst, end, kind):
    _, results = case.trial(burst)
    if max(len(result.fits) for result in results) > 2:
        raise ValueError(f"stress: {kind} seed with more than two combinations")
    case.send_hits(burst)
    case.wait(RATE_WAIT)
    case.read(btt.SEEDS)
    case.read(btt.TRIPLETS)
    case.wait(QUIET_WAIT)
    case.probe(end)
    case.read_counters()


def build_stress(case):
    rng = case.random
    case.configure()
    case.load_table()

    # hold the rate with station 3 ahead
    # A stream at one hit per cycle with no seed over two combinations runs at full rate, so it leaves no backlog
    # and every seed is compared soon after the ports fall quiet.
    start = 1000
    burst, end = sustained_runs(case, start, 1500)
    send_counted(case, burst, end, "sustained")

    # stream ring 2 through one-cycle seed waits
    # The seed count is read as soon after the stream as above, so a seed ring that falls a cycle behind at every
    # wait leaves seeds uncompared.
    burst, end = wide_runs(case, end + 200, 200)
    send_counted(case, burst, end, "wide")

    # place shapes of at most two combinations at many window positions
    time = end + 200
    for _ in range(5):
        burst = Burst(rate=rng.choice((None, 20)))
        for _ in range(8):
            time = seed_time(case, time + 60)
            counts = rng.choice(((1, 1), (1, 2), (2, 1), (1, 0), (0, 1), (2, 0), (0, 2)))
            shaped_seed(case, burst, time, counts, newer=(rng.randint(0, 8), rng.randint(0, 8)),
                        older=(rng.randint(0, 3), rng.randint(0, 3)), positive=rng.random() < 0.4)
        case.close(burst, time + 60)
        results = case.send_hits(burst)
        settle(case, results)
        case.probe(time)
        time += 60
    case.read_counters()

    # fill the look-ahead entries across byte boundaries
    for coinc, low in ((COINC_DEFAULT, 0xC0), (0x00101003, 0xF0), (0x00101064, 0x80), (0x001010E0, 0x10)):
        case.flush()
        case.configure(coinc=coinc)
        time += 2000
        burst = Burst()
        cycle = 0
        for lead in (0, 2):
            time = ((time + 300) & ~0xFF) + 0x100 + low
            time = ahead_seed(case, burst, time, cycle, lead, 12, 0, 6, positive=True, cross=True)
            cycle += 80
        for _ in range(6):
            time = seed_time(case, time + 300)
            lead = rng.choice((0, 2))
            matches = rng.choice((1, 2, 3, 12, 14))
            noise = rng.randint(0, 16 - min(matches, 12))
            later = rng.choice((3, 4, 5, 6, 8))
            time = ahead_seed(case, burst, time, cycle, lead, matches, noise, later, positive=rng.random() < 0.5)
            cycle += 80
        case.close(burst, time + 40)
        check_burst(case, case.send_hits(burst), time)
    case.flush()
    case.configure()
    case.read_counters()

    # count for the selector at set window positions
    time += 2000
    patterns = SELECT_PATTERNS + [(random_pattern(case, rng.randint(1, 5), rng.randint(1, 3)),
                                   random_pattern(case, rng.randint(2, 12), rng.randint(1, 6))) for _ in range(6)]
    for first in range(0, len(patterns), 3):
        burst = Burst()
        cycle = 0
        for pattern1, pattern3 in patterns[first:first + 3]:
            time = seed_time(case, time + 80)
            pattern_seed(case, burst, time, cycle, pattern1, pattern3)
            cycle += 40
        case.close(burst, time + 60)
        check_burst(case, case.send_hits(burst), time)
    case.read_counters()

    # stall the output under combination shapes
    time += 200
    for _ in range(4):
        burst = Burst(rate=rng.choice((None, 30)))
        for _ in range(3):
            time = seed_time(case, time + 60)
            counts = (rng.randint(1, 4), rng.randint(1, 6))
            shaped_seed(case, burst, time, counts, newer=(rng.randint(0, 4), rng.randint(0, 6)),
                        older=(rng.randint(0, 2), rng.randint(0, 2)), positive=rng.random() < 0.3)
        case.close(burst, time + 60)
        old_store = copy.deepcopy(case.model.store)
        _, results = case.trial(burst)
        new_tracks = [track for result in results for track in result.tracks]
        old_times = sorted(btt.track_time(track) for track in old_store.live()[-6:])
        stable = case.stable_times(old_store, new_tracks, old_times, time, count=24)
        case.ready_mode(rng.choice((1, 2)), rng.getrandbits(16))
        records = case.send_beside(burst, old_store, stable)
        settle(case, results)
        case.expect(records)
        case.ready_mode(0)
        case.probe(time)
        time += 60
    case.read_counters()

    # probe every store slot
    for _ in range(3):
        time += 200
        burst = Burst(rate=rng.choice((None, 30, 60)))
        for _ in range(btt.STORE_DEPTH):
            case.clean_particle(burst, time)
            time += rng.randint(45, 120)
        case.close(burst, time)
        results = case.send_hits(burst)
        if sum(len(result.tracks) for result in results) != btt.STORE_DEPTH:
            raise ValueError("stress: store burst does not fill every slot")
        case.wait(QUIET_WAIT)
        slot_probe(case, time)
    case.read_counters()
    case.flush()

    # complete the last seed by a flush, its station-3 matches ending the ring
    for counts in ((1, 2), (2, 2), (1, 4), (3, 2), (1, 3)):
        time += 2000
        for attempt in range(20):
            state = rng.getstate()
            burst = Burst()
            case.clean_particle(burst, time)
            case.close(burst, time + 40)
            final = time + 100
            shaped_seed(case, burst, final, counts, spread=3)
            burst.hit(0, final + 60, 30, 30)
            _, results = case.trial(burst, flush=True)
            if all(fit.accepted for fit in results[-1].fits) and len(results[-1].fits) == counts[0] * counts[1]:
                break
            rng.setstate(state)
            rng.random()
        else:
            raise ValueError("stress: no flush seed with accepted tracks")
        case.send_hits(burst)
        case.wait(SETTLE_WAIT)
        if case.model.pending_seeds() != 1:
            raise ValueError("stress: %d seeds wait for the flush" % case.model.pending_seeds())
        case.flush()
        case.read(btt.TRIPLETS)
        case.read(btt.TRACKS)
    case.read_counters()


BUILDERS = [
    ("workload", build_workload, 0),
    ("idle", build_idle, 0),
    ("backpressure", build_backpressure, 0),
    ("combinations", build_combinations, 0),
    ("reset_core", build_reset_core, 0),
    ("reset_cfg", build_reset_cfg, 0),
    ("table_load", build_table_load, 1),
    ("flush", build_flush, 0),
    ("noise", build_noise, 0),
    ("wrap", build_wrap, 0),
    ("registers", build_registers, 0),
    ("stress", build_stress, 0),
]


def build(name, builder, variant, number, band):
    case = Case(name, 0x5100 + number, make_table(variant), band)
    builder(case)
    return case


def main():
    parser = argparse.ArgumentParser(description="Generate the bench's test cases from the reference model.")
    parser.add_argument("--out", default=HERE, help="folder for the case folders (default: beside this script)")
    base = parser.parse_args().out
    print("generating %d cases in %s" % (len(BUILDERS), os.path.relpath(base, ROOT)))
    rows = []
    for number, (name, builder, variant) in enumerate(BUILDERS):
        # find the table entries in use, then build again loading only those
        probe = build(name, builder, variant, number, None)
        used = probe.model.table.used
        case = build(name, builder, variant, number, index_runs(used))
        case.save(base)
        figures = case.summary()
        rows.append((name, figures))
        print("%-13s hits %5d %5d %5d  seeds %5d  triplets %5d  tracks %5d  candidates %4d  records %4d"
              "  about %5d cycles" % (name, figures["hits1"], figures["hits2"], figures["hits3"],
                                     figures["seeds"], figures["triplets"], figures["tracks"],
                                     figures["candidates"], figures["records"], figures["cycles"]))
    print("total about %d clk cycles" % sum(figures["cycles"] for _, figures in rows))
    print("done")


if __name__ == "__main__":
    main()
