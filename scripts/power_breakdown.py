#!/usr/bin/env python3
# Power of two sign-off runs side by side

import argparse
import collections
import csv
import json
import os
import re
import sys

SRAM = re.compile(r"^sky130_sram_")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|conb|diode|decap|fill)_\d+$")
DRIVE = re.compile(r"^(.*)_(\d+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# Buffers that the repair commands add, by the first part of their name
REPAIR_ORIGINS = [
    ("place", "global placement, timing-driven repair"),
    ("wire", "design repair, long wires"),
    ("load_slew", "design repair, slew"),
    ("max_cap", "design repair, capacitance"),
    ("max_length", "design repair, wire length"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("hold", "hold repair"),
    ("slew_repeater_", "timing ECO, slew"),
]
REPAIR_BUFFER = re.compile(r"^(%s)\d+$" % "|".join(prefix for prefix, origin in REPAIR_ORIGINS))

KINDS = ["SRAM macros", "flip-flops", "clock gates", "clock buffers and delay cells", "repair buffers",
         "scan-enable buffers", "logic", "physical cells"]
LENGTH_CLASSES = [(0.0, "under 50 um"), (50.0, "50 to 200 um"), (200.0, "200 to 1,000 um"), (1000.0, "over 1,000 um")]


def progress(text):
    print("[power_breakdown] " + text, file=sys.stderr, flush=True)


def fail(text):
    progress("FAIL " + text)
    sys.exit(1)


# One sign-off run: its instance table, clock groups, figures and activity
class Run:
    def __init__(self, folder, name):
        self.name = name
        self.folder = folder
        self.cells = {}
        self.read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.read_groups(os.path.join(folder, "power", "clocks.log"))
        self.read_report(os.path.join(folder, "report.json"))
        self.units = {}
        self.nets = []

    def read_instances(self, path):
        progress("reading " + path)
        with open(path) as handle:
            rows = csv.reader(handle, delimiter="\t")
            if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail("%s does not begin with the instance table's header" % path)
            for number, row in enumerate(rows, 2):
                if len(row) != 6:
                    fail("%s line %d has %d fields instead of 6" % (path, number, len(row)))
                try:
                    internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
                except ValueError:
                    fail("%s line %d has a power that is not a number" % (path, number))
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    fail("%s line %d: the parts do not add up to the total" % (path, number))
                self.cells[row[0]] = (row[1], internal, switching, leakage)

    # Clock cells are those with a clock at an output, as the sign-off's clock power counts them
    def read_groups(self, path):
        self.clocked = set()
        self.sequential = set()
        self.periods = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["GROUP", "clock"]:
                    self.clocked.add(words[2])
                elif words[:2] == ["GROUP", "sequential"]:
                    self.sequential.add(words[2])
                elif words[:1] == ["CLOCK"]:
                    self.periods[words[1]] = float(words[2]) * 1e9
        if not self.clocked or not self.periods:
            fail("%s names no clock cells or no clock" % path)

    def read_report(self, path):
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        self.figures = {key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                      "leakage_power_mw", "clock_power_mw", "workload_ns")}
        totals = [sum(cell[part] for cell in self.cells.values()) for part in (1, 2, 3)]
        for total, key in zip(totals, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            if abs(total - self.figures[key]) > 0.001:
                fail("%s: the instances add up to %.4f mW of %s, the report says %.4f mW" % (self.name, total, key, self.figures[key]))

    def kind(self, name):
        cell = self.cells[name][0]
        if SRAM.search(cell):
            return "SRAM macros"
        if name in self.clocked:
            return "clock gates" if CLOCK_GATE.search(cell) else "clock buffers and delay cells"
        if name in self.sequential:
            return "flip-flops"
        if PHYSICAL.search(cell):
            return "physical cells"
        if REPAIR_BUFFER.search(name):
            return "repair buffers"
        if name.startswith("scan_enable_"):
            return "scan-enable buffers"
        return "logic"

    # Unit map of scripts/unit_map.tcl: cells with their units, nets with driver, length and loads
    def read_map(self, path):
        progress("reading " + path)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] == "cell" and len(words) == 4:
                    self.units[words[1]] = words[3]
                elif words[0] == "net" and len(words) == 6:
                    self.nets.append((words[1], words[2], float(words[3]), float(words[4]), float(words[5])))
                else:
                    fail("%s line %d is not a cell or net line" % (path, number))
        missing = [name for name in self.cells if name not in self.units]
        if missing:
            fail("%d instances of %s have no unit in %s, such as %s" % (len(missing), self.name, path, missing[0]))

    # Share out each driver's switching power over its nets by their load, and each net's over wire and pins
    def net_switching(self):
        loads = collections.defaultdict(float)
        for name, driver, length, wire, pins in self.nets:
            loads[driver] += wire + pins
        shares = []
        for name, driver, length, wire, pins in self.nets:
            power = 0.0
            if driver in self.cells and loads[driver] > 0:
                power = self.cells[driver][2] * (wire + pins) / loads[driver]
            wire_power = power * wire / (wire + pins) if wire + pins > 0 else 0.0
            shares.append((name, driver, length, wire, pins, power, wire_power))
        return shares

    def read_activity(self):
        path = os.path.join(self.folder, "activity", "activity.tcl")
        progress("reading " + path)
        rates = {}
        with open(path) as handle:
            for line in handle:
                found = ACTIVITY.match(line.rstrip("\n"))
                if found:
                    rates[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        if not rates:
            fail("%s sets no activity" % path)
        return rates


# Cell of every instance in a unit map
def read_masters(path):
    progress("reading " + path)
    masters = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "cell" and len(words) == 4:
                masters[words[1]] = words[2]
            elif words[0] != "net":
                fail("%s has a line that is not a cell or net line" % path)
    return masters


def table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return "\n".join(lines) + "\n"


def label(text):
    return text[:1].upper() + text[1:]


def mw(value):
    return "%.2f" % value


def difference(value):
    return "%+.2f" % value


def main():
    parser = argparse.ArgumentParser(description="Power of two sign-off runs by kind, cell kind and unit, as reStructuredText")
    parser.add_argument("first", help="sign-off folder of the first design (power/, activity/, report.json)")
    parser.add_argument("second", help="sign-off folder of the second design")
    parser.add_argument("--names", nargs=2, default=["base", "derivative"])
    parser.add_argument("--maps", nargs=2, help="unit maps of scripts/unit_map.tcl for the two designs")
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("STAGE", "FIRST_MAP", "SECOND_MAP"),
                        help="unit maps of an earlier stage, the first one given being the netlist before placement")
    parser.add_argument("--run", default="", help="run that made both sign-off folders, named in the titles")
    arguments = parser.parse_args()
    first = Run(arguments.first, arguments.names[0])
    second = Run(arguments.second, arguments.names[1])
    runs = (first, second)
    of_run = " (run ``%s``)" % arguments.run if arguments.run else ""
    names = [run.name.capitalize() for run in runs]
    out = ["Generated by ``scripts/power_breakdown.py`` from the sign-off power reports%s.\n" % of_run]

    # Workload, clocks and activity
    first_rates = first.read_activity()
    second_rates = second.read_activity()
    common = set(first_rates) & set(second_rates)
    same = sum(1 for pin in common if first_rates[pin] == second_rates[pin])
    differing = collections.Counter()
    for pin in common:
        if first_rates[pin] != second_rates[pin]:
            instance, port = pin.replace("\\", "").rsplit(".", 1) if "." in pin else ("", pin)
            if port == "SCD":
                differing["scan data inputs"] += 1
            elif instance in first.cells:
                differing[first.kind(instance)] += 1
            else:
                differing["ports"] += 1
    rows = []
    for clock in sorted(set(first.periods) | set(second.periods)):
        rows.append(["``%s`` period" % clock] + ["%.3f ns" % run.periods.get(clock, float("nan")) for run in runs])
    rows.append(["Workload"] + ["%.0f ns" % run.figures["workload_ns"] for run in runs])
    rows.append(["Pins with an activity"] + ["{:,}".format(len(rates)) for rates in (first_rates, second_rates)])
    out.append(table("Workload and clocks" + of_run, ["Item"] + names, rows))
    rows = [["In both netlists", "{:,}".format(len(common))], ["Same toggle rate and duty", "{:,}".format(same)]]
    rows.extend(["Other rate, on " + kind, "{:,}".format(count)] for kind, count in differing.most_common())
    out.append(table("Activity of the pins that both netlists have" + of_run, ["Pins", "Count"], rows))

    # Power by kind of power
    rows = []
    for title, key in (("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                       ("Leakage", "leakage_power_mw")):
        values = [run.figures[key] for run in runs]
        rows.append([title, mw(values[0]), mw(values[1]), difference(values[1] - values[0])])
    cells = [sum(run.figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")) for run in runs]
    rows.append(["Cells together", mw(cells[0]), mw(cells[1]), difference(cells[1] - cells[0])])
    allowance = [run.figures["power_mw"] - total for run, total in zip(runs, cells)]
    rows.append(["SRAM allowance of the sign-off configuration", mw(allowance[0]), mw(allowance[1]), difference(allowance[1] - allowance[0])])
    totals = [run.figures["power_mw"] for run in runs]
    rows.append(["Sign-off total", mw(totals[0]), mw(totals[1]), difference(totals[1] - totals[0])])
    clocks = [run.figures["clock_power_mw"] for run in runs]
    rows.append(["Of it, clock network", mw(clocks[0]), mw(clocks[1]), difference(clocks[1] - clocks[0])])
    out.append(table("Power on the workload at tt_025C_1v80 in mW" + of_run, ["Power"] + names + ["Difference"], rows))

    # Power by kind of cell
    sums = [collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]) for run in runs]
    for run, sum_of in zip(runs, sums):
        for name, (cell, internal, switching, leakage) in run.cells.items():
            entry = sum_of[run.kind(name)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    rows = []
    for kind in KINDS:
        a, b = sums[0][kind], sums[1][kind]
        rows.append([label(kind), "{:,}".format(a[0]), mw(sum(a[1:])), "{:,}".format(b[0]), mw(sum(b[1:])),
                     difference(sum(b[1:]) - sum(a[1:])), difference(b[1] - a[1]), difference(b[2] - a[2])])
    out.append(table("Power by kind of cell in mW" + of_run,
                     ["Kind", names[0] + " cells", names[0], names[1] + " cells", names[1], "Difference",
                      "Of it internal", "Of it switching"], rows))

    # Cells of both designs, by the change of their size
    changes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in first.cells.keys() & second.cells.keys():
        if first.kind(name) in ("physical cells", "SRAM macros") or REPAIR_BUFFER.search(name):
            continue
        old, new = first.cells[name][0], second.cells[name][0]
        old_size, new_size = DRIVE.match(old), DRIVE.match(new)
        if old == new:
            change = "same cell"
        elif old_size and new_size and old_size.group(1) == new_size.group(1):
            change = "larger drive" if int(new_size.group(2)) > int(old_size.group(2)) else "smaller drive"
        else:
            change = "other function"
        entry = changes[change]
        entry[0] += 1
        entry[1] += sum(first.cells[name][1:])
        entry[2] += sum(second.cells[name][1:])
        entry[3] += second.cells[name][1] - first.cells[name][1]
        entry[4] += second.cells[name][2] - first.cells[name][2]
    rows = [[label(change), "{:,}".format(entry[0]), mw(entry[1]), mw(entry[2]), difference(entry[2] - entry[1]),
             difference(entry[3]), difference(entry[4])]
            for change, entry in sorted(changes.items(), key=lambda item: -item[1][0])]
    out.append(table("Cells of the same name in both, by the change of their size, in mW" + of_run,
                     ["Cell in the " + arguments.names[1], "Cells", names[0], names[1], "Difference",
                      "Of it internal", "Of it switching"], rows))

    # Drive strengths of the logic
    strengths = [collections.Counter() for run in runs]
    for run, counter in zip(runs, strengths):
        for name, (cell, *parts) in run.cells.items():
            found = DRIVE.match(cell)
            if run.kind(name) == "logic" and found:
                counter[int(found.group(2))] += 1
    rows = [["%d" % drive] + ["{:,}".format(counter[drive]) for counter in strengths]
            for drive in sorted(set(strengths[0]) | set(strengths[1]))]
    out.append(table("Logic cells by drive strength" + of_run, ["Drive"] + names, rows))

    # Repair buffers by origin
    origins = [collections.defaultdict(lambda: [0, 0.0]) for run in runs]
    for run, by_origin in zip(runs, origins):
        for name, (cell, *parts) in run.cells.items():
            found = REPAIR_BUFFER.search(name)
            if found:
                entry = by_origin[dict(REPAIR_ORIGINS)[found.group(1)]]
                entry[0] += 1
                entry[1] += sum(parts)
    rows = []
    for origin in dict.fromkeys(origin for prefix, origin in REPAIR_ORIGINS):
        a, b = origins[0][origin], origins[1][origin]
        rows.append([label(origin), "{:,}".format(a[0]), mw(a[1]), "{:,}".format(b[0]), mw(b[1]), difference(b[1] - a[1])])
    out.append(table("Repair buffers by origin, power in mW" + of_run,
                     ["Origin", names[0] + " cells", names[0], names[1] + " cells", names[1], "Difference"], rows))

    if arguments.maps:
        for run, path in zip(runs, arguments.maps):
            run.read_map(path)
        shares = [run.net_switching() for run in runs]

        # Power and loads by unit
        units = [collections.defaultdict(lambda: [0.0] * 8) for run in runs]
        for run, by_unit, share in zip(runs, units, shares):
            for name, (cell, internal, switching, leakage) in run.cells.items():
                entry = by_unit[run.units[name]]
                entry[0] += internal
                entry[1] += switching
                entry[2] += leakage
            for name, driver, length, wire, pins, power, wire_power in share:
                entry = by_unit[run.units.get(driver, "ports")]
                entry[3] += length
                entry[4] += wire
                entry[5] += pins
                entry[6] += wire_power
                entry[7] += power - wire_power
        totals = [[sum(entry[index] for entry in by_unit.values()) for index in range(8)] for by_unit in units]
        order = sorted(set(units[0]) | set(units[1]), key=lambda unit: -sum(units[1][unit][:3]) + sum(units[0][unit][:3]))
        rows = []
        for unit in order:
            a, b = units[0][unit], units[1][unit]
            rows.append([label(unit), mw(sum(a[:3])), mw(sum(b[:3])), difference(sum(b[:3]) - sum(a[:3])),
                         difference(b[0] - a[0]), difference(b[6] - a[6]), difference(b[7] - a[7])])
        a, b = totals
        rows.append(["All", mw(sum(a[:3])), mw(sum(b[:3])), difference(sum(b[:3]) - sum(a[:3])), difference(b[0] - a[0]),
                     difference(b[6] - a[6]), difference(b[7] - a[7])])
        out.append(table("Power by unit in mW, largest increase first" + of_run,
                         ["Unit", names[0], names[1], "Difference", "Of it internal", "Switching on wire",
                          "Switching on pins"], rows))
        rows = []
        for unit in order:
            a, b = units[0][unit], units[1][unit]
            rows.append([label(unit), "%.1f" % (a[3] / 1e3), "%.1f" % (b[3] / 1e3), "%.1f" % a[4], "%.1f" % b[4],
                         "%.1f" % a[5], "%.1f" % b[5]])
        a, b = totals
        rows.append(["All", "%.1f" % (a[3] / 1e3), "%.1f" % (b[3] / 1e3), "%.1f" % a[4], "%.1f" % b[4], "%.1f" % a[5], "%.1f" % b[5]])
        out.append(table("Routed wire and loads of the nets that each unit drives, at tt_025C_1v80" + of_run,
                         ["Unit", names[0] + " wire (mm)", names[1] + " wire (mm)", names[0] + " wire (pF)",
                          names[1] + " wire (pF)", names[0] + " pins (pF)", names[1] + " pins (pF)"], rows))

        # Switching power on wires and on pins
        rows = []
        for title, index, scale in (("On wire", 6, 1.0), ("On pins", 7, 1.0), ("Wire capacitance (pF)", 4, 1.0),
                                    ("Pin capacitance (pF)", 5, 1.0), ("Routed wire (m)", 3, 1e-6)):
            a, b = totals[0][index] * scale, totals[1][index] * scale
            rows.append([title, mw(a), mw(b), difference(b - a)])
        out.append(table("Switching power in mW by the load it drives, with the loads" + of_run,
                         ["Item", names[0], names[1], "Difference"], rows))

        # Switching power by routed net length
        classes = [collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]) for run in runs]
        for by_class, share in zip(classes, shares):
            for name, driver, length, wire, pins, power, wire_power in share:
                entry = by_class[[name for lowest, name in LENGTH_CLASSES if length >= lowest][-1]]
                entry[0] += 1
                entry[1] += length
                entry[2] += wire_power
                entry[3] += power - wire_power
        rows = []
        for lowest, name in LENGTH_CLASSES:
            a, b = classes[0][name], classes[1][name]
            rows.append([label(name), "{:,}".format(a[0]), "{:,}".format(b[0]), "%.2f" % (a[1] / 1e6), "%.2f" % (b[1] / 1e6),
                         mw(a[2] + a[3]), mw(b[2] + b[3]), difference(b[2] - a[2]), difference(b[3] - a[3])])
        out.append(table("Switching power by routed net length, in mW" + of_run,
                         ["Nets", names[0] + " nets", names[1] + " nets", names[0] + " wire (m)", names[1] + " wire (m)",
                          names[0], names[1], "Difference on wire", "Difference on pins"], rows))

    # Drive of the synthesized logic at each stage, against the first stage given
    if arguments.stage:
        stages = [(stage, [read_masters(first_map), read_masters(second_map)]) for stage, first_map, second_map in arguments.stage]
        if arguments.maps:
            stages.append(("final", [{name: run.cells[name][0] for name in run.cells} for run in runs]))
        start = stages[0][1]
        rows = []
        for stage, masters in stages:
            row = ["``%s.odb``" % stage]
            for before, after in zip(start, masters):
                larger = strong = 0
                for name, cell in before.items():
                    old, new = DRIVE.match(cell), DRIVE.match(after.get(name, ""))
                    if not re.match(r"^_\d+_$", name) or not old or not new:
                        continue
                    larger += old.group(1) == new.group(1) and int(new.group(2)) > int(old.group(2))
                    strong += int(new.group(2)) >= 4
                row += ["{:,}".format(larger), "{:,}".format(strong)]
            rows.append(row)
        out.append(table("Synthesized logic cells with a larger drive than in %s.odb, and with a drive of 4 or more%s" % (stages[0][0], of_run),
                         ["Stage", names[0] + " larger", names[0] + " 4 or more", names[1] + " larger", names[1] + " 4 or more"], rows))

    print("\n".join(out))
    progress("%d tables written" % len(out[1:]))


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        fail("%s: %s" % (type(error).__name__, error))
