# Bad case of check-changes
# Edits a copy of the frozen lane as a careless ECO would: every banned x1
# inverter becomes an x2 and ten four-input AOIs become an AO22 and an
# inverter, which the check must leave out, while one in 30 of the other
# cells moves by one site, one in 100 of the x2 buffers grows to x3 and one
# in 200 of the nets with three pins or more gets a buffer that takes half
# its loads, about 3.7% of the lane in all.

import sys

import odb

frozen, edited, banned_list = sys.argv[1:4]
banned = set(open(banned_list).read().split())
database = odb.dbDatabase.create()
odb.read_db(database, frozen)
block = database.getChip().getBlock()
print(f"eco-changes-bad: editing {frozen}", flush=True)


def flavour(name):
    return name.split("_ASAP7_75t_")[1]


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"eco-changes-bad: no master {name}")
    return found


instances = sorted(block.getInsts(), key=lambda inst: inst.getName())
logic = [inst for inst in instances if inst.getMaster().getType() == "CORE"]
touched = set()

# Grow the banned inverters in place
inverters = [inst for inst in logic if inst.getMaster().getName().startswith("INVx1_")
             and inst.getMaster().getName() in banned]
for inst in inverters:
    inst.swapMaster(master(f"INVx2_ASAP7_75t_{flavour(inst.getMaster().getName())}"))
    touched.add(inst.getName())

# Replace ten AOI22 cells by an AO22 and an inverter
aois = [inst for inst in logic if inst.getMaster().getName().startswith("AOI22x1_")][:10]
for number, inst in enumerate(aois):
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    kind = flavour(inst.getMaster().getName())
    inner = odb.dbNet.create(block, f"eco_bad_inner_{number}")
    gate = odb.dbInst.create(block, master(f"AO22x1_ASAP7_75t_{kind}"), f"eco_bad_ao22_{number}")
    inverter = odb.dbInst.create(block, master(f"INVx2_ASAP7_75t_{kind}"), f"eco_bad_invert_{number}")
    for pin in ("A1", "A2", "B1", "B2"):
        gate.findITerm(pin).connect(nets[pin])
    gate.findITerm("Y").connect(inner)
    inverter.findITerm("A").connect(inner)
    inverter.findITerm("Y").connect(nets["Y"])
    for cell in (gate, inverter):
        cell.setLocation(*inst.getLocation())
        cell.setPlacementStatus("PLACED")
    touched.add(inst.getName())
    odb.dbInst.destroy(inst)

# Move one in 30 of the other cells by one site
others = [inst for inst in logic if inst.getName() not in touched and inst.getMaster().getName() not in banned]
moved = others[::30]
for inst in moved:
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)

# Grow one in 100 of the x2 buffers
buffers = [inst for inst in others if inst.getMaster().getName().startswith("BUFx2_")][::100]
for inst in buffers:
    inst.swapMaster(master(f"BUFx3_ASAP7_75t_{flavour(inst.getMaster().getName())}"))

# Buffer half the loads of one in 200 nets
inserted = 0
candidates = [net for net in sorted(block.getNets(), key=lambda net: net.getName())
              if net.getSigType() == "SIGNAL" and len(list(net.getITerms())) >= 3
              and not any(iterm.getInst().getMaster().getName() in banned for iterm in net.getITerms())]
for number, net in enumerate(candidates[::200]):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) < 2:
        continue
    output = odb.dbNet.create(block, f"eco_bad_split_{number}")
    buffer = odb.dbInst.create(block, master("BUFx2_ASAP7_75t_R"), f"eco_bad_buffer_{number}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    buffer.setLocation(*loads[0].getInst().getLocation())
    buffer.setPlacementStatus("PLACED")
    for iterm in loads[: len(loads) // 2]:
        iterm.disconnect()
        iterm.connect(output)
    inserted += 1

odb.write_db(database, edited)
print(f"eco-changes-bad: grew {len(inverters)} banned inverters, replaced {len(aois)} AOI22 cells, "
      f"moved {len(moved)}, grew {len(buffers)} buffers, inserted {inserted} buffers; wrote {edited}", flush=True)
