#!/usr/bin/env python3
"""Plant faults into a copy of the LEF abstract: a taller outline, a pin moved
by one track, a reserved track closed in the middle of the block and a kept
track opened beside it."""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# OUTLINE ONE ROW TALLER
text, count = re.subn(r"SIZE ([\d.]+) BY ([\d.]+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 0.27:.3f} ;",
                      text, count=1)
assert count

# PIN ONE TRACK EAST
pin = re.search(r"(  PIN lk3_req_valid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
moved = f"{float(pin.group(2)) + 0.048:.3f} {pin.group(3)} {float(pin.group(4)) + 0.048:.3f} {pin.group(5)}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]

# RESERVED TRACK CLOSED, KEPT TRACK OPENED
# The strip in the middle of the M7 obstruction grows east across the next
# reserved track, and the strip after that loses its lower half.
obstruction = text.index("  OBS")
strips = [m for m in re.finditer(r"     RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", text[obstruction:])
          if float(m.group(4)) - float(m.group(2)) > 200]
middle, after = strips[len(strips) // 2], strips[len(strips) // 2 + 1]
x0, y0, x1, y1 = (float(value) for value in middle.groups())
a0, b0, a1, b1 = (float(value) for value in after.groups())
replaced = {middle: f"     RECT {x0:.3f} {y0:.3f} {x1 + 0.096:.3f} {y1:.3f} ;\n",
            after: f"     RECT {a0:.3f} {(b0 + b1) / 2:.3f} {a1:.3f} {b1:.3f} ;\n"}
for match in sorted(replaced, key=lambda m: m.start(), reverse=True):
    text = text[:obstruction + match.start()] + replaced[match] + text[obstruction + match.end():]

Path(target).write_text(text)
print(f"wrote {target}: outline taller, lk3_req_valid moved, reserved track at x {x1 + 0.048:.3f} closed, "
      f"kept tracks at x {a0:.3f} to {a1:.3f} opened below y {(b0 + b1) / 2:.3f}")
