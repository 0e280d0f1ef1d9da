# Kit update check

import argparse
import re
import sys
from itertools import product
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import evaluate, parse_function, pins_of, read_cells  # noqa: E402

# The kit update as the specification states it
GATE_INPUTS = 4
MIN_DRIVE = 2.0
LAYERS = ("M2", "M3", "M4", "M5")
FACTOR = 1.10
TOLERANCE = 1e-9

failures = []


def say(text):
    print(f"check-kit: {text}", flush=True)


def failed(item, text):
    failures.append(item)
    say(f"FAIL {item}: {text}")


def same(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(value), abs(expected), 1e-30)


# Set partitions of the inputs
def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for partition in partitions(rest):
        for index in range(len(partition)):
            yield partition[:index] + [[first] + partition[index]] + partition[index + 1:]
        yield [[first]] + partition


# Inverting AND-OR and OR-AND, found by comparing every read-once form
# of the inputs with the cell's function
def inverting_and_or(function, inputs):
    points = list(product((0, 1), repeat=len(inputs)))
    tables = [evaluate(function, dict(zip(inputs, point))) for point in points]
    for partition in partitions(list(inputs)):
        if len(partition) < 2 or max(len(group) for group in partition) < 2:
            continue
        and_or = [1 - int(any(all(values[pin] for pin in group) for group in partition))
                  for values in (dict(zip(inputs, point)) for point in points)]
        or_and = [1 - int(all(any(values[pin] for pin in group) for group in partition))
                  for values in (dict(zip(inputs, point)) for point in points)]
        if tables == and_or or tables == or_and:
            return True
    return False


# Drive from the text after the name's last lower-case x: 1, p33, 1p5, 12f
def drive_of(name):
    base = name.split("_ASAP7_75t_")[0]
    if "x" not in base:
        return None
    field = re.sub(r"[A-Za-z]+$", "", base.rsplit("x", 1)[1]).replace("p", ".")
    try:
        return float("0" + field if field.startswith(".") else field)
    except ValueError:
        return None


def check_ban(kit, platform, flow_patterns):
    cells, places, files = read_cells(platform / "lib" / "NLDM")
    expected = set()
    for name, (inputs, outputs) in cells.items():
        functions = [function for function in outputs.values() if function]
        if len(outputs) != 1 or len(functions) != 1:
            continue
        function = parse_function(functions[0])
        if not pins_of(function) <= set(inputs):
            continue
        if len(inputs) == GATE_INPUTS and inverting_and_or(function, inputs):
            expected.add(name)
        if len(inputs) == 1:
            low = evaluate(function, {inputs[0]: 0})
            high = evaluate(function, {inputs[0]: 1})
            drive = drive_of(name)
            if low != high and drive is not None and drive < MIN_DRIVE:
                expected.add(name)

    # Compare with the kit's list
    listed = (kit / "banned.txt").read_text().split()
    missing = sorted(expected - set(listed))
    extra = sorted(set(listed) - expected)
    if missing:
        failed("ban", f"{len(missing)} cells break the rule but are not banned: {' '.join(missing[:12])}")
    if extra:
        failed("ban", f"{len(extra)} cells are banned but keep the rule: {' '.join(extra[:12])}")
    if not missing and not extra:
        say(f"ban: the {len(listed)} banned cells are exactly those of the rule in {len(files)} Liberty files")

    # Every corner's Liberty of every flavour
    for corner in ("SS", "TT", "FF"):
        for flavour in ("RVT", "LVT", "SLVT"):
            held = {name for name, files in places.items() if any(f"_{flavour}_{corner}_" in place for place in files)}
            due, banned = expected & held, set(listed) & held
            if not due or due != banned:
                failed("ban", f"the {flavour} {corner} Liberty has {len(due)} cells under the rule, "
                       f"of which {len(due & banned)} are banned, and {len(banned - due)} others are banned")
            else:
                say(f"ban: {len(banned)} cells banned in the {flavour} {corner} Liberty")

    # The don't-use list: the flow's own patterns, then the banned cells
    entries = (kit / "dont_use.txt").read_text().split()
    if entries != flow_patterns + listed:
        failed("dont_use", f"dont_use.txt is not the flow's {' '.join(flow_patterns)} followed by the banned cells")
    else:
        say(f"dont_use: the flow's {len(flow_patterns)} patterns and {len(listed)} banned cells")


