"""Connections between the south and north tiers of the routed bank, with what sign-off found on them."""

import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

import odb
from openroad import Design, Tech

REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
NAMED_FLOP = re.compile(r"^([\w.\[\]]+?)(?:\[(\d+)\])?\$_")
REPORT_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$")
REPORT_HEADING = re.compile(r"^(max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+|)$")
SRAM_PORT = re.compile(r"^(?:addr|din|dout|csb|web|wmask|clk|spare_wen)([01])")
VERTICAL_LAYERS = ("met2", "met4")
CLOCK_PINS = ("CLK", "GATE", "clk0", "clk1", "edge_clk")

# Top signals by the unit that drives them. A flattened flop takes the name
# of the top signal it drives, so this is how it is traced to its RTL
# module. For a signal split by group, the second figure is the width of
# each group's share.
SIGNAL_UNITS = {
    "u_fabric_port": ("fab_rx_data", "group_tx_data", "group_tx_t", "group_rx_tap_step", "group_rx_tap_up",
                      "group_tx_tap_step", "group_tx_tap_up", "group_rx_slip"),
    "u_apb_regs": ("apb_prdata", "apb_pready", "apb_pslverr", "core_request", "core_write", "core_addr", "core_wdata"),
    "u_config_sync": ("core_complete", "core_error", "core_rdata", "core_in_reset", "access_valid", "access_write",
                      "access_addr", "access_wdata"),
    "u_core_regs": ("access_done", "access_error", "access_rdata", "cfg_ddr", "cfg_ratio", "cal_start",
                    "cal_threshold", "cal_dwell", "cal_settle", "eye_enable", "eye_addr", "cfg_tap_wr", "cfg_tap_tx",
                    "cfg_tap_pin", "cfg_tap", "cfg_err_clear", "cfg_stat_pin"),
    "u_word_divider": ("word_phase", "gate_enable"),
    "u_edge_reset_sync": ("core_rst_n",),
    "u_apb_reset_sync": ("apb_rst_n",),
}
UNIT_OF_SIGNAL = {signal: (unit, 0) for unit, signals in SIGNAL_UNITS.items() for signal in signals}
UNIT_OF_SIGNAL.update({signal: ("u_cal_seq", width) for signal, width in (
    ("cal_busy", 1), ("cal_done", 1), ("cal_failed", 1), ("cal_active", 1), ("cal_tap_wr", 1), ("cal_tap_all", 1),
    ("cal_tap_pin", 4), ("cal_tap", 7), ("cal_err_clear", 1), ("cal_err_hold", 1), ("cal_err_sel", 2), ("ram_enable", 1),
    ("ram_write", 1), ("ram_addr", 8), ("ram_wdata", 32))})

# Classes in the order of the summary
CLASSES = [
    "clock",
    "scan chains",
    "test control",
    "reset",
    "configuration to groups",
    "status from groups",
    "calibration to groups",
    "error words from groups",
    "eye-map and read data",
    "calibration settings",
    "calibration status",
    "word divider",
    "register block split",
    "other",
]
NORTH_UNITS = {"u_core_regs", "u_config_sync", "u_apb_regs", "u_apb_reset_sync", "u_fabric_port"}
EYE_REGISTERS = {"eye_addr", "eye_enable", "u_core_regs.eye_group", "u_core_regs.eye_read"}
SIDE_PINS = {"SCD", "SCE", "RESET_B", "SET_B", "CLK", "GATE"}
GROUP_PIN_PREFIXES = ("cfg_", "stat_", "fab_", "cal_", "core_rst_n", "word_phase", "edge_clk", "scan_", "test_mode", "pad_")


def fail(message):
    print(f"CROSSING FAIL {message}")
    sys.exit(1)


# A crash of the script is a failed check too
def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"CROSSING FAIL the script stopped with {kind.__name__}", flush=True)


sys.excepthook = crash


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / 1000.0


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="routed bank database")
parser.add_argument("--spef", help="extracted parasitics at ss; needs BUILD_DIR for the libraries")
parser.add_argument("--reports", required=True, help="the bank's sign-off output folder")
parser.add_argument("--mode", default="func")
parser.add_argument("--corner", default="ss_100C_1v60")
parser.add_argument("--run", required=True, help="run name for the listing's first line")
parser.add_argument("--out", required=True, help="listing")
parser.add_argument("--selftest", action="store_true", help="read damaged copies of the reports, which must fail")
args = parser.parse_args()


