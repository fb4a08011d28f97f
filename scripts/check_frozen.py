# Frozen pins and outline

import os
import subprocess
import sys
from pathlib import Path

DUMP = """\
set path {%(path)s}
if {[file extension $path] eq ".def"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  read_def $path
} else {
  read_db $path
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {args} { lmap value $args { format %%.4f [expr {double($value) / $::units}] } }
proc corners {box} { um [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set out [open {%(out)s} w]
puts $out "outline die [corners [$block getDieArea]]"
puts $out "outline core [corners [$block getCoreArea]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [corners $box]"
    }
  }
}
close $out
"""


def fail_run(text):
    print(f"frozen: cannot run: {text}")
    sys.exit(2)


def read(path, work, label):
    script, out, log = work / f"{label}.tcl", work / f"{label}.txt", work / f"{label}.log"
    script.write_text(DUMP % {"path": path, "out": out})
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
    if status or not out.is_file():
        fail_run(f"openroad could not read {path}, see {log}")
    outline, pins = {}, {}
    for line in out.read_text().splitlines():
        kind, name, *fields = line.split()
        if kind == "outline":
            outline[name] = " ".join(fields)
        else:
            direction, layer, *box = fields
            pins.setdefault(name, [direction, []])[1].append((layer, tuple(map(float, box))))
    print(f"frozen: read {path}, {len(pins)} pins")
    return outline, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def order(outline, pins):
    """Each pin's edge and the pin before it along that edge."""
    left, bottom, right, top = map(float, outline["die"].split())
    edges = {}
    for name, (_, shapes) in pins.items():
        x = (min(box[0] for _, box in shapes) + max(box[2] for _, box in shapes)) / 2
        y = (min(box[1] for _, box in shapes) + max(box[3] for _, box in shapes)) / 2
        _, edge, along = min((x - left, "left", y), (right - x, "right", y), (y - bottom, "bottom", x), (top - y, "top", x))
        edges.setdefault(edge, []).append((along, name))
    result = {}
    for edge, names in edges.items():
        ranked = [name for _, name in sorted(names)]
        for previous, name in zip(["the corner"] + ranked, ranked):
            result[name] = f"{edge} edge after {previous}"
    return result


def shapes(pins):
    return {name: f"{direction} " + " and ".join(f"{layer} {' '.join(f'{value:.3f}' for value in box)}" for layer, box in boxes)
            for name, (direction, boxes) in pins.items()}


def compare(what, was, now):
    changes = []
    for name in sorted(was.keys() | now.keys()):
        if name not in now:
            changes.append(f"{what} {name} removed")
        elif name not in was:
            changes.append(f"{what} {name} added")
        elif was[name] != now[name]:
            changes.append(f"{what} {name} was {was[name]}, is {now[name]}")
    return changes


if len(sys.argv) != 4:
    fail_run(f"usage: {sys.argv[0]} START_DEF FINAL_ODB WORK_DIR")
start, final, work = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve(), Path(sys.argv[3])
for path in (start, final):
    if not path.is_file():
        fail_run(f"no file {path}")
if "FLOW_HOME" not in os.environ:
    fail_run("FLOW_HOME is not set")
work.mkdir(parents=True, exist_ok=True)

# Read both sides
start_outline, start_pins = read(start, work, "start")
final_outline, final_pins = read(final, work, "final")
if not start_pins or set(start_outline) != {"die", "core"}:
    fail_run(f"{start} holds no pins or no outline")

# Compare the outline, the pins' shapes and their order
changes = compare("outline", start_outline, final_outline)
changes += compare("pin", shapes(start_pins), shapes(final_pins))
changes += compare("order of", order(start_outline, start_pins), order(final_outline, final_pins))
for change in changes[:20]:
    print(f"frozen: {change}")
if len(changes) > 20:
    print(f"frozen: and {len(changes) - 20} more")
if changes:
    print(f"frozen: FAIL, {len(changes)} change{'s' * (len(changes) > 1)} since {start.name}")
    sys.exit(1)
print(f"frozen: ok, die, core, {len(start_pins)} pins and their order as in {start.name}")
