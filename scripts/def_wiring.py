import re

STATUS = re.compile(r"\s*\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b")
INLINE_STATUS = re.compile(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b")
SECTIONS = "VIAS|PINS|BLOCKAGES|SPECIALNETS|NETS|COMPONENTS"


class DefError(Exception):
    pass


class Entry:
    def __init__(self, lines, first):
        self.lines = lines
        self.first = first
        words = lines[0].split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"not a net entry: {lines[0].strip()}")
        self.name = words[1]

    # connection lines and wiring lines
    def split(self):
        for index, line in enumerate(self.lines):
            if STATUS.match(line):
                return self.lines[:index], self.lines[index:]
            if INLINE_STATUS.search(line):
                raise DefError(f"net {self.name}: wiring begins inside a line")
        return self.lines, []


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.readlines()
        self.spans = {}
        for index, line in enumerate(self.lines):
            match = re.match(rf"({SECTIONS}) (\d+) ;", line)
            if match:
                self.spans[match.group(1)] = [index, None, int(match.group(2))]
            match = re.match(rf"END ({SECTIONS})\s*$", line)
            if match:
                if match.group(1) not in self.spans:
                    raise DefError(f"{path}: END {match.group(1)} without its start")
                self.spans[match.group(1)][1] = index
        for name, (start, end, _) in self.spans.items():
            if end is None:
                raise DefError(f"{path}: {name} has no end")
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in self.spans:
                raise DefError(f"{path}: no {name} section")
        self.special = self.entries("SPECIALNETS")
        self.nets = self.entries("NETS")

    def section(self, name):
        start, end, _ = self.spans[name]
        return self.lines[start + 1:end]

    def entries(self, name):
        start, end, count = self.spans[name]
        entries = {}
        index = start + 1
        while index < end:
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    raise DefError(f"{self.path}: the entry at line {first + 1} has no end")
            entry = Entry(self.lines[first:index + 1], first)
            if entry.name in entries:
                raise DefError(f"{self.path}: net {entry.name} twice in {name}")
            entries[entry.name] = entry
            index += 1
        if len(entries) != count:
            raise DefError(f"{self.path}: {name} gives {count} nets and holds {len(entries)}")
        return entries


# One name a line, as the DEF writes it, with escaped brackets; the rest of a line is free.
def read_list(path):
    with open(path) as stream:
        names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


# technology

def read_lef(paths):
    widths = {}
    via_layers = {}
    for path in paths:
        layer = via = None
        routing = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                    routing = False
                elif keyword == "TYPE" and layer is not None and via is None:
                    routing = words[1] == "ROUTING"
                elif keyword == "WIDTH" and layer is not None and via is None and routing:
                    widths.setdefault(layer, round(float(words[1]) * 1000))
                elif keyword == "VIA" and len(words) >= 2 and layer is None:
                    via = words[1]
                    via_layers[via] = []
                elif keyword == "LAYER" and via is not None:
                    via_layers[via].append(words[1])
                elif keyword == "END" and len(words) == 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
    if not widths or not via_layers:
        raise DefError(f"no routing layer or via in {' '.join(paths)}")
    return widths, via_layers


def def_vias(design):
    via_layers = {}
    if "VIAS" not in design.spans:
        return via_layers
    for body in " ".join(design.section("VIAS")).split(";"):
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        layers += [words[at + 1] for at, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")]
        via_layers[words[1]] = layers
    return via_layers


def nondefault_widths(design):
    rules = {}
    inside = False
    rule = None
    for line in design.lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
                rules[rule][words[2]] = int(words[4])
    return rules


# wiring

def parse_point(words, at, previous):
    if words[at] != "(" or ")" not in words[at:]:
        raise DefError(f"expected a point at '{' '.join(words[at:at + 6])}'")
    close = words.index(")", at)
    values = words[at + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(words[at:close + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, close + 1


def segment_box(start, end, width, start_extension, end_extension):
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise DefError(f"diagonal segment {start} {end}")


# The shapes of a regular net: ("rect", layer, box) and ("via", layer, name, point). A segment has
# its rule's width and runs on by half of it past each end unless the point gives an extension.
def regular_shapes(entry, widths, via_layers, rules):
    header, wiring = entry.split()
    header_words = " ".join(header).split()
    rule = None
    if "NONDEFAULTRULE" in header_words:
        rule = rules[header_words[header_words.index("NONDEFAULTRULE") + 1]]
    words = " ".join(wiring).replace(";", " ; ").split()
    shapes = []
    at = 0
    while at < len(words) and words[at] != ";":
        if words[at:at + 2] == ["+", "ROUTED"]:
            at += 2
        elif words[at] == "NEW":
            at += 1
        else:
            raise DefError(f"net {entry.name}: unexpected '{' '.join(words[at:at + 6])}'")
        layer = words[at]
        at += 1
        taper = words[at] == "TAPER"
        if taper:
            at += 1
        if layer not in widths or words[at] != "(":
            raise DefError(f"net {entry.name}: unexpected '{' '.join(words[at - 1:at + 5])}'")
        width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
        point, extension, at = parse_point(words, at, None)
        count = len(shapes)
        while at < len(words) and words[at] not in ("NEW", ";", "+"):
            if words[at] == "(":
                following, next_extension, at = parse_point(words, at, point)
                half = width // 2
                shapes.append(("rect", layer, segment_box(
                    point, following, width,
                    half if extension is None else extension,
                    half if next_extension is None else next_extension)))
                point, extension = following, next_extension
            elif words[at] == "RECT" and words[at + 1] == "(" and words[at + 6] == ")":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
                shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                at += 7
            elif words[at] in via_layers:
                metals = [name for name in via_layers[words[at]] if name in widths]
                if layer not in metals or len(metals) != 2:
                    raise DefError(f"net {entry.name}: via {words[at]} does not join {layer} to one other metal")
                shapes.append(("via", layer, words[at], point))
                layer = metals[1] if metals[0] == layer else metals[0]
                at += 1
            else:
                raise DefError(f"net {entry.name}: unexpected '{' '.join(words[at:at + 6])}'")
        if len(shapes) == count:
            raise DefError(f"net {entry.name}: a wiring element without a shape")
        if at < len(words) and words[at] == "+":
            raise DefError(f"net {entry.name}: attribute after wiring '{' '.join(words[at:at + 4])}'")
    return shapes


# The wiring of a net in elements, each a status word and the words up to the next NEW or status.
def elements(entry):
    _, wiring = entry.split()
    words = " ".join(wiring).replace(";", " ; ").split()
    parts = []
    current = None
    at = 0
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words) and words[at + 1] in (
                "ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
            current = [words[at + 1]]
            parts.append(current)
            at += 2
            if current[0] == "SHIELD":
                current.append(words[at])
                at += 1
            continue
        if word == "NEW":
            current = [parts[-1][0] if parts else "ROUTED"]
            parts.append(current)
            at += 1
            continue
        if word == ";":
            break
        if current is None:
            raise DefError(f"net {entry.name}: wiring word '{word}' outside an element")
        current.append(word)
        at += 1
    return parts
