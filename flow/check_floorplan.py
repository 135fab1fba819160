# Floorplan and scan check

# Run as: openroad -python -exit flow/check_floorplan.py [--odb FILE] [--chains FILE] [--config FILE]

import argparse
import bisect
import csv
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/lumut_fh", "banks" + os.environ.get("BANKS", "20"))
PIN_FILE = os.path.join(ROOT, "pins/lumut_fh.pins")

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_LIMIT = 1.3
MACRO_ORIENTS = ("R0", "MY")
MIN_KEEPOUT_UM = 0.27
SIGNAL_LAYERS = ("M2", "M7")
# The global-route stage keeps signals off M7 (review case R13), and the
# routed database then stores M2 to M6
ROUTED_SIGNAL_LAYERS = ("M2", "M6")
RESERVED_LAYER = "M7"
RESERVED_OFFSET_NM = 16
RESERVED_PITCH_NM = 64
RESERVED_EVERY = 3
SCAN_CHAINS = 16
FABRIC_CHAIN = 15
BALANCE_FLOPS = 2

# Edge of each port group, as the plan places the interfaces
PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^evt_", "east"),
    (r"^(ahb_|core_|scan_|test_mode$)", "south"),
]

# Cells that repair, buffering of ports and the clock tree add after the floorplan is sized
ADDED_BY_REPAIR = re.compile(r"^(input|output|wire|split|max_length|max_cap|hold|rebuffer|clkbuf|clkload|delaybuf|place)\d+"
                             r"|^clock_(trunk|pad|sram)_|_leaf_\d+$")

failures = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")
    if not passed:
        failures.append(item)


def read_settings(path):
    settings = {}
    if path and os.path.exists(path):
        for line in open(path):
            found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_UTILIZATION", "FLOORPLAN_UTILIZATION"):
        if os.environ.get(name):
            settings[name] = os.environ[name]
    return settings


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or \
        re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName())


def area(box):
    return box.dx() * box.dy()


def check_outline(block, micron):
    core = block.getCoreArea()
    width = core.dx() / micron
    height = core.dy() / micron
    ratio = max(width, height) / min(width, height)
    report(1.0 <= ratio <= ASPECT_LIMIT, "aspect",
           f"core {width:.1f} x {height:.1f} um, {ratio:.3f}:1, limit {ASPECT_LIMIT}:1")

    # Count cells as synthesis and the scan scripts left them, as the floorplan was sized
    macro_area = 0
    cell_area = 0
    spare_area = 0
    added_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isBlock():
            macro_area += master.getWidth() * master.getHeight()
        elif physical_only(master):
            continue
        elif ADDED_BY_REPAIR.search(inst.getName()) or inst.getSourceType() == "TIMING":
            added_area += master.getWidth() * master.getHeight()
        else:
            cell_area += master.getWidth() * master.getHeight()
            if inst.getName().startswith("spare_"):
                spare_area += master.getWidth() * master.getHeight()
    starting = 100.0 * (macro_area + cell_area) / area(core)
    present = 100.0 * (macro_area + cell_area + added_area) / area(core)
    report(abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{starting:.1f}% before repair ({present:.1f}% now), target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}; "
           f"macros {macro_area / micron ** 2:.0f} um2, cells {cell_area / micron ** 2:.0f} um2 "
           f"({spare_area / micron ** 2:.0f} um2 of them spare), core {area(core) / micron ** 2:.0f} um2")


def check_settings(settings, block, tech):
    for name, wanted in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), SIGNAL_LAYERS):
        value = settings.get(name)
        report(value == wanted, f"setting {name}", f"{value if value else 'not set'}, wanted {wanted}")
    lowest = block.getMinRoutingLayer()
    highest = block.getMaxRoutingLayer()
    names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    if lowest > 0 and highest > 0:
        found = f"{names[lowest - 1]} to {names[highest - 1]}"
        allowed = {f"{low} to {high}" for low, high in (SIGNAL_LAYERS, ROUTED_SIGNAL_LAYERS)}
        report(found in allowed, "routing layers", f"{found} in the database")
    else:
        report(False, "routing layers", "none stored in the database")

    # Take the utilization setting as a percentage or as a fraction
    for name in ("CORE_UTILIZATION", "FLOORPLAN_UTILIZATION"):
        if name in settings:
            value = float(settings[name])
            value = value * 100 if value <= 1 else value
            report(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, f"setting {name}", f"{value:g}%")


