#!/usr/bin/env python3
# ============================================================================
# lef_band_obs.py -- deliberate test bug: M7 blockage grown into a band
# ============================================================================

import re
from pathlib import Path

path = Path("build/handoff/ilkrx.lef")
text = path.read_text()

# The first M7 rectangle of the OBS is widened by 1 um to the east
obs = text.index("\n  OBS\n")
layer = re.compile(r"(    LAYER M7 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)").search(text, obs)
if not layer:
    raise SystemExit("lef_band_obs.py: no M7 blockage")
grown = f"{layer[1]}{layer[2]} {layer[3]} {float(layer[4]) + 1.0:.3f} {layer[5]}{layer[6]}"

path.unlink()
path.write_text(text[:layer.start()] + grown + text[layer.end():])
