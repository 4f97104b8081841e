#!/usr/bin/env python3
"""Write the [power] sources of a partition's sign-off configuration.

The top's M8 straps land via stacks on every M5 strap of a partition. The
positions follow from the partition outline in flow/partitions.mk, the M5
strap grid of flow/pdn_partition.tcl and the M8 grid of flow/morph_top/pdn.tcl.

    python3 signoff/power_sources.py morph_stage morph_tophat
"""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MARGIN = 1.08
# M5 strap grid of each partition: pitch and the first strap's centre per net
# (VSS at the offset, VDD one strap width and 0.072 um of spacing further)
STRAPS = {
    "morph_stage": (5.4, {"VSS": 1.38, "VDD": 1.38 + 0.12 + 0.072}),
    "morph_tophat": (5.4, {"VSS": 1.38, "VDD": 1.38 + 0.12 + 0.072}),
}
# The stage's further strap pairs of 0.216 um over its three register files (PDN_DENSE_MASTERS,
# PDN_DENSE_WIDTH, PDN_DENSE_SPLIT), at the core offsets that flow/pdn_partition.tcl prints; the
# files stand at x = 27.972, 207.846 and 267.786 um (flow/morph_stage/macros.tcl).
DENSE = {
    "morph_stage": (0.216, [28.65, 30.0, 31.35, 208.2, 209.55, 212.25, 267.6, 268.95, 271.65]),
}
EXTRA = {
    level: {"VSS": [round(MARGIN + offset, 3) for offset in offsets],
            "VDD": [round(MARGIN + offset + width + 0.072, 3) for offset in offsets]}
    for level, (width, offsets) in DENSE.items()
}
STACK_PITCH = 5.4
STACK_FIRST = {"VSS": 3.896, "VDD": 1.196}
OUTLINE = {"morph_stage": "STAGE", "morph_tophat": "TOPHAT"}
BEGIN = "# POWER\n"
COMMENT = """# POWER
# The partition is fed where the top's M8 straps land their via stacks on its M5 straps. The top grid has
# M8 straps every 5.4 um (VSS centred at 3.08 um, VDD at 5.78 um) and the partitions stand 9.984 um above
# the top's origin, so the stacks of VDD lie at y = 1.196 + 5.4 k and those of VSS at y = 3.896 + 5.4 k, on
# every M5 strap of the net. Written by signoff/power_sources.py from the outline in flow/partitions.mk.
"""


def outline(level):
    text = (ROOT / "flow" / "partitions.mk").read_text()
    size = []
    for axis in ("WIDTH", "HEIGHT"):
        match = re.search(rf"^export {OUTLINE[level]}_CORE_{axis} \?= ([0-9.]+)$", text, re.M)
        if not match:
            sys.exit(f"power_sources: no {OUTLINE[level]}_CORE_{axis} in flow/partitions.mk")
        size.append(float(match.group(1)))
    return size


def points(start, pitch, limit):
    values = []
    value = start
    while value <= limit + 1e-9:
        values.append(round(value, 3))
        value += pitch
    return values


def section(level):
    width, height = outline(level)
    core_x1 = MARGIN + width
    core_y1 = MARGIN + height
    lines = [COMMENT.rstrip("\n"), "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        strap_pitch, strap_first = STRAPS[level]
        xs = points(round(strap_first[net], 3), strap_pitch, core_x1) + EXTRA.get(level, {}).get(net, [])
        for x in sorted(xs):
            row = ", ".join(f'["M5", {x:g}, {y:g}]' for y in points(STACK_FIRST[net], STACK_PITCH, core_y1))
            lines.append(f"  {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(levels):
    for level in levels:
        path = ROOT / "signoff" / f"{level}.toml"
        text = path.read_text()
        start = text.find(BEGIN)
        if start < 0:
            sys.exit(f"power_sources: no '# POWER' section in {path}")
        end = text.find("\n]\n", text.find("sources.VSS", start))
        if end < 0:
            sys.exit(f"power_sources: sources.VSS of {path} is not closed")
        path.write_text(text[:start] + section(level) + text[end + 3:])
        print(f"power_sources: wrote {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main(sys.argv[1:] or list(OUTLINE))
