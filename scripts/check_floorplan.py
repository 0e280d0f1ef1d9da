# Floorplan and scan check

import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

# Floorplan targets of each level
TARGETS = {
    "pru_lane": {
        "utilization_pct": 54.0,
        "top_layer": "M5",
        "pin_edge": "south",
        "pin_layer": "M5",
        "macros": {"fakeram_256x64": 4, "fakeram7_256x32": 2},
    },
    "pru_top": {
        "utilization_pct": 52.0,
        "top_layer": "M7",
        "aspect": 2.0,
        "channel_um": 12.0,
        "pin_edges": {
            "north": ["axi_*"],
            "south": ["pt_*"],
            "west": ["pass_in*", "ring_*", "*_clk", "*_rst_n", "scan_*"],
            "east": ["pass_out*"],
        },
        "centered": ["axi_*", "pt_*"],
        "pass_stages": {"u_pass_stage1": 1, "u_pass_stage2": 2},
    },
}

# Allowances for a placed database
UTILIZATION_BAND = 3.0
EDGE_UM = 0.5
MACRO_EDGE_UM = 5.0
CENTER_SHARE = 0.05

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def glob_match(patterns, name):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), base) for pattern in patterns)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


PACKAGE = "rtl/common/pru_pkg.sv"


def package_value(name):
    text = Path(PACKAGE).read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit(f"check_floorplan: {name} is not a number in {PACKAGE}")
    return int(found[1])


def load(path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def halo_box(block, inst, halo):
    box = box_um(block, inst.getBBox())
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])


def edge_of(block, box):
    """The die edge that a pin box touches, or None."""
    die = box_um(block, block.getDieArea())
    if box[1] <= die[1] + EDGE_UM:
        return "south"
    if box[3] >= die[3] - EDGE_UM:
        return "north"
    if box[0] <= die[0] + EDGE_UM:
        return "west"
    if box[2] >= die[2] - EDGE_UM:
        return "east"
    return None


