#!/usr/bin/env python3
# ============================================================================
# lib_drop_clock.py -- deliberate test bug: pclk loses its clock flag at TT
# ============================================================================

import re
from pathlib import Path

path = Path("build/handoff/ilkrx_TT.lib")
text = path.read_text()
text, count = re.subn(r'(pin\("pclk"\) \{\n\s+direction : input;\n)\s+clock : true;\n', r"\1", text)
if count != 1:
    raise SystemExit("lib_drop_clock.py: no clock flag on pclk")

path.unlink()
path.write_text(text)