def check_macros(block, micron):
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    report(bool(macros), "macros", f"{len(macros)} placed")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in MACRO_ORIENTS]
    report(not turned, "macro orientation", f"{len(macros) - len(turned)} of {len(macros)} in {' or '.join(MACRO_ORIENTS)}"
           + (f"; {', '.join(turned[:4])}" if turned else ""))
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED", "COVER")]
    report(not unplaced, "macro placement", f"{len(macros) - len(unplaced)} of {len(macros)} placed" +
           (f"; {', '.join(unplaced[:4])}" if unplaced else ""))

    # Take the keep-out as the halo, or else as the gap to the nearest row
    rows = [row.getBBox() for row in block.getRows()]
    bare = []
    smallest = None
    for inst in macros:
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is not None:
            keepout = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / micron
        else:
            keepout = None
            for row in rows:
                gap_x = max(row.xMin() - box.xMax(), box.xMin() - row.xMax())
                gap_y = max(row.yMin() - box.yMax(), box.yMin() - row.yMax())
                gap = max(gap_x, gap_y) / micron
                keepout = gap if keepout is None else min(keepout, gap)
            keepout = 0.0 if keepout is None else keepout
        smallest = keepout if smallest is None else min(smallest, keepout)
        if keepout < MIN_KEEPOUT_UM:
            bare.append(f"{inst.getName()} {keepout:.2f} um")
    report(bool(macros) and not bare, "macro keep-out",
           f"smallest {smallest if smallest is not None else 0:.2f} um, at least {MIN_KEEPOUT_UM} um" +
           (f"; {', '.join(bare[:4])}" if bare else ""))


