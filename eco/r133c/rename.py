#!/usr/bin/env python3
# ==============================================================================
# rename.py    r133c's own names for the mapped patch
# ==============================================================================

import json
import sys

# The remap names its cells and nets after r133m, whose database already
# holds such nets, so the mend's take r133c's prefix
source, target = sys.argv[1:3]
text = open(source).read()
count = text.count('"r133m_')
if count == 0:
    sys.exit("rename: no r133m name in %s" % source)
patch = json.loads(text.replace('"r133m_', '"r133c_'))
json.dump(patch, open(target, "w"), indent=1, sort_keys=True)
print("rename: %d names" % count)
