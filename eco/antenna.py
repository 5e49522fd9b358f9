"""Antenna diodes at the hardened blocks' pins.

Run as: openroad -python -no_init eco/antenna.py START.odb OUT_FOLDER [--place-only]

Puts an antenna diode beside each input pin of the SRAMs and the PHY, and
beside each gate input that one of their outputs drives, legalizes the
diodes with every other cell locked, routes the nets that they join, routes
again those that came out much longer, and repairs slew and capacitance on
the extracted die. Writes OUT_FOLDER/11_antenna.odb for the fill stage.
"""
import math
import os
import re
import subprocess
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
# Rounds of own diodes on what the LEF's antenna count still finds
ANTENNA_ROUNDS = 3
# A net routed again if it grew by more than both of these
GROWN_UM = 50.0
GROWN_SHARE = 0.25
# Slew and capacitance repair at the slow corner, with the kit's 12% of
# extracted capacitance and 1% more as margin
REPAIR_ROUNDS = 2
SLOW_CAP_SCALE = 1.13
REPAIR_BUFFER = "sg13g2_buf_4"
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dl[lh]|s?lgcp|slgcp)")
# Session that extracts a copy of the die and lists its violators
MEASURE = """source {setup}
read_db {copy}
read_views
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef {out}/antenna_extracted.spef
set input [open {out}/antenna_extracted.spef r]
set text [read $input]
close $input
if {{[regsub {{\*C_UNIT 1 PF}} $text "*C_UNIT {scale} PF" text] != 1}} {{
  error "no capacitance unit line in the extracted parasitics"
}}
set output [open {out}/antenna_extracted.slow.spef w]
puts -nonewline $output $text
close $output
read_spef {out}/antenna_extracted.slow.spef
set result [eval {{{violating}}}]
set output [open {found}.part w]
puts $output $result
close $output
file rename -force {found}.part {found}
"""
# The nets over a slew or capacitance limit at the slow corner, with the
# pin that drives each, but for the board-facing pads
VIOLATING_NETS = r"""
set found {}
foreach kind {-max_slew -max_capacitance} {
  sta::redirect_string_begin
  report_check_types $kind -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![string match *(VIOLATED)* $line]} {
      continue
    }
    set name [lindex [split [string trim $line]] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match u_pad_* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver [expr {$drivers eq "" ? "port" : [get_full_name [lindex $drivers 0]]}]
    dict set found [get_full_name $net] [list $driver "[string range $kind 5 end] at $name"]
  }
}
set lines {}
dict for {net value} $found {
  lappend lines [join [list $net {*}$value] \t]
}
join $lines \n
"""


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


def wire_length(net):
    """A net's routed wire length in um."""
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            last = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / net.getBlock().getDbUnitsPerMicron()


