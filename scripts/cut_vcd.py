#!/usr/bin/env python3
# Cut a VCD to a time window

import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"cut_vcd: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: cut_vcd.py SOURCE TARGET BEGIN_NS END_NS")
    source, target = sys.argv[1], sys.argv[2]
    begin_ns, end_ns = float(sys.argv[3]), float(sys.argv[4])
    if end_ns <= begin_ns:
        fail(f"the window {begin_ns} to {end_ns} ns is empty")

    with open(source) as vcd, open(target, "w") as out:
        # Copy the header and find the time unit
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{source} has no $enddefinitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)", "".join(header))
        if not scale or scale.group(2) not in UNITS:
            fail(f"{source} has no time scale that this script reads")
        tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
        begin = round(begin_ns / tick_ns)
        end = round(end_ns / tick_ns)
        out.writelines(header)

        # Follow every value up to the window, then copy its changes
        values = {}
        started = False
        now = 0
        for number, line in enumerate(vcd, len(header) + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            kind = line[0]
            if kind == "#":
                now = int(line[1:])
                if now >= begin and not started:
                    out.write(f"#{begin}\n$dumpvars\n")
                    out.writelines(f"{value}\n" for value in values.values())
                    out.write("$end\n")
                    started = True
                if now > end:
                    break
                if started and now > begin:
                    out.write(f"{line}\n")
            elif kind in "01xzXZ":
                values[line[1:]] = line
                if started:
                    out.write(f"{line}\n")
            elif kind in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{source}:{number}: cannot read '{line}'")
                values[parts[1]] = line
                if started:
                    out.write(f"{line}\n")
            else:
                fail(f"{source}:{number}: cannot read '{line}'")
        if not started:
            fail(f"{source} ends at {now * tick_ns:.3f} ns, before the window starts at {begin_ns} ns")
        if now < end:
            fail(f"{source} ends at {now * tick_ns:.3f} ns, inside the window that ends at {end_ns} ns")
        out.write(f"#{end}\n")
    print(f"cut_vcd: {target} holds {begin_ns:.3f} to {end_ns:.3f} ns of {source}")


main()
