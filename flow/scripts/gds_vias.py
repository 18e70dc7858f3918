# ==============================================================================
# gds_vias.py   Via counts of a GDS against the flow's own
# ==============================================================================

# Run in klayout -b with -rd tech_file, reference and layout. The cut layers
# V1 and up are taken from the technology file's layer map.

import re
import sys

# An ECO of some hundred cells changes each cut layer by far less than this
# share. A DEF streamed without its via definitions loses most of them. A
# caller may give another share as -rd tolerance.
TOLERANCE = float(globals().get("tolerance") or 0.01)


def cut_layers(path):
    text = open(path).read()
    found = re.findall(r"'(V[1-9]) : (\d+)/(\d+)'", text)
    if not found:
        raise SystemExit(f"no cut layers V1 and up in the layer map of {path}")
    return [(name, int(layer), int(datatype)) for name, layer, datatype in found]


def via_counts(path, layers):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        counts[name] = count
    return counts


def main():
    layers = cut_layers(tech_file)
    expected = via_counts(reference, layers)
    found = via_counts(layout, layers)

    failed = 0
    print(f"{'Layer':<6} {'Reference':>10} {'Layout':>10} {'Change':>8}")
    for name, _, _ in layers:
        before = expected[name]
        after = found[name]
        change = (after - before) / before if before else (1.0 if after else 0.0)
        bad = abs(change) > TOLERANCE
        failed += bad
        print(f"{name:<6} {before:>10} {after:>10} {change:>8.3%}{'  FAIL' if bad else ''}")

    if sum(expected.values()) == 0:
        print("FAIL: the reference GDS has no vias")
        return 1
    if failed:
        print(f"FAIL: {failed} cut layers differ from the reference by more than {TOLERANCE:.0%}")
        return 1
    print("PASS: via counts within", f"{TOLERANCE:.0%}", "of the reference")
    return 0


sys.exit(main())