# Sign-off reports
def read_limit_report(path):
    if not path.is_file():
        raise ValueError(f"no report {path}")
    rows = {}
    headings = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        match = REPORT_ROW.match(line)
        if match:
            pin = match.group(1)
            limit, value, slack = map(float, match.group(2, 3, 4))
            if match.group(5) == "VIOLATED" and (pin not in rows or value > rows[pin][1]):
                rows[pin] = (limit, value, slack)
            continue
        if not REPORT_HEADING.match(line.strip()):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        headings += line.startswith("Pin")
    if not headings:
        raise ValueError(f"{path}: no table heading")
    return rows


def read_antenna_report(path):
    if not path.is_file():
        raise ValueError(f"no report {path}")
    nets = {}
    net = pin = layer = ratio = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if match := re.match(r"^Net: (\S+)$", text):
            net = match.group(1)
            nets.setdefault(net, [])
        elif match := re.match(r"^Pin: +(\S+) \((\S+)\)$", text):
            pin = match.group(1)
        elif match := re.match(r"^Layer: (\S+)$", text):
            layer = match.group(1)
        elif match := re.match(r"^(?:Partial|Cumulative) area ratio: +([\d.]+)$", text):
            ratio = float(match.group(1))
        elif match := re.match(r"^Required ratio: +([\d.]+) \(([\w ]+)\)( \(VIOLATED\))?$", text):
            if match.group(3):
                if None in (net, pin, layer, ratio):
                    raise ValueError(f"{path}:{number}: violation outside a net, pin and layer")
                required = float(match.group(1))
                nets[net].append((ratio / required, ratio, required, layer, pin))
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{text}'")
    if not nets:
        raise ValueError(f"{path}: no net")
    return {net: max(found) for net, found in nets.items() if found}


report_dir = Path(args.reports)
timing_dir = report_dir / "timing" / args.mode / args.corner
slew_path = timing_dir / "max_slew.rpt"
capacitance_path = timing_dir / "max_capacitance.rpt"
antenna_path = report_dir / "antenna" / "antenna.rpt"
antenna_log = report_dir / "antenna" / "antenna.log"

# Damaged copies of the reports, each of which the readers must refuse
if args.selftest:
    damages = [
        ("slew row without its slack", read_limit_report, slew_path,
         lambda text: re.sub(r"(?m)^(\S+\s+\S+\s+\S+)\s+\S+\s+\(VIOLATED\)$", r"\1 (VIOLATED)", text, count=1)),
        ("capacitance report with no table", read_limit_report, capacitance_path,
         lambda text: "max capacitance\n"),
        ("antenna ratio line garbled", read_antenna_report, antenna_path,
         lambda text: text.replace("Partial area ratio:", "Partial area ratio =", 1)),
    ]
    failures = 0
    with tempfile.TemporaryDirectory(prefix="crossing_selftest_") as folder:
        for title, reader, source, damage in damages:
            if not source.is_file():
                fail(f"selftest: no report {source}")
            copy = Path(folder) / source.name
            copy.write_text(damage(source.read_text()))
            try:
                reader(copy)
            except ValueError as error:
                print(f"PASS selftest {title}: {error}")
                continue
            print(f"FAIL selftest {title}: read without an error")
            failures += 1
    print(f"CROSSING SELFTEST {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)

try:
    slews = read_limit_report(slew_path)
    capacitances = read_limit_report(capacitance_path)
    antennas = read_antenna_report(antenna_path)
except ValueError as error:
    fail(str(error))
if not antenna_log.is_file():
    fail(f"no antenna log {antenna_log}")
found = re.search(r"Found (\d+) net violations", antenna_log.read_text())
if not found or int(found.group(1)) != len(antennas):
    fail(f"{antenna_log} counts {found.group(1) if found else 'no'} nets, the report {len(antennas)}")

# Database, and with a SPEF the libraries at ss
tech = Tech()
design = Design(tech)
if not Path(args.odb).is_file():
    fail(f"no database {args.odb}")
try:
    if args.spef:
        if not Path(args.spef).is_file():
            fail(f"no SPEF {args.spef}")
        design.evalTclString("source flow/platform.tcl; source flow/iob_bank/settings.tcl")
        design.evalTclString("read_liberty $slow_lib; foreach lib $macro_libs(slow) { read_liberty $lib }")
    design.evalTclString(f"read_db {{{args.odb}}}")
    if args.spef:
        design.evalTclString(f"read_spef {{{args.spef}}}")
except Exception as error:
    fail(f"reading the design: {error}")
block = design.getBlock()
if block is None:
    fail(f"{args.odb} holds no block")

# Tiers and passages
groups = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "iob_group"),
                key=lambda inst: inst.getBBox().xMin())
srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_sram_")]
if len(groups) != 4 or len(srams) != 4:
    fail(f"{len(groups)} groups and {len(srams)} SRAMs, 4 of each expected")
