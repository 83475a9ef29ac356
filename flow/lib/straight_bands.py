"""Straight tracks for the top's crossings over the banks.

The top's wires cross each bank on the horizontal tracks of M6 in the bands that the bank
leaves free. The router braids them there: a crossing changes track many times on short M7
jogs, so that no track is free along a whole bank, and a net routed again with more spacing
braids worse. Over a bank, most of a crossing's slew is its coupling to the wires on the next
tracks, so where those lie matters more than the jogs.

This script lays out again every crossing of each band over each bank, between two cut lines
just inside the bank's edges. A crossing keeps its wire outside the cut lines and the track on
which it meets each cut line. Between them it runs on one middle track, with its jogs in two
zones near the cut lines. The middle tracks keep the order of the tracks at the east cut and
are chosen by dynamic programming over the band's tracks: a neighbour on the next track costs
a crossing in proportion to its slew with its drivers as now, and a second neighbour twenty
times as much, so that a full band pairs its crossings up instead of packing them. A move of
a single track would put the two vias of its jog too close, so it steps through a free track;
so does one crossing of each cycle of crossings that wait on each other's tracks near a cut.

A net with a short run in a band that would meet the new wires is left to the router (at most
MAX_RIPPED in a band). A band that cannot be laid out in this way is left as it is, with the
reason printed. Every new piece is checked against the others and against the wires that
stay before a band is taken.

Reads a routed DEF, the bank's abstract (for the bands) and a file of net names with their
slews in ps. Writes a Tcl file that lists, for each changed net, its whole wire as statements
for the layout database's wire encoder, and the nets left to the router; prints one line for
each band.

Usage: python3 straight_bands.py DEF BLOCK_LEF BLOCK_MASTER SLEWS OUT_TCL
"""

import re
import sys
from collections import defaultdict

LAYER = "M6"        # horizontal layer of the crossings
JOG = "M7"          # vertical layer of the jogs
VIA = "VIA67"
PITCH = 64          # track pitch of both layers, database units
HALF = 16           # half a wire width
CUT_IN = 1500       # cut lines this far inside the bank's edges
ZONE_IN = 400       # first jog column this far inside a cut line
COLUMN = 128        # one jog column every two tracks of the jog layer
JOG_TRACK0 = 16     # first track of the jog layer
LINE_END_GAP = 250  # least gap between two wires that end on one track
SIDE_GAP = 100      # least gap from a jog to another shape of the jog layer, beyond both widths
EDGE_CLEAR = 128    # least distance of a middle track or a step from a band's edge
MAX_RIPPED = 4      # nets in a band left to the router, at most
JOG_COST = 20       # cost of a jog in the dynamic programme
STEP_COSTS = (500, 2000, 8000, 30000, 1e6)  # cost of a step, raised in turn until the steps fit
WEIGHT_FROM = 40.0  # slew (ps) above which a neighbour on the next track costs
ONE_NEIGHBOUR = 20.0    # cost of one neighbour, for each ps of slew over WEIGHT_FROM
TWO_NEIGHBOURS = 400.0  # cost of two neighbours, for each ps of slew over WEIGHT_FROM


class Statement:
    """One routing statement of a net: a path, a via or a patch at a point."""

    def __init__(self, layer, points, via=None, rect=None):
        self.layer = layer
        self.points = points    # list of (x, y, ext or None)
        self.via = via
        self.rect = rect

    def box(self):
        xs = [p[0] for p in self.points]
        ys = [p[1] for p in self.points]
        return min(xs), min(ys), max(xs), max(ys)


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def parse_statement(text):
    """A ROUTED or NEW statement, without its keyword."""
    parts = tokens(text)
    layer = parts[0]
    points = []
    via = None
    rect = None
    i = 1
    last = None
    while i < len(parts):
        token = parts[i]
        if token == "(":
            j = parts.index(")", i)
            values = parts[i + 1:j]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            last = (x, y, ext)
            points.append(last)
            i = j + 1
        elif token == "RECT":
            j = parts.index(")", i + 2)
            rect = tuple(int(v) for v in parts[i + 2:j])
            i = j + 1
        elif token == "TAPER":
            # The default width on a net with a rule of its own; nets that this script
            # rewrites have none.
            i += 1
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            raise ValueError("unsupported routing statement: " + text)
        else:
            via = token
            i += 1
    return Statement(layer, points, via, rect)


