# Post-route hold repair: route the changed nets, holding every other wire
#
# Run by `openroad -python`. Its input is flow/eco_hold.tcl's database, in
# which the nets whose pins changed have no wires and every other signal net
# keeps the wires of the ECO's route. Only those nets are routed; every other
# wire, clock nets included, stays exactly as it is.
#
# The detailed router cannot be given the kept wires as they are: on a
# database read back from disk it rips up routed nets far from the change and
# stops with DRT-1231 at their pins (two attempts on run 24's layout). Here
# the router works on a scratch design read from a DEF of the database, in
# its own session, in which each kept wire near a net to be routed is a
# special net, with its shapes as special wires, so that the router sees it
# as fixed and cannot move it. The scratch design holds only the cells and
# wires in windows around those nets, and obstructions cover the rest of the
# die, so that the new routes stay inside the windows. The routed wiring is
# then written into the database with the wire encoder, as the DEF reader
# does, and compared shape for shape with the scratch design's.
#
# The router does not judge every rule from the side of a fixed shape: a
# corner spacing fault between a new patch and the corner of a held net's
# via passed the scratch route and was found by the router's checker on the
# database (run 25's layout). So the router's checker then runs on the
# database over the windows, and each fault between a routed net and any
# other shape becomes an obstruction over the fault's area, on its layer,
# in the next attempt, which routes the same nets again around it. The held
# wires never move.
#
# A new wire beside a clock wire adds coupling to the clock net: on run 24's
# layout one changed net routed 18 nm from a leaf clock net on M3 raised the
# clock slew at that leaf's 11 register pins by 0.12 ps and the banks'
# region skew by 0.1 ps (run 26). So the scratch design also keeps new wires
# away from every held clock wire: an obstruction over each clock segment
# and via on M3 to M7, widened by a keep-out.

