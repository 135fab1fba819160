# Lumut-FH hold buffers by endpoint

import argparse
import collections
import re

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()


def is_hold_buffer(inst):
    return re.match(r"(eco_)?hold", inst.getName()) is not None


def passes_through(inst):
    return is_hold_buffer(inst) or re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


# Follow a buffer's output past buffers and inverters to the first other pins
def endpoints(inst, depth=0):
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if not load.isInputSignal():
                continue
            if passes_through(load.getInst()) and depth < 30:
                found += endpoints(load.getInst(), depth + 1)
            else:
                found.append(load)
    return found


# Count each hold buffer at its first endpoint
kinds = collections.Counter()
units = collections.Counter()
total = 0
for inst in block.getInsts():
    if not is_hold_buffer(inst):
        continue
    total += 1
    loads = endpoints(inst)
    if not loads:
        kinds["no endpoint"] += 1
        continue
    load = loads[0]
    master = load.getInst().getMaster()
    pin = load.getMTerm().getName()
    if master.isBlock():
        kind = "macro pins"
    elif pin == "SI":
        kind = "scan inputs"
    elif master.isSequential():
        kind = f"register {pin} pins"
    else:
        kind = "other gates"
    kinds[kind] += 1
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", load.getInst().getName())
    units[(kind, ".".join(name.split(".")[:2]))] += 1

print(f"Hold buffers: {total} in {args.odb}")
for kind, count in kinds.most_common():
    print(f"Hold buffers: {count:6d} before {kind}")
for (kind, unit), count in units.most_common(12):
    print(f"Hold buffers: {count:6d} before {kind} of {unit}")
if total == 0:
    raise SystemExit("Hold buffers: none found, so the database is not a repaired one")
