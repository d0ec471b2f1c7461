#!/usr/bin/env python3
import argparse
import re
import sys

DEF_ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

NUMBER = r"\d+(?:\.\d+)?"

# The spacing table names a link, and these pins pick out its rows of the zone table.
SPACING_ROWS = {"slice link": "sl_valid", "scan": "scan_en", "line link": "ln_"}


class Unreadable(Exception):
    pass


def figure(text):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise Unreadable(f"'{text}' is not a number")


# A figure of the note matches when the measured value rounds to it at the note's own precision.
def matches(measured, text):
    decimals = len(text.split(".")[1]) if "." in text else 0
    return abs(measured - figure(text)) <= 0.5 * 10 ** -decimals + 1e-9


def search(pattern, text, what):
    found = re.search(pattern, text, re.S)
    if not found:
        raise Unreadable(f"the pin note has no {what}")
    return found


# ==============================================================================
# PIN NOTE
# ==============================================================================
def list_tables(text):
    tables = []
    for block in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.strip() and not line.startswith("   :") and not line.startswith("     "):
                break
        tables.append(rows)
    return tables


def group_names(cell):
    names = re.findall(r"`([^`]+)`", cell)
    pairs = re.search(r"in pairs for (\w) = (\d+) to (\d+)", cell)
    if not pairs:
        return [("bus", name) for name in names]
    index, first, last = pairs.group(1), int(pairs.group(2)), int(pairs.group(3))
    single = [("bus", name) for name in names if f"[{index}]" not in name]
    paired = [name for name in names if f"[{index}]" in name]
    for number in range(first, last + 1):
        single += [("bit", name.replace(f"[{index}]", f"[{number}]")) for name in paired]
    return single


