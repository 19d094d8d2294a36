import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_picture

CLOCK_PORTS = ("clk", "ring_clk")
CLOCK_CELL = r"(BUF|INV|CKINV|HB|ICG)"
REGISTER = r"(DFF|SDF|DHL|DLL)"
VT_SUFFIXES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
ENABLE_CLOCKS = {"ren_in": "rclk", "wen_in": "wclk", "ce_in": "clk", "we_in": "clk"}
SUB_BLOCK_CYCLES = 552  # three passes of 184 cycles
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("macro clock pins", "macro other", "clock network cells", "registers", "combinational")


def fail(message):
    print("FAIL power_breakdown: %s" % message)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as source:
        return source.read()


# UNITS FROM THE DATABASE
# Runs under openroad -python for the odb module.
def dump_units(odb_path, units_path):
    import odb

    if not os.path.isfile(odb_path):
        fail("no database %s" % odb_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    cells = [inst for inst in block.getInsts() if floorplan_picture.is_standard_cell(inst.getMaster())]
    units, _ = floorplan_picture.assign_units(block, cells)

    # Clock network
    ports = [block.findBTerm(port) for port in CLOCK_PORTS]
    if None in ports:
        fail("the database has no port %s" % " or ".join(CLOCK_PORTS))
    nets = [port.getNet() for port in ports]
    clock = set()
    while nets:
        for iterm in nets.pop().getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getId() not in clock and re.match(CLOCK_CELL, inst.getMaster().getName()):
                clock.add(inst.getId())
                nets += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
    gates = {inst.getId(): inst.getName() for inst in cells if inst.getMaster().getName().startswith("ICG")}
    missed = sorted(name for key, name in gates.items() if key not in clock)
    if missed:
        print("%d clock gates not reached from the clock ports, %s the first" % (len(missed), missed[0]))
    clock.update(gates)

    lines = []
    standard = {inst.getId() for inst in cells}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            unit = "macro"
        elif inst.getId() in standard:
            unit = units.get(inst.getId(), floorplan_picture.UNASSIGNED[0])
        else:
            unit = "physical"
        lines.append("%s\t%s\t%d\n" % (floorplan_picture.clean(inst.getName()), unit, inst.getId() in clock))
    with open(units_path, "w") as output:
        output.writelines(lines)
    print("%s: %d instances, %d in the clock network" % (units_path, len(lines), len(clock)))


# LIBERTY
# Energy of each macro clock pin per rising and falling edge, in joules. The
# tables are in the library's voltage unit squared times its capacitance unit.
# Each pin or bus group is read up to the next one.
def read_macro_libraries(paths):
    pins = {}
    energy = {}
    scales = {"V": 1.0, "mV": 1e-3, "ff": 1e-15, "pf": 1e-12}
    for path in paths:
        text = read_text(path)
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        voltage = re.search(r"voltage_unit\s*:\s*\"1(m?V)\"", text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not voltage or not capacitance:
            fail("%s gives no voltage or capacitance unit" % path)
        scale = scales[voltage.group(1)] ** 2 * float(capacitance.group(1)) * scales[capacitance.group(2).lower()]
        pins[cell] = set()
        for body in re.split(r"\b(?:pin|bus)\s*\(", text)[1:]:
            pin = re.match(r"\s*\"?(\w+)", body).group(1)
            pins[cell].add(pin)
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            edges = []
            for table in ("rise_power", "fall_power"):
                found = re.findall(table + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body)
                if len(found) != 1:
                    fail("%s: clock pin %s has %d %s tables" % (path, pin, len(found), table))
                values = [float(value) for value in re.findall(r"[-+]?\d[\d.]*(?:[eE][-+]?\d+)?", found[0])]
                edges.append(scale * sum(values) / len(values))
            energy[cell, pin] = edges
    return pins, energy


def row_text(label, values):
    return "%-32s" % label + "".join(" %9.3f" % (1e3 * value) for value in values + [sum(values)])


# REPORT
def report(run, config, units_path, output_path):
    import check_ir

    # Power per instance
    lines = read_text(os.path.join(run, "power", "instances.tsv")).splitlines()
    header = lines[0].split("\t") if lines else []
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail("instances.tsv has no column %s" % ", ".join(missing))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(header, line.split("\t")))
        try:
            rows[fields["instance"]] = (fields["cell"], [float(fields[column]) for column in COLUMNS[2:]])
        except (KeyError, ValueError):
            fail("instances.tsv:%d: cannot read %r" % (number, line))
    total = sum(values[3] for _, values in rows.values())

    # Units and clock network
    units = {}
    for line in read_text(units_path).splitlines():
        name, unit, is_clock = line.split("\t")
        units[name] = (unit, is_clock == "1")
    for names, other, where in ((units, rows, "instances.tsv"), (rows, units, "the database")):
        absent = sorted(set(names) - set(other))
        if absent:
            fail("instances without a row in %s: %d, %s the first" % (where, len(absent), absent[0]))

    # Activity
    activity = {}
    text = read_text(os.path.join(run, "activity", "activity.tcl"))
    for name, rate, duty in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', text, re.M):
        activity[name.replace("\\", "")] = (float(rate), float(duty))
    if "clk" not in activity:
        fail("activity.tcl has no line for the clk port")
    cycle_rate = activity["clk"][0] / 2

    # Macro clock pins
    folder = os.path.join(run, "power")
    macro_pins, energy = read_macro_libraries(
        [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if re.match(r"macro\d+\.lib$", name)])
    macros = sorted(name for name, (unit, _) in units.items() if unit == "macro")
    clock_power = {}
    for name in macros:
        cell = rows[name][0]
        if cell not in macro_pins:
            fail("macro %s of %s has no Liberty view in the run" % (name, cell))
        clock_power[name] = {}
        for (library_cell, pin), (rise, fall) in sorted(energy.items()):
            if library_cell == cell:
                if "%s.%s" % (name, pin) not in activity:
                    fail("no activity for the clock pin %s.%s" % (name, pin))
                clock_power[name][pin] = activity["%s.%s" % (name, pin)][0] * (rise + fall) / 2
        if sum(clock_power[name].values()) > rows[name][1][0] * 1.001:
            fail("clock pins of %s exceed its internal power" % name)
    macro_mw = check_ir.power_table(config).get("macro_mw", {})
    added = {name: macro_mw.get(rows[name][0], 0.0) / 1e3 for name in macros}

    # Kind, threshold voltage and unit of each instance
    labels = {key: label for key, _, label, _ in floorplan_picture.UNITS}
    labels[floorplan_picture.UNASSIGNED[0]] = floorplan_picture.UNASSIGNED[1]
    labels["physical"] = "Fill, decap and tap"
    kinds = {kind: [0.0] * 4 for kind in KINDS}
    leakage = collections.defaultdict(lambda: [0.0, 0])
    by_unit = {label: [0.0] * 4 + [0] for label in list(labels.values()) + ["Clock network"]}
    for name, (cell, values) in rows.items():
        unit, is_clock = units[name]
        if unit == "macro":
            pins = sum(clock_power[name].values())
            kinds["macro clock pins"][0] += pins
            other = [values[0] - pins, values[1], values[2], added[name]]
            kinds["macro other"] = [sum(pair) for pair in zip(kinds["macro other"], other)]
            by_unit[name] = values[:3] + [added[name], 1]
            voltage = "macros"
        else:
            kind = "clock network cells" if is_clock else "registers" if re.match(REGISTER, cell) else "combinational"
            label = "Clock network" if is_clock else labels[unit]
            for index in range(3):
                kinds[kind][index] += values[index]
                by_unit[label][index] += values[index]
            by_unit[label][4] += 1
            voltage = next((vt for suffix, vt in VT_SUFFIXES if cell.endswith(suffix)), "other")
        leakage[voltage][0] += values[2]
        leakage[voltage][1] += unit != "physical"

    # Checks of the sums
    for table, label in ((kinds, "kinds"), (by_unit, "units")):
        figure = sum(sum(row[:3]) for row in table.values())
        if abs(figure - total) > 1e-3 * total:
            fail("the %s add up to %.3f mW against the %.3f mW of instances.tsv" % (label, 1e3 * figure, 1e3 * total))
    signoff_total = total + sum(added.values())
    reported = json.loads(read_text(os.path.join(run, "report.json"))).get("figures", {}).get("power_mw")
    if reported is not None and abs(1e3 * signoff_total - reported) > 1e-3 * reported:
        fail("%.3f mW with the macro figures against the %.3f mW of report.json" % (1e3 * signoff_total, reported))

    # Tables
    heading = "%-32s %9s %9s %9s %9s %9s" % ("", "internal", "switching", "leakage", "added", "total")
    out = ["POWER BY KIND (mW)", heading] + [row_text(kind, kinds[kind]) for kind in KINDS]
    out.append("%-32s %49.3f" % ("total", 1e3 * signoff_total))
    out.append("instances.tsv %.3f mW, power.macro_mw of the configuration %.3f mW, report.json %s mW"
               % (1e3 * total, 1e3 * sum(added.values()), "absent" if reported is None else "%.3f" % reported))

    out += ["", "LEAKAGE BY THRESHOLD VOLTAGE (mW)", "%-32s %9s %9s" % ("", "leakage", "cells")]
    for voltage in ("RVT", "LVT", "SLVT", "other", "macros"):
        if voltage in leakage:
            out.append("%-32s %9.3f %9d" % (voltage, 1e3 * leakage[voltage][0], leakage[voltage][1]))
    out.append("%-32s %9.3f" % ("total", 1e3 * sum(value for value, _ in leakage.values())))

    out += ["", "POWER BY UNIT (mW)", heading + " %9s" % "cells"]
    out += [row_text(label, row[:4]) + " %9d" % row[4] for label, row in by_unit.items() if row[4]]

    # An enable that is high through a cycle is one access at the clock edge
    # that ends it, so the duty times a number of cycles counts the accesses.
    out += ["", "MACRO ACCESSES (clk %.4f ns)" % (1e9 / cycle_rate), "%-32s %-5s %11s %-7s %7s %11s %11s"
            % ("", "clock", "edges/cycle", "enable", "duty", "per 1000", "per %d" % SUB_BLOCK_CYCLES)]
    for name in macros:
        for enable in sorted(macro_pins[rows[name][0]] & set(ENABLE_CLOCKS)):
            pin = ENABLE_CLOCKS[enable]
            if "%s.%s" % (name, enable) not in activity:
                fail("no activity for the enable pin %s.%s" % (name, enable))
            duty = activity["%s.%s" % (name, enable)][1]
            edges = activity["%s.%s" % (name, pin)][0] / cycle_rate
            out.append("%-32s %-5s %11.3f %-7s %7.4f %11.1f %11.1f"
                       % (name, pin, edges, enable, duty, 1000 * duty, SUB_BLOCK_CYCLES * duty))

    out += ["", "MACRO CLOCK PIN POWER (mW)"]
    for name in macros:
        pins = ", ".join("%s %.3f" % (pin, 1e3 * power) for pin, power in clock_power[name].items())
        out.append("%-32s %9.3f   %s" % (name, 1e3 * sum(clock_power[name].values()), pins))
    for (cell, pin), (rise, fall) in sorted(energy.items()):
        out.append("%s.%s: %.4g pJ a rising edge, %.4g pJ a falling edge" % (cell, pin, 1e12 * rise, 1e12 * fall))

    text = "\n".join(out) + "\n"
    with open(output_path, "w") as output:
        output.write(text)
    print(text, end="")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "units":
        dump_units(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "report":
        report(*sys.argv[2:])
    else:
        fail("usage: power_breakdown.py units ODB UNITS | report RUN CONFIG UNITS OUTPUT")
