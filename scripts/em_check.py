# usage: openroad -python -no_init -exit scripts/em_check.py [--ir DIR] [--odb FILE] [--lef FILE] [--worst N] [--report FILE]

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25
SHARE = 0.60
BUCKET_UM = 20.0
WORST_SHOWN = 8
VIA_REACH_UM = 10.0

# The kit's process specification gives every via limit per via, so the per-cut reading is the one
# judged. The per-area reading is reported beside it.
KIT_READING = ("The SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current Densities, gives Via1 to "
               "Via4 0.4 mA and TopVia1 1.4 mA per via (JMAXVIA1 to JMAXVIA4, JMAXTVIA1, for 11 years at 105 C), "
               "which settles the LEF's single cut value as current per cut.")

report_lines = []


def say(line=""):
    print(line)
    report_lines.append(line)


def fail(message):
    say(f"em_check: FAIL: {message}")
    write_report()
    sys.exit(1)


def write_report():
    if report_path:
        Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        Path(report_path).write_text("\n".join(report_lines) + "\n")


def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    text = re.sub(r"#[^\n]*", " ", Path(lef).read_text())
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(\s*TABLEENTRIES\s+([^;]*);)?", body)
        if not kind or not density:
            continue
        head = density.group(1).split()
        if density.group(3):
            widths = [float(value) for value in head[1:]]
            values = [float(value) for value in density.group(3).split()]
            limits[name] = (kind.group(1), list(zip(widths, values)))
        else:
            limits[name] = (kind.group(1), [(0.0, float(head[0]))])
    return limits


def limit_at(table, width):
    """The table's value at this width, interpolated between entries."""
    if len(table) == 1 or width <= table[0][0]:
        return table[0][1]
    for (low_width, low_value), (high_width, high_value) in zip(table, table[1:]):
        if width <= high_width:
            return low_value + (high_value - low_value) * (width - low_width) / (high_width - low_width)
    return table[-1][1]