die = block.getDieArea()
group_bottom = min(group.getBBox().yMin() for group in groups)
group_top = max(group.getBBox().yMax() for group in groups)
sram_top = max(sram.getBBox().yMax() for sram in srams)

# A group's obstructions stop a few microns inside its outline, and the
# top's router uses that margin, so a passage runs between obstructions.
blocked = []
for group in groups:
    if group.getOrient() != "R0":
        fail(f"{group.getName()} is {group.getOrient()}, and passages are taken from R0 obstructions")
    origin_x = group.getLocation()[0]
    spans = [(origin_x + box.xMin(), origin_x + box.xMax()) for box in group.getMaster().getObstructions()
             if box.getTechLayer() is not None and box.getTechLayer().getName() in VERTICAL_LAYERS]
    if not spans:
        fail(f"{group.getName()} has no obstruction on {' or '.join(VERTICAL_LAYERS)}")
    blocked.append((min(west for west, _ in spans), max(east for _, east in spans)))
passages = [("west end", die.xMin(), blocked[0][0])]
for index in range(len(groups) - 1):
    passages.append((f"channel {index}-{index + 1}", blocked[index][1], blocked[index + 1][0]))
passages.append(("east end", blocked[-1][1], die.xMax()))
passage_order = [name for name, _, _ in passages]


def passage_at(x):
    for name, west, east in passages:
        if west <= x <= east:
            return name
    for group, (west, east) in zip(groups, blocked):
        if west < x < east:
            return f"over {group.getName()}"
    return "outside the die"


# Pin places and sides
def is_group(inst):
    return inst.getMaster().getName() == "iob_group"


