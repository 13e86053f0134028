#!/usr/bin/env python3
# Usage: outline_64pct.py FLOORPLAN_DEF OUT_DEF
import re
import sys

# The compact outline redone at 64%: 542 rows of 4,333 sites from the same
# origin, a 238.302 x 150.660 um die.
DIE = "DIEAREA ( 0 0 ) ( 238302 150660 ) ;"
FAR_ROW = "ROW ROW_FAR asap7sc7p5t 2160 148230 N DO 4333 BY 1 STEP 54 0 ;\n"

source, target = sys.argv[1:3]
text = open(source).read()
text, dies = re.subn(r"^DIEAREA .*;$", DIE, text, flags=re.M)
rows = text.find("\nROW ")
if dies != 1 or rows < 0:
    sys.exit("outline_64pct: %s has no single DIEAREA or no ROW" % source)
text = text[:rows + 1] + FAR_ROW + text[rows + 1:]
open(target, "w").write(text)
