# Tables of slack by path class, at the base's period and at a speed grade's
#
# Reads the reports that flow/path_classes.tcl wrote for two databases, a reference (the base at
# 12.0 ns) and a grade's run, and writes reStructuredText tables: the named classes, every class
# under a bound at the reference's period with its figure in the grade, the units, the port paths
# with their clock reference, and the grade's ten worst paths with their stages.

import argparse
import fnmatch
import re
from pathlib import Path

SETUP = "func_ss_100C_1v60"
HOLD = "func_ff_n40C_1v95"
SHIFT = "shift_ss_100C_1v60"


def load_classes(folder, tag):
    """{(start group, end group): (worst, total, endpoints, start pin, end pin)} of one report."""
    path = Path(folder) / ("classes_%s.tsv" % tag)
    classes = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit("%s: unreadable line: %s" % (path, line))
        worst, total, count, start, end, start_pin, end_pin = fields
        classes[(start, end)] = (float(worst), float(total), int(count), start_pin, end_pin)
    if not classes:
        raise SystemExit("%s: no classes" % path)
    return classes


def load_named(folder, tag):
    """[(name, worst, total, endpoints, start pin, end pin)] of one report, in its order."""
    path = Path(folder) / ("named_%s.tsv" % tag)
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 11:
            raise SystemExit("%s: unreadable line: %s" % (path, line))
        name, worst, total, count, start, end = fields[:6]
        rows.append((name, None if worst == "-" else float(worst), None if total == "-" else float(total),
                     int(count), start, end, fields[6:]))
    if not rows:
        raise SystemExit("%s: no named classes" % path)
    return rows


def figure(value):
    return "" if value is None else "%+.3f" % value


def table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if index == 0 else "  -", cell if cell != "" else ""))
    return "\n".join(lines) + "\n"


def short(pin):
    return "``%s``" % pin.replace("\\", "")


def named_table(folders, grade):
    """One row a named class: setup and hold in each run, with the grade's worst setup path."""
    reports = {}
    for folder in folders:
        for tag in (SETUP, HOLD):
            reports[(folder, tag)] = {row[0]: row for row in load_named(folder, tag)}
    rows = []
    for row in load_named(grade, SETUP):
        name = row[0]
        cells = [name.replace("out_credit", "``out_credit``")]
        for folder in folders:
            found = reports[(folder, SETUP)].get(name)
            cells.append(figure(found[1]) if found else "")
        cells.append("%.3f" % row[2] if row[2] is not None else "")
        cells.append(str(row[3]))
        for folder in folders:
            found = reports[(folder, HOLD)].get(name)
            cells.append(figure(found[1]) if found else "")
        cells.append("%s to %s" % (short(row[4]), short(row[5])) if row[1] is not None else "no path")
        logic, buffers, fanout, span, delay = row[6]
        cells.append("" if logic == "-" else "%s + %s, %s, %s um" % (logic, buffers, fanout, span))
        rows.append(cells)
    return rows


def fine_table(reference, grade, bound):
    rows = []
    for key in sorted(reference, key=lambda key: reference[key][0]):
        worst = reference[key][0]
        if worst >= bound:
            continue
        start, end = key
        if key in grade:
            at_grade = figure(grade[key][0])
        else:
            # Not the worst start of any endpoint in the grade: name the end group's worst instead
            others = [(value[0], other) for other, value in grade.items() if other[1] == end]
            if others:
                value, other = min(others)
                at_grade = "%s (from ``%s``)" % (figure(value), other[0])
            else:
                at_grade = "no endpoint"
        rows.append(["``%s``" % start, "``%s``" % end, str(reference[key][2]), figure(worst), at_grade])
    return rows


