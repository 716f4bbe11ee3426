#!/usr/bin/env python3
# ============================================================
# clock_latency.py
# Core clock latency of traced layouts compared
# ============================================================

import re
import statistics
import sys

NUMBER = r"-?\d+\.\d+"
LINES = {
    "input":      re.compile(r"^header input (\S+)$"),
    "parasitics": re.compile(r"^header parasitics (placement estimates|SPEF \S+)$"),
    "scene":      re.compile(r"^header scene (\S+) clock (\S+) arrival (\S+)$"),
    "counts":     re.compile(r"^header counts registers (\d+) macros (\d+) cells (\d+) left_out (\d+)$"),
    "left_out":   re.compile(r"^header left_out (register|macro) (\d+) from (\S+)$"),
    "port":       re.compile(rf"^port (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}|-) (\d+)$"),
    "node":       re.compile(rf"^node (\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) (\d+) (\d+) ({NUMBER}) ({NUMBER}) "
                             rf"({NUMBER}) ({NUMBER}|-) (\d+) (\S+)$"),
    "sink":       re.compile(rf"^sink (\S+) (register|macro) (\S+) (\d+) ({NUMBER}) ({NUMBER}) (\S+)$"),
    "end":        re.compile(rf"^end registers (\d+) mean_ps ({NUMBER})$"),
}
SECTIONS = ["input", "parasitics", "scene", "counts", "port", "node", "sink", "end"]


def fail(message):
    print(f"clock_latency: {message}", file=sys.stderr)
    sys.exit(1)


def short_master(master):
    return master.replace("_ASAP7_75t", "")


def is_gate(master):
    return master.startswith("ICG")


# ------------------------------------------------------------
# Trace files
# ------------------------------------------------------------

class Node:
    def __init__(self, fields):
        self.name, self.master = fields[0], fields[1]
        self.level = int(fields[2])
        self.input, self.output = float(fields[3]), float(fields[4])
        self.registers, self.macros = int(fields[5]), int(fields[6])
        self.box = float(fields[9])
        self.routed = None if fields[10] == "-" else float(fields[10])
        self.parent = fields[12]
        self.below = 0
        self.below_arrival = 0.0

    @property
    def cell(self):
        return self.output - self.input

    @property
    def length(self):
        return self.box if self.routed is None else self.routed


class Sink:
    def __init__(self, fields):
        self.name, self.kind = fields[0], fields[1]
        self.depth = int(fields[3])
        self.arrival = float(fields[4])
        self.driver = fields[6]
        self.path = []
        self.gate = None


