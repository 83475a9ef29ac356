#!/usr/bin/env python3
"""Copy a netlist with every scan flop's missing SI pin tied to 0.

Until the chains are stitched the scan inputs stay open in the layout.
The equivalence check compares functional mode only, with scan_en held
at 0, but refuses an open input, so its copy of the netlist gets the tie.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"(\s(SDF[HL]x\d_ASAP7_75t_(?:R|L|SL))\s+[^;]*?)\);", re.S)
tied = 0


def tie(match):
    global tied
    body = match.group(1)
    if ".SI(" in body:
        return match.group(0)
    tied += 1
    return body + ",\n    .SI(1'b0));"


text = instance.sub(tie, text)
open(target, "w").write(text)
print(f"{tied} open scan inputs tied to 0 in {target}")