def check_rc_script(kit, platform):
    installed = (platform / "setRC.tcl").read_text().splitlines()
    updated = (kit / "setRC.tcl").read_text().splitlines()
    if len(installed) != len(updated):
        failed("rc", f"setRC.tcl has {len(updated)} lines against the platform's {len(installed)}")
        return
    raised = []
    for number, (old, new) in enumerate(zip(installed, updated), 1):
        old_words, new_words = old.split(), new.split()
        layer = old_words[old_words.index("-layer") + 1] if "-layer" in old_words else None
        estimate = old_words[:1] == ["set_wire_rc"]
        if (layer in LAYERS or estimate) and "-capacitance" in old_words:
            options = [word for word in old_words if word.startswith("-")]
            if options != [word for word in new_words if word.startswith("-")]:
                failed("rc", f"setRC.tcl line {number} changes its options")
                continue
            for option in options[1:] if layer else options:
                at = old_words.index(option) + 1
                if option in ("-capacitance", "-resistance") and at < len(old_words):
                    before, after = float(old_words[at]), float(new_words[at])
                    ratio = FACTOR if option == "-capacitance" else 1.0
                    if not same(after, before * ratio):
                        failed("rc", f"setRC.tcl line {number}: {option} {after:g} where {before * ratio:g} is due")
            raised.append(layer or " ".join(old_words[:2]))
        elif old != new:
            failed("rc", f"setRC.tcl line {number} differs: '{new}' against '{old}'")
    missing = [layer for layer in LAYERS if layer not in raised]
    if missing:
        failed("rc", f"setRC.tcl raises no capacitance on {' '.join(missing)}")
    if "rc" not in failures:
        say(f"rc: setRC.tcl capacitance x{FACTOR:g} on {', '.join(raised)}, every other line identical")


def check_setups(kit, setups):
    for setup in setups:
        source = Path(setup)
        copy = kit / f"{source.parent.name}_setup.tcl"
        if not copy.is_file():
            failed("setup", f"no {copy}")
            continue
        old, new = source.read_text().splitlines(), copy.read_text().splitlines()
        differ = [(a, b) for a, b in zip(old, new) if a != b]
        if len(old) != len(new) or len(differ) != 1 or "setRC.tcl" not in differ[0][1] \
                or differ[0][0] != "source $::env(PLATFORM_DIR)/setRC.tcl":
            failed("setup", f"{copy.name} differs from {setup} in more than its setRC.tcl line")
        else:
            say(f"setup: {copy.name} is {setup} reading the kit's setRC.tcl")


def check_rules(kit, platform):
    installed = (platform / "rcx_patterns.rules").read_text().splitlines()
    updated = (kit / "rcx_patterns.rules").read_text().splitlines()
    if len(installed) != len(updated):
        failed("rules", f"the rules have {len(updated)} lines against the platform's {len(installed)}")
        return
    metals = {int(layer[1:]) for layer in LAYERS}
    metal = table = None
    raised = {number: 0 for number in metals}
    kept = 0
    wrong = {}
    for number, (old, new) in enumerate(zip(installed, updated), 1):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", old)
        if header:
            metal, table = int(header.group(1)), header.group(2)
        old_fields, new_fields = old.split(), new.split()
        numeric = len(old_fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in old_fields)
        if header or not numeric or metal not in metals or table == "RESOVER":
            if old != new:
                wrong.setdefault(metal, []).append(f"line {number} (Metal {metal} {table}) '{new}' against '{old}'")
            kept += 1
            continue

        # Spacing and resistance kept, coupling and ground raised
        try:
            values = [float(field) for field in new_fields]
        except ValueError:
            values = []
        before = [float(field) for field in old_fields]
        due = [before[0], before[1] * FACTOR, before[2] * FACTOR, before[3]]
        if len(values) != 4 or not all(same(value, target) for value, target in zip(values, due)):
            wrong.setdefault(metal, []).append(f"line {number} (Metal {metal} {table}) '{new}' where "
                                               f"{' '.join(format(value, 'g') for value in due)} is due")
            continue
        if before[1] or before[2]:
            raised[metal] += 1
    for metal, lines in sorted(wrong.items(), key=lambda item: str(item[0])):
        failed("rules", f"{len(lines)} wrong lines of Metal {metal}, first {lines[0]}")
    for metal, count in sorted(raised.items()):
        if not count:
            failed("rules", f"no capacitance row of Metal {metal} is raised")
    if "rules" not in failures:
        say("rules: ground and coupling capacitance x%g in %s; %d other lines identical"
            % (FACTOR, ", ".join(f"{count} non-zero rows of Metal {metal}" for metal, count in sorted(raised.items())), kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="the derived kit's folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow-dont-use", required=True)
    parser.add_argument("--setup", action="append", default=[])
    args = parser.parse_args()

    kit = Path(args.kit)
    platform = Path(args.platform)
    needed = ["banned.txt", "dont_use.txt", "setRC.tcl", "rcx_patterns.rules"]
    absent = [name for name in needed if not (kit / name).is_file()]
    if absent:
        say(f"FAIL kit: {kit} lacks {' '.join(absent)}")
        sys.exit(1)
    say(f"comparing {kit} with {platform}")

    check_ban(kit, platform, args.flow_dont_use.split())
    check_rc_script(kit, platform)
    check_setups(kit, args.setup)
    check_rules(kit, platform)

    if failures:
        say(f"FAIL {len(failures)} findings in {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
