#!/usr/bin/env python3
import argparse
import copy
import json
import os

# SMALL DESIGNS
# A design is a list of cells (master, instance, {pin: net}). Its netlist and SPEF are written from
# that list, every net as a star from its driver.
BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "GCLK", "link_out"}


def netlist(module, ports, cells):
    port_names = [name for name, _ in ports]
    wires = sorted({net for _, _, pins in cells for net in pins.values()} - set(port_names))
    lines = [f"module {module} ({', '.join(port_names)});"]
    lines += [f"  {'input' if direction == 'I' else 'output'} {name};" for name, direction in ports]
    lines += [f"  wire {wire};" for wire in wires]
    for master, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def nets_of(ports, cells):
    nets = {}
    for name, direction in ports:
        nets.setdefault(name, []).append(("P", name, direction))
    for _, name, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(("I", f"{name}:{pin}", "O" if pin in OUTPUT_PINS else "I"))
    return list(nets.items())


def spef(design, ports, nets, node_cap=0.5):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "selftest"', '*PROGRAM "selftest"',
             '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports]
    for name, connections in nets:
        lines += ["", f"*D_NET {name} {0.5 * len(connections):.1f}", "*CONN"]
        lines += [f"*{kind} {node} {direction}" for kind, node, direction in connections]
        lines.append("*CAP")
        lines += [f"{index} {node} {node_cap}" for index, (_, node, _) in enumerate(connections, 1)]
        lines.append("*RES")
        driver = next(node for kind, node, direction in connections
                      if (kind, direction) in (("P", "I"), ("I", "O")))
        others = [node for _, node, _ in connections if node != driver]
        lines += [f"{index} {driver} {node} 0.05" for index, node in enumerate(others, 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


# Appends a chain of buffers to the net source and returns the net at its end.
def delay_chain(cells, name, source, stages):
    net = source
    for stage in range(stages):
        cells.append((BUFFER, f"{name}_{stage}", {"A": net, "Y": f"{name}_{stage}_out"}))
        net = f"{name}_{stage}_out"
    return net


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# FLAT TIMING CASES
# A two-register top around one lane with two port registers, small enough to time in seconds. Each
# case breaks or skews one input and names the verdict line that must report it.
LANE_PORTS = [("clk", "I"), ("link_in", "I"), ("link_out", "O")]
TOP_PORTS = [("clk", "I"), ("data_in", "I"), ("data_out", "O")]


# The first port register's clock can be delayed, and inner registers, each toggling on its own, can be
# added to hold the lane's mean. The first register's data path gets as many buffers as its clock, so
# its hold is kept.
def lane_cells(first_stages, inner_count):
    cells = [(BUFFER, "lane_clock", {"A": "clk", "Y": "lane_clk"}),
             (BUFFER, "link_buffer", {"A": "link_in", "Y": "link_buffered"})]
    first_clock = delay_chain(cells, "first_delay", "lane_clk", first_stages)
    first_data = delay_chain(cells, "first_hold", "link_buffered", first_stages)
    cells += [(FLOP, "first", {"CLK": first_clock, "D": first_data, "QN": "first_q"}),
              (FLOP, "last", {"CLK": "lane_clk", "D": "first_q", "QN": "last_q"}),
              (BUFFER, "out_buffer", {"A": "last_q", "Y": "link_out"})]
    if inner_count:
        cells.append((BUFFER, "inner_clock", {"A": "clk", "Y": "inner_clk"}))
    cells += [(FLOP, f"inner_{index}", {"CLK": "inner_clk", "D": f"inner_q_{index}", "QN": f"inner_q_{index}"})
              for index in range(inner_count)]
    return cells


def top_cells(lane_stages, slice_stages):
    cells = [(BUFFER, "top_clock", {"A": "clk", "Y": "top_clk"})]
    lane_clock = delay_chain(cells, "lane_delay", "clk", lane_stages)
    slice_clock = delay_chain(cells, "slice_delay", "top_clk", slice_stages)
    cells += [(FLOP, "slice", {"CLK": slice_clock, "D": "data_in", "QN": "slice_q"}),
              ("tiny_lane", "u_lane0", {"clk": lane_clock, "link_in": "slice_q", "link_out": "lane_out"}),
              (FLOP, "receive", {"CLK": "top_clk", "D": "lane_out", "QN": "data_out"})]
    return cells


LANE_SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_input_delay -clock clk -max {budget} [get_ports link_in]
set_input_delay -clock clk -min 0 [get_ports link_in]
set_output_delay -clock clk -max {budget} [get_ports link_out]
set_output_delay -clock clk -min 0 [get_ports link_out]
{extra}"""

TOP_SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold {hold} [get_clocks clk]
set_input_delay -clock clk 200 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
"""

FLAT_DEFAULTS = {"lane_stages": 0, "slice_stages": 0, "first_stages": 0, "inner_count": 0,
                 "budget": 550, "period": 1000, "hold": 8, "extra": ""}
FLAT_CASES = [
    # name, expected verdict (a line prefix, or PASS), changes from the defaults
    ("good", "PASS", {}),
    ("budget_cut", "FAIL budget: u_lane0 top_in", {"budget": 20}),
    # The lane's clock four buffers late leaves both top registers early, so their mean is outside the window.
    ("late_lane_clock", "FAIL clock_arrival: u_lane0 top link registers average", {"lane_stages": 4}),
    # The lane's clock one buffer late and one top register two buffers late leave the top registers on
    # either side of the lane's mean, each outside the window but not their mean.
    ("split_top_registers", "PASS", {"lane_stages": 1, "slice_stages": 2}),
    # The lane's first port register far from the lane's mean is reported but not judged.
    ("late_lane_register", "PASS", {"first_stages": 1, "inner_count": 4}),
    ("short_period", "FAIL setup", {"period": 60}),
    ("hold_margin", "FAIL hold", {"hold": 500}),
    ("unparsed_lane_sdc", "ERROR", {"extra": "set_unknown_constraint 1 [get_ports link_in]\n"}),
]


def flat_cases(out):
    listing = []
    for name, expected, changes in FLAT_CASES:
        case = {**FLAT_DEFAULTS, **changes}
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        lane = lane_cells(case["first_stages"], case["inner_count"])
        top = top_cells(case["lane_stages"], case["slice_stages"])
        write(os.path.join(folder, "lane.v"), netlist("tiny_lane", LANE_PORTS, lane))
        write(os.path.join(folder, "top.v"), netlist("tiny_top", TOP_PORTS, top))
        write(os.path.join(folder, "lane.spef"), spef("tiny_lane", LANE_PORTS, nets_of(LANE_PORTS, lane)))
        write(os.path.join(folder, "top.spef"), spef("tiny_top", TOP_PORTS, nets_of(TOP_PORTS, top)))
        write(os.path.join(folder, "lane.sdc"), LANE_SDC.format(budget=case["budget"], extra=case["extra"]))
        write(os.path.join(folder, "top.sdc"), TOP_SDC.format(period=case["period"], hold=case["hold"]))
        listing.append(f"{name}|{expected}")
    # A case that cannot run: a SPEF that is not there.
    folder = os.path.join(out, "missing_spef")
    os.makedirs(folder, exist_ok=True)
    for item in ("lane.v", "top.v", "lane.spef", "lane.sdc", "top.sdc"):
        write(os.path.join(folder, item), open(os.path.join(out, "good", item)).read())
    listing.append("missing_spef|ERROR")
    # A lane netlist that defines another module, so the lane would stay a black box.
    folder = os.path.join(out, "unlinked_lane")
    os.makedirs(folder, exist_ok=True)
    for item in ("top.v", "lane.spef", "top.spef", "lane.sdc", "top.sdc"):
        write(os.path.join(folder, item), open(os.path.join(out, "good", item)).read())
    lane = netlist("tiny_lane", LANE_PORTS, lane_cells(0, 0))
    write(os.path.join(folder, "lane.v"), lane.replace("module tiny_lane", "module other_lane"))
    listing.append("unlinked_lane|ERROR")
    write(os.path.join(out, "cases.txt"), "\n".join(listing) + "\n")


# CLOCK SLEW CASES
# One clock buffer drives a clock gate, free registers and an SRAM, and the gate drives four more
# registers. A case changes the buffer, the load, the wires, the constraints or the files.
GATE = "ICGx5_ASAP7_75t_R"
SRAM = "fakeram7_256x32"


def clock_ports(stray):
    return [("clk", "I"), ("scan_en", "I"), ("enable", "I")] + ([("strobe", "I")] if stray else []) \
        + [("data_in", "I"), ("data_out", "O")]


# A stray register takes its clock from a data input, so no clock reaches it.
def clock_cells(root_cell, free_count, stray):
    cells = [(root_cell, "root", {"A": "clk", "Y": "root_clk"}),
             (GATE, "gate", {"CLK": "root_clk", "ENA": "enable", "SE": "scan_en", "GCLK": "gated_clk"}),
             (SRAM, "sram", {"clk": "root_clk"}),
             (FLOP, "free_0", {"CLK": "root_clk", "D": "data_in", "QN": "free_q"})]
    cells += [(FLOP, f"free_{index}", {"CLK": "root_clk", "D": "data_in"}) for index in range(1, free_count)]
    cells += [(FLOP, f"gated_{index}", {"CLK": "gated_clk", "D": "data_in"}) for index in range(4)]
    if stray:
        cells.append((FLOP, "stray", {"CLK": "strobe", "D": "free_q", "QN": "data_out"}))
    else:
        cells.append((BUFFER, "out_buffer", {"A": "free_q", "Y": "data_out"}))
    return cells


CLOCK_SDC = """{clock}set_input_transition 20 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {{scan_en enable data_in}}]
set_output_delay -clock clk 0 [get_ports data_out]
{extra}"""
CLOCK_DEFINITION = "create_clock -name clk -period 1000 [get_ports clk]\n"

CLOCK_DEFAULTS = {"limit": 50, "root": "BUFx16f_ASAP7_75t_R", "free_count": 4, "node_cap": 0.5, "stray": False,
                  "clocked": True, "extra": "", "unextracted": ()}
CLOCK_CASES = [
    # name, expected verdict (a line prefix, PASS or ERROR), changes from the defaults
    ("good", "PASS", {}),
    ("weak_buffer", "FAIL slew", {"root": BUFFER, "free_count": 48}),
    ("tight_limit", "FAIL slew", {"limit": 5}),
    ("stray_register", "FAIL unclocked", {"stray": True}),
    ("no_clock", "ERROR", {"clocked": False}),
    ("unknown_sdc_command", "ERROR", {"extra": "set_unknown_constraint 1\n"}),
    ("clock_net_unextracted", "ERROR", {"unextracted": ("root_clk",)}),
]


def clock_cases(out):
    listing = []
    for name, expected, changes in CLOCK_CASES:
        case = {**CLOCK_DEFAULTS, **changes}
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        ports = clock_ports(case["stray"])
        cells = clock_cells(case["root"], case["free_count"], case["stray"])
        nets = [net for net in nets_of(ports, cells) if net[0] not in case["unextracted"]]
        write(os.path.join(folder, "clock.v"), netlist("tiny_clock", ports, cells))
        write(os.path.join(folder, "clock.spef"), spef("tiny_clock", ports, nets, case["node_cap"]))
        write(os.path.join(folder, "clock.sdc"),
              CLOCK_SDC.format(clock=CLOCK_DEFINITION if case["clocked"] else "", extra=case["extra"]))
        listing.append(f"{name}|{expected}|{case['limit']}")
    # A case that cannot run: a SPEF that is not there.
    folder = os.path.join(out, "missing_spef")
    os.makedirs(folder, exist_ok=True)
    for item in ("clock.v", "clock.sdc"):
        write(os.path.join(folder, item), open(os.path.join(out, "good", item)).read())
    listing.append("missing_spef|ERROR|50")
    write(os.path.join(out, "cases.txt"), "\n".join(listing) + "\n")


# LAYOUT CASES
# Each takes the dump of the current top and changes one thing that a check must catch.
def move_macro(layout, name, dx, dy):
    for macro in layout["macros"]:
        if macro["name"] == name:
            macro["box"] = [macro["box"][0] + dx, macro["box"][1] + dy, macro["box"][2] + dx, macro["box"][3] + dy]
            macro["pins"] = [[pin[0] + dx, pin[1] + dy, pin[2] + dx, pin[3] + dy] for pin in macro["pins"]]
            return
    raise KeyError(name)


def set_orient(layout, name, orient):
    next(macro for macro in layout["macros"] if macro["name"] == name)["orient"] = orient


# Mirrors every SRAM's pins to the opposite side of the macro, as a wrong orientation would.
def flip_srams(layout):
    for sram in layout["macros"]:
        if sram["master"] != "rpt_lane":
            x0, _, x1, _ = sram["box"]
            sram["pins"] = [[x0 + x1 - pin[2], pin[1], x0 + x1 - pin[0], pin[3]] for pin in sram["pins"]]


def move_port(layout, prefix, to_east):
    die = layout["die"]
    port = next(port for port in layout["ports"] if port["name"].startswith(prefix))
    width = port["box"][2] - port["box"][0]
    port["box"][0], port["box"][2] = (die[2] - width, die[2]) if to_east else (die[0], die[0] + width)


def raise_slvt(layout):
    level = layout["levels"][layout["design"]]
    level["slvt"] = int(level["cells"] * 0.36) + 1


LAYOUT_CASES = [
    ("outline_square", "FAIL outline", lambda layout: layout["die"].__setitem__(3, layout["die"][3] * 1.2)),
    ("lane_moved_east", "FAIL channels", lambda layout: move_macro(layout, "u_lane1", 2.16, 0.0)),
    ("lane_off_grid", "FAIL lanes", lambda layout: move_macro(layout, "u_lane3", -0.1, 0.0)),
    ("lane_away_from_spine", "FAIL channels", lambda layout: move_macro(layout, "u_lane0", 0.0, 13.5)),
    ("south_lane_r0", "FAIL lanes", lambda layout: set_orient(layout, "u_lane2", "R0")),
    ("sram_pins_away", "FAIL srams", flip_srams),
    ("input_on_east", "FAIL pins", lambda layout: move_port(layout, "in_data", True)),
    ("output_on_west", "FAIL pins", lambda layout: move_port(layout, "out_line_data", False)),
    ("signal_on_m8", "FAIL layers", lambda layout: layout["signal_layers"].update({"M3": 10, "M8": 2})),
    ("slvt_share", "FAIL slvt", raise_slvt),
]


def layout_cases(dump, chains, out):
    with open(dump) as handle:
        good = json.load(handle)
    os.makedirs(out, exist_ok=True)
    listing = []
    for name, expected, change in LAYOUT_CASES:
        layout = copy.deepcopy(good)
        change(layout)
        with open(os.path.join(out, f"{name}.json"), "w") as handle:
            json.dump(layout, handle)
        listing.append(f"{name}|{expected}|{name}.json|{chains}")

    # Chains: one chain too long, one line that does not parse, and a dump that is not there.
    with open(chains) as handle:
        lines = [line for line in handle if line.strip()]
    fields = lines[0].split()
    extra = [f"selftest_flop_{index}" for index in range(351 - int(fields[2]))]
    long_chain = " ".join(fields[:2] + ["351"] + fields[3:] + extra)
    write(os.path.join(out, "chain_too_long.txt"), "\n".join([long_chain] + [line.rstrip() for line in lines[1:]]) + "\n")
    listing.append(f"chain_too_long|FAIL chains|good.json|{os.path.join(out, 'chain_too_long.txt')}")
    write(os.path.join(out, "chain_unparsed.txt"), "".join(lines) + "scan_in[99] scan_out[99] many\n")
    listing.append(f"chain_unparsed|FAIL check_top_layout|good.json|{os.path.join(out, 'chain_unparsed.txt')}")
    listing.append(f"dump_missing|FAIL check_top_layout|missing.json|{chains}")
    with open(os.path.join(out, "good.json"), "w") as handle:
        json.dump(good, handle)
    write(os.path.join(out, "cases.txt"), "\n".join(listing) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flat = commands.add_parser("flat")
    flat.add_argument("--out", required=True)
    clock = commands.add_parser("clock")
    clock.add_argument("--out", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--dump", required=True)
    layout.add_argument("--chains", required=True)
    layout.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "flat":
        flat_cases(args.out)
    elif args.command == "clock":
        clock_cases(args.out)
    else:
        layout_cases(args.dump, args.chains, args.out)


if __name__ == "__main__":
    main()
