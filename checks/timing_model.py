#!/usr/bin/env python3
# ============================================================
# timing_model.py
# Timing model against the routed block, port by port
# ============================================================

import argparse
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

# The resets are bounded by a maximum delay that ignores the clock latency,
# which a check arc of a model cannot carry. Their figures are shown but not
# judged.
UNJUDGED_GROUPS = {"reset"}


def read_figures(path):
    ports = {}
    figures = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = fields[2]
            elif fields[0] == "figure" and len(fields) == 5:
                figures[(fields[1], fields[2], fields[3])] = float(fields[4])
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="figures of the model under the view's constraints")
    parser.add_argument("block", help="figures of the routed block under the same constraints")
    parser.add_argument("--corner", required=True)
    options = parser.parse_args()

    try:
        model_ports, model = read_figures(options.model)
        block_ports, block = read_figures(options.block)
    except (OSError, ValueError) as fault:
        print(f"timing_model: {options.corner} cannot run: {fault}")
        return 1

    failures = []
    if set(model_ports) != set(block_ports):
        failures.append("the model and the block have different ports: "
                        + " ".join(sorted(set(model_ports) ^ set(block_ports))))

    worst = {}
    counted = {}
    shown = []
    for key in sorted(set(model) | set(block)):
        port, kind, edge = key
        group = block_ports.get(port, model_ports.get(port))
        if key not in model or key not in block:
            side = "model" if key not in model else "block"
            failures.append(f"{port} {kind} {edge}: no figure in the {side}")
            continue
        difference = model[key] - block[key]
        if group in UNJUDGED_GROUPS:
            shown.append(f"{port} {kind} {edge}: model {model[key]:.2f} ps, block {block[key]:.2f} ps")
            continue
        counted[group] = counted.get(group, 0) + 1
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, f"{port} {kind} {edge}")
        if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key])):
            optimistic = difference > 0 if kind == "early" else difference < 0
            failures.append(f"{port} {kind} {edge}: model {model[key]:.2f} ps, block {block[key]:.2f} ps, "
                            f"{'optimistic' if optimistic else 'pessimistic'}")

    print(f"timing_model: {options.corner} corner, model against the routed block")
    print(f"  {'group':<15} {'figures':>7}  {'worst, ps':>9}  at")
    for group in sorted(set(block_ports.values())):
        if group in counted:
            difference, where = worst[group]
            print(f"  {group:<15} {counted[group]:>7}  {difference:>9.2f}  {where}")
        elif group not in UNJUDGED_GROUPS:
            print(f"  {group:<15} {0:>7}  {'':>9}  timed in neither")
    for line in shown:
        print(f"  not judged: {line}")
    for line in failures[:30]:
        print(f"  FAIL {line}")
    if len(failures) > 30:
        print(f"  FAIL and {len(failures) - 30} more")

    overall = max((abs(entry[0]) for entry in worst.values()), default=0.0)
    verdict = "FAIL" if failures or not counted else "PASS"
    print(f"timing_model: {options.corner} {verdict}, worst difference {overall:.2f} ps over {sum(counted.values())} figures")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