class Trace:
    def __init__(self, label, path):
        self.label, self.path = label, path
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

        found = {}
        self.nodes, self.sinks, self.left_out = {}, [], []
        for number, line in enumerate(lines, 1):
            if "end" in found:
                fail(f"{path} goes on after its end line, at line {number}")
            kind = next((kind for kind, pattern in LINES.items() if pattern.match(line)), None)
            if kind is None:
                fail(f"cannot parse line {number} of {path}: '{line}'")
            fields = LINES[kind].match(line).groups()
            if kind in ("input", "parasitics", "scene", "counts", "port") and kind in found:
                fail(f"{path} has a second {kind} line, at line {number}")
            found.setdefault(kind, fields)
            if kind == "node":
                if fields[0] in self.nodes:
                    fail(f"{path} lists the cell {fields[0]} twice")
                self.nodes[fields[0]] = Node(fields)
            elif kind == "sink":
                self.sinks.append(Sink(fields))
            elif kind == "left_out":
                self.left_out.append(fields)

        if not self.sinks:
            fail(f"{path} holds no sink")
        for section in SECTIONS:
            if section not in found:
                fail(f"{path} has no {section} section, so it is incomplete")

        self.parasitics = "estimates" if found["parasitics"][0] == "placement estimates" else "SPEF"
        self.clock = found["scene"][1]
        self.port = float(found["port"][1])
        counts = [int(count) for count in found["counts"]]
        self.registers = [sink for sink in self.sinks if sink.kind == "register"]
        self.macros = [sink for sink in self.sinks if sink.kind == "macro"]
        listed = [len(self.registers), len(self.macros), len(self.nodes),
                  sum(int(fields[1]) for fields in self.left_out)]
        if counts != listed:
            fail(f"{path} counts {counts} registers, macros, cells and left out sinks in its header, "
                 f"but lists {listed}")
        if int(found["end"][0]) != len(self.registers):
            fail(f"{path} ends on {found['end'][0]} registers, but lists {len(self.registers)}")
        if not self.registers:
            fail(f"{path} holds no register sink")
        self.link()

    # Paths, levels and sink counts
    def link(self):
        for node in self.nodes.values():
            if node.parent == self.clock:
                expected = 1
            elif node.parent in self.nodes:
                expected = self.nodes[node.parent].level + 1
            else:
                fail(f"{self.path}: the parent {node.parent} of {node.name} is no cell of the tree")
            if node.level != expected:
                fail(f"{self.path}: {node.name} is at level {node.level}, under a parent at level {expected - 1}")

        paths = {self.clock: []}

        def path_to(name):
            if name not in paths:
                paths[name] = path_to(self.nodes[name].parent) + [name]
            return paths[name]

        for sink in self.sinks:
            if sink.driver != self.clock and sink.driver not in self.nodes:
                fail(f"{self.path}: the driver {sink.driver} of {sink.name} is no cell of the tree")
            sink.path = path_to(sink.driver)
            if sink.depth != len(sink.path):
                fail(f"{self.path}: {sink.name} is at depth {sink.depth}, on a path of {len(sink.path)} cells")
            sink.gate = next((name for name in sink.path if is_gate(self.nodes[name].master)), None)
        counted = {name: [0, 0] for name in self.nodes}
        for sink in self.sinks:
            for name in sink.path:
                counted[name][sink.kind == "macro"] += 1
                if sink.kind == "register":
                    self.nodes[name].below_arrival += sink.arrival
        for name, (registers, macros) in counted.items():
            node = self.nodes[name]
            if (node.registers, node.macros) != (registers, macros):
                fail(f"{self.path}: {name} counts {node.registers} registers and {node.macros} macros below it, "
                     f"its sinks {registers} and {macros}")
            node.below = registers

    def parent_output(self, node):
        return self.port if node.parent == self.clock else self.nodes[node.parent].output

    def wire(self, node):
        return node.input - self.parent_output(node)

    def sink_wire(self, sink):
        driver = self.port if sink.driver == self.clock else self.nodes[sink.driver].output
        return sink.arrival - driver

    def levels(self):
        return sorted({node.level for node in self.nodes.values()})

    def at_level(self, level):
        return [node for node in self.nodes.values() if node.level == level]

    def mean_arrival(self):
        return statistics.fmean(sink.arrival for sink in self.registers)


def weighted(nodes, value):
    weight = sum(node.below for node in nodes)
    if not weight:
        return None
    return sum(node.below * value(node) for node in nodes) / weight


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def column(value, width=9, digits=1):
    if value is None:
        return f"{'-':>{width}}"
    if isinstance(value, int):
        return f"{value:>{width},}"
    return f"{value:>{width}.{digits}f}"


def signed(value, width=9):
    if value is None:
        return f"{'-':>{width}}"
    if isinstance(value, int):
        return f"{value:>+{width},}"
    return f"{value:>+{width}.1f}"


def compare(lines, traces, title, first_column, rows):
    widths = [max(9, len(trace.label) + 1) for trace in traces]
    names = [f"{trace.label}-{traces[0].label}" for trace in traces[1:]]
    apart = [max(12, len(name) + 1) for name in names]
    head = "".join(f"{trace.label:>{width}}" for trace, width in zip(traces, widths))
    head += "".join(f"{name:>{width}}" for name, width in zip(names, apart))
    lines += ["", title, f"{first_column:<12}{head}"]
    for name, values in rows:
        differences = [None if item is None or values[0] is None else item - values[0] for item in values[1:]]
        lines.append(f"{name:<12}" + "".join(column(item, width) for item, width in zip(values, widths))
                     + "".join(signed(item, width) for item, width in zip(differences, apart)))


def by_level(traces, value):
    levels = sorted(set().union(*(trace.levels() for trace in traces)))
    return [(str(level), [value(trace, level) for trace in traces]) for level in levels]


def distribution(values):
    if not values:
        return [None] * 5
    return [len(values), statistics.fmean(values), statistics.median(values), min(values), max(values)]


def gate_owner(name):
    return name.rsplit(".", 1)[0] if "." in name else name


