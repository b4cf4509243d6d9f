"""Drop-in check: a grade's abstract against the 1.0 GHz block's.

The speed grade 1100 goes into the 1.0 GHz block's slot, so the top level changes nothing. This
compares two hand-off abstracts (LEF) and their strap tables (the views' straps.tsv):
  - the macro's name, size and origin;
  - every pin: name, direction, use, and each shape's layer and rectangle, in nm;
  - the M8 and M9 supply straps: net, layer and rectangle.
Any difference fails, as does a file that cannot be read or a table with no M8 or M9 strap.
"""
import argparse
import re
import sys
from pathlib import Path


class DropInError(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise DropInError(f"{path}: expected one MACRO, found {len(macros)}")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        raise DropInError(f"{path}: MACRO {name} has no SIZE")
    outline = (nm(size[1]), nm(size[2]), nm(origin[1]) if origin else 0, nm(origin[2]) if origin else 0)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise DropInError(f"{path}: pin {pin} has a RECT before any LAYER")
                shapes.append((layer, *(nm(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                raise DropInError(f"{path}: pin {pin} has a {words[0]} shape, which this check does not read")
        if not shapes:
            raise DropInError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction[1] if direction else None, use[1] if use else "SIGNAL", sorted(shapes))
    if not pins:
        raise DropInError(f"{path}: MACRO {name} has no pin")
    return name, outline, pins


def read_straps(path):
    straps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise DropInError(f"{path}:{number}: expected net, layer and four coordinates: {line!r}")
        net, layer, *box = fields
        if layer in ("M8", "M9"):
            straps.append((net, layer, *(nm(value) for value in box)))
    if not any(strap[1] == "M8" for strap in straps) or not any(strap[1] == "M9" for strap in straps):
        raise DropInError(f"{path}: no M8 or no M9 strap")
    return sorted(straps)


def compare(reference_lef, reference_straps, candidate_lef, candidate_straps):
    failures = []
    ref_name, ref_outline, ref_pins = read_lef(reference_lef)
    new_name, new_outline, new_pins = read_lef(candidate_lef)
    if ref_name != new_name:
        failures.append(f"macro name {new_name}, against {ref_name}")
    if ref_outline != new_outline:
        failures.append(f"size and origin {new_outline} nm, against {ref_outline}")
    for pin in sorted(set(ref_pins) - set(new_pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(new_pins) - set(ref_pins)):
        failures.append(f"pin {pin} added")
    moved = 0
    for pin in sorted(set(ref_pins) & set(new_pins)):
        if ref_pins[pin] != new_pins[pin]:
            moved += 1
            ref_direction, ref_use, ref_shapes = ref_pins[pin]
            new_direction, new_use, new_shapes = new_pins[pin]
            if (ref_direction, ref_use) != (new_direction, new_use):
                failures.append(f"pin {pin}: {new_direction} {new_use}, against {ref_direction} {ref_use}")
            if ref_shapes != new_shapes:
                gone = sorted(set(ref_shapes) - set(new_shapes))[:2]
                came = sorted(set(new_shapes) - set(ref_shapes))[:2]
                failures.append(f"pin {pin}: shapes {came} in place of {gone} (layer, x1, y1, x2, y2 in nm)")
    ref_straps = read_straps(reference_straps)
    new_straps = read_straps(candidate_straps)
    if ref_straps != new_straps:
        gone = sorted(set(ref_straps) - set(new_straps))
        came = sorted(set(new_straps) - set(ref_straps))
        failures.append(f"M8/M9 straps: {len(gone)} of the reference's missing, {len(came)} new; "
                        f"first missing {gone[:1]}, first new {came[:1]}")
    summary = (f"{len(ref_pins)} pins, {len(ref_straps)} M8/M9 straps compared; "
               f"{moved} pins differ")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", type=Path, required=True, help="the 1.0 GHz block's views folder")
    parser.add_argument("--candidate", type=Path, required=True, help="the grade's views folder")
    parser.add_argument("--candidate-lef", type=Path, help="a LEF in place of the candidate folder's (a bad input)")
    arguments = parser.parse_args()
    try:
        failures, summary = compare(arguments.reference / "jihlava_psr.lef", arguments.reference / "work/straps.tsv",
                                    arguments.candidate_lef or arguments.candidate / "jihlava_psr.lef",
                                    arguments.candidate / "work/straps.tsv")
    except (OSError, DropInError) as error:
        print(f"drop-in: error: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"drop-in: {summary}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
