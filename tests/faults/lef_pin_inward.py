#!/usr/bin/env python3
# ============================================================================
# lef_pin_inward.py -- deliberate test bug: north pin moved off the die edge
# ============================================================================

import re
from pathlib import Path

path = Path("build/handoff/ilkrx.lef")
text = path.read_text()

# Word 0 of the PCS data is moved 0.5 um down, into the die
block = re.search(r"^  PIN pcs_data\[0\]\n.*?^  END pcs_data\[0\]\n", text, re.S | re.M)
if not block:
    raise SystemExit("lef_pin_inward.py: no pin pcs_data[0]")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: f"RECT  {match[1]} {float(match[2]) - 0.5:.3f} {match[3]} {float(match[4]) - 0.5:.3f} ;",
               block[0])

# The view may be a link into another build, so it is replaced, not rewritten
path.unlink()
path.write_text(text.replace(block[0], moved))
