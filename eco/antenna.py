"""Antenna diodes at the hardened blocks' pins.

Run as: openroad -python -no_init eco/antenna.py START.odb OUT_FOLDER [--place-only]

Puts an antenna diode beside each input pin of the SRAMs and the PHY, and
beside each gate input that one of their outputs drives, legalizes the
diodes with every other cell locked, and routes the nets that they join.
Writes OUT_FOLDER/11_antenna.odb for the fill stage.
"""
import math
import os
import sys

import odb
from openroad import Design, Tech

DIODE = "sg13g2_antennanp"
TIE = ("sg13g2_tiehi", "sg13g2_tielo")
# A diode already on the net within this distance of the pin serves it
REACH_UM = 10.0
SRAM_BLOCKED_LAYERS = ("Metal2", "Metal3", "Metal4")
# The blocked box stays this far inside each SRAM's edge, clear of the
# gcells that hold its pins
SRAM_BLOCK_INSET_UM = 15.0
CONGESTION_ROUNDS = 3


def fail(message):
    print(f"ERROR {message}")
    sys.stdout.flush()
    os._exit(1)


def tcl(design, command):
    """Run a Tcl command and return its result; stop on an error."""
    print(f"% {command}")
    sys.stdout.flush()
    result = design.evalTclString(f"set ::antenna_status [catch {{{command}}} ::antenna_result]; set ::antenna_result")
    sys.stdout.flush()
    if design.evalTclString("set ::antenna_status") not in ("0", "2"):
        fail(f"{command}: {result}")
    return result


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


def pin_point(iterm):
    """The centre of a pin's first shape."""
    ok, x, y = iterm.getAvgXY()
    if ok:
        return x, y
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()


class Mend:
    def __init__(self, block, report):
        self.block = block
        self.report = report
        self.dbu = block.getDbUnitsPerMicron()
        self.master = block.getDataBase().findMaster(DIODE)
        if self.master is None:
            fail(f"no master {DIODE}")
        self.diodes = []
        self.nets = 0

    def log(self, text):
        print(text)
        self.report.write(text + "\n")
        self.report.flush()

    def served(self, net, point):
        """Whether a diode of the net stands within reach of the point."""
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() != DIODE:
                continue
            x, y = pin_point(iterm)
            if math.hypot(x - point[0], y - point[1]) <= REACH_UM * self.dbu:
                return True
        return False

    def add(self, net, point, what):
        inst = odb.dbInst_create(self.block, self.master, f"eco_antenna_diode_{len(self.diodes)}")
        width = self.master.getWidth()
        inst.setLocation(int(point[0] - width / 2), int(point[1]))
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        self.diodes.append((inst, point, what))


def targets(block):
    """The pins that want a diode: (net, point, kind, pin name)."""
    found = []
    skipped = {"tie": 0, "unloaded": 0}
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if not is_signal(net):
                continue
            name = f"{macro.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal():
                # A tie cell's output diffusion beside the pin is its diode
                drivers = [it for it in net.getITerms() if it.isOutputSignal()]
                if drivers and all(it.getInst().getMaster().getName() in TIE for it in drivers):
                    skipped["tie"] += 1
                    continue
                found.append((net, pin_point(iterm), "block input", name))
            elif iterm.isOutputSignal():
                sinks = [it for it in net.getITerms()
                         if it.isInputSignal() and not it.getInst().getMaster().isBlock()
                         and it.getInst().getMaster().getName() != DIODE]
                if not sinks:
                    skipped["unloaded"] += 1
                for sink in sinks:
                    found.append((net, pin_point(sink), "gate driven by a block",
                                  f"{sink.getInst().getName()}/{sink.getMTerm().getName()}"))
    return found, skipped


