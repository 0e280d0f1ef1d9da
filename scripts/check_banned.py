# Banned cells of the kit update

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def say(text):
    print(f"check-banned: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Count instances by master in a layout
def layout_masters(path, lefs):
    import odb

    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    return block.getName(), Counter(inst.getMaster().getName() for inst in block.getInsts())


# Count instances by cell in a structural netlist
def netlist_masters(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if not modules:
        fail(f"{path} holds no module")
    masters = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in VERILOG_WORDS:
            masters[match.group(1)] += 1
    return ", ".join(modules), masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist (.v), a database (.odb) or a DEF with --lef")
    parser.add_argument("--banned", required=True, help="the kit's ban list")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    design = Path(args.design)
    banned_list = Path(args.banned)
    if not design.is_file():
        fail(f"no design {design}")
    if not banned_list.is_file():
        fail(f"no ban list {banned_list}")
    banned = set(banned_list.read_text().split())
    if not banned:
        fail(f"{banned_list} is empty")
    say(f"counting {design} against {len(banned)} banned cells of {banned_list}")

    if design.suffix == ".v":
        name, masters = netlist_masters(design)
    else:
        name, masters = layout_masters(design, args.lef)
    total = sum(masters.values())
    if not total:
        fail(f"{design} holds no instance")
    say(f"{name}: {total} instances of {len(masters)} masters")

    # Banned instances by master
    found = {master: count for master, count in masters.items() if master in banned}
    for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        say(f"  {master:28} {count:7}")
    count = sum(found.values())
    if count:
        fail(f"{count} banned instances of {len(found)} masters remain in {design}")
    say(f"PASS no banned instance in {design}")


if __name__ == "__main__":
    main()