def term_point(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
    elif term.getInst().getMaster().isBlock():
        box = term.getBBox()
    else:
        box = term.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def inst_side(inst):
    box = inst.getBBox()
    y = (box.yMin() + box.yMax()) // 2
    return "S" if y < group_bottom else "N" if y > group_top else "M"


def term_side(term):
    x, y = term_point(term)
    if isinstance(term, odb.dbITerm) and is_group(term.getInst()):
        return "S" if y < (group_bottom + group_top) / 2 else "N"
    return "S" if y < group_bottom else "N" if y > group_top else "M"


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"


def pin_name(term):
    return term.getName() if isinstance(term, odb.dbBTerm) else term.getMTerm().getName()


def is_repeater(inst):
    return bool(REPEATER.match(inst.getMaster().getName()))


def is_diode(inst):
    return bool(DIODE.match(inst.getMaster().getName()))


def short_cell(inst):
    return inst.getMaster().getName().replace("sky130_fd_sc_hd__", "")


# Labels: a unit and a register for every named cell, macro pin and port.
# A flop named after a synchronizer's input (u_busy_sync.d) is the register
# that feeds the synchronizer, so it is traced like an unnamed gate.
def cell_label(inst):
    master = inst.getMaster().getName()
    name = plain(inst.getName())
    if master == "iob_group" or master.startswith("sky130_sram_"):
        return None
    match = NAMED_FLOP.match(name)
    if match is None:
        return (name.split(".")[0], name) if "." in name and not is_repeater(inst) else None
    if re.search(r"_sync\.d$", match.group(1)):
        return None
    register = match.group(1)
    if "." in register:
        return (register.split(".")[0], register)
    if register not in UNIT_OF_SIGNAL:
        return None
    unit, width = UNIT_OF_SIGNAL[register]
    if width:
        unit = f"{unit}{int(match.group(2) or 0) // width}"
    return (unit, register)


def term_label(term):
    if isinstance(term, odb.dbBTerm):
        return ("port", pin_name(term).split("[")[0])
    inst = term.getInst()
    if is_group(inst):
        return (plain(inst.getName()), pin_name(term).split("[")[0])
    if inst.getMaster().getName().startswith("sky130_sram_"):
        port = SRAM_PORT.match(pin_name(term))
        return (plain(inst.getName()).split(".")[0], f"port {port.group(1) if port else '?'}")
    return cell_label(inst)


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def traced_labels(term, backward, depth=10):
    labels = collections.Counter()
    seen = set()
    frontier = [term]
    for level in range(depth):
        following = []
        for current in frontier:
            label = term_label(current) if level or isinstance(current, odb.dbBTerm) else None
            if label:
                labels[label] += 1
                continue
            if isinstance(current, odb.dbBTerm) or is_group(current.getInst()):
                continue
            inst = current.getInst()
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if backward and iterm.isInputSignal() and pin_name(iterm) not in SIDE_PINS:
                    driver = net_driver(net)
                    if driver is not None:
                        following.append(driver)
                elif not backward and iterm.isOutputSignal():
                    following.extend(sink for sink in net.getITerms() if sink.isInputSignal())
                    following.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        frontier = following
        if not frontier:
            break
    return labels


def labels_of(term, backward):
    label = term_label(term)
    if label:
        return {label}
    return set(traced_labels(term, backward)) or {("unnamed", "")}


# Logical connections: from each driver that is not a repeater, through
# buffers, inverters and hold cells, to the pins that are not repeaters
Connection = collections.namedtuple("Connection", "driver nets repeaters diodes sinks")


def trace(driver):
    nets, repeaters, sinks = [], [], []
    diodes = 0
    pending = [driver.getNet()]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                repeaters.append(inst)
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            elif is_diode(inst):
                diodes += 1
            else:
                sinks.append(iterm)
        sinks.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return Connection(driver, nets, repeaters, diodes, sinks)


connections = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    driver = net_driver(net)
    if driver is None:
        continue
    if isinstance(driver, odb.dbITerm) and is_repeater(driver.getInst()):
        continue
    connections.append(trace(driver))


# Vertical wire in each passage over the height of the row, as a count of
# tracks, and the power straps in it
def band_cover(intervals):
    covered, reach = 0, group_bottom
    for low, high in sorted(intervals):
        if high > reach:
            covered += high - max(low, reach)
            reach = high
    return covered


track_spans = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.yMax() <= group_bottom or box.yMin() >= group_top or shape.layer is None:
                continue
            if shape.layer.getName() not in VERTICAL_LAYERS or box.yMax() - box.yMin() <= box.xMax() - box.xMin():
                continue
            x = (box.xMin() + box.xMax()) // 2
            track_spans[(passage_at(x), shape.layer.getName(), x)].append(
                (max(box.yMin(), group_bottom), min(box.yMax(), group_top)))
track_length = collections.Counter()
for (passage, layer, x), intervals in track_spans.items():
    track_length[(passage, layer)] += band_cover(intervals)
straps = collections.Counter()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or layer.getName() not in VERTICAL_LAYERS:
                continue
            if box.yMin() <= group_bottom and box.yMax() >= group_top:
                straps[(passage_at((box.xMin() + box.xMax()) // 2), layer.getName())] += 1


# Passages that a connection's route runs through from tier to tier
def route_passages(connection):
    spans = collections.defaultdict(list)
    for net in connection.nets:
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia() or box.yMax() <= group_bottom or box.yMin() >= group_top:
                    continue
                if box.yMax() - box.yMin() <= box.xMax() - box.xMin():
                    continue
                spans[passage_at((box.xMin() + box.xMax()) // 2)].append(
                    (max(box.yMin(), group_bottom), min(box.yMax(), group_top)))
    through = [passage for passage, intervals in spans.items()
               if band_cover(intervals) >= 0.95 * (group_top - group_bottom)]
    return sorted(through, key=lambda name: passage_order.index(name) if name in passage_order else len(passage_order))


def nearest_passage(south_points, north_points):
    south_x = sum(x for x, _ in south_points) / len(south_points)
    north_x = sum(x for x, _ in north_points) / len(north_points)
    return min(passages, key=lambda entry: abs(south_x - (entry[1] + entry[2]) / 2)
               + abs(north_x - (entry[1] + entry[2]) / 2))[0]


def net_capacitance(net):
    name = plain(net.getName()).replace("{", "\\{").replace("}", "\\}")
    try:
        wire = float(design.evalTclString(f"[get_nets {{{name}}}] wire_capacitance [sta::cmd_scene] max"))
        total = float(design.evalTclString(f"[get_nets {{{name}}}] capacitance [sta::cmd_scene] max"))
    except Exception as error:
        fail(f"capacitance of {name}: {error}")
    if wire <= 0 and net.getWire() is not None and net.getWire().getLength() > 0:
        fail(f"routed net {name} has no parasitics in {args.spef}")
    return wire * 1e15, total * 1e15


# Sign-off findings by net
insts_by_name = {plain(inst.getName()): inst for inst in block.getInsts()}


def reported_net(pin):
    if "/" not in pin:
        bterm = block.findBTerm(pin)
        if bterm is None or bterm.getNet() is None:
            fail(f"reported pin {pin} is not in {args.odb}")
        return bterm.getNet()
    inst_name, port = pin.rsplit("/", 1)
    inst = insts_by_name.get(inst_name)
    iterm = inst.findITerm(port) if inst else None
    if iterm is None or iterm.getNet() is None:
        fail(f"reported pin {pin} is not in {args.odb}")
    return iterm.getNet()


# The SRAMs' address pins carry a limit of their own, far under the
# design's, and are counted apart.
design_limit = max((limit for limit, _, _ in slews.values()), default=0)
slews_by_net = collections.defaultdict(list)
for pin, (limit, value, _) in slews.items():
    slews_by_net[reported_net(pin).getId()].append((value, limit, pin))
capacitances_by_net = collections.defaultdict(list)
for pin, (limit, value, _) in capacitances.items():
    capacitances_by_net[reported_net(pin).getId()].append((value, limit, pin))
antennas_by_net = {}
for name, worst in antennas.items():
    net = block.findNet(name) or block.findNet(plain(name))
    if net is None:
        fail(f"antenna net {name} is not in {args.odb}")
    antennas_by_net[net.getId()] = worst


# Class of a connection, from its far-side pins and the RTL units at its
# two ends
def classify(connection, far_sinks, driver_labels, far_labels):
    pins = [pin_name(sink) for sink in far_sinks]
    driver_pin = pin_name(connection.driver)
    driver_is_group = isinstance(connection.driver, odb.dbITerm) and is_group(connection.driver.getInst())
    far_group_pins = [pin_name(sink) for sink in far_sinks if isinstance(sink, odb.dbITerm) and is_group(sink.getInst())]
    driver_units = {unit for unit, _ in driver_labels}
    far_units = {unit for unit, _ in far_labels}
    driver_registers = {register for _, register in driver_labels}
    far_registers = {register for _, register in far_labels}
    if any(net.getSigType() == "CLOCK" for net in connection.nets) or (pins and all(pin in CLOCK_PINS for pin in pins)):
        return "clock"
    if driver_pin.startswith("scan_in") or (pins and all(pin == "SCD" or pin.startswith("scan_out") for pin in pins)):
        return "scan chains"
    if isinstance(connection.driver, odb.dbBTerm) and driver_pin in ("test_mode", "scan_en"):
        return "test control"
    if driver_units & {"u_edge_reset_sync", "u_apb_reset_sync"} or (pins and all(pin in ("RESET_B", "SET_B") for pin in pins)):
        return "reset"
    if any(pin.startswith("cfg_") for pin in far_group_pins):
        return "configuration to groups"
    if driver_is_group and driver_pin.startswith("stat_"):
        return "status from groups"
    if any(pin.startswith("cal_") for pin in far_group_pins):
        return "calibration to groups"
    if driver_is_group and driver_pin.startswith("cal_err_word"):
        return "error words from groups"
    if "port 1" in far_registers | driver_registers or driver_registers & EYE_REGISTERS:
        return "eye-map and read data"
    if any(unit.startswith("u_cal_seq") for unit in driver_units) and far_units & NORTH_UNITS:
        return "calibration status"
    if "u_core_regs" in driver_units and any(unit.startswith("u_cal_seq") for unit in far_units):
        return "calibration settings"
    if "u_word_divider" in driver_units | far_units:
        return "word divider"
    if (driver_units | far_units) - {"port", "unnamed"} <= NORTH_UNITS:
        return "register block split"
    return "other"


def compact_pins(terms):
    by_pin = collections.defaultdict(list)
    for term in terms:
        by_pin[pin_name(term)].append(plain(term.getInst().getName()).replace("u_group", ""))
    return " ".join(f"{pin}@{','.join(sorted(set(indices)))}" for pin, indices in sorted(by_pin.items()))


def compact_labels(labels):
    numbered = collections.defaultdict(set)
    names = set()
    for unit, _ in labels:
        match = re.match(r"^(u_\D+)(\d)$", unit)
        if match:
            numbered[match.group(1)].add(match.group(2))
        else:
            names.add(unit)
    for prefix, digits in numbered.items():
        ordered = sorted(digits)
        contiguous = int(ordered[-1]) - int(ordered[0]) == len(ordered) - 1
        names.add(f"{prefix}{ordered[0]}-{ordered[-1]}" if contiguous and len(ordered) > 2 else prefix + ",".join(ordered))
    return ",".join(sorted(names))


# Connections with pins in both tiers, or a route through the group row
rows = []
crossing_nets = set()
net_figures = []
for connection in connections:
    driver_side = term_side(connection.driver)
    sink_sides = [term_side(sink) for sink in connection.sinks]
    sides = {driver_side, *sink_sides, *(inst_side(inst) for inst in connection.repeaters)}
    through = route_passages(connection)
    if not ({"S", "N"} <= sides or through):
        continue
    far = "N" if driver_side == "S" else "S"
    far_sinks = [sink for sink, side in zip(connection.sinks, sink_sides) if side == far] or connection.sinks
    driver_labels = labels_of(connection.driver, backward=True)
    far_labels = set().union(*(labels_of(sink, backward=False) for sink in far_sinks)) if far_sinks else set()
    points = [term_point(connection.driver)] + [term_point(sink) for sink in connection.sinks]
    point_sides = [driver_side] + sink_sides
    south_points = [point for point, side in zip(points, point_sides) if side == "S"]
    north_points = [point for point, side in zip(points, point_sides) if side == "N"]
    if through:
        passage = "+".join(through)
    elif south_points and north_points:
        passage = f"{nearest_passage(south_points, north_points)} (by pins)"
    else:
        passage = "none"
    lengths = [net.getWire().getLength() if net.getWire() else 0 for net in connection.nets]
    slew_rows = [entry for net in connection.nets for entry in slews_by_net.get(net.getId(), [])]
    macro_rows = [entry for entry in slew_rows if entry[1] < design_limit]
    slew_rows = [entry for entry in slew_rows if entry not in macro_rows]
    capacitance_rows = [entry for net in connection.nets for entry in capacitances_by_net.get(net.getId(), [])]
    antenna_rows = [antennas_by_net[net.getId()] for net in connection.nets if net.getId() in antennas_by_net]
    group_sinks = [sink for sink in connection.sinks if isinstance(sink, odb.dbITerm) and is_group(sink.getInst())]
    if isinstance(connection.driver, odb.dbITerm) and is_group(connection.driver.getInst()):
        group_sinks.insert(0, connection.driver)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    crossing_nets.update(net.getId() for net in connection.nets)
    capacitance = None
    if args.spef:
        figures = [(length, *net_capacitance(net)) for length, net in zip(lengths, connection.nets)]
        net_figures.extend(figures)
        capacitance = max(figures, key=lambda figure: figure[1])[1:]
    rows.append({
        "name": plain(connection.nets[0].getName()),
        "class": classify(connection, far_sinks, driver_labels, far_labels),
        "driver": term_name(connection.driver),
        "cell": short_cell(connection.driver.getInst()) if isinstance(connection.driver, odb.dbITerm) else "port",
        "at": term_point(connection.driver),
        "side": driver_side,
        "from": compact_labels(driver_labels),
        "to": compact_labels(far_labels),
        "sinks": len(connection.sinks),
        "far": len(far_sinks),
        "group_pins": compact_pins(group_sinks),
        "length": sum(lengths),
        "longest": max(lengths),
        "nets": len(connection.nets),
        "box": (min(xs), min(ys), max(xs), max(ys)),
        "passage": passage,
        "repeaters": len(connection.repeaters),
        "repeater_cells": collections.Counter(short_cell(inst) for inst in connection.repeaters),
        "diodes": connection.diodes,
        "slew": max(slew_rows, default=None),
        "slew_pins": len(slew_rows),
        "macro_slew_pins": len(macro_rows),
        "capacitance": max(capacitance_rows, default=None),
        "capacitance_pins": len(capacitance_rows),
        "antenna": max(antenna_rows, default=None),
        "wire_cap": capacitance,
        "one_tier": not {"S", "N"} <= sides,
    })
rows.sort(key=lambda row: (CLASSES.index(row["class"]), -row["length"]))



# Sign-off findings on and off the crossing connections
def split_findings(by_net):
    on = sum(len(found) for net, found in by_net.items() if net in crossing_nets)
    return on, sum(len(found) for found in by_net.values()) - on


design_slews = {net: [entry for entry in found if entry[1] >= design_limit] for net, found in slews_by_net.items()}
macro_slews = sum(1 for limit, _, _ in slews.values() if limit < design_limit)
slew_on, slew_off = split_findings(design_slews)
capacitance_on, capacitance_off = split_findings(capacitances_by_net)
antenna_on = sum(1 for net in antennas_by_net if net in crossing_nets)

# Group pins by function, and how many of their connections cross
group_pin_rows = []
crossing_drivers = {row["driver"] for row in rows}
for prefix in GROUP_PIN_PREFIXES:
    total = crossing = across = 0
    edges = collections.Counter()
    for connection in connections:
        terms = [connection.driver] + connection.sinks
        hits = [term for term in terms if isinstance(term, odb.dbITerm) and is_group(term.getInst())
                and pin_name(term).startswith(prefix)]
        if not hits:
            continue
        total += 1
        edges.update(term_side(term) for term in hits)
        crossing += term_name(connection.driver) in crossing_drivers
        driver_side = term_side(connection.driver)
        if hits[0] is connection.driver:
            across += any({driver_side, term_side(sink)} == {"S", "N"} for sink in connection.sinks)
        else:
            across += any({driver_side, term_side(term)} == {"S", "N"} for term in hits)
    group_pin_rows.append((prefix, " ".join(f"{side}:{count}" for side, count in sorted(edges.items())),
                           total, crossing, across))

# Listing
out = []
out.append(f"Written by flow/checks/crossing_nets.py on the routed bank of run {args.run} ({Path(args.odb).name}"
           + (f" and {Path(args.spef).name}" if args.spef else ", without parasitics")
           + f") and its sign-off reports in {args.mode} mode at {args.corner}.")
out.append("")
out.append(f"Tiers: south below y {um(group_bottom):.2f} um (SRAM tops at {um(sram_top):.2f} um), groups to "
           f"{um(group_top):.2f} um, north above.")
out.append("Passages between the groups' obstructions on " + " and ".join(VERTICAL_LAYERS) + ": "
           + ", ".join(f"{name} x {um(west):.2f} to {um(east):.2f} um ({um(east - west):.2f} um)" for name, west, east in passages) + ".")
out.append(f"Logical connections traced through repeaters: {len(connections)}; crossing between the tiers: {len(rows)}.")
out.append("")

out.append("Summary by class")
heading = f"{'class':<26}{'count':>6}{'wire mm':>9}{'repeaters':>10}{'slew pins':>10}{'cap pins':>9}{'antenna':>8}  passages"
out.append(heading)
out.append("-" * len(heading))
for name in CLASSES:
    members = [row for row in rows if row["class"] == name]
    if not members:
        continue
    through = collections.Counter(row["passage"].split(" (")[0] for row in members)
    out.append(f"{name:<26}{len(members):>6}{um(sum(row['length'] for row in members)) / 1000:>9.1f}"
               f"{sum(row['repeaters'] for row in members):>10}{sum(row['slew_pins'] for row in members):>10}"
               f"{sum(row['capacitance_pins'] for row in members):>9}{sum(1 for row in members if row['antenna']):>8}  "
               + ", ".join(f"{passage} {count}" for passage, count in sorted(through.items(), key=lambda item: -item[1])))
out.append(f"{'all':<26}{len(rows):>6}{um(sum(row['length'] for row in rows)) / 1000:>9.1f}"
           f"{sum(row['repeaters'] for row in rows):>10}{slew_on:>10}{capacitance_on:>9}{antenna_on:>8}")
out.append("")

out.append("Passages: crossing connections through each (one with two passages counts in both), and vertical tracks "
           "filled by signal and clock wire (its vertical length over the row's height) against the layer's pitch, with power straps")
through_all = collections.Counter(passage for row in rows for passage in row["passage"].split(" (")[0].split("+"))
pitches = {layer: block.getDataBase().getTech().findLayer(layer).getPitch() for layer in VERTICAL_LAYERS}
for name, west, east in passages:
    usage = ", ".join(f"{layer} {track_length[(name, layer)] / (group_top - group_bottom):.0f} of {int((east - west) // pitches[layer])}"
                      f" ({straps[(name, layer)]} straps)" for layer in VERTICAL_LAYERS)
    out.append(f"  {name:<14}{through_all.get(name, 0):>5} connections   tracks filled: {usage}")
for name in sorted(set(through_all) - set(passage_order)):
    out.append(f"  {name:<14}{through_all[name]:>5} connections")
routeless = sum(1 for row in rows if "(by pins)" in row["passage"])
one_tier = sum(1 for row in rows if row["one_tier"])
out.append(f"  {routeless} crossing connections have no route through the row (placed but unrouted), "
           f"{one_tier} have pins in one tier only and a route that crosses")
out.append("")

out.append(f"Sign-off findings at {args.corner} ({args.mode})")
out.append(f"  slew: {len(slews)} pins over their limit: {macro_slews} macro pins under a limit of their own, "
           f"and {slew_on + slew_off} over the design's {design_limit:.2f} ns, {slew_on} of them on crossing connections")
for net_id, found in sorted(design_slews.items(), key=lambda item: -max((entry[0] for entry in item[1]), default=0)):
    if found and net_id not in crossing_nets:
        worst = max(found)
        out.append(f"    not crossing: {worst[2]} {worst[0]:.2f} ns, {len(found)} pins")
out.append(f"  capacitance: {len(capacitances)} drivers over their limit, {capacitance_on} on crossing connections")
for net_id, found in capacitances_by_net.items():
    if net_id not in crossing_nets:
        worst = max(found)
        out.append(f"    not crossing: {worst[2]} {worst[0]:.1f} fF against {worst[1]:.1f} fF")
out.append(f"  antenna: {len(antennas)} nets over the ratio, {antenna_on} on crossing connections")
for net_id, worst in sorted(antennas_by_net.items(), key=lambda item: -item[1][0]):
    net = block.findNet(next(name for name, found in antennas.items() if found == worst))
    driver = net_driver(net)
    sinks = [term for term in net.getITerms() if term.isInputSignal() and not is_diode(term.getInst())]
    tiers = "".join(sorted({term_side(term) for term in [driver] + sinks if term is not None}))
    out.append(f"    {plain(net.getName())}: {worst[1]:.2f} against {worst[2]:.2f} on {worst[3]} at {worst[4]}, "
               f"{um(net.getWire().getLength() if net.getWire() else 0):.0f} um, pins in tier {tiers}, "
               f"{'crossing' if net_id in crossing_nets else 'not crossing'}")
out.append("")

out.append("Group pins by function: the edge they are on (S south, N north) with the pin count, the connections that reach them, "
           "how many of those cross for any reason, and how many join a group pin to a pin in the other tier")
out.append(f"  {'pins':<12}{'edge':<10}{'connections':>12}{'crossing':>10}{'pin across':>12}")
for prefix, edges, total, crossing, across in group_pin_rows:
    out.append(f"  {prefix:<12}{edges:<10}{total:>12}{crossing:>10}{across:>12}")
out.append("")

table_start = len(out)
out.append("Crossing connections, by class and length. Driver at x, y in um and its tier; 'from' and 'to' are the RTL units "
           "at the driver and the far-side sinks; length is the routed wire of all nets of the connection and its longest net; "
           "slew and cap are the worst sign-off figures on the connection with the number of pins over the limit.")
columns = (f"{'class':<23} {'connection':<43} {'driver (cell)':<57} {'at':>17} {'tier':<4} {'from':<29} {'to':<63} "
           f"{'sinks':>9} {'group pins':<39} {'length':>7} {'longest':>7} {'box':<24} {'passage':<29} {'rep':>4} "
           f"{'repeater cells':<29} {'diodes':>6} {'slew ns':<22} {'cap fF':<17} {'antenna':<19}")
if args.spef:
    columns += f" {'wire fF':>8} {'net fF':>8}"
out.append(columns)
out.append("-" * len(columns))
for row in rows:
    x, y = row["at"]
    box = row["box"]
    slew = f"{row['slew'][0]:.2f}/{row['slew'][1]:.2f} ({row['slew_pins']})" if row["slew"] else "-"
    if row["macro_slew_pins"]:
        slew += f" +{row['macro_slew_pins']} macro"
    capacitance = f"{row['capacitance'][0]:.0f}/{row['capacitance'][1]:.0f} ({row['capacitance_pins']})" if row["capacitance"] else "-"
    antenna = f"{row['antenna'][1]:.0f}/{row['antenna'][2]:.0f} {row['antenna'][3]}" if row["antenna"] else "-"
    cells = " ".join(f"{cell}x{count}" for cell, count in sorted(row["repeater_cells"].items()))
    line = (f"{row['class']:<23} {row['name']:<43} {row['driver'] + ' (' + row['cell'] + ')':<57} "
            f"{um(x):>8.1f},{um(y):>8.1f} {row['side']:<4} {row['from']:<29} {row['to']:<63} "
            f"{str(row['far']) + '/' + str(row['sinks']):>9} {row['group_pins'] or '-':<39} {um(row['length']):>7.0f} "
            f"{um(row['longest']):>7.0f} {'%.0f,%.0f-%.0f,%.0f' % tuple(um(value) for value in box):<24} "
            f"{row['passage']:<29} {row['repeaters']:>4} {cells or '-':<29} {row['diodes']:>6} {slew:<22} "
            f"{capacitance:<17} {antenna:<19}")
    if args.spef:
        line += f" {row['wire_cap'][0]:>8.1f} {row['wire_cap'][1]:>8.1f}"
    out.append(line.rstrip())

if args.spef:
    long_nets = [figure for figure in net_figures if um(figure[0]) >= 200]
    per_um = [wire / um(length) for length, wire, _ in long_nets]
    out.append("")
    out.append(f"Wire capacitance of the {len(long_nets)} nets of 200 um or more on crossing connections: "
               f"{sum(wire for _, wire, _ in long_nets) / sum(um(length) for length, _, _ in long_nets):.3f} fF/um "
               f"over their total length, {min(per_um):.3f} to {max(per_um):.3f} fF/um by net")

Path(args.out).write_text("\n".join(out) + "\n")
print("\n".join(out[:table_start]))
print(f"CROSSING DONE {len(rows)} crossing connections, listing {args.out}")