def move_to_fresh(block, net, count):
    """Move a net's pins to a new net of the same kind, and return it."""
    fresh = odb.dbNet_create(block, f"eco_antenna_net_{count}")
    fresh.setSigType(net.getSigType())
    rule = net.getNonDefaultRule()
    if rule is not None:
        fresh.setNonDefaultRule(rule)
    for iterm in list(net.getITerms()):
        iterm.disconnect()
        iterm.connect(fresh)
    return fresh


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--place-only"]):
        fail("usage: antenna.py START.odb OUT_FOLDER [--place-only]")
    start, out = sys.argv[1:3]
    place_only = sys.argv[3:] == ["--place-only"]
    tech = Tech()
    design = Design(tech)
    design.readDb(start)
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    tcl(design, f"source {flow}/setup.tcl")
    tcl(design, "read_views")
    tcl(design, "set_layer_rules")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    os.makedirs(f"{out}/reports", exist_ok=True)
    report = open(f"{out}/reports/antenna.txt", "w")
    mend = Mend(block, report)
    pins_before = snapshot(block)
    start_cells = {inst.getName(): inst.getLocation() for inst in block.getInsts()}

    tcl(design, "remove_fillers")

    # Add a diode at each pin that has none within reach
    found, skipped = targets(block)
    present = 0
    kinds = {}
    for net, point, kind, name in found:
        if mend.served(net, point):
            present += 1
            continue
        mend.add(net, point, f"{kind} {name}")
        kinds[kind] = kinds.get(kind, 0) + 1
    mend.log(f"Pins that want a diode: {len(found)}; served by a diode within {REACH_UM:g} um: {present}; "
             f"diodes added: {len(mend.diodes)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    mend.log(f"Block inputs tied by a tie cell, left to its diffusion: {skipped['tie']}; "
             f"block outputs that drive no gate: {skipped['unloaded']}")
    if not mend.diodes:
        fail("no diode to add")
    tcl(design, "global_connect")
    odb.write_db(block.getDataBase(), f"{out}/13_antenna_patch.odb")

    # Keep the global routes off the SRAMs below Metal5, as the patch step
    # does, but for a band along each edge
    # Blocked to their edges, the gcells of the SRAMs' pins would have no
    # Metal2 capacity.
    inset = SRAM_BLOCK_INSET_UM * dbu
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_"):
            box = inst.getBBox()
            corners = (box.xMin() + inset, box.yMin() + inset, box.xMax() - inset, box.yMax() - inset)
            area = " ".join(f"{v / dbu:.3f}" for v in corners)
            for layer in SRAM_BLOCKED_LAYERS:
                tcl(design, f"set_global_routing_region_adjustment {{{area}}} -layer {layer} -adjustment 1.0")
    tcl(design, "global_route -start_incremental -allow_congestion")

    # Legalize the diodes with every other cell locked
    locked = []
    for inst in block.getInsts():
        if inst.getName() in start_cells and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl(design, "detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl(design, "check_placement -verbose")
    moved = [name for name, place in start_cells.items()
             if block.findInst(name) is not None and block.findInst(name).getLocation() != place]
    if moved:
        fail(f"legalization moved {len(moved)} start cells, among them {moved[:5]}")
    distances = []
    for inst, point, what in mend.diodes:
        x, y = pin_point(inst.findITerm("A"))
        distances.append((math.hypot(x - point[0], y - point[1]) / dbu, inst.getName(), what))
    distances.sort(reverse=True)
    mean = sum(d for d, _, _ in distances) / len(distances)
    mend.log(f"Diode to pin: {mean:.1f} um on average, {sum(d > 20 for d, _, _ in distances)} over 20 um, "
             f"farthest {distances[0][0]:.1f} um ({distances[0][1]}, {distances[0][2]})")
    for distance, name, what in distances[:10]:
        mend.log(f"  {distance:7.1f} um {name} {what}")
    with open(f"{out}/reports/antenna_diodes.txt", "w") as handle:
        for distance, name, what in sorted(distances, key=lambda item: item[1]):
            handle.write(f"{name} {distance:.2f} {what}\n")
    odb.write_db(block.getDataBase(), f"{out}/13_antenna_place.odb")
    if place_only:
        report.close()
        sys.stdout.flush()
        os._exit(0)

    # Clear the wires of every net that a diode joined, each moved to a net
    # made inside the incremental route
    # The incremental route routes only nets made after it starts, as the
    # patch step found, so each such net takes its old name back afterwards.
    pins_after = snapshot(block)
    touched = [name for name, pins in pins_after.items() if pins_before.get(name) != pins]
    renamed = {}
    kept_port = 0
    for name in touched:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        if net.getBTerms():
            kept_port += 1
            iterms = list(net.getITerms())
            if iterms:
                iterms[0].disconnect()
                iterms[0].connect(net)
            continue
        fresh = move_to_fresh(block, net, len(renamed))
        renamed[fresh.getName()] = name
    mend.log(f"Nets cleared for routing: {len(touched)}, {len(renamed)} of them moved to new nets, "
             f"{kept_port} joined to a port kept")
    # End the incremental route after a few congestion rounds and leave the
    # rest to the detailed router
    # With no congestion allowed it was still in its maze rounds after 13
    # minutes, where three rounds left 173 gcell edges over by at most 3
    # tracks round the SRAMs' pins, which the detailed router cleared.
    tcl(design, f"global_route -end_incremental -allow_congestion -congestion_iterations {CONGESTION_ROUNDS} -verbose")
    tcl(design, "set_thread_count $route_threads")
    drc = f"{out}/reports/antenna_drc.rpt"
    route = f"detailed_route -output_drc {drc} -drc_report_iter_step 10 -droute_end_iter $droute_iterations -verbose 1"
    route_count = f"utl::teeStringBegin; {route}; set routed [utl::teeStringEnd]; " \
        "set counts [regexp -all -inline {Number of violations = (\\d+)\\.} $routed]; " \
        "if {![llength $counts]} {error {no violation count in the detailed router's output}}; lindex $counts end"
    violations = int(tcl(design, route_count))

    # Repair the antennas that the LEF shows and route again while any remain
    for antenna_round in range(int(tcl(design, "return $droute_antenna_rounds"))):
        antennas = int(tcl(design, f"check_antennas -report_file {out}/reports/antenna_rounds_{antenna_round}.txt"))
        mend.log(f"Antenna violations after routing round {antenna_round}: {antennas}")
        if antennas == 0:
            break
        tcl(design, "repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin")
        violations = int(tcl(design, route_count))

    # Route any net left without a wire again, on a net made afresh
    def without_wire():
        return [net for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    emptied = []
    for attempt in range(2):
        unrouted = without_wire()
        if not unrouted:
            break
        mend.log(f"Nets without a wire before routing attempt {attempt + 1} of the rest: {len(unrouted)}")
        tcl(design, "global_route -start_incremental -allow_congestion")
        for net in unrouted:
            if net.getBTerms():
                continue
            fresh = move_to_fresh(block, net, len(renamed) + len(emptied))
            renamed[fresh.getName()] = renamed.pop(net.getName(), net.getName())
            emptied.append(net)
        tcl(design, f"global_route -end_incremental -allow_congestion -congestion_iterations {CONGESTION_ROUNDS} -verbose")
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
    tcl(design, "set_thread_count $threads")
    tcl(design, "global_connect")
    unrouted = [net.getName() for net in without_wire()]
    added = sum(1 for inst in block.getInsts() if inst.getName() not in start_cells)
    mend.log(f"Cells added: {added}, every one a diode" if all(
        inst.getMaster().getName() == DIODE for inst in block.getInsts() if inst.getName() not in start_cells)
        else f"Cells added: {added}, not all of them diodes")
    mend.log(f"Routing violations: {violations}; nets left without a wire: {len(unrouted)} {unrouted[:5]}")
    report.close()
    if violations or unrouted:
        fail("the diodes' routing left violations or nets without a wire")
    odb.write_db(block.getDataBase(), f"{out}/11_antenna.odb")
    sys.stdout.flush()
    os._exit(0)


main()
