"""Checks the wires that flow/lib/straight_bands.py writes for the small test layout.

Usage: python3 scripts/check_straight_bands.py OUT_TCL CASE_DEF

OUT_TCL is the script's output for tests/cases/straight_bands.def. The check reads every
rewritten net's statements and the case's own wires, and fails (exit 1, a line starting with
FAIL) when:
- a rewritten net's wire no longer joins its west end to its east end;
- two nets' pieces on one M6 track overlap or end less than 0.25 um apart, or two nets' M7
  jogs on one column overlap;
- an M7 jog spans less than two tracks, or one of its ends has no via;
- a clock net was rewritten;
- the crossing with the highest slew (n_hot) has a neighbour on the next track at the block's
  middle, or a crossing of the case is missing from the output.
"""

import re
import sys

LINE_END_GAP = 250
PITCH = 64
CROSSINGS = ["n_straight", "n_swap_a", "n_swap_b", "n_one", "n_left", "n_hot", "n_right"]


def fail(message):
    print("FAIL straight bands: " + message)
    sys.exit(1)


def read_output(path):
    nets = {}
    text = open(path).read()
    for match in re.finditer(r"lappend straight_nets \[list \{(\S+)\} (\S+) \{\n(.*?)\n\}\]", text, re.S):
        statements = []
        for line in match.group(3).splitlines():
            words = re.findall(r"\{[^}]*\}|\S+", line.strip())
            if not words:
                continue
            kind, layer = words[0], words[1]
            points = [tuple(int(v) for v in w.strip("{}").split()) for w in words[2:] if w.startswith("{")]
            via = words[-1] if kind == "via" else None
            statements.append((kind, layer, points, via))
        nets[match.group(1)] = statements
    if "set straight_nets {}" not in text or "set ripped_nets" not in text:
        fail("%s is not an output of the script" % path)
    return nets


def read_case(path):
    """Each net's ends and use in the case DEF."""
    ends = {}
    use = {}
    net = None
    for line in open(path):
        head = re.match(r"\s*- (\S+) \+ USE (\S+)", line)
        if head:
            net = head.group(1)
            use[net] = head.group(2)
            ends[net] = []
        for match in re.finditer(r"M6 \( (\d+) (\d+) \) \( (\d+) \* \)", line):
            ends[net].append((int(match.group(1)), int(match.group(2))))
            ends[net].append((int(match.group(3)), int(match.group(2))))
    return ends, use


def connected(statements, start, end):
    """Whether the net's M6 pieces, M7 jogs and vias join start to end."""
    nodes = []
    for kind, layer, points, via in statements:
        if kind == "path" and len(points) == 2:
            nodes.append((layer, points[0], points[1]))
        elif kind == "via":
            nodes.append(("via", points[0], points[0]))
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def touches(a, b):
        la, a0, a1 = a
        lb, b0, b1 = b
        if la != lb and "via" not in (la, lb):
            return False
        if "via" in (la, lb) and la != lb:
            point = a0 if la == "via" else b0
            other = b if la == "via" else a
            return on_segment(point, other[1], other[2])
        return on_segment(a0, b0, b1) or on_segment(a1, b0, b1) or on_segment(b0, a0, a1) or on_segment(b1, a0, a1)

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if touches(nodes[i], nodes[j]):
                parent[find(i)] = find(j)
    first = [i for i, n in enumerate(nodes) if n[0] == "M6" and on_segment(start, n[1], n[2])]
    last = [i for i, n in enumerate(nodes) if n[0] == "M6" and on_segment(end, n[1], n[2])]
    return any(find(i) == find(j) for i in first for j in last)


def on_segment(p, a, b):
    return min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets = read_output(sys.argv[1])
    ends, use = read_case(sys.argv[2])
    for name in CROSSINGS:
        if name not in nets:
            fail("%s is missing from the output" % name)
    for name in nets:
        if use.get(name) != "SIGNAL":
            fail("%s, a %s net, was rewritten" % (name, use.get(name)))
    tracks = {}
    columns = {}
    for name, statements in nets.items():
        west = min(ends[name])
        east = max(ends[name])
        if not connected(statements, west, east):
            fail("%s no longer joins %s to %s" % (name, west, east))
        vias = {points[0] for kind, layer, points, via in statements if kind == "via"}
        for kind, layer, points, via in statements:
            if kind != "path":
                continue
            (x0, y0), (x1, y1) = points
            if layer == "M6":
                tracks.setdefault(y0, []).append((min(x0, x1), max(x0, x1), name))
            elif layer == "M7":
                if abs(y1 - y0) < 2 * PITCH:
                    fail("%s has a jog of %d nm on M7 at x %d" % (name, abs(y1 - y0), x0))
                if (x0, y0) not in vias or (x1, y1) not in vias:
                    fail("%s has a jog on M7 at x %d without a via at an end" % (name, x0))
                columns.setdefault(x0, []).append((min(y0, y1), max(y0, y1), name))
    for name in [n for n in use if use[n] != "SIGNAL"]:
        for a, b in zip(ends[name][0::2], ends[name][1::2]):
            tracks.setdefault(a[1], []).append((min(a[0], b[0]), max(a[0], b[0]), name))
    for y, spans in tracks.items():
        spans.sort()
        for (a0, b0, n0), (a1, b1, n1) in zip(spans, spans[1:]):
            if n0 != n1 and a1 < b0 + LINE_END_GAP:
                fail("%s and %s meet on the M6 track at y %d" % (n0, n1, y))
    for x, spans in columns.items():
        spans.sort()
        for (a0, b0, n0), (a1, b1, n1) in zip(spans, spans[1:]):
            if n0 != n1 and a1 <= b0 + PITCH:
                fail("%s and %s meet on the M7 column at x %d" % (n0, n1, x))
    hot = [y for y, spans in tracks.items() for a, b, n in spans if n == "n_hot" and a <= 20000 <= b]
    if len(hot) != 1:
        fail("n_hot has no single track at the block's middle")
    for y in (hot[0] - PITCH, hot[0] + PITCH):
        for a, b, n in tracks.get(y, []):
            if a <= 20000 <= b:
                fail("n_hot has %s on the next track at the block's middle" % n)
    print("PASS straight bands: %d nets, every one joined, no two meet, n_hot alone" % len(nets))


if __name__ == "__main__":
    main()
