"""Floorplan rules of the placed hmc database, run by `make check-floorplan`.

Usage: openroad -python -exit check_floorplan.py PLACED.odb CONFIG.mk
"""

import re
import sys

import odb

UTILIZATION_TARGET = 52.0  # cells and macros over the core, percent
UTILIZATION_TOLERANCE = 5.0  # placement still lacks the tree and the later repairs
CHANNEL_MIN = 80.0  # um between stacked macros
OUTLINE_RATIO = 4.0  # die width over height
OUTLINE_TOLERANCE = 0.02  # of the ratio
HALO_MIN = 10.0  # um keep-out around every macro
CHAINS = 8
CHAIN_SPREAD = 10  # flops between the longest and shortest chain
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = {"Metal2", "Metal3"}

# Pin groups: edge and the span along it, as fractions of the die width.
PIN_GROUPS = [
    ("pixel stream", r"s_pix_", "north", 0.0, 0.1),
    ("verdicts and host", r"(m_ver_|s_axil_|irq$|phase_summed$)", "south", 0.75, 1.0),
    ("clock, reset and test", r"(clk$|rst_n$|axil_phase$|axil_rst_n$|scan_|test_mode$)", "south", 0.4, 0.6),
]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_gap(low_max, high_min):
    return high_min - low_max


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report("outline", abs(ratio / OUTLINE_RATIO - 1.0) <= OUTLINE_TOLERANCE,
           f"die {microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, {ratio:.3f}:1 "
           f"(target {OUTLINE_RATIO:.0f}:1 +- {100 * OUTLINE_TOLERANCE:.0f}%)")


def check_utilization(block, macros):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    macro_area = sum(microns(block, m.getBBox().getDX()) * microns(block, m.getBBox().getDY()) for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
           f"core {core_area / 1e6:.3f} mm2; target {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE})")


def check_macros(block, macros):
    core = block.getCoreArea()
    row = block.getRows()[0]
    site = row.getSite()
    problems = []
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        if macro.getOrient() not in ("R0", "MX"):
            problems.append(f"{name} is {macro.getOrient()}")
        if not macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is not fixed ({macro.getPlacementStatus()})")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{name} leaves the core")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append(f"{name} is off the placement grid")
        halo = macro.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_MIN * block.getDbUnitsPerMicron():
            problems.append(f"{name} has no {HALO_MIN} um halo")
    report("macro_placement", not problems,
           "; ".join(problems) if problems else f"{len(macros)} macros fixed, unrotated and on the grid")

    channels = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            x_overlap = min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin())
            y_overlap = min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())
            if x_overlap and y_overlap:
                channels.append((0.0, first.getName(), second.getName()))
            elif x_overlap:
                gap = max(rect_gap(a.yMax(), b.yMin()), rect_gap(b.yMax(), a.yMin()))
                channels.append((microns(block, gap), first.getName(), second.getName()))
            elif y_overlap:
                gap = max(rect_gap(a.xMax(), b.xMin()), rect_gap(b.xMax(), a.xMin()))
                channels.append((microns(block, gap), first.getName(), second.getName()))
    narrow = [c for c in channels if c[0] < CHANNEL_MIN]
    smallest = min(channels)[0] if channels else float("inf")
    report("macro_channels", not narrow,
           "; ".join(f"{a} and {b} {gap:.1f} um apart" for gap, a, b in narrow) if narrow
           else f"narrowest channel {smallest:.1f} um (at least {CHANNEL_MIN})")

    intruders = []
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        margin = int(HALO_MIN * block.getDbUnitsPerMicron())
        keepouts.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(inst.getName())
                break
    report("macro_keepouts", not intruders,
           f"{len(intruders)} cells inside a keep-out, first {intruders[0]}" if intruders
           else f"no cell within {HALO_MIN} um of a macro")