def pin_side(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def read_pin_file(path):
    edges = {}
    order = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2:
            edge, name = words
            edges[name] = edge
            order.setdefault(edge, []).append(name)
    return edges, order


def check_pins(block, pin_file):
    die = block.getDieArea()
    if not os.path.exists(pin_file):
        report(False, "pin file", f"{pin_file} is missing")
        return
    edges, order = read_pin_file(pin_file)
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    names = {bterm.getName() for bterm in ports}
    unlisted = sorted(names - set(edges))
    stale = sorted(set(edges) - names)
    report(not unlisted and not stale, "pin file", f"{len(edges)} pins in {pin_file}" +
           (f"; not listed {', '.join(unlisted[:4])}" if unlisted else "") +
           (f"; not in the design {', '.join(stale[:4])}" if stale else ""))

    # Hold the pin file to the plan's edges
    astray = []
    for name, edge in edges.items():
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if edge != wanted:
            astray.append(f"{name} {edge}, plan {wanted}")
    report(not astray, "pin file edges", "every interface on its edge" if not astray else ", ".join(astray[:4]))

    # Hold the placed pins to the pin file
    wrong = []
    places = {}
    for bterm in ports:
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        wanted = edges.get(name)
        if not boxes:
            wrong.append(f"{name} unplaced")
        elif wanted is not None and any(wanted not in pin_side(box, die) for box in boxes):
            wrong.append(f"{name} on {'/'.join(pin_side(boxes[0], die)) or 'no edge'}, wanted {wanted}")
        elif boxes:
            box = boxes[0]
            places[name] = (box.xMin() + box.xMax()) // 2 if wanted in ("south", "north") else (box.yMin() + box.yMax()) // 2
    report(ports and not wrong, "pin sides", f"{len(ports) - len(wrong)} of {len(ports)} pins on their edge" +
           (f"; {', '.join(wrong[:6])}" + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong else ""))

    # Check the order along each edge, south to north and west to east
    swapped = []
    for edge, names_in_order in order.items():
        placed = [places[name] for name in names_in_order if name in places]
        if edge in ("north",):
            placed = placed[::-1]
        for index in range(1, len(placed)):
            if placed[index] < placed[index - 1]:
                swapped.append(edge)
                break
    report(not swapped, "pin order", "as in the pin file" if not swapped else f"out of order on {', '.join(swapped)}")


def reserved_tracks(die, micron):
    scale = micron / 1000.0
    step = RESERVED_PITCH_NM * RESERVED_EVERY * scale
    x = RESERVED_OFFSET_NM * scale
    tracks = []
    while x < die.xMax():
        if x > die.xMin():
            tracks.append(int(round(x)))
        x += step
    return tracks


def hits(tracks, low, high, half):
    # Reserved tracks whose wire would overlap the x range low..high
    first = bisect.bisect_left(tracks, low - half + 1)
    last = bisect.bisect_right(tracks, high + half - 1)
    return tracks[first:last]


def check_reserved(block, tech, micron):
    die = block.getDieArea()
    layer = tech.findLayer(RESERVED_LAYER)
    half = layer.getWidth() // 2
    tracks = reserved_tracks(die, micron)

    # Check the layer's own track grid against the plan's pitch and offset
    grid = block.findTrackGrid(layer)
    if grid is None:
        report(False, "M7 track grid", "no track grid on M7")
        grid_tracks = set(tracks)
    else:
        grid_tracks = set(grid.getGridX())
        patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
        scale = micron / 1000.0
        aligned = all(int(round((origin - RESERVED_OFFSET_NM * scale))) % int(round(RESERVED_PITCH_NM * scale)) == 0
                      and pitch % int(round(RESERVED_PITCH_NM * scale)) == 0 for origin, count, pitch in patterns)
        report(aligned, "M7 track grid", f"patterns {patterns}, wanted pitch {RESERVED_PITCH_NM} nm from {RESERVED_OFFSET_NM} nm")

    # Blocked means out of the track grid, or under M7 obstructions over the whole die height
    spans = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != RESERVED_LAYER:
            continue
        first = bisect.bisect_left(tracks, box.xMin() + half)
        last = bisect.bisect_right(tracks, box.xMax() - half)
        for track in tracks[first:last]:
            spans.setdefault(track, []).append((box.yMin(), box.yMax()))
    open_tracks = []
    for track in tracks:
        if track not in grid_tracks:
            continue
        covered = die.yMin()
        for low, high in sorted(spans.get(track, [])):
            if low > covered:
                break
            covered = max(covered, high)
        if covered < die.yMax():
            open_tracks.append(track)
    report(bool(tracks) and not open_tracks, "M7 reserved tracks blocked",
           f"{len(tracks) - len(open_tracks)} of {len(tracks)} blocked" +
           (f"; first open at x = {open_tracks[0] / micron:.3f} um" if open_tracks else ""))

    # Look for pins on reserved tracks
    pins = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER:
                    if hits(tracks, box.xMin(), box.xMax(), half):
                        pins.append(bterm.getName())
    report(not pins, "M7 reserved tracks free of pins", f"{len(pins)} pins" + (f": {', '.join(pins[:4])}" if pins else ""))

    # Look for straps and vias on reserved tracks
    straps = 0
    vias = 0
    strap_total = 0
    via_total = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()} if via else set()
                    if RESERVED_LAYER in layers:
                        via_total += 1
                        vias += bool(hits(tracks, box.xMin(), box.xMax(), half))
                elif box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER:
                    strap_total += 1
                    straps += bool(hits(tracks, box.xMin(), box.xMax(), half))
    report(not straps, "M7 reserved tracks free of straps", f"{straps} of {strap_total} M7 strap shapes on them")
    report(not vias, "M7 reserved tracks free of vias", f"{vias} of {via_total} vias to M7 on them")


def single_input(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName())


def fanout(net):
    # The SI pins and scan outputs that a net reaches through buffers and inverters, with the inversions on the way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append((iterm, inversions))
            elif single_input(inst):
                output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    step = 1 if inst.getMaster().getName().startswith(("INV", "CKINV")) else 0
                    pending.append((output.getNet(), inversions + step))
    return found


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif single_input(inst):
            iterm = next(other for other in inst.getITerms() if other.isInputSignal())
        else:
            return None
    return None


def tied_spare(inst):
    # A spare flop stays off the chains while a TIELO alone drives its inputs and its output is open
    if not re.match(r"^spare_flop_\d+$", inst.getName()):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal():
            drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net is not None else []
            if net is None or net.getBTerms() or len(drivers) != 1 or \
                    not drivers[0].getInst().getMaster().getName().startswith("TIELO"):
                return False
        elif iterm.isOutputSignal() and net is not None:
            if net.getBTerms() or any(other.isInputSignal() for other in net.getITerms()):
                return False
    return True


