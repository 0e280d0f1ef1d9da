# Kit update

import argparse
import gzip
import re
import sys
import tomllib
from collections import defaultdict
from itertools import product
from pathlib import Path


def say(text):
    print(f"kit: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty boolean functions
# Inversion binds first, then XOR, AND and OR, and a space between two
# operands is an AND.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read '{text[position:]}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in "!(" or token[0].isalnum() or token[0] == "_")

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise ValueError(f"unexpected '{token}' in '{text}'")
        return ("pin", token)

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing '{' '.join(tokens[position:])}' in '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# Read-once AND-OR structure
# A positive monotone function is the OR of the ANDs of its minimal true
# sets. It is a read-once AND-OR of every input exactly when those sets are
# disjoint and cover the inputs.
def and_or_groups(table, count):
    points = list(product((0, 1), repeat=count))
    for point in points:
        if table[point]:
            for i in range(count):
                if not point[i] and not table[point[:i] + (1,) + point[i + 1:]]:
                    return None
    minimal = [point for point in points if table[point]
               and all(not table[point[:i] + (0,) + point[i + 1:]] for i in range(count) if point[i])]
    groups = [frozenset(i for i in range(count) if point[i]) for point in minimal]
    if not groups or frozenset() in groups:
        return None
    if sum(len(group) for group in groups) != count or len(frozenset().union(*groups)) != count:
        return None
    return groups


def classify(function, inputs):
    """Return (kind, groups) for one output's function over the cell's inputs."""
    count = len(inputs)
    points = list(product((0, 1), repeat=count))
    table = {point: evaluate(function, dict(zip(inputs, point))) for point in points}
    if count == 1:
        if table[(0,)] == 0 and table[(1,)] == 1:
            return "buffer", None
        if table[(0,)] == 1 and table[(1,)] == 0:
            return "inverter", None
        return "other", None

    # Inverting AND-OR: the complement is a read-once OR of ANDs
    complement = {point: 1 - value for point, value in table.items()}
    groups = and_or_groups(complement, count)
    if groups and len(groups) >= 2 and max(len(group) for group in groups) >= 2:
        return "AOI", groups

    # Inverting OR-AND: with every input inverted, the function is a
    # read-once OR of ANDs
    mirrored = {point: table[tuple(1 - bit for bit in point)] for point in points}
    groups = and_or_groups(mirrored, count)
    if groups and len(groups) >= 2 and max(len(group) for group in groups) >= 2:
        return "OAI", groups
    return "other", None


# Cell names
# NAME_ASAP7_75t_FLAVOUR, where NAME ends in its drive field: x1, xp33,
# x1p5, x5p33, x12f and the like
NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
DRIVE = re.compile(r"x(?P<whole>\d+)?(?:p(?P<fraction>\d+))?(?P<tag>[A-Za-z]*)$")


def split_name(name):
    match = NAME.match(name)
    if not match:
        return None
    base = match.group("base")
    drive = DRIVE.search(base)
    if not drive or (drive.group("whole") is None and drive.group("fraction") is None):
        return base, None, match.group("flavour")
    value = float(drive.group("whole") or 0)
    if drive.group("fraction"):
        value += float("0." + drive.group("fraction"))
    return base[:drive.start()], value, match.group("flavour")


# Liberty reading
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"^\s*(?:bundle|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;")


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    starts = list(CELL.finditer(text))
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        pins = list(PIN.finditer(body))
        inputs = []
        outputs = {}
        for number, pin in enumerate(pins):
            chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = DIRECTION.search(chunk)

            # A bundle's or bus's member takes the group's direction
            if not direction:
                groups = [group for group in GROUP.finditer(body, 0, pin.start())]
                if groups:
                    direction = DIRECTION.search(body, groups[-1].end(), pin.start())
            if not direction:
                raise ValueError(f"{path.name}: pin {start.group(1)}/{pin.group(1)} has no direction")
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = FUNCTION.search(chunk)
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[start.group(1)] = (inputs, outputs)
    return cells


