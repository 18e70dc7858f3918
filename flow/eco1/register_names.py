#!/usr/bin/env python3
# ==============================================================================
# register_names.py   Released names for the reference's unnamed registers
# ==============================================================================
"""usage: register_names.py RELEASED.v REFERENCE.v OUT.v

Synthesis leaves a few registers without a name of the RTL, and numbers them
differently in the released and the reference netlist. Sign-off matches
registers by name, so the reference's unnamed registers take the names of
their released partners, paired in order as flow/eco1/cones.py pairs them.
A gate of the reference that already has such a name is renamed first.
Nothing else changes.
"""

import re
import sys

DECLARATION = re.compile(r"^  ([A-Za-z][A-Za-z0-9_]*) (_\d+_) \(", re.M)
REGISTER = re.compile(r"^(DFFHQN|DFFLQN|SDFH|DLL|DHL)")


def unnamed_registers(text):
    return [name for cell, name in DECLARATION.findall(text) if REGISTER.match(cell)]


def main():
    released_path, reference_path, out_path = sys.argv[1:4]
    released = unnamed_registers(open(released_path).read())
    text = open(reference_path).read()
    reference = unnamed_registers(text)
    if len(released) != len(reference):
        raise SystemExit(f"register_names.py: {len(released)} unnamed registers released, {len(reference)} in the reference")

    names = {name for _, name in DECLARATION.findall(text)}
    renames = {}
    for new in released:
        if new in names and new not in reference:
            renames[new] = new[:-1] + "reference_"
    for old, new in zip(reference, released):
        renames[old] = new

    def rename(match):
        return f"  {match.group(1)} {renames.get(match.group(2), match.group(2))} ("

    text = DECLARATION.sub(rename, text)
    with open(out_path, "w") as out:
        out.write(text)
    for old, new in zip(reference, released):
        print(f"register_names.py: {old} -> {new}")


if __name__ == "__main__":
    main()
