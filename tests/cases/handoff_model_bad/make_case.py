#!/usr/bin/env python3
"""Write the typical timing view under the fast view's name, as a mixed-up hand-off would carry it."""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
text, count = re.subn(r"^library \(ptw_typical\)", "library (ptw_fast)", text, count=1, flags=re.M)
if not count:
    sys.exit(f"{source} is not the typical view")
Path(target).write_text(text)
print(f"wrote {target}: the typical view named as the fast one")
