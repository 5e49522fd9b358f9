"""Functional patch of the routed die.

Run as: openroad -python -no_init eco/patch.py START.odb NETLIST.json
        REGISTERS OUT_FOLDER [--place-only]

With --place-only it stops after the placement step's database, for
judging a change to the patch at placement.

Copies the fan-in cones of the new and changed registers of the
resynthesized netlist (Yosys JSON) into the start database, sweeps the
cells that nothing reads any more, hangs the new flops on a new PCLK
branch and stitches them into the four scan chains. Cells keep their start
places; new cells get a first place from their connections, which the
placement step legalizes.
"""
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import trace_chains  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dl[lh])")
BOUNDARY = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|usb_ss_phy|bondpad)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TREE_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DIODE = "sg13g2_antennanp"
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
             "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CHAINS = 4
LEAF_LIMIT = 8
LEAF_MASTER = "sg13g2_buf_4"
LEAF_PREFIX = "u_pclk_l1_"
BRANCH_PREFIX = "u_pclk_l2_"
PARENT_PREFIX = "u_pclk_l3_"
# Density up to which the patch fills a bin of the start placement
# The global placer's target is 0.62. On the release run's netlist the
# spreading moved the new cells 87.5 um on average (324.8 um at most) at
# 0.62, 53.5 um (189.7) at 0.70, 42.5 um (143.8) at 0.75 and 35.3 um
# (115.8) at 0.80; 0.70 is the lowest that keeps the mean near 50 um.
ROOM_DENSITY = 0.70
ROOM_BIN_UM = 20
SRAM_BLOCKED_LAYERS = ("Metal2", "Metal3", "Metal4")


