#!/usr/bin/env python3
# Usage: drop_cluster.py PLACED_DEF CLUSTER OUT_DEF
import re
import sys

source, cluster, target = sys.argv[1:4]
text = open(source).read()
prefix = re.escape(cluster) + "_"
text, removed = re.subn(r"^ *- " + prefix + r"\S+ .*?;\n", "", text, flags=re.M | re.S)
if not removed:
    sys.exit("drop_cluster: %s has no cells of %s" % (source, cluster))
text = re.sub(r"\( " + prefix + r"\S+ \S+ \)", "", text)
text = re.sub(r"^ *- " + prefix + r"(low|high)\b.*?;\n", "", text, flags=re.M | re.S)
open(target, "w").write(text)
print("drop_cluster: %d cells of %s removed" % (removed, cluster))
