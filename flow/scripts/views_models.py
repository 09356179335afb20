"""Finishes the timing model that write_timing_model wrote, and writes its early twin.

Usage: views_models.py MODEL ARRIVALS EARLY_LIBRARY EARLY_MODEL

write_timing_model gives the supply ports plain input pins, so MODEL gets pg_pin groups for them in
place. Its clock-to-output tables hold the latest arrival alone. EARLY_MODEL is MODEL with each such
table moved by the earliest less the latest arrival of that output, clock and edge (ARRIVALS, from the
block with the derates), for a top to read as its min library.
"""
import re
import sys

group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
values = re.compile(r'^(\s*values\(")([^"]*)("\);.*)$')
supplies = {"VDD": "primary_power", "VSS": "primary_ground"}


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        port, clock, delay, edge, arrival = line.split()
        arrivals[(port, clock, edge, delay)] = float(arrival)
    return arrivals


def main():
    model_path, arrivals_path, early_library, early_path = sys.argv[1:5]
    arrivals = read_arrivals(arrivals_path)
    lines = open(model_path).read().split("\n")

    # supply pins and their voltages
    nominal = None
    finished = []
    skip_to = None
    for index, line in enumerate(lines):
        if skip_to is not None:
            if index <= skip_to:
                continue
            skip_to = None
        found = attribute.match(line)
        if found and found.group(1) == "nom_voltage":
            nominal = found.group(2).strip()
            finished.append(line)
            finished.append("  voltage_map (VDD, %s);" % nominal)
            finished.append("  voltage_map (VSS, 0);")
            continue
        found = group.match(line)
        if found and found.group(1) == "pin" and found.group(2) in supplies:
            end = index
            while lines[end].strip() != "}":
                end += 1
            indent = line[: len(line) - len(line.lstrip())]
            name = found.group(2)
            finished += ['%spg_pin("%s") {' % (indent, name), "%s  pg_type : %s;" % (indent, supplies[name]),
                         '%s  voltage_name : "%s";' % (indent, name), "%s}" % indent]
            skip_to = end
            continue
        finished.append(line)
    if nominal is None:
        sys.exit("views_models: no nom_voltage in %s" % model_path)
    open(model_path, "w").write("\n".join(finished))

    # early twin: clock-to-output tables moved to the earliest arrival
    early = []
    stack = []
    pin = related = kind = None
    moved = kept = 0
    for line in finished:
        found = group.match(line)
        if found:
            stack.append(found.group(1))
            if found.group(1) == "library":
                line = "library (%s) {" % early_library
            elif found.group(1) == "pin":
                pin = found.group(2)
            elif found.group(1) == "timing":
                related = kind = None
        elif line.strip() == "}" and stack:
            stack.pop()
        found = attribute.match(line)
        if found and found.group(1) == "related_pin":
            related = found.group(2)
        elif found and found.group(1) == "timing_type":
            kind = found.group(2)
        table = values.match(line)
        if table and kind in ("rising_edge", "falling_edge") and stack[-1] in ("cell_rise", "cell_fall"):
            edge = "rise" if stack[-1] == "cell_rise" else "fall"
            key = (pin, related, edge)
            if key + ("min",) in arrivals and key + ("max",) in arrivals:
                shift = arrivals[key + ("min",)] - arrivals[key + ("max",)]
                numbers = ["%.5f" % (float(number) + shift) for number in table.group(2).split(",")]
                line = table.group(1) + ",".join(numbers) + table.group(3)
                moved += 1
            else:
                kept += 1
        early.append(line)
    open(early_path, "w").write("\n".join(early))
    print("views_models: supply pins VDD and VSS at %s V; %d clock-to-output tables moved to the earliest "
          "arrival, %d without an arrival kept" % (nominal, moved, kept))
    if not moved:
        sys.exit("views_models: no clock-to-output table moved")


main()
