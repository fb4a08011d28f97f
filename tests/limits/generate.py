#!/usr/bin/env python3
# Limit probe cases

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

parser = argparse.ArgumentParser(description="Generate the limit probe cases from the reference model.")
parser.add_argument("--src", default=ROOT,
                    help="source tree with tests/cases and model (default: this one)")
parser.add_argument("--out", required=True, help="folder for the case folders")
ARGS = parser.parse_args()

sys.path.insert(0, os.path.join(ARGS.src, "tests", "cases"))
import generate as gen  # noqa: E402

btt = gen.btt

LEAD_WAIT = 100     # cycles between phases, beyond the 64-cycle rule
STEP_WAIT = 70      # cycles between hits that must not arrive within 64 cycles of each other
COINC_T16 = 0x00101010


# The model's matches of each compared seed, kept for the check of the run

_matches = btt.Window.matches
_compare = btt.Model.compare


def matches(self, seed, config):
    found = _matches(self, seed, config)
    self.last_found = list(found)
    return found


def compare(self, serial, seed):
    result = _compare(self, serial, seed)
    result.m1 = self.windows[0].last_found
    result.m3 = self.windows[1].last_found
    return result


btt.Window.matches = matches
btt.Model.compare = compare


class Probe(gen.Case):
    def __init__(self, name, number, title):
        super().__init__(name, 0x11A0 + number, gen.make_table(0), None)
        if name.startswith("limit_unrelated"):
            self.random.seed(0x11A0 + 0x40)
        self.title = title
        self.spill = 0
        self.sent = [[], [], []]      # (time before the wrap, word, spill, phase) of every hit, per station
        self.phase = "setup"
        self.particles = []           # (phase, seed time, station-1 time, station-3 time) meant to pair
        self.phases = []
        self.spill_tracks = []        # time before the wrap of every track of the spill, in order of acceptance
        self.unanswered = []          # (phase, time) of particles whose candidate the model answers with no record

    def new_spill(self):
        super().new_spill()
        self.spill = getattr(self, "spill", 0) + 1
        self.spill_tracks = []

    def note_seeds(self, results):
        for result in results:
            seed_time = self.sent[1][result.serial][0]
            self.spill_tracks.extend(gen.unwrap(btt.track_time(track), seed_time) for track in result.tracks)
        return super().note_seeds(results)

    def probe_tracks(self, particles=()):
        # Candidates at the live tracks of the store that lie within 20000 LSB of the newest track, at the given
        # particles (whose tracks lie at their seed times, since their hits share one time), and one after them
        # that meets none; the model gives the records
        half = self.model.config.match_half
        entries = self.model.store.entries
        recent = self.spill_tracks[len(self.spill_tracks) - len(entries):] if entries else []
        times = [hits[1][1] for hits in particles]
        for (track, retired), time in zip(entries, recent):
            if not retired and time >= max(recent) - 20000:
                times.append(time + self.random.randint(-half, half))
        if recent or times:
            times.append(max(recent + times) + 2 * half + 40)
        floor = self.last_candidate if self.last_candidate is not None else -(1 << 40)
        records = self.send_candidates(sorted(set(time for time in times if time >= floor)))
        answered = set(record >> 80 for record in records)
        for hits in particles:
            if hits[1][1] & 0xFFFF not in answered:
                self.unanswered.append((self.phase, hits[1][1]))
        return records

    def begin(self, phase):
        self.phase = phase
        self.phases.append(phase)

    def send(self, hits):
        # hits: (station 0 to 2, time, column, row); one SEND_HITS, each station's hits in consecutive cycles
        burst = gen.Burst()
        for station, time, column, row in hits:
            burst.hit(station, time, column, row)
        for station, stream in enumerate(burst.streams()):
            for _, time, word, _ in stream:
                self.sent[station].append((time, word, self.spill, self.phase))
        return self.send_hits(burst)

    def particle(self, time):
        # Three hits at one time whose track the windows accept
        rng = self.random
        for _ in range(200):
            column, row = rng.randint(50, 205), rng.randint(50, 205)
            dcol, drow = rng.randint(-6, 6), rng.randint(-4, 4)
            bend = rng.choice((-6, -4, -3, -2, -1, 1, 2, 3, 4, 6))
            rows = (row, row + drow + bend, row + 2 * drow)
            hits = [(station, time, column + station * dcol, rows[station]) for station in range(3)]
            words = [btt.hit_word(t, c, r) for _, t, c, r in hits]
            if btt.Fit(words[0], words[1], words[2], self.table, self.model.config).accepted:
                return hits
        raise ValueError("%s: no accepted particle at %d" % (self.name, time))

    def lone(self, station, time):
        # A hit in a corner of its own station, more than 16 columns or rows from every particle and from the
        # corners of the other stations, so that it pairs with nothing
        column, row = ((10, 10), (235, 10), (10, 235))[station]
        return (station, time, column + self.random.randint(0, 10), row + self.random.randint(0, 10))

    def intend(self, hits):
        self.particles.append((self.phase, hits[1][1], hits[0][1], hits[2][1]))

    def start(self, coinc=gen.COINC_DEFAULT):
        # as the other cases: configuration and table after the bench's reset, then a flush
        self.begin("setup")
        self.configure(coinc=coinc)
        self.load_table()
        self.flush()
        self.read_counters()

    def finish(self, reference, count=20):
        # Ordinary particles after the sequence, more than a window holds, so that a block that lost tracks shows
        # whether it comes back; then the records of the tracks and the flush
        self.begin("after")
        burst = gen.Burst(rate=30)
        time = reference
        for _ in range(count):
            hits = self.particle(time)
            for hit in hits:
                burst.hit(*hit)
            self.intend(hits)
            time += self.random.randint(45, 120)
        for station in (0, 2):
            burst.hit(*self.lone(station, time + 40))
        for station, stream in enumerate(burst.streams()):
            for _, hit_time, word, _ in stream:
                self.sent[station].append((hit_time, word, self.spill, self.phase))
        self.send_hits(burst)
        self.wait(gen.QUIET_WAIT)
        self.read_counters()
        self.probe_tracks()
        self.begin("flush")
        self.flush()
        self.read_counters()

    def save(self, base):
        super().save(base)
        folder = os.path.join(base, self.name)
        seeds = []
        for result in self.seed_results:
            seeds.append(dict(seed="%08x" % result.seed, m1=["%08x" % word for word in result.m1],
                              m3=["%08x" % word for word in result.m3],
                              tracks=["%08x" % track for track in result.tracks]))
        probe = dict(name=self.name, title=self.title, config=self.model.config.registers[btt.COINC],
                     phases=self.phases,
                     hits=[[dict(time=time, word="%08x" % word, spill=spill, phase=phase)
                            for time, word, spill, phase in station] for station in self.sent],
                     particles=[dict(phase=phase, seed=seed, st1=st1, st3=st3)
                                for phase, seed, st1, st3 in self.particles],
                     unanswered=[dict(phase=phase, time=time) for phase, time in self.unanswered],
                     model_seeds=seeds)
        with open(os.path.join(folder, "probe.json"), "w") as handle:
            json.dump(probe, handle, indent=1)
            handle.write("\n")