def check_chains(block, chain_file):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    listed = {}
    if os.path.exists(chain_file):
        with open(chain_file) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                listed.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    report(bool(listed), "chain order file", f"{chain_file}, {sum(len(rows) for rows in listed.values())} flops listed")

    # Trace every chain from scan_in to scan_out
    traced = {}
    problems = []
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    report(count == SCAN_CHAINS, "scan chains", f"{count} scan_in ports, wanted {SCAN_CHAINS}")
    for chain in range(count):
        order = []
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        while True:
            reached = fanout(net) if net is not None else []
            pins = [target for target, _ in reached if isinstance(target, odb.dbITerm)]
            ports = [target.getName() for target, _ in reached if isinstance(target, odb.dbBTerm)]
            if len(pins) == 1 and not ports:
                inst = pins[0].getInst()
                if inst.getName() in order:
                    problems.append(f"chain {chain} loops at {inst.getName()}")
                    break
                order.append(inst.getName())
                net = inst.findITerm("QN").getNet()
            elif not pins and ports == [f"scan_out[{chain}]"]:
                break
            else:
                problems.append(f"chain {chain} forks or breaks after {len(order)} flops")
                break
        traced[chain] = order
    report(not problems, "chain tracing", f"{sum(len(order) for order in traced.values())} flops traced" +
           (f"; {', '.join(problems[:4])}" if problems else ""))

    # Allow only synchronizer stages to stay off the chains
    names = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    prefixes = {found.group(1) for name in names if (found := re.match(r"^(.*)\.meta(\[\d+\])?\$", name))}
    plain = []
    spares = 0
    for name, inst in names.items():
        master = inst.getMaster().getName()
        if not re.match(r"^(DFF|DHL|DLL|SDFL)", master):
            continue
        if tied_spare(inst):
            spares += 1
            continue
        stage = re.match(r"^(.*)\.(meta|q)(\[\d+\])?\$", name)
        if stage and stage.group(1) in prefixes:
            continue
        if master.startswith("DFFASRHQN") and name.startswith("u_reset_sync."):
            continue
        plain.append(f"{name} ({master})")
    report(not plain, "no functional flop without scan",
           f"{len(plain)} plain flops besides the synchronizers and {spares} tied-off spare flops" +
           (f"; {', '.join(plain[:4])}" if plain else ""))

    # Compare with the listed order
    differ = [chain for chain in traced if [name for _, name in sorted(listed.get(chain, []))] != traced[chain]]
    report(bool(listed) and not differ, "chain order matches the file",
           f"chains {differ}" if differ else "all chains" if listed else "no chains listed")

    # Check coverage, domains and balance
    on_chain = [name for order in traced.values() for name in order]
    missing = sorted(set(flops) - set(on_chain))
    twice = len(on_chain) - len(set(on_chain))
    report(flops and not missing and not twice, "every scan flop on a chain",
           f"{len(set(on_chain))} of {len(flops)} SDFH flops" + (f"; missing {', '.join(missing[:4])}" if missing else "") +
           (f"; {twice} on two chains" if twice else ""))
    mixed = []
    for chain, order in traced.items():
        roots = {clock_root(flops[name].findITerm("CLK")) for name in order if name in flops}
        wanted = {"ahb_hclk"} if chain == FABRIC_CHAIN else {"core_clk"}
        if roots != wanted:
            mixed.append(f"chain {chain} on {', '.join(sorted(str(root) for root in roots)) or 'no flops'}")
    report(not mixed, "chains domain-pure", "core_clk on chains 0 to 14, ahb_hclk on chain 15" if not mixed else ", ".join(mixed[:4]))
    sizes = [len(traced.get(chain, [])) for chain in range(count) if chain != FABRIC_CHAIN]
    spread = max(sizes) - min(sizes) if sizes else 0
    report(bool(sizes) and min(sizes) > 0 and spread <= BALANCE_FLOPS, "core chains balanced",
           f"{min(sizes) if sizes else 0} to {max(sizes) if sizes else 0} flops, spread {spread}, at most {BALANCE_FLOPS}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_3_place_gp.odb"))
    parser.add_argument("--chains")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pins", default=PIN_FILE)
    arguments = parser.parse_args()
    chain_file = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "scan_chains.tsv")

    print(f"check_floorplan: database {arguments.odb}")
    print(f"check_floorplan: settings {arguments.config}")
    if not os.path.exists(arguments.odb):
        print(f"FAIL  database: {arguments.odb} is missing")
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()

    check_outline(block, micron)
    check_settings(read_settings(arguments.config), block, tech)
    check_macros(block, micron)
    check_pins(block, arguments.pins)
    check_reserved(block, tech, micron)
    check_chains(block, chain_file)

    print(f"FLOORPLAN CHECK {'FAIL: ' + ', '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check: {type(error).__name__}: {error}")
    print("FLOORPLAN CHECK FAIL")
    sys.exit(1)