class Router:
    """Incremental routing of named nets, each on a net made afresh."""

    def __init__(self, design, block, mend, out):
        self.design = design
        self.block = block
        self.mend = mend
        self.violations = 0
        self.count = 0
        drc = f"{out}/reports/antenna_drc.rpt"
        route = f"detailed_route -output_drc {drc} -drc_report_iter_step 10 -droute_end_iter $droute_iterations -verbose 1"
        self.route_count = f"utl::teeStringBegin; {route}; set routed [utl::teeStringEnd]; " \
            "set counts [regexp -all -inline {Number of violations = (\\d+)\\.} $routed]; " \
            "if {![llength $counts]} {error {no violation count in the detailed router's output}}; lindex $counts end"
        self.out = out

    def without_wire(self):
        return [net for net in self.block.getNets()
                if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]

    def fresh(self, net):
        self.count += 1
        return move_to_fresh(self.block, net, self.count)

    def route(self, names, what, started=False, depth=0):
        if not names:
            self.mend.log(f"Routing for {what}: no net")
            return
        if not started:
            tcl(self.design, "global_route -start_incremental -allow_congestion")

        # Clear each net's wire and move its pins to a new net
        # The incremental route routes only nets made after it starts, as
        # the patch step found, so each net takes its name back afterwards.
        renamed = {}
        kept_port = 0
        for name in names:
            net = self.block.findNet(name)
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
            renamed[self.fresh(net).getName()] = name
        self.mend.log(f"Routing for {what}: {len(names)} nets cleared, {len(renamed)} of them moved to new nets, "
                      f"{kept_port} joined to a port kept")

        # End the incremental route after a few congestion rounds
        # With no congestion allowed it was still in its maze rounds after
        # 13 minutes, where three rounds left a few gcell edges over by at
        # most 3 tracks round the SRAMs' pins, which the detailed router
        # cleared.
        tcl(self.design, f"global_route -end_incremental -allow_congestion -congestion_iterations {CONGESTION_ROUNDS} -verbose")
        tcl(self.design, "set_thread_count $route_threads")
        self.violations = int(tcl(self.design, self.route_count))

        # Put a diode beside each gate that the LEF's count still finds over,
        # and route its net again
        # repair_antennas stopped with GRT-0232 on the repair rounds' nets.
        if depth < ANTENNA_ROUNDS:
            report = f"{self.out}/reports/antenna_check_{self.count}.txt"
            antennas = int(tcl(self.design, f"check_antennas -report_file {report}"))
            self.mend.log(f"Routing for {what}: {antennas} antenna violations")
            if antennas:
                diodes = []
                nets = set()
                for full in violating_pins(report):
                    inst_name, pin = full.rsplit("/", 1)
                    inst = find(self.block.findInst, inst_name)
                    if inst is None or inst.findITerm(pin) is None:
                        fail(f"no pin {full} in the database")
                    iterm = inst.findITerm(pin)
                    nets.add(iterm.getNet().getName())
                    if not self.mend.served(iterm.getNet(), pin_point(iterm)):
                        self.mend.add(iterm.getNet(), pin_point(iterm), f"antenna {full}")
                        diodes.append(self.mend.diodes[-1][0])
                if diodes:
                    legalize(self.design, self.block, diodes)
                self.route(sorted(nets), f"{what}, antennas", depth=depth + 1)

        # Route any net left without a wire again, on a net made afresh
        emptied = []
        for attempt in range(2):
            unrouted = self.without_wire()
            if not unrouted:
                break
            self.mend.log(f"Routing for {what}: nets without a wire before attempt {attempt + 1}: {len(unrouted)}")
            tcl(self.design, "global_route -start_incremental -allow_congestion")
            for net in unrouted:
                if net.getBTerms():
                    continue
                renamed[self.fresh(net).getName()] = renamed.pop(net.getName(), net.getName())
                emptied.append(net)
            tcl(self.design, f"global_route -end_incremental -allow_congestion -congestion_iterations {CONGESTION_ROUNDS} -verbose")
            self.violations = int(tcl(self.design, self.route_count))
        for net in emptied:
            odb.dbNet_destroy(net)

        # Give each new net the name of the net that it replaced
        for fresh_name, name in renamed.items():
            old_net = self.block.findNet(name)
            if old_net is not None:
                if old_net.getITerms() or old_net.getBTerms():
                    fail(f"net {name} still has pins after its move to {fresh_name}")
                odb.dbNet_destroy(old_net)
            self.block.findNet(fresh_name).rename(name)
        tcl(self.design, "set_thread_count $threads")
        self.mend.log(f"Routing for {what}: {self.violations} routing violations")