def main():
    traces = []
    for argument in sys.argv[1:]:
        label, separator, path = argument.partition("=")
        if not separator or not label or not path:
            fail(f"cannot read the argument '{argument}': expected LABEL=FILE")
        if label in (trace.label for trace in traces):
            fail(f"the label {label} is given twice")
        traces.append(Trace(label, path))
    if len(traces) < 2:
        fail("expected two or more traces as LABEL=FILE")

    # Every difference is taken against the first layout.
    first = traces[0]
    lines = [f"Clock {first.clock}: arrival at SS, midway between early and late, in ps"]

    # Layouts and sinks
    lines += ["", f"{'Layout':<10}{'Timing':<11}{'Registers':>10}{'Macros':>8}{'Cells':>7}{'Left out':>9}"
              f"{'Mean':>9}{'Against':>9}  File"]
    for trace in traces:
        mean = trace.mean_arrival()
        lines.append(f"{trace.label:<10}{trace.parasitics:<11}{len(trace.registers):>10,}{len(trace.macros):>8}"
                     f"{len(trace.nodes):>7,}{sum(int(fields[1]) for fields in trace.left_out):>9}"
                     f"{column(mean)}{signed(mean - first.mean_arrival())}  {trace.path}")

    lines += ["", "Sink arrival by kind",
              f"{'Sinks':<17}{'Layout':<10}{'Count':>7}{'Mean':>9}{'Median':>9}{'Min':>9}{'Max':>9}{'Depth':>7}"]
    groups = [("registers", lambda sink: sink.kind == "register"),
              ("gated", lambda sink: sink.kind == "register" and sink.gate),
              ("ungated", lambda sink: sink.kind == "register" and not sink.gate),
              ("macros", lambda sink: sink.kind == "macro")]
    for name, chosen in groups:
        for trace in traces:
            sinks = [sink for sink in trace.sinks if chosen(sink)]
            count, *values = distribution([sink.arrival for sink in sinks])
            depth = statistics.fmean(sink.depth for sink in sinks) if sinks else None
            lines.append(f"{name if trace is first else '':<17}{trace.label:<10}{column(count, 7)}"
                         + "".join(column(value) for value in values) + column(depth, 7))

    # Levels
    def contribution(trace, level):
        nodes = trace.at_level(level)
        if not nodes:
            return None
        return sum(node.below * (trace.wire(node) + node.cell) for node in nodes) / len(trace.registers)

    def ends(trace):
        return statistics.fmean(trace.sink_wire(sink) for sink in trace.registers)

    compare(lines, traces, "Share of the mean register arrival by level (wire into the level and its cells)",
            "Level", by_level(traces, contribution)
            + [("port", [trace.port for trace in traces]),
               ("sink pins", [ends(trace) for trace in traces]),
               ("mean", [trace.mean_arrival() for trace in traces])])
    compare(lines, traces, "Arrival at the outputs of each level, mean over the registers below", "Level",
            by_level(traces, lambda trace, level: weighted(trace.at_level(level), lambda node: node.output)))
    compare(lines, traces, "Cell delay of each level, mean over the registers below", "Level",
            by_level(traces, lambda trace, level: weighted(trace.at_level(level), lambda node: node.cell)))
    compare(lines, traces, "Wire delay into each level, mean over the registers below", "Level",
            by_level(traces, lambda trace, level: weighted(trace.at_level(level), trace.wire)))
    compare(lines, traces, "Wire length of the nets that each level drives, um (routed, or pin box on estimates)",
            "Level", by_level(traces, lambda trace, level: sum(node.length for node in trace.at_level(level)) or None))
    compare(lines, traces, "Cells of each level", "Level",
            by_level(traces, lambda trace, level: len(trace.at_level(level)) or None))

    depths = sorted({sink.depth for trace in traces for sink in trace.registers})
    compare(lines, traces, "Registers by the depth of their path", "Depth",
            [(str(depth), [sum(1 for sink in trace.registers if sink.depth == depth) or None for trace in traces])
             for depth in depths])

    lines += ["", "Masters of each level"]
    for level in sorted(set().union(*(trace.levels() for trace in traces))):
        for trace in traces:
            masters = {}
            for node in trace.at_level(level):
                masters[short_master(node.master)] = masters.get(short_master(node.master), 0) + 1
            text = " ".join(f"{master}:{count}" for master, count in sorted(masters.items()))
            lines.append(f"{str(level) if trace is first else '':<7}{trace.label:<10}{text or '-'}")

    # Gated against ungated registers
    def gated_mean(trace, value):
        sinks = [sink for sink in trace.registers if sink.gate]
        return statistics.fmean(value(trace, sink, trace.nodes[sink.gate]) for sink in sinks) if sinks else None

    def ungated_mean(trace):
        sinks = [sink for sink in trace.registers if not sink.gate]
        return statistics.fmean(sink.arrival for sink in sinks) if sinks else None

    compare(lines, traces, "Gated registers split at the first clock gate on their path, mean over the registers",
            "Part", [("to the gate", [gated_mean(trace, lambda trace, sink, gate: gate.input) for trace in traces]),
                     ("gate", [gated_mean(trace, lambda trace, sink, gate: gate.cell) for trace in traces]),
                     ("below it", [gated_mean(trace, lambda trace, sink, gate: sink.arrival - gate.output)
                                   for trace in traces]),
                     ("gated", [gated_mean(trace, lambda trace, sink, gate: sink.arrival) for trace in traces]),
                     ("ungated", [ungated_mean(trace) for trace in traces])])

    lines += ["", "Registers by the first clock gate on their path",
              f"{'Gate':<28}{'Layout':<10}{'Regs':>7}{'Mean':>9}{'Against':>9}{'Level':>7}{'In':>9}{'Gate':>8}"
              f"{'Below':>9}{'Depth':>7}  Path to the gate"]
    gates = sorted({sink.gate for trace in traces for sink in trace.registers if sink.gate})
    for gate in gates + [None]:
        reference = None
        for trace in traces:
            sinks = [sink for sink in trace.registers if sink.gate == gate]
            if not sinks:
                lines.append(f"{(gate_owner(gate) if gate else 'ungated') if trace is first else '':<28}"
                             f"{trace.label:<10}{'-':>7}")
                continue
            mean = statistics.fmean(sink.arrival for sink in sinks)
            depth = statistics.fmean(sink.depth for sink in sinks)
            reference = mean if trace is first else reference
            against = None if reference is None else mean - reference
            row = f"{(gate_owner(gate) if gate else 'ungated') if trace is first else '':<28}{trace.label:<10}" \
                  f"{len(sinks):>7,}{column(mean)}{signed(against)}"
            if gate:
                node = trace.nodes[gate]
                chain = [short_master(trace.nodes[name].master) for name in sinks[0].path[:node.level - 1]]
                row += f"{node.level:>7}{column(node.input)}{column(node.cell, 8)}{column(mean - node.output)}" \
                       f"{column(depth, 7)}  {' '.join(chain)}"
            else:
                row += f"{'':>7}{'':>9}{'':>8}{'':>9}{column(depth, 7)}"
            lines.append(row)

    # Top branches
    lines += ["", "Branches below the root, by rank of their register count within the level",
              f"{'Branch':<10}{'Layout':<10}{'Master':<11}{'Regs':>7}{'Wire':>8}{'Cell':>8}{'Out':>9}{'Mean':>9}"
              f"{'Against':>9}{'Net um':>8}  Cell, and the gates it leads to"]
    for level in (2, 3):
        ranked = {trace.label: sorted(trace.at_level(level), key=lambda node: (-node.below, node.name))
                  for trace in traces}
        for rank in range(max(len(nodes) for nodes in ranked.values())):
            reference = None
            for trace in traces:
                nodes = ranked[trace.label]
                branch = f"{level}.{rank + 1}" if trace is first else ""
                if rank >= len(nodes):
                    lines.append(f"{branch:<10}{trace.label:<10}-")
                    continue
                node = nodes[rank]
                mean = node.below_arrival / node.below if node.below else None
                if trace is first:
                    reference = mean
                against = None if mean is None or reference is None else mean - reference
                gates = sorted({gate_owner(sink.gate) if sink.gate else "ungated"
                                for sink in trace.sinks if node.name in sink.path and sink.kind == "register"})
                lines.append(f"{branch:<10}{trace.label:<10}{short_master(node.master):<11}{node.below:>7,}"
                             f"{column(trace.wire(node), 8)}{column(node.cell, 8)}{column(node.output)}{column(mean)}"
                             f"{signed(against)}{column(node.length, 8)}  {node.name}: {' '.join(gates)}")

    # Mean difference
    lines += ["", "Mean register arrival against " + first.label]
    for trace in traces[1:]:
        lines.append(f"{trace.label:<10}{trace.mean_arrival() - first.mean_arrival():+.1f} ps")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
