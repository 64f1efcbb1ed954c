#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

UTILIZATION = (52.0, 54.0)
ASPECT = (1.48, 1.52)
CHANNEL_MIN = 14.0
SITE_WIDTH = 0.054
RESERVED_FIRST = 0.016
RESERVED_PITCH = 0.192
M7_HALF_WIDTH = 0.016
SLVT_MAX = 28.0
# planned placed and routed cells, from the Subotica-ICP specification, section Size
PLANNED_CELLS = 152660
CHAINS = 16
PIN_EDGES = [
    ("m_nrm_*", "south", (0, 1)),
    ("s_pt_*", "south", (1, 2)),
    ("s_ref_*", "south", (2, 3)),
    ("clk_*", "west", None),
    ("rst_*", "west", None),
    ("cfg_*", "west", None),
    ("scan_*", "west", None),
    ("test_mode", "west", None),
]
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
            "DIE_AREA", "CORE_AREA", "POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"]


def flow_settings(build):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath('flow/config.mk')}", f"WORK_HOME={os.path.abspath(build)}"]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        settings[name] = value.strip()
    return settings


def outer(args):
    results = os.path.join(args.build, "results", "asap7", "subotica_icp", "base")
    env = dict(os.environ)
    env["CHECK_FLOORPLAN_START"] = os.path.join(results, args.start)
    env["CHECK_FLOORPLAN_PLACED"] = os.path.join(results, args.placed)
    env["CHECK_FLOORPLAN_REPORT"] = os.path.join(args.build, "check_floorplan.json")
    env["CHECK_FLOORPLAN_SETTINGS"] = json.dumps(flow_settings(args.build))
    if os.path.exists(env["CHECK_FLOORPLAN_REPORT"]):
        os.remove(env["CHECK_FLOORPLAN_REPORT"])
    for path in (env["CHECK_FLOORPLAN_START"], env["CHECK_FLOORPLAN_PLACED"]):
        if not os.path.exists(path):
            print(f"FAIL missing database {path}")
            return 1
    subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                   env=env, check=False)
    if not os.path.exists(env["CHECK_FLOORPLAN_REPORT"]):
        print("FAIL the floorplan check did not finish")
        return 1
    with open(env["CHECK_FLOORPLAN_REPORT"]) as report:
        result = json.load(report)
    failures = result["failures"]
    listed = result["listed"]

    # a miss with a row of its key in the pending list is reported, not failed,
    # and a row whose check now passes is stale
    pending = pending_keys(args.pending)
    for key in sorted(pending & set(result["keys"]) - set(listed)):
        print(f"FAIL {args.pending}: row {key} is stale, its check passes")
        failures.append(f"stale pending row {key}")
    for key, message in listed.items():
        if key in pending:
            print(f"PENDING {message} (row {key} of {args.pending})")
        else:
            failures.append(message)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, "
          f"{len([key for key in listed if key in pending])} listed misses)")
    return 1 if failures else 0


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Check:
    def __init__(self):
        self.failures = []
        self.listed = {}
        self.keys = []

    def expect(self, condition, message, key=None):
        print(("pass " if condition else "FAIL ") + message)
        if key is not None:
            self.keys.append(key)
        if condition:
            return
        if key is None:
            self.failures.append(message)
        else:
            self.listed[key] = message


