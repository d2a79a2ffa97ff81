#!/usr/bin/env python3
"""Plant four faults into a copy of the pin order, one for each check."""
import csv
import io
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
lines = Path(source).read_text().splitlines()
comments = [line for line in lines if line.startswith("#")]
width = float(re.search(r"die ([\d.]+) x", " ".join(comments)).group(1))
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
by_pin = {row["pin"]: row for row in rows}

# LOOKUP PORT 3 IN PORT 4'S SHARE
by_pin["lk3_req_valid"]["x_um"] = f"{float(by_pin['lk3_req_valid']['x_um']) + width / 8:.3f}"

# READ LINK ON THE WEST EDGE
by_pin["rd_link_up"]["edge"] = "west"

# NORTH PIN ON A RESERVED TRACK
first_m7 = next(row for row in rows if row["edge"] == "north" and row["layer"] == "M7")
first_m7["x_um"] = f"{0.016 + 0.192 * round((float(first_m7['x_um']) - 0.016) / 0.192):.3f}"

# LOCKED CLOCK RENAMED
by_pin["ring_clk"]["pin"] = "ring_clock"

output = io.StringIO()
writer = csv.DictWriter(output, fieldnames=rows[0].keys(), lineterminator="\n")
writer.writeheader()
writer.writerows(rows)
Path(target).write_text("\n".join(comments) + "\n" + output.getvalue())
print(f"wrote {target}: lk3_req_valid moved, rd_link_up west, {first_m7['pin']} on a reserved track, ring_clk renamed")
