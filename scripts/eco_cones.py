#!/usr/bin/env python3
import argparse
import functools
import gzip
import hashlib
import json
import operator
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
INVERTER = "INVx1_ASAP7_75t_R"


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


# LIBERTY

class Library:
    """Output pins, and the function of each output of a combinational cell."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.texts = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                parts = LIB_PIN.split(text[start:end])
                outputs, inputs, functions = set(), set(), {}
                for pin, body in zip(parts[1::2], parts[2::2]):
                    direction = DIRECTION.search(body)
                    if not direction:
                        continue
                    if direction.group(1) == "output":
                        outputs.add(pin)
                        function = FUNCTION.search(body)
                        if function:
                            functions[pin] = function.group(1)
                    elif direction.group(1) == "input":
                        inputs.add(pin)
                self.outputs[name] = outputs
                self.inputs[name] = inputs
                self.texts[name] = functions
                compiled = {}
                for pin in outputs:
                    compiled[pin] = self.compile(functions.get(pin), inputs)
                # A cell with an output that is no function of its inputs holds state (flops, latches,
                # clock gates, macros).
                self.functions[name] = None if None in compiled.values() else compiled

    @staticmethod
    def compile(text, inputs):
        if text is None:
            return None
        tokens = re.findall(r"\w+|[!*+^&|()']", text)
        if any(re.fullmatch(r"\w+", token) and token not in inputs and token not in ("0", "1") for token in tokens):
            return None
        python = []
        for token in tokens:
            if token in ("*", "&"):
                python.append("&")
            elif token in ("+", "|"):
                python.append("|")
            elif token == "!":
                python.append("~")
            elif token in ("'", "^"):
                # Liberty binds these otherwise than Python and Verilog do.
                fail(f"the operator {token} in '{text}' is not read")
            elif token == "1":
                python.append("MASK")
            elif token == "0":
                python.append("0")
            elif token in ("(", ")"):
                python.append(token)
            else:
                python.append(f"v[{token!r}]")
        return eval("lambda v, MASK=MASK: (" + " ".join(python) + ") & MASK")

    def is_state(self, master):
        return self.functions[master] is None


# NETLIST

class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        self.library = library
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(text):
            for name in (unescape(item.strip()) for item in match.group(4).split(",")):
                if match.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), unescape(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in library.outputs:
                fail(f"{path}: no Liberty for cell {master} of {name}")
            pins = {}
            for pin, value in PIN.findall(match.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    bits = [unescape(item.strip()) for item in value.strip("{}").split(",")]
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                elif value:
                    pins[pin] = unescape(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in library.outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # An assign is read as a buffer, with the source as the driver.
        self.aliases = {}
        for match in ASSIGN.finditer(text):
            self.aliases[unescape(match.group(1))] = unescape(match.group(2))

    def is_state(self, name):
        return self.library.is_state(self.cells[name][0])

    def is_buffer(self, name):
        master = self.cells[name][0]
        return re.match(r"(BUF|HB)", master) is not None

    def leaf(self, net):
        """The name of a start point that both netlists share, or None behind a gate."""
        net = self.aliases.get(net, net)
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name}/{pin}" if self.is_state(name) else None
        if net in self.inputs:
            return f"port:{net}"
        return f"undriven:{net}"

    def gate_inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin in self.library.inputs[master]]

    # SIMULATION
    # Every start point gets the same random patterns in both netlists, from a hash of its name.
    def propagate(self, nets, leaf_value, gate_value):
        values = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                source = self.aliases.get(net, net)
                leaf = self.leaf(source)
                if leaf is not None:
                    values[net] = leaf_value(leaf)
                    stack.pop()
                    continue
                if source != net:
                    if source not in values:
                        stack.append(source)
                        continue
                    values[net] = values[source]
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                inputs = self.gate_inputs(name)
                missing = [n for _, n in inputs if n not in values]
                if missing:
                    if len(stack) > 500000:
                        fail(f"{self.path}: combinational loop through {name}")
                    stack.extend(missing)
                    continue
                values[net] = gate_value(name, pin, {p: values[n] for p, n in inputs})
                stack.pop()
        return values

    def simulate(self, nets=None):
        functions = self.library.functions
        return self.propagate(list(self.driver) if nets is None else nets, pattern,
                              lambda name, pin, inputs: functions[self.cells[name][0]][pin](inputs))

    def support(self, leaves):
        """For every net, a bit for each leaf of the list behind it, and bit 0 for any other start point."""
        bits = {leaf: 1 << (index + 1) for index, leaf in enumerate(sorted(leaves))}
        values = self.propagate(list(self.driver), lambda leaf: bits.get(leaf, 1),
                                lambda name, pin, inputs: functools.reduce(operator.or_, inputs.values(), 0))
        return values

    def cone(self, nets):
        """Gates behind the nets, up to start points."""
        gates, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.aliases.get(net, net)
            if source != net:
                stack.append(source)
                continue
            if self.leaf(net) is not None:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            if name not in gates:
                gates.append(name)
            stack.extend(n for _, n in self.gate_inputs(name))
        return gates, leaves


def pattern(leaf):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha256(f"{leaf}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK



# PROOF REPORTS

def read_report(path, what):
    """A report that decided every compare point, with the points that differ."""
    report = json.load(open(path))
    verdict = report.get("verdict")
    comparison = report.get("comparison", {})
    if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        fail(f"{path}: {what} ended {verdict} ({report.get('why')})")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        fail(f"{path}: {what} left compare points out")
    if comparison.get("differences_truncated") or report.get("diagnosis", {}).get("undecided", 0):
        fail(f"{path}: {what} left points undecided")
    check_designs(path, report, what)
    return comparison["compare_points_compared"], [entry["candidate"] for entry in comparison.get("differences", [])]


def check_designs(path, report, what):
    for design in report["designs"]:
        points = design["compare_points"]
        if points.get("one_sided") or points.get("broken") or any(points["skipped"].values()):
            fail(f"{path}: {what} has one-sided, broken or skipped points in the {design['role']}")


def read_points(path):
    """Every point of a sweep (search: points) that was not proved equal: those that differ and those left open."""
    report = json.load(open(path))
    what = "the comparison of the synthesized netlists"
    check_designs(path, report, what)
    collected = report["designs"][0]["compare_points"]["collected"]
    if report.get("verdict") == "EQUIVALENT":
        return collected, []
    reasons = report.get("reasons", [])
    if report.get("verdict") != "INCONCLUSIVE" or len(reasons) != 1 or reasons[0].get("code") != "points-left":
        fail(f"{path}: {what} ended {report.get('verdict')} ({report.get('why')})")
    objects = reasons[0]["objects"]
    counts = re.fullmatch(r".*?(\d+) compare points seem to differ and (\d+) are not decided", reasons[0]["detail"])
    if not counts or int(counts.group(1)) + int(counts.group(2)) != len(objects) \
            or len(objects) != reasons[0]["objects_count"]:
        fail(f"{path}: cannot read the list of points left ({reasons[0]['detail']})")
    points = []
    for entry in objects:
        state, _, point = entry.partition(" ")
        if state != "differs":
            print(f"point {point} is {state}, and is taken as changed")
        points.append(point)
    return collected, points


# GATES FOR THE RESUBSTITUTION
# Each form: cell, input pins, and whether it gives the target or its complement.
FORMS_2 = [("AND2x2_ASAP7_75t_R", "and", False), ("NAND2x1_ASAP7_75t_R", "and", True),
           ("OR2x2_ASAP7_75t_R", "or", False), ("NOR2x1_ASAP7_75t_R", "or", True),
           ("XOR2x2_ASAP7_75t_R", "xor", False), ("XNOR2x2_ASAP7_75t_R", "xor", True)]
FORMS_3 = [("AO21x1_ASAP7_75t_R", "ao", False), ("AOI21x1_ASAP7_75t_R", "ao", True),
           ("OA21x2_ASAP7_75t_R", "oa", False), ("OAI21x1_ASAP7_75t_R", "oa", True),
           ("AND3x1_ASAP7_75t_R", "and3", False), ("OR3x1_ASAP7_75t_R", "or3", False)]
FORMS_4 = [("AO22x1_ASAP7_75t_R", "ao22", False), ("AOI22x1_ASAP7_75t_R", "ao22", True),
           ("OA22x2_ASAP7_75t_R", "oa22", False), ("OAI22x1_ASAP7_75t_R", "oa22", True)]
PINS = {"and": ("A", "B"), "or": ("A", "B"), "xor": ("A", "B"), "ao": ("A1", "A2", "B"),
        "oa": ("A1", "A2", "B"), "and3": ("A", "B", "C"), "or3": ("A", "B", "C"),
        "ao22": ("A1", "A2", "B1", "B2"), "oa22": ("A1", "A2", "B1", "B2")}
SEARCH_LIMIT = 200
FORMS = FORMS_2 + FORMS_3 + FORMS_4


def function_of(master):
    """Function part of a cell name: NAND2 of NAND2x1_ASAP7_75t_R."""
    match = re.match(r"^([A-Z0-9]+?)x\d", master)
    return match.group(1) if match else master


def restrict_forms(masters):
    """The forms whose function one of the given masters has, each taking the smallest such master."""
    by_function = {}
    for master in sorted(masters, key=lambda name: (len(name), name)):
        by_function.setdefault(function_of(master), master)
    forms = []
    for master, kind, inverted in FORMS:
        if function_of(master) in by_function:
            forms.append((by_function[function_of(master)], kind, inverted))
    return forms


def search(target, divisors):
    """A cell of one of the forms whose inputs are divisors and whose output is the target."""
    values = list(divisors)
    for master, kind, inverted in FORMS:
        goal = MASK ^ target if inverted else target
        found = find_form(kind, goal, values, divisors)
        if found:
            return master, dict(zip(PINS[kind], found))
    return None


def find_form(kind, goal, values, divisors):
    above = [v for v in values if goal & ~v == 0][:SEARCH_LIMIT]
    below = [v for v in values if v & ~goal == 0][:SEARCH_LIMIT]
    if kind == "and":
        for i, a in enumerate(above):
            for b in above[i + 1:]:
                if a & b == goal:
                    return a, b
    elif kind == "or":
        for i, a in enumerate(below):
            for b in below[i + 1:]:
                if a | b == goal:
                    return a, b
    elif kind == "xor":
        for a in values:
            if a ^ goal in divisors and a ^ goal != a:
                return a, a ^ goal
    elif kind == "ao":
        for c in below:
            rest = goal & ~c
            cover = [v for v in values if rest & ~v == 0][:SEARCH_LIMIT]
            for i, a in enumerate(cover):
                for b in cover[i + 1:]:
                    if (a & b) | c == goal:
                        return a, b, c
    elif kind == "oa":
        for c in above:
            room = goal | (MASK ^ c)
            inside = [v for v in values if v & ~room == 0][:SEARCH_LIMIT]
            for i, a in enumerate(inside):
                for b in inside[i + 1:]:
                    if (a | b) & c == goal:
                        return a, b, c
    elif kind in ("ao22", "oa22"):
        # Two terms, products inside the goal or sums around it, whose union or meet is the goal
        terms = {}
        for i, a in enumerate(values):
            for b in values[i + 1:]:
                term = a & b if kind == "ao22" else a | b
                if (term & ~goal == 0 and term) if kind == "ao22" else (goal & ~term == 0 and term != MASK):
                    terms.setdefault(term, (a, b))
        listed = list(terms)
        for i, first in enumerate(listed):
            for second in listed[i + 1:]:
                if (first | second if kind == "ao22" else first & second) == goal:
                    return terms[first] + terms[second]
    elif kind == "and3":
        few = above[:60]
        for i, a in enumerate(few):
            for j in range(i + 1, len(few)):
                ab = a & few[j]
                for c in few[j + 1:]:
                    if ab & c == goal:
                        return a, few[j], c
    elif kind == "or3":
        few = below[:60]
        for i, a in enumerate(few):
            for j in range(i + 1, len(few)):
                ab = a | few[j]
                for c in few[j + 1:]:
                    if ab | c == goal:
                        return a, few[j], c
    return None


# PATCH
# The new logic is first a copy of the patched cones, with every net that the routed base already
# computes taken from there (through a new inverter where only the complement exists). Then each new
# net, from the furthest from the registers on, is computed anew by one cell from existing nets and
# other new nets wherever that leaves fewer cells. Simulation guides both, and the proof of the whole
# patch decides.

class Patch:
    def __init__(self, library, layout, prefix):
        self.library = library
        self.layout = layout
        self.prefix = prefix
        self.cells = {}
        self.roots = {}
        self.values = {}
        self.support = {}
        self.count = 0

    def new_cell(self, master, inputs):
        name = f"{self.prefix}_{self.count}"
        self.count += 1
        outputs = {pin: f"new:{name}_{pin.lower()}" for pin in self.library.outputs[master]}
        self.cells[name] = (master, dict(inputs), outputs)
        function = self.library.functions[master]
        support = functools.reduce(operator.or_, (self.support[r] for r in inputs.values()), 0)
        for pin, ref in outputs.items():
            self.values[ref] = function[pin]({p: self.values[r] for p, r in inputs.items()})
            self.support[ref] = support
        return name, outputs

    def driver(self):
        return {ref: name for name, (_, _, outputs) in self.cells.items() for ref in outputs.values()}

    def readers(self):
        counts = {}
        for _, inputs, _ in self.cells.values():
            for ref in inputs.values():
                counts[ref] = counts.get(ref, 0) + 1
        for ref in self.roots.values():
            counts[ref] = counts.get(ref, 0) + 1
        return counts

    def sweep(self):
        while True:
            counts = self.readers()
            dead = [name for name, (_, _, outputs) in self.cells.items()
                    if not any(counts.get(ref) for ref in outputs.values())]
            if not dead:
                return
            for name in dead:
                del self.cells[name]

    def fanout_cone(self, ref):
        """New nets that depend on ref, ref included."""
        reach = {ref}
        changed = True
        while changed:
            changed = False
            for _, inputs, outputs in self.cells.values():
                if any(r in reach for r in inputs.values()):
                    for r in outputs.values():
                        if r not in reach:
                            reach.add(r)
                            changed = True
        return reach

    def replace(self, old, new):
        for _, inputs, _ in self.cells.values():
            for pin, ref in inputs.items():
                if ref == old:
                    inputs[pin] = new
        for register, ref in self.roots.items():
            if ref == old:
                self.roots[register] = new

    def resubstitute(self, existing):
        while True:
            improved = False
            drivers = self.driver()
            counts = self.readers()
            levels = self.levels()
            order = sorted({ref for ref in drivers if counts.get(ref)}, key=lambda r: (-levels.get(r, 0), r))
            for ref in order:
                drivers = self.driver()
                if ref not in drivers:
                    continue
                # Divisors: nets of no other start points than the target's, and not behind it
                blocked = self.fanout_cone(ref)
                outside = ~self.support[ref]
                divisors = {value: other for value, other in existing.items() if not self.support[other] & outside}
                for other, value in self.values.items():
                    if other in drivers and other not in blocked and value not in divisors \
                            and not self.support[other] & outside:
                        divisors[value] = other
                target = self.values[ref]
                if target in divisors:
                    found = None
                else:
                    found = search(target, divisors)
                    if not found:
                        continue
                before = len(self.cells)
                saved = ({name: (master, dict(inputs), dict(outputs))
                          for name, (master, inputs, outputs) in self.cells.items()}, dict(self.roots), self.count)
                if found:
                    master, pins = found
                    _, outputs = self.new_cell(master, {pin: divisors[value] for pin, value in pins.items()})
                    replacement = next(iter(outputs.values()))
                    if self.values[replacement] != target:
                        fail(f"resubstitution by {master} does not give the target")
                else:
                    replacement = divisors[target]
                self.replace(ref, replacement)
                self.sweep()
                if len(self.cells) < before:
                    improved = True
                else:
                    self.cells, self.roots, self.count = saved
            if not improved:
                return

    def levels(self):
        """Distance of each new net from the registers that it feeds, counted in cells."""
        level = {r: 0 for r in self.roots.values()}
        changed = True
        while changed:
            changed = False
            for _, inputs, outputs in self.cells.values():
                out = max((level[r] for r in outputs.values() if r in level), default=None)
                if out is None:
                    continue
                for r in inputs.values():
                    if level.get(r, -1) < out + 1:
                        level[r] = out + 1
                        changed = True
        return level


def build(args):
    global FORMS, INVERTER
    allowed = None
    if args.masters:
        allowed = set(args.masters.split())
        FORMS = restrict_forms(allowed)
        inverters = sorted((m for m in allowed if function_of(m) == "INV"), key=lambda name: (len(name), name))
        if not inverters:
            fail("the allowed cells hold no inverter")
        INVERTER = inverters[0]
        if not args.resynthesize:
            fail("a patch on a fixed set of cells needs the command that maps onto them")
    library = Library(args.lib)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    layout = Netlist(args.layout, library)

    base_state = {name for name in base.cells if base.is_state(name)}
    patched_state = {name for name in patched.cells if patched.is_state(name)}
    added = sorted(patched_state - base_state)
    removed = sorted(base_state - patched_state)
    if added or removed:
        fail(f"registers added {added[:10]}, removed {removed[:10]}: this stage changes logic between registers only")

    compared, points = read_points(args.points)
    if not points:
        fail("the synthesized netlists are equivalent, so there is nothing to change")
    roots = {}
    for point in points:
        register, _, kind = point.rpartition(":")
        if kind != "data" or register not in patched.cells or register not in layout.cells:
            fail(f"changed point {point} is not the data input of a register in both netlists")
        roots[register] = patched.cells[register][1][data_pin(patched, register)]
    print(f"{compared} points compared, {len(roots)} registers changed")

    # Existing nets by function, from the start points of the patched cones only
    gates, leaves = patched.cone(roots.values())
    leaf_names = {patched.leaf(net) for net in leaves}
    layout_values = layout.simulate()
    layout_support = layout.support(leaf_names)
    existing = {}
    for net, value in layout_values.items():
        if layout_support[net] & 1:
            continue
        name, pin = layout.driver[net]
        rank = (not layout.is_state(name) and layout.is_buffer(name), len(layout.loads.get(net, [])))
        if value not in existing or rank < existing[value][0]:
            existing[value] = (rank, f"pin:{name}|{pin}", layout_support[net])
    for port in layout.inputs:
        if f"port:{port}" in leaf_names:
            value = pattern(f"port:{port}")
            existing.setdefault(value, ((False, 0), f"port:{port}", layout.support([f"port:{port}"])))
    print(f"{len(existing)} existing nets depend only on the {len(leaf_names)} start points of the cones")

    def new_patch():
        patch = Patch(library, layout, args.prefix)
        for value, (_, ref, support) in existing.items():
            patch.values[ref] = value
            patch.support[ref] = support
        return patch

    by_value = {value: ref for value, (_, ref, _) in existing.items()}

    def leaf_ref(leaf):
        if leaf.startswith("port:"):
            return leaf
        if leaf.startswith("undriven:"):
            fail(f"{leaf[9:]} has no driver in the patched netlist")
        name, pin = leaf.rsplit("/", 1)
        if name not in layout.cells:
            fail(f"start point {leaf} of the patched cones is not in the routed base")
        return f"pin:{name}|{pin}"

    copy = new_patch()
    patched_values = patched.simulate(roots.values())
    copy_cones(copy, patched, roots, patched_values, leaf_ref, by_value)
    copied = len(copy.cells)
    copy.resubstitute(by_value)
    print(f"copy of the patched cones: {copied} new cells, {len(copy.cells)} after resubstitution")
    outputs = {register: f"r{index}" for index, register in enumerate(sorted(roots))}

    def remap(source, command, folder):
        inputs, netlist = resynthesize(source, library, folder, command, allowed)
        mapped = new_patch()
        for ref in inputs.values():
            mapped.values.setdefault(ref, source.values[ref])
            mapped.support.setdefault(ref, source.support[ref])
        values = netlist.propagate(list(netlist.outputs), lambda leaf: mapped.values[inputs[leaf[5:]]],
                                   lambda name, pin, ins: library.functions[netlist.cells[name][0]][pin](ins))
        copy_cones(mapped, netlist, outputs, values, lambda leaf: inputs[leaf[5:]], by_value)
        count = len(mapped.cells)
        mapped.resubstitute(by_value)
        return count, mapped

    # Remapped patches
    # Each command maps the copy again, and also the patched cones cut at their start points alone, where
    # --remap-from-starts asks for it. The remap keeps much of the structure of its text, and a text cut
    # at existing nets keeps the polarity in which the copy happened to read them.
    texts = [("copy", copy)]
    if args.resynthesize and args.remap_from_starts:
        starts = new_patch()
        copy_cones(starts, patched, roots, patched_values, leaf_ref, {})
        texts.append(("start points", starts))
    candidates = [("copy", None, copy)]
    for index, command in enumerate(args.resynthesize or []):
        for text, source in texts:
            folder = os.path.join(args.proof, "resynthesis" + (f"_{len(candidates) - 1}" if len(candidates) > 1 else ""))
            count, mapped = remap(source, command, folder)
            print(f"remap {index + 1} of the {text}: {count} new cells, {len(mapped.cells)} after resubstitution")
            candidates.append((f"remap {index + 1} of the {text}", count, mapped))

    # On a fixed set of cells only a patch that keeps to the set can serve; the first of the smallest is taken.
    fitting = [entry for entry in candidates
               if allowed is None or all(master in allowed for master, _, _ in entry[2].cells.values())]
    if not fitting:
        fail("no patch keeps to the allowed cells")
    if len(fitting) > 1:
        merged = merge_by_group([candidate for _, _, candidate in fitting], new_patch())
        if merged is not None:
            merged.resubstitute(by_value)
            print(f"smallest cones of each group of registers: {len(merged.cells)} cells")
            candidates.append(("smallest cones by group", None, merged))
            fitting.append(candidates[-1])
    chosen, _, patch = min(fitting, key=lambda entry: len(entry[2].cells))
    resynthesized = min((count for _, count, _ in candidates if count is not None), default=None)
    print(f"patch taken: {chosen}, {len(patch.cells)} cells")

    if allowed is not None:
        outside = sorted({master for master, _, _ in patch.cells.values()} - allowed)
        if outside:
            fail(f"the patch uses cells outside the allowed set: {outside}")

    for register, ref in patch.roots.items():
        if patch.values[ref] != patched_values[patched.aliases.get(roots[register], roots[register])]:
            fail(f"the patch does not simulate as the patched netlist at {register}")
    write_patch(args.out, patch, roots, patched)
    write_proof(args.proof, patch, roots, patched, layout)
    summary = {
        "points_compared": compared,
        "registers": sorted(roots),
        "cells_copied": copied,
        "cells_copy_resubstituted": len(copy.cells),
        "cells_resynthesized": resynthesized,
        "cells": len(patch.cells),
        "chosen": "copy" if patch is copy else "resynthesis",
        "candidates": {name: len(candidate.cells) for name, _, candidate in candidates},
        "taken": chosen,
        "masters": {master: sum(1 for m, _, _ in patch.cells.values() if m == master)
                    for master in sorted({m for m, _, _ in patch.cells.values()})},
        "existing_nets_read": len({ref for _, inputs, _ in patch.cells.values() for ref in inputs.values()
                                   if not ref.startswith("new:")}
                                  | {ref for ref in patch.roots.values() if not ref.startswith("new:")}),
    }
    json.dump(summary, open(args.summary, "w"), indent=1)


def copy_cones(patch, netlist, roots, values, leaf_ref, existing):
    """New cells for the cones of the roots, with every net that exists already taken from the layout."""
    mapping = {}
    for register, root in sorted(roots.items()):
        stack = [netlist.aliases.get(root, root)]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            value = values[current]
            leaf = netlist.leaf(current)
            if value in existing:
                mapping[current] = existing[value]
            elif MASK ^ value in existing:
                _, outputs = patch.new_cell(INVERTER, {"A": existing[MASK ^ value]})
                mapping[current] = outputs["Y"]
            elif leaf is not None:
                ref = leaf_ref(leaf)
                patch.values.setdefault(ref, value)
                patch.support.setdefault(ref, 0)
                mapping[current] = ref
            else:
                gate, _ = netlist.driver[current]
                inputs = [(p, netlist.aliases.get(n, n)) for p, n in netlist.gate_inputs(gate)]
                missing = [n for _, n in inputs if n not in mapping]
                if missing:
                    stack.extend(missing)
                    continue
                if netlist.is_buffer(gate):
                    mapping[current] = mapping[inputs[0][1]]
                else:
                    master, pins = netlist.cells[gate]
                    _, outputs = patch.new_cell(master, {p: mapping[n] for p, n in inputs})
                    for out_pin, out_net in pins.items():
                        if out_pin in outputs:
                            mapping[netlist.aliases.get(out_net, out_net)] = outputs[out_pin]
            stack.pop()
        patch.roots[register] = mapping[netlist.aliases.get(root, root)]
    patch.sweep()


def merge_by_group(candidates, merged):
    """Registers that share a cell in any of the patches form a group, and each group takes its cones from the
    patch that builds them with the fewest cells. None where one patch is smallest in every group."""
    registers = sorted(candidates[0].roots)
    group = {register: register for register in registers}

    def find(register):
        while group[register] != register:
            register = group[register]
        return register

    cones = []
    for candidate in candidates:
        drivers = candidate.driver()
        cone = {}
        for register in registers:
            cells, stack = set(), [candidate.roots[register]]
            while stack:
                cell = drivers.get(stack.pop())
                if cell is not None and cell not in cells:
                    cells.add(cell)
                    stack.extend(candidate.cells[cell][1].values())
            cone[register] = cells
        owners = {}
        for register in registers:
            for cell in cone[register]:
                first = owners.setdefault(cell, register)
                group[find(register)] = find(first)
        cones.append(cone)

    members = {}
    for register in registers:
        members.setdefault(find(register), []).append(register)
    picks = []
    for names in members.values():
        sizes = [len(set().union(*(cone[name] for name in names))) for cone in cones]
        picks.append((names, sizes.index(min(sizes))))
    if len({index for _, index in picks}) == 1:
        return None

    for names, index in picks:
        candidate = candidates[index]
        drivers = candidate.driver()
        mapping = {}

        def take(ref):
            if ref in mapping:
                return mapping[ref]
            cell = drivers.get(ref)
            if cell is None:
                merged.values.setdefault(ref, candidate.values[ref])
                merged.support.setdefault(ref, candidate.support[ref])
                mapping[ref] = ref
                return ref
            master, inputs, outputs = candidate.cells[cell]
            _, new_outputs = merged.new_cell(master, {pin: take(other) for pin, other in inputs.items()})
            for pin, other in outputs.items():
                mapping[other] = new_outputs[pin]
            return mapping[ref]

        for name in names:
            merged.roots[name] = take(candidate.roots[name])
    merged.sweep()
    return merged


def resynthesize(patch, library, folder, command, masters=None):
    """The new cells as one module of expressions, mapped again by the given command."""
    os.makedirs(folder, exist_ok=True)
    inputs = {}

    def name(ref):
        if ref.startswith("new:"):
            return escape(ref[4:])
        return inputs.setdefault(ref, f"x{len(inputs)}")

    body = []
    for cell, (master, pins, outputs) in patch.cells.items():
        for pin, ref in outputs.items():
            tokens = re.findall(r"\w+|[!*+^&|()]", library.texts[master][pin])
            words = {"*": "&", "+": "|", "!": "~", "1": "1'b1", "0": "1'b0"}
            expression = " ".join(words.get(token, name(pins[token]) if token in pins else token) for token in tokens)
            body += [f"  wire {name(ref)};", f"  assign {name(ref)} = {expression};"]
    registers = sorted(patch.roots)
    body += [f"  assign r{index} = {name(patch.roots[register])};" for index, register in enumerate(registers)]
    ports = sorted(inputs.values(), key=lambda item: int(item[1:]))
    outputs = [f"r{index}" for index in range(len(registers))]
    lines = [f"module eco_cut({', '.join(ports + outputs)});"]
    lines += [f"  input {port};" for port in ports] + [f"  output {port};" for port in outputs]
    source = os.path.join(folder, "cut.v")
    result = os.path.join(folder, "cut_mapped.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines + body + ["endmodule"]) + "\n")
    for word, path in (("{input}", source), ("{output}", result), ("{log}", os.path.join(folder, "resynthesis.log"))):
        command = command.replace(word, path)
    for library_path in sorted(set(re.findall(r"\{cells:([^{}]+)\}", command))):
        command = command.replace("{cells:" + library_path + "}", count_library(library_path, os.path.dirname(folder)))
    if "{masters}" in command:
        if not masters:
            fail("the remap command names the allowed cells, but none are given")
        command = command.replace("{masters}", " ".join(sorted(masters)))
    status = subprocess.run(command, shell=True)
    if status.returncode != 0 or not os.path.exists(result):
        fail(f"resynthesis of the patch failed; see {folder}")
    return {port: ref for ref, port in inputs.items()}, Netlist(result, library)


def count_library(path, folder):
    """A copy of the Liberty file in which every cell has the area 1 plus its own, so that a remap for area
    counts cells first and takes the smaller of two cells only on a tie."""
    os.makedirs(os.path.join(folder, "liberty"), exist_ok=True)
    target = os.path.join(folder, "liberty", os.path.basename(path).removesuffix(".gz") + ".gz")
    if not os.path.exists(target):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text, count = re.subn(r"(\barea\s*:\s*)([0-9.eE+-]+)", lambda match: f"{match.group(1)}{1 + float(match.group(2)):.5f}",
                              text)
        if not count:
            fail(f"{path}: no cell area to count by")
        with gzip.open(target, "wt", compresslevel=1) as handle:
            handle.write(text)
    return target


def data_pin(netlist, register):
    master, pins = netlist.cells[register]
    data = [pin for pin in pins if pin == "D"]
    if len(data) != 1:
        fail(f"register {register} ({master}) has no data pin D")
    return data[0]


def write_patch(path, patch, roots, patched):
    counts = patch.readers()
    with open(path, "w") as handle:
        for register in sorted(roots):
            handle.write(f"register\t{register}\t{data_pin(patched, register)}\t{patch.roots[register]}\n")
        for name, (master, inputs, outputs) in patch.cells.items():
            handle.write(f"cell\t{name}\t{master}\n")
            for pin, ref in sorted(inputs.items()):
                handle.write(f"connect\t{name}\t{pin}\t{ref}\n")
            # An output that nothing reads (the second one of an adder, say) stays unconnected.
            for pin, ref in sorted(outputs.items()):
                if counts.get(ref):
                    handle.write(f"connect\t{name}\t{pin}\t{ref}\n")


# PROOF NETLISTS
# The golden holds the patched cones, the candidate the new cells on the cones of the existing nets that
# they read, both with the start points as inputs and the data of the changed registers as outputs.

def write_proof(folder, patch, roots, patched, layout):
    registers = sorted(roots)
    starts = {}
    modules = {}

    def start(netlist, net):
        return starts.setdefault(netlist.leaf(net), f"s{len(starts)}")

    # golden
    gates, leaves = patched.cone(roots.values())
    body = module_body(patched, gates, leaves, lambda net: start(patched, net))
    body += [f"  assign r{index} = {escape(patched.aliases.get(roots[register], roots[register]))};"
             for index, register in enumerate(registers)]
    modules["golden"] = body

    # candidate
    existing = set()
    for _, inputs, _ in patch.cells.values():
        existing.update(ref for ref in inputs.values() if not ref.startswith("new:"))
    existing.update(ref for ref in patch.roots.values() if not ref.startswith("new:"))
    nets = {ref: layout_net(layout, ref) for ref in sorted(existing)}
    gates, leaves = layout.cone(net for net in nets.values() if net is not None)
    body = module_body(layout, gates, leaves, lambda net: start(layout, net))
    used = set()
    for gate in gates:
        used.update(layout.cells[gate][1].values())

    def name(ref):
        if ref.startswith("new:"):
            if ref[4:] in used or ref[4:] in layout.driver:
                fail(f"new net {ref[4:]} has the name of a net of the routed base")
            return escape(ref[4:])
        if nets[ref] is None:
            return starts.setdefault(ref[4:].replace("|", "/"), f"s{len(starts)}")
        return escape(layout.aliases.get(nets[ref], nets[ref]))

    for _, _, outputs in patch.cells.values():
        body += [f"  wire {name(ref)};" for ref in outputs.values()]
    for cell, (master, inputs, outputs) in patch.cells.items():
        pins = {**inputs, **outputs}
        connections = ", ".join(f".{pin}({name(ref)})" for pin, ref in sorted(pins.items()))
        body.append(f"  {master} {escape(cell)} ({connections});")
    body += [f"  assign r{index} = {name(patch.roots[register])};" for index, register in enumerate(registers)]
    modules["candidate"] = body

    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    inputs = sorted(starts.values(), key=lambda item: int(item[1:]))
    outputs = [f"r{index}" for index in range(len(registers))]
    for side, body in modules.items():
        lines = [f"module eco_patch({', '.join(inputs + outputs)});"]
        lines += [f"  input {item};" for item in inputs] + [f"  output {item};" for item in outputs]
        with open(os.path.join(folder, "in", f"{side}.v"), "w") as handle:
            handle.write("\n".join(lines + body + ["endmodule"]) + "\n")
    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        handle.writelines(f"r{index}\t{register}\n" for index, register in enumerate(registers))


def layout_net(layout, ref):
    kind, _, rest = ref.partition(":")
    if kind == "port":
        return rest
    name, pin = rest.rsplit("|", 1)
    return layout.cells[name][1].get(pin)


def module_body(netlist, gates, leaves, start):
    nets = set(leaves)
    for gate in gates:
        nets.update(netlist.cells[gate][1].values())
    lines = [f"  wire {escape(net)};" for net in sorted(nets)]
    lines += [f"  assign {escape(net)} = {start(net)};" for net in sorted(leaves)]
    for gate in gates:
        master, pins = netlist.cells[gate]
        library = netlist.library
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items())
                                if pin in library.inputs[master] or pin in library.outputs[master])
        lines.append(f"  {master} {escape(gate)} ({connections});")
    return lines


def check(args):
    registers = [line.split("\t")[1].strip() for line in open(os.path.join(args.proof, "registers.txt"))]
    compared, differences = read_report(args.report, "the proof of the patch")
    if differences:
        fail(f"the patch differs from the patched netlist at {differences[:5]}")
    if compared != len(registers):
        fail(f"the proof compared {compared} points for {len(registers)} registers")
    print(f"patch proved at all {compared} registers")


def main():
    parser = argparse.ArgumentParser(description="Logic patch for the registers that a functional change touches")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("build")
    first.add_argument("--base", required=True, help="synthesized netlist of the base")
    first.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    first.add_argument("--layout", required=True, help="netlist of the routed base")
    first.add_argument("--points", required=True, help="report of the comparison of the two synthesized netlists")
    first.add_argument("--lib", action="append", required=True)
    first.add_argument("--prefix", default="eco")
    first.add_argument("--resynthesize", action="append",
                       help="command that maps {input} to {output}, with its log in {log}; may be repeated")
    first.add_argument("--remap-from-starts", action="store_true",
                       help="also map the patched cones cut at their start points alone")
    first.add_argument("--masters", help="the only cells that the patch may use, parted by spaces")
    first.add_argument("--out", required=True, help="patch for the layout script")
    first.add_argument("--proof", required=True, help="folder for the proof netlists")
    first.add_argument("--summary", required=True)
    second = commands.add_parser("check")
    second.add_argument("--proof", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    build(args) if args.command == "build" else check(args)


if __name__ == "__main__":
    main()