def read_def(path):
    """Regular nets with their routing statements and their use, and special wires."""
    nets = {}
    use = {}
    special = []
    section = None
    net = None
    units = 1000
    pending = ""
    components = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "C"
                continue
            if line.startswith("SPECIALNETS"):
                section = "S"
                continue
            if line.startswith("NETS"):
                section = "N"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "C":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue
            if section not in ("S", "N"):
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
                if section == "N":
                    nets[net] = []
                    use[net] = "SIGNAL"
            if "+ USE" in line:
                use_match = re.search(r"\+ USE (\S+)", line)
                if section == "N" and use_match:
                    use[net] = use_match.group(1)
            if section == "S":
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(.*?)\s*;?\s*$", line)
                if match:
                    special.append((net, match.group(1)))
                continue
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(.*?)(?=\s+NEW\s|\s+\+|\s*;|$)", line):
                body = match.group(1).strip()
                if body:
                    nets[net].append(parse_statement(body))
    return units, components, nets, use, special


def special_shapes(special, layer):
    """Boxes of the special wires on a layer, from paths of a given width."""
    boxes = []
    path = re.compile(r"^(\S+) (\d+) (?:\+ SHAPE \S+ )?(?:\+ MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    for _net, body in special:
        match = path.match(body)
        if not match or match.group(1) != layer:
            continue
        width = int(match.group(2))
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        half = width // 2
        boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def block_bands(lef, master, layer):
    """Free intervals of a layer across the block, in the block's own units of microns."""
    size = None
    blocked = []
    in_macro = False
    current = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == master
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                current = words[1]
            elif words[0] == "RECT" and current == layer:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                blocked.append((y0, y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                break
    if size is None:
        sys.exit("straight_bands: no macro %s in %s" % (master, lef))
    blocked.sort()
    bands = []
    top = 0.0
    for y0, y1 in blocked:
        if y0 > top + 1.0:
            bands.append((top, y0))
        top = max(top, y1)
    if size[1] > top + 1.0:
        bands.append((top, size[1]))
    return size, bands


def segment_of(statement):
    """A path statement with two points as (x0, y0, x1, y1), ordered."""
    (x0, y0, _), (x1, y1, _) = statement.points[0], statement.points[-1]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


class Crossing:
    """A net that crosses a band from one cut line to the other."""

    def __init__(self, name):
        self.name = name
        self.keep = []       # statements that stay
        self.west = None     # (x of the west end of the piece that meets the west cut, track)
        self.east = None     # (x of the east end of the piece that meets the east cut, track)
        self.track = None    # middle track
        self.pieces = []     # new pieces of M6 as (track, x0, x1)
        self.jogs = []       # new jogs on M7 as (x, from track, to track)
        self.kind = None


def classify(name, statements, xw, xe, y0, y1):
    """A crossing of the band, or the reason why the net is not one (None if it is elsewhere)."""
    crossing = Crossing(name)
    west_pieces = []
    east_pieces = []
    touches = False
    for s in statements:
        bx0, by0, bx1, by1 = s.box()
        if bx1 <= xw or bx0 >= xe:
            crossing.keep.append(s)
            continue
        if by1 < y0 or by0 > y1:
            # a wire of the net in another band
            crossing.keep.append(s)
            continue
        touches = True
        if s.layer == LAYER and s.via is None and s.rect is None and len(s.points) == 2 and by0 == by1:
            if bx0 < xw < bx1 and bx0 < xe < bx1:
                west_pieces.append(s)
                east_pieces.append(s)
            elif bx0 < xw < bx1:
                west_pieces.append(s)
            elif bx0 < xe < bx1:
                east_pieces.append(s)
            continue
        allowed = s.layer in (LAYER, JOG) and s.via in (None, VIA)
        if allowed and xw < bx0 and bx1 < xe and y0 <= by0 and by1 <= y1:
            continue
        return "has other shapes between the cuts"
    if not touches:
        return None
    if len(west_pieces) != 1 or len(east_pieces) != 1:
        return "meets a cut line %d and %d times" % (len(west_pieces), len(east_pieces))
    w = west_pieces[0]
    e = east_pieces[0]
    wx0, wy, _wx1, _ = segment_of(w)
    _ex0, ey, ex1, _ = segment_of(e)
    crossing.west = (wx0, wy)
    crossing.east = (ex1, ey)
    return crossing


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, lef, master, seeds_path, out_path = sys.argv[1:6]
    units, components, nets, use, special = read_def(def_path)
    seeds = {}
    with open(seeds_path) as stream:
        for line in stream:
            words = line.split()
            if words:
                if len(words) != 2:
                    sys.exit("straight_bands: cannot read the slew line: " + line.strip())
                seeds[words[0]] = float(words[1])
    size, local_bands = block_bands(lef, master, LAYER)
    jog_obstacles_special = special_shapes(special, JOG)
    layer_obstacles_special = special_shapes(special, LAYER)
    banks = sorted((v[1], v[2], k) for k, v in components.items() if v[0] == master)
    if not banks:
        sys.exit("straight_bands: no instance of %s in the DEF" % master)
    changed = {}
    report = []
    all_ripped = set()
    for bx, by, bank in banks:
        if components[bank][3] != "N":
            sys.exit("straight_bands: %s is not in orientation N" % bank)
        xw = bx + CUT_IN
        xe = bx + int(size[0] * units) - CUT_IN
        for lo, hi in local_bands:
            y0 = by + int(round(lo * units))
            y1 = by + int(round(hi * units))
            result = plan_band(nets, use, seeds, bank, xw, xe, y0, y1,
                               jog_obstacles_special, layer_obstacles_special)
            report.append(result[0])
            all_ripped.update(result[2])
            for crossing in result[1]:
                nets[crossing.name] = crossing.keep + new_statements(crossing)
                changed[crossing.name] = crossing.kind
    with open(out_path, "w") as out:
        out.write("# Generated by flow/lib/straight_bands.py from %s; do not edit.\n" % def_path)
        out.write("set straight_nets {}\n")
        for name in sorted(changed):
            write_net(out, name, changed[name], nets[name])
        out.write("set ripped_nets {%s}\n" % " ".join("{%s}" % name for name in sorted(all_ripped)))
    for line in report:
        print(line)
    print("straight_bands: %d nets laid out again, %d left to the router" % (len(changed), len(all_ripped)))


def plan_band(nets, use, seeds, bank, xw, xe, y0, y1, jog_special, layer_special):
    """A band laid out again, with the nets whose short runs in the band would meet the new
    wires left to the router; or the band as it is, with the reason."""
    ripped = set()
    for _attempt in range(MAX_RIPPED + 1):
        result = plan_band_once(nets, use, seeds, bank, xw, xe, y0, y1, jog_special, layer_special, ripped)
        blocker = result[2]
        if blocker is None or blocker in ripped or use.get(blocker) != "SIGNAL" or len(ripped) >= MAX_RIPPED:
            if blocker is not None:
                return result[0], [], set()
            return result[0] + (", %d nets left to the router" % len(ripped) if ripped else ""), result[1], ripped
        ripped.add(blocker)
    return result[0], [], set()


def plan_band_once(nets, use, seeds, bank, xw, xe, y0, y1, jog_special, layer_special, ripped):
    label = "%s band %.2f-%.2f um" % (bank, y0 / 1000.0, y1 / 1000.0)
    crossings = []
    others = []
    for name, statements in nets.items():
        result = classify(name, statements, xw, xe, y0, y1)
        if result is None:
            continue
        if name in ripped:
            continue
        if isinstance(result, str) or use.get(name) != "SIGNAL":
            others.append(name)
            continue
        crossings.append(result)
    if not crossings:
        return "%s: no crossings" % label, [], None
    # Shapes that stay between the cuts
    fixed_layer = defaultdict(list)   # track y -> list of (x0, x1)
    fixed_owner = {}
    fixed_jog = []                    # boxes on the jog layer
    for name in others:
        for s in nets[name]:
            bx0, by0, bx1, by1 = s.box()
            if bx1 <= xw or bx0 >= xe or by1 < y0 - 200 or by0 > y1 + 200:
                continue
            if s.layer == LAYER or s.via == VIA:
                if by1 != by0:
                    return "%s: left as it is, %s runs across tracks between the cuts" % (label, name), [], None
                fixed_layer[by0].append((bx0 - 100, bx1 + 100))
                fixed_owner[(by0, bx0 - 100)] = name
            if s.layer == JOG or s.via == VIA:
                fixed_jog.append((bx0 - HALF, by0 - HALF, bx1 + HALF, by1 + HALF))
    for box in jog_special:
        if box[2] > xw and box[0] < xe and box[3] > y0 and box[1] < y1:
            fixed_jog.append(box)
    for box in layer_special:
        if box[2] > xw and box[0] < xe and box[3] > y0 and box[1] < y1:
            return "%s: left as it is, a special wire lies in the band" % label, [], None
    ends = [c.west[1] for c in crossings] + [c.east[1] for c in crossings]
    if any((t - 16) % PITCH for t in ends):
        return "%s: left as it is, a crossing meets a cut off the track grid" % label, [], None
    if len({c.west[1] for c in crossings}) != len(crossings) or len({c.east[1] for c in crossings}) != len(crossings):
        return "%s: left as it is, two crossings share a track at a cut" % label, [], None
    # Tracks of the band; those near its edges and those with wires that stay are blocked.
    lowest = 16 + ((y0 + PITCH - 16 + PITCH - 1) // PITCH) * PITCH
    highest = 16 + ((y1 - PITCH - 16) // PITCH) * PITCH
    lowest = min(lowest, min(ends))
    highest = max(highest, max(ends))

    # Middle tracks, in the order of the tracks at the east cut, so that the jogs near the east
    # cut never wait on each other in a cycle
    by_east = sorted(crossings, key=lambda c: c.east[1])
    tracks = list(range(lowest, highest + 1, PITCH))
    # A long run on a track next to the block's own shapes is too close to them: middle tracks
    # and steps keep two tracks clear of the band's edges.
    blocked = [t in fixed_layer or t < y0 + EDGE_CLEAR or t > y1 - EDGE_CLEAR for t in tracks]

    def penalties(c):
        """What one and two neighbours on the next tracks cost this crossing, from its slew in
        ps with its drivers as now. Two cost far more than one, so that the crossings of a full
        band pair up rather than pack."""
        over = max(0.0, seeds.get(c.name, 0.0) - WEIGHT_FROM)
        return (0.0, over * ONE_NEIGHBOUR, over * TWO_NEIGHBOURS)

    def assign(step_cost):
        """Middle tracks in the order of the east tracks, by dynamic programming over the track
        and whether the crossing below is on the next track: each crossing one track, few jogs
        and steps, and few neighbours on the next tracks."""
        count = len(by_east)
        size = len(tracks)
        infinite = float("inf")
        cost_of = [penalties(c) for c in by_east]
        cost = []
        for k, c in enumerate(by_east):
            east = (c.east[1] - lowest) // PITCH
            west = (c.west[1] - lowest) // PITCH
            row = []
            for t in range(size):
                if blocked[t]:
                    row.append(infinite)
                else:
                    # a move of a single track takes a step through a free track
                    steps = (abs(t - east) == 1) + (abs(t - west) == 1)
                    row.append((t != east) * JOG_COST + (t != west) * JOG_COST + steps * step_cost
                               + abs(t - east) + abs(t - west))
            cost.append(row)
        # best[k][a][t]: crossing k on track t, with (a = 1) or without a neighbour below
        best = [[cost[0][:], [infinite] * size]]
        choice = [[[None] * size, [None] * size]]
        for k in range(1, count):
            low, high = best[-1]
            below = cost_of[k - 1]
            apart = [infinite] * size
            apart_pick = [None] * size
            close = [infinite] * size
            close_pick = [None] * size
            run_value = infinite
            run_pick = None
            for t in range(size):
                u = t - 2
                if u >= 0:
                    for a, table in ((0, low), (1, high)):
                        value = table[u] + below[a]
                        if value < run_value:
                            run_value = value
                            run_pick = (u, a)
                if cost[k][t] == infinite:
                    continue
                if run_pick is not None:
                    apart[t] = run_value + cost[k][t]
                    apart_pick[t] = run_pick
                if t >= 1:
                    for a, table in ((0, low), (1, high)):
                        value = table[t - 1] + below[a + 1] + cost[k][t]
                        if value < close[t]:
                            close[t] = value
                            close_pick[t] = (t - 1, a)
            best.append([apart, close])
            choice.append([apart_pick, close_pick])
        last_cost = cost_of[-1]
        end = min(((best[-1][a][t] + last_cost[a], t, a) for t in range(size) for a in (0, 1)))
        if end[0] == infinite:
            return None
        middle = {}
        _value, t, a = end
        for k in range(count - 1, -1, -1):
            middle[by_east[k].name] = tracks[t]
            if k > 0:
                t, a = choice[k][a][t]
        return middle

    # Each step takes a free track of its zone, so the cost of a step rises until the steps
    # fit the free tracks.
    for step_cost in STEP_COSTS:
        middle = assign(step_cost)
        if middle is None:
            return "%s: left as it is, more crossings than tracks" % label, [], None
        placed = set(middle.values())
        free_west = sum(1 for t in tracks if t not in placed and t not in {c.west[1] for c in crossings})
        free_east = sum(1 for t in tracks if t not in placed and t not in {c.east[1] for c in crossings})
        steps_west = sum(1 for c in crossings if abs(middle[c.name] - c.west[1]) == PITCH)
        steps_east = sum(1 for c in crossings if abs(middle[c.name] - c.east[1]) == PITCH)
        if steps_west <= free_west // 2 and steps_east <= free_east // 2:
            break
    for c in crossings:
        c.track = middle[c.name]
    taken = set(middle.values())
    if len(taken) != len(crossings):
        return "%s: left as it is, two crossings on one middle track" % label, [], None

    # Jogs near each cut. Near the west cut each crossing moves from its west track to its
    # middle track, near the east cut from its middle track to its east track.
    def column_free(x, ya, yb):
        lo, hi = min(ya, yb) - HALF - 60, max(ya, yb) + HALF + 60
        for bx0, by0, bx1, by1 in fixed_jog:
            if bx1 + SIDE_GAP + HALF > x and bx0 - SIDE_GAP - HALF < x and by1 > lo and by0 < hi:
                return False
        return True

    west_moves = {c.name: (c.west[1], c.track) for c in crossings if c.west[1] != c.track}
    east_moves = {c.name: (c.track, c.east[1]) for c in crossings if c.track != c.east[1]}
    west_busy = {c.west[1] for c in crossings} | taken
    east_busy = {c.east[1] for c in crossings} | taken
    clear = {t for t, b in zip(tracks, blocked) if not b}
    west_free = [t for t in tracks if t not in west_busy and t in clear]
    east_free = [t for t in tracks if t not in east_busy and t in clear]
    first_west = JOG_TRACK0 + ((xw + ZONE_IN - JOG_TRACK0 + COLUMN - 1) // COLUMN) * COLUMN
    west = schedule(west_moves, west_free, first_west, column_free)
    if isinstance(west, str):
        return "%s: left as it is, near the west cut %s" % (label, west), [], None
    west_jogs, west_end, west_steps, west_broken = west
    # The east zone ends short of the east cut; its start is found from its length.
    last_east = JOG_TRACK0 + ((xe - ZONE_IN - JOG_TRACK0) // COLUMN) * COLUMN
    start = last_east - 3 * COLUMN * len(east_moves)
    for _attempt in range(20):
        start = max(start, west_end + 2 * COLUMN)
        east = schedule(east_moves, east_free, start, column_free)
        if isinstance(east, str):
            return "%s: left as it is, near the east cut %s" % (label, east), [], None
        if east[1] - COLUMN <= last_east:
            break
        start -= east[1] - COLUMN - last_east
    else:
        return "%s: left as it is, the jogs near the east cut do not fit" % label, [], None
    east_jogs, east_end, east_steps, east_broken = east
    if east_end - COLUMN > last_east or start < west_end + 2 * COLUMN:
        return "%s: left as it is, the jogs near the cuts do not fit" % label, [], None
    legs = {}
    jogs = {}
    for c in crossings:
        legs[c.name] = [[c.west[1], c.west[0]]]
        jogs[c.name] = []
        for x, ya, yb in west_jogs.get(c.name, []) + east_jogs.get(c.name, []):
            jogs[c.name].append((x, ya, yb))
            legs[c.name].append([yb, x])
    broken = west_broken + east_broken
    # Horizontal pieces, checked against each other and the wires that stay
    pieces = defaultdict(list)
    for c in crossings:
        track_legs = legs[c.name]
        c.pieces = []
        for k, (track, start) in enumerate(track_legs):
            end = track_legs[k + 1][1] if k + 1 < len(track_legs) else c.east[0]
            if end > start:
                c.pieces.append((track, start, end))
                pieces[track].append((start, end, c.name))
        c.jogs = jogs[c.name]
        c.kind = "straight" if not c.jogs else "jogs%d" % len(c.jogs)
        if c.pieces[-1][0] != c.east[1] or c.pieces[0][0] != c.west[1]:
            return "%s: left as it is, %s does not end on its tracks" % (label, c.name), [], None
    for y, spans in pieces.items():
        spans.sort()
        for (a0, b0, n0), (a1, b1, n1) in zip(spans, spans[1:]):
            if a1 < b0 + LINE_END_GAP:
                return "%s: left as it is, %s and %s would meet on track %.3f" % (label, n0, n1, y / 1000.0), [], None
        for a, b, n in spans:
            for f0, f1 in fixed_layer.get(y, []):
                if f0 < b + LINE_END_GAP and f1 > a - LINE_END_GAP:
                    owner = fixed_owner.get((y, f0))
                    return "%s: left as it is, %s would meet a wire of %s that stays" % (label, n, owner), [], owner
    straight = sum(1 for c in crossings if not c.jogs)
    hot = [c for c in crossings if penalties(c)[1] > 0]
    taken = {c.track for c in crossings}
    alone = [c for c in hot if c.track - PITCH not in taken and c.track + PITCH not in taken]
    both = [c for c in hot if c.track - PITCH in taken and c.track + PITCH in taken]
    return ("%s: %d crossings, %d straight, %d jogs (%d steps), %d cycles broken; of %d crossings over %.0f ps %d have both neighbour tracks free and %d neither"
            % (label, len(crossings), straight, sum(len(c.jogs) for c in crossings), west_steps + east_steps,
               broken, len(hot), WEIGHT_FROM, len(alone), len(both))), crossings, None


def schedule(moves, free, first, column_free):
    """Columns of the jogs in one zone, for crossings that move from one track to another.

    moves maps a crossing to its (from, to) tracks; each from track and each to track is one
    crossing's. A crossing arrives on its to track only two columns after the crossing that
    leaves that track has left it. A move of a single track, whose two vias would be too close,
    and one crossing in each cycle of waits, first step onto a free track of the zone and move
    on from there. Returns the jogs of each crossing as (x, from, to), the first column past the
    zone, and the counts of steps and broken cycles, or the reason why they do not fit."""
    leaving = {src: name for name, (src, _dst) in moves.items()}
    wait = {}
    for name, (_src, dst) in moves.items():
        other = leaving.get(dst)
        if other is not None and other != name:
            wait[name] = other
    free = list(free)
    jogs = defaultdict(list)
    left = {}          # column at which a crossing left its from track
    position = {name: moves[name][0] for name in moves}
    x = first
    steps = 0
    broken = 0

    def place(name, target, after_column):
        nonlocal x
        column = max(x, after_column + 2 * COLUMN) if after_column is not None else x
        while not column_free(column, position[name], target):
            column += COLUMN
        jogs[name].append((column, position[name], target))
        left.setdefault(name, column)
        position[name] = target
        x = column + COLUMN

    def step(name):
        src, dst = moves[name]
        choices = [t for t in free if abs(t - src) > PITCH and abs(t - dst) > PITCH]
        if not choices:
            return False
        track = min(choices, key=lambda t: abs(t - src) + abs(t - dst))
        free.remove(track)
        place(name, track, None)
        return True

    for name in sorted(moves):
        src, dst = moves[name]
        if abs(src - dst) == PITCH:
            if not step(name):
                return "no free track for a step of one track"
            steps += 1
    remaining = set(moves)
    while remaining:
        ready = sorted(n for n in remaining if n not in wait or wait[n] in left)
        if not ready:
            victim = min(remaining)
            if victim in left or not step(victim):
                return "no free track to break a cycle of waits"
            broken += 1
            continue
        for name in ready:
            remaining.discard(name)
            after_column = left.get(wait[name]) if name in wait else None
            place(name, moves[name][1], after_column)
    return jogs, x, steps, broken


def new_statements(c):
    """The new statements of a crossing between its ends."""
    statements = []
    for y, a, b in c.pieces:
        statements.append(Statement(LAYER, [(a, y, None), (b, y, None)]))
    for x, ya, yb in c.jogs:
        statements.append(Statement(JOG, [(x, ya, None), (x, yb, None)]))
        statements.append(Statement(LAYER, [(x, ya, None)], via=VIA))
        statements.append(Statement(LAYER, [(x, yb, None)], via=VIA))
    return statements


def write_net(out, name, kind, statements):
    """Tcl that rewrites one net's wire from its statements."""
    lines = [encode(s) for s in statements]
    out.write("lappend straight_nets [list {%s} %s {\n    %s\n}]\n" % (name, kind, "\n    ".join(lines)))


def encode(s):
    def point(p):
        return "{%d %d}" % (p[0], p[1]) if p[2] is None else "{%d %d %d}" % p
    if s.rect is not None:
        return "rect %s %s {%s}" % (s.layer, point(s.points[0]), " ".join(str(v) for v in s.rect))
    if s.via is not None and len(s.points) == 1:
        return "via %s %s %s" % (s.layer, point(s.points[0]), s.via)
    if s.via is not None:
        return "path %s %s via %s" % (s.layer, " ".join(point(p) for p in s.points), s.via)
    return "path %s %s" % (s.layer, " ".join(point(p) for p in s.points))


if __name__ == "__main__":
    main()