def inner():
    import odb

    check = Check()
    settings = json.loads(os.environ["CHECK_FLOORPLAN_SETTINGS"])

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()

    def um(block, value):
        return value / block.getDbUnitsPerMicron()

    # settings
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", f"signal routing up to M7 (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", f"signal routing from M2 (MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')})")
    check.expect(bool(settings.get("POST_FLOORPLAN_TCL")) and bool(settings.get("POST_GLOBAL_PLACE_SKIP_IO_TCL")),
                 "scan replacement and stitching hooks are set")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0)

    # utilization at placement start
    db, block = load(os.environ["CHECK_FLOORPLAN_START"])
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100 * used / core_area
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization at placement start {utilization:.2f}% (53 +/- 1)", key="utilization")

    # outline
    db, block = load(os.environ["CHECK_FLOORPLAN_PLACED"])
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.expect(ASPECT[0] <= aspect <= ASPECT[1], f"aspect ratio {aspect:.4f} (1.5 +/- 0.02)")
    core_llx, core_lly = um(block, core.xMin()), um(block, core.yMin())
    core_urx, core_ury = um(block, core.xMax()), um(block, core.yMax())

    # macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 9, f"{len(macros)} macros (9)")

    def find(master, pattern):
        return sorted((inst for inst in macros
                       if inst.getMaster().getName() == master and pattern in inst.getName()),
                      key=lambda inst: [int(d) if d.isdigit() else d for d in re.split(r"(\d+)", inst.getName())])

    line = find("fakeram_256x64", "u_line_ram")
    points = find("fakeram_256x64", "u_band_pt")
    normals = find("fakeram7_256x32", "u_band_nrm")
    check.expect(len(line) == 1 and len(points) == 4 and len(normals) == 4,
                 f"macros found by name: line {len(line)}, point {len(points)}, normal {len(normals)}")
    boxes = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = (um(block, box.xMin()), um(block, box.yMin()),
                                 um(block, box.xMax()), um(block, box.yMax()))
        x0 = boxes[inst.getName()][0]
        on_grid = abs((x0 - core_llx) / SITE_WIDTH - round((x0 - core_llx) / SITE_WIDTH)) < 1e-3
        check.expect(on_grid, f"{inst.getName()} on the placement grid (x {x0:.3f})")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} fixed ({inst.getPlacementStatus()})")
    for inst in line + points:
        check.expect(inst.getOrient() == "MY", f"{inst.getName()} is MY ({inst.getOrient()})")
    for inst in normals:
        check.expect(inst.getOrient() == "R0", f"{inst.getName()} is R0 ({inst.getOrient()})")
    if line:
        box = boxes[line[0].getName()]
        check.expect(abs(box[3] - core_ury) < 1e-3 and box[0] - core_llx < 1.0,
                     "line buffer at the west end of the north edge, flush")
    north = [name for name, box in boxes.items() if abs(box[3] - core_ury) < 1e-3]
    east = [name for name, box in boxes.items() if abs(box[3] - core_ury) >= 1e-3]
    check.expect(len(north) == 9 or (len(east) == 2 and all(
        any(f"u_band_{kind}" in name for kind in ("pt", "nrm")) for name in east)),
        f"macro row on the north edge ({len(north)} flush with it)")
    for point, normal in zip(points, normals):
        point_box, normal_box = boxes[point.getName()], boxes[normal.getName()]
        channel = normal_box[0] - point_box[2]
        check.expect(abs(point_box[1] - normal_box[1]) < 1e-3 and channel >= CHANNEL_MIN - 1e-3,
                     f"{point.getName()} faces {normal.getName()} across {channel:.3f} um")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3
            if overlap:
                check.expect(False, f"{first} and {second} overlap")

    # keep-outs
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (um(block, box.xMin()), um(block, box.yMin()),
                          um(block, box.xMax()), um(block, box.yMax()))
        for mx0, my0, mx1, my1 in boxes.values():
            if x0 < mx1 + halo_x - 1e-3 and x1 > mx0 - halo_x + 1e-3 and \
               y0 < my1 + halo_y - 1e-3 and y1 > my0 - halo_y + 1e-3:
                intruders.append(inst.getName())
    check.expect(not intruders, f"no cell within the macro keep-outs ({len(intruders)} inside{': ' + ', '.join(intruders[:5]) if intruders else ''})")

    # pins
    die_llx, die_lly = um(block, die.xMin()), um(block, die.yMin())
    die_urx, die_ury = um(block, die.xMax()), um(block, die.yMax())
    third = (die_urx - die_llx) / 3
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_EDGES if fnmatch.fnmatchcase(name, rule[0])), None)
        pins = bterm.getBPins()
        if rule is None or not pins:
            wrong.append(f"{name} (no rule or no pin)")
            continue
        box = pins[0].getBBox()
        x = um(block, (box.xMin() + box.xMax()) / 2)
        y = um(block, (box.yMin() + box.yMax()) / 2)
        if rule[1] == "south":
            low, high = rule[2]
            ok = y - die_lly < 0.5 and die_llx + low * third - 1e-3 <= x <= die_llx + high * third + 1e-3
        else:
            ok = x - die_llx < 0.5
        if not ok:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
    check.expect(not wrong, f"pins on their edges and thirds ({len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    # reserved M7 tracks and the empty top layers
    tech = db.getTech()
    m7 = tech.findLayer("M7")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() is not None:
                            shapes.append((net.getName(), part.getTechLayer().getName(),
                                           odb.Rect(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
                else:
                    shapes.append((net.getName(), box.getTechLayer().getName(), box))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((bterm.getName(), box.getTechLayer().getName(), box))
    # signal wires from M7 up, once the block is routed; the M7 enclosures
    # of V6 vias are left out, since an M7 segment meets each of them
    supply_shapes = len(shapes)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer is not None and layer.getName() in ("V7", "M8", "V8", "M9"):
                            shapes.append((net.getName(), layer.getName(), part))
                elif path_shape.layer.getName() in ("M7", "M8", "M9"):
                    shapes.append((net.getName(), path_shape.layer.getName(),
                                   odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    top = [name for name, layer, box in shapes if layer in ("M8", "M9", "V7", "V8")]
    top += [f"obstruction" for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer().getName() in ("M8", "M9")]
    check.expect(not top, f"M8 and M9 empty ({len(top)} shapes)")
    on_track = []
    for name, layer, box in shapes:
        if layer != "M7":
            continue
        x0, x1 = um(block, box.xMin()), um(block, box.xMax())
        first = int((x0 - M7_HALF_WIDTH - RESERVED_FIRST) // RESERVED_PITCH)
        for k in range(first, first + int((x1 - x0) / RESERVED_PITCH) + 3):
            track = RESERVED_FIRST + k * RESERVED_PITCH
            if x0 < track + M7_HALF_WIDTH - 1e-4 and x1 > track - M7_HALF_WIDTH + 1e-4:
                on_track.append(f"{name} {x0:.3f}-{x1:.3f}")
                break
    check.expect(not on_track, f"no shape of the block on a reserved M7 track ({len(on_track)}{': ' + ', '.join(on_track[:3]) if on_track else ''})")
    m7_pins = sum(1 for name, layer, box in shapes[:supply_shapes] if layer == "M7")
    check.expect(m7_pins > 0, f"M7 supply straps present ({m7_pins} shapes)")
    die = block.getDieArea()
    die_lly, die_ury, die_urx = um(block, die.yMin()), um(block, die.yMax()), um(block, die.xMax())
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        center = um(block, (box.xMin() + box.xMax()) / 2)
        if um(block, box.yMin()) <= die_lly + 1e-3 and um(block, box.yMax()) >= die_ury - 1e-3:
            covered.add(round((center - RESERVED_FIRST) / RESERVED_PITCH, 3))
    expected = set()
    k = 0
    while RESERVED_FIRST + k * RESERVED_PITCH + M7_HALF_WIDTH <= die_urx:
        expected.add(float(k))
        k += 1
    missing = expected - covered
    check.expect(not missing, f"obstructions over every reserved M7 track from die edge to die edge ({len(expected) - len(missing)} of {len(expected)})")

    # scan chains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check.expect(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} left)")
    seen = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        order = []
        while net is not None:
            following = [iterm for iterm in sinks(net)
                         if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF")]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                break
            order.append(inst)
            seen.add(inst.getName())
            if driving_port(inst.findITerm("SE").getNet()) != "scan_en":
                check.expect(False, f"{inst.getName()} SE on scan_en")
            net = inst.findITerm("QN").getNet()
        reaches = False
        if net is not None:
            for iterm in sinks(net):
                gate = iterm.getInst()
                for output in gate.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and any(
                            getattr(sink, "getName", None) and sink.getName() == f"scan_out[{chain}]"
                            for sink in sinks(output.getNet(), ports=True)):
                        reaches = True
        check.expect(len(order) > 0 and reaches,
                     f"chain {chain}: scan_in to scan_out through {len(order)} flip-flops")
        if order:
            last = order[-1].getName()
            check.expect(not re.search(r"(^|[./])stage1\b", last), f"chain {chain} ends on {last}, not a synchronizer first stage")
        if chain == CHAINS - 1 and order:
            clocks = {clock_port(inst) for inst in order}
            check.expect(clocks == {"clk_cfg"}, f"chain 15 holds only clk_cfg flip-flops ({sorted(clocks)})")
            names = {inst.getName() for inst in order}
            others = [inst.getName() for inst in flops if clock_port(inst) == "clk_cfg" and inst.getName() not in names]
            check.expect(not others, f"every clk_cfg flip-flop on chain 15 ({len(others)} elsewhere)")
    check.expect(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flip-flops on the chains")

    # threshold voltage mix
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / max(1, len(cells))
    check.expect(share <= SLVT_MAX, f"SLVT share {share:.1f}% of {len(cells)} cells (at most {SLVT_MAX:.0f}%)")

    # planned size
    check_planned_cells(check, len(cells))

    with open(os.environ["CHECK_FLOORPLAN_REPORT"], "w") as report:
        json.dump({"failures": check.failures, "listed": check.listed, "keys": check.keys}, report, indent=1)


def check_planned_cells(check, count):
    margin = PLANNED_CELLS - count
    check.expect(count <= PLANNED_CELLS,
                 f"planned_cells {count:,} cells against the planned {PLANNED_CELLS:,} (margin {margin:,})",
                 key="planned_cells")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def sinks(net, ports=False):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                found += sinks(output.getNet(), ports)
        else:
            found.append(iterm)
    if ports:
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def driving_port(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        iterm = driver.findITerm(pin)
        net = iterm.getNet() if iterm else None
    return None


if __name__ == "__main__":
    if "CHECK_FLOORPLAN_REPORT" in os.environ and "CHECK_FLOORPLAN_SETTINGS" in os.environ:
        inner()
    else:
        parser = argparse.ArgumentParser()
        parser.add_argument("--build", default="build/subotica_icp")
        parser.add_argument("--start", default="2_floorplan.odb")
        parser.add_argument("--placed", default="3_place.odb")
        parser.add_argument("--pending", default="signoff/pending")
        sys.exit(outer(parser.parse_args()))