# Limits, first case: the outer stations start far ahead of the seeds

def build_far_ahead(case):
    # Stations 1 and 3 deliver hits at t + 30000 and t + 38000 more than 64 cycles before the first seeds, t and
    # t + 1. The two outer hits are those of particles whose seeds come once station 2 has caught up, in steps of
    # at most 8000 LSB with the outer stations quiet; then the spill goes on as usual.
    t = 5000
    case.start()
    first, second = case.particle(t + 30000), case.particle(t + 38000)
    case.begin("outer lead")
    case.send([first[0], first[2], second[0], second[2]])
    case.wait(LEAD_WAIT)
    case.begin("first seeds")
    case.send([case.lone(1, t), case.lone(1, t + 1)])
    case.wait(LEAD_WAIT)
    case.read_counters()
    case.begin("seeds catch up")
    for time in (t + 8001, t + 16001, t + 24001):
        case.send([case.lone(1, time)])
        case.wait(LEAD_WAIT)
    case.send([first[1]])
    case.intend(first)
    case.wait(LEAD_WAIT)
    case.send([second[1]] + [case.lone(station, t + 38040) for station in (0, 2)])
    case.intend(second)
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.probe_tracks([first, second])
    case.finish(t + 38200)


def build_seed_far_ahead(case):
    # The same with the first seed more than 32768 LSB ahead of the first outer hits: stations 1 and 3 deliver
    # hits at t - 38000 and t - 30000, and more than 64 cycles later the seeds t and t + 1 arrive. The outer
    # stations then catch up in steps of 8000 LSB with station 2 quiet, and the spill goes on with particles from
    # t + 500.
    t = 40000
    case.start()
    case.begin("outer lead")
    case.send([case.lone(station, time) for time in (t - 38000, t - 30000) for station in (0, 2)])
    case.wait(LEAD_WAIT)
    case.begin("first seeds")
    case.send([case.lone(1, t), case.lone(1, t + 1)])
    case.wait(LEAD_WAIT)
    case.read_counters()
    case.begin("outer catch up")
    for time in (t - 22000, t - 14000, t - 6000):
        case.send([case.lone(station, time) for station in (0, 2)])
        case.wait(LEAD_WAIT)
    case.read_counters()
    case.finish(t + 500)


