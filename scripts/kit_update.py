#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

CAP_SCALE = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.05, 5: 1.05, 6: 1.05, 7: 1.05}
VTS = ("L", "R", "SL")
LIBERTY_VTS = ("L", "SL")
LIB_VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT", "FF")


def cell_inputs(lef_text):
    """Input pin count of every macro in a cell LEF."""
    inputs = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", lef_text, re.M | re.S):
        name, body = match.groups()
        pins = re.findall(r"^\s*PIN \S+\n\s*DIRECTION INPUT", body, re.M)
        inputs[name] = len(pins)
    return inputs


def is_banned(name, inputs):
    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
    # Inverting AND-OR and OR-AND cells, A2O1A1O1I included
    if re.match(r"^(AOI\d+|OAI\d+|(?:[AO]\d+)+I)x", base) and inputs >= 5:
        return True
    # Inverters and buffers below x1, the hold buffers too
    if re.match(r"^(INV|BUF|HB\d|CKINV)\w*?xp\d", base):
        return True
    return False


def scale_rules(text):
    """Scales the coupling and fringe columns of every capacitance table."""
    out = []
    layer = None
    resistance = False
    scaled = 0
    for line in text.splitlines():
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            resistance = header.group(2) == "RESOVER"
        fields = line.split()
        if (len(fields) == 4 and not resistance and layer in CAP_SCALE
                and all(re.match(r"^[0-9.eE+-]+$", f) for f in fields)):
            scale = CAP_SCALE[layer]
            fields[1] = "%g" % (float(fields[1]) * scale)
            fields[2] = "%g" % (float(fields[2]) * scale)
            line = " ".join(fields)
            scaled += 1
        out.append(line)
    if scaled == 0:
        sys.exit("kit_update: no capacitance table found in the extraction rules")
    return "\n".join(out) + "\n", scaled


def scale_layer_rc(text):
    """Raises -capacitance of each set_layer_rc, and of set_wire_rc by the M1 to M3 figure."""
    out = []
    scaled = 0
    for line in text.splitlines():
        layer = re.match(r"^set_layer_rc -layer M(\d+) ", line)
        wire = re.match(r"^set_wire_rc ", line)
        if layer or wire:
            scale = CAP_SCALE.get(int(layer.group(1)), 1.0) if layer else max(CAP_SCALE.values())
            match = re.search(r"-capacitance (\S+)", line)
            if not match:
                sys.exit("kit_update: no capacitance in: " + line)
            value = "%.5E" % (float(match.group(1)) * scale)
            line = line[:match.start(1)] + value + line[match.end(1):]
            scaled += 1
        out.append(line)
    if scaled < 7:
        sys.exit("kit_update: expected the seven routing layers in the layer RC")
    return "\n".join(out) + "\n", scaled


def remove_cells(text, banned):
    """Drops each banned cell group from a Liberty file."""
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.start() < position or match.group(1) not in banned:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            char = text[end]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[position:match.start()])
        position = end + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    for stale in (out / "lib").glob("*.lib"):
        stale.unlink()

    # BANNED CELLS
    banned = set()
    for vt in VTS:
        lefs = list((platform / "lef").glob("asap7sc7p5t_28_%s_1x_*.lef" % vt))
        if len(lefs) != 1:
            sys.exit("kit_update: expected one cell LEF for Vt %s, found %d" % (vt, len(lefs)))
        for name, inputs in cell_inputs(lefs[0].read_text()).items():
            if is_banned(name, inputs):
                banned.add(name)
    if not banned:
        sys.exit("kit_update: no banned cell found")
    (out / "banned.txt").write_text("".join(name + "\n" for name in sorted(banned)))

    # WIRE CAPACITANCE
    rules, tables = scale_rules((platform / "rcx_patterns.rules").read_text())
    (out / "rcx_patterns.rules").write_text(rules)
    layer_rc, layers = scale_layer_rc((platform / "setRC.tcl").read_text())
    (out / "setRC.tcl").write_text(layer_rc)

    # LIBERTY
    # Only the flavours that the flow uses are written.
    removed = 0
    files = 0
    for vt in LIBERTY_VTS:
        for group in LIB_GROUPS:
            for corner in CORNERS:
                pattern = "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, LIB_VTS[vt], corner)
                sources = sorted((platform / "lib" / "NLDM").glob(pattern))
                if len(sources) != 1:
                    sys.exit("kit_update: expected one Liberty file for %s, found %d" % (pattern, len(sources)))
                source = sources[0]
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rt") as handle:
                    text, count = remove_cells(handle.read(), banned)
                name = source.name[:-3] if source.suffix == ".gz" else source.name
                (out / "lib" / name).write_text(text)
                removed += count
                files += 1

    print("kit_update: %d banned cells, %d removed from %d Liberty files, "
          "%d capacitance rows and %d layer RC lines raised"
          % (len(banned), removed, files, tables, layers))


if __name__ == "__main__":
    main()
