"""Bind a change mapped onto spare masters to the free spares of a routed layout.

usage: meco_plan.py DELTA.v BASE.def CELLS.lef EDITS BINDINGS [SHUT_IN]

DELTA.v is the change as a netlist of spare masters whose ports stand for nets of the layout
(PORTS). A buffer from rdata_next[i] to rdata_patched[i] only passes a bit through, and that bit
keeps its net. The edits, one a line, for the layout stage:
    free INST                     clear dont_touch on a bound spare
    net NAME                      create a net
    disconnect INST PIN           take a pin off its net (a spare's tie, a register's input)
    connect INST PIN NET
    rename NET NAME
SHUT_IN names spares, one a line, whose pins an earlier trial's router could not reach, and
which are passed over. BINDINGS lists each bound spare with its master, pool and the distance to the farthest pin on the
net that it drives (for a clock gate, to its enable's driver), in um.
"""

import re
import sys

FLOP = "sg13g2_dfrbpq_1"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
BUFFER = "sg13g2_buf_2"
FANOUT_LIMIT = 8
REGISTER_REACH_UM = 150
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}

# ports of the change and the layout's nets that they stand for
# Q: the register's output net. D: the net at the register's input, which the change reads.
# out: the register's input moves to the change's output. reset: the reset nets of these registers.
PORTS = {
    "handed": ("Q", r"u_frame_status\.handed\$"),
    "handed_first": ("Q", r"u_frame_status\.handed_first\$"),
    "active_count[]": ("Q", r"u_frame_status\.active_count\[{}\]\$"),
    "frame_count[]": ("Q", r"u_frame_status\.frame_count\[{}\]\$"),
    "read_strobe": ("Q", r"u_regs\.read_strobe\$"),
    "access_addr[]": ("Q", r"u_regs\.access_addr\[{}\]\$"),
    "rdata_next[]": ("D", r"u_regs\.core_rdata\[{}\]\$"),
    "rdata_patched[]": ("out", r"u_regs\.core_rdata\[{}\]\$"),
    "rst_n": ("reset", r"u_frame_status\..*\$_DFF"),
}
UNBOUND = {"clk", "scan_en"}
REGISTER_PREFIX = "u_frame_status."


