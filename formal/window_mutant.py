#!/usr/bin/env python3
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:])


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"window_mutant: {source} no longer holds exactly one '{old.strip()}'")
    return text.replace(old, new)


# RENAME
text = replace_once(source.read_text(), "module cpr_window\n", "module cpr_window_mutant\n")

# MUTATION
# Mutant 111 of the sign-off holds at 1 the enable of the write of sum[0] into
# sum_delayed[0][0], and that write has priority over the reset's clear. The
# same write is added after the clear, so part 0 loads the sum in reset too.
clear = "        sum_delayed[part] <= '{default: '0};\n"
text = replace_once(text, clear, clear + "        if (part == 0)\n          sum_delayed[part][0] <= sum[part];\n")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
