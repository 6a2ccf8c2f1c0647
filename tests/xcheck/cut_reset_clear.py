#!/usr/bin/env python3
"""Bad input for the netlist reset check: a copy of a netlist whose reset synchronizer flops lost their asynchronous clear."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# A synchronizer stage is an asynchronous-reset flop under a *reset_sync instance.
stage = re.compile(r"(DFFASRHQNx\d+_ASAP7_75t_\w+\s+\\\S*reset_sync\.\S*\s*\()(.*?)(\);)", re.S)
count = 0


def cut(match):
    global count
    pins, changed = re.subn(r"\.RESETN\s*\([^)]*\)", ".RESETN(1'b1)", match.group(2))
    count += changed
    return match.group(1) + pins + match.group(3)


text = stage.sub(cut, text)
if count == 0:
    sys.exit(f"cut_reset_clear: no reset synchronizer stage found in {source}")
open(target, "w").write(text)
print(f"cut_reset_clear: {count} synchronizer stages of {source} lost their clear")
