#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_power.py : power split and macro clock pins of sign-off runs
# -----------------------------------------------------------------------------
"""Usage: report_power.py FOLDER [FOLDER_AFTER]

FOLDER is the output folder of one sign-off run. With a second folder the
parts of both runs are also compared. Exits 1 with a FAIL line when a file,
figure, Liberty group or activity entry is missing, a line cannot be read or
the figures do not add up."""
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

PARTS = ("macro_power_mw", "clock_power_mw", "sequential_power_mw",
         "combinational_power_mw", "pad_power_mw")
COMPONENTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
FIGURES = ("power_mw",) + PARTS + COMPONENTS

# Macro clock pins and the enable that each samples
CLOCK_PINS = {"rclk": "ren_in", "wclk": "wen_in"}

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"CLOCK (\S+) (\S+) (\d+)$")
GROUP_LINE = re.compile(r"GROUP (clock|sequential) (\S+)$")

# Largest difference allowed between a figure and the sum it must equal
TOLERANCE_MW = 0.001

# A clock edge rate matches a clock within 1 %, which covers the bench's
# periods rounded to 1 ps.
RATE_TOLERANCE = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as file:
            report = json.load(file)
    except ValueError as error:
        fail(f"{path} cannot be read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        if name not in figures:
            fail(f"{path} has no figure {name}")
        values[name] = number(str(figures[name]), f"{path} figure {name}")
    return values


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    instances = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path} line 1 is not the header {' '.join(INSTANCE_HEADER)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                fail(f"{path} line {line_number} has {len(fields)} fields, not {len(INSTANCE_HEADER)}")
            watts = [number(field, f"{path} line {line_number}") for field in fields[2:]]
            instances.append((fields[0], fields[1], *(value * 1e3 for value in watts)))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def parse_liberty(path):
    """Nested groups of a Liberty file as dictionaries."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: re.sub(r"[^\n]", " ", comment.group(0)), text, flags=re.S)
    token = re.compile(
        r'(?P<group>\w+)\s*\((?P<names>[^()]*)\)\s*\{'
        r'|(?P<close>\})'
        r'|(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
        r'|(?P<call>\w+)\s*\((?P<arguments>(?:[^();"{}]|"[^"]*")*)\)\s*;?', re.S)
    space = re.compile(r"\s*")
    root = {"kind": "file", "names": [], "attributes": {}, "calls": {}, "groups": []}
    stack = [root]
    position = space.match(text).end()
    while position < len(text):
        match = token.match(text, position)
        if not match:
            fail(f"{path} line {text.count(chr(10), 0, position) + 1} cannot be parsed")
        if match.group("group"):
            group = {"kind": match.group("group"),
                     "names": [name.strip().strip('"') for name in match.group("names").split(",") if name.strip()],
                     "attributes": {}, "calls": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                fail(f"{path} line {text.count(chr(10), 0, position) + 1} closes a group never opened")
            stack.pop()
        elif match.group("attribute"):
            stack[-1]["attributes"][match.group("attribute")] = match.group("value").strip('"')
        else:
            stack[-1]["calls"][match.group("call")] = match.group("arguments")
        position = space.match(text, match.end()).end()
    if len(stack) != 1:
        fail(f"{path} ends inside the group {stack[-1]['kind']}({', '.join(stack[-1]['names'])})")
    return root


def energy_unit(library, path):
    """Joules of one internal power unit, the library's volt squared times its load unit."""
    voltage = re.fullmatch(r"\s*(\d*\.?\d+)\s*(mV|V)\s*", library["attributes"].get("voltage_unit", ""))
    load = re.fullmatch(r"\s*(\d*\.?\d+)\s*,\s*(ff|pf)\s*", library["calls"].get("capacitive_load_unit", ""), re.I)
    if not voltage or not load:
        fail(f"{path} lacks a voltage_unit or capacitive_load_unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    farads = float(load.group(1)) * (1e-15 if load.group(2).lower() == "ff" else 1e-12)
    return volts * volts * farads


def table_energy(group, kind, where):
    tables = [table for table in group["groups"] if table["kind"] == kind]
    if len(tables) != 1 or "values" not in tables[0]["calls"]:
        fail(f"{where} has no single {kind} table with values")
    values = {float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", tables[0]["calls"]["values"])}
    if not values:
        fail(f"{where} {kind} has no values")
    # The sign-off outputs keep no pin slews, so a table that varies with
    # slew cannot be looked up here.
    if len(values) != 1:
        fail(f"{where} {kind} varies with slew ({min(values)} to {max(values)})")
    return values.pop()


def read_macro_libraries(folder):
    """Joules a transition of each input pin with internal power, for every macro cell."""
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        fail(f"{os.path.join(folder, 'power')} holds no macro Liberty view (macro*.lib)")
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [group for group in root["groups"] if group["kind"] == "library"]
        if len(libraries) != 1:
            fail(f"{path} holds {len(libraries)} library groups, not one")
        unit = energy_unit(libraries[0], path)
        for cell in (group for group in libraries[0]["groups"] if group["kind"] == "cell"):
            name = cell["names"][0]
            pins = {}
            # Bus groups are left out, because the power step does not
            # charge their internal power.
            for group in (group for group in cell["groups"] if group["kind"] == "pin"):
                powers = [power for power in group["groups"] if power["kind"] == "internal_power"]
                if not powers or group["attributes"].get("direction") != "input":
                    continue
                where = f"{path} cell {name} pin {', '.join(group['names'])}"
                if len(powers) != 1 or powers[0]["attributes"]:
                    fail(f"{where} has internal power under conditions, which is not handled")
                rise = table_energy(powers[0], "rise_power", where)
                fall = table_energy(powers[0], "fall_power", where)
                # The timer charges an input pin the mean of its rise and
                # fall energy at each transition.
                for pin in group["names"]:
                    pins[pin] = {"rise": rise * unit, "fall": fall * unit, "transition": (rise + fall) / 2 * unit}
            for pin in CLOCK_PINS:
                if pin not in pins:
                    fail(f"{path} cell {name} has no pin group {pin} with internal power")
            cells[name] = {"pins": pins, "unit": unit, "path": path}
        if not cells:
            fail(f"{path} defines no cell")
    return cells


def read_activity(folder):
    """Toggle rate (transitions a second) and duty of every annotated pin."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    entries = {}
    with open(path) as annotation:
        for line_number, line in enumerate(annotation, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_ENTRY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {line_number} cannot be parsed")
            where = f"{path} line {line_number}"
            entries[match.group(1).replace("\\", "")] = (number(match.group(2), where), number(match.group(3), where))
    if not entries:
        fail(f"{path} holds no activity entry")
    return entries


def read_unannotated(folder):
    path = need(os.path.join(folder, "power", "unannotated.txt"))
    with open(path) as listing:
        return {line.strip().replace("\\", "").replace("/", ".") for line in listing if line.strip()}


def read_clocks_log(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    clocks = {}
    finished = False
    with open(path) as log:
        lines = log.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        group = GROUP_LINE.match(line)
        clock = CLOCK_LINE.match(line)
        if group:
            groups[group.group(2)] = group.group(1)
        elif clock:
            clocks[clock.group(1)] = number(clock.group(2), f"{path} line {line_number}")
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not line.strip() or line.startswith(("[WARNING", "[INFO")):
            continue
        else:
            fail(f"{path} line {line_number} cannot be parsed: {line[:80]}")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    if not clocks or not groups:
        fail(f"{path} lists no clocks or no groups")
    return groups, clocks


# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
def clock_of(rate, clocks):
    """Name of the clock whose edge rate matches, or None."""
    for name, period in clocks.items():
        if abs(rate * period / 2 - 1) <= RATE_TOLERANCE:
            return name
    return None


def close(value, expected):
    return abs(value - expected) <= TOLERANCE_MW + 1e-6 * abs(expected)


def analyse(folder):
    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
    figures = read_figures(folder)
    instances = read_instances(folder)
    libraries = read_macro_libraries(folder)
    activity = read_activity(folder)
    unannotated = read_unannotated(folder)
    groups, clocks = read_clocks_log(folder)
    run = {"folder": folder, "figures": figures, "libraries": libraries, "clocks": clocks}

    macros = [instance for instance in instances if instance[1] in libraries]
    if not macros:
        fail(f"{folder}: power/instances.tsv holds no instance of {', '.join(sorted(libraries))}")

    # Figures against the instance table
    sums = dict.fromkeys(COMPONENTS, 0.0)
    for instance in instances:
        for component, value in zip(COMPONENTS, instance[2:5]):
            sums[component] += value
    for component in COMPONENTS:
        if not close(sums[component], figures[component]):
            fail(f"{folder}: power/instances.tsv sums to {sums[component]:.3f} mW of {component}, "
                 f"report.json gives {figures[component]:.3f} mW")
    parts = sum(figures[part] for part in PARTS)
    if not close(parts, figures["power_mw"]):
        fail(f"{folder}: the parts add up to {parts:.3f} mW, power_mw is {figures['power_mw']:.3f} mW")

    # Macro pins with internal power
    run["macros"] = []
    for name, cell, internal, switching, leakage, total in macros:
        pins = {}
        for pin, energy in libraries[cell]["pins"].items():
            key = f"{name}.{pin}"
            if key in unannotated:
                fail(f"{folder}: the power step took the rate of {key} from its clock, not from the annotation")
            if key not in activity:
                fail(f"{folder}: activity/activity.tcl has no entry for {key}")
            rate = activity[key][0]
            pins[pin] = {"rate": rate, "power": energy["transition"] * rate * 1e3, "clock": clock_of(rate, clocks)}
        for pin, enable in CLOCK_PINS.items():
            if f"{name}.{enable}" not in activity:
                fail(f"{folder}: activity/activity.tcl has no entry for {name}.{enable}")
            pins[pin]["enable_duty"] = activity[f"{name}.{enable}"][1]
        charged = sum(pin["power"] for pin in pins.values())
        if abs(charged - internal) > 1e-4 * internal + 1e-6:
            fail(f"{folder}: {name} has {internal:.6f} mW of internal power in power/instances.tsv, but its "
                 f"Liberty view and rates give {charged:.6f} mW, so the rates are not those the power step charged")
        run["macros"].append({"name": name, "cell": cell, "internal": internal, "switching": switching,
                              "leakage": leakage, "total": total, "pins": pins,
                              "clock_pins": sum(pins[pin]["power"] for pin in CLOCK_PINS)})
    liberty = {kind: sum(macro[kind] for macro in run["macros"])
               for kind in ("internal", "switching", "leakage", "total")}
    run["macro_liberty"] = liberty
    run["macro_clock_pins"] = sum(macro["clock_pins"] for macro in run["macros"])
    run["other_pins"] = ", ".join(sorted({pin for macro in run["macros"] for pin in macro["pins"]} - set(CLOCK_PINS)))
    run["macro_stated"] = figures["macro_power_mw"] - liberty["total"]
    outside = figures["power_mw"] - sum(figures[component] for component in COMPONENTS)
    if not close(outside, run["macro_stated"]):
        fail(f"{folder}: power_mw exceeds internal, switching and leakage by {outside:.3f} mW, "
             f"but the macros exceed their Liberty power by {run['macro_stated']:.3f} mW")

    # Standard cells by kind, unit and clock domain
    fastest = defaultdict(float)
    for key, (rate, _) in activity.items():
        instance, _, _ = key.rpartition(".")
        fastest[instance] = max(fastest[instance], rate)
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_domain = defaultdict(lambda: [0, 0.0, 0, 0.0])
    group_sums = defaultdict(float)
    for name, cell, internal, switching, leakage, total in instances:
        if cell in libraries:
            continue
        group = groups.get(name, "combinational")
        group_sums[group] += total
        if group == "clock":
            kind = "clock gates" if cell.startswith("ICG") else "clock buffers"
        elif group == "sequential":
            kind = "flops and latches"
        else:
            kind = "logic"
        unit = name.split(".")[0] if "." in name else "top level"
        if total > 0:
            by_kind[kind][0] += 1
            by_unit[unit]["cells"] += 1
        by_kind[kind][1] += total
        by_unit[unit][kind] += total
        by_unit[unit]["total"] += total
        if group == "clock":
            rate = fastest.get(name, 0.0)
            domain = clock_of(rate, clocks) or ("no toggle" if rate == 0 else "slower than every clock")
            column = 0 if kind == "clock buffers" else 2
            by_domain[domain][column] += 1
            by_domain[domain][column + 1] += total
    for group, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                          ("combinational", "combinational_power_mw")):
        expected = figures[figure] + (figures["pad_power_mw"] if group == "combinational" else 0.0)
        if not close(group_sums[group], expected):
            fail(f"{folder}: the {group} cells of power/clocks.log come to {group_sums[group]:.3f} mW, "
                 f"report.json gives {expected:.3f} mW")
    run["by_kind"], run["by_unit"], run["by_domain"] = by_kind, by_unit, by_domain
    return run


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
def ruled(title):
    print()
    print("-" * 78)
    print(title)
    print("-" * 78)


def pin_groups(run):
    """Clock-pin power, rate and enable duty summed per macro group and pin."""
    totals = {}
    for macro in run["macros"]:
        group = macro["name"].split(".")[0]
        for pin in CLOCK_PINS:
            values = macro["pins"][pin]
            entry = totals.setdefault((group, pin), {"count": 0, "power": 0.0, "rates": set(), "clocks": set(),
                                                     "duty": 0.0, "gated": 0.0})
            entry["count"] += 1
            entry["power"] += values["power"]
            entry["rates"].add(round(values["rate"] / 2e6, 2))
            entry["clocks"].add(values["clock"] or "none")
            entry["duty"] += values["enable_duty"]
            # Only a pin that sees every edge of its clock can be estimated.
            if values["clock"] and entry["gated"] is not None:
                entry["gated"] += values["power"] * values["enable_duty"]
            else:
                entry["gated"] = None
    for entry in totals.values():
        entry["duty"] /= entry["count"]
    return totals


def enabled_total(totals):
    values = [entry["gated"] for entry in totals.values()]
    return None if None in values else sum(values)


def enabled_text(value):
    return f"{'-':>12s}" if value is None else f"{value:12.3f}"


def report_split(run):
    figures = run["figures"]
    liberty = run["macro_liberty"]
    macros = len(run["macros"])
    ruled(f"Power split of {run['folder']}")
    print("From report.json, with the macro rows from power/instances.tsv.")
    print()
    rows = [
        ("power_mw", figures["power_mw"]),
        ("  macro_power_mw", figures["macro_power_mw"]),
        ("    Liberty internal", liberty["internal"]),
        ("      clock pins rclk, wclk", run["macro_clock_pins"]),
        (f"      other pins {run['other_pins']}", liberty["internal"] - run["macro_clock_pins"]),
        ("    Liberty switching", liberty["switching"]),
        ("    Liberty leakage", liberty["leakage"]),
        (f"    stated, {macros} macros at {run['macro_stated'] / macros:.3f} mW", run["macro_stated"]),
        ("  clock_power_mw", figures["clock_power_mw"]),
        ("  sequential_power_mw", figures["sequential_power_mw"]),
        ("  combinational_power_mw", figures["combinational_power_mw"]),
        ("  pad_power_mw", figures["pad_power_mw"]),
        ("standard cells", sum(figures[part] for part in PARTS[1:4])),
        ("internal_power_mw", figures["internal_power_mw"]),
        ("switching_power_mw", figures["switching_power_mw"]),
        ("leakage_power_mw", figures["leakage_power_mw"]),
    ]
    print(f"{'part':44s} {'mW':>9s} {'share':>7s}")
    for label, value in rows:
        print(f"{label:44s} {value:9.3f} {100 * value / figures['power_mw']:6.1f}%")
    print()
    print("The stated macro power is macro_power_mw less the macros' Liberty power.")
    print("It is not in internal, switching or leakage, and no toggle rate changes it.")


def report_macros(run):
    ruled(f"Macro clock pins of {run['folder']}")
    for cell, library in sorted(run["libraries"].items()):
        energies = ", ".join(f"{pin} {values['rise'] * 1e12:.3f}/{values['fall'] * 1e12:.3f}"
                             for pin, values in library["pins"].items())
        print(f"{cell} rise/fall energy in pJ ({os.path.relpath(library['path'], run['folder'])}):")
        print(f"  {energies}")
    charged = sum(len(macro["pins"]) for macro in run["macros"])
    print("Rates are the pins' toggle rates in activity/activity.tcl. power/unannotated.txt")
    print(f"lists none of these {charged} macro pins, so the power step charged the annotated")
    print("rates and not the clock periods. Each macro's internal power in")
    print("power/instances.tsv equals the sum of energy times rate over these pins.")
    print()
    print(f"{'instance':40s} {'internal':>9s} {'rclk':>7s} {'wclk':>7s} {'pins':>7s} {'share':>7s}")
    for macro in run["macros"]:
        print(f"{macro['name']:40s} {macro['internal']:9.3f} {macro['pins']['rclk']['power']:7.3f} "
              f"{macro['pins']['wclk']['power']:7.3f} {macro['clock_pins']:7.3f} "
              f"{100 * macro['clock_pins'] / macro['internal']:6.1f}%")
    print()
    print("Summed per group and pin. Edge rate is half the toggle rate. The last column")
    print("charges only the edges at which the pin's enable is high, as an estimate.")
    print()
    print(f"{'group':10s} {'pin':5s} {'macros':>6s} {'edge rate, MHz':>16s} {'clock':10s} {'mW':>8s} "
          f"{'enable duty':>12s} {'enabled, mW':>12s}")
    totals = pin_groups(run)
    for (group, pin), entry in sorted(totals.items()):
        rates = ", ".join(f"{rate:.2f}" for rate in sorted(entry["rates"]))
        print(f"{group:10s} {pin:5s} {entry['count']:6d} {rates:>16s} {', '.join(sorted(entry['clocks'])):10s} "
              f"{entry['power']:8.3f} {100 * entry['duty']:11.2f}% {enabled_text(entry['gated'])}")
    print(f"{'total':10s} {'':5s} {len(run['macros']):6d} {'':16s} {'':10s} {run['macro_clock_pins']:8.3f} "
          f"{'':12s} {enabled_text(enabled_total(totals))}")


def report_cells(run):
    ruled(f"Standard cells of {run['folder']}")
    print("Kinds follow the clock and register groups of power/clocks.log. Counts")
    print("leave out cells that draw nothing (fill, tap and end cells).")
    print()
    print(f"{'kind':20s} {'cells':>7s} {'mW':>8s}")
    for kind in ("clock buffers", "clock gates", "flops and latches", "logic"):
        count, power = run["by_kind"][kind]
        print(f"{kind:20s} {count:7d} {power:8.3f}")
    print()
    print("Clock cells by domain, from the fastest toggle rate on each cell's pins.")
    print()
    print(f"{'domain':24s} {'buffers':>7s} {'mW':>8s} {'gates':>7s} {'mW':>8s}")
    for domain, (buffers, buffer_power, gates, gate_power) in sorted(
            run["by_domain"].items(), key=lambda item: -(item[1][1] + item[1][3])):
        print(f"{domain:24s} {buffers:7d} {buffer_power:8.3f} {gates:7d} {gate_power:8.3f}")
    print()
    print("By unit, the first level of the instance name. Logic that synthesis")
    print("flattened carries no unit name and is counted under top level.")
    print()
    columns = ("clock buffers", "clock gates", "flops and latches", "logic")
    print(f"{'unit':20s} {'cells':>7s} {'buffers':>8s} {'gates':>8s} {'flops':>8s} {'logic':>8s} {'total':>8s}")
    for unit, values in sorted(run["by_unit"].items(), key=lambda item: -item[1]["total"]):
        if values["total"] <= 0:
            continue
        print(f"{unit:20s} {int(values['cells']):7d} " + " ".join(f"{values[column]:8.3f}" for column in columns)
              + f" {values['total']:8.3f}")


def report_change(before, after):
    ruled("Before and after")
    print(f"Before {before['folder']}")
    print(f"After  {after['folder']}")
    print()
    pins_before, pins_after = pin_groups(before), pin_groups(after)
    pin_rows = [(f"    {group} {pin}", pins_before.get((group, pin), {}).get("power", 0.0),
                 pins_after.get((group, pin), {}).get("power", 0.0))
                for group, pin in sorted(set(pins_before) | set(pins_after))]
    rows = [(name, before["figures"][name], after["figures"][name]) for name in FIGURES]
    rows[2:2] = [("  macro clock pins", before["macro_clock_pins"], after["macro_clock_pins"])] + pin_rows + [
        ("  macro other internal", before["macro_liberty"]["internal"] - before["macro_clock_pins"],
         after["macro_liberty"]["internal"] - after["macro_clock_pins"]),
        ("  macro switching", before["macro_liberty"]["switching"], after["macro_liberty"]["switching"]),
        ("  macro leakage", before["macro_liberty"]["leakage"], after["macro_liberty"]["leakage"]),
        ("  macro stated", before["macro_stated"], after["macro_stated"]),
    ]
    estimate = enabled_total(pins_before)
    print(f"{'part':28s} {'before':>9s} {'after':>9s} {'change':>9s} {'change':>8s}")
    for label, old, new in rows:
        relative = f"{100 * (new - old) / old:7.1f}%" if old else f"{'':>8s}"
        print(f"{label:28s} {old:9.3f} {new:9.3f} {new - old:+9.3f} {relative}")
    if estimate is not None:
        print()
        print("Before, the macro clock pins at only the edges with their enable high were")
        print(f"estimated at {estimate:.3f} mW. After, they draw {after['macro_clock_pins']:.3f} mW.")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [analyse(folder) for folder in sys.argv[1:]]
    for run in runs:
        report_split(run)
        report_macros(run)
        report_cells(run)
    if len(runs) == 2:
        report_change(*runs)
    print()
    print("PASS the figures of every folder add up")


if __name__ == "__main__":
    main()
