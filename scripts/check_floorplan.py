import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 4.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.1
HALO_UM = 2.0
MIN_ROW_UM = 14.0
CHAINS = 16
DOMAINS = {"lclk", "rclk", "aclk"}
CLOCK_PORTS = {"lclk", "rclk", "scan_clk"}
TOP_SIGNAL_LAYER = 7

# Edge and half of every port group: (pattern, edge, part). Parts are "upper" and "lower" halves of an
# east or west edge, "west" and "any" on the south edge, "middle" for a port near mid-height.
SIDES = [
    (r"phy_tx_", "east", "upper"),
    (r"phy_rx_", "east", "lower"),
    (r"(rclk|rrst_n)$", "east", "lower"),
    (r"fab_tx_", "west", "upper"),
    (r"fab_(rx_|link_up)", "west", "lower"),
    (r"lclk$", "west", "middle"),
    (r"(s_axi_|aclk_out)", "south", "west"),
    (r"(scan_|test_|lrst_n|arst_n)", "south", "any"),
]
BUSES = ["phy_tx_data", "phy_rx_data", "fab_tx_data", "fab_rx_data", "fab_tx_header", "fab_rx_header"]

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / block.getDbUnitsPerMicron()


def box_of(thing):
    box = thing if hasattr(thing, "xMin") else thing.getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def kind_of(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    for pattern, kind in (("^(BUF|INV|HB|CKINV)", "buffer"), ("^ICG", "gate"), ("^(DFF|SDF)", "flop"),
                          ("^TAPCELL", "tap")):
        if re.match(pattern, name):
            return kind
    return "logic"


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("inst", iterm.getInst())
    return None


def clock_trace(net, depth=0):
    """Clock ports behind a clock pin, whether the aclk gate is passed, and whether a multi-input cell is."""
    source = driver_of(net) if net else None
    if depth > 40 or source is None:
        return set(), False, False
    if source[0] == "port":
        return {source[1]} & CLOCK_PORTS, False, False
    inst = source[1]
    kind = kind_of(inst.getMaster())
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    if kind == "gate":
        nets, gated, muxed = [inst.findITerm("CLK").getNet()], "u_aclk_gate" in inst.getName(), False
    elif kind == "buffer":
        nets, gated, muxed = [inputs[0].getNet()], False, False
    elif kind == "logic":
        nets, gated, muxed = [iterm.getNet() for iterm in inputs], False, True
    else:
        return set(), False, False
    ports = set()
    for other in nets:
        found, inner_gated, inner_muxed = clock_trace(other, depth + 1)
        if found:
            ports |= found
            gated, muxed = gated or inner_gated, muxed or inner_muxed
    return ports, gated, muxed


def domain_of(inst):
    ports, gated, muxed = clock_trace(inst.findITerm("CLK").getNet())
    fast = ports - {"scan_clk"}
    if len(fast) != 1 or not muxed:
        return "none"
    return "aclk" if gated else fast.pop()


def scan_loads(net, seen=None):
    """SI pins fed by a net, through buffers and inverters, and the scan output gates' B pins."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if pin == "SI" or (pin == "B" and "u_scan_out_gate" in inst.getName()):
            found.append(iterm)
        elif kind_of(inst.getMaster()) == "buffer":
            output = next(other for other in inst.getITerms() if other.isOutputSignal())
            found += scan_loads(output.getNet(), seen)
    return found


# A globally placed database (--global) has no cells on rows yet, so only its blockages are held to the halos.
legal = "--global" not in sys.argv
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
core = block.getCoreArea()
core_left, core_bottom, core_right, core_top = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
core_width, core_height = core_right - core_left, core_top - core_bottom
die_left, die_bottom, die_right, die_top = box_of(block.getDieArea())
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# UTILIZATION AND OUTLINE
# The target (54%) is the routed figure. Between the stitched placement and the routed layout the clock trees,
# hold cells and repair buffers add to the standard cells: in run r09 they grew from 12,576 to 15,254 um2
# (x1.21) while the macros stayed at 7,459 um2. The placed design is therefore held to the routed figure that
# this growth projects, within a wider window than the routed check (scripts/utilization.py) uses.
STANDARD_CELL_GROWTH = 1.21
cell_area = 0.0
macro_area = 0.0
for inst in instances:
    master = inst.getMaster()
    if re.match("(FILLER|DECAP)", master.getName()):
        continue
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
projected = 100 * (cell_area * STANDARD_CELL_GROWTH + macro_area) / (core_width * core_height)
print(f"placed utilization {utilization:.1f}% (cells, taps and macros over the core)")
check(abs(projected - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"projected routed utilization {projected:.1f}% (standard cells x{STANDARD_CELL_GROWTH:g}), "
      f"target {TARGET_UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}%")
aspect = core_height / core_width
check(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.2f}")

# KEEP-OUTS
# Each macro has a hard placement blockage over its halo, and no cell centre lies within the halo.
halo_boxes = []
for macro in macros:
    left, bottom, right, top = box_of(macro)
    halo_boxes.append((left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top + HALO_UM))
blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
uncovered = [macro.getName() for macro, halo in zip(macros, halo_boxes)
             if not any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01 and b[3] >= halo[3] - 0.01
                        for b in blockages)]
check(not uncovered, f"a placement blockage covers each macro and its {HALO_UM:g} um halo ({len(uncovered)} uncovered)")
intruders = []
for inst in instances if legal else []:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    left, bottom, right, top = box_of(inst)
    x, y = (left + right) / 2, (bottom + top) / 2
    if any(halo[0] < x < halo[2] and halo[1] < y < halo[3] for halo in halo_boxes):
        intruders.append(inst.getName())
check(not intruders, f"no cell within {HALO_UM:g} um of a macro ({len(intruders)} found: {intruders[:3]})")
narrow = [row.getName() for row in block.getRows() if box_of(row)[2] - box_of(row)[0] < MIN_ROW_UM]
check(not narrow, f"no row narrower than {MIN_ROW_UM:g} um, where a tap would be missing ({len(narrow)} found)")

# PINS
middle = (die_bottom + die_top) / 2
where = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        where[bterm.getName()] = None
        continue
    left, bottom, right, top = box_of(pins[0])
    edge = ("west" if left <= die_left + 0.5 else "east" if right >= die_right - 0.5
            else "south" if bottom <= die_bottom + 0.5 else "north")
    layer = max(shape.getTechLayer().getRoutingLevel() for pin in pins for shape in pin.getBoxes())
    where[bterm.getName()] = (edge, (left + right) / 2, (bottom + top) / 2, layer)
unplaced = [name for name, place in where.items() if place is None]
check(not unplaced, f"every port has a pin ({len(unplaced)} without: {unplaced[:3]})")
misplaced = []
for name, place in where.items():
    if place is None:
        continue
    rule = next(((edge, part) for pattern, edge, part in SIDES if re.match(pattern, name)), None)
    edge, x, y, _ = place
    if rule is None:
        misplaced.append(f"{name} (no rule)")
        continue
    wanted, part = rule
    fits = edge == wanted and {
        "upper": y > middle, "lower": y < middle, "middle": abs(y - middle) < 0.05 * (die_top - die_bottom),
        "west": x < (die_left + die_right) / 2, "any": True}[part]
    if not fits:
        misplaced.append(f"{name} ({edge} at {x:.1f}, {y:.1f})")
check(not misplaced, f"every port on its interface's edge and half ({len(misplaced)} off: {misplaced[:3]})")
for bus in BUSES:
    bits = sorted((int(index), where[name]) for name in where
                  for index in re.findall(rf"^{bus}\[(\d+)\]$", name) if where[name])
    distance = [abs(place[2] - middle) for _, place in bits]
    check(len(bits) > 0 and all(a < b for a, b in zip(distance, distance[1:])),
          f"{bus} runs in byte-lane order away from mid-height ({len(bits)} bits)")
high = [name for name, place in where.items() if place and place[3] > TOP_SIGNAL_LAYER]
check(not high, f"signal pins on M{TOP_SIGNAL_LAYER} or below ({len(high)} above)")

# MACROS
replay = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"), key=lambda inst: inst.getName())
lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"), key=lambda inst: inst.getName())
check(len(replay) == 2 and len(lanes) == 8, f"{len(replay)} replay SRAMs and {len(lanes)} register files")
check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in macros), "macros are fixed")
if len(replay) == 2:
    west, east = replay
    check("u_replay_ram_0" in west.getName() and west.getOrient() == "MY" and east.getOrient() == "R0",
          f"replay pair faces itself: {west.getName()} {west.getOrient()}, {east.getName()} {east.getOrient()}")
    west_box, east_box = box_of(west), box_of(east)
    check(abs(west_box[3] - core_top) < 0.01 and abs(east_box[3] - core_top) < 0.01, "replay pair flush with the north edge")
    channel = east_box[0] - west_box[2]
    check(channel >= MIN_ROW_UM + 2 * HALO_UM, f"replay channel {channel:.2f} um between the pins")
    check(core_right - east_box[2] >= MIN_ROW_UM + HALO_UM, f"replay pair {core_right - east_box[2]:.2f} um west of the PHY edge")
if len(lanes) == 8:
    boxes = {inst.getName(): box_of(inst) for inst in lanes}
    columns = sorted({round(box[0], 2) for box in boxes.values()})
    check(len(columns) == 4 and all(sum(1 for box in boxes.values() if round(box[0], 2) == x) == 2 for x in columns),
          f"register files in four columns, two high ({len(columns)} columns)")
    check(any(abs(box[1] - core_bottom) < 0.01 for box in boxes.values()), "register files flush with the south edge")
    for inst in lanes:
        column = columns.index(round(boxes[inst.getName()][0], 2)) if round(boxes[inst.getName()][0], 2) in columns else -1
        wanted = "MY" if column % 2 == 0 else "R0"
        check(inst.getOrient() == wanted, f"{inst.getName()} is {inst.getOrient()}, its column pair faces inward")
    if len(columns) == 4:
        gaps = [round(columns[1] - columns[0] - 8.36, 2), round(columns[3] - columns[2] - 8.36, 2)]
        check(min(gaps) >= MIN_ROW_UM + 2 * HALO_UM, f"register-file channels {gaps} um")

# SCAN CHAINS
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
scan_flops = {inst.getName(): inst for inst in instances if inst.getMaster().getName().startswith("SDFH")}
scan_en = ports["scan_en"].getNet()
on_chains = set()
for chain in range(CHAINS):
    net, members, end = ports[f"scan_in[{chain}]"].getNet(), [], None
    while net is not None and len(members) <= len(scan_flops):
        loads = scan_loads(net)
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if loads[0].getMTerm().getName() == "B":
            end = inst
            break
        members.append(inst)
        net = inst.findITerm("QN").getNet()
    domains = {domain_of(inst) for inst in members}
    synchronizers = [inst.getName() for inst in members if re.search(r"(^|\.)u_sync_[^.]*$", inst.getName())]
    check(end is not None and re.search(rf"g_scan_out\\?\[{chain}\\?\]", end.getName()) is not None and members,
          f"chain {chain}: scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]")
    check(len(domains) == 1 and domains <= DOMAINS, f"chain {chain} in one clock domain ({sorted(domains)})")
    check(not synchronizers, f"chain {chain} holds no synchronizer flop ({synchronizers[:2]})")
    on_chains |= {inst.getName() for inst in members}
check(on_chains == set(scan_flops), f"every scan flop on a chain ({len(scan_flops) - len(on_chains & set(scan_flops))} left off)")
def root_port(net, depth=0):
    source = driver_of(net) if net else None
    if source is None or depth > 100:
        return None
    if source[0] == "port":
        return source[1]
    if kind_of(source[1].getMaster()) != "buffer":
        return None
    inputs = [iterm for iterm in source[1].getITerms() if iterm.isInputSignal()]
    return root_port(inputs[0].getNet(), depth + 1)


loose = [name for name, inst in scan_flops.items() if root_port(inst.findITerm("SE").getNet()) != "scan_en"]
check(not loose, f"every scan enable comes from scan_en ({len(loose)} do not: {loose[:2]})")

# FLOW SETTINGS
settings = "\n".join(path.read_text() for path in sorted(Path("flow").glob("*.tcl")))
tops = [int(top) for line in re.findall(r"set_routing_layers[^\n]*", settings) for top in re.findall(r"M\d+-M(\d+)", line)]
check(bool(tops) and max(tops) <= TOP_SIGNAL_LAYER, f"flow routes signals and clocks up to M{max(tops) if tops else '?'}")

print(f"{len(failures)} failed" if failures else "floorplan check passed")
sys.exit(1 if failures else 0)
