#!/usr/bin/env python3
# Usage: outline_64pct.py FLOORPLAN_DEF OUT_DEF
import re
import sys

# The compact outline redone at 64%: 539 rows of 4,280 sites from the same
# origin, a 235.440 x 149.850 um die.
DIE = "DIEAREA ( 0 0 ) ( 235440 149850 ) ;"
FAR_ROW = "ROW ROW_FAR asap7sc7p5t 2160 147420 N DO 4280 BY 1 STEP 54 0 ;\n"

source, target = sys.argv[1:3]
text = open(source).read()
text, dies = re.subn(r"^DIEAREA .*;$", DIE, text, flags=re.M)
rows = text.find("\nROW ")
if dies != 1 or rows < 0:
    sys.exit("outline_64pct: %s has no single DIEAREA or no ROW" % source)
text = text[:rows + 1] + FAR_ROW + text[rows + 1:]
open(target, "w").write(text)
