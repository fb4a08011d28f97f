#!/usr/bin/env python3
# Limit probe run check
# usage: check.py CASE_FOLDER RUN_LOG

import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))
import btt_model as btt  # noqa: E402

RULE_CYCLES = 64
RULE_LSB = 8000


def fields(word):
    word = int(word, 16)
    return word >> 16, (word >> 8) & 0xFF, word & 0xFF


def main():
    if len(sys.argv) != 3:
        print("usage: check.py CASE_FOLDER RUN_LOG")
        return 2
    folder, log = sys.argv[1], sys.argv[2]
    with open(os.path.join(folder, "probe.json")) as handle:
        probe = json.load(handle)
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        print("check: cannot read %s: %s" % (log, error))
        return 2
    t_half, col_half, row_half = probe["config"] & 0xFF, (probe["config"] >> 8) & 0xFF, (probe["config"] >> 16) & 0xFF
    hits = probe["hits"]
    problems = 0

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    print("bench: %s" % (verdicts[-1] if verdicts else "no BENCH line"))
    for line in lines:
        if line.startswith("summary:"):
            print("bench: %s" % line)
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:12]:
        print("bench: %s" % line)
    if len(errors) > 12:
        print("bench: ... %d ERROR lines in all" % len(errors))
    if not verdicts:
        return 2
    if verdicts[-1] != "BENCH PASS":
        problems += 1

    # arrivals at the ports
    arrivals = [[], [], []]
    stalled_seeds = 0
    for line in lines:
        found = re.match(r"LIMITS hit (\d) (\d+) ([0-9a-f]{8})( match_valid (\d) match_ready (\d))?$", line)
        if found:
            station = int(found.group(1)) - 1
            arrivals[station].append((int(found.group(2)), found.group(3)))
            if found.group(4) and found.group(5) == "1" and found.group(6) == "0":
                stalled_seeds += 1
    events = []
    transfers = []
    for station in range(3):
        if len(arrivals[station]) > len(hits[station]):
            print("check: station %d transferred %d hits, the case has %d" % (station + 1, len(arrivals[station]),
                                                                             len(hits[station])))
            return 2
        if len(arrivals[station]) < len(hits[station]):
            problems += 1
            print("check: the run ended after %d of the %d hits of station %d; only those are checked"
                  % (len(arrivals[station]), len(hits[station]), station + 1))
        for (cycle, word), hit in zip(arrivals[station], hits[station]):
            if word != hit["word"]:
                print("check: station %d transferred %s where the case has %s" % (station + 1, word, hit["word"]))
                return 2
            events.append((cycle, station, hit["time"], hit["spill"], hit["phase"]))
            transfers.append((cycle, station, int(word, 16), hit["spill"]))
    broken = []
    for station in range(3):
        for before, after in zip(hits[station], hits[station][1:]):
            if before["spill"] == after["spill"] and not 0 <= after["time"] - before["time"] <= RULE_LSB:
                broken.append("station %d steps from %d to %d" % (station + 1, before["time"], after["time"]))
    events.sort()
    closest = None
    for index, (cycle, station, time, spill, phase) in enumerate(events):
        for other in events[index + 1:]:
            if other[0] - cycle > RULE_CYCLES:
                break
            if other[3] != spill:
                continue
            gap = abs(other[2] - time)
            if gap > RULE_LSB:
                broken.append("station %d hit %d (cycle %d) and station %d hit %d (cycle %d) are %d LSB apart"
                              % (station + 1, time, cycle, other[1] + 1, other[2], other[0], gap))
            elif closest is None or gap > closest[0]:
                closest = (gap, other[0] - cycle)
    if broken:
        problems += 1
        print("conditions: BROKEN")
        for text in broken[:10]:
            print("conditions: %s" % text)
    else:
        print("conditions: kept; every station steps by 0 to %d LSB within a spill, and hits transferred within "
              "%d cycles of each other lie at most %d LSB apart (largest such gap %s)"
              % (RULE_LSB, RULE_CYCLES, RULE_LSB, "%d LSB at %d cycles" % closest if closest else "none"))
    # Show how fast each station was taken
    for station in range(3):
        cycles = [cycle for cycle, _ in arrivals[station]]
        if cycles:
            print("transfers: station %d, %d hits in cycles %d to %d" % (station + 1, len(cycles), cycles[0],
                                                                         cycles[-1]))

    # Relate station 2 to each outer station
    # Each station steps by at most 8000 LSB, so one pair of hits of two stations transferred within 64 cycles of
    # each other fixes the offset of their times for the whole spill. Without one, the conditions leave it open.
    related = {}
    for index, (cycle, station, time, spill, phase) in enumerate(events):
        for other in events[index + 1:]:
            if other[0] - cycle > RULE_CYCLES:
                break
            pair = tuple(sorted((station, other[1])))
            if other[3] == spill and pair in ((0, 1), (1, 2)) and (spill, pair) not in related:
                related[(spill, pair)] = other[0]

    if stalled_seeds:
        print("conditions: %d station-2 hits were transferred while match_valid was high and match_ready low"
              % stalled_seeds)

    # Replay the transfers through the model
    # The model takes the cycles of the run, so that it places stations that the conditions do not relate as the
    # specification does for those cycles. It records each seed's matches, and no track is fitted.
    class Replay(btt.Model):
        def compare(self, serial, item):
            found = [window.matches(item, self.config) for window in self.windows]
            self.compared.append(dict(seed="%08x" % item.word, m1=["%08x" % word for word in found[0]],
                                      m3=["%08x" % word for word in found[1]], cycle=item.cycle))
            return None

    replay = Replay()
    replay.compared = []
    replay.config.write(btt.COINC, probe["config"])
    for spill in sorted(set(spill for _, _, _, spill in transfers)):
        words = [[], [], []]
        cycles = [[], [], []]
        for cycle, station, word, hit_spill in sorted(transfers):
            if hit_spill == spill:
                words[station].append(word)
                cycles[station].append(cycle)
        replay.send_hits(*words, cycles=cycles)
        replay.flush()
    model = replay.compared
    generated = probe["model_seeds"]
    if [(seed["seed"], sorted(seed["m1"]), sorted(seed["m3"])) for seed in generated] != \
            [(seed["seed"], sorted(seed["m1"]), sorted(seed["m3"])) for seed in model[:len(generated)]] or \
            len(generated) != len(model):
        problems += 1
        print("model: the replay with the run's transfer cycles differs from the model that made the case, whose "
              "cycles are the script's estimate, so the case's expected records may be wrong")

    # the matches of every seed
    times = [{}, {}, {}]
    for station in range(3):
        for hit in hits[station]:
            times[station].setdefault(hit["word"], []).append(hit["time"])

    def name(station, word):
        found = times[station].get(word)
        return "/".join(str(time) for time in found) if found else word

    # Transfer cycle of every hit, in the case's order
    transferred = [[cycle for cycle, _ in arrivals[station]] for station in range(3)]

    def related_pair(seed_index, station, hit_index):
        # The specification gives the true-time result where the conditions relate the stations no later than the
        # earlier of the pair's two transfers
        seed = hits[1][seed_index]
        cycle = related.get((seed["spill"], tuple(sorted((station, 1)))))
        if cycle is None or seed_index >= len(transferred[1]) or hit_index >= len(transferred[station]):
            return False
        return cycle <= min(transferred[1][seed_index], transferred[station][hit_index])

    def expected(index):
        # Matches by the times before the wrap, among the hits that the conditions relate to the seed; the others
        # are left to the model
        seed = hits[1][index]
        seed_time, seed_col, seed_row = seed["time"], *fields(seed["word"])[1:]
        sets = []
        for station in (0, 2):
            found = []
            free = []
            for position, hit in enumerate(hits[station]):
                if hit["spill"] != seed["spill"]:
                    continue
                if not related_pair(index, station, position):
                    free.append(hit["word"])
                    continue
                _, col, row = fields(hit["word"])
                if abs(hit["time"] - seed_time) <= t_half and abs(col - seed_col) <= col_half \
                        and abs(row - seed_row) <= row_half:
                    found.append(hit["word"])
            sets.append((sorted(found), free))
        return sets

    compares = []
    for line in lines:
        found = re.match(r"LIMITS compare (\d+) ([0-9a-f]{8}) m1((?: [0-9a-f]{8})*) m3((?: [0-9a-f]{8})*)$", line)
        if found:
            compares.append((int(found.group(1)), found.group(2), sorted(found.group(3).split()),
                             sorted(found.group(4).split())))
    seeds = hits[1]
    print("seeds: %d sent, %d compared by the model, %d by the RTL" % (len(seeds), len(model), len(compares)))
    model_off = rtl_off = open_seeds = 0
    rows = []

    def relation(seed):
        texts = []
        for pair in ((0, 1), (1, 2)):
            outer = pair[0] if pair[0] != 1 else pair[1]
            cycle = related.get((seed["spill"], pair))
            texts.append("station %d %s" % (outer + 1, "from cycle %d" % cycle if cycle is not None else "never"))
        return "related to " + ", ".join(texts)

    for index, seed in enumerate(seeds):
        sets = expected(index)
        ideal = [found for found, _ in sets]
        mine = [sorted(model[index]["m1"]), sorted(model[index]["m3"])] if index < len(model) else None
        rtl = [compares[index][2], compares[index][3]] if index < len(compares) else None
        if rtl is not None and compares[index][1] != seed["word"]:
            print("check: RTL compare %d is of seed %s, not %s" % (index, compares[index][1], seed["word"]))
            return 2
        if mine is not None and model[index]["seed"] != seed["word"]:
            print("check: model compare %d is of seed %s, not %s" % (index, model[index]["seed"], seed["word"]))
            return 2
        # The model's matches among the related hits must be the expected ones
        model_differs = mine is None or any(sorted(word for word in mine[side] if word not in sets[side][1])
                                            != ideal[side] for side in range(2))
        rtl_differs = rtl != mine
        model_off += model_differs
        rtl_off += rtl_differs
        open_seeds += any(sets[side][1] for side in range(2))
        if model_differs or rtl_differs:
            rows.append((index, seed, ideal, mine, rtl, model_differs, rtl_differs,
                         compares[index][0] if rtl is not None else None))

    def show(sets):
        if sets is None:
            return "not compared"
        return "st1 [%s] st3 [%s]" % (" ".join(name(0, word) for word in sets[0]),
                                      " ".join(name(2, word) for word in sets[1]))

    for index, seed, ideal, mine, rtl, model_differs, rtl_differs, cycle in rows:
        print("seed %d at %d (%s), %s%s:" % (index, seed["time"], seed["phase"],
                                             "model differs from expected" if model_differs else "",
                                             (", " if model_differs else "") + "RTL differs from model"
                                             if rtl_differs else ""))
        print("  expected %s" % show(ideal))
        print("  model    %s" % show(mine))
        print("  rtl      %s%s" % (show(rtl), " (compared in cycle %d)" % cycle if cycle is not None else ""))
        print("  seed %s" % relation(seed))
    print("matches: the model differs from the expected matches at %d of %d seeds, the RTL from the model at %d"
          % (model_off, len(seeds), rtl_off))
    if open_seeds:
        print("matches: at %d seeds some outer hits of the spill are not related to the seed by the conditions, so "
              "the alignment rule of the specification places them and only the model gives their matches"
              % open_seeds)
    problems += model_off + rtl_off

    # the particles that the sequence means to pair
    lost = []
    unrelated = []
    for particle in probe["particles"]:
        index = next(i for i, seed in enumerate(seeds) if seed["time"] == particle["seed"])
        tracks = [seed["tracks"] for seed in probe["model_seeds"]][index] if index < len(probe["model_seeds"]) else []
        partners = [next(position for position, hit in enumerate(hits[station])
                         if hit["time"] == particle["st1" if station == 0 else "st3"]
                         and hit["spill"] == seeds[index]["spill"]) for station in (0, 2)]
        in_model = index < len(model) and any(name(0, w) == str(particle["st1"]) for w in model[index]["m1"]) \
            and any(name(2, w) == str(particle["st3"]) for w in model[index]["m3"])
        in_rtl = index < len(compares) and any(name(0, w) == str(particle["st1"]) for w in compares[index][2]) \
            and any(name(2, w) == str(particle["st3"]) for w in compares[index][3])
        if not all(related_pair(index, station, position) for station, position in zip((0, 2), partners)):
            unrelated.append("particle at %d (%s): not related by the conditions; triplet %s in the model, %s in "
                             "the RTL" % (particle["seed"], particle["phase"], "formed" if in_model else "not formed",
                                          "formed" if in_rtl else "not formed"))
            continue
        if not (in_model and in_rtl):
            lost.append("particle at %d (%s): triplet %s in the model (%d tracks), %s in the RTL"
                        % (particle["seed"], particle["phase"], "formed" if in_model else "not formed", len(tracks),
                           "formed" if in_rtl else "not formed"))
    print("particles: %d meant to pair, %d of them related by the conditions, %d of those without their triplet "
          "in the model or the RTL" % (len(probe["particles"]), len(probe["particles"]) - len(unrelated), len(lost)))
    for text in lost:
        print("particles: %s" % text)
    for text in unrelated[:8]:
        print("particles: %s" % text)
    if len(unrelated) > 8:
        print("particles: ... %d particles not related by the conditions in all" % len(unrelated))
    free = set(text.split()[2].rstrip(":") for text in unrelated)
    unanswered = 0
    for item in probe.get("unanswered", []):
        if str(item["time"]) in free:
            print("records: the model answers the candidate at the particle at %d (sent in phase %s) with no record, "
                  "as the particle is not related by the conditions" % (item["time"], item["phase"]))
            continue
        unanswered += 1
        print("records: the model answers the candidate at the particle at %d (sent in phase %s) with no record"
              % (item["time"], item["phase"]))
    problems += unanswered
    print("summary: %s; conditions %s; model differs from expected at %d seeds (%d with unrelated outer hits); "
          "RTL differs from model at %d seeds; %d of %d particles without their triplet; %d candidates at particles "
          "without a record in the model"
          % (verdicts[-1], "broken" if broken else "kept", model_off, open_seeds, rtl_off, len(lost),
             len(probe["particles"]), unanswered))

    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
