# ECO change count

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

# Cells with no function: fill, decap, taps and the like
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FILL = ("CORE_SPACER",)
KINDS = ("added", "removed", "resized", "moved", "reconnected")


def say(text):
    print(f"check-changes: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return database, chip.getBlock()


# Note each instance's master, place and the net on each pin
def snapshot(block):
    instances = {}
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL:
            fill += 1
            continue
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        instances[inst.getName()] = {
            "master": master.getName(),
            "physical": master.getType() in PHYSICAL,
            "place": (*inst.getLocation(), inst.getOrient()),
            "pins": pins,
        }
    nets = {net.getName(): {"supply": net.getSigType() in ("POWER", "GROUND"), "port": bool(list(net.getBTerms()))}
            for net in block.getNets()}
    return instances, nets, fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen database")
    parser.add_argument("eco", help="the ECO'd database")
    parser.add_argument("--banned", required=True, help="the kit's ban list")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the level's instances")
    args = parser.parse_args()

    if not Path(args.banned).is_file():
        fail(f"no ban list {args.banned}")
    banned = set(Path(args.banned).read_text().split())
    if not banned:
        fail(f"{args.banned} is empty")
    say(f"reading {args.frozen}")
    frozen_db, frozen_block = load(args.frozen)
    before, frozen_nets, frozen_fill = snapshot(frozen_block)
    say(f"reading {args.eco}")
    eco_db, eco_block = load(args.eco)
    after, eco_nets, eco_fill = snapshot(eco_block)
    if frozen_block.getName() != eco_block.getName():
        fail(f"the databases hold {frozen_block.getName()} and {eco_block.getName()}")
    level = sum(1 for inst in before.values() if not inst["physical"])
    if not level:
        fail(f"{args.frozen} holds no logic instance")
    say(f"{frozen_block.getName()}: {level} logic and macro instances in the frozen database "
        f"(fill and decap left out: {frozen_fill} frozen, {eco_fill} after the ECO)")

    # Find each kind of change
    changes = defaultdict(set)
    for name in after.keys() - before.keys():
        changes["added"].add(name)
    for name in before.keys() - after.keys():
        changes["removed"].add(name)
    for name in before.keys() & after.keys():
        old, new = before[name], after[name]
        if old["master"] != new["master"]:
            changes["resized"].add(name)
        if old["place"] != new["place"]:
            changes["moved"].add(name)
        if any(old["pins"][pin] != new["pins"][pin] for pin in old["pins"].keys() & new["pins"].keys()):
            changes["reconnected"].add(name)

    # The banned instances, whatever happened to them
    excluded = {name for name, inst in before.items() if inst["master"] in banned}

    # Their replacements: added cells wired only to the banned cells' signal
    # nets and to new nets that reach no other cell and no port, in groups
    # joined by those new nets, each group touching a banned cell's net
    banned_nets = {net for name in excluded for net in before[name]["pins"].values()
                   if net is not None and not frozen_nets[net]["supply"]}
    new_nets = eco_nets.keys() - frozen_nets.keys()
    on_net = defaultdict(set)
    for name, inst in after.items():
        for net in inst["pins"].values():
            if net in new_nets:
                on_net[net].add(name)
    candidates = {}
    for name in changes["added"]:
        nets = {net for net in after[name]["pins"].values() if net is not None and not eco_nets[net]["supply"]}
        if nets and nets <= banned_nets | new_nets:
            candidates[name] = nets
    while True:
        dropped = {name for name, nets in candidates.items()
                   if any(eco_nets[net]["port"] or not on_net[net] <= candidates.keys() for net in nets & new_nets)}
        if not dropped:
            break
        for name in dropped:
            del candidates[name]
    replacements = set()
    seen = set()
    for start in candidates:
        if start in seen:
            continue
        group, waiting = {start}, [start]
        while waiting:
            name = waiting.pop()
            for net in candidates[name] & new_nets:
                for other in on_net[net] - group:
                    group.add(other)
                    waiting.append(other)
        seen |= group
        if any(candidates[name] & banned_nets for name in group):
            replacements |= group
    say(f"banned instances in the frozen database: {len(excluded)}; their replacements: {len(replacements)}")

    # Report each kind, in all and beyond the banned instances
    beyond = set()
    for kind in KINDS:
        counted = changes[kind] - excluded - replacements
        beyond |= counted
        say(f"  {kind:12} {len(changes[kind]):7} in all, {len(counted):7} beyond the banned cells")
    share = 100.0 * len(beyond) / level
    say(f"  {'total':12} {len(beyond):7} instances beyond the banned cells, {share:.2f}% of {level} "
        f"against {args.limit:g}%")
    examples = sorted(beyond)[:5]
    if examples:
        say(f"  for example: {' '.join(examples)}")
    if share >= args.limit:
        fail(f"{len(beyond)} changed instances, {share:.2f}% of the level, not under {args.limit:g}%")
    say(f"PASS {share:.2f}% under {args.limit:g}%")


if __name__ == "__main__":
    main()