def fail(message):
    print(f"ERROR {message}")
    sys.stdout.flush()
    os._exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """The resynthesized netlist, bit by bit."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                self.ports[bit] = name
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.bit_name = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.bit_name.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            fail(f"{cell}/{pin} has {0 if not bits else len(bits)} bits")
        return bits[0]

    def inputs(self, cell):
        data = self.cells[cell]
        return [(pin, bits[0]) for pin, bits in data["connections"].items()
                if data["port_directions"].get(pin) == "input"]


class Patch:
    def __init__(self, block, netlist, report):
        self.block = block
        self.netlist = netlist
        self.db = ord_db()
        self.dbu = block.getDbUnitsPerMicron()
        self.report = report
        self.copied = {}
        self.new_cells = []
        self.new_flops = {}
        self.taps = []
        self.count = 0
        self.alias = {}
        self.reused = 0
        self.shared_resets = 0
        self.new_set = set()
        self.reset_readers = {}
        for name, cell in netlist.cells.items():
            bits = cell["connections"].get("RESET_B")
            if bits and SEQUENTIAL.match(cell["type"]):
                self.reset_readers.setdefault(bits[0], []).append(name)

    def log(self, text):
        print(text)
        self.report.write(text + "\n")

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        return master

    def new_name(self, kind):
        self.count += 1
        return f"eco_oc_{kind}_{self.count}"

    def create_inst(self, master, name):
        if self.block.findInst(name) is not None:
            fail(f"instance {name} exists already")
        inst = odb.dbInst_create(self.block, self.master(master), name)
        if inst is None:
            fail(f"could not create {name}")
        self.new_cells.append(inst)
        self.new_set.add(inst)
        return inst

    def create_net(self, name=None):
        name = name if name and self.block.findNet(name) is None else self.new_name("net")
        return odb.dbNet_create(self.block, name)

    def db_iterm(self, cell, pin):
        inst = self.block.findInst(self.alias.get(cell, escaped(cell)))
        if inst is None:
            fail(f"{cell} of the resynthesized netlist is not in the database")
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{cell} has no pin {pin} in the database")
        return iterm

    # Return the database net for a bit of the new netlist, copying its cone
    def net_for(self, bit):
        if bit in ("0", "1"):
            return ("tie", bit)
        if bit in self.copied:
            return self.copied[bit]
        driver = self.netlist.driver.get(bit)
        if driver is None:
            fail(f"bit {bit} ({self.netlist.bit_name.get(bit)}) has no driver")
        if driver[0] == "port":
            fail(f"port {driver[1]} feeds a copied cone directly")
        cell, pin = driver
        kind = self.netlist.cells[cell]["type"]
        if BUFFER.match(kind):
            result = self.net_for(self.netlist.pin_bit(cell, "A"))
        elif TIE.match(kind):
            result = ("tie", "1" if kind.endswith("hi") else "0")
        elif cell in self.new_flops:
            result = self.flop_output(cell, pin, bit)
        elif SEQUENTIAL.match(kind) or BOUNDARY.match(kind):
            net = self.db_iterm(cell, pin).getNet()
            if net is None:
                fail(f"{cell}/{pin} drives no net in the database")
            result = ("tap", net)
        else:
            others = [p for p, d in self.netlist.cells[cell]["port_directions"].items()
                      if d == "output" and p != pin]
            if others:
                fail(f"{cell} ({kind}) has more than one output")
            sources = [(input_pin, self.net_for(input_bit)) for input_pin, input_bit in self.netlist.inputs(cell)]
            same = self.equivalent(kind, pin, sources)
            if same is not None:
                self.reused += 1
                self.copied[bit] = ("tap", same)
                return self.copied[bit]
            inst = self.create_inst(kind, self.new_name("cell"))
            for input_pin, source in sources:
                self.connect(inst.findITerm(input_pin), source)
            net = self.create_net()
            inst.findITerm(pin).connect(net)
            result = ("net", net)
        self.copied[bit] = result
        return result

    # Find a cell of the start die that computes what a netlist cell does
    # A start cell of the same function whose every input is the same net
    # of the start die, through buffers, gives the same output, so the
    # copy reuses it instead of adding a cell.
    def equivalent(self, kind, pin, sources):
        if not sources or any(source[0] != "tap" for _, source in sources):
            return None
        heads = {input_pin: tree_root(source[1]) for input_pin, source in sources}
        roots = {input_pin: head.getId() for input_pin, head in heads.items()}
        first = sources[0][0]
        want = family(kind)
        for net in buffer_tree(heads[first], BUFFER):
            for it in loads(net):
                inst = it.getInst()
                if it.getMTerm().getName() != first or inst in self.new_set:
                    continue
                if family(inst.getMaster().getName()) != want:
                    continue
                inputs = {i.getMTerm().getName(): i.getNet() for i in inst.getITerms() if i.isInputSignal()}
                if set(inputs) != set(roots):
                    continue
                if any(inputs[p] is None or tree_root(inputs[p]).getId() != roots[p] for p in roots):
                    continue
                output = inst.findITerm(pin)
                if output is None or output.getNet() is None or not loads(output.getNet()):
                    continue
                return output.getNet()
        return None

    # The reset of a new register is the reset net of a start register
    # Every register of the netlist with the same reset bit as a new one
    # that the start die also holds has the same reset there, so the new
    # flop takes that net instead of a copy of the reset gate.
    def reset_for(self, bit):
        for cell in self.reset_readers.get(bit, []):
            inst = self.block.findInst(self.alias.get(cell, escaped(cell)))
            if inst is None or inst in self.new_set:
                continue
            iterm = inst.findITerm("RESET_B")
            if iterm is not None and iterm.getNet() is not None:
                return ("tap", tree_root(iterm.getNet()))
        return None

    def flop_output(self, cell, pin, bit):
        inst = self.new_flops[cell]
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = self.create_net(escaped(self.netlist.bit_name.get(bit, "")))
            iterm.connect(net)
        return ("net", net)

    def connect(self, iterm, source):
        kind, value = source
        if kind == "tie":
            tie = self.create_inst("sg13g2_tiehi" if value == "1" else "sg13g2_tielo", self.new_name("tie"))
            net = self.create_net()
            tie.findITerm("L_HI" if value == "1" else "L_LO").connect(net)
            iterm.connect(net)
        elif kind == "tap":
            iterm.connect(value)
            self.taps.append(iterm)
        else:
            iterm.connect(value)

    # Add each new flop as its scan twin, with its functional inputs
    def add_flops(self, names):
        for cell in names:
            kind = self.netlist.cells[cell]["type"]
            if kind not in SCAN_TWIN:
                fail(f"new register {cell} is a {kind}, which has no scan twin here")
            inst = odb.dbInst_create(self.block, self.master(SCAN_TWIN[kind]), escaped(cell))
            if inst is None:
                fail(f"could not create {cell}")
            self.new_cells.append(inst)
            self.new_set.add(inst)
            self.new_flops[cell] = inst

    def wire_register(self, cell, inst, reset_like):
        self.connect(inst.findITerm("D"), self.net_for(self.netlist.pin_bit(cell, "D")))
        if inst.getName() in reset_like:
            return
        bit = self.netlist.pin_bit(cell, "RESET_B")
        reset = self.reset_for(bit)
        if reset is None:
            reset = self.net_for(bit)
        else:
            self.shared_resets += 1
        self.connect(inst.findITerm("RESET_B"), reset)


def read_bindings(path):
    """Lines of direction, port bit, register and pin."""
    bindings = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or words[0] not in ("input", "output"):
                fail(f"binding line '{line.strip()}' is not: input|output PORT[BIT] REGISTER PIN")
            bindings.append(tuple(words))
    return bindings


def port_bit(netlist, name):
    """The netlist bit of a port name such as addr[5] or bus_reg."""
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
    if match is None:
        fail(f"port bit {name} is not NAME or NAME[INDEX]")
    base, index = match.group(1), match.group(2)
    with open(netlist.path) as handle:
        port = json.load(handle)["modules"][netlist.top]["ports"].get(base)
    if port is None:
        fail(f"the delta logic has no port {base}")
    offset = port.get("offset", 0)
    position = 0 if index is None else int(index) - offset
    if port.get("upto"):
        position = len(port["bits"]) - 1 - position
    if not 0 <= position < len(port["bits"]):
        fail(f"port bit {name} is outside {base}")
    return port["bits"][position]


# Add hand-written delta logic between start nets and changed pins
# An input bound to a D pin reads the net that drove that pin on the start
# die, so the delta keeps the start cone and adds only what the change needs.
def add_delta(patch, delta_path, bindings_path):
    delta = Netlist(delta_path, "eco_rdata_delta")
    bindings = read_bindings(bindings_path)
    sources = {}
    outputs = []
    old_d = {}
    for direction, name, register, pin in bindings:
        if direction == "input" and pin == "D":
            old_d[register] = patch.db_iterm(register, "D").getNet()
    for direction, name, register, pin in bindings:
        bit = port_bit(delta, name)
        if direction == "output":
            outputs.append((bit, patch.db_iterm(register, pin)))
        elif pin == "D":
            if old_d[register] is None:
                fail(f"{register}/D has no net on the start die")
            sources[bit] = ("tap", old_d[register])
        elif register in patch.new_flops:
            sources[bit] = patch.flop_output(register, pin, patch.netlist.pin_bit(register, pin))
        else:
            net = patch.db_iterm(register, pin).getNet()
            if net is None:
                fail(f"{register}/{pin} drives no net on the start die")
            sources[bit] = ("tap", net)
    for _, iterm in outputs:
        iterm.disconnect()
    saved = patch.netlist, patch.copied
    patch.netlist, patch.copied = delta, dict(sources)
    for bit, iterm in outputs:
        patch.connect(iterm, patch.net_for(bit))
    added = len(patch.new_cells)
    patch.netlist, patch.copied = saved
    patch.log(f"Delta logic: {len(sources)} inputs and {len(outputs)} outputs bound; "
              f"{sum(1 for cell in delta.cells.values() if not TIE.match(cell['type']))} cells in its netlist "
              f"({added} new cells so far)")


def loads(net):
    return [it for it in net.getITerms()
            if it.isInputSignal() and it.getInst().getMaster().getName() != DIODE]


def driver_inst(net):
    for it in net.getITerms():
        if it.isOutputSignal():
            return it.getInst()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def buffer_tree(net, kinds=TREE_BUFFER):
    """Nets reached from a net through non-clock buffers, the net first."""
    nets = [net]
    index = 0
    while index < len(nets):
        for it in loads(nets[index]):
            inst = it.getInst()
            if kinds.match(inst.getMaster().getName()) and not inst.getName().startswith("u_pclk"):
                out = inst.findITerm("X").getNet()
                if out is not None and out.getSigType() != "CLOCK" and out not in nets:
                    nets.append(out)
        index += 1
    return nets


def family(master):
    """A cell's logic function: its master's name without the drive strength."""
    return re.sub(r"_\d+$", "", master)


def tree_root(net):
    """The net at the head of a net's chain of non-clock buffers."""
    seen = set()
    while True:
        inst = driver_inst(net)
        if inst is None or not BUFFER.match(inst.getMaster().getName()) or inst.getName().startswith("u_pclk"):
            return net
        up = inst.findITerm("A").getNet()
        if up is None or up.getSigType() == "CLOCK" or up.getId() in seen:
            return net
        seen.add(net.getId())
        net = up


