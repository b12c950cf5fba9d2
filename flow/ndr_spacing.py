# ============================================================================
# ndr_spacing.py
# Signal wires closer to a wide non-default-rule wire than the rule's spacing
# ============================================================================
#
# The detailed router keeps a non-default rule's spacing while it routes the
# rule's own net. A net that a later ECO route lays beside such a wire,
# which stays in place, gets only a plain wire's spacing; sign-off holds the
# pair to the LEF's spacing for the wide wire's width and reports a marker
# that the router does not (tile-route-7: three M5 markers beside
# sram_climb_0, with 0 router violations).
#
# Every wire segment of a net on a non-default rule that is wider than its
# layer's minimum width is compared with every other net's wire segments on
# the same layer. A pair counts when the two run side by side (their
# projections overlap along one axis) with a gap under the rule's spacing on
# that layer, or when they overlap. Vias and corner-to-corner pairs are not
# judged.
#
# Usage: openroad -python -exit -no_init flow/ndr_spacing.py DB OUT
# Writes to OUT, one a line, the nets to route again: each net too close,
# then every net on the rule of each wide wire it is close to (an empty file
# when no net is too close). Prints one line for each pair.

import sys

import odb


def segments(wire):
    """Non-via wire shapes of a wire as (layer name, xmin, ymin, xmax, ymax)."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            result.append((shape.layer.getName(), box.xMin(), box.yMin(),
                           box.xMax(), box.yMax()))
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ndr_spacing.py DB OUT")
    database, out = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()

    # The wide segments of every rule net, each with its rule's spacing
    wide = {}
    rule_nets = set()
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        rule_nets.add(net.getName())
        for layer, x0, y0, x1, y1 in segments(net.getWire()):
            tech_layer = tech.findLayer(layer)
            layer_rule = rule.getLayerRule(tech_layer)
            if layer_rule is None:
                continue
            width = min(x1 - x0, y1 - y0)
            if width <= tech_layer.getWidth():
                continue
            wide.setdefault(layer, []).append(
                (net.getName(), x0, y0, x1, y1, layer_rule.getSpacing()))
    if not rule_nets:
        print("ndr_spacing: no net carries a non-default rule")

    close = {}
    pairs = 0
    for net in block.getNets():
        name = net.getName()
        if name in rule_nets or net.getWire() is None or net.isSpecial():
            continue
        for layer, x0, y0, x1, y1 in segments(net.getWire()):
            for other, a0, b0, a1, b1, spacing in wide.get(layer, []):
                dx = max(a0 - x1, x0 - a1, 0)
                dy = max(b0 - y1, y0 - b1, 0)
                if dx > 0 and dy > 0:
                    continue
                if max(dx, dy) < spacing:
                    key = (name, other, layer)
                    if key not in close:
                        close[key] = (max(dx, dy), x0, y0)
                        pairs += 1

    names = sorted({key[0] for key in close})
    rules = {block.findNet(key[1]).getNonDefaultRule().getName() for key in close}
    ruled = sorted(net.getName() for net in block.getNets()
                   if net.getNonDefaultRule() is not None
                   and net.getNonDefaultRule().getName() in rules)
    with open(out, "w") as handle:
        for name in names + ruled:
            handle.write(name + "\n")
    for (name, other, layer), (gap, x, y) in sorted(close.items()):
        print("ndr_spacing: %s %s %.3f um from %s at %.3f %.3f um"
              % (layer, name, gap / dbu, other, x / dbu, y / dbu))
    print("ndr_spacing: %d nets too close to a wide rule wire (%d pairs), %d rule nets,"
          " %d of them on the rules involved" % (len(names), pairs, len(rule_nets), len(ruled)))


main()
