#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def cut(source, share):
    data = Path(source).read_bytes()
    return data[: int(len(data) * share)]


def write(folder, name, data):
    path = folder / name
    path.write_bytes(data if isinstance(data, bytes) else data.encode())
    return path


def replace_once(text, old, new, what):
    if old not in text:
        raise SystemExit(f"make_faults: no {what} to break")
    return text.replace(old, new, 1)


# ==============================================================================
# VIEWS OF THE LANE
# ==============================================================================
# Each case names the reader that must refuse it and the line it must give.
def views(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lane = Path(args.views)
    design = lane.name
    cases = []

    path = write(folder, "truncated.lef", cut(lane / f"{design}.lef", 0.5))
    cases.append(("lef_truncated", "lef", path, "read_lef .* failed"))

    path = write(folder, "truncated_ss.lib", cut(lane / f"{design}_ss.lib", 0.4))
    cases.append(("liberty_truncated", "liberty", path, "read_liberty .* failed"))

    # A SPEF of another netlist: every 400th net of the name map is one that the netlist does not have.
    lines = (lane / f"{design}_ss.spef").read_text().splitlines()
    in_map = False
    renamed = 0
    for index, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            in_map = False
        elif in_map and re.match(r"^\*\d+ \S+$", line) and int(line.split()[0][1:]) % 400 == 0:
            lines[index] = line + "_other"
            renamed += 1
    if not renamed:
        raise SystemExit("make_faults: the SPEF has no name map to rename")
    path = write(folder, "other_names_ss.spef", "\n".join(lines) + "\n")
    cases.append(("spef_other_netlist", "spef", path, "read_spef .* gave a warning"))

    # One net of the SPEF left out, the first that reaches a cell pin.
    text = (lane / f"{design}_ss.spef").read_text()
    nets = re.compile(r"^\*D_NET .*?^\*END\n", re.S | re.M)
    net = nets.search(text)
    while net and "*I " not in net.group(0).split("*CAP")[0]:
        net = nets.search(text, net.end())
    if not net:
        raise SystemExit("make_faults: the SPEF has no net to leave out")
    path = write(folder, "missing_net_ss.spef", text[: net.start()] + text[net.end():])
    cases.append(("spef_missing_net", "spef", path, r"leaves drivers unannotated \([1-9][0-9]*\)"))

    text = (lane / f"{design}_func.sdc").read_text()
    path = write(folder, "unknown_port_func.sdc",
                 text + "\nset_input_delay -clock clk -max 550 [get_ports sl_vaild]\n")
    cases.append(("sdc_unknown_port", "sdc", path, "read_sdc .* gave a warning"))

    text = (lane / f"{design}.v").read_text()
    path = write(folder, "unknown_cell.v",
                 replace_once(text, " SDFHx1_ASAP7_75t_L ", " SDFHx9_ASAP7_75t_L ", "scan flop"))
    cases.append(("netlist_unknown_cell", "netlist", path, "Icarus cannot read"))

    path = write(folder, "truncated.gds", cut(lane / f"{design}.gds", 0.02))
    cases.append(("gds_truncated", "gds", path, "KLayout cannot read"))

    write(folder, "cases.txt", "".join(f"{name}|{reader}|{path}|{expected}\n" for name, reader, path, expected in cases))


# ==============================================================================
# LANE PIN NOTE
# ==============================================================================
def lane_pins(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    cases = []

    # The note gives the slice link's first pin 0.048 um east of where it stands.
    text = Path(args.note).read_text()
    first = re.search(r"^     - (\d+\.\d+) to \d+\.\d+$", text, re.M)
    if not first:
        raise SystemExit("make_faults: the pin note has no zone table")
    moved = f"{float(first.group(1)) + 0.048:.3f}"
    path = write(folder, "note_moved.rst", text[: first.start(1)] + moved + text[first.end(1):])
    cases.append(("note_moved", path, args.lef, args.def_file, "FAIL zone rst_n"))

    # ln_data[7] half a track east, off the top's M5 tracks in every placement.
    text = Path(args.lef).read_text()
    pin = re.search(r"^  PIN ln_data\[7\]\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S | re.M)
    if not pin:
        raise SystemExit("make_faults: the LEF has no ln_data[7]")
    x0, x1 = float(pin.group(1)) + 0.024, float(pin.group(3)) + 0.024
    path = write(folder, "off_track.lef", text[: pin.start(1)] + f"{x0:.3f} {pin.group(2)} {x1:.3f}" + text[pin.end(3):])
    cases.append(("lef_off_track", args.note, path, args.def_file, "FAIL placement u_lane0: .*off the top's M5 tracks"))

    # A top whose south-west lane is placed R0, so its pins face the die edge.
    kept = []
    with open(args.def_file) as lines:
        for line in lines:
            words = line.split()
            if words[:1] in (["VERSION"], ["DESIGN"], ["UNITS"], ["DIEAREA"], ["TRACKS"]):
                kept.append(line)
            elif len(words) > 2 and words[0] == "-" and words[2] == "rpt_lane":
                kept.append(line.replace(" FS ;", " N ;") if words[1] == "u_lane2" else line)
            if words[:2] == ["END", "COMPONENTS"]:
                break
    lanes = [line for line in kept if line.lstrip().startswith("- ")]
    if len(lanes) != 4:
        raise SystemExit(f"make_faults: the DEF places {len(lanes)} lanes, not 4")
    header = [line for line in kept if not line.lstrip().startswith("- ")]
    path = write(folder, "south_lane_r0.def",
                 "".join(header) + f"COMPONENTS {len(lanes)} ;\n" + "".join(lanes) + "END COMPONENTS\nEND DESIGN\n")
    cases.append(("def_south_lane_r0", args.note, args.lef, path, "FAIL placement u_lane2: placed R0, the note MX"))

    path = write(folder, "truncated.lef", cut(args.lef, 0.3))
    cases.append(("lef_truncated", args.note, path, args.def_file, "FAIL unreadable"))

    write(folder, "cases.txt", "".join("|".join(str(field) for field in case) + "\n" for case in cases))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    views_parser = commands.add_parser("views")
    views_parser.add_argument("--views", required=True, help="folder of the lane's views")
    views_parser.add_argument("--out", required=True)
    pins_parser = commands.add_parser("lane-pins")
    pins_parser.add_argument("--note", required=True)
    pins_parser.add_argument("--lef", required=True)
    pins_parser.add_argument("--def", dest="def_file", required=True)
    pins_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views(args) if args.command == "views" else lane_pins(args)


if __name__ == "__main__":
    main()
