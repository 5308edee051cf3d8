# Abstract pins and straps

import math
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

USAGE = """usage: abstract_extract.py extract LEF EXTRACT [SOURCE]
       abstract_extract.py compare REFERENCE EXTRACT"""
SUPPLY_USES = ("POWER", "GROUND")
SHOWN_DIFFERENCES = 30


def fail(text):
    print(f"abstract: FAIL, {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the macro, its pins and their port shapes
# Anything in a port other than LAYER and RECT fails, because it could not be compared.
def read_lef(path):
    places = None
    macro = None
    size = None
    origin = None
    pins = {}
    state = "top"
    pin = None

    def number(text, where):
        try:
            value = Decimal(text)
        except InvalidOperation:
            fail(f"{path}:{where}: '{text}' is no number")
        if places is None:
            fail(f"{path}:{where}: coordinates come before UNITS DATABASE MICRONS")
        if not value.is_finite() or value != value.quantize(Decimal(1).scaleb(-places)):
            fail(f"{path}:{where}: {text} is off the database grid")
        return f"{value:.{places}f}"

    for where, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if state == "top":
            if key == "UNITS":
                state = "units"
            elif key == "MACRO":
                if macro is not None:
                    fail(f"{path}:{where}: a second macro {words[1:2]}")
                macro = words[1] if len(words) > 1 else fail(f"{path}:{where}: MACRO without a name")
                state = "macro"
        elif state == "units":
            if key == "DATABASE" and words[1:2] == ["MICRONS"]:
                try:
                    units = int(words[2])
                except (IndexError, ValueError):
                    fail(f"{path}:{where}: unreadable database units")
                places = math.ceil(math.log10(units))
            elif key == "END":
                state = "top"
        elif state == "macro":
            if key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{where}: unreadable SIZE")
                size = (number(words[1], where), number(words[3], where))
            elif key == "ORIGIN":
                if len(words) < 3:
                    fail(f"{path}:{where}: unreadable ORIGIN")
                origin = (number(words[1], where), number(words[2], where))
            elif key == "PIN":
                pin = words[1] if len(words) > 1 else fail(f"{path}:{where}: PIN without a name")
                if pin in pins:
                    fail(f"{path}:{where}: pin {pin} is given twice")
                pins[pin] = {"direction": "-", "use": "-", "shapes": []}
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "END":
                if words[1:2] != [macro]:
                    fail(f"{path}:{where}: END {' '.join(words[1:])} inside macro {macro}")
                state = "top"
        elif state == "pin":
            if key in ("DIRECTION", "USE"):
                pins[pin][key.lower()] = words[1] if len(words) > 1 else "-"
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END":
                if words[1:2] != [pin]:
                    fail(f"{path}:{where}: END {' '.join(words[1:])} inside pin {pin}")
                state = "macro"
        elif state == "port":
            if key == "LAYER":
                layer = words[1] if len(words) > 1 else fail(f"{path}:{where}: LAYER without a name")
            elif key == "RECT":
                if layer is None or len(words) != 6 or words[5] != ";":
                    fail(f"{path}:{where}: unreadable RECT in pin {pin}")
                pins[pin]["shapes"].append((layer, *(number(text, where) for text in words[1:5])))
            elif key == "END":
                state = "pin"
            else:
                fail(f"{path}:{where}: {key} in pin {pin} cannot be compared")
        elif state == "obs" and key == "END":
            state = "macro"

    if state != "top":
        fail(f"{path}: ends inside {state} {pin if state in ('pin', 'port') else macro}")
    if macro is None or size is None:
        fail(f"{path}: no macro with a SIZE")
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    if origin is None:
        origin = (number("0", "ORIGIN"), number("0", "ORIGIN"))
    return macro, size, origin, pins


# Sort shapes by layer, then by their coordinates as numbers
def shape_key(shape):
    return (shape[0], *(Decimal(value) for value in shape[1:]))


def extract(lef_path, out_path, source):
    macro, size, origin, pins = read_lef(lef_path)
    command = shlex.join(["scripts/abstract_extract.py", *sys.argv[1:]])
    lines = [f"# Pins and straps of {source}, generated by {command}",
             f"macro {macro} size {size[0]} {size[1]} origin {origin[0]} {origin[1]}"]
    for name in sorted(pins):
        pin = pins[name]
        lines.append(f"pin {name} direction {pin['direction']} use {pin['use']}")
        for shape in sorted(pin["shapes"], key=shape_key):
            lines.append(f"shape {name} {' '.join(shape)}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"abstract: wrote {out_path} from {lef_path}, {len(pins)} pins, {shapes} shapes")


# Read an extract back
def read_extract(path):
    macro = None
    pins = {}
    for where, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 8 and macro is None:
            macro = " ".join(words[1:])
        elif words[0] == "pin" and len(words) == 6 and words[1] not in pins:
            pins[words[1]] = {"direction": words[3], "use": words[5], "shapes": Counter()}
        elif words[0] == "shape" and len(words) == 7 and words[1] in pins:
            pins[words[1]]["shapes"][tuple(words[2:])] += 1
        else:
            fail(f"{path}:{where}: unreadable line '{line}'")
    if macro is None or not pins:
        fail(f"{path}: no macro or no pins")
    return macro, pins


def compare(reference_path, extract_path):
    reference_macro, reference = read_extract(reference_path)
    macro, pins = read_extract(extract_path)
    differences = []
    if macro != reference_macro:
        differences.append(f"macro is {macro}, the reference {reference_macro}")
    for name in sorted(set(pins) - set(reference)):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(reference):
        expected = reference[name]
        if name not in pins:
            differences.append(f"pin {name} is missing")
            continue
        found = pins[name]
        for field in ("direction", "use"):
            if found[field] != expected[field]:
                differences.append(f"pin {name} has {field} {found[field]}, the reference {expected[field]}")

        # Pair each lost shape with a new one as a move
        lost = sorted((expected["shapes"] - found["shapes"]).elements(), key=shape_key)
        new = sorted((found["shapes"] - expected["shapes"]).elements(), key=shape_key)
        for old_shape, new_shape in zip(lost, new):
            differences.append(f"pin {name} moved from {' '.join(old_shape)} to {' '.join(new_shape)}")
        for shape in lost[len(new):]:
            differences.append(f"pin {name} lacks {' '.join(shape)}")
        for shape in new[len(lost):]:
            differences.append(f"pin {name} adds {' '.join(shape)}")

    for text in differences[:SHOWN_DIFFERENCES]:
        print(f"abstract: {text}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"abstract: and {len(differences) - SHOWN_DIFFERENCES} more differences")

    supplies = [name for name in reference if reference[name]["use"] in SUPPLY_USES]
    straps = sum(sum(reference[name]["shapes"].values()) for name in supplies)
    shapes = sum(sum(pin["shapes"].values()) for pin in reference.values())
    print(f"abstract: {len(reference)} pins compared ({len(supplies)} supplies), "
          f"{shapes} shapes compared ({straps} straps of {' and '.join(supplies)}), "
          f"{len(differences)} difference{'' if len(differences) == 1 else 's'}")
    if differences:
        fail(f"{extract_path} differs from {reference_path}")
    print(f"abstract: PASS, outline, pins and straps as in {reference_path}")


if len(sys.argv) in (4, 5) and sys.argv[1] == "extract":
    extract(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else sys.argv[2])
elif len(sys.argv) == 4 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3])
else:
    sys.exit(USAGE)
