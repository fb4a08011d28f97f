#!/usr/bin/env python3
"""Release 1.1 changed nets and cells, each with its reason"""
import argparse
import re


# Put a net's routing in a form that ignores how the wires are ordered
# Runs on one line and layer are merged, and each via and patch is kept with
# its place, so that a net reads as changed only when its metal changed.
def via_layers(name):
    match = re.match(r"(?i)via(\d)", name)
    if match:
        number = int(match.group(1))
        return f"Metal{number}", f"Metal{number + 1}"
    if name.startswith("TopVia1"):
        return "Metal5", "TopMetal1"
    if name.startswith("TopVia2"):
        return "TopMetal1", "TopMetal2"
    return None


def point(text, x, y):
    values = text[1:-1].split()
    return (x if values[0] == "*" else int(values[0])), (y if values[1] == "*" else int(values[1]))


def canonical(route):
    segments = {}
    vias = set()
    patches = set()
    for piece in re.split(r"\bNEW\b", route):
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]\.]*|-?\d+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                next_x, next_y = point(token, x, y)
                if x is not None and (next_x, next_y) != (x, y):
                    segments.setdefault(layer, set()).add(tuple(sorted([(x, y), (next_x, next_y)])))
                x, y = next_x, next_y
            elif token == "RECT":
                patches.add((layer, x, y, tokens[index + 1]))
                index += 1
            elif token == "VIRTUAL":
                x, y = point(tokens[index + 1], x, y)
                index += 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 1
            elif via_layers(token):
                vias.add((x, y, token))
                bottom, top = via_layers(token)
                layer = top if layer == bottom else bottom
            index += 1
    runs = set()
    for layer, pieces in segments.items():
        lines = {}
        for start, end in pieces:
            if start[1] == end[1]:
                lines.setdefault(("h", start[1]), []).append((start[0], end[0]))
            elif start[0] == end[0]:
                lines.setdefault(("v", start[0]), []).append((start[1], end[1]))
            else:
                runs.add((layer, "d", start, end))
        for line, spans in lines.items():
            spans.sort()
            low, high = spans[0]
            for next_low, next_high in spans[1:]:
                if next_low <= high:
                    high = max(high, next_high)
                else:
                    runs.add((layer, line, low, high))
                    low, high = next_low, next_high
            runs.add((layer, line, low, high))
    return frozenset(runs), frozenset(vias), frozenset(patches)


# Read the nets and placed components of a DEF
def read_def(path):
    with open(path) as file:
        text = file.read()
    places = {}
    start = text.index("\nCOMPONENTS ")
    for line in text[start:text.index("\nEND COMPONENTS", start)].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line, re.S)
        if match:
            places[match.group(1)] = match.group(2, 3, 4, 5)
    nets = {}
    start = text.index("\nNETS ")
    body = text[text.index(";", start) + 1:text.index("\nEND NETS", start)]
    for block in body.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        split = block.find("+ ROUTED")
        head = block if split < 0 else block[:split]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])))
        route = "" if split < 0 else re.split(r"\n\s*\+ ", block[split + 8:])[0]
        route = route.rstrip(" ;\n")
        nets[name] = (pins, canonical(route), tuple(sorted(" ".join(piece.split()) for piece in re.split(r"\bNEW\b", route))))
    return places, nets


# Name the stage that stripped each net
def read_stripped(reports):
    stripped = {}
    for report in reports:
        stage = re.sub(r"_stripped\.rpt$", "", report.split("/")[-1])
        with open(report) as file:
            for line in file:
                if line.strip():
                    stripped.setdefault(line.strip(), stage)
    return stripped


# Name the step that made a cell from the name that it was given
# The patch names its cells after the gate list, the resizer and the antenna
# repair by the kind of repair.
CELL_REASONS = [
    (r"^(eco\d+_|u_station\d_(pop|pop_n|retire)$|u_window\.seed_(far|loaded))", "gate of eco/eco1_logic.v, placed by the patch"),
    (r"^ANTENNA_", "antenna diode from the antenna repair"),
    (r"^hold\d+$", "hold repair buffer"),
    (r"^(rebuffer|split)\d+$", "setup repair buffer"),
    (r"^(fanout|load_slew|max_cap|max_length|wire)\d+$", "slew, capacitance or wire-length repair buffer"),
]


