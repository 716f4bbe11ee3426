#!/usr/bin/env python3
# ============================================================
# idle_ratio.py
# Idle standard-cell power as a share of full load
# ============================================================
"""Usage: idle_ratio.py IDLE.power WORKLOAD.power LIMIT_PCT"""

import sys

GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")


def read_summary(path):
    groups = {}
    notes = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in GROUPS and len(words) == 5:
                groups[words[0]] = [float(word) for word in words[1:]]
            elif words[0] in ("activity", "tree", "parasitics"):
                notes[words[0]] = " ".join(words[1:])
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} power")
    return groups, notes


def standard_cells(groups):
    """Total without the macros and pads, in milliwatts."""
    return 1e3 * (groups["total"][3] - groups["macro"][3] - groups["pad"][3])


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__ + "\n")
        return 2
    try:
        idle, idle_notes = read_summary(argv[1])
        workload, workload_notes = read_summary(argv[2])
        limit = float(argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'group (mW)':<16} {'idle':>10} {'workload':>10}")
    for name in ("sequential", "combinational", "clock", "macro"):
        print(f"{name:<16} {1e3 * idle[name][3]:>10.4f} {1e3 * workload[name][3]:>10.4f}")
    idle_mw = standard_cells(idle)
    workload_mw = standard_cells(workload)
    print(f"{'standard cells':<16} {idle_mw:>10.4f} {workload_mw:>10.4f}")
    for key in ("activity", "tree", "parasitics"):
        print(f"{key:<16} idle: {idle_notes.get(key, '-')}; workload: {workload_notes.get(key, '-')}")

    if workload_mw <= 0.0:
        print("FAIL the workload window shows no standard-cell power")
        return 1
    share = 100.0 * idle_mw / workload_mw
    figure = (f"{share:.1f}% (idle {idle_mw:.3f} mW against workload {workload_mw:.3f} mW of standard-cell "
              f"power with the clock tree, limit {limit:.0f}%; tree {workload_notes.get('tree', '-')}, "
              f"parasitics {workload_notes.get('parasitics', '-')}, typical corner)")
    if share <= limit:
        print(f"PASS {figure}")
        return 0
    print(f"FAIL {figure}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