def units(folder, tag):
    text = (Path(folder) / ("summary_%s.txt" % tag)).read_text()
    found = {}
    for line in text.splitlines():
        match = re.match(r"^\s+(\S.*?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)$", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    if not found:
        raise SystemExit("%s: no units in summary_%s.txt" % (folder, tag))
    return found


def headline(folder, tag):
    line = (Path(folder) / ("summary_%s.txt" % tag)).read_text().splitlines()[0]
    match = re.search(r"setup (-?[0-9.]+) ns \(total (-?[0-9.]+)\), hold (-?[0-9.]+) ns \(total (-?[0-9.]+)\)", line)
    if not match:
        raise SystemExit("%s: unreadable summary line: %s" % (folder, line))
    return [float(value) for value in match.groups()]


def ports(folder, tag):
    rows = []
    for line in (Path(folder) / ("ports_%s.txt" % tag)).read_text().splitlines():
        if line.startswith("#"):
            continue
        match = re.match(r"^\s*(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)(.*)$", line)
        if not match:
            raise SystemExit("%s: unreadable port line: %s" % (folder, line))
        rows.append(match.groups())
    return rows


def worst_paths(folder, tag, count=10):
    """Slack, start, end, cells between the launch and the end, and the data path's delay from the
    launching clock pin or the input delay, from the report of the worst paths."""
    text = (Path(folder) / ("paths_%s.txt" % tag)).read_text()
    rows = []
    for block in text.split("Startpoint: ")[1:count + 1]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M).group(1))
        launch_part, _, _ = block.partition("data arrival time")
        arrival = float(re.search(r"(-?[0-9.]+)\s+data arrival time", block).group(1))
        lines = launch_part.splitlines()
        begin = None
        first = None
        launcher = None
        for index, line in enumerate(lines):
            clock_pin = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/(CLK|clk0|clk1) \(", line)
            external = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay", line)
            if clock_pin or external:
                begin = float((clock_pin or external).group(2))
                first = index + 1
                launcher = clock_pin.group(3) if clock_pin else None
        if begin is None:
            raise SystemExit("%s: no launch in the path to %s" % (tag, end))
        cells = [re.search(r"[v^]\s+(\S+)/\S+ \(sky130", line) for line in lines[first:]]
        names = [match.group(1) for match in cells if match]
        # Leave out the launching register's output and the endpoint's pin
        inner = [name for name in names[:-1] if name != launcher]
        rows.append([figure(slack), short(start), short(end), str(len(inner)), "%.3f" % (arrival - begin)])
    if len(rows) < count:
        raise SystemExit("%s: only %d paths in paths_%s.txt" % (folder, len(rows), tag))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Tables of slack by path class")
    parser.add_argument("--reference", required=True, help="reports of the reference run")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--grade", required=True, help="reports of the grade's run")
    parser.add_argument("--grade-name", required=True)
    parser.add_argument("--bound", type=float, default=2.0, help="list fine classes under this slack (ns)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    ref, grade = arguments.reference, arguments.grade
    ref_name, grade_name = arguments.reference_name, arguments.grade_name

    reference_setup = load_classes(ref, SETUP)
    grade_setup = load_classes(grade, SETUP)
    parts = [".. Generated by python3 scripts/path_class_table.py from the reports of flow/path_classes.tcl. Do not edit.\n"]

    lines = []
    for name, folder in ((ref_name, ref), (grade_name, grade)):
        for tag in (SETUP, HOLD, SHIFT, "shift_ff_n40C_1v95"):
            setup, setup_total, hold, hold_total = headline(folder, tag)
            mode, corner = tag.split("_", 1)
            check = "setup %+.3f ns (total %.3f)" % (setup, setup_total) if "ss_" in corner else \
                "hold %+.3f ns (total %.3f)" % (hold, hold_total)
            lines.append(["``%s``" % name, mode, corner, check])
    parts.append(table("Worst slack with global route parasitics", ["Run", "Mode", "Corner", "Slack"], lines))

    rows = named_table([ref, grade], grade)
    parts.append(table("Setup at ss_100C_1v60 and hold at ff_n40C_1v95 in func by named class, each timed from its "
                       "own start points",
                       ["Class", "Setup, %s" % ref_name, "Setup, %s" % grade_name, "Total, %s" % grade_name,
                        "Endpoints", "Hold, %s" % ref_name, "Hold, %s" % grade_name,
                        "Worst path in %s" % grade_name, "Its logic cells + buffers, fan-out, distance"],
                       rows, [20, 8, 8, 8, 7, 8, 8, 22, 11]))

    rows = fine_table(reference_setup, grade_setup, arguments.bound)
    parts.append(table("Every class under %+.1f ns in %s (ss_100C_1v60, func), with its slack in %s"
                       % (arguments.bound, ref_name, grade_name),
                       ["Start group", "End group", "Endpoints", ref_name, grade_name], rows, [30, 30, 8, 8, 16]))

    ref_units, grade_units = units(ref, SETUP), units(grade, SETUP)
    rows = []
    for unit in sorted(set(ref_units) | set(grade_units)):
        a, b = ref_units.get(unit), grade_units.get(unit)
        rows.append(["``%s``" % unit, figure(a[0]) if a else "", figure(b[0]) if b else "",
                     "%.3f" % b[1] if b else "", str(b[2]) if b else ""])
    parts.append(table("Setup at ss_100C_1v60 in func by the endpoint's unit",
                       ["Unit", ref_name, grade_name, "Total, %s" % grade_name, "Endpoints"], rows))

    rows = []
    for row in ports(grade, SETUP):
        slack, launch, capture, difference, start, end, note = row
        rows.append([short(start), short(end), figure(float(slack)), launch, capture, difference, note.strip()])
    parts.append(table("Port paths in %s at ss_100C_1v60, func: clock pin arrivals of the launching or reference "
                       "register and of the capturing or reference register" % grade_name,
                       ["Start", "End", "Slack", "Launch clock", "Capture clock", "Difference", "Note"], rows))

    parts.append(table("The ten worst paths of %s at ss_100C_1v60, func" % grade_name,
                       ["Slack", "Start", "End", "Cells", "Data path (ns)"], worst_paths(grade, SETUP)))
    Path(arguments.out).write_text("\n".join(parts))
    print("wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
