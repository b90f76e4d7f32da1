# Rect-only patch of a routed database: openroad -python -exit flow/lib/patch_rect.py, with
# BUILD_DIR, PATCH_INPUT and PATCH_OUTPUT (stage names) from make.
#
# The router's patch rectangles (RECT in a net's wire) can stand out of the wide wire they
# sit on by a nanometre or two, where a trunk_rule wire ends at a via and its taper. The
# layer's RECTONLY rule then sees a polygon that is not a rectangle, and detailed routing
# keeps the marker through its last iterations (three "Rect Only" markers on M4 of the
# trunk net clkbuf_trunk_5 on the routed top of 51da0bc). For every "Rect Only" marker of
# the routing stage's report, each patch rectangle of the marked net on the marked layer
# that touches the marker and stands out of one wide wire of that net by at most
# PATCH_LIMIT on one side, and lies inside it on the others, is cut back to that wire.
# Nothing else in the wire changes: it is decoded, and encoded again op for op. A marker
# that no patch rectangle explains stops the stage.
import os
import re
import sys

import odb

PATCH_LIMIT = 2  # database units (nm): the largest overhang that is cut back

build_dir = os.environ["BUILD_DIR"]
source = os.path.join(build_dir, os.environ["PATCH_INPUT"] + ".odb")
target = os.path.join(build_dir, os.environ["PATCH_OUTPUT"] + ".odb")
report = os.path.join(build_dir, "reports", os.environ["PATCH_INPUT"] + "_drc.rpt")

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# markers: (type, net, layer, box in dbu)
markers = []
if os.path.exists(report):
    text = open(report).read()
    pattern = re.compile(
        r"violation type: (.+?)\n\s*srcs: (.*?)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
        r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
    for kind, srcs, x1, y1, x2, y2, layer in pattern.findall(text):
        nets = [s[4:] for s in srcs.split() if s.startswith("net:")]
        box = tuple(int(round(float(v) * dbu)) for v in (x1, y1, x2, y2))
        markers.append((kind.strip(), nets, layer, box))
    if text.count("violation type:") != len(markers):
        sys.exit("patch: %d markers in %s, %d read" % (text.count("violation type:"), report,
                                                      len(markers)))
others = [m for m in markers if m[0] != "Rect Only"]
print("patch: %d router markers, %d of them Rect Only" % (len(markers), len(markers) - len(others)))


def decode(wire):
    """The wire's ops as a list of tuples, with the data of each RECT."""
    ops = []
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ops
        if op == odb.dbWireDecoder.PATH:
            ops.append(["PATH", dec.getLayer(), dec.getWireType()])
        elif op == odb.dbWireDecoder.RULE:
            ops.append(["RULE", dec.getRule()])
        elif op == odb.dbWireDecoder.POINT:
            ops.append(["POINT"] + list(dec.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(["POINT_EXT"] + list(dec.getPoint_ext()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(["TECH_VIA", dec.getTechVia()])
        elif op == odb.dbWireDecoder.RECT:
            index = dec.getJunctionId()
            ops.append(["RECT"] + [wire.getData(index + k) for k in range(4)])
        else:
            sys.exit("patch: wire op %d not handled" % op)


def encode(wire, ops):
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for i, op in enumerate(ops):
        if op[0] == "PATH":
            following = ops[i + 1] if i + 1 < len(ops) else None
            if following is not None and following[0] == "RULE":
                enc.newPath(op[1], op[2], following[1])
            else:
                enc.newPath(op[1], op[2])
        elif op[0] == "RULE":
            pass
        elif op[0] == "POINT":
            enc.addPoint(op[1], op[2])
        elif op[0] == "POINT_EXT":
            enc.addPoint(op[1], op[2], op[3])
        elif op[0] == "TECH_VIA":
            enc.addTechVia(op[1])
        elif op[0] == "RECT":
            enc.addRect(op[1], op[2], op[3], op[4])
    enc.end()


def wide_boxes(ops, layer_name):
    """Boxes of the segments with a layer rule (wide wires) on one layer."""
    boxes = []
    layer = None
    rule = None
    last = None
    for op in ops:
        if op[0] == "PATH":
            layer, rule, last = op[1].getName(), None, None
        elif op[0] == "RULE":
            rule = op[1]
        elif op[0] in ("POINT", "POINT_EXT"):
            point = (op[1], op[2], op[3] if op[0] == "POINT_EXT" else 0)
            if last is not None and layer == layer_name and rule is not None:
                half = rule.getWidth() // 2
                (xa, ya, ea), (xb, yb, eb) = last, point
                if ya == yb:
                    boxes.append((min(xa, xb) - (ea if xa <= xb else eb),
                                  ya - half, max(xa, xb) + (eb if xa <= xb else ea), ya + half))
                elif xa == xb:
                    boxes.append((xa - half, min(ya, yb) - (ea if ya <= yb else eb),
                                  xa + half, max(ya, yb) + (eb if ya <= yb else ea)))
            last = point
    return boxes


def key(op):
    """An op in terms that compare across decodings."""
    if op[0] == "PATH":
        return ("PATH", op[1].getName(), str(op[2]))
    if op[0] == "RULE":
        return ("RULE", op[1].getWidth(), op[1].getLayer().getName())
    if op[0] == "TECH_VIA":
        return ("TECH_VIA", op[1].getName())
    return tuple(op)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


cut = 0
explained = set()
for name in sorted({n for m in markers if m[0] == "Rect Only" for n in m[1]}):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit("patch: marked net %s has no wire" % name)
    wire = net.getWire()
    ops = decode(wire)
    net_markers = [m for m in markers if m[0] == "Rect Only" and name in m[1]]
    point = None
    layer = None
    changed = False
    for op in ops:
        if op[0] == "PATH":
            layer = op[1].getName()
        elif op[0] in ("POINT", "POINT_EXT"):
            point = (op[1], op[2])
        elif op[0] == "RECT":
            rect = [point[0] + op[1], point[1] + op[2], point[0] + op[3], point[1] + op[4]]
            hit = [m for m in net_markers if m[2] == layer and touches(rect, m[3])]
            if not hit:
                continue
            for box in wide_boxes(ops, layer):
                out = [box[0] - rect[0], box[1] - rect[1], rect[2] - box[2], rect[3] - box[3]]
                if sum(1 for o in out if o > 0) == 1 and max(out) <= PATCH_LIMIT:
                    new = [max(rect[0], box[0]), max(rect[1], box[1]),
                           min(rect[2], box[2]), min(rect[3], box[3])]
                    print("patch: %s %s rect (%d %d %d %d) cut to (%d %d %d %d) inside its wire"
                          % (name, layer, *rect, *new))
                    op[1:] = [new[0] - point[0], new[1] - point[1], new[2] - point[0],
                              new[3] - point[1]]
                    explained.update(id(m) for m in hit)
                    changed = True
                    cut += 1
                    break
    if changed:
        encode(wire, ops)
        again = decode(wire)
        if [key(op) for op in again] != [key(op) for op in ops]:
            sys.exit("patch: %s decodes differently after encoding" % name)

left = [m for m in markers if m[0] == "Rect Only" and id(m) not in explained]
if left:
    sys.exit("patch: %d Rect Only markers not explained by a patch rectangle, first %s"
             % (len(left), left[0]))
print("patch: %d patch rectangles cut back; %d other markers left as they were"
      % (cut, len(others)))
odb.write_db(db, target)