def read_note(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    note = {}
    found = search(r"has all ([\d,]+) signal pins on its bottom edge, on (M\d+)", text, "pin count")
    note["count"], note["layer"] = found.group(1), found.group(2)
    found = search(r"north lanes \(`(\w+)`, `(\w+)`\) are placed (\w+) and the south lanes \(`(\w+)`, `(\w+)`\) (\w+)",
                   text, "lane placements")
    note["orients"] = {found.group(1): found.group(3), found.group(2): found.group(3),
                       found.group(4): found.group(6), found.group(5): found.group(6)}
    found = search(rf"The die is ({NUMBER}) x ({NUMBER}) um", text, "die size")
    note["die"] = (found.group(1), found.group(2))
    found = search(rf"Pins sit on (M\d+) tracks \(({NUMBER}) um pitch\), are ({NUMBER}) um wide and ({NUMBER}) um long",
                   text, "pin shape")
    note["pin_width"], note["pin_length"] = found.group(3), found.group(4)
    # The straps' extent is given for both nets at once, or for each.
    found = search(rf"VDD and VSS are the (M\d+) straps, (\d+) of each, ({NUMBER}) um wide and ({NUMBER}) um apart, "
                   r"running over the core's height \(([^)]*)\)", text, "supply straps")
    note["straps"] = found.groups()[:4]
    both = re.fullmatch(rf"y = ({NUMBER}) to ({NUMBER})", found.group(5))
    each = re.fullmatch(rf"VDD from y = ({NUMBER}) to ({NUMBER}), VSS from y = ({NUMBER}) to ({NUMBER})", found.group(5))
    if both:
        note["extent"] = {"VDD": both.groups(), "VSS": both.groups()}
    elif each:
        note["extent"] = {"VDD": each.groups()[:2], "VSS": each.groups()[2:]}
    else:
        raise Unreadable(f"the supply straps' extent '{found.group(5)}' cannot be read")
    found = search(rf"westmost VSS strap starts at x = ({NUMBER}) and the westmost VDD strap at x = ({NUMBER})", text,
                   "westmost straps")
    note["westmost"] = {"VSS": found.group(1), "VDD": found.group(2)}

    zones = spacing = None
    for table in list_tables(text):
        if table and table[0][0].startswith("group, west to east"):
            zones = table[1:]
        elif table and len(table[0]) > 1 and table[0][1].startswith("spacing between neighbours"):
            spacing = table[1:]
    if not zones or not spacing:
        raise Unreadable("the pin note has no zone table or no spacing table")
    note["groups"] = []
    for row in zones:
        if len(row) != 4:
            raise Unreadable(f"zone row '{row[0]}' has {len(row)} cells, not 4")
        ends = re.fullmatch(rf"({NUMBER})(?: to ({NUMBER}))?", row[2])
        if not ends:
            raise Unreadable(f"zone row '{row[0]}' gives no x of its first and last pin: '{row[2]}'")
        zone = re.search(rf"\(({NUMBER}) to ({NUMBER})\)", row[3])
        note["groups"].append({"label": row[0], "names": group_names(row[0]), "count": row[1],
                               "first": ends.group(1), "last": ends.group(2) or ends.group(1),
                               "zone": zone.groups() if zone else None})
    note["spacing"] = []
    for row in spacing:
        values = re.fullmatch(rf"({NUMBER}) at least, ({NUMBER}) on average", row[1]) if len(row) == 2 else None
        if not values or row[0] not in SPACING_ROWS:
            raise Unreadable(f"spacing row '{row[0]}' cannot be read")
        note["spacing"].append((row[0], values.group(1), values.group(2)))
    return note


# ==============================================================================
# LEF AND DEF
# ==============================================================================
def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no complete macro {macro}")
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not shapes:
            raise Unreadable(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Unreadable(f"{path}: {macro} has no pins")
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def read_def(path, macro):
    design = {"lanes": {}}
    try:
        with open(path) as lines:
            in_components = False
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M5" and "m5" not in design:
                    design["m5"] = (int(words[2]), int(words[6]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components and len(words) > 2 and words[0] == "-" and words[2] == macro:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not place:
                        raise Unreadable(f"{path}: instance {words[1]} of {macro} is not placed")
                    design["lanes"][words[1]] = (int(place.group(1)), int(place.group(2)), place.group(3))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for key in ("units", "die", "m5"):
        if key not in design:
            raise Unreadable(f"{path} has no {key}")
    if not design["lanes"]:
        raise Unreadable(f"{path} places no instance of {macro}")
    return design


# ==============================================================================
# CHECKS
# ==============================================================================
class Report:
    def __init__(self):
        self.failed = 0
        self.total = 0

    def check(self, name, faults, passed):
        self.total += 1
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(faults[:5])}" + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
        else:
            print(f"PASS {name}: {passed}")


def bus_bits(pins, name):
    if name in pins:
        return [name]
    bits = []
    for pin in pins:
        found = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", pin)
        if found:
            bits.append((int(found.group(1)), pin))
    return [pin for _, pin in sorted(bits)]


def centre_x(pin):
    box = pin["shapes"][0][1]
    return (box[0] + box[2]) / 2


def check_lane(note, lef, report):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    faults = [] if matches(lef["width"], note["die"][0]) and matches(lef["height"], note["die"][1]) else \
        [f"the LEF gives {lef['width']} x {lef['height']} um, the note {note['die'][0]} x {note['die'][1]} um"]
    report.check("outline", faults, f"{lef['width']} x {lef['height']} um")

    faults = []
    for name, pin in sorted(signals.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        box = pin["shapes"][0][1]
        if len(pin["shapes"]) != 1 or layers != {note["layer"]}:
            faults.append(f"{name} has shapes on {sorted(layers)}, not one on {note['layer']}")
        elif abs(box[1]) > 1e-6:
            faults.append(f"{name} does not touch the bottom edge (y = {box[1]})")
        elif not matches(box[2] - box[0], note["pin_width"]) or not matches(box[3] - box[1], note["pin_length"]):
            faults.append(f"{name} is {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
    report.check("shapes", faults, f"{len(signals)} signal pins, one {note['pin_width']} x {note['pin_length']} um "
                 f"shape each on {note['layer']} at the bottom edge")

    placed = {}
    faults = []
    if len(signals) != int(figure(note["count"])):
        faults.append(f"the LEF has {len(signals)} signal pins, the note {note['count']}")
    for group in note["groups"]:
        names = []
        for kind, name in group["names"]:
            bits = [name] if kind == "bit" else bus_bits(signals, name)
            if not bits or any(bit not in signals for bit in bits):
                faults.append(f"{group['label']}: no pin {name}")
            names += [bit for bit in bits if bit in signals]
        for name in names:
            if name in placed:
                faults.append(f"{name} stands in two groups")
            placed[name] = group
        group["pins"] = names
    left = sorted(set(signals) - set(placed))
    if left:
        faults.append(f"{len(left)} pins are in no group of the note, first {left[:5]}")
    report.check("groups", faults, f"{len(placed)} pins in {len(note['groups'])} groups, as the note lists them")

    for group in note["groups"]:
        xs = [centre_x(signals[name]) for name in group["pins"]]
        faults = []
        if not xs:
            continue
        if len(xs) != int(figure(group["count"])):
            faults.append(f"{len(xs)} pins, the note {group['count']}")
        wrong = [group["pins"][index + 1] for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]]
        if wrong:
            faults.append(f"{len(wrong)} pins not east of the one before, first {wrong[0]}")
        if not matches(xs[0], group["first"]) or not matches(xs[-1], group["last"]):
            faults.append(f"first and last pin at {xs[0]:.3f} and {xs[-1]:.3f}, the note {group['first']} and "
                          f"{group['last']}")
        if group["zone"] and not (figure(group["zone"][0]) <= min(xs) and max(xs) <= figure(group["zone"][1])):
            faults.append(f"pins from {min(xs):.3f} to {max(xs):.3f}, outside the zone {group['zone'][0]} to "
                          f"{group['zone'][1]}")
        span = f"{len(xs)} pins from {xs[0]:.3f} to {xs[-1]:.3f} in bit order" if len(xs) > 1 else f"at {xs[0]:.3f}"
        report.check(f"zone {group['pins'][0]}", faults, span)

    for label, least, average in note["spacing"]:
        names = [name for group in note["groups"] if any(SPACING_ROWS[label] in pin for pin in group["pins"])
                 for name in group["pins"] if name != "clk"]
        xs = sorted(centre_x(signals[name]) for name in names)
        gaps = [xs[index + 1] - xs[index] for index in range(len(xs) - 1)]
        faults = []
        if not gaps:
            faults.append("no pins")
        elif not matches(min(gaps), least) or not matches(sum(gaps) / len(gaps), average):
            faults.append(f"{min(gaps):.3f} at least and {sum(gaps) / len(gaps):.3f} on average, the note {least} "
                          f"and {average}")
        report.check(f"spacing {label}", faults, f"{least} um at least, {average} um on average over {len(xs)} pins")

    layer, count, width, pitch = note["straps"]
    faults = []
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if not pin:
            faults.append(f"no pin {net}")
            continue
        boxes = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
        if len(boxes) != int(count):
            faults.append(f"{net} has {len(boxes)} straps on {layer}, the note {count}")
        widths = {round(box[2] - box[0], 4) for box in boxes}
        gaps = {round(boxes[index + 1][0] - boxes[index][0], 4) for index in range(len(boxes) - 1)}
        if not all(matches(value, width) for value in widths) or not all(matches(value, pitch) for value in gaps):
            faults.append(f"{net} straps {sorted(widths)} um wide and {sorted(gaps)} um apart")
        if boxes:
            lowest = min(box[1] for box in boxes)
            highest = max(box[3] for box in boxes)
            bottom, top = note["extent"][net]
            if not matches(lowest, bottom) or not matches(highest, top):
                faults.append(f"{net} straps run from y = {lowest} to {highest}, the note {bottom} to {top}")
        if boxes and not matches(boxes[0][0], note["westmost"][net]):
            faults.append(f"westmost {net} strap at x = {boxes[0][0]}, the note {note['westmost'][net]}")
    report.check("supply", faults, f"{count} straps of each net on {layer}, {width} um wide, {pitch} um apart")
    return signals


def transform(box, origin, orient, width, height):
    x0, y0, x1, y1 = box
    if orient == "R0":
        points = [(x0, y0), (x1, y1)]
    elif orient == "MX":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "MY":
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient == "R180":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    else:
        return None
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def check_placements(note, lef, signals, design, report):
    units = design["units"]
    to_dbu = lambda value: round(value * units)
    width, height = to_dbu(lef["width"]), to_dbu(lef["height"])
    middle = (design["die"][1] + design["die"][3]) / 2
    start, step = design["m5"]

    faults = []
    if sorted(design["lanes"]) != sorted(note["orients"]):
        faults.append(f"the top places {sorted(design['lanes'])}, the note names {sorted(note['orients'])}")
    report.check("lanes", faults, f"{len(design['lanes'])} lanes placed")

    for lane, (x, y, def_orient) in sorted(design["lanes"].items()):
        orient = DEF_ORIENTS.get(def_orient, def_orient)
        faults = []
        if note["orients"].get(lane) != orient:
            faults.append(f"placed {orient}, the note {note['orients'].get(lane)}")
        # The spine lies between the lane rows, so the edge that faces it is the one nearer the middle.
        facing = "bottom" if y >= middle else "top"
        edge = y if facing == "bottom" else y + height
        for name, pin in sorted(signals.items()):
            box = transform(tuple(to_dbu(value) for value in pin["shapes"][0][1]), (x, y), orient, width, height)
            if box is None:
                faults.append(f"orientation {orient} is not one of R0, MX, MY and R180")
                break
            local = tuple(to_dbu(value) for value in pin["shapes"][0][1])
            if box[0] - x != local[0]:
                faults.append(f"{name} stands {(box[0] - x) / units:.3f} um from the lane's west edge, "
                              f"{local[0] / units:.3f} um in the note's frame")
            if (facing == "bottom" and box[1] != edge) or (facing == "top" and box[3] != edge):
                faults.append(f"{name} is not on the {facing} edge, which faces the spine")
            centre = (box[0] + box[2]) // 2
            if (centre - start) % step:
                faults.append(f"{name} at x = {centre / units:.3f} is off the top's M5 tracks")
        report.check(f"placement {lane}", faults,
                     f"{orient} at ({x / units:.3f}, {y / units:.3f}), every pin on its {facing} edge facing the spine, "
                     f"at its x in the note's frame and on the top's M5 tracks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--note", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="rpt_lane")
    args = parser.parse_args()
    try:
        note = read_note(args.note)
        lef = read_lef(args.lef, args.macro)
        design = read_def(args.def_file, args.macro)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2
    report = Report()
    try:
        signals = check_lane(note, lef, report)
        check_placements(note, lef, signals, design, report)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 2
    if report.failed:
        print(f"lane pins: FAIL, {report.failed} of {report.total} checks")
        return 1
    print(f"lane pins: PASS, {report.total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