# Limits, second case: close seeds fill the look-ahead under a long output stall

def build_stall_lookahead(case):
    # T_HALF 16. A first particle gives a track, and a candidate for it puts a record in the output buffer while
    # match_ready is low. Station 2 then delivers seeds s to s + 4, and the three stations deliver particles at
    # s + 16 and every 8000 LSB up to s + 40016, 70 cycles apart, all before match_ready rises.
    s = 20000
    case.start(coinc=COINC_T16)
    case.begin("record")
    early = case.particle(s - 300)
    case.send(early + [case.lone(station, s - 260) for station in (0, 2)])
    case.intend(early)
    case.wait(gen.QUIET_WAIT)
    times = [gen.unwrap(btt.track_time(track), s) for track in case.model.store.live()]
    if len(times) != 1:
        raise ValueError("%s: %d tracks before the stall" % (case.name, len(times)))
    case.begin("stall")
    low = 700
    case.ready_mode(3, low)
    records = case.send_candidates(times, expect=False)
    if len(records) != 1:
        raise ValueError("%s: the candidate before the stall meets no track" % case.name)
    case.wait(30)
    case.send([case.lone(1, s + k) for k in range(5)])
    case.wait(STEP_WAIT)
    groups = []
    for k in range(6):
        hits = case.particle(s + 16 + 8000 * k)
        case.send(hits)
        case.intend(hits)
        groups.append(hits)
        case.wait(STEP_WAIT)
    stalled = 30 + 1 + STEP_WAIT + 6 * (1 + STEP_WAIT)
    if stalled >= low:
        raise ValueError("%s: the hits take %d cycles, the stall %d" % (case.name, stalled, low))
    case.expect(records)
    case.ready_mode(0)
    case.begin("close")
    case.send([case.lone(station, s + 40056) for station in (0, 2)])
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.probe_tracks(groups)
    case.finish(s + 40200)


# Limits, third case: a retire falls between entry 0 and the head

def build_retire_gap(case):
    # s a multiple of 4096. Seed s arrives with the station-1 and station-3 hits of a particle at s + 8000, which
    # enter as later entries. Station 1 then delivers the hits of particles at s + 16000 to s + 56000, 70 cycles
    # apart, with stations 2 and 3 quiet; the retire keeps the two newest. The next seed is s + 1. Then the seeds
    # and station-3 hits of the particles at s + 8000 to s + 56000 follow, 70 cycles apart, so that every particle
    # has its three hits.
    s = 3 * 4096
    case.start()
    particles = [case.particle(s + 8000 * k) for k in range(1, 8)]
    case.begin("first seed")
    case.send([case.lone(1, s), particles[0][0], particles[0][2]])
    case.wait(LEAD_WAIT)
    case.begin("station 1 alone")
    for hits in particles[1:]:
        case.send([hits[0]])
        case.wait(STEP_WAIT)
    case.wait(LEAD_WAIT - STEP_WAIT)
    case.begin("next seed")
    case.send([case.lone(1, s + 1)])
    case.wait(LEAD_WAIT)
    case.read_counters()
    case.begin("seeds catch up")
    case.send([particles[0][1]])
    case.intend(particles[0])
    case.wait(STEP_WAIT)
    for hits in particles[1:]:
        case.send([hits[1], hits[2]])
        case.intend(hits)
        case.wait(STEP_WAIT)
    case.send([case.lone(station, s + 56040) for station in (0, 2)])
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.probe_tracks(particles)
    case.finish(s + 56200)


# Limits, fourth case: stations that the conditions do not relate

