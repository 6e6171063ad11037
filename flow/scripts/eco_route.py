# ECO route around the held wires, in a scratch session read from DEF
#
# In a session on the routed database the detailed router rerouted the
# clock trunks on their wide rule around the ECO's nets and cut them short
# (run b11). Here the nets with a non-default rule become special nets,
# whose shapes the router keeps as they are, and the ECO's nets are routed
# around them and around the other nets' wires, which stay as they are,
# since the global router makes guides only for unrouted nets (633 guides
# for the 20 nets of the first step of run b13). Where a violation stays,
# the nets in its way are routed afresh in a new attempt. eco_splice.py
# puts the special nets back as plain nets. The session reads the DEF, as
# the sign-off tool's notes on closing report the router crashing on nets
# made special in a session read from a database.
#
# Holding every net as a special net gave phantom violations at held vias
# and wire ends, and the nets to release grew from 20 to 375 in three
# attempts (run b13).
#
# An attempt that ends with violations writes its wires to a progress DEF,
# and the next attempt starts from it, routing afresh only the nets named in
# or near a violation. When every attempt started again from the ECO's DEF
# with all earlier nets, each attempt rerouted a larger set in the same
# crowded corner, and the first slow step of run r31 grew from 32 to 257
# nets over eight attempts with one to three shorts left in each.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
stage = os.environ["STAGE"]
out_dir = os.path.join(os.environ["BUILD_DIR"], level)
reports = os.path.join(out_dir, "reports", stage)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")
tcl(f"source flow/{level}/settings.tcl")
tcl(f"set_thread_count {os.environ['THREADS']}")

