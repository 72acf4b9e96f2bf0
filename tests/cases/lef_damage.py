#!/usr/bin/env python3
"""Copy of an abstract with one north pin moved one track east, for the derivative LEF comparison to fail on."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"(^\s*PIN clk\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)", text, re.M | re.S)
if not match:
    sys.exit("LEF DAMAGE FAIL: no RECT of pin clk in %s" % source)
moved = "%s%.3f%s%.3f" % (match.group(1), float(match.group(2)) + 0.48, match.group(3), float(match.group(4)) + 0.48)
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print("LEF DAMAGE clk moved 0.48 um east in %s" % target)