class Index:
    """Rectangles by layer, in buckets, for point and segment look-ups."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.size = int(BUCKET_UM * dbu)
        self.buckets = defaultdict(list)

    def add(self, layer, box, item):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets[(layer, column, row)].append((box, item))

    def covering(self, layer, points, slack=2):
        column, row = points[0][0] // self.size, points[0][1] // self.size
        found = []
        for box, item in self.buckets.get((layer, column, row), ()):
            if all(box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack for x, y in points):
                found.append((box, item))
        return found


report_path = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default=f"build/signoff/{os.environ.get('BLOCK', 'ogee_dfa')}/ir")
    parser.add_argument("--odb", default=f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.odb")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--worst", type=int, default=WORST_SHOWN)
    parser.add_argument("--report", help="also write what is printed, as the EM report, to this file")
    arguments = parser.parse_args()
    global report_path
    report_path = arguments.report

    for path, what in ((arguments.odb, "database"), (arguments.lef, "technology LEF")):
        if not Path(path).is_file():
            fail(f"missing {what} {path}")
    limits = read_limits(arguments.lef)
    if not limits:
        fail(f"no DCCURRENTDENSITY in {arguments.lef}")

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows_of_cells = [row for row in block.getRows() if row.getSite().getClass() != "PAD"]
    if not rows_of_cells:
        fail(f"{arguments.odb} has no rows")
    row_height = rows_of_cells[0].getSite().getHeight()
    pin_layer = next(layer.getName() for layer in database.getTech().getLayers() if layer.getRoutingLevel() == 1)
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        fail(f"{arguments.odb} has no supply net")

    if report_path:
        say(f"Supply electromigration of {block.getName()} at {SCALE} times the peak workload")
        say()
    say(f"em_check: {arguments.odb}, currents from {arguments.ir} times {SCALE}, limit {SHARE:.0%} of DCCURRENTDENSITY in {arguments.lef}"
        " (the specification's grid limit)")
    say("em_check: limits " + ", ".join(f"{name} {table[0][1]:g} mA/{'cut' if kind == 'CUT' else 'um'}"
                                        for name, (kind, table) in limits.items()))
    say("em_check: the LEF gives each cut layer one value without a CUTAREA table, read here as current per cut")
    worst_by_layer = {}
    over = []
    everything = []
    per_area = []
    idle_layers = set()
    for net in supplies:
        name = net.getName()
        currents = Path(arguments.ir) / f"{re.sub(r'[^\w.!-]', '_', name)}.current.csv"
        if not currents.is_file() or currents.stat().st_size == 0:
            fail(f"missing or empty {currents}")

        # the net's own shapes: straps, rails, via enclosures and vias
        index = Index(dbu)
        via_pairs = set()
        via_records = defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    index.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ("wire", None))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                origin_x, origin_y = box.getViaXY()
                cuts = 0
                cut_area = 0.0
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts += 1
                        cut_area += part.getDX() * part.getDY() / dbu ** 2
                        cut_layer = layer.getName()
                    else:
                        index.add(layer.getName(), (origin_x + part.xMin(), origin_y + part.yMin(),
                                                    origin_x + part.xMax(), origin_y + part.yMax()), ("enclosure", None))
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                via_pairs.add(pair)
                record = {"cuts": cuts, "area": cut_area, "cut_layer": cut_layer, "current": 0.0, "resistors": 0,
                          "at": ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)}
                index.add(pair, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ("via", record))
                via_records[pair].append(record)
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    index.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ("wire", None))

        # Segments on a macro's own supply pins belong to the macro. They are told apart by lying
        # inside its outline on no shape of the net.
        macros = []
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                box = iterm.getInst().getBBox()
                macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # segments and vias of the solver's grid
        counted = {"wire": 0, "enclosure": 0, "via": 0, "macro": 0, "cell": 0}
        shape_layers = {key[0] for key in index.buckets if isinstance(key[0], str)}
        judged_layers = set()
        unmatched = []
        vias = {}
        rows = 0
        with open(currents) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) < 7 or "current" not in header[6].lower():
                fail(f"{currents} does not start with the solver's header (Node0 Layer, ..., Current)")
            for row in reader:
                if not row:
                    continue
                rows += 1
                try:
                    points = [(round(float(row[1]) * dbu), round(float(row[2]) * dbu)),
                              (round(float(row[4]) * dbu), round(float(row[5]) * dbu))]
                    amperes = abs(float(row[6]))
                except (ValueError, IndexError):
                    fail(f"{currents} row {rows + 1} cannot be read: {row}")
                if row[0] != row[3]:
                    # The solver may join a via's lower node to a nearby pin node, so one end in the
                    # via's outline is enough.
                    pair = (row[0], row[3]) if (row[0], row[3]) in via_pairs else (row[3], row[0])
                    found = index.covering(pair, points[:1]) or index.covering(pair, points[1:])
                    vias_here = [item for _, item in found if item[0] == "via"]
                    if vias_here:
                        record = vias_here[0][1]
                    else:
                        # a node joined from further away: the nearest array of that pair within 10 um
                        ends = [(float(row[1]), float(row[2])), (float(row[4]), float(row[5]))]
                        near = [(min(math.dist(record["at"], end) for end in ends), id(record), record)
                                for record in via_records.get(pair, ())]
                        near = [item for item in near if item[0] <= VIA_REACH_UM]
                        if not near:
                            unmatched.append(row)
                            continue
                        record = min(near)[2]
                    record["current"] += amperes
                    record["resistors"] += 1
                    vias[id(record)] = record
                    counted["via"] += 1
                    continue
                layer = row[0]
                found = index.covering(layer, points)
                if not found:
                    if any(all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points) for box in macros):
                        counted["macro"] += 1
                    elif layer == pin_layer and math.dist(*points) <= row_height:
                        # the solver joins each cell's supply pin to the rail by a short resistor
                        counted["cell"] += 1
                    else:
                        unmatched.append(row)
                    continue
                kinds = {item[0] for _, item in found}
                horizontal = abs(points[0][0] - points[1][0]) >= abs(points[0][1] - points[1][1])
                widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0]) for box, item in found]
                kind = "wire" if "wire" in kinds else "enclosure"
                counted[kind] += 1
                judged_layers.add(layer)
                width = max(widths) / dbu
                kind_limit, table = limits.get(layer, (None, None))
                if table is None:
                    fail(f"no DCCURRENTDENSITY for {layer}")
                ratio = amperes * 1e3 * SCALE / (width * limit_at(table, width))
                entry = (ratio, name, layer, f"{float(row[1]):.2f},{float(row[2]):.2f} to {float(row[4]):.2f},{float(row[5]):.2f}",
                         f"{amperes * 1e3:.3f} mA in {width:.2f} um")
                everything.append(entry)

        for record in vias.values():
            kind_limit, table = limits.get(record["cut_layer"], (None, None))
            if table is None:
                fail(f"no DCCURRENTDENSITY for {record['cut_layer']}")
            where = f"{record['at'][0]:.2f},{record['at'][1]:.2f}"
            ratio = record["current"] * 1e3 * SCALE / (record["cuts"] * table[0][1])
            everything.append((ratio, name, record["cut_layer"], where,
                               f"{record['current'] * 1e3:.3f} mA in {record['cuts']} cuts"))
            density = record["current"] * 1e3 * SCALE / record["area"]
            per_area.append((density / table[0][1], name, record["cut_layer"], where,
                             f"{density:.3f} mA/um2 over {record['area']:.3f} um2 of {record['cuts']} cuts"))

        say(f"em_check: {name}: {rows} resistors, {counted['wire']} on straps and rails, {counted['enclosure']} in via "
            f"landings, {counted['via']} in {len(vias)} via arrays, {counted['macro']} inside macro pins and {counted['cell']} to cell pins (not judged)")
        if rows == 0:
            fail(f"{currents} holds no resistor")
        if unmatched:
            for row in unmatched[:5]:
                say(f"em_check:   no shape of {name} under {','.join(row)}")
            fail(f"{len(unmatched)} resistors of {name} lie on no shape of the net, so their width is unknown")
        idle_layers |= {layer for layer in shape_layers if layer not in judged_layers and limits.get(layer, ("",))[0] != "CUT"}

    for entry in everything:
        ratio, name, layer = entry[:3]
        if (name, layer) not in worst_by_layer or ratio > worst_by_layer[(name, layer)][0]:
            worst_by_layer[(name, layer)] = entry
        if ratio > SHARE:
            over.append(entry)

    # Via stacks land on the middle layers, where the solver has nodes but no lateral resistor.
    if idle_layers:
        say(f"em_check: {', '.join(sorted(idle_layers))} hold only via landings of the grid and carry no segment")
    say()
    say(f"{'net':<5} {'layer':<10} {'worst':>7}  where, current")
    for (name, layer), entry in sorted(worst_by_layer.items()):
        say(f"{name:<5} {layer:<10} {entry[0]:>7.1%}  {entry[3]}, {entry[4]}")
    say()
    say(f"worst {arguments.worst}:")
    for entry in sorted(everything, reverse=True)[:arguments.worst]:
        say(f"  {entry[0]:>7.1%}  {entry[1]} {entry[2]} {entry[3]}, {entry[4]}")

    say()
    say("via layers with the cut value read as current per um2 of cut area (information, not judged):")
    worst_per_area = {}
    for entry in per_area:
        if entry[2] not in worst_per_area or entry[0] > worst_per_area[entry[2]][0]:
            worst_per_area[entry[2]] = entry
    for layer, entry in sorted(worst_per_area.items()):
        say(f"  {layer:<8} {entry[0]:>7.1%}  {entry[1]} at {entry[3]}, {entry[4]}")
    above = sorted(layer for layer, entry in worst_per_area.items() if entry[0] > SHARE)
    if above:
        arrays = sum(1 for entry in per_area if entry[0] > SHARE)
        say(f"Read per um2 of cut area, {arrays} of {len(per_area)} via arrays on {', '.join(above)} would be above "
            f"{SHARE:.0%} of the limit, so the two readings give different verdicts on these layers.")
        say(KIT_READING)
    say()
    if over:
        fail(f"{len(over)} grid segments or vias above {SHARE:.0%} of the DC limit at {SCALE} times the power")
    say(f"em_check: PASS: worst {max(entry[0] for entry in everything):.1%} of the DC limit, {len(everything)} items")
    write_report()


main()
