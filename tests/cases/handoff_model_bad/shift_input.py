#!/usr/bin/env python3
"""Move one input's setup or hold checks in a timing view, for an input whose own worst path ends where another start is the worst.

A check that took an input's flat figure from the endpoints whose worst start
it is would compare this input with a later path of its own, or with none,
and pass it. Where the layout has no such input, the copy of the sign-off's
table gives the endpoint of one input's own worst path another start, a
picosecond worse, as the table of a layout with such an input would.
"""
import csv
import re
import sys
from pathlib import Path

view, flat_ports, compared, table, table_copy, target, expected = sys.argv[1:8]


def fail(message):
    sys.exit(f"shift_input: {message}")


# Each endpoint's worst start by check, and each start's least slack among
# the endpoints whose worst start it is, from the sign-off's table (ns).
worst_start = {}
listed = {}
for line in Path(table).read_text().splitlines():
    fields = line.split("\t")
    if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
        continue
    check, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
    worst_start[end, check] = start
    listed[start, check] = min(listed.get((start, check), float("inf")), slack)

# The inputs that the check compares, with their tolerance, and their own
# worst paths from the flat session.
tolerance = {}
with open(compared) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["check"] in ("setup", "hold"):
            tolerance[row["port"], row["check"]] = float(row["tolerance_ps"])
own = {}
with open(flat_ports) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["slack_ps"] != "none":
            own[row["port"], row["check"]] = (float(row["slack_ps"]), row["endpoint"])
if not tolerance or not own:
    fail(f"no compared inputs in {compared} or no own paths in {flat_ports}")

# An input with no listed figure of its own is the plainest case; else the
# one whose listed figure stands farthest above its own.
candidates = []
for (port, check), limit in sorted(tolerance.items()):
    if (port, check) not in own:
        continue
    slack, end = own[port, check]
    if worst_start.get((end, check), port) == port:
        continue
    gap = listed.get((port, check), float("inf")) - slack
    candidates.append((gap, port, check, limit))
lines = Path(table).read_text().splitlines()
if not candidates:
    rows = [(own[key][0], key) for key in tolerance if key in own and worst_start.get((own[key][1], key[1])) == key[0]]
    if not rows:
        fail("no compared input has a worst path in the sign-off's table")
    slack, (port, check) = min(rows)
    end = own[port, check][1]
    other = next(line.split("\t")[2] for line in lines if line.startswith("reference\t")).rsplit("/", 1)[0] + "/QN"
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] == check and fields[5] == end and fields[6] == port:
            fields[4] = f"{float(fields[4]) - 0.001:.6f}"
            fields[6] = other
            lines[index] = "\t".join(fields)
    candidates.append((float("inf"), port, check, tolerance[port, check]))
    worst_start[end, check] = other
Path(table_copy).write_text("\n".join(lines) + "\n")
gap, port, check, limit = max(candidates)
if gap == float("inf"):
    shift = 3 * limit
elif gap > 2 * limit:
    shift = gap
else:
    fail(f"the largest gap, {gap:.1f} ps on {port} {check}, is within twice the tolerance of {limit:.1f} ps")

# The shift lowers every constraint value of the port's check, so its model
# slack rises by that much (the view's time unit is 1 ps).
text = Path(view).read_text()
match = re.search(r'\n(\s*)pin\("?%s"?\)\s*\{' % re.escape(port), text)
if not match:
    fail(f"{view} has no pin {port}")
start = match.end()
depth = 1
position = start
while depth:
    opening = text.find("{", position)
    closing = text.find("}", position)
    if closing < 0:
        fail(f"{view}: pin {port} is not closed")
    if 0 <= opening < closing:
        depth += 1
        position = opening + 1
    else:
        depth -= 1
        position = closing + 1
block = text[start:position]
moved = 0


def lower(group):
    global moved
    moved += 1
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group()) - shift:.2f}", group.group(2))
    return group.group(1) + numbers + group.group(3)


def check_group(timing):
    if f"timing_type : {check}_rising" not in timing.group():
        return timing.group()
    return re.sub(r'(values\()([^)]*)(\))', lower, timing.group())


block = re.sub(r"timing\(\)\s*\{.*?\n\s*\}\n\s*\}", check_group, block, flags=re.S)
if not moved:
    fail(f"pin {port} has no {check} tables in {view}")
Path(target).write_text(text[:start] + block + text[position:])
Path(expected).write_text(port + "\n")
end = own[port, check][1]
print(f"wrote {target}: {port} {check} {shift:+.1f} ps more slack in the model, {moved} tables;"
      f" its own worst path ends at {end}, whose worst start is {worst_start[end, check]}")