def fail(text):
    print(f"FAIL meco-plan: {text}")
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def plain(name):
    """A DEF name without its escapes, for matching."""
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """A name as the layout's DEF writes it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_sizes(lef):
    sizes = {}
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2)
    nets = {}
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1)
        body = match.group(2).split("+")[0]
        nets[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        for inst, pin in nets[name]:
            pins[(inst, pin)] = name
    return cells, nets, pins


def read_delta(path):
    text = open(path).read()
    ports = []
    for body in re.findall(r"^\s*(?:input|output)\s+([^;]+);", text, re.M):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body.strip())
        if match:
            ports += [f"{match.group(3)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(1)) + 1)]
        else:
            ports.append(body.strip())
    cells = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        connections = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body) if net}
        cells[name] = (master, connections)
    # a pin that the change ties stays on the spare's own tie of the same value
    ties = {}
    for name, (master, connections) in list(cells.items()):
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            ties[connections.get("L_HI", connections.get("L_LO"))] = master
            del cells[name]
    kept = set()
    for name, (master, connections) in list(cells.items()):
        out = re.fullmatch(r"rdata_patched\[(\d+)\]", connections.get("X", ""))
        if master.startswith("sg13g2_buf_") and out and connections.get("A") == f"rdata_next[{out.group(1)}]":
            kept.add(out.group(1))
            del cells[name]
    ports = [p for p in ports if not re.fullmatch(r"rdata_(next|patched)\[(" + "|".join(kept or ["x"]) + r")\]", p)]
    return ports, cells, ties


def rule_of(port):
    if port in PORTS:
        return PORTS[port], ""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if match and f"{match.group(1)}[]" in PORTS:
        kind, pattern = PORTS[f"{match.group(1)}[]"]
        return (kind, pattern.format(match.group(2))), match.group(2)
    return None, None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    delta_path, def_path, lef_path, edits_path, bindings_path = sys.argv[1:6]
    shut_in = set(open(sys.argv[6]).read().split()) if len(sys.argv) > 6 else set()
    cells, nets, pins = read_def(def_path, read_sizes(lef_path))
    ports, change, ties = read_delta(delta_path)

    def at(inst):
        return cells[inst][1:]

    def register(pattern):
        found = [name for name in cells if re.search(pattern, plain(name))]
        if len(found) != 1:
            fail(f"{pattern} matches {len(found)} cells of the layout")
        return found[0]

    # layout nets of the ports
    layout = {}
    moved = {}
    reset_nets = []
    for port in ports:
        if port in UNBOUND:
            continue
        rule, _ = rule_of(port)
        if rule is None:
            fail(f"port {port} of the change stands for no net of the layout")
        kind, pattern = rule
        if kind == "reset":
            reset_nets = sorted({pins[(n, "RESET_B")] for n in cells if re.search(pattern, plain(n)) and (n, "RESET_B") in pins})
            if not reset_nets:
                fail(f"no reset net for {port}")
        elif kind == "Q":
            layout[port] = pins[(register(pattern), "Q")]
        elif kind == "D":
            layout[port] = pins[(register(pattern), "D")]
        else:
            moved[port] = register(pattern)

    # free spares, the flops behind each spare gate and each spare input's tie net
    spares = {name: value[0] for name, value in cells.items() if name.startswith("spare_")}
    if not spares:
        fail("the layout has no spare cells")
    # the tree may put buffers between a spare gate and its flops
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)

    def clock_gate(flop):
        net = pins.get((flop, "CLK"))
        for _ in range(20):
            inst, pin = driver.get(net, (None, None))
            if pin == "GCLK":
                return inst
            if inst is None or not re.match(r"sg13g2_(buf|inv)_", cells[inst][0]):
                return None
            net = pins.get((inst, "A"))
        return None

    behind = {}
    for name, master in spares.items():
        if master == SPARE_FLOP:
            gate = clock_gate(name)
            if gate is None or not gate.startswith("spare_"):
                fail(f"spare flop {name} is not behind a spare clock gate")
            behind.setdefault(gate, []).append(name)
    tied = {}
    for net, connections in nets.items():
        drivers = [cells[inst][0] for inst, pin in connections if pin in ("L_HI", "L_LO")]
        if drivers:
            for inst, pin in connections:
                if inst in spares and pin not in ("L_HI", "L_LO"):
                    tied[(inst, pin)] = drivers[0]

    def pool(name):
        return "register" if name.startswith("spare_register") else "cluster"

    # target position of each change cell: its layout pins, then its neighbours in the change
    users = {}
    for cell, (master, connections) in change.items():
        for pin, net in connections.items():
            users.setdefault(net, []).append(cell)

    def anchors(net):
        if net in layout:
            return [at(i) for i, _ in nets[layout[net]] if i in cells]
        if net in moved:
            return [at(moved[net])]
        if net == "rst_n":
            return [at(i) for n in reset_nets for i, _ in nets[n] if i in cells]
        return []

    target = {}
    for _ in range(30):
        for cell, (master, connections) in change.items():
            points = []
            for pin, net in connections.items():
                if net in UNBOUND or (master == FLOP and pin == "CLK"):
                    continue
                points += anchors(net)
                points += [target[other] for other in users.get(net, []) if other != cell and other in target]
            if points:
                target[cell] = centre(points)
    for cell in change:
        if cell not in target:
            fail(f"change cell {cell} has no position")

    # binding: the clock gate with its flops, then mux2, then the rest, register pool first
    bound = {}
    used = set(shut_in)
    for gate in [c for c, (m, _) in change.items() if m == GATE]:
        flops = [c for c, (m, conn) in change.items() if m == FLOP and conn.get("CLK") == change[gate][1]["GCLK"]]
        gates = sorted((g for g in behind if g not in used), key=lambda g: (pool(g) != "register", distance(at(g), target[gate])))
        chosen, free_flops = [], []
        for spare_gate in gates:
            if len(free_flops) >= len(flops):
                break
            chosen.append(spare_gate)
            free_flops += behind[spare_gate]
        if len(free_flops) < len(flops):
            fail(f"too few spare flops behind spare gates for {gate}")
        bound[gate] = chosen
        used.update(chosen)
        for flop in sorted(flops, key=lambda f: target[f]):
            best = min(free_flops, key=lambda s: distance(at(s), target[flop]))
            free_flops.remove(best)
            bound[flop] = [best]
            used.add(best)

    def nearest(master, point, register_first):
        free = [s for s, m in spares.items() if m == master and s not in used]
        if not free:
            fail(f"no free spare {master}")
        near_register = [s for s in free if pool(s) == "register" and distance(at(s), point) <= REGISTER_REACH_UM]
        best = min(near_register if register_first and near_register else free, key=lambda s: distance(at(s), point))
        used.add(best)
        return best

    for cell in sorted((c for c in change if c not in bound), key=lambda c: (change[c][0] != "sg13g2_mux2_1", c)):
        bound[cell] = [nearest(SPARE_FLOP if change[cell][0] == FLOP else change[cell][0], target[cell], True)]

    # loads of each net of the change, on the bound spares and the moved register inputs
    loads = {}
    for cell, (master, connections) in change.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or net in UNBOUND or net in ties or (master == FLOP and pin == "CLK") or (master == GATE and pin in ("CLK", "SCE")):
                continue
            for spare in bound[cell]:
                loads.setdefault(net, []).append((spare, pin))
    for port, reg in moved.items():
        loads.setdefault(port, []).append((reg, "D"))

    # fanout repair with spare buffers: a net keeps the kit's limit of 8 loads with its old ones
    # A few reset loads go straight onto the nearest reset net with room, more through buffers.
    reset_loads = sorted(loads.pop("rst_n", []), key=lambda load: at(load[0]))
    reset_room = {n: FANOUT_LIMIT - (len(nets[n]) - 1) for n in reset_nets}
    groups = []
    direct = [n for n in reset_nets if reset_room[n] >= len(reset_loads)]
    if reset_loads and direct:
        point = centre([at(i) for i, _ in reset_loads])
        layout["rst_n"] = min(direct, key=lambda n: distance(point, centre([at(i) for i, _ in nets[n] if i in cells])))
        loads["rst_n"] = reset_loads
    else:
        groups = [("rst_n", reset_loads[i:i + FANOUT_LIMIT]) for i in range(0, len(reset_loads), FANOUT_LIMIT)]
    for net in list(loads):
        if net == "rst_n":
            continue
        old = len(nets[layout[net]]) - 1 if net in layout else 0
        if old + len(loads[net]) <= FANOUT_LIMIT:
            continue
        ordered = sorted(loads[net], key=lambda load: at(load[0]))
        room = FANOUT_LIMIT - old
        buffers = -(-len(ordered) // FANOUT_LIMIT)
        keep = max(0, room - buffers)
        loads[net] = ordered[:keep]
        rest = ordered[keep:]
        size = -(-len(rest) // buffers)
        groups += [(net, rest[i:i + size]) for i in range(0, len(rest), size)]
    extra = []
    for number, (net, group) in enumerate(groups):
        point = centre([at(i) for i, _ in group])
        buffer = nearest(BUFFER, point, True)
        name = "meco_fanout_" + re.sub(r"\W", "_", net).strip("_") + f"_{number}"
        bound[f"fanout {net} {number}"] = [buffer]
        change[f"fanout {net} {number}"] = (BUFFER, {"A": net, "X": name})
        extra.append((name, group))
        if net == "rst_n":
            candidates = [n for n in reset_nets if reset_room[n] > 0]
            if not candidates:
                fail("no reset net has room for a fanout buffer")
            reset = min(candidates, key=lambda n: distance(at(buffer), centre([at(i) for i, _ in nets[n] if i in cells])))
            reset_room[reset] -= 1
            layout[f"rst_n {number}"] = reset
            change[f"fanout {net} {number}"] = (BUFFER, {"A": f"rst_n {number}", "X": name})
        else:
            loads.setdefault(net, []).append((buffer, "A"))

    # nets: the layout's for ports, a spare flop's own output net for a register, new ones else
    names = dict(layout)
    for cell, (master, connections) in change.items():
        if master == FLOP:
            names[connections["Q"]] = pins[(bound[cell][0], "Q")]
    edits = [f"free {spare}" for spare in sorted({s for c in bound for s in bound[c]})]

    def net_of(net):
        if net not in names:
            names[net] = "meco_" + re.sub(r"\W", "_", net).strip("_")
            edits.append(f"net {names[net]}")
        return names[net]

    for name, group in extra:
        names[name] = name
        edits.append(f"net {name}")
    rewired = {(inst, pin): name for name, group in extra for inst, pin in group}
    for cell, (master, connections) in change.items():
        for spare in bound[cell]:
            for pin, net in connections.items():
                if net in UNBOUND or (master == FLOP and pin in ("CLK", "Q")) or (master == GATE and pin in ("CLK", "SCE", "GCLK")):
                    continue
                if net in ties:
                    if tied.get((spare, pin)) != ties[net]:
                        fail(f"{spare}/{pin} is not on a {ties[net]} as the change needs")
                    continue
                target_net = rewired.get((spare, pin), None) or net_of(net)
                if pin in OUTPUT_PINS:
                    edits.append(f"connect {spare} {pin} {target_net}")
                    continue
                if (spare, pin) not in tied and not (spares[spare] == GATE and pin == "GATE"):
                    fail(f"spare pin {spare}/{pin} is not tied")
                edits += [f"disconnect {spare} {pin}", f"connect {spare} {pin} {target_net}"]
    for port, reg in moved.items():
        edits += [f"disconnect {reg} D", f"connect {reg} D {rewired.get((reg, 'D')) or net_of(port)}"]
    for cell, (master, connections) in change.items():
        if master == FLOP:
            edits.append(f"rename {pins[(bound[cell][0], 'Q')]} {escaped(REGISTER_PREFIX + connections['Q'])}")

    with open(edits_path, "w") as out:
        out.write("\n".join(edits) + "\n")

    # distances from each bound spare to the far end of what it drives
    driven = {}
    for cell, (master, connections) in change.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driven[cell] = net
    with open(bindings_path, "w") as out:
        out.write("# change cell, master, bound spare, pool, farthest pin that it drives or, for a gate, its enable (um)\n")
        for cell in sorted(bound):
            master, connections = change[cell]
            for spare in bound[cell]:
                if master == GATE:
                    points = [at(s) for c, (m, conn) in change.items() for s in bound[c]
                              if conn.get("Y") == connections["GATE"] or conn.get("X") == connections["GATE"]]
                else:
                    net = driven.get(cell)
                    points = [at(i) for i, _ in loads.get(net, []) if i in cells]
                    points += [at(i) for name, group in extra if name == net for i, _ in group]
                    if master == FLOP:
                        points = [at(s) for c, (m, conn) in change.items() for s in bound[c]
                                  if connections["Q"] in conn.values() and c != cell]
                far = max((distance(at(spare), p) for p in points), default=0.0)
                out.write(f"{cell} {spares[spare]} {spare} {pool(spare)} {far:.1f}\n")
    count = {}
    for spare in {s for c in bound for s in bound[c]}:
        count[spares[spare]] = count.get(spares[spare], 0) + 1
    print("meco-plan: bound " + ", ".join(f"{n} {m}" for m, n in sorted(count.items())))
    print(f"meco-plan: {sum(1 for e in edits if e.startswith('net '))} new nets, {len(groups)} fanout buffers")


if __name__ == "__main__":
    main()
