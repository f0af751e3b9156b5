# The slack tables of eco/eco1/slack_table.tcl, before and after the ECO, merged into one
# reStructuredText table. A connection passes where the worst setup slack before the ECO,
# less the estimated added delay, and the worst hold slack are at least 10 ps.
import csv
import os
import sys

folder, output = sys.argv[1:3]
margin = 10.0
runs = [(stage, corner, "func") for stage in ("before", "after") for corner in ("slow", "fast")]
table = {}
order = []
for stage, corner, mode in runs:
    path = os.path.join(folder, f"{stage}_{corner}_{mode}.tsv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL eco1-slack: no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL eco1-slack: {path} has no nets")
    for row in rows:
        if row["net"] not in table:
            order.append(row["net"])
        table.setdefault(row["net"], {})[(stage, corner, mode)] = row


def value(text):
    return None if text in ("-", "") else float(text)


def cell(entry, key):
    return entry[key] if entry else "-"


header = ["net", "endpoints", "setup SS before / after", "hold FF before / after", "added fF", "added ps", "before", "worst after"]
lines = []
failures = 0
for net in order:
    entry = table[net]
    before = [entry.get(("before",) + key) for key in (("slow", "func"), ("fast", "func"))]
    after = [entry.get(("after",) + key) for key in (("slow", "func"), ("fast", "func"))]
    added_ps = max([value(row["added_ps"]) or 0.0 for row in before if row] + [0.0])
    added_ff = max([value(row["added_fF"]) or 0.0 for row in before if row] + [0.0])
    setup = [value(row["slack"]) for row in before[:1] if row and value(row["slack"]) is not None]
    hold = [value(row["slack"]) for row in before[1:] if row and value(row["slack"]) is not None]
    passed = all(slack - added_ps >= margin for slack in setup) and all(slack - added_ps >= margin for slack in hold)
    failures += not passed
    after_values = [value(row["slack"]) for row in after if row and value(row["slack"]) is not None]
    slacks = [f"{cell(b, 'slack')} / {cell(a, 'slack')}" for b, a in zip(before, after)]
    endpoints = max(int(row["endpoints"]) for row in before + after if row)
    lines.append([f"``{net}``", str(endpoints)] + slacks + [f"{added_ff:.2f}", f"{added_ps:.1f}",
                 "pass" if passed else "FAIL", f"{min(after_values):.1f}" if after_values else "-"])

widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(output, "w") as handle:
    handle.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n" + rule + "\n")
    for row in lines:
        handle.write("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
print(open(output).read())
print(("FAIL" if failures else "PASS") + f" eco1-slack: {len(lines) - failures} of {len(lines)} nets with {margin:.0f} ps beyond the estimated added delay")
sys.exit(1 if failures else 0)