def cell_reason(name):
    for pattern, reason in CELL_REASONS:
        if re.search(pattern, name):
            return reason
    return "no known repair names it"


# List the cells that differ, filler left out
def write_cells(start_places, final_places, report):
    rows = []
    for name in sorted(start_places.keys() | final_places.keys()):
        if name.startswith("FILLER"):
            continue
        start = start_places.get(name)
        final = final_places.get(name)
        if start is None:
            rows.append(f"added {name} ({final[0]}): {cell_reason(name)}")
        elif final is None:
            rows.append(f"removed {name} ({start[0]}): see the patch's change list")
        elif start[0] != final[0]:
            rows.append(f"resized {name} from {start[0]} to {final[0]}" + ("" if start[1:] == final[1:] else ", and moved") + ": timing repair")
        elif start[1:] != final[1:]:
            rows.append(f"moved {name} ({final[0]}): " + ("its name passed to another diode, renamed into a freed name or named by count" if name.startswith("ANTENNA_") else "legalized beside a new or resized cell"))
    with open(report, "w") as file:
        file.write(f"# {len(rows)} cells added, removed, resized or moved\n")
        file.write("\n".join(rows) + "\n")
    print(f"eco1_nets: {len(rows)} cells changed, list in {report}")


def main():
    parser = argparse.ArgumentParser(description="List the nets and cells that differ from the start block.")
    parser.add_argument("--cells", help="also write the changed cells to this report")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("report")
    parser.add_argument("stripped", nargs="*", help="the stages' lists of nets routed again")
    args = parser.parse_args()
    start_places, start_nets = read_def(args.start_def)
    final_places, final_nets = read_def(args.final_def)
    stripped = read_stripped(args.stripped)
    if args.cells:
        write_cells(start_places, final_places, args.cells)
    print(f"eco1_nets: {len(start_nets)} nets in {args.start_def}, {len(final_nets)} in {args.final_def}")

    # Classify every net whose pins or wires differ
    rows = []
    for name in sorted(start_nets.keys() | final_nets.keys()):
        if name not in start_nets:
            reason = "new net"
        elif name not in final_nets:
            continue
        elif start_nets[name] == final_nets[name]:
            continue
        elif start_nets[name][:2] == final_nets[name][:2]:
            reason = "the router wrote the same metal again in another order"
        elif start_nets[name][0] == final_nets[name][0] and start_nets[name][1][:2] == final_nets[name][1][:2]:
            reason = "only the router's patches changed"
        elif name in stripped:
            reason = f"pins changed, routed again in {stripped[name]}"
        elif start_nets[name][0] != final_nets[name][0]:
            reason = "pins changed"
        elif any(start_places.get(inst) != final_places.get(inst) for inst, _ in final_nets[name][0] if inst != "PIN"):
            reason = "a cell on it moved"
        else:
            reason = "the router moved its wires aside"
        rows.append((reason, name))
    removed = sorted(start_nets.keys() - final_nets.keys())

    # Write the list and the counts
    counts = {}
    for reason, _ in rows:
        key = re.sub(r" in \S+$", "", reason)
        counts[key] = counts.get(key, 0) + 1
    with open(args.report, "w") as file:
        file.write(f"# {len(rows)} nets with other pins or wires than in the start block, {len(removed)} removed\n")
        for key, count in sorted(counts.items()):
            file.write(f"# {count:6d} {key}\n")
        for reason, name in rows:
            file.write(f"{name}: {reason}\n")
        for name in removed:
            file.write(f"{name}: removed\n")
    for key, count in sorted(counts.items()):
        print(f"eco1_nets: {count:6d} {key}")
    print(f"eco1_nets: {len(rows)} nets changed, {len(removed)} removed, list in {args.report}")


if __name__ == "__main__":
    main()