# Views and the ECO's database
tcl("read_lef $tech_lef")
tcl("read_lef $cell_lef")
tcl("if {[info exists macro_lefs]} { foreach lef $macro_lefs { read_lef $lef } }")
progress_def = f"{out_dir}/{stage}.progress.def"
progress = os.path.exists(progress_def)
tcl(f"read_def {progress_def if progress else out_dir + '/' + stage + '.held.def'}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(f"{out_dir}/{stage}.route_nets") as listing:
    route_names = set(listing.read().split())
missing = [name for name in route_names if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: {len(missing)} listed nets are not in the DEF, such as {missing[0]}")


# Held nets
def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                # The router reads a box of shape type NONE as a path along
                # its longer side and extends both ends by half the shorter
                # side. Boxes shrunk to make up for that turned a short stub
                # of the wide trunk rule round, so the router saw it 0.3 um
                # short at each end and put a via 0.2 um from it on met3
                # (trial e22). A STRIPE box is read as drawn.
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "STRIPE")
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


# A listed net that still has wires, one released by an earlier attempt,
# is routed afresh. In a progress DEF the held nets are special already, and
# a net with a rule that an earlier attempt routed stays a plain net, so
# that the splice finds the held nets of the first attempt only.
held = []
shapes = 0
if progress:
    with open(f"{out_dir}/{stage}.held_nets") as listing:
        held = listing.read().split()
    plain = [name for name in held if block.findNet(name) is None or not block.findNet(name).isSpecial()]
    if plain:
        sys.exit(f"eco_route: {len(plain)} held nets are not special in the progress DEF, such as {plain[0]}")
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    if net.getName() in route_names:
        odb.dbWire_destroy(net.getWire())
    elif net.getNonDefaultRule() is not None and not progress:
        shapes += hold(net)
        held.append(net.getName())
started = time.time()

# Nets that come in with wires and are neither routed nor held must keep
# them. In run r10 every ECO step lost the wires of 26 to 242 such nets in
# this session, with no violation reported, and the bank's final database
# had 217 open nets. A net that loses its wires is routed afresh in the
# next attempt.
wired = [net.getName() for net in block.getNets()
         if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None
         and net.getName() not in route_names]


def lost_wires():
    return {name for name in wired if block.findNet(name).getWire() is None}


def log(message):
    print(f"eco_route: {message} ({time.time() - started:.0f} s)", flush=True)


if progress:
    log(f"{len(held)} nets held from the first attempt, {len(route_names)} nets to route on the progress DEF")
else:
    log(f"{len(held)} nets held with {shapes} shapes, {len(route_names)} nets to route")
    with open(f"{out_dir}/{stage}.held_nets", "w") as listing:
        listing.write("\n".join(held) + "\n")


tcl("set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
# Held wires leave the router less room than a whole route, and the
# violations that it cannot mend stay after about ten passes (13 after the
# eighth pass and 23 after the thirtieth in the first ECO step of run b13),
# so each attempt stops early and routes the nets around them afresh.
iterations = int(tcl("expr {[info exists eco_route_iterations] ? $eco_route_iterations : 12}"))
drc_report = f"{reports}.drc.rpt"


def nets_in_the_way(margin_um):
    """Nets that the routed nets could not pass, from the router's report.

    The router moves no net that it has no guide for, so every net with
    wires is fixed to it, held or not. Besides the nets named in a
    violation, signal nets with wires near any violation count, within a
    margin that grows with the first attempts. The listed nets named in a
    violation come back apart, since their wires stay in a progress DEF.
    """
    found = set()
    listed = set()
    near = []
    with open(drc_report) as report:
        sources = []
        for line in report:
            line = line.strip()
            if line.startswith("srcs:"):
                sources = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
                listed.update(name for name in sources if name in route_names)
            elif line.startswith("bbox"):
                found.update(name for name in sources if name not in route_names and block.findNet(name) is not None
                             and block.findNet(name).getSigType() in ("SIGNAL", "CLOCK"))
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
                near.append([int(round(number * dbu)) for number in numbers[:4]])
    margin = int(margin_um * dbu)

    def close(box):
        return any(box.xMin() < x1 + margin and box.xMax() > x0 - margin and
                   box.yMin() < y1 + margin and box.yMax() > y0 - margin for x0, y0, x1, y1 in near)

    # Clock nets count only where a violation names them, since a rerouted
    # tree net moves every sink below it.
    for net in block.getNets():
        name = net.getName()
        if name in route_names or name in found or net.getSigType() != "SIGNAL":
            continue
        if net.isSpecial():
            if any(close(box) for swire in net.getSWires() for box in swire.getWires()):
                found.add(name)
        elif net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            hit = False
            while not hit and paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    if close(path_shape.shape.getBox()):
                        hit = True
                        break
            if hit:
                found.add(name)
    return found, listed


def detailed_route():
    """Routes the unrouted nets and repairs; the router's log on a stop."""
    return tcl(
        "utl::teeStringBegin\n"
        f"set failed [catch {{detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1}} message]\n"
        "set route_log [utl::teeStringEnd]\n"
        "if {$failed} { return \"failed $message\\n$route_log\" }\n"
        "return ok")


# A route that ends with a held net among its violations adds that net to
# the list, writes the progress DEF, and ends with code 3 for the next
# attempt to route the violations' nets again from it. A route that stops at
# a pin without access (DRT-1231) has no wires worth keeping, and an antenna
# round's diodes move the cells beside them, so after either the next
# attempt starts from the same DEF as this one, with every net of this one
# and the new ones. A progress DEF written after a diode round gave shorts
# between wires that no attempt routed (trial e31, attempts 7 and 9, 15
# each), and its clock step went back and forth between two sets of nets.
# Nets released within the session got no guides from the global router,
# and the router then stopped (DRT-0218).
attempt = int(os.environ.get("ECO_ROUTE_ATTEMPT", "1"))


def route_clean(label, keep_wires):
    result = detailed_route()
    released = set()
    again = set()
    if result != "ok":
        found = re.search(r"DRT-1231\] Pin (\S+) does not have access point", result)
        if not found:
            sys.exit("eco_route: the router stopped: " + result.splitlines()[0])
        pin = found.group(1)
        inst = block.findInst(pin[: pin.rindex("/")])
        iterm = inst.findITerm(pin[pin.rindex("/") + 1 :]) if inst else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() in route_names:
            sys.exit(f"eco_route: the router stopped at {pin}, whose net it routes afresh already")
        released.add(iterm.getNet().getName())
        violations = -1
    else:
        violations = int(tcl("detailed_route_num_drvs"))
        if violations:
            released, again = nets_in_the_way(1.0 * min(attempt, 3))
    lost = lost_wires()
    released |= lost
    log(f"{label}: {violations} violations, {len(released)} nets in the way to route afresh, "
        f"{len(lost)} of them without their wires")
    if result == "ok" and violations == 0 and not lost:
        return
    if not released and not again:
        sys.exit(f"eco_route: {violations} violations left, with no net in their way to route afresh")
    if result == "ok" and keep_wires:
        tcl(f"write_def {progress_def}")
    else:
        again |= route_names
    with open(f"{out_dir}/{stage}.route_nets", "w") as listing:
        listing.write("\n".join(sorted(again | released)) + "\n")
    log(f"attempt {attempt} ends; the next routes {len(again)} of these nets again and {len(released)} more: "
        f"{' '.join(sorted(released))}")
    sys.exit(3)


tcl(f"global_route -congestion_report_file {reports}.congestion.rpt -allow_congestion")
route_clean("ECO nets", True)

# Diodes where a new route breaks the antenna rule, each round with its own
# route. The repair's own global route must accept the congestion that the
# held wires leave, as the first one does, or the router refuses its guides
# (DRT-0352, run r7).
# The repair also strips the wires of nets that it gives no diode (43 in the
# first round of a copy of run r10's first ECO step), and the router then
# leaves them unrouted, so each such net whose connections are unchanged
# gets its wires back from a copy taken before the repair.
tcl("suppress_message ODB 62")
tcl("if {![info exists eco_antenna_margin]} { set eco_antenna_margin 30 }")
for antenna_round in range(1, 4):
    if int(tcl("check_antennas")) == 0:
        break
    copies = {}
    for name in wired:
        net = block.findNet(name)
        if net.getWire() is not None:
            copy = odb.dbWire_create(block)
            copy.append(net.getWire())
            copies[name] = (copy, len(net.getITerms()) + len(net.getBTerms()))
    tcl("repair_antennas $diode_cell -ratio_margin $eco_antenna_margin -allow_congestion")
    restored = 0
    for name, (copy, pins) in copies.items():
        net = block.findNet(name)
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) == pins:
            odb.dbWire_create(net).append(copy)
            restored += 1
        odb.dbWire_destroy(copy)
    log(f"antenna round {antenna_round}: wires of {restored} nets that the repair stripped put back")
    route_clean(f"antenna round {antenna_round}", False)
tcl(f"check_antennas -report_file {reports}.antennas.txt")

# Every routed net must have come out with wires.
unrouted = [name for name in sorted(route_names)
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"eco_route: {len(unrouted)} nets left without wires, such as {unrouted[0]}")

with open(f"{out_dir}/{stage}.route_nets", "w") as listing:
    listing.write("\n".join(sorted(route_names)) + "\n")
with open(f"{out_dir}/{stage}.held_nets", "w") as listing:
    listing.write("\n".join(held) + "\n")
tcl(f"write_def {out_dir}/{stage}.routed.def")