def read_cells(library_dir):
    files = sorted(library_dir.glob("asap7sc7p5t_*.lib")) + sorted(library_dir.glob("asap7sc7p5t_*.lib.gz"))
    if not files:
        fail(f"no ASAP7 Liberty in {library_dir}")
    seen = {}
    places = defaultdict(list)
    for path in files:
        try:
            cells = read_liberty(path)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if not cells:
            fail(f"{path.name} holds no cell")
        for name, view in cells.items():
            if name in seen and seen[name] != view:
                fail(f"{name} has another function or pin list in {path.name} than in {places[name][0]}")
            seen[name] = view
            places[name].append(path.name)
    say(f"read {len(files)} Liberty files in {library_dir}, {len(seen)} cell names")
    return seen, places, files


# Capacitance scaling
def scaled(text, factor):
    return format(float(text) * factor, ".10g")


def update_rc_script(source, layers, factor):
    lines = []
    raised = []
    layer_line = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$")
    wire_line = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$")
    for line in source.read_text().splitlines(keepends=True):
        match = layer_line.match(line.rstrip("\n"))
        if match and match.group(2) in layers:
            line = f"{match.group(1)}{scaled(match.group(3), factor)}{match.group(4)}\n"
            raised.append(match.group(2))
        match = wire_line.match(line.rstrip("\n"))
        if match:
            line = f"{match.group(1)}{scaled(match.group(3), factor)}{match.group(4)}\n"
            raised.append(f"{match.group(2)} estimate")
        lines.append(line)
    missing = [layer for layer in layers if layer not in raised]
    if missing:
        fail(f"{source} sets no capacitance for {' '.join(missing)}")
    return "".join(lines), raised


def update_rules(source, metals, factor):
    lines = []
    metal = None
    table = None
    rows = defaultdict(int)
    header = re.compile(r"^Metal\s+(\d+)\s+(\S+)")
    for line in source.read_text().splitlines(keepends=True):
        fields = line.split()
        match = header.match(line)
        if match:
            metal, table = int(match.group(1)), match.group(2)
        elif fields[:1] == ["DIST"]:
            pass
        elif fields[:1] == ["END"]:
            pass
        elif metal in metals and table != "RESOVER" and len(fields) == 4:
            # Columns: spacing, coupling, ground (fringe), resistance
            fields[1] = scaled(fields[1], factor)
            fields[2] = scaled(fields[2], factor)
            line = " ".join(fields) + "\n"
            rows[metal] += 1
        lines.append(line)
    missing = [f"Metal {number}" for number in metals if not rows[number]]
    if missing:
        fail(f"{source} has no capacitance table for {' '.join(missing)}")
    return "".join(lines), rows


