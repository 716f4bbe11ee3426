#!/usr/bin/env python3
# ============================================================
# hold_buffers.py
# Hold buffers by stage and served pin class
# ============================================================
# hold_buffers.py CONFIG PLACED TREE ROUTE ECO FINAL [LIMIT ...], each stage
# argument being the list that hold_buffers.tcl wrote from that stage's
# database. A limit such as all=2000 or sram_pins=350 bounds the final
# database's buffers (all, scan, data, sram, other) or served pins (the
# same names with _pins).

import re
import sys

STAGES      = ["placed", "tree", "global route", "ECO", "final"]
CLASSES     = ["scan", "data", "sram", "other"]
BUFFER_LINE = re.compile(r"^(hold\d+) +(scan|data|sram|other) +(\d+) (\d+) (\d+) (\d+)$")
TOTAL_LINE  = re.compile(r"^total (\d+)$")


def fail(message):
    print(f"hold_buffers: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# Stage lists
# ------------------------------------------------------------

def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    buffers = {}
    pins = dict.fromkeys(CLASSES, 0)
    total = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if total is not None:
            fail(f"{path} goes on after its total line, at line {number}")
        if match := TOTAL_LINE.match(line):
            total = int(match.group(1))
            continue
        match = BUFFER_LINE.match(line)
        if not match:
            fail(f"cannot parse line {number} of {path}: '{line}'")
        name, class_name = match.group(1), match.group(2)
        if name in buffers:
            fail(f"{name} is listed twice in {path}")
        buffers[name] = class_name
        for pin_class, count in zip(CLASSES, match.groups()[2:]):
            pins[pin_class] += int(count)

    if total is None:
        fail(f"{path} has no total line, so it is incomplete")
    if total != len(buffers):
        fail(f"{path} lists {len(buffers)} hold buffers against a total of {total}")
    return buffers, pins


def by_class(buffers, names):
    counts = dict.fromkeys(CLASSES, 0)
    for name in names:
        counts[buffers[name]] += 1
    return [counts[pin_class] for pin_class in CLASSES] + [len(names)]


def columns(counts):
    return "".join(f"{count:7,}" for count in counts)


# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

def main():
    if len(sys.argv) < 2 + len(STAGES):
        fail(f"expected a configuration and {len(STAGES)} stage lists")
    config = sys.argv[1]
    stages = [read_list(path) for path in sys.argv[2:2 + len(STAGES)]]
    limits = {}
    for argument in sys.argv[2 + len(STAGES):]:
        match = re.fullmatch(r"((?:all|scan|data|sram|other)(?:_pins)?)=(\d+)", argument)
        if not match:
            fail(f"cannot read the limit '{argument}'")
        limits[match.group(1)] = int(match.group(2))

    head = "".join(f"{name:>7}" for name in CLASSES + ["all"])
    lines = [f"Hold buffers of {config} by the class of the pins that their chains end on", "",
             f"{'':14}{'In the database':<35}  {'Added at the stage':<35}  Removed",
             f"{'Stage':14}{head}  {head}"]
    added_total = [0] * (len(CLASSES) + 1)
    removed_total = 0
    previous = {}
    for label, (buffers, pins) in zip(STAGES, stages):
        present = by_class(buffers, buffers)
        added = by_class(buffers, [name for name in buffers if name not in previous])
        removed = sum(1 for name in previous if name not in buffers)
        added_total = [total + count for total, count in zip(added_total, added)]
        removed_total += removed
        lines.append(f"{label:14}{columns(present)}  {columns(added)}  {removed:7,}")
        previous = buffers
    lines.append(f"{'All stages':14}{'':35}  {columns(added_total)}  {removed_total:7,}")

    lines += ["", "Load pins that the hold buffers drive, by class", "", f"{'Stage':14}{head}"]
    for label, (_, pins) in zip(STAGES, stages):
        counts = [pins[pin_class] for pin_class in CLASSES]
        lines.append(f"{label:14}{columns(counts + [sum(counts)])}")

    lines += ["",
              "Stage databases: 3_place, 4_cts, 5_route, 5_1_eco and 6_final. A buffer whose",
              "chain ends in more than one class is counted as other. A load pin is counted",
              "once, at the hold buffer that drives it."]

    buffers, pins = stages[-1]
    final = dict(zip(CLASSES, by_class(buffers, buffers)))
    final["all"] = len(buffers)
    final.update({f"{pin_class}_pins": pins[pin_class] for pin_class in CLASSES})
    final["all_pins"] = sum(pins[pin_class] for pin_class in CLASSES)
    over = [f"{name} {final[name]:,} over {limit:,}" for name, limit in limits.items() if final[name] > limit]
    if limits:
        lines += ["", "Limits of the final database: " + ", ".join(f"{name} {final[name]:,} of {limit:,}"
                                                            for name, limit in limits.items())]
    print("\n".join(lines))
    if over:
        fail("over the limit: " + ", ".join(over))


if __name__ == "__main__":
    main()