import json
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
threads = int(os.environ["NUM_CORES"])
end_iter = int(os.environ["DRT_END_ITER"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
stage_input = os.path.join(build, "5_5_hold_placed.odb")
stage_output = os.path.join(build, "5_5_hold.odb")
work = os.path.join(build, "5_5_hold_route")

# Window around each routed net: the bounding box of its cells, widened by
# this margin (um) on every side
WINDOW_MARGIN_UM = 5.0
# Layers that the obstructions outside the windows cover
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# Layers on which new wires keep away from clock wires, and by how much (um):
# two M3 tracks beside the clock wire's own
CLOCK_KEEPOUT_LAYERS = ["M3", "M4", "M5", "M6", "M7"]
CLOCK_KEEPOUT_UM = 0.072
# The checker's boxes: the windows, widened by this margin (um)
CHECK_MARGIN_UM = 1.0
# An obstruction over a fault's area is widened by this margin (um)
GUARD_MARGIN_UM = 0.01
ATTEMPTS = 4

step_start = time.time()


def progress(step):
    global step_start
    with open("/proc/self/status") as status:
        text = status.read()
    resident = int(re.search(r"VmRSS:\s+(\d+)", text).group(1)) / 1048576.0
    peak = int(re.search(r"VmHWM:\s+(\d+)", text).group(1)) / 1048576.0
    now = time.time()
    print("eco_hold_route: %-34s %8.1f s   memory %5.1f GB   peak %5.1f GB"
          % (step, now - step_start, resident, peak), flush=True)
    step_start = now


def fail(message):
    print("eco_hold_route: ERROR: " + message, flush=True)
    sys.exit(1)


def overlaps(box, window):
    return box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]


def inside(box, window):
    return window[0] <= box[0] and window[1] <= box[1] and box[2] <= window[2] and box[3] <= window[3]


def is_signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def routing_tokens(body):
    """Tokens of a DEF net's regular wiring, from '+ ROUTED' to its end"""
    routing = body[body.index("+ ROUTED") + len("+ ROUTED"):]
    if re.search(r"\+\s", routing):
        return None
    return re.findall(r"\(\s*[^)]*\)|\S+", routing)


def net_entries(def_text):
    """Each regular net's text in a DEF, by name"""
    section = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    return dict(re.findall(r"\n\s*- (\S+) (.*?);(?=\n|$)", section, re.S))


def path_shapes(wire):
    """Segments (layer, box) and vias (via, x, y, box) of a wire; the
    iterator leaves out the router's patches (RECT in a DEF)"""
    rects = []
    vias = []
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                point = shape.getViaXY()
                vias.append((shape.getTechVia() or shape.getVia(), point[0], point[1], box))
            else:
                rects.append((shape.getTechLayer(), box))
    return rects, vias


def shape_key(wire):
    """A wire's segments and vias by name, sorted, for comparison"""
    rects, vias = path_shapes(wire)
    return sorted([[layer.getName()] + list(box) for layer, box in rects] +
                  [[via.getName(), x, y] for via, x, y, _ in vias])


def scratch(folder):
    """Route the released nets in a scratch design (a session of its own)"""
    with open(os.path.join(folder, "input.json")) as channel:
        setup = json.load(channel)
    windows = setup["windows"]
    released = set(setup["released"])
    tech = Tech()
    for lef in setup["lefs"]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(setup["def"])
    block = design.getBlock()
    scratch_tech = design.getDb().getTech()
    progress("scratch read")

    # The router's patches (RECT) of every wire, from the DEF: each follows
    # a point on its path's layer
    with open(setup["def"]) as channel:
        entries = net_entries(channel.read())
    patches = {}
    for name, body in entries.items():
        if " RECT " not in body:
            continue
        tokens = routing_tokens(body)
        if tokens is None:
            fail("net %s: unexpected attribute after its routing in the DEF" % name)
        layer = None
        x = y = None
        expect_layer = True
        for i, token in enumerate(tokens):
            if expect_layer:
                layer = scratch_tech.findLayer(token)
                expect_layer = False
            elif token == "NEW":
                expect_layer = True
            elif token.startswith("(") and tokens[i - 1] != "RECT":
                values = token[1:-1].split()
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = [int(v) for v in tokens[i + 1][1:-1].split()]
                patches.setdefault(name, []).append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    del entries
    progress("patches")

    # Hold every wire near a window as a special net; leave out the rest
    keepout = int(round(CLOCK_KEEPOUT_UM * block.getDbUnitsPerMicron()))
    keepout_boxes = []
    held = 0
    dropped = 0
    held_shapes = 0
    for net in list(block.getNets()):
        if not is_signal(net):
            continue
        name = net.getName()
        wire = net.getWire()
        if name in released:
            if wire is not None:
                fail("net %s to be routed has wires in the scratch design" % name)
            continue
        if wire is None:
            odb.dbNet.destroy(net)
            dropped += 1
            continue
        rects, vias = path_shapes(wire)
        rects += patches.get(name, [])
        near = any(overlaps(box, window) for _, box in rects for window in windows) or \
            any(overlaps(box, window) for _, _, _, box in vias for window in windows)
        if not near:
            odb.dbNet.destroy(net)
            dropped += 1
            continue
        if net.getSigType() == "CLOCK":
            keepout_boxes += [(layer.getName(), box) for layer, box in rects]
            keepout_boxes += [(layer.getName(), box) for via, _, _, box in vias
                              for layer in (via.getBottomLayer(), via.getTopLayer())]
        swire = odb.dbSWire.create(net, "ROUTED")
        for layer, box in rects:
            odb.dbSBox.create(swire, layer, box[0], box[1], box[2], box[3], "NONE")
        for via, x, y, _ in vias:
            odb.dbSBox.create(swire, via, x, y, "NONE")
        held_shapes += len(rects) + len(vias)
        odb.dbWire.destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1
    print("eco_hold_route: %d nets held as special wires (%d shapes), %d nets left out"
          % (held, held_shapes, dropped), flush=True)

    # Keep the cells in the windows and those of the nets to be routed
    keep = set(setup["cells"])
    removed = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if inst.getName() in keep or any(overlaps(box, window) for window in windows):
            continue
        odb.dbInst.destroy(inst)
        removed += 1
    print("eco_hold_route: %d cells kept, %d left out" % (len(block.getInsts()), removed), flush=True)

    # Obstructions over the die outside the windows
    die = block.getDieArea()
    die_box = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    edges = sorted(set([die_box[0], die_box[2]] + [w[0] for w in windows] + [w[2] for w in windows]))
    blocks = []
    for x0, x1 in zip(edges, edges[1:]):
        covered = sorted((w[1], w[3]) for w in windows if w[0] <= x0 and x1 <= w[2])
        y = die_box[1]
        for y0, y1 in covered:
            if y0 > y:
                blocks.append((x0, y, x1, y0))
            y = max(y, y1)
        if y < die_box[3]:
            blocks.append((x0, y, x1, die_box[3]))
    for name in BLOCKED_LAYERS:
        layer = scratch_tech.findLayer(name)
        for box in blocks:
            odb.dbObstruction.create(block, layer, *box)
    print("eco_hold_route: %d obstructions on each of %s" % (len(blocks), " ".join(BLOCKED_LAYERS)),
          flush=True)
    # Keep-out around the held clock wires
    keepout_count = 0
    for name, box in keepout_boxes:
        if name in CLOCK_KEEPOUT_LAYERS:
            odb.dbObstruction.create(block, scratch_tech.findLayer(name), box[0] - keepout,
                                     box[1] - keepout, box[2] + keepout, box[3] + keepout)
            keepout_count += 1
    print("eco_hold_route: %d obstructions keep new wires %.3f um from clock wires on %s"
          % (keepout_count, CLOCK_KEEPOUT_UM, " ".join(CLOCK_KEEPOUT_LAYERS)), flush=True)
    for name, box in setup["guards"]:
        odb.dbObstruction.create(block, scratch_tech.findLayer(name), *box)
    if setup["guards"]:
        print("eco_hold_route: %d obstructions over earlier faults" % len(setup["guards"]), flush=True)
    progress("scratch design")

    # Route with the flow's layers and passes
    drc_report = os.path.join(folder, "drc.rpt")
    for command in [
            "set_thread_count %d" % threads,
            "set_routing_layers -signal M2-M7 -clock M4-M7",
            "set_global_routing_layer_adjustment M2 0.5",
            "set_global_routing_layer_adjustment M3 0.4",
            "set_global_routing_layer_adjustment M4-M7 0.2",
            "global_route -verbose",
            "detailed_route -output_drc %s -droute_end_iter %d -verbose 1" % (drc_report, end_iter)]:
        print("eco_hold_route: " + command, flush=True)
        design.evalTclString(command)
        progress(command.split()[0])
    with open(drc_report) as report:
        violations = len(re.findall(r"violation type:", report.read()))
    if violations:
        fail("detailed_route left %d violations (%s)" % (violations, drc_report))

    # Every routed net lies inside the windows, patches included
    routed_def = os.path.join(folder, "routed.def")
    odb.write_def(block, routed_def)
    with open(routed_def) as channel:
        entries = net_entries(channel.read())
    result = {}
    for name in sorted(released):
        wire = block.findNet(name).getWire()
        if wire is None or name not in entries or "+ ROUTED" not in entries[name]:
            fail("net %s has no wires after the route" % name)
        tokens = routing_tokens(entries[name])
        if tokens is None:
            fail("net %s: unexpected attribute after its routing" % name)
        boxes = [box for _, box in path_shapes(wire)[0]] + [v[3] for v in path_shapes(wire)[1]]
        x = y = None
        for i, token in enumerate(tokens):
            if token.startswith("(") and tokens[i - 1] != "RECT":
                values = token[1:-1].split()
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = [int(v) for v in tokens[i + 1][1:-1].split()]
                boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
        for box in boxes:
            if not any(inside(box, window) for window in windows):
                fail("net %s has a shape outside the windows at (%d %d) (%d %d)" % ((name,) + tuple(box)))
        result[name] = {"length": wire.getLength(), "shapes": shape_key(wire)}
    with open(os.path.join(folder, "routed.json"), "w") as channel:
        json.dump(result, channel)
    progress("scratch checks")


def encode(main_block, main_tech, name, tokens):
    """Write a net's DEF wiring into the database, as the DEF reader does"""
    net = main_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    i = 0
    expect_layer = True
    while i < len(tokens):
        token = tokens[i]
        if expect_layer:
            layer = main_tech.findLayer(token)
            if layer is None:
                fail("net %s: unknown layer %s" % (name, token))
            encoder.newPath(layer, "ROUTED")
            expect_layer = False
        elif token == "NEW":
            expect_layer = True
        elif token.startswith("("):
            values = token[1:-1].split()
            if len(values) not in (2, 3):
                fail("net %s: unexpected point %s" % (name, token))
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                # An end extension other than half the width
                encoder.addPoint(x, y, int(values[2]), 0)
            else:
                encoder.addPoint(x, y)
        elif token == "RECT":
            values = tokens[i + 1][1:-1].split()
            if len(values) != 4:
                fail("net %s: unexpected patch %s" % (name, tokens[i + 1]))
            encoder.addRect(*[int(v) for v in values])
            i += 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            fail("net %s: unexpected %s in its routing" % (name, token))
        else:
            tech_via = main_tech.findVia(token)
            if tech_via is not None:
                encoder.addTechVia(tech_via)
            else:
                via = main_block.findVia(token)
                if via is None:
                    fail("net %s: unknown via %s" % (name, token))
                encoder.addVia(via)
        i += 1
    encoder.end()
    return wire


def check(folder, database, boxes):
    """The router's checker on a database over boxes; the faults' sources"""
    script = os.path.join(folder, "check.tcl")
    with open(script, "w") as channel:
        channel.write("read_db %s\nset_thread_count %d\n" % (database, threads))
        for i, box in enumerate(boxes):
            channel.write("drt::check_drc -box {%d %d %d %d} -output_file %s\n"
                          % (tuple(box) + (os.path.join(folder, "check_%d.rpt" % i),)))
    with open(os.path.join(folder, "check.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail("the router's checker stopped (%s)" % os.path.join(folder, "check.log"))
    faults = []
    for i in range(len(boxes)):
        path = os.path.join(folder, "check_%d.rpt" % i)
        if not os.path.exists(path):
            fail("the router's checker wrote no report for box %d" % i)
        with open(path) as channel:
            text = channel.read()
        for kind, sources, where in re.findall(
                r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text):
            faults.append((kind, sources.split(), where))
        if text.strip() and not faults:
            fail("unread report %s" % path)
    return faults


def main():
    for stale in ("5_5_hold.odb",):
        if os.path.exists(os.path.join(build, stale)):
            os.remove(os.path.join(build, stale))
    if os.path.isdir(work):
        subprocess.run(["rm", "-rf", work], check=True)
    os.makedirs(work)
    if not os.path.exists(stage_input):
        fail(stage_input + " is missing (flow/eco_hold.tcl writes it)")

    tech = Tech()
    design = Design(tech)
    design.readDb(stage_input)
    db = design.getDb()
    block = design.getBlock()
    progress("load")

    if os.path.exists(os.path.join(build, "5_5_hold_unchanged")):
        print("eco_hold_route: no cell changed; nothing to route", flush=True)
        odb.write_db(db, stage_output)
        progress("write_db")
        return

    # The changed nets: signal nets with two or more pins and no wires
    changed = []
    for net in block.getNets():
        if is_signal(net) and net.getWire() is None and \
                len(net.getITerms()) + len(net.getBTerms()) >= 2:
            changed.append(net.getName())
    if not changed:
        fail("no signal net without wires, though flow/eco_hold.tcl changed cells")
    print("eco_hold_route: %d changed nets: %s" % (len(changed), " ".join(changed)), flush=True)

    # Supply pins of the new cells join the grid's nets, as global_connect does
    supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for kind, net in supplies.items():
        if net is None or not net.isSpecial() or net.getSigType() != kind:
            fail("no special %s net of the grid" % kind)
    joined = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in supplies and iterm.getNet() is None:
                iterm.connect(supplies[kind])
                iterm.setSpecial()
                joined += 1
    print("eco_hold_route: %d supply pins joined to the grid's nets" % joined, flush=True)

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for lib in db.getLibs():
        path = os.path.join(platform, "lef", lib.getName() + ".lef")
        if not os.path.exists(path):
            fail("no LEF for library " + lib.getName())
        lefs.append(path)
    dbu = block.getDbUnitsPerMicron()
    margin = int(round(WINDOW_MARGIN_UM * dbu))
    die = block.getDieArea()
    die_box = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]

    released = list(changed)
    guards = []
    guard_margin = int(round(GUARD_MARGIN_UM * dbu))
    for attempt in range(1, ATTEMPTS + 1):
        folder = os.path.join(work, "attempt%d" % attempt)
        os.makedirs(folder)
        print("eco_hold_route: attempt %d routes %d nets" % (attempt, len(released)), flush=True)
        for name in released:
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())

        # Windows: each net's cells, widened and merged where they overlap
        windows = []
        cells = set()
        for name in released:
            net = block.findNet(name)
            boxes = []
            for iterm in net.getITerms():
                inst = iterm.getInst()
                cells.add(inst.getName())
                box = inst.getBBox()
                boxes.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        boxes.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            windows.append([max(die_box[0], min(b[0] for b in boxes) - margin),
                            max(die_box[1], min(b[1] for b in boxes) - margin),
                            min(die_box[2], max(b[2] for b in boxes) + margin),
                            min(die_box[3], max(b[3] for b in boxes) + margin)])
        merged = True
        while merged:
            merged = False
            for i in range(len(windows)):
                for j in range(i + 1, len(windows)):
                    if overlaps(windows[i], windows[j]):
                        a, b = windows[i], windows.pop(j)
                        windows[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                        merged = True
                        break
                if merged:
                    break
        for window in windows:
            print("eco_hold_route: window (%.3f %.3f) (%.3f %.3f) um"
                  % tuple(v / dbu for v in window), flush=True)

        # The scratch route, in a session of its own
        full_def = os.path.join(folder, "full.def")
        odb.write_def(block, full_def)
        with open(os.path.join(folder, "input.json"), "w") as channel:
            json.dump({"windows": windows, "released": released, "cells": sorted(cells),
                       "lefs": lefs, "def": full_def, "guards": guards}, channel)
        progress("write_def")
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python",
                                 os.path.join(os.environ["PROJECT_ROOT"], "flow", "eco_hold_route.py")],
                                env=dict(os.environ, ECO_HOLD_SCRATCH=folder)).returncode
        if status != 0:
            fail("the scratch route of attempt %d stopped" % attempt)

        # Write the routed wiring into the database and compare it
        with open(os.path.join(folder, "routed.def")) as channel:
            entries = net_entries(channel.read())
        with open(os.path.join(folder, "routed.json")) as channel:
            routed = json.load(channel)
        for name in released:
            tokens = routing_tokens(entries[name])
            wire = encode(block, db.getTech(), name, tokens)
            if wire.getLength() != routed[name]["length"]:
                fail("net %s: %d dbu of wire in the database against %d in the scratch design"
                     % (name, wire.getLength(), routed[name]["length"]))
            if shape_key(wire) != routed[name]["shapes"]:
                fail("net %s: its shapes in the database differ from the scratch design's" % name)
            print("eco_hold_route: net %s routed, %.3f um" % (name, wire.getLength() / dbu), flush=True)
        for net in block.getNets():
            if is_signal(net) and len(net.getITerms()) + len(net.getBTerms()) >= 2 and \
                    net.getWire() is None:
                fail("net %s has no wires" % net.getName())
        candidate = os.path.join(folder, "candidate.odb")
        odb.write_db(db, candidate)
        progress("write_db")

        # The router's checker over the windows, on the database
        check_margin = int(round(CHECK_MARGIN_UM * dbu))
        boxes = [[max(die_box[0], w[0] - check_margin), max(die_box[1], w[1] - check_margin),
                  min(die_box[2], w[2] + check_margin), min(die_box[3], w[3] + check_margin)]
                 for w in windows]
        faults = check(folder, candidate, boxes)
        new_guards = []
        routed_sources = set("net:" + name for name in released)
        for kind, sources, where in faults:
            if not set(sources) & routed_sources or not set(sources) - routed_sources:
                continue
            print("eco_hold_route: fault %s between %s at %s" % (kind, " and ".join(sources), where),
                  flush=True)
            place = re.fullmatch(r"\(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s*on Layer (\S+)",
                                 where.strip())
            if place is None:
                fail("unread place of a fault: " + where)
            x0, y0, x1, y1 = [int(round(float(v) * dbu)) for v in place.groups()[:4]]
            new_guards.append([place.group(5), [x0 - guard_margin, y0 - guard_margin,
                                                x1 + guard_margin, y1 + guard_margin]])
        progress("check")
        if not new_guards:
            print("eco_hold_route: %d markers in the windows, none between a routed net and another "
                  "shape" % len(faults), flush=True)
            os.rename(candidate, stage_output)
            print("eco_hold_route: %d nets routed in attempt %d: %s"
                  % (len(released), attempt, " ".join(released)), flush=True)
            return
        print("eco_hold_route: attempt %d: %d faults become obstructions in the next attempt"
              % (attempt, len(new_guards)), flush=True)
        guards += new_guards
    fail("faults between routed nets and other shapes after %d attempts" % ATTEMPTS)


if os.environ.get("ECO_HOLD_SCRATCH"):
    scratch(os.environ["ECO_HOLD_SCRATCH"])
else:
    main()