def build_unrelated(case, offset):
    # A seed at s, and more than 64 cycles later the station-1 and station-3 hits of its particle and a later hit
    # on each. The near case sends them at s and s + 40, the far case 65536 LSB later, which gives the same words,
    # so the two cases are the same at the ports. Nothing in the conditions relates the seed to the outer hits, and
    # the far case means them not to pair. A second spill after a flush then runs as usual.
    s = 20000
    case.start()
    hits = case.particle(s)
    case.begin("seed")
    case.send([hits[1]])
    case.wait(LEAD_WAIT)
    case.begin("outer hits")
    outer = [hits[0], hits[2]] + [case.lone(station, s + 40) for station in (0, 2)]
    case.send([(station, time + offset, column, row) for station, time, column, row in outer])
    if offset == 0:
        case.intend(hits)
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.probe_tracks([hits])
    case.begin("next spill")
    case.flush()
    case.finish(30000)


# Findings of the release 2.0 review

def build_realign_late(case):
    # The first pair places station 1 a wrap late: its first hit a0 at t, station 2's first hit s1 at t + 40000
    # more than 64 cycles later. s1 is compared with a0 as a later hit. Station 1 catches up alone, and a seed s2 at
    # t + 40010 twenty cycles after a5 realigns the offset, so s2 pairs with a5 and a6 by their true times.
    t = 5000
    case.start()
    first = case.particle(t + 40000)
    case.begin("station 1 first")
    case.send([case.lone(0, t)])
    case.wait(LEAD_WAIT)
    case.begin("first seed")
    case.send([first[1], first[2]])
    case.wait(LEAD_WAIT)
    case.begin("station 1 catches up")
    for time in (t + 8000, t + 16000, t + 24000, t + 32000):
        case.send([case.lone(0, time)])
        case.wait(LEAD_WAIT)
    case.send([first[0]])
    case.wait(20)
    case.begin("realigning seed")
    second = case.particle(t + 40010)
    case.send([second[1], second[2]])
    case.wait(10)
    case.send([second[0], case.lone(0, t + 40200), case.lone(2, t + 40200)])
    case.intend(second)
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.probe_tracks([second])
    case.finish(t + 40400)


def build_realign_pushed_out(case):
    # The first pair places station 1 a wrap early: seed s1 at t + 10000, station 1's first hit at t + 43000 more
    # than 64 cycles later. Seeds catch up alone, and then station 1 sends 100 hits at t + 43001 to t + 43100 in
    # consecutive cycles, which pass through the window as old hits. The seed s6 at t + 43000 right after them
    # realigns the offset; the hits came before it and stay a wrap early for it, so it pairs with none of them.
    t = 5000
    case.start()
    case.begin("first seed")
    first = case.particle(t + 10000)
    case.send([first[1], first[2], case.lone(2, t + 10100)])
    case.wait(LEAD_WAIT)
    case.begin("station 1 first")
    case.send([case.lone(0, t + 43000)])
    case.wait(LEAD_WAIT)
    case.begin("seeds catch up")
    for time in (t + 18000, t + 26000, t + 34000, t + 42000):
        case.send([case.lone(1, time), case.lone(2, time + 100)])
        case.wait(LEAD_WAIT)
    case.begin("station 1 burst")
    last = case.particle(t + 43050)
    case.send([(0, t + 43000 + k, last[0][2], last[0][3]) for k in range(1, 101)])
    case.begin("realigning seed")
    case.send([(1, t + 43050, last[1][2], last[1][3]), last[2], case.lone(0, t + 43150), case.lone(2, t + 43150)])
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.finish(t + 43400)


def build_chain(case):
    # Station 1 is related to station 3 at the start and station 3 to station 2 later, but station 1 never to
    # station 2 directly, so the first pair places station 1 (a wrap late here) and the seed at t + 60000 pairs with
    # no station-1 hit, although the chain through station 3 fixes their true times.
    t = 3000
    case.start()
    case.begin("outer start")
    case.send([case.lone(0, t), case.lone(2, t + 1)])
    case.wait(LEAD_WAIT)
    case.begin("station 3 alone")
    for time in range(t + 8000, t + 56001, 8000):
        case.send([case.lone(2, time)])
        case.wait(LEAD_WAIT)
    hits = case.particle(t + 60000)
    case.begin("seed with station 3")
    case.send([hits[1], hits[2], case.lone(2, t + 60100)])
    case.wait(LEAD_WAIT)
    case.begin("station 1 alone")
    for time in range(t + 8000, t + 56001, 8000):
        case.send([case.lone(0, time)])
        case.wait(LEAD_WAIT)
    case.send([hits[0]])
    case.intend(hits)
    case.wait(LEAD_WAIT)
    case.read_counters()
    case.finish(t + 60400)


