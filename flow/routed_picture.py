# Lumut-FH picture of the routed block

# Run as: openroad -python -no_splash -exit flow/routed_picture.py --odb FILE --png FILE

import argparse
import collections
import os
import re
import subprocess
import tempfile
import struct
import time
import zlib

import odb

# Unit of a cell or net by its hierarchical name, first match wins
UNITS = [
    (r"^u_parser\.(u_ingress|u_framer)\.", "front"),
    (r"^u_parser\.u_msg_queue\.", "queue"),
    (r"^u_parser\.", "parser"),
    (r"^u_book\.(u_event_queue|u_event_gate|event_)", "event"),
    (r"^u_book\.gen_bank\\\[\d+\\\]\.(address|enable|u_bank\.write$)", "bank"),
    (r"^u_book\.(u_sub_|sub_)", "subscription"),
    (r"^u_book\.", "book"),
    (r"^(u_regs|u_ahb_slave|u_reset_sync)\.", "registers"),
    (r"^(clkbuf|clkload|clock_|clknet)", "clock"),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# Bank word bits whose wires are drawn, bit 0 of each way. All 256 bits
# would cover the channels in solid colour.
BUS_BITS = (0, 128)

# Nets wider than this carry no unit to their cells (resets, enables, selects)
PROPAGATION_FANOUT = 24

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
arguments = parser.parse_args()
start = time.time()


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Read the routed database
if not os.path.isfile(arguments.odb):
    raise SystemExit(f"Routed picture: no database {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
print(f"Routed picture: read {arguments.odb}")

# Sort the instances into macros and placed standard cells
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() == "CORE" and inst.isPlaced():
        cells.append(inst)

# Seed each cell's unit from its own name
unit = {}
for inst in cells:
    found = unit_of(inst.getName())
    if found:
        unit[inst.getId()] = found
print(f"Routed picture: {len(cells)} cells, {len(unit)} named into a unit")

# Collect each signal net's cells and the unit of its name
neighbours = collections.defaultdict(list)
net_votes = collections.defaultdict(collections.Counter)
wide_nets = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [iterm.getInst() for iterm in net.getITerms()]
    members = [inst.getId() for inst in members if not inst.getMaster().isBlock()]
    found = unit_of(net.getName())
    if found:
        for member in members:
            net_votes[member][found] += 1
    if 1 < len(members) <= PROPAGATION_FANOUT:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    elif len(members) > PROPAGATION_FANOUT:
        wide_nets.append(members)

# Give each unnamed cell its nets' unit, or else the commonest unit among
# its neighbours, in rounds until nothing changes
for inst in cells:
    key = inst.getId()
    if key not in unit and net_votes[key]:
        unit[key] = net_votes[key].most_common(1)[0][0]
rounds = 0
while True:
    rounds += 1
    assigned = {}
    for inst in cells:
        key = inst.getId()
        if key in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[key] if other in unit)
        if votes:
            assigned[key] = votes.most_common(1)[0][0]
    if not assigned:
        break
    unit.update(assigned)

# Give the buffers of wide nets the commonest unit of those nets' cells
wide_votes = collections.defaultdict(collections.Counter)
for members in wide_nets:
    votes = collections.Counter(unit[member] for member in members if member in unit)
    if votes:
        for member in members:
            wide_votes[member][votes.most_common(1)[0][0]] += 1
for inst in cells:
    key = inst.getId()
    if key not in unit and wide_votes[key]:
        unit[key] = wide_votes[key].most_common(1)[0][0]
counts = collections.Counter(unit.values())
print(f"Routed picture: cells by unit after {rounds} rounds: "
      + ", ".join(f"{name} {count}" for name, count in counts.most_common())
      + f", {len(cells) - len(unit)} left without a unit and not drawn")


# Trace the buses through combinational cells up to the next register,
# forward from the bank outputs and backward from the bank inputs
def cone(start_nets, forward):
    seen = {}
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen or net.getSigType() != "SIGNAL":
            continue
        seen[net.getId()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                continue
            if iterm.isInputSignal() != forward:
                continue
            for other in inst.getITerms():
                if (other.isOutputSignal() if forward else other.isInputSignal()):
                    pending.append(other.getNet())
    return list(seen.values())


banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"]
read_pins = {f"rd_out[{bit}]" for bit in BUS_BITS}
write_pins = {f"wd_in[{bit}]" for bit in BUS_BITS}
read_nets = [iterm.getNet() for inst in banks for iterm in inst.getITerms() if iterm.getMTerm().getName() in read_pins]
write_nets = [iterm.getNet() for inst in banks for iterm in inst.getITerms() if iterm.getMTerm().getName() in write_pins]
buses = {"return": cone(read_nets, True), "write": cone(write_nets, False)}
for name, nets in buses.items():
    print(f"Routed picture: {name} bus of {len(nets)} nets")
    if not nets:
        raise SystemExit(f"Routed picture: no {name} bus net found in {arguments.odb}")

# Write the die, macros, cells by unit and the buses' routed wires as rectangles
with tempfile.TemporaryDirectory() as folder:
    shapes_file = os.path.join(folder, "routed.shapes")
    with open(shapes_file, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in macros:
            box = inst.getBBox()
            out.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for inst in cells:
            if inst.getId() in unit:
                box = inst.getBBox()
                out.write(f"{unit[inst.getId()]} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        for name, nets in buses.items():
            wires = 0
            for net in nets:
                wire = net.getWire()
                if wire is None:
                    continue
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                while paths.getNextPath(path):
                    while paths.getNextShape(segment):
                        shape = segment.shape
                        if not shape.isVia():
                            out.write(f"{name} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
                            wires += 1
            if not wires:
                raise SystemExit(f"Routed picture: the {name} bus has no routed wire in {arguments.odb}")

    # Draw them with KLayout
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_picture_draw.py")
    subprocess.run(["klayout", "-zz", "-rd", f"shapes={shapes_file}", "-rd", f"png={arguments.png}",
                    "-r", script], check=True)

# Note the generator in the picture's own text chunk, after the header chunk
note = b"Comment\0Generated by flow/routed_picture.py (make routed-picture) from " + os.path.basename(arguments.odb).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(arguments.png, "rb") as picture:
    data = picture.read()
with open(arguments.png, "wb") as picture:
    picture.write(data[:33] + chunk + data[33:])
print(f"Routed picture: done in {time.time() - start:.0f} s")
