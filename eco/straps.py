import argparse
import sys
from pathlib import Path

import odb

STACK_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CLEARANCE_UM = 0.3                     # to other nets' metal on Metal2 to Metal5
SIGNAL_CLEARANCE_UM = 0.5              # signal metal and cuts this close to a new shape are routed again
STRAP_CLEARANCE_UM = 2.0               # to any other top metal shape, of either net, since the deck's space rule counts notches
MARGIN_UM = 25.0                       # straps run this far beyond a spot


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def overlaps(a, b, bloat=0):
    return a[0] - bloat < b[2] and b[0] - bloat < a[2] and a[1] - bloat < b[3] and b[1] - bloat < a[3]


class Index:
    """Boxes on a grid of buckets, for overlap queries."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}

    def keys(self, box):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                yield column, row

    def add(self, box, item):
        for key in self.keys(box):
            self.buckets.setdefault(key, []).append((box, item))

    def hits(self, box, bloat=0):
        found = []
        for key in self.keys((box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat)):
            for other, item in self.buckets.get(key, []):
                if overlaps(box, other, bloat):
                    found.append(item)
        return found


def stripes(net, layer, shape_types=("STRIPE",)):
    boxes = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer and wire.getWireShapeType() in shape_types:
                boxes.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return sorted(set(boxes))


def most_common(values):
    return max(set(values), key=values.count)


def wire_via(wire):
    return wire.getBlockVia() or wire.getTechVia()


def stack_vias(net, stripe):
    """The vias of one existing stack, from Metal1 to TopMetal1, at a crossing of a stripe and a rail."""
    for swire in net.getSWires():
        for wire in swire.getWires():
            via = wire.getBlockVia()
            if not wire.isVia() or via is None:
                continue
            x = (wire.xMin() + wire.xMax()) // 2
            if stripe[0] <= x <= stripe[2]:
                rail = (wire.yMin() + wire.yMax()) // 2
                found = {}
                for other_swire in net.getSWires():
                    for other in other_swire.getWires():
                        other_via = other.getBlockVia()
                        if other.isVia() and other_via is not None and \
                                (other.xMin() + other.xMax()) // 2 == x and (other.yMin() + other.yMax()) // 2 == rail:
                            found[other_via.getBottomLayer().getName()] = other_via
                if set(found) >= {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}:
                    return [found[name] for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]
    return None


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def cut_rules(tech):
    """Cut size of each via layer from the technology LEF's via generate rules, and its least
    spacing from the layer's own SPACING."""
    rules = {}
    for rule in tech.getViaGenerateRules():
        for index in range(rule.getViaLayerRuleCount()):
            layer_rule = rule.getViaLayerRule(index)
            layer = layer_rule.getLayer()
            if layer.getType() != "CUT" or not layer_rule.hasRect():
                continue
            rect = layer_rule.getRect()
            rules[layer.getName()] = (rect.dx(), rect.dy(), layer.getSpacing())
    for name in CUT_LAYERS:
        if name not in rules or rules[name][2] <= 0:
            fail(f"the technology LEF gives no cut size and spacing for {name}")
    return rules


def check_cuts(via, rules):
    """Every cut of a via that the ECO draws has the kit's size and at least its spacing."""
    cuts = {}
    for name, box in via_boxes(via, 0, 0):
        if name in rules:
            width, height, spacing = rules[name]
            if (box[2] - box[0], box[3] - box[1]) != (width, height):
                fail(f"via {via.getName()} has a {name} cut of {box[2] - box[0]} by {box[3] - box[1]} dbu, "
                     f"not the kit's {width} by {height}")
            cuts.setdefault(name, []).append(box)
    for name, boxes in cuts.items():
        spacing = rules[name][2]
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                if overlaps(boxes[first], boxes[second], spacing):
                    fail(f"via {via.getName()} has {name} cuts closer than the kit's {spacing} dbu")