class Repair:
    """Slew and capacitance of the extracted die at the slow corner."""

    def __init__(self, design, block, mend, out):
        self.design = design
        self.block = block
        self.mend = mend
        self.out = out
        self.db = block.getDataBase()
        self.buffers = 0

    def violators(self, repair_round):
        """The nets over a limit: (net, driver pin, what)."""
        # Extract in a session of its own on a copy of the die
        # Extraction in this session left non-orthogonal Metal2 and Metal3
        # wires at the SRAMs' pins, on which the next detailed route stopped
        # with DRT-1010.
        copy = f"{self.out}/antenna_measure.odb"
        script = f"{self.out}/antenna_measure.tcl"
        found = f"{self.out}/reports/antenna_violators_{repair_round}.txt"
        odb.write_db(self.db, copy)
        flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
        with open(script, "w") as handle:
            handle.write(MEASURE.format(setup=f"{flow}/setup.tcl", copy=copy, out=self.out,
                                        scale=SLOW_CAP_SCALE, violating=VIOLATING_NETS, found=found))
        log = f"{self.out}/logs/antenna_measure_{repair_round}.log"
        os.makedirs(f"{self.out}/logs", exist_ok=True)
        with open(log, "w") as handle:
            status = subprocess.call(["openroad", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(found):
            fail(f"the measuring session failed (see {log})")
        nets = []
        with open(found) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line:
                    continue
                fields = line.split("\t")
                if len(fields) != 3:
                    fail(f"unparsed violator line: {line}")
                nets.append(tuple(fields))
        return nets

    def larger(self, master):
        """The next drive strength of a cell, or None."""
        match = re.match(r"^(sg13g2_\w+?)_(\d+)$", master.getName())
        if not match:
            return None
        for size in (2, 4, 8, 16):
            if size > int(match.group(2)):
                bigger = self.db.findMaster(f"{match.group(1)}_{size}")
                if bigger is not None:
                    return bigger
        return None

    def fits(self, inst, master):
        """Whether a wider master fits on the cell's own sites, its origin kept."""
        box = inst.getBBox()
        x0 = box.xMin()
        x1 = x0 + master.getWidth()
        for row in self.block.getRows():
            row_box = row.getBBox()
            if row_box.yMin() == box.yMin() and row_box.xMin() <= x0 and x1 <= row_box.xMax():
                break
        else:
            return False
        for other in self.block.getInsts():
            if other == inst or not other.isPlaced():
                continue
            other_box = other.getBBox()
            if other_box.xMin() < x1 and x0 < other_box.xMax() and other_box.yMin() < box.yMax() \
                    and box.yMin() < other_box.yMax():
                return False
        return True

    def fix(self, violators):
        """Size up or buffer each violator's driver; return the nets to route again."""
        sized = []
        buffered = []
        for net_name, driver, what in violators:
            net = find(self.block.findNet, net_name)
            if net is None:
                fail(f"no net {net_name} in the database")
            net_name = net.getName()
            if net.getSigType() == "CLOCK" or "/" not in driver:
                self.mend.log(f"  {net_name}: {what}; driver {driver}, left as it is")
                continue
            inst = find(self.block.findInst, driver.rsplit("/", 1)[0])
            master = inst.getMaster()
            bigger = self.larger(master) if master.isCore() and not SEQUENTIAL.match(master.getName()) else None
            if bigger is not None and inst not in sized and self.fits(inst, bigger):
                self.mend.log(f"  {net_name}: {what}; {inst.getName()} from {master.getName()} to {bigger.getName()}")
                inst.swapMaster(bigger)
                sized.append(inst)
                continue
            buffer = self.buffer_at_driver(net, inst, driver.rsplit("/", 1)[1])
            self.mend.log(f"  {net_name}: {what}; {buffer.getName()} put at {driver}")
            buffered.append(buffer)
        nets = set()
        for inst in sized + buffered:
            for iterm in inst.getITerms():
                if is_signal(iterm.getNet()):
                    nets.add(iterm.getNet().getName())
        if buffered:
            legalize(self.design, self.block, buffered)
        return sized, buffered, sorted(nets)

    def buffer_at_driver(self, net, inst, pin):
        """A buffer at a net's driver that drives every load of the net."""
        self.buffers += 1
        name = f"eco_antenna_buffer_{self.buffers}"
        buffer = odb.dbInst_create(self.block, self.db.findMaster(REPAIR_BUFFER), name)
        driver = inst.findITerm(pin)
        x, y = pin_point(driver)
        buffer.setLocation(int(x), int(y))
        buffer.setPlacementStatus("PLACED")
        feed = odb.dbNet_create(self.block, f"{name}_in")
        driver.disconnect()
        driver.connect(feed)
        buffer.findITerm("A").connect(feed)
        buffer.findITerm("X").connect(net)
        return buffer


def legalize(design, block, new_cells):
    """Legalize new cells with every other cell locked."""
    tcl(design, "global_connect")
    new = {inst.getName() for inst in new_cells}
    places = {inst.getName(): inst.getLocation() for inst in block.getInsts() if inst.getName() not in new}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in new and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl(design, "detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    moved = [name for name, place in places.items() if block.findInst(name).getLocation() != place]
    if moved:
        fail(f"legalization moved {len(moved)} other cells, among them {moved[:5]}")


def violating_pins(report):
    """The pins that check_antennas's report finds over a limit."""
    pins = []
    pin = None
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Pin:"]:
                pin = words[1]
            elif "(VIOLATED)" in line:
                if pin is None:
                    fail(f"violation before any pin in {report}")
                if pin not in pins:
                    pins.append(pin)
    if not pins:
        fail(f"no violating pin found in {report}")
    return pins


def find(lookup, name):
    """A database object by the name that the timer gives, or None."""
    found = lookup(name)
    if found is None:
        found = lookup(name.replace("[", "\\[").replace("]", "\\]"))
    return found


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

    # Give the incremental global route every track
    # It counts only the nets that it routes, so the flow's adjustments,
    # which leave room for the rest of the die's wires, only narrowed the
    # gcells round the SRAMs' pins, where the diodes' nets crowd: its guides
    # for those nets came to 325,807 um, against 283,291 um with none.
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        tcl(design, f"set_global_routing_layer_adjustment {layer} 0")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    os.makedirs(f"{out}/reports", exist_ok=True)
    report = open(f"{out}/reports/antenna.txt", "w")
    mend = Mend(block, report)
    pins_before = snapshot(block)
    start_cells = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
    start_masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}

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

    # Route every net that a diode joined
    pins_after = snapshot(block)
    touched = [name for name, pins in pins_after.items() if pins_before.get(name) != pins]
    start_lengths = {name: wire_length(block.findNet(name)) for name in touched}
    router = Router(design, block, mend, out)
    router.route(touched, "diodes", started=True)

    # Route again each net that came out much longer than it started
    # The first route's global guides crowd round the SRAMs' pins, where
    # most of the diodes stand, and some nets detour round them; routed
    # again on their own, with the rest of the die's wires in place, they
    # take a shorter way.
    grown = []
    for name in touched:
        start_length = start_lengths[name]
        if wire_length(block.findNet(name)) - start_length > max(GROWN_UM, GROWN_SHARE * start_length):
            grown.append(name)
    before = sum(wire_length(block.findNet(name)) for name in grown)
    router.route(grown, "long nets")
    after = sum(wire_length(block.findNet(name)) for name in grown)
    mend.log(f"Nets routed again for length: {len(grown)}, {sum(start_lengths[n] for n in grown):.0f} um at the "
             f"start, {before:.0f} um after the first route, {after:.0f} um after the second")
    total = sum(wire_length(block.findNet(name)) for name in touched)
    mend.log(f"Wire of the nets that the diodes join: {sum(start_lengths.values()):.0f} um at the start, "
             f"{total:.0f} um now")

    # Repair slew and capacitance on the extracted die
    # A net that the diodes lengthen, or whose neighbours moved, can pass
    # its driver's limits. Each violator's driver is sized up where the
    # larger cell fits on its own sites and is no register, and otherwise
    # gets a buffer at its output, legalized with every other cell locked.
    # Double spacing on the rest, tried first, left antenna violations
    # whose repair stopped with GRT-0232.
    odb.write_db(block.getDataBase(), f"{out}/13_antenna_route.odb")
    repair = Repair(design, block, mend, out)
    for repair_round in range(REPAIR_ROUNDS):
        violators = repair.violators(repair_round)
        if not violators:
            break
        sized, buffered, nets = repair.fix(violators)
        mend.log(f"Repair round {repair_round + 1}: {len(violators)} nets over a slew or capacitance limit, "
                 f"{len(sized)} drivers sized up, {len(buffered)} buffered at their drivers")
        if not nets:
            break
        router.route(nets, f"repair round {repair_round + 1}")
    else:
        left = repair.violators(REPAIR_ROUNDS)
        mend.log(f"Nets over a slew or capacitance limit after {REPAIR_ROUNDS} repair rounds: {len(left)} "
                 f"{[name for name, _, _ in left[:5]]}")

    tcl(design, "set_thread_count $threads")
    tcl(design, "global_connect")
    unrouted = [net.getName() for net in router.without_wire()]
    added = {}
    for inst in block.getInsts():
        if inst.getName() not in start_cells:
            added[inst.getMaster().getName()] = added.get(inst.getMaster().getName(), 0) + 1
    resized = [inst.getName() for inst in block.getInsts()
               if inst.getName() in start_masters and inst.getMaster().getName() != start_masters[inst.getName()]]
    mend.log(f"Cells added: {', '.join(f'{count} {master}' for master, count in sorted(added.items()))}; "
             f"cells sized up: {len(resized)}")
    mend.log(f"Routing violations: {router.violations}; nets left without a wire: {len(unrouted)} {unrouted[:5]}")
    report.close()
    if router.violations or unrouted:
        fail("the diodes' routing left violations or nets without a wire")
    odb.write_db(block.getDataBase(), f"{out}/11_antenna.odb")
    sys.stdout.flush()
    os._exit(0)


main()
