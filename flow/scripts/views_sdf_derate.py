"""Scales an SDF's delays by the SDC's derates, so that a timing model written from them carries the derates.

Usage: views_sdf_derate.py DERATES IN.sdf OUT.sdf
DERATES has one line per derate: cell|net, early|late, the factor, then the lib cells it is limited to, if any.
Cell delays (IOPATH) and wire delays (INTERCONNECT) are scaled, the minimum by the early factor and the
maximum by the late one. Timing checks keep their values, as the SDC does not derate them.
"""
import re
import sys

triple = re.compile(r"\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)")
celltype = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')


def read_derates(path):
    factors = {}
    for line in open(path):
        fields = line.split()
        if fields:
            for cell in fields[3:] or [None]:
                factors[(fields[0], cell, fields[1])] = float(fields[2])
    return factors


def factor(factors, kind, cell, edge):
    return factors.get((kind, cell, edge), factors.get((kind, None, edge), 1.0))


def scale(line, early, late):
    def one(match):
        low, typical, high = match.groups()
        low = "%.9g" % (float(low) * early) if low else low
        high = "%.9g" % (float(high) * late) if high else high
        return "(%s:%s:%s)" % (low, typical, high)
    return triple.sub(one, line)


def main():
    derates = read_derates(sys.argv[1])
    cell = None
    counts = {"IOPATH": 0, "INTERCONNECT": 0}
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        for line in source:
            found = celltype.search(line)
            if found:
                cell = found.group(1)
            if "(IOPATH" in line:
                early, late = factor(derates, "cell", cell, "early"), factor(derates, "cell", cell, "late")
                line = scale(line, early, late)
                counts["IOPATH"] += 1
            elif "(INTERCONNECT" in line:
                early, late = factor(derates, "net", None, "early"), factor(derates, "net", None, "late")
                line = scale(line, early, late)
                counts["INTERCONNECT"] += 1
            target.write(line)
    print("views_sdf_derate: %d cell and %d wire delays scaled" % (counts["IOPATH"], counts["INTERCONNECT"]))
    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        sys.exit("views_sdf_derate: no delays found in %s" % sys.argv[2])


main()
