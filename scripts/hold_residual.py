#!/usr/bin/env python3
# ============================================================
# hold_residual.py
# Stage hold slack against sign-off's, by endpoint class
# ============================================================

import argparse
import math
import sys
from pathlib import Path

CLASSES = ("scan", "flop", "sram", "other")
MODES = ("func", "scan")


class InputError(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_stage_file(path):
    """{set: {endpoint: slack_ps}} and {endpoint: class} from hold_residual.tcl."""
    slacks = {}
    classes = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4 or fields[2] not in CLASSES:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name, endpoint, kind, text = fields
            try:
                slack = float(text)
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{text}' is no number")
            if not math.isfinite(slack):
                raise InputError(f"{path}:{number}: slack '{text}' is not finite")
            ends = slacks.setdefault(name, {})
            if endpoint in ends:
                raise InputError(f"{path}:{number}: {endpoint} twice under {name}")
            ends[endpoint] = slack
            if classes.setdefault(endpoint, kind) != kind:
                raise InputError(f"{path}:{number}: {endpoint} is {kind} here and {classes[endpoint]} before")
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return slacks, classes


def read_signoff(folder, corner):
    """{endpoint: slack_ps}, the worse of both modes, from sign-off's timing facts."""
    slacks = {}
    for mode in MODES:
        path = Path(folder) / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        rows = 0
        ended = False
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = True
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 6:
                    raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise InputError(f"{path}:{number}: slack '{fields[4]}' is no number")
                endpoint = fields[5].replace("\\", "")
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
                rows += 1
        if not ended:
            raise InputError(f"{path}: no end row, so the file is cut short")
        if not rows:
            raise InputError(f"{path}: no hold slack row")
    return slacks


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    ordered = sorted(values)
    return (len(ordered), ordered[0], percentile(ordered, 0.01), percentile(ordered, 0.5),
            percentile(ordered, 0.99), ordered[-1])


def main():
    parser = argparse.ArgumentParser(description="Hold slack of each stage against sign-off.")
    parser.add_argument("stage_file", help="output of scripts/hold_residual.tcl")
    parser.add_argument("signoff_folder", help="run folder of sign-off's slack check")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--below", type=float, default=30.0,
                        help="endpoints with sign-off hold slack under this, ps")
    parser.add_argument("--joined", help="also write every endpoint's slacks to this file")
    options = parser.parse_args()

    try:
        stages, classes = read_stage_file(options.stage_file)
        signoff = read_signoff(options.signoff_folder, options.corner)
    except (InputError, OSError) as error:
        sys.exit(f"hold_residual: {error}")

    # Endpoint sets must agree
    for name, ends in stages.items():
        missing = sorted(set(signoff) - set(ends))
        extra = sorted(set(ends) - set(signoff))
        if missing or extra:
            sys.exit(f"hold_residual: under {name}, {len(missing)} sign-off endpoints are missing"
                     f" (first {missing[:1]}) and {len(extra)} are not sign-off's (first {extra[:1]})")

    near = [end for end, slack in signoff.items() if slack < options.below]
    print(f"{len(signoff)} endpoints, {len(near)} with sign-off hold slack under {options.below:g} ps "
          f"at {options.corner}; residual = stage slack - sign-off slack, ps")
    print()
    print(f"{'set':<16} {'class':<6} {'count':>6} {'min':>7} {'1%':>7} {'median':>7} {'99%':>7} {'max':>7}"
          f" {'worst':>7}")
    print(f"{'signoff':<16} {'all':<6} {len(signoff):>6} {'':>7} {'':>7} {'':>7} {'':>7} {'':>7}"
          f" {min(signoff.values()):7.1f}")
    for name, ends in stages.items():
        for kind in CLASSES + ("all",):
            chosen = [end for end in near if kind in ("all", classes[end])]
            worst = min(slack for end, slack in ends.items() if kind in ("all", classes[end]))
            if not chosen:
                print(f"{name:<16} {kind:<6} {0:>6} {'':>39} {worst:7.1f}")
                continue
            count, low, first, middle, last, high = summary([ends[end] - signoff[end] for end in chosen])
            print(f"{name:<16} {kind:<6} {count:>6} {low:7.1f} {first:7.1f} {middle:7.1f} {last:7.1f} {high:7.1f}"
                  f" {worst:7.1f}")
        print()

    if options.joined:
        names = list(stages)
        with open(options.joined, "w") as out:
            out.write("endpoint class signoff " + " ".join(names) + "\n")
            for end in sorted(signoff):
                out.write(f"{end} {classes[end]} {signoff[end]:.3f} "
                          + " ".join(f"{stages[name][end]:.3f}" for name in names) + "\n")


if __name__ == "__main__":
    main()