def platform_dont_use(config):
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$", line)
        if match:
            patterns += match.group(1).split()
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow-dont-use", required=True, help="the flow's own DONT_USE patterns")
    parser.add_argument("--setup", action="append", default=[], help="a level's session setup to copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.settings, "rb") as stream:
            settings = tomllib.load(stream)
        gate_inputs = int(settings["ban"]["gate_inputs"])
        min_drive = float(settings["ban"]["min_drive"])
        layers = list(settings["capacitance"]["layers"])
        factor = float(settings["capacitance"]["factor"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the settings {args.settings}: {error}")
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    say(f"settings {args.settings}: ban AOI and OAI cells with {gate_inputs} inputs, inverters and buffers "
        f"below x{min_drive:g}; capacitance x{factor:g} on {' '.join(layers)}")

    # Classify every cell of every corner and flavour
    cells, places, files = read_cells(platform / "lib" / "NLDM")
    families = defaultdict(lambda: {"kind": None, "inputs": None, "groups": None, "drives": set(),
                                    "flavours": set(), "cells": 0, "banned": 0, "banned_drives": set(),
                                    "reason": ""})
    banned = []
    unnamed = []
    for name, (inputs, outputs) in sorted(cells.items()):
        parts = split_name(name)
        if parts is None:
            unnamed.append(name)
            continue
        stem, drive, flavour = parts
        functions = [function for function in outputs.values() if function]
        if len(outputs) == 1 and len(functions) == 1:
            try:
                node = parse_function(functions[0])
            except ValueError as error:
                fail(f"{name}: {error}")
            # A function of internal state (a flop's IQN) is sequential
            if pins_of(node) <= set(inputs):
                kind, groups = classify(node, inputs)
            else:
                kind, groups = "other", None
        else:
            kind, groups = "other", None
        family = families[(stem, kind)]
        family["kind"] = kind
        family["inputs"] = len(inputs)
        family["groups"] = "-".join(str(size) for size in sorted((len(g) for g in groups), reverse=True)) if groups else ""
        family["drives"].add(drive)
        family["flavours"].add(flavour)
        family["cells"] += 1

        # Decide the ban
        reason = ""
        if kind in ("AOI", "OAI") and len(inputs) == gate_inputs:
            reason = f"{kind} with {len(inputs)} inputs"
        elif kind in ("inverter", "buffer"):
            if drive is None:
                fail(f"{name}: an {kind} without a drive field")
            if drive < min_drive:
                reason = f"{kind} below x{min_drive:g}"
        if reason:
            banned.append(name)
            family["banned"] += 1
            family["banned_drives"].add(drive)
            family["reason"] = reason
    if unnamed:
        say(f"left out {len(unnamed)} cells not named as kit cells: {' '.join(unnamed[:8])}")

    # Write the ban list and the don't-use list
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in banned))
    flow_patterns = args.flow_dont_use.split()
    (out / "dont_use.txt").write_text("".join(f"{entry}\n" for entry in flow_patterns + banned))
    platform_patterns = platform_dont_use(platform / "config.mk")
    freed = [pattern for pattern in platform_patterns if pattern not in flow_patterns]
    say(f"platform DONT_USE_CELLS: {' '.join(platform_patterns)}; the flow's list frees {' '.join(freed) or 'none'}")
    say(f"wrote {out / 'banned.txt'} ({len(banned)} cells) and {out / 'dont_use.txt'} "
        f"({len(flow_patterns)} flow patterns and {len(banned)} banned cells)")

    # Write the family table
    rows = []
    for (stem, kind), family in sorted(families.items()):
        drives = " ".join(format(drive, "g") for drive in sorted(d for d in family["drives"] if d is not None))
        verdict = "banned" if family["banned"] == family["cells"] else (
            "partly banned" if family["banned"] else "allowed")
        rows.append(f"{stem:14} {kind:8} {family['inputs']:2} {family['groups'] or '-':8} "
                    f"{family['cells']:4} {family['banned']:4} {verdict:13} "
                    f"{' '.join(sorted(family['flavours'])):18} {drives:30} {family['reason']}\n")
    (out / "families.txt").write_text(
        f"{'family':14} {'kind':8} in {'groups':8} {'cells':>4} {'bans':>4} {'verdict':13} "
        f"{'flavours':18} {'drives':30} reason\n" + "".join(rows))
    for (stem, kind), family in sorted(families.items()):
        if family["banned"]:
            drives = " ".join(format(drive, "g") for drive in sorted(family["banned_drives"]))
            say(f"banned family {stem} ({kind}, {family['inputs']} inputs): {family['banned']} of "
                f"{family['cells']} cells, drives {drives}, {family['reason']}")

    # Raise the capacitance in the placement RC
    rc_script, raised = update_rc_script(platform / "setRC.tcl", layers, factor)
    (out / "setRC.tcl").write_text(rc_script)
    say(f"wrote {out / 'setRC.tcl'}: capacitance x{factor:g} on {' '.join(raised)}")

    # Point copies of the levels' session setup at the raised RC
    for setup in args.setup:
        source = Path(setup)
        text = source.read_text()
        line = "source $::env(PLATFORM_DIR)/setRC.tcl"
        if text.count(line) != 1:
            fail(f"{setup} does not source the platform's setRC.tcl exactly once")
        target = out / f"{source.parent.name}_setup.tcl"
        target.write_text(text.replace(line, "source [file join [file dirname [info script]] setRC.tcl]"))
        say(f"wrote {target} from {setup}")

    # Raise the capacitance in the extraction rules
    metals = []
    for layer in layers:
        match = re.fullmatch(r"M(\d+)", layer)
        if not match:
            fail(f"layer {layer} is not a routing layer name")
        metals.append(int(match.group(1)))
    rules, counts = update_rules(platform / "rcx_patterns.rules", metals, factor)
    (out / "rcx_patterns.rules").write_text(rules)
    say(f"wrote {out / 'rcx_patterns.rules'}: ground and coupling capacitance x{factor:g} in "
        + ", ".join(f"{counts[number]} rows of Metal {number}" for number in metals))
    say("done")


if __name__ == "__main__":
    main()