def build_store_ahead(case):
    # Twelve tracks at s + 40016 onwards fill the store, and then a candidate at s + 20 that meets none of them finds
    # them all more than 4096 LSB behind, with no older live track, so it retires them; a candidate for the fourth
    # track then finds no track. The candidates keep to the conditions, which do not relate them to the hits.
    s = 20000
    case.start()
    case.begin("tracks")
    groups = []
    time = s + 40016
    for _ in range(12):
        hits = case.particle(time)
        groups.append(hits)
        time += 10
    case.send([hit for hits in groups for hit in hits] + [case.lone(station, time + 40) for station in (0, 2)])
    for hits in groups:
        case.intend(hits)
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.begin("late candidate")
    case.send_candidates([s + 20, groups[3][1][1]])
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.finish(time + 200)


def build_quiet_outer(case):
    # Station 1 is quiet while stations 2 and 3 deliver 300 particles at one hit a cycle, so the first seed waits
    # for a later station-1 hit, ring 2 fills and station 2 is held back; 1000 cycles later station 1 delivers its
    # hits, in the same stream command so that the bench keeps driving it while station 2 is held.
    t = 2000
    case.start()
    case.begin("quiet station 1")
    particles = [case.particle(t + 24 * k) for k in range(300)]
    burst = gen.Burst()
    for k, hits in enumerate(particles):
        for station, time, column, row in hits:
            burst.hit(station, time, column, row, cycle=k + (1000 if station == 0 else 0))
        case.intend(hits)
    for station in (0, 2):
        hit = case.lone(station, t + 24 * 300 + 40)
        burst.hit(*hit, cycle=1400)
    for station, stream in enumerate(burst.streams()):
        for _, hit_time, word, _ in stream:
            case.sent[station].append((hit_time, word, case.spill, case.phase))
    case.send_hits(burst)
    case.wait(gen.QUIET_WAIT)
    case.read_counters()
    case.finish(t + 24 * 300 + 200)


BUILDERS = [
    ("limit_far_ahead", build_far_ahead,
     "outer stations start far ahead of the seeds (hits at t+30000, t+38000; seeds t, t+1)"),
    ("limit_seed_far_ahead", build_seed_far_ahead,
     "first seed more than 32768 LSB ahead of the first outer hits (hits at t-38000, t-30000; seeds t, t+1)"),
    ("limit_stall_lookahead", build_stall_lookahead,
     "close seeds fill the look-ahead under a long output stall (T_HALF 16, seeds s..s+4, hits s+16..s+40016)"),
    ("limit_retire_gap", build_retire_gap,
     "a retire falls between entry 0 and the head (seed s, station 1 alone up to s+56000, next seed s+1)"),
    ("limit_unrelated_near", lambda case: build_unrelated(case, 0),
     "outer hits of a particle more than 64 cycles after its seed s, at s"),
    ("limit_unrelated_far", lambda case: build_unrelated(case, 65536),
     "the same words at the ports, with the outer hits at s+65536"),
    ("limit_realign_late", build_realign_late,
     "first pair places station 1 a wrap late; a seed 20 cycles after its catch-up realigns (review V-2, case a)"),
    ("limit_realign_pushed_out", build_realign_pushed_out,
     "first pair places station 1 a wrap early; 100 old hits pass the window before the realigning seed (V-2, b)"),
    ("limit_chain", build_chain,
     "station 1 related to station 2 only through station 3 (review V-1)"),
    ("limit_store_ahead", build_store_ahead,
     "a late candidate retires twelve newer tracks that lie ahead of it (review V-3)"),
    ("limit_quiet_outer", build_quiet_outer,
     "station 1 quiet while stations 2 and 3 deliver one hit a cycle (review V-4)"),
]


def main():
    print("generating %d limit probes in %s" % (len(BUILDERS), os.path.relpath(ARGS.out, ROOT)))
    for number, (name, builder, title) in enumerate(BUILDERS):
        case = Probe(name, number, title)
        builder(case)
        case.save(ARGS.out)
        figures = case.summary()
        print("%-22s hits %3d %3d %3d  seeds %3d  triplets %3d  tracks %3d  candidates %3d  records %3d"
              % (name, figures["hits1"], figures["hits2"], figures["hits3"], figures["seeds"], figures["triplets"],
                 figures["tracks"], figures["candidates"], figures["records"]))
    print("done")


if __name__ == "__main__":
    main()