def signal_pins(block):
    """{port: [(box, layer)]} of every port that is no supply."""
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found[bterm.getName()] = [(box_um(block, box), box.getTechLayer().getName())
                                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return found


def check_settings(report, level, settings):
    target = TARGETS[level]
    given = [(name, value) for name, value in settings.items() if name.endswith("UTILIZATION")]
    report.item("settings/utilization", any(float(value) == target["utilization_pct"] for _, value in given if re.fullmatch(r"[\d.]+", value)),
                f"{', '.join(f'{name} = {value}' for name, value in given) or 'no utilization setting'} "
                f"(target {target['utilization_pct']:g})")
    layer = settings.get("MAX_ROUTING_LAYER")
    report.item("settings/top_layer", layer == target["top_layer"], f"MAX_ROUTING_LAYER = {layer} (target {target['top_layer']})")
    if "channel_um" in target:
        channels = [(name, value) for name, value in settings.items() if "CHANNEL" in name and re.fullmatch(r"[\d.]+", value)]
        report.item("settings/channels", bool(channels) and all(float(value) <= target["channel_um"] for _, value in channels),
                    f"{', '.join(f'{name} = {value}' for name, value in channels) or 'no channel setting'} (at most {target['channel_um']:g} um)")


def check_utilization(report, level, block):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    blocked = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    free = union_area(rows) - union_area([clip(box, row) for box in blocked for row in rows if overlaps(box, row)])
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() not in PHYSICAL and inst.getMaster().getType() != "BLOCK"
                and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
    cells /= block.getDbUnitsPerMicron() ** 2
    if free <= 0:
        report.item("utilization", False, "the design has no free placement rows")
        return
    measured = 100.0 * cells / free
    target = TARGETS[level]["utilization_pct"]
    report.item("utilization", abs(measured - target) <= UTILIZATION_BAND,
                f"{cells:.0f} um2 of cells in {free:.0f} um2 of free rows, {measured:.1f}% (target {target:g} within {UTILIZATION_BAND:g} points)")


def flow_halo(settings):
    """The keep-out around each macro, in um, that the flow's settings give."""
    if "MACRO_ROWS_HALO_X" in settings and "MACRO_ROWS_HALO_Y" in settings:
        return float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    if "MACRO_PLACE_HALO" in settings:
        values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        return values[0], values[-1]
    return None


def check_keepouts(report, block, halo):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    if halo is None or min(halo) <= 0:
        report.item("keepouts/setting", False, "the flow gives no macro halo (MACRO_ROWS_HALO_X and _Y, or MACRO_PLACE_HALO)")
        return
    report.item("keepouts/setting", True, f"{halo[0]:g} x {halo[1]:g} um around each macro")
    kept = [(inst.getName(), halo_box(block, inst, halo)) for inst in macros]
    rows = [(row.getName(), box_um(block, row.getBBox())) for row in block.getRows()]
    crossed = [f"{row} over {name}" for row, box in rows for name, keep in kept if overlaps(box, keep)]
    report.item("keepouts/rows", not crossed, f"{len(crossed)} rows reach into a macro keep-out" + (f": {', '.join(crossed[:3])}" if crossed else ""))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" or inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        box = box_um(block, inst.getBBox())
        intruders += [f"{inst.getName()} in {name}" for name, keep in kept if overlaps(box, keep)]
    report.item("keepouts/cells", not intruders, f"{len(intruders)} cells inside a macro keep-out" + (f": {', '.join(intruders[:3])}" if intruders else ""))


def check_lane_macros(report, block):
    target = TARGETS["pru_lane"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    counts = {name: sum(inst.getMaster().getName() == name for inst in macros) for name in target["macros"]}
    report.item("macros/count", counts == target["macros"] and len(macros) == sum(counts.values()),
                f"{', '.join(f'{count} {name}' for name, count in counts.items())}, {len(macros)} in all")
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
    report.item("macros/placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)} placed")
    if len(macros) != 6 or unplaced:
        return

    # Pair the SRAMs from west to east; the pins of a pair face each other across one channel
    ordered = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    orients = [str(inst.getOrient()) for inst in ordered]
    facing = all(orients[index] == "MY" and orients[index + 1] == "R0" for index in (0, 2, 4))
    report.item("macros/orientation", facing, "west to east " + " ".join(orients) + " (MY R0 in each pair, pins facing)")

    kinds = []
    for inst in ordered:
        name = inst.getName().lower()
        kinds.append(next((kind for kind in ("patch", "attribute", "geometry") if kind in name), "unknown"))
    pairs = [kinds[index] for index in (0, 2, 4)] if all(kinds[index] == kinds[index + 1] for index in (0, 2, 4)) else []
    report.item("macros/pairs", bool(pairs) and pairs[1] == "patch" and sorted(pairs) == ["attribute", "geometry", "patch"],
                "west to east " + " ".join(kinds) + " (like pairs, patch pair in the middle)")

    # Stand the SRAMs along the edge away from the pins
    core = box_um(block, block.getCoreArea())
    gaps = [core[3] - box_um(block, inst.getBBox())[3] for inst in ordered]
    report.item("macros/edge", max(gaps) <= MACRO_EDGE_UM, f"SRAM tops lie {min(gaps):.1f} to {max(gaps):.1f} um below the north core edge (at most {MACRO_EDGE_UM:g})")


def check_lane_pins(report, block):
    target = TARGETS["pru_lane"]
    pins = signal_pins(block)
    unplaced = [name for name, boxes in pins.items() if not boxes]
    wrong_edge = [name for name, boxes in pins.items() if boxes and any(edge_of(block, box) != target["pin_edge"] for box, _ in boxes)]
    wrong_layer = [name for name, boxes in pins.items() if boxes and any(layer != target["pin_layer"] for _, layer in boxes)]
    report.item("pins/placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} signal ports have a pin" + (f"; not {', '.join(unplaced[:4])}" if unplaced else ""))
    report.item("pins/edge", not wrong_edge, f"{len(pins) - len(wrong_edge)} of {len(pins)} on the {target['pin_edge']} edge" + (f"; not {', '.join(wrong_edge[:4])}" if wrong_edge else ""))
    report.item("pins/layer", not wrong_layer, f"{len(pins) - len(wrong_layer)} of {len(pins)} on {target['pin_layer']}" + (f"; not {', '.join(wrong_layer[:4])}" if wrong_layer else ""))


def check_top_outline(report, block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = TARGETS["pru_top"]["aspect"]
    report.item("outline/aspect", abs(width / height - aspect) <= 0.01 * aspect, f"die {width:.1f} x {height:.1f} um, {width / height:.3f} to 1 (target {aspect:g})")


def check_top_lanes(report, block):
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pru_lane"), key=lambda inst: inst.getBBox().xMin())
    count = package_value("LANES")
    report.item("lanes/count", len(lanes) == count, f"{len(lanes)} pru_lane instances (LANES = {count})")
    if not lanes:
        return
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
    north = [inst for inst in lanes if inst.getBBox().yMin() >= middle]
    south = [inst for inst in lanes if inst.getBBox().yMax() <= middle]
    columns = (count + 1) // 2
    report.item("lanes/rows", len(north) == len(south) == columns and len(north) + len(south) == len(lanes),
                f"{len(north)} north and {len(south)} south of the spine (two rows of {columns})")
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in north if str(inst.getOrient()) != "R0"]
    wrong += [f"{inst.getName()} {inst.getOrient()}" for inst in south if str(inst.getOrient()) != "MX"]
    report.item("lanes/orientation", not wrong, "north row R0, south row MX" + (f"; not {', '.join(wrong[:4])}" if wrong else ""))

    # Keep each channel between lane columns narrow
    limit = TARGETS["pru_top"]["channel_um"]
    widths = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            left, right = box_um(block, west.getBBox()), box_um(block, east.getBBox())
            widths.append(right[0] - left[2])
    if widths:
        report.item("lanes/channels", max(widths) <= limit and min(widths) >= 0, f"{min(widths):.1f} to {max(widths):.1f} um between lane columns (at most {limit:g})")


def check_top_pins(report, block):
    target = TARGETS["pru_top"]
    pins = signal_pins(block)
    die = box_um(block, block.getDieArea())
    for edge, patterns in target["pin_edges"].items():
        names = [name for name in pins if glob_match(patterns, name)]
        wrong = [name for name in names if not pins[name] or any(edge_of(block, box) != edge for box, _ in pins[name])]
        report.item(f"pins/{edge}", names and not wrong, f"{len(names) - len(wrong)} of {len(names)} ports of {' '.join(patterns)} on the {edge} edge" + (f"; not {', '.join(wrong[:4])}" if wrong else ""))
    for pattern in target["centered"]:
        centers = [(box[0] + box[2]) / 2 for name in pins if glob_match([pattern], name) for box, _ in pins[name][:1]]
        if not centers:
            report.item(f"pins/centered/{pattern}", False, "no pins")
            continue
        middle = (min(centers) + max(centers)) / 2
        report.item(f"pins/centered/{pattern}", abs(middle - (die[0] + die[2]) / 2) <= CENTER_SHARE * (die[2] - die[0]),
                    f"pins span {min(centers):.1f} to {max(centers):.1f} um, centred at {middle:.1f} (die centre {(die[0] + die[2]) / 2:.1f})")


def check_pass_stages(report, block):
    """Each stage's registers stand in its channel between lane columns, counted from the west."""
    north = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pru_lane" and str(inst.getOrient()) == "R0"),
                   key=lambda inst: inst.getBBox().xMin())
    channels = [(box_um(block, west.getBBox())[2], box_um(block, east.getBBox())[0]) for west, east in zip(north, north[1:])]
    for stage, index in TARGETS["pru_top"]["pass_stages"].items():
        flops = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getName().startswith(f"{stage}/") and is_flop(inst)]
        if not flops:
            report.item(f"pass/{stage}", False, "no stage flops found")
            continue
        if index > len(channels):
            report.item(f"pass/{stage}", False, f"channel {index} does not exist ({len(channels)} channels)")
            continue
        west, east = channels[index - 1]
        outside = [box for box in flops if box[0] < west - 1e-3 or box[2] > east + 1e-3]
        ys = [(box[1] + box[3]) / 2 for box in flops]
        report.item(f"pass/{stage}", not outside,
                    f"{len(flops) - len(outside)} of {len(flops)} flops in channel {index} (x = {west:.1f} to {east:.1f} um), "
                    f"y = {min(ys):.1f} to {max(ys):.1f} um")