def sweep(block, nets, report):
    """Remove the cells that the given nets no longer need, back to the registers."""
    removed = []
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net is None or net.isSpecial() or loads(net) or net.getBTerms():
            continue
        inst = driver_inst(net)
        inputs = []
        if inst is not None:
            kind = inst.getMaster().getName()
            if SEQUENTIAL.match(kind) or BOUNDARY.match(kind) or inst.getName().startswith("u_pclk"):
                continue
            if any(loads(it.getNet()) for it in inst.getITerms() if it.isOutputSignal() and it.getNet()):
                continue
            inputs = [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
            removed.append(f"{inst.getName()} {kind}")
            odb.dbInst_destroy(inst)
        for it in list(net.getITerms()):
            diode = it.getInst()
            if diode.getMaster().getName() == DIODE:
                removed.append(f"{diode.getName()} {DIODE}")
                odb.dbInst_destroy(diode)
        if net.getBTerms() or net.getITerms():
            continue
        odb.dbNet_destroy(net)
        queue.extend(inputs)
    for line in removed:
        report.write(f"removed {line}\n")
    return removed


def place_estimates(block, cells, rounds=40):
    """Place each new cell at the mean of the pins that it connects to."""
    place = {inst.getName(): None for inst in cells}
    anchors = {}
    for inst in cells:
        points = []
        for it in inst.getITerms():
            net = it.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            pins = [p for p in net.getITerms() if p.getInst() != inst]
            if len(pins) > 24:
                continue
            for p in pins:
                if p.getInst().getName() not in place:
                    points.append(centre(p.getInst()))
        anchors[inst.getName()] = points
    known = [p for points in anchors.values() for p in points]
    if not known:
        fail("no new cell connects to a placed cell")
    start = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
    for name in place:
        place[name] = start
    by_name = {inst.getName(): inst for inst in cells}
    for _ in range(rounds):
        updated = {}
        for name, inst in by_name.items():
            points = list(anchors[name])
            for it in inst.getITerms():
                net = it.getNet()
                if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                    continue
                pins = [p for p in net.getITerms() if p.getInst() != inst]
                if len(pins) > 24:
                    continue
                points += [place[p.getInst().getName()] for p in pins if p.getInst().getName() in place]
            updated[name] = (sum(p[0] for p in points) / len(points),
                             sum(p[1] for p in points) / len(points)) if points else place[name]
        place = updated
    return place


class Room:
    """Free row area on a grid of bins, for new cells to take.

    A bin's room is the target density times its row area outside SRAMs,
    the PHY and hard blockages, less the area of the start cells in it.
    """

    def __init__(self, block, new_cells, target, size_um):
        self.block = block
        self.size = int(size_um * block.getDbUnitsPerMicron())
        hard = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.blocks = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in hard]
        hard += [b.getBBox() for b in block.getBlockages()
                 if not b.isSoft() and not 0 < b.getMaxDensity() < 100]
        self.room = {}
        for row in block.getRows():
            box = row.getBBox()
            for key, area in self.overlaps(box):
                x0, y0 = key[0] * self.size, key[1] * self.size
                bin_box = (max(x0, box.xMin()), max(y0, box.yMin()),
                           min(x0 + self.size, box.xMax()), min(y0 + self.size, box.yMax()))
                for other in hard:
                    w = min(bin_box[2], other.xMax()) - max(bin_box[0], other.xMin())
                    h = min(bin_box[3], other.yMax()) - max(bin_box[1], other.yMin())
                    if w > 0 and h > 0:
                        area -= w * h
                self.room[key] = self.room.get(key, 0) + target * max(area, 0)
        skip = set(new_cells)
        for inst in block.getInsts():
            if inst in skip or inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            for key, area in self.overlaps(inst.getBBox()):
                if key in self.room:
                    self.room[key] -= area

    def overlaps(self, box):
        for i in range(box.xMin() // self.size, (box.xMax() - 1) // self.size + 1):
            for j in range(box.yMin() // self.size, (box.yMax() - 1) // self.size + 1):
                w = min(box.xMax(), (i + 1) * self.size) - max(box.xMin(), i * self.size)
                h = min(box.yMax(), (j + 1) * self.size) - max(box.yMin(), j * self.size)
                if w > 0 and h > 0:
                    yield (i, j), w * h

    def across(self, a, b):
        """Whether the box between two points meets a block that holds neither."""
        x0, x1 = sorted((a[0], b[0]))
        y0, y1 = sorted((a[1], b[1]))
        for bx0, by0, bx1, by1 in self.blocks:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                inside = [bx0 <= p[0] <= bx1 and by0 <= p[1] <= by1 for p in (a, b)]
                if not any(inside):
                    return True
        return False

    def take(self, point, area, limit=400):
        """The place nearest to a point in a bin with room for an area."""
        ci, cj = int(point[0] // self.size), int(point[1] // self.size)
        for ring in range(limit):
            best = None
            for i in range(ci - ring, ci + ring + 1):
                for j in range(cj - ring, cj + ring + 1):
                    if max(abs(i - ci), abs(j - cj)) != ring or self.room.get((i, j), 0) < area:
                        continue
                    x = min(max(point[0], i * self.size), (i + 1) * self.size - 1)
                    y = min(max(point[1], j * self.size), (j + 1) * self.size - 1)
                    if self.across((x, y), point):
                        continue
                    d = distance((x, y), point)
                    if best is None or d < best[0]:
                        best = (d, (i, j), (x, y))
            if best is not None:
                self.room[best[1]] -= area
                return best[2]
        fail(f"no room for a new cell near {point}")


def bisect(items, where, size):
    """Split items into groups of at most size, by halving along the longer side."""
    if len(items) <= size:
        return [items]
    xs = [where[i][0] for i in items]
    ys = [where[i][1] for i in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda i: where[i][axis])
    groups = -(-len(items) // size)
    cut = size * (groups // 2)
    return bisect(ordered[:cut], where, size) + bisect(ordered[cut:], where, size)


def netlist_cone(netlist, bit, depth=50):
    """Registers and ports that reach a bit of the new netlist through logic."""
    found = set()
    queue = [(bit, 0)]
    seen = set()
    while queue:
        current, level = queue.pop()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        if driver[0] == "port":
            found.add(driver[1])
            continue
        kind = netlist.cells[driver[0]]["type"]
        if SEQUENTIAL.match(kind) or BOUNDARY.match(kind):
            found.add(driver[0])
        elif level < depth:
            step = 0 if BUFFER.match(kind) else 1
            queue += [(b, level + step) for _, b in netlist.inputs(driver[0])]
    return found


def database_cone(net, depth=50):
    """Registers and ports that reach a database net through logic."""
    found = set()
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, level = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if current.getBTerms():
            found.update(b.getName() for b in current.getBTerms())
        inst = driver_inst(current)
        if inst is None:
            continue
        kind = inst.getMaster().getName()
        if SEQUENTIAL.match(kind) or BOUNDARY.match(kind):
            found.add(inst.getName().replace("\\", ""))
        elif level < depth:
            step = 0 if BUFFER.match(kind) else 1
            queue += [(it.getNet(), level + step) for it in inst.getITerms() if it.isInputSignal()]
    return found


def snapshot(block):
    """Each signal net's pins."""
    nets = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms()]
        pins += [bterm.getName() for bterm in net.getBTerms()]
        nets[net.getName()] = sorted(pins)
    return nets


def tcl(design, command):
    print(f"% {command}")
    sys.stdout.flush()
    result = design.evalTclString(command)
    sys.stdout.flush()
    return result


def main():
    if len(sys.argv) not in (7, 8) or sys.argv[7:] not in ([], ["--place-only"]):
        fail("usage: patch.py START.odb NETLIST.json REGISTERS DELTA.json DELTA_BINDINGS OUT_FOLDER [--place-only]")
    start, netlist_path, registers_path, delta_path, bindings_path, out = sys.argv[1:7]
    place_only = sys.argv[7:] == ["--place-only"]
    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    tcl(design, f"source {flow}/setup.tcl")
    tcl(design, "read_views")
    tcl(design, "set_layer_rules")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(netlist_path, block.getName())
    os.makedirs(f"{out}/reports", exist_ok=True)
    report = open(f"{out}/reports/eco_patch.txt", "w")
    patch = Patch(block, netlist, report)
    pins_before = snapshot(block)
    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
                   for inst in block.getInsts()}

    tcl(design, "remove_fillers")

    # Sort the registers of the new netlist into new and changed
    with open(registers_path) as handle:
        entries = [line.split("#")[0].split() for line in handle]
    entries = [entry for entry in entries if entry]
    for entry in entries:
        if entry[1:] not in ([], ["reset"]):
            fail(f"changed-register line {' '.join(entry)} has a word other than reset after the name")
    patterns = [re.compile("^" + re.escape(entry[0]).replace("\\*", ".*") + "$") for entry in entries]
    reset_patterns = [pattern for pattern, entry in zip(patterns, entries) if entry[1:] == ["reset"]]
    registers = sorted(name for name, cell in netlist.cells.items() if SEQUENTIAL.match(cell["type"]))

    # Match the registers that synthesis left unnamed by their input cones
    # Such a register takes a number of its own in each synthesis run.
    unnamed = [name for name in registers if re.match(r"^_\d+_$", name) and block.findInst(name) is None]
    if unnamed:
        candidates = {}
        for inst in block.getInsts():
            if re.match(r"^_\d+_$", inst.getName()) and SEQUENTIAL.match(inst.getMaster().getName()):
                candidates[inst.getName()] = database_cone(inst.findITerm("D").getNet())
        for name in unnamed:
            cone = netlist_cone(netlist, netlist.pin_bit(name, "D"))
            matches = [other for other, other_cone in candidates.items() if other_cone == cone]
            if len(matches) != 1:
                fail(f"unnamed register {name} matches {len(matches)} unnamed registers of the database")
            patch.alias[name] = matches[0]
            del candidates[matches[0]]
            patch.log(f"Unnamed register {name} is {matches[0]} of the database (input cone of {len(cone)})")
    new = [name for name in registers if block.findInst(patch.alias.get(name, escaped(name))) is None]
    changed = [name for name in registers if name not in new and any(p.match(name) for p in patterns)]
    for pattern in patterns:
        if not any(pattern.match(name) for name in registers):
            fail(f"changed-register pattern {pattern.pattern} matches no register")
    patch.log(f"Registers: {len(new)} new, {len(changed)} changed")
    for name in new:
        patch.log(f"  new     {name}")
    for name in changed:
        patch.log(f"  changed {name}")

    # Copy the cones of the new registers' and changed registers' inputs
    patch.add_flops(new)
    old_nets = []
    for cell in changed:
        inst = block.findInst(escaped(cell))
        iterm = inst.findITerm("D")
        old_nets.append(iterm.getNet())
        iterm.disconnect()

        patch.wire_register(cell, inst, {inst.getName()})

        # Take the reset pin from the new netlist too where the line says so
        # A constant there gets a tie cell of its own beside the register.
        if any(p.match(cell) for p in reset_patterns):
            reset_pin = inst.findITerm("RESET_B")
            reset_pin.disconnect()
            patch.connect(reset_pin, patch.net_for(netlist.pin_bit(cell, "RESET_B")))
            patch.log(f"  {cell} takes its reset pin from the new netlist")
    for cell in new:
        patch.wire_register(cell, patch.new_flops[cell], set())
    add_delta(patch, delta_path, bindings_path)
    cones = [inst for inst in patch.new_cells if inst.getName().startswith("eco_oc_cell_")]
    ties = [inst for inst in patch.new_cells if inst.getName().startswith("eco_oc_tie_")]
    patch.log(f"Cone cells copied: {len(cones)}; tie cells: {len(ties)}; netlist cells found in the start die "
              f"and reused: {patch.reused}; new registers on a start register's reset net: {patch.shared_resets}")

    # Sweep what the changed registers no longer read
    removed = sweep(block, old_nets, report)
    patch.log(f"Cells removed: {len(removed)}")

    # Take the scan enable from the nearest old scan flop whose scan-enable
    # net is below the fanout limit
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdfr") and inst not in patch.new_cells]
    where = place_estimates(block, patch.new_cells)

    # Spread the new cells into the room that the start placement left
    # The first places put the cone cells among the register block's
    # cells, where the start placement is near full: in the development
    # run 20 um bins there held the new cells at 0.9 to 1.0 of their row
    # area, and the ECO stage's detailed route stuck at 136 shorts and
    # spacing violations there. Each new cell goes to the nearest bin that
    # stays within ROOM_DENSITY with it, on its side of any SRAM or the PHY.
    room = Room(block, patch.new_cells, ROOM_DENSITY, ROOM_BIN_UM)
    order = sorted(patch.new_cells, key=lambda inst: (not inst.getMaster().getName().startswith("sg13g2_sdfr"),
                                                      inst.getName()))
    moved = []
    for inst in order:
        point = where[inst.getName()]
        where[inst.getName()] = room.take(point, inst.getMaster().getWidth() * inst.getMaster().getHeight())
        moved.append(distance(point, where[inst.getName()]) / dbu)
    patch.log(f"Spreading at density {ROOM_DENSITY} in {ROOM_BIN_UM} um bins: new cells moved "
              f"{sum(moved) / len(moved):.1f} um on average, {max(moved):.1f} um at most")
    for inst in patch.new_flops.values():
        point = where[inst.getName()]
        with_room = [other for other in scan_flops if len(loads(other.findITerm("SCE").getNet())) < LEAF_LIMIT]
        nearest = min(with_room or scan_flops, key=lambda other: distance(centre(other), point))
        inst.findITerm("SCE").connect(nearest.findITerm("SCE").getNet())

    # Take each tapped input from the net of its driver's buffer tree whose
    # driver is nearest, among the nets below the fanout limit
    # Judged by the nearest pin of any kind, the new flops' resets of the
    # release run went to the reset tree's root net, which spans the die:
    # its o21ai_1 then drove 15 loads at 2.8 ns of slew, and recovery at
    # registers far from the change fell to -0.44 ns. Such taps also took
    # nets past the Liberty fanout limit of 8.
    retapped = 0
    for iterm in patch.taps:
        root = iterm.getNet()
        tree = buffer_tree(root)
        if len(tree) == 1:
            continue
        point = where[iterm.getInst().getName()]

        def reach(net):
            source = driver_inst(net)
            return distance(centre(source), point) if source is not None else float("inf")
        below_limit = [net for net in tree if net == iterm.getNet() and len(loads(net)) <= LEAF_LIMIT
                       or net != iterm.getNet() and len(loads(net)) < LEAF_LIMIT]
        best = min(below_limit or tree, key=reach)
        if best != root:
            iterm.disconnect()
            iterm.connect(best)
            retapped += 1
    patch.log(f"Inputs tapped from a nearer net of their driver's buffer tree: {retapped} of {len(patch.taps)}")

    # Hang the new flops on a new PCLK branch
    # Every PCLK leaf near the register block already drives eight flops, so
    # the new flops take leaves of their own under one new branch buffer, on
    # the nearest branch-level net that has room, at the depth of the others.
    flops = [inst.getName() for inst in patch.new_flops.values()]
    groups = bisect(flops, where, LEAF_LIMIT)
    leaves = []
    for index, group in enumerate(groups):
        leaf = patch.create_inst(LEAF_MASTER, f"{LEAF_PREFIX}eco_{index}")
        leaves.append(leaf)
        net = odb.dbNet_create(block, f"{LEAF_PREFIX}eco_{index}_out")
        net.setSigType("CLOCK")
        leaf.findITerm("X").connect(net)
        for name in group:
            block.findInst(name).findITerm("CLK").connect(net)
        where[leaf.getName()] = room.take((sum(where[n][0] for n in group) / len(group),
                                           sum(where[n][1] for n in group) / len(group)),
                                          leaf.getMaster().getWidth() * leaf.getMaster().getHeight())
    branch_point = (sum(where[leaf.getName()][0] for leaf in leaves) / len(leaves),
                    sum(where[leaf.getName()][1] for leaf in leaves) / len(leaves))
    parents = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        net_loads = loads(net)
        if not net_loads or len(net_loads) >= LEAF_LIMIT:
            continue
        if all(it.getInst().getName().startswith(BRANCH_PREFIX) for it in net_loads):
            source = driver_inst(net)
            if source is not None and source.getName().startswith(PARENT_PREFIX):
                parents.append((distance(centre(source), branch_point), net.getName(), net, source))
    if not parents:
        fail("no branch-level PCLK net has room for a new branch")
    _, _, parent, source = min(parents, key=lambda entry: entry[:2])
    sibling = loads(parent)[0].getInst()
    branch = patch.create_inst(sibling.getMaster().getName(), f"{BRANCH_PREFIX}eco")
    branch.findITerm("A").connect(parent)
    branch_net = odb.dbNet_create(block, f"{BRANCH_PREFIX}eco_out")
    branch_net.setSigType("CLOCK")
    branch.findITerm("X").connect(branch_net)
    for leaf in leaves:
        leaf.findITerm("A").connect(branch_net)
    where[branch.getName()] = room.take(branch_point, branch.getMaster().getWidth() * branch.getMaster().getHeight())
    patch.log(f"Clock: {len(groups)} new leaves of {', '.join(str(len(g)) for g in groups)} flops under "
              f"{branch.getName()} ({branch.getMaster().getName()}) on {parent.getName()}, driven by "
              f"{source.getName()}, which had {len(loads(parent)) - 1} loads")

    # Stitch the new flops into the chains, a group of neighbours into each
    # The chains with the fewest flops take the larger shares, and each
    # group goes in ahead of the PCLK flop of its chain nearest to it.
    scan_in_pad = tcl(design, "return $scan_in_pad")
    chains = trace_chains(block, scan_in_pad)
    lengths = [sum(1 for inst, _ in chain if not inst.getName().startswith("u_scan_lockup_")) for chain in chains]
    patch.log(f"Chains before: {lengths} flops")
    ordered = sorted(flops, key=lambda n: (where[n][0], where[n][1]))
    shares = [len(flops) // CHAINS + (1 if i < len(flops) % CHAINS else 0) for i in range(CHAINS)]
    order = sorted(range(CHAINS), key=lambda c: (lengths[c], c))
    first = 0
    for chain, share in zip(order, shares):
        group = ordered[first:first + share]
        first += share
        if not group:
            continue
        cells = chains[chain]
        middle = (sum(where[n][0] for n in group) / len(group), sum(where[n][1] for n in group) / len(group))

        def on_leaf(inst):
            if not inst.getMaster().getName().startswith("sg13g2_sdfr"):
                return False
            net = inst.findITerm("CLK").getNet()
            return net is not None and net.getName().startswith(LEAF_PREFIX)
        candidates = [i for i in range(1, len(cells)) if on_leaf(cells[i][0]) and on_leaf(cells[i - 1][0])]
        if not candidates:
            fail(f"chain {chain} has no PCLK link to take new flops")
        at = min(candidates, key=lambda i: distance(centre(cells[i][0]), middle))
        point = centre(cells[at - 1][0])
        path = []
        left = list(group)
        while left:
            nearest = min(left, key=lambda n: distance(where[n], point))
            path.append(nearest)
            left.remove(nearest)
            point = where[nearest]
        sink = cells[at][1]
        previous = sink.getNet()
        sink.disconnect()
        for name in path:
            inst = block.findInst(name)
            inst.findITerm("SCD").connect(previous)
            output = inst.findITerm("Q")
            if output.getNet() is None:
                output.connect(patch.create_net())
            previous = output.getNet()
        sink.connect(previous)
        patch.log(f"Chain {chain}: {len(path)} new flops ahead of {cells[at][0].getName()}")
    chains = trace_chains(block, scan_in_pad)
    lengths = [sum(1 for inst, _ in chain if not inst.getName().startswith("u_scan_lockup_")) for chain in chains]
    patch.log(f"Chains after: {lengths} flops")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains differ by more than one flop: {lengths}")

    # Keep new cells out of the rows beside an SRAM's ends
    # A cell in an SRAM's rows just past its end joins nets on both sides of
    # it, and the incremental route guided such a net of the development run
    # straight over u_hdrstore, where the detailed router left ten shorts
    # with the SRAM's Metal4 supply pins after 20 iterations, also with the
    # global router's capacity below Metal5 over the SRAMs set to zero. Such
    # a cell is moved to the nearer side of the SRAM's rows instead.
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")]
    reach = 60 * dbu
    margin = int(2 * 3.78 * dbu)
    shifted = 0
    for inst in patch.new_cells:
        x, y = where[inst.getName()]
        for box in srams:
            if box.xMin() - reach <= x <= box.xMax() + reach and box.yMin() - margin <= y <= box.yMax() + margin:
                below = y - box.yMin() < box.yMax() - y
                where[inst.getName()] = (x, box.yMin() - margin - inst.getMaster().getHeight() if below
                                         else box.yMax() + margin + inst.getMaster().getHeight())
                shifted += 1
                break
    patch.log(f"New cells moved out of the rows beside an SRAM: {shifted}")

    # Put every new cell at its first place, inside the core
    core = block.getCoreArea()
    for inst in patch.new_cells:
        x, y = where[inst.getName()]
        master = inst.getMaster()
        x = min(max(int(x - master.getWidth() / 2), core.xMin()), core.xMax() - master.getWidth())
        y = min(max(int(y - master.getHeight() / 2), core.yMin()), core.yMax() - master.getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    patch.log(f"Cells added: {len(patch.new_cells)} ({len(new)} flops, {len(cones)} cone cells, "
              f"{len(ties)} tie cells, {len(leaves) + 1} clock buffers)")
    for inst in patch.new_cells:
        report.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    report.flush()
    tcl(design, "global_connect")
    # The start cells that the patch keeps, and their masters, for the
    # repair stage to keep in place
    with open(f"{out}/eco_start_cells.txt", "w") as handle:
        for inst in block.getInsts():
            if inst.getName() in start_cells and inst.getMaster().isCore():
                handle.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
    odb.write_db(ord_db(), f"{out}/13_patch.odb")

    # Start the incremental global route, then legalize the new cells with
    # every start cell locked
    # The netlist is patched before the global router starts: with the
    # sweep's deletions made inside its incremental mode, it stopped with a
    # segmentation fault in global_route -end_incremental.
    # Keep the patch's global routes off the SRAMs below Metal5
    # The frozen ECO stage found that changed nets guided straight over a
    # thin SRAM left the detailed router stalled on shorts with the SRAM's
    # obstruction and supply pins, so the global router gets no capacity
    # below Metal5 over any SRAM.
    for inst in srams_of(block):
        box = inst.getBBox()
        area = " ".join(f"{v / dbu:.3f}" for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for layer in SRAM_BLOCKED_LAYERS:
            tcl(design, f"set_global_routing_region_adjustment {{{area}}} -layer {layer} -adjustment 1.0")
    tcl(design, "global_route -start_incremental -allow_congestion")
    locked = []
    for inst in block.getInsts():
        if inst.getName() in start_cells and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl(design, "detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl(design, "check_placement -verbose")
    moved = [name for name, (master, place) in start_cells.items()
             if block.findInst(name) is not None and block.findInst(name).getLocation() != place]
    if moved:
        fail(f"legalization moved {len(moved)} start cells, among them {moved[:5]}")
    far = []
    for inst in patch.new_cells:
        x0, y0 = where[inst.getName()]
        box = inst.getBBox()
        far.append((abs((box.xMin() + box.xMax()) / 2 - x0) + abs((box.yMin() + box.yMax()) / 2 - y0)) / block.getDbUnitsPerMicron())
    patch.log(f"Legalization: new cells moved {sum(far) / len(far):.1f} um on average, {max(far):.1f} um at most")
    odb.write_db(ord_db(), f"{out}/13_place.odb")
    if place_only:
        report.close()
        sys.stdout.flush()
        os._exit(0)

    # Clear the wires of every net whose pins changed and route them again,
    # each on a net made inside the incremental route
    # The incremental route routes only nets made after it starts: a net of
    # the start die keeps its old guides even when its pins are reconnected
    # inside it (seen on the release run's net _057178_, whose 10 guides
    # stayed round its old pins with a new load 420 um away, where the
    # detailed router went off its guides straight over u_hdrstore and left
    # 40 shorts). So each such net's pins move to a new net, and the new
    # net takes the old one's name once routing is over.
    pins_after = snapshot(block)
    touched = [name for name, pins in pins_after.items() if pins_before.get(name) != pins]
    renamed = {}
    ports = 0
    for name in touched:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        if net.getBTerms():
            ports += 1
            iterms = list(net.getITerms())
            if iterms:
                iterms[0].disconnect()
                iterms[0].connect(net)
            continue
        fresh = move_to_fresh(patch, net)
        renamed[fresh.getName()] = name
    patch.log(f"Nets cleared for routing: {len(touched)}, {len(renamed)} of them moved to new nets, "
              f"{ports} joined to a port kept")
    tcl(design, "global_route -end_incremental -congestion_iterations $groute_iterations")
    tcl(design, "set_thread_count $route_threads")
    drc = f"{out}/reports/eco_patch_drc.rpt"
    route = f"detailed_route -output_drc {drc} -drc_report_iter_step 10 -droute_end_iter $droute_iterations -verbose 1"
    route_count = f"utl::teeStringBegin; {route}; set routed [utl::teeStringEnd]; " \
        "set counts [regexp -all -inline {Number of violations = (\\d+)\\.} $routed]; " \
        "if {![llength $counts]} {error {no violation count in the detailed router's output}}; lindex $counts end"
    violations = int(tcl(design, route_count))

    # Repair antennas and route again while any remain
    for antenna_round in range(int(tcl(design, "return $droute_antenna_rounds"))):
        antennas = int(tcl(design, f"check_antennas -report_file {out}/reports/eco_patch_antennas_{antenna_round}.txt"))
        patch.log(f"Antenna violations after routing round {antenna_round}: {antennas}")
        if antennas == 0:
            break
        tcl(design, "repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin")
        violations = int(tcl(design, route_count))
    # Route the nets left without a wire again, each on a net made afresh
    # In the release run the incremental route left 28 new two-pin nets
    # between cone cells without a guide after the antenna round, and the
    # detailed router then left them open. A net created after the
    # incremental route starts is always routed, so each such net's pins
    # move to a new net, and the empty net is deleted once routing is over.
    def without_wire():
        return [net for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    emptied = []
    for attempt in range(2):
        unrouted = without_wire()
        if not unrouted:
            break
        patch.log(f"Nets without a wire before routing attempt {attempt + 1} of the rest: {len(unrouted)}")
        tcl(design, "global_route -start_incremental -allow_congestion")
        for net in unrouted:
            if net.getBTerms():
                continue
            fresh = move_to_fresh(patch, net)
            renamed[fresh.getName()] = renamed.pop(net.getName(), net.getName())
            emptied.append(net)
        tcl(design, "global_route -end_incremental -congestion_iterations $groute_iterations")
        violations = int(tcl(design, route_count))
    for net in emptied:
        odb.dbNet_destroy(net)
    # Give each new net the name of the net that it replaced
    for fresh_name, name in renamed.items():
        old_net = block.findNet(name)
        if old_net is not None:
            if old_net.getITerms() or old_net.getBTerms():
                fail(f"net {name} still has pins after its move to {fresh_name}")
            odb.dbNet_destroy(old_net)
        block.findNet(fresh_name).rename(name)
    patch.log(f"Nets given their names back: {len(renamed)}")
    tcl(design, "set_thread_count $threads")
    tcl(design, "global_connect")
    unrouted = [net.getName() for net in without_wire()]
    patch.log(f"Routing violations: {violations}; nets left without a wire: {len(unrouted)} {unrouted[:5]}")
    report.close()
    if violations or unrouted:
        fail("the patch left routing violations or nets without a wire")
    odb.write_db(ord_db(), f"{out}/11_route.odb")
    sys.stdout.flush()
    os._exit(0)


def move_to_fresh(patch, net):
    """Move a net's pins to a new net of the same kind, and return it."""
    fresh = patch.create_net()
    fresh.setSigType(net.getSigType())
    rule = net.getNonDefaultRule()
    if rule is not None:
        fresh.setNonDefaultRule(rule)
    for iterm in list(net.getITerms()):
        iterm.disconnect()
        iterm.connect(fresh)
    return fresh


def srams_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")]


def ord_db():
    import openroad
    return openroad.get_db()


main()
