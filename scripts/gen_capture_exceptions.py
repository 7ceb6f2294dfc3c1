#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_capture_exceptions.py : capture hold exceptions of a layout
# -----------------------------------------------------------------------------
# Reads the capture analysis of one layout at SS, TT and FF (the tables of
# scripts/report_capture_analysis.tcl) and writes the hold exceptions that
# the level's capture constraints add: one set_false_path -hold -to for each
# class of capture whose hold fails at some corner, naming exactly those
# pins. Setup misses are not excepted. A failing capture of a class that a
# flop's mask cannot cover (a macro pin, an SE pin or an output port) stops
# the generator, as does a table that is missing or cannot be parsed.
#
#   gen_capture_exceptions.py LEVEL DEF OUT SS.tsv TT.tsv FF.tsv
import hashlib
import os
import sys

CORNERS = ("SS", "TT", "FF")
FIELDS = ("check", "slack_ps", "class", "endpoint", "startpoint", "start_tree", "end_tree")

# Classes that a mask on the capturing flop covers, in the file's order,
# with the variable and the written reason of each.
CLASSES = {
    "first-stage": (
        "capture_hold_first_stages",
        "Synchronizer first stages whose capture hold fails in this layout at some corner. "
        "In a capture cycle scan_clk clocks the source and the first stage from different "
        "trees. The layout takes no capture repair, so ATPG masks these flops.",
    ),
    "held-data": (
        "capture_hold_held_data",
        "Captures of held data (run descriptors, mailbox requests and answers) whose hold "
        "fails in this layout at some corner. In a capture cycle scan_clk clocks the holding "
        "and the capturing register from different trees. The layout takes no "
        "capture repair, so ATPG masks these flops.",
    ),
    "port": (
        "capture_hold_input_ports",
        "Flops whose capture of a functional input fails hold in this layout at some corner "
        "with the tester's hold time. The layout takes no capture repair, so "
        "ATPG masks these flops.",
    ),
    "other": (
        "capture_hold_other",
        "Flops whose capture hold from another tree fails in this layout at some corner. "
        "The layout takes no capture repair, so ATPG masks these flops.",
    ),
}


LEVELS = {
    "release": "the release",
    "fast": "the 1.1 GHz grade",
}


def fail(message):
    sys.stderr.write("Error: %s\n" % message)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# check\t"):
        fail("%s has no header line" % path)
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(FIELDS):
            fail("%s line %d cannot be parsed: %r" % (path, number, line))
        row = dict(zip(FIELDS, words))
        if row["check"] not in ("setup", "hold"):
            fail("%s line %d has an unknown check %r" % (path, number, row["check"]))
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            fail("%s line %d has no slack" % (path, number))
        rows.append(row)
    return rows


def tcl_list(pins):
    for pin in pins:
        if any(character in pin for character in "{}\\ \t"):
            fail("pin %r cannot stand in a braced list" % pin)
    return "\n".join("  %s" % pin for pin in pins)


def wrap(text, width=77):
    lines, line = [], "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width and line != "#":
            lines.append(line)
            line = "#"
        line += " " + word
    lines.append(line)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 7:
        fail("usage: gen_capture_exceptions.py LEVEL DEF OUT SS.tsv TT.tsv FF.tsv")
    level, def_path, out_path = sys.argv[1:4]
    if level not in LEVELS:
        fail("%s is not a level with capture exceptions: %s" % (level, ", ".join(LEVELS)))
    tables = dict(zip(CORNERS, sys.argv[4:7]))
    if not os.path.isfile(def_path):
        fail("%s is missing" % def_path)
    with open(def_path, "rb") as handle:
        def_hash = hashlib.sha256(handle.read()).hexdigest()[:16]

    # Worst hold slack of each failing pin over the corners, with its corner
    failing = {}
    setup_misses = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for row in read_table(tables[corner]):
            if row["check"] == "setup":
                setup_misses[corner].append(row)
                continue
            if row["class"] not in CLASSES:
                fail("%s at %s: hold fails at %s (class %s, %.1f ps), which no flop's mask covers"
                     % (level, corner, row["endpoint"], row["class"], row["slack_ps"]))
            pin = row["endpoint"]
            if not pin.endswith("/D"):
                fail("%s at %s: the failing capture %s is not a flop's D pin" % (level, corner, pin))
            known = failing.get(pin)
            if known and known["class"] != row["class"]:
                fail("%s: %s falls in two classes" % (level, pin))
            if known is None or row["slack_ps"] < known["slack_ps"]:
                failing[pin] = dict(row, corner=corner)

    text = []
    text.append("# " + "-" * 77)
    text.append("# %s : capture hold exceptions of %s" % (os.path.basename(out_path), LEVELS[level]))
    text.append("# " + "-" * 77)
    text.append("# Generated by scripts/gen_capture_exceptions.py from the capture analysis")
    text.append("# (scripts/report_capture_analysis.tcl) of the final layout whose DEF has")
    text.append("# sha256 %s, with the sign-off parasitics at SS, TT and FF." % def_hash)
    text.append("# Do not edit: make capture-exceptions writes it again.")
    text.append("#")
    text.append("# The pins are exactly the captures whose hold fails at some corner.")
    count = len(failing)
    text.append("# Failing captures: %d. Setup misses, which are not excepted: %s."
                % (count, ", ".join("%s %d" % (corner, len(setup_misses[corner])) for corner in CORNERS)))
    for corner in CORNERS:
        for row in setup_misses[corner]:
            text.append("#   setup miss at %s: %s, %.1f ps" % (corner, row["endpoint"], row["slack_ps"]))
    if count == 0:
        text.append("#")
        text.append("# No capture fails hold at any corner, so no exception is added.")
    for name in CLASSES:
        pins = sorted(pin for pin, row in failing.items() if row["class"] == name)
        if not pins:
            continue
        variable, reason = CLASSES[name]
        text.append("")
        text.append("# " + "-" * 77)
        text.append("# Class %s: %d flops" % (name, len(pins)))
        text.append("# " + "-" * 77)
        text.append("# Worst hold slack of each pin, ps, with its corner and source:")
        for pin in pins:
            row = failing[pin]
            text.append("#   %s  %.1f at %s from %s" % (pin, row["slack_ps"], row["corner"], row["startpoint"]))
        text.append("set %s [get_pins {" % variable)
        text.append(tcl_list(pins))
        text.append("}]")
        text.append(wrap(reason))
        text.append("set_false_path -hold -to $%s" % variable)
    text.append("")

    next_path = out_path + ".next"
    with open(next_path, "w") as handle:
        handle.write("\n".join(text))
    os.replace(next_path, out_path)
    print("INFO %s: %d capture hold exceptions written to %s" % (level, count, out_path))


if __name__ == "__main__":
    main()