def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                if via is not None:
                    shapes.append((via.getBottomLayer().getName(), box))
                    shapes.append((via.getTopLayer().getName(), box))
            else:
                shapes.append((item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spots", help="spot list of eco/hot_spots.py")
    parser.add_argument("out", help="database with the straps, and beside it the nets in their way")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        fail(f"cannot read {arguments.database}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    margin = int(MARGIN_UM * dbu)

    spots = []
    lines = Path(arguments.spots).read_text().splitlines()
    if not lines or not lines[0].startswith("rail\tspot"):
        fail(f"{arguments.spots} is not a spot list")
    for line in lines[1:]:
        rail, name, x_min, y_min, x_max, y_max = line.split("\t")[:6]
        spots.append((rail, name, *(int(round(float(value) * dbu)) for value in (x_min, y_min, x_max, y_max))))
    if not spots:
        fail(f"{arguments.spots} names no spot")
    rules = cut_rules(tech)

    # OBSTACLES
    # Supply metal and cuts of both nets, by net, and every macro. A new strap may meet its own
    # net's metal, so a strap of a neighbouring spot does not stop it, but no new cut may come
    # within the kit's cut spacing of any other cut.
    supply = {rail: block.findNet(rail) for rail in ("VDD", "VSS")}
    metal = {layer: Index(20 * dbu) for layer in (*STACK_LAYERS, "TopMetal1", "TopMetal2")}
    cuts = {layer: Index(20 * dbu) for layer in CUT_LAYERS}
    for rail, net in supply.items():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire_via(wire)
                    if via is None:
                        continue
                    boxes = via_boxes(via, *wire.getViaXY())
                else:
                    boxes = [(wire.getTechLayer().getName(), (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))]
                for name, box in boxes:
                    if name in metal:
                        metal[name].add(box, rail)
                    elif name in cuts:
                        cuts[name].add(box, rail)
    macros = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
              for inst in block.getInsts() if inst.getMaster().isBlock()]

    # GRID OF EACH RAIL
    # Pitch and width come from the grid's own stripes, read before anything is added.
    grid = {}
    for rail, net in supply.items():
        vertical = stripes(net, "TopMetal1")
        horizontal = [box for box in stripes(net, "TopMetal2") if box[2] - box[0] > box[3] - box[1]]
        if len(vertical) < 2 or len(horizontal) < 2:
            fail(f"{rail} has fewer than two TopMetal1 or TopMetal2 stripes")
        width = most_common([box[2] - box[0] for box in vertical])
        vertical = [box for box in vertical if box[2] - box[0] == width]
        horizontal = [box for box in horizontal if box[3] - box[1] == width]
        pitch = most_common([b[0] - a[0] for a, b in zip(vertical, vertical[1:])])
        pitch_y = most_common([b[1] - a[1] for a, b in zip(horizontal, horizontal[1:])])
        stack = stack_vias(net, vertical[len(vertical) // 2])
        if stack is None:
            fail(f"no Metal1 to TopMetal1 stack found on {rail}")
        top_vias = {}
        for swire in net.getSWires():
            for wire in swire.getWires():
                via = wire_via(wire)
                if wire.isVia() and via is not None and via.getBottomLayer().getName() == "TopMetal1":
                    top_vias.setdefault((wire.getDX(), wire.getDY()), via)
        if (width, width) not in top_vias:
            fail(f"no TopVia2 of a {width / dbu} um stripe crossing found on {rail}")
        for via in [*stack, *top_vias.values()]:
            check_cuts(via, rules)
        own_top = stripes(net, "TopMetal1", ("STRIPE", "RING"))
        grid[rail] = dict(width=width, pitch=pitch, pitch_y=pitch_y, vertical=vertical, horizontal=horizontal,
                          stack=stack, top_vias=top_vias, own_top=own_top,
                          rails=stripes(net, "Metal1", ("FOLLOWPIN",)))

    # PLANNED STRAPS
    # A new TopMetal1 strap of the spot's rail runs a quarter pitch east of each of the rail's own
    # stripes, between them and the other rail's, over the spot and a margin. A new TopMetal2 strap
    # runs a quarter pitch north of each of the rail's own TopMetal2 stripes over the spot, as long
    # as that stripe, from ring to ring. Spots of one rail that ask for the same strap share it.
    planned = {}
    for rail, spot, x_min, y_min, x_max, y_max in spots:
        g = grid[rail]
        low = max(y_min - margin, core.yMin())
        high = min(y_max + margin, core.yMax())
        for stripe in g["vertical"]:
            centre = (stripe[0] + stripe[2]) // 2 + g["pitch"] // 4
            if x_min - margin <= centre <= x_max + margin:
                planned.setdefault((rail, "TopMetal1", centre), []).append((low, high, spot))
        for stripe in g["horizontal"]:
            centre = (stripe[1] + stripe[3]) // 2 + g["pitch_y"] // 4
            if y_min - margin <= centre <= y_max + margin:
                planned.setdefault((rail, "TopMetal2", centre), []).append((stripe[0], stripe[2], spot))

    added = {"straps": 0, "top_straps": 0, "stacks": 0, "top_vias": 0, "skipped": 0, "stacks_skipped": 0}
    footprints = []
    per_spot = {}
    swires = {rail: odb.dbSWire_create(net, "ROUTED") for rail, net in supply.items()}

    def free_of_cuts(shapes):
        for name, box in shapes:
            if name in cuts and cuts[name].hits(box, rules[name][2] - 1):
                return False
        return True

    def place_via(rail, via, x, y):
        shapes = via_boxes(via, x, y)
        odb.dbSBox_create(swires[rail], via, x, y, "STRIPE")
        for name, box in shapes:
            if name in metal:
                metal[name].add(box, rail)
            elif name in cuts:
                cuts[name].add(box, rail)
            footprints.append((name, box))

    def merged(spans):
        spans = sorted(spans)
        result = [list(spans[0])]
        for low, high, spot in spans[1:]:
            if low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high, spot])
        return result

    # TOPMETAL1 STRAPS AND THEIR STACKS
    new_top1 = {rail: [] for rail in supply}
    for (rail, layer, centre), spans in sorted(planned.items()):
        if layer != "TopMetal1":
            continue
        g = grid[rail]
        for low, high, spot in merged(spans):
            strap = (centre - g["width"] // 2, low, centre + g["width"] // 2, high)
            if metal["TopMetal1"].hits(strap, int(STRAP_CLEARANCE_UM * dbu)):
                added["skipped"] += 1
                continue
            odb.dbSBox_create(swires[rail], tech.findLayer("TopMetal1"), *strap, "STRIPE")
            metal["TopMetal1"].add(strap, rail)
            footprints.append(("TopMetal1", strap))
            new_top1[rail].append(strap)
            per_spot.setdefault(spot, [0, 0])[0] += 1
            added["straps"] += 1
            for box in g["rails"]:
                y = (box[1] + box[3]) // 2
                if not (box[0] <= strap[0] and strap[2] <= box[2] and low <= y <= high):
                    continue
                shapes = [shape for via in g["stack"] for shape in via_boxes(via, centre, y)]
                if any(overlaps(shape[1], macro) for shape in shapes for macro in macros):
                    continue
                if any(other != rail for name, box_of in shapes if name in metal
                       for other in metal[name].hits(box_of, int(CLEARANCE_UM * dbu))) or not free_of_cuts(shapes):
                    added["stacks_skipped"] += 1
                    continue
                for via in g["stack"]:
                    place_via(rail, via, centre, y)
                added["stacks"] += 1

    # TOPMETAL2 STRAPS
    for (rail, layer, centre), spans in sorted(planned.items()):
        if layer != "TopMetal2":
            continue
        g = grid[rail]
        for low, high, spot in merged(spans):
            strap = (low, centre - g["width"] // 2, high, centre + g["width"] // 2)
            if metal["TopMetal2"].hits(strap, int(STRAP_CLEARANCE_UM * dbu)):
                added["skipped"] += 1
                continue
            odb.dbSBox_create(swires[rail], tech.findLayer("TopMetal2"), *strap, "STRIPE")
            metal["TopMetal2"].add(strap, rail)
            footprints.append(("TopMetal2", strap))
            per_spot.setdefault(spot, [0, 0])[1] += 1
            added["top_straps"] += 1

    # TOPVIA2
    # Every new strap takes a TopVia2 where it crosses TopMetal1 or TopMetal2 of its own net, with a
    # via of the grid's own for a crossing of that size.
    for rail, net in supply.items():
        g = grid[rail]
        lower = g["own_top"] + new_top1[rail]
        upper = [box for box in stripes(net, "TopMetal2") if box[2] - box[0] > box[3] - box[1]]
        new_set = set(new_top1[rail])
        for bottom in lower:
            for top in upper:
                if bottom not in new_set and top in g["horizontal"]:
                    continue
                crossing = (max(bottom[0], top[0]), max(bottom[1], top[1]), min(bottom[2], top[2]), min(bottom[3], top[3]))
                if crossing[0] >= crossing[2] or crossing[1] >= crossing[3]:
                    continue
                via = g["top_vias"].get((crossing[2] - crossing[0], crossing[3] - crossing[1]))
                if via is None:
                    added["skipped"] += 1
                    continue
                x = (crossing[0] + crossing[2]) // 2
                y = (crossing[1] + crossing[3]) // 2
                if not free_of_cuts(via_boxes(via, x, y)):
                    continue
                place_via(rail, via, x, y)
                added["top_vias"] += 1
    for rail, swire in swires.items():
        if not swire.getWires():
            odb.dbSWire_destroy(swire)

    # SIGNAL WIRES IN THE WAY
    # A signal net with metal or a cut near a new strap or stack is listed, so that the routing step
    # takes its wires away and builds it again around them.
    index = {layer: Index(20 * dbu) for layer in (*STACK_LAYERS, *CUT_LAYERS, "Metal1", "TopMetal1", "TopMetal2")}
    for name, box in footprints:
        if name in index:
            index[name].add(box, None)
    ripped = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box in wire_shapes(wire):
            if layer in index and index[layer].hits(box, int(SIGNAL_CLEARANCE_UM * dbu)):
                ripped.append(net.getName())
                break

    odb.write_db(database, arguments.out)
    Path(arguments.out).with_suffix(".ripped.txt").write_text("\n".join(ripped) + ("\n" if ripped else ""))
    report = [f"{spot}: {counts[0]} TopMetal1 and {counts[1]} TopMetal2 straps" for spot, counts in sorted(per_spot.items())]
    summary = (f"straps {added['straps']} TopMetal1 and {added['top_straps']} TopMetal2, via stacks {added['stacks']}, "
               f"TopVia2 {added['top_vias']}, stacks left out for clearance or cut spacing {added['stacks_skipped']}, "
               f"straps or vias left out {added['skipped']}, signal nets to route again {len(ripped)}")
    Path(arguments.out).with_suffix(".txt").write_text("\n".join(report + [summary]) + "\n")
    print("\n".join(report + [summary]))


main()
