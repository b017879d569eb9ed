#!/usr/bin/env python3
"""Copy a layout netlist for eqcheck, with the scan data pins that wait for stitching tied low.

eqcheck refuses a candidate with an open input pin, even one that scan_en = 0 hides.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"(\bsg13g2_sdf\w+\s+\S+\s*\()(.*?\);)", re.S)
tied = 0


def tie(match):
    global tied
    if ".SCD(" in match.group(2):
        return match.group(0)
    tied += 1
    return match.group(1) + ".SCD(1'b0),\n    " + match.group(2)


text = instance.sub(tie, text)
open(target, "w").write(text)
print(f"{target}: {tied} open scan data pins tied low")