def terms(inst, names):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in names]


def passes_through(inst):
    """A buffer or inverter, which a chain or a clock may pass."""
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB", "CKINV"))


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "ASYNC_DFF"))


def clock_source(iterm):
    """The port at the root of a clock pin's net, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((one for one in net.getITerms() if one.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            inputs = terms(inst, ("CLK",))
        elif passes_through(inst):
            inputs = [one for one in inst.getITerms() if one.isInputSignal()]
        else:
            return None
        net = inputs[0].getNet() if inputs else None
    return None


def next_scan_inputs(net, seen=0):
    """SI pins and output ports that a chain net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif passes_through(inst) and seen < 16:
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += next_scan_inputs(out.getNet(), seen + 1)
    found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def reaches_lane(net, seen=0):
    """Whether a net reaches a lane's pin, through buffers, as the top's lane chains do."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName() == "pru_lane":
            return True
        if passes_through(inst) and seen < 16:
            if any(reaches_lane(out.getNet(), seen + 1) for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None):
                return True
    return False


def check_scan(report, level, block, before_scan):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    scan = [inst for inst in flops if terms(inst, ("SI",))]
    if not scan:
        if before_scan:
            print(f"NOTE scan: {len(flops)} flops and no scan flop yet, so the chains are not judged", flush=True)
        else:
            report.item("scan/stitched", False, f"{len(flops)} flops and no scan flop")
        return
    plain = [inst.getName() for inst in flops if not terms(inst, ("SI",))]
    synchronizers = [name for name in plain if re.search(r"(^|[./])u_\w+_(reset|sync)[./]", name)]
    others = [name for name in plain if name not in synchronizers]
    report.item("scan/flops", not others, f"{len(scan)} scan flops; {len(synchronizers)} synchronizer flops off the chains"
                + (f"; {len(others)} other flops off the chains: {', '.join(others[:3])}" if others else ""))

    scan_en = block.findBTerm("scan_en")
    enables = set()
    if scan_en is not None and scan_en.getNet() is not None:
        stack, seen = [scan_en.getNet()], set()
        while stack:
            net = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if iterm.isInputSignal() and passes_through(iterm.getInst()):
                    stack += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet() is not None]
                elif iterm.getMTerm().getName() == "SE":
                    enables.add(iterm.getInst().getName())
    loose = [inst.getName() for inst in scan if inst.getName() not in enables]
    report.item("scan/enable", not loose, f"{len(scan) - len(loose)} of {len(scan)} scan flops take scan_en" + (f"; not {', '.join(loose[:3])}" if loose else ""))

    # Trace each chain from its scan_in bit
    owners = {}
    lengths, domains, broken = {}, {}, []
    for bterm in sorted(block.getBTerms(), key=lambda one: one.getName()):
        name = bterm.getName()
        if not name.startswith("scan_in") or bterm.getNet() is None:
            continue
        chain = re.search(r"\[(\d+)\]", name)
        chain = chain[1] if chain else "0"
        reached = next_scan_inputs(bterm.getNet())
        if not reached and reaches_lane(bterm.getNet()):
            continue
        count, clocks, steps = 0, set(), 0
        while reached and steps < 1000000:
            steps += 1
            flops_next = [one for one in reached if not isinstance(one, str)]
            ports = [one for one in reached if isinstance(one, str)]
            if ports and not flops_next:
                if ports[0] != f"scan_out[{chain}]" and not (ports[0] == "scan_out" and chain == "0"):
                    broken.append(f"chain {chain} ends on {ports[0]}")
                break
            if len(flops_next) != 1:
                broken.append(f"chain {chain} forks or stops after {count} flops")
                break
            inst = flops_next[0]
            if inst.getName() in owners:
                broken.append(f"{inst.getName()} is on chains {owners[inst.getName()]} and {chain}")
                break
            owners[inst.getName()] = chain
            count += 1
            clocks.add(clock_source(terms(inst, ("CLK",))[0]) if terms(inst, ("CLK",)) else None)
            outputs = [one for one in inst.getITerms() if one.isOutputSignal() and one.getNet() is not None]
            reached = [one for out in outputs for one in next_scan_inputs(out.getNet())]
        else:
            broken.append(f"chain {chain} ends after {count} flops without reaching a scan output")
        lengths[chain] = count
        domains[chain] = clocks

    unchained = [inst.getName() for inst in scan if inst.getName() not in owners]
    report.item("scan/chains", not broken and not unchained, f"{len(lengths)} chains of {sum(lengths.values())} flops"
                + (f"; {'; '.join(broken[:3])}" if broken else "") + (f"; {len(unchained)} scan flops on no chain" if unchained else ""))
    if level == "pru_lane":
        wanted = {"core_clk": package_value("LANE_CHAINS")}
    else:
        wanted = {"core_clk": package_value("TOP_CORE_CHAINS"), "bus_clk": package_value("TOP_BUS_CHAINS"), "ring_clk": package_value("TOP_RING_CHAINS")}
    mixed = [chain for chain, clocks in domains.items() if len(clocks) != 1 or None in clocks]
    report.item("scan/domains", not mixed, "every chain stays in one clock domain" if not mixed else f"chains {', '.join(mixed)} mix clocks or lose theirs")
    by_clock = {}
    for chain, clocks in domains.items():
        if len(clocks) == 1:
            by_clock.setdefault(next(iter(clocks)), []).append(lengths[chain])
    counts = {clock: len(by_clock.get(clock, [])) for clock in wanted}
    report.item("scan/count", counts == wanted and sum(counts.values()) == len(lengths),
                ", ".join(f"{clock} {counts[clock]} of {wanted[clock]}" for clock in wanted))
    spread = {clock: max(values) - min(values) for clock, values in by_clock.items()}
    report.item("scan/balance", all(value <= 1 for value in spread.values()),
                ", ".join(f"{clock} {min(by_clock[clock])} to {max(by_clock[clock])} flops" for clock in by_clock))


def main():
    global PACKAGE
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("design", help="designs/NAME.json or design.json")
    parser.add_argument("database", nargs="?", help="the placed .odb, or a .def")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--before-scan", action="store_true", help="note, rather than fail, a database without scan flops")
    parser.add_argument("--package", default=PACKAGE, help="the RTL package that gives LANES and the chain counts")
    parser.add_argument("--utilization-from", metavar="ODB",
                        help="judge the starting utilization on this placed database, not on DATABASE "
                             "(a final layout also holds its clock tree and repair cells)")
    args = parser.parse_args()
    PACKAGE = args.package

    description = json.loads(Path(args.design).read_text())
    level = description["top"]
    if level not in TARGETS:
        sys.exit(f"check_floorplan: no targets for {level}")
    report = Report()

    print(f"check_floorplan: {level} settings from {description['flow']['config']}", flush=True)
    settings = read_settings(description["flow"]["config"])
    check_settings(report, level, settings)

    if args.database:
        if not os.path.exists(args.database):
            report.item("database", False, f"{args.database} is missing")
        else:
            print(f"check_floorplan: reading {args.database}", flush=True)
            block = load(args.database, [os.path.expandvars(lef) for lef in args.lef])
            if args.utilization_from is None:
                check_utilization(report, level, block)
            elif not os.path.exists(args.utilization_from):
                report.item("utilization", False, f"{args.utilization_from} is missing")
            else:
                print(f"check_floorplan: starting utilization from {args.utilization_from}", flush=True)
                check_utilization(report, level, load(args.utilization_from, []))
            check_keepouts(report, block, flow_halo(settings))
            if level == "pru_lane":
                check_lane_macros(report, block)
                check_lane_pins(report, block)
            else:
                check_top_outline(report, block)
                check_top_lanes(report, block)
                check_top_pins(report, block)
                check_pass_stages(report, block)
            check_scan(report, level, block, args.before_scan)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed", flush=True)
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
