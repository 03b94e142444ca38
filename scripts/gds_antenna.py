"""Antenna ratios measured on the final GDS, through the layout of every cell and SRAM macro."""

import argparse
import multiprocessing
import multiprocessing.connection
import os
import pickle
import re
import subprocess
import sys
import tempfile
import time
import traceback

import klayout.db as db

THREADS = 4
WORST_COUNT = 20

DRAWING = {
    "diff": (65, 20),
    "poly": (66, 20),
    "licon": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
PIN_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
LABEL_DATATYPES = [5, 16]

# Conductors in process order. Each judged layer is checked on the stack up to and
# including it, with the pieces as they stand when that layer is etched.
STACK = ["poly", "licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
JUDGED = STACK[2:]
CUTS = {"mcon", "via", "via2", "via3", "via4"}


class CheckError(Exception):
    pass


class Design:
    pass


# Tech LEF rules

def read_rules(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise CheckError(f"cannot read {lef_path}: {error.strerror}")
    text = re.sub(r"#.*", "", text)

    rules = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if name not in JUDGED:
            continue

        # Rules after an ANTENNAMODEL line belong to that model, and OXIDE1 is the default.
        model = "OXIDE1"
        rule = {"thickness": None, "pwl": None}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "THICKNESS":
                rule["thickness"] = float(words[1])
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif model == "OXIDE1" and words[0] == wanted_ratio(name):
                rule["pwl"] = parse_ratio(words[1:], name)
        rules[name] = rule

    for name in JUDGED:
        rule = rules.get(name)
        if rule is None or rule["pwl"] is None:
            raise CheckError(f"no OXIDE1 {wanted_ratio(name)} for {name} in {lef_path}")
        if name not in CUTS and rule["thickness"] is None:
            raise CheckError(f"no THICKNESS for {name} in {lef_path}")
    return rules


def wanted_ratio(layer):
    return "ANTENNADIFFAREARATIO" if layer in CUTS else "ANTENNADIFFSIDEAREARATIO"


def parse_ratio(words, layer):
    if words[0] != "PWL":
        return [(0.0, float(words[0]))]
    numbers = [float(word) for word in words[1:] if word not in "()"]
    if not numbers or len(numbers) % 2:
        raise CheckError(f"cannot read the PWL of {layer}: {' '.join(words)}")
    return list(zip(numbers[0::2], numbers[1::2]))


# Linear between the points, flat before the first and beyond the last
def limit_of(pwl, diffusion):
    if diffusion <= pwl[0][0]:
        return pwl[0][1]
    for (x0, y0), (x1, y1) in zip(pwl, pwl[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return pwl[-1][1]


# Layout preparation

def load_layout(gds_path, top_name):
    if not os.path.isfile(gds_path):
        raise CheckError(f"no GDS at {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {gds_path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops[:5])
            raise CheckError(f"{len(tops)} top cells in {gds_path} ({names}), name one with --top")
        top = tops[0]
    return layout, top


def drawing_layers(layout, top):
    indexes = {}
    missing = []
    for name, (number, datatype) in DRAWING.items():
        index = layout.find_layer(number, datatype)
        if index is None or db.RecursiveShapeIterator(layout, top, index).at_end():
            missing.append(f"{name} {number}/{datatype}")
        indexes[name] = index
    if missing:
        raise CheckError("layers without shapes under the top cell: " + ", ".join(missing))

    # Pin shapes join the drawing, so that a wire and its pin merge into one outline.
    shape_types = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    for name in PIN_LAYERS:
        number = DRAWING[name][0]
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is not None:
            layout.copy_layer(pins, indexes[name], shape_types)
    return indexes


# The routing is whatever the top cell holds outside the kit's cells: its own shapes
# and the via cells that the router placed. A copy of it on a marker layer per
# conductor tells the pieces that the routing reaches from those wholly inside a cell.
def routing_markers(layout, top, indexes, kit_pattern):
    kit_cells = set()
    for instance in top.each_inst():
        if kit_pattern.search(instance.cell.name):
            kit_cells.add(instance.cell_index)
    if not kit_cells:
        raise CheckError(f"no cell under {top.name} matches the kit pattern '{kit_pattern.pattern}'")

    markers = {}
    for name in STACK:
        shapes = db.RecursiveShapeIterator(layout, top, indexes[name])
        shapes.unselect_cells(list(kit_cells))
        marker = layout.layer()
        top.shapes(marker).insert(shapes)
        if not top.shapes(marker).is_empty():
            markers[name] = marker
    return markers, len(kit_cells)


# Netlist stages

# Every judged layer needs its own extraction of the stack below it. One extraction
# runs on one core, so the layers are shared out over THREADS processes forked from
# the loaded layout, the largest stacks first.
def measure_all(design, rules, work_folder, log):
    waiting = list(reversed(JUDGED))
    running = {}
    summaries = {}
    context = multiprocessing.get_context("fork")
    try:
        while waiting or running:
            while waiting and len(running) < THREADS:
                name = waiting.pop(0)
                result_path = os.path.join(work_folder, name + ".pickle")
                worker = context.Process(target=measure_worker, args=(design, rules[name], name, result_path))
                worker.start()
                running[worker.sentinel] = (worker, name, result_path)

            for sentinel in multiprocessing.connection.wait(list(running)):
                worker, name, result_path = running.pop(sentinel)
                worker.join()
                if worker.exitcode != 0 or not os.path.isfile(result_path):
                    raise CheckError(f"the {name} stage stopped with exit code {worker.exitcode}")
                with open(result_path, "rb") as result:
                    summary = pickle.load(result)
                if "error" in summary:
                    raise CheckError(f"the {name} stage failed: {summary['error']}")
                summaries[name] = summary
                log(f"{name}: {summary['seconds']:.0f} s")

    # A failed stage stops the others, which would otherwise run on for minutes.
    finally:
        for worker, _, _ in running.values():
            worker.terminate()
            worker.join()
    return summaries


def measure_worker(design, rule, name, result_path):
    start = time.time()
    try:
        pieces = measure(design, rule, name)
        summary = summarize(pieces)
    except Exception as error:
        traceback.print_exc()
        summary = {"error": str(error)}
    summary["seconds"] = time.time() - start
    with open(result_path, "wb") as result:
        pickle.dump(summary, result)


def measure(design, rule, name):
    layout = design.layout
    netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, design.top, []))
    netter.threads = 1

    stack = STACK[:STACK.index(name) + 1]
    regions = {layer: netter.make_layer(design.indexes[layer], layer) for layer in stack}
    diffusion = netter.make_layer(design.indexes["diff"], "diff")
    gate = regions["poly"] & diffusion
    source_drain = diffusion - regions["poly"]
    netter.register(gate, "gate")
    netter.register(source_drain, "source_drain")

    netter.connect(gate)
    netter.connect(source_drain)
    netter.connect(gate, regions["poly"])
    netter.connect(source_drain, regions["licon"])
    for layer in stack:
        netter.connect(regions[layer])
    for lower, upper in zip(stack, stack[1:]):
        netter.connect(regions[lower], regions[upper])

    routing = {}
    for layer in stack:
        if layer in design.markers:
            routing[layer] = netter.make_layer(design.markers[layer], "routing_" + layer)
            netter.connect(routing[layer])
            netter.connect(routing[layer], regions[layer])

    # Labels name the cells' pins for the report.
    for layer in stack:
        if layer not in PIN_LAYERS:
            continue
        for datatype in LABEL_DATATYPES:
            index = layout.find_layer(DRAWING[layer][0], datatype)
            if index is not None:
                netter.connect(regions[layer], netter.make_text_layer(index, f"{layer}_label_{datatype}"))

    netter.extract_netlist()

    # A piece without shapes on the layer collects nothing there and is left out.
    collector = "area(collector)" if name in CUTS else "perimeter(collector)"
    routing_area = " + ".join(f"area(routing_{layer})" for layer in routing) or "0"
    expression = (
        f"skip(area(collector) == 0); put('gate', area); put('diffusion', area(diffusion)); "
        f"put('collector', {collector}); put('routing', {routing_area}); put('net', net.cluster_id)"
    )
    secondary = {"collector": regions[name], "diffusion": source_drain}
    secondary.update({"routing_" + layer: region for layer, region in routing.items()})
    output = netter.evaluate_nets(gate, secondary, expression, {})

    # Copy the hierarchical result out, so that a piece inside a cell is seen once and
    # not once for every placement of that cell.
    target = db.Layout()
    target.dbu = netter.internal_layout().dbu
    target_top = target.create_cell(netter.internal_top_cell().name)
    target_layer = target.layer()
    output.insert_into(target, target_top.cell_index(), target_layer)

    scale = 1.0 if name in CUTS else rule["thickness"]
    pieces = {}
    for cell in target.each_cell():
        in_top = cell.cell_index() == target_top.cell_index()
        for shape in cell.shapes(target_layer).each():
            values = shape.properties()
            key = (cell.name, values["net"])
            if key in pieces or values["gate"] <= 0:
                continue
            centre = shape.dbbox().center()
            pieces[key] = {
                "net": values["net"],
                "layer": name,
                "judged": in_top and values["routing"] > 0,
                "cell": cell.name,
                "gate": values["gate"],
                "diffusion": values["diffusion"],
                "ratio": values["collector"] * scale / values["gate"],
                "limit": limit_of(rule["pwl"], values["diffusion"]),
                "x": centre.x,
                "y": centre.y,
            }

    judged = [piece for piece in pieces.values() if piece["judged"]]
    for piece in sorted(judged, key=margin, reverse=True)[:WORST_COUNT]:
        piece["pin"] = gate_pin(netter, piece, design.kit_pattern)
    return list(pieces.values())


# The kit cell or macro placed over the gate, and its pin on the piece
def gate_pin(netter, piece, kit_pattern):
    layout = netter.internal_layout()
    circuit = netter.netlist().circuit_by_cell_index(netter.internal_top_cell().cell_index())
    net = circuit.net_by_cluster_id(piece["net"])
    point = db.DPoint(piece["x"], piece["y"])
    for reference in net.each_subcircuit_pin():
        subcircuit = reference.subcircuit()
        cell = subcircuit.circuit_ref()
        if not kit_pattern.search(cell.name):
            continue
        if layout.cell(cell.cell_index).dbbox().transformed(subcircuit.trans).contains(point):
            inner = cell.net_for_pin(reference.pin())
            return cell.name.split("$")[0], inner.name if inner is not None and inner.name else "?"
    return None


def margin(piece):
    return piece["ratio"] / piece["limit"]


def summarize(pieces):
    judged = [piece for piece in pieces if piece["judged"]]
    kit = [piece for piece in pieces if not piece["judged"]]
    return {
        "judged": len(judged),
        "over": sum(1 for piece in judged if piece["ratio"] > piece["limit"]),
        "worst": sorted(judged, key=margin, reverse=True)[:WORST_COUNT],
        "kit": len(kit),
        "kit_over": sum(1 for piece in kit if piece["ratio"] > piece["limit"]),
        "kit_worst": max(kit, key=margin) if kit else None,
    }


# ODB names

ODB_LOOKUP = """
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [open $::env(POINTS)]
while {[gets $points line] >= 0} {
    lassign $line rank x y master pin
    lappend wanted($master) [list $rank [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $pin]
}
close $points

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists wanted($master)]} {
        continue
    }
    set box [$inst getBBox]
    foreach point $wanted($master) {
        lassign $point rank x y pin
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        set net -
        set iterm [$inst findITerm $pin]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
            set net [[$iterm getNet] getName]
        }
        puts "name $rank [$inst getName]/$pin $net"
    }
}
"""


# The instance and net over each of the worst pieces, by the gate's cell and pin. A
# lookup that fails leaves a note and does not change the verdict.
def odb_names(odb_path, summaries, work_folder):
    worst = [piece for summary in summaries.values() for piece in summary["worst"]]
    worst = sorted(worst, key=margin, reverse=True)[:WORST_COUNT]
    points_path = os.path.join(work_folder, "points.txt")
    script_path = os.path.join(work_folder, "names.tcl")
    with open(points_path, "w") as points:
        for rank, piece in enumerate(worst, 1):
            if piece.get("pin"):
                points.write(f"{rank} {piece['x']} {piece['y']} {piece['pin'][0]} {{{piece['pin'][1]}}}\n")
    with open(script_path, "w") as script:
        script.write(ODB_LOOKUP)

    environment = dict(os.environ, ODB=odb_path, POINTS=points_path)
    command = ["openroad", "-exit", "-no_init", "-threads", "1", script_path]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {"note": f"No names from {odb_path}: {error}"}

    names = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "name":
            names[int(words[1])] = f"{words[2]} ({words[3]})"
    if run.returncode != 0 or not names:
        names["note"] = f"No names from {odb_path} (openroad exit {run.returncode})."
    return names


# Report

def write_report(path, header, summaries, names, failure):
    lines = [header, ""]
    if summaries:
        lines.append(f"{'layer':<7}{'judged':>9}{'over':>7}{'worst ratio':>13}{'limit':>9}"
                     f"{'kit pieces':>12}{'kit over':>10}{'kit worst':>11}{'limit':>9}  kit worst cell")
        for name in JUDGED:
            summary = summaries.get(name)
            if summary is None:
                lines.append(f"{name:<7}  not measured")
                continue
            line = f"{name:<7}{summary['judged']:>9}{summary['over']:>7}"
            if summary["worst"]:
                worst = summary["worst"][0]
                line += f"{worst['ratio']:>13.1f}{worst['limit']:>9.1f}"
            else:
                line += f"{'-':>13}{'-':>9}"
            line += f"{summary['kit']:>12}{summary['kit_over']:>10}"
            worst = summary["kit_worst"]
            if worst:
                line += f"{worst['ratio']:>11.1f}{worst['limit']:>9.1f}  {worst['cell']}"
            lines.append(line)
        lines.append("")

    judged = sum(summary["judged"] for summary in summaries.values())
    over = sum(summary["over"] for summary in summaries.values())
    worst = [piece for summary in summaries.values() for piece in summary["worst"]]
    if worst:
        worst = sorted(worst, key=margin, reverse=True)[:WORST_COUNT]
        lines.append(f"worst {len(worst)} judged pieces by ratio over limit")
        lines.append(f"{'rank':>4}  {'layer':<6}{'ratio':>10}{'limit':>10}{'gate um2':>11}{'diff um2':>11}"
                     f"{'x um':>11}{'y um':>11}  gate pin")
        for rank, piece in enumerate(worst, 1):
            pin = "/".join(piece["pin"]) if piece.get("pin") else "-"
            if rank in names:
                pin = names[rank]
            lines.append(f"{rank:>4}  {piece['layer']:<6}{piece['ratio']:>10.1f}{piece['limit']:>10.1f}"
                         f"{piece['gate']:>11.4f}{piece['diffusion']:>11.4f}{piece['x']:>11.3f}{piece['y']:>11.3f}"
                         f"  {pin}")
        lines.append("")
        if names.get("note"):
            lines.append(names["note"])
            lines.append("")

    if failure is None and judged == 0:
        failure = "no judged piece, so nothing was checked"
    if failure is not None:
        verdict = f"gds_antenna: ERROR, {failure}"
        status = 2
    elif over:
        verdict = f"gds_antenna: FAIL, {over} of {judged} judged pieces over the limit"
        status = 1
    else:
        verdict = f"gds_antenna: PASS, {judged} judged pieces within the limit"
        status = 0
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return status


def main():
    default_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--report")
    parser.add_argument("--top")
    parser.add_argument("--lef", default=default_lef)
    parser.add_argument("--kit-cells", default="^sky130_",
                        help="pattern of the kit's cell and macro names among the top cell's children")
    parser.add_argument("--odb", help="database of the same layout, to name the instance and net of the worst pieces")
    args = parser.parse_args()

    start = time.time()

    def log(message):
        print(f"gds_antenna: {message} ({time.time() - start:.0f} s)", file=sys.stderr, flush=True)

    header = (f"Antenna ratios of {args.gds} by layer against {os.path.basename(args.lef)}. Only pieces that "
              f"the routing reaches are judged, and those wholly inside a kit cell or macro are counted "
              f"once per cell as information.")
    summaries = {}
    names = {}
    failure = None
    try:
        rules = read_rules(args.lef)
        design = Design()
        design.layout, design.top = load_layout(args.gds, args.top)
        header = header.replace(args.gds, f"{args.gds} (top {design.top.name})", 1)
        log(f"read {args.gds}")
        design.indexes = drawing_layers(design.layout, design.top)
        design.kit_pattern = re.compile(args.kit_cells)
        design.markers, kit_count = routing_markers(design.layout, design.top, design.indexes, design.kit_pattern)
        log(f"{kit_count} kit cells under {design.top.name}")
        with tempfile.TemporaryDirectory(prefix="gds_antenna.") as work_folder:
            summaries = measure_all(design, rules, work_folder, log)
            if args.odb:
                names = odb_names(args.odb, summaries, work_folder)
    except CheckError as error:
        failure = str(error)
    except Exception as error:
        traceback.print_exc()
        failure = f"the check stopped: {error}"
    sys.exit(write_report(args.report, header, summaries, names, failure))


if __name__ == "__main__":
    main()