def check_pins(block):
    die = block.getDieArea()
    width = die.dx()
    problems = []
    counted = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            problems.append(f"{name} has no pin")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in PIN_LAYERS:
                problems.append(f"{name} on {layer}")
            centre_x = (box.xMin() + box.xMax()) / 2
            if box.yMax() >= die.yMax():
                edge = "north"
            elif box.yMin() <= die.yMin():
                edge = "south"
            else:
                edge = "east or west"
            group = next((g for g in PIN_GROUPS if re.match(g[1], name)), None)
            if group is None:
                problems.append(f"{name} belongs to no pin group")
                continue
            label, _, side, low, high = group
            if edge != side or not low * width <= centre_x - die.xMin() <= high * width:
                problems.append(f"{name} ({label}) at x {microns(block, centre_x):.1f} on the {edge} edge")
        counted += 1
    report("pins", not problems, "; ".join(problems[:10]) if problems else f"{counted} pins on their edges and layers")


def driven_sinks(net, seen):
    """Scan data pins and output ports reached from a net, through buffers."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD":
            sinks.append(("flop", inst))
        elif master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    sinks.extend(driven_sinks(out.getNet(), seen))
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            sinks.append(("port", term))
    return sinks


def q_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "Q":
            return iterm.getNet()
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    first_stages = set()
    for inst in flops:
        if "reset_sync" not in inst.getName() or q_net(inst) is None:
            continue
        for iterm in q_net(inst).getITerms():
            if iterm.getMTerm().getName() == "D" and "reset_sync" in iterm.getInst().getName():
                first_stages.add(inst.getName())

    lengths = []
    problems = []
    visited = set()
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        if term is None or term.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or unconnected")
            continue
        net = term.getNet()
        length = 0
        last = None
        while True:
            reached = driven_sinks(net, set())
            sinks = [s for s in reached if s[0] == "flop"]
            # A flop may also drive functional outputs, but no other chain's scan output.
            strays = [p[1].getName() for p in reached
                      if p[0] == "port" and p[1].getName().startswith("scan_out") and p[1].getName() != f"scan_out[{chain}]"]
            if strays:
                problems.append(f"chain {chain} reaches {strays}")
            if not sinks:
                break
            if len(sinks) > 1:
                problems.append(f"chain {chain} forks after {length} flops")
                break
            inst = sinks[0][1]
            if inst.getName() in visited:
                problems.append(f"chain {chain} reaches {inst.getName()} twice")
                break
            visited.add(inst.getName())
            length += 1
            last = inst
            net = q_net(inst)
            if net is None:
                problems.append(f"chain {chain}: {inst.getName()} drives nothing")
                break
        if last is None:
            problems.append(f"chain {chain} is empty")
            continue
        reached = [p[1].getName() for p in driven_sinks(q_net(last), set()) if p[0] == "port"]
        if f"scan_out[{chain}]" not in reached:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last.getName() in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)

    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if len(visited) != len(flops):
        problems.append(f"{len(flops) - len(visited)} of {len(flops)} scan flops are in no chain")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"chains range from {min(lengths)} to {max(lengths)} flops")
    report("scan_chains", not problems,
           "; ".join(problems[:10]) if problems
           else f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({', '.join(map(str, lengths))}), "
                f"spread {max(lengths) - min(lengths)} of at most {CHAIN_SPREAD}")


def check_layers(block, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    problems = []
    max_layer = settings.get("MAX_ROUTING_LAYER")
    if max_layer != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {max_layer}, not {TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                        problems.append(f"{net.getName()} has a TopMetal2 strap")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getGeometry() if hasattr(wire, "getGeometry") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
    report("routing_layers", not problems,
           "; ".join(sorted(set(problems))[:10]) if problems
           else f"signals up to {TOP_SIGNAL_LAYER}, no TopMetal2 in the grid")


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: check_floorplan.py PLACED.odb CONFIG.mk")
        sys.exit(2)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        print(f"FAIL database: cannot read {sys.argv[1]}")
        sys.exit(2)
    block = db.getChip().getBlock()
    settings = read_settings(sys.argv[2])
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        print("FAIL database: no macros")
        sys.exit(2)

    check_outline(block)
    check_utilization(block, macros)
    check_macros(block, macros)
    check_pins(block)
    check_scan(block)
    check_layers(block, settings)

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check: {type(error).__name__}: {error}")
        sys.exit(2)
