#!/usr/bin/env python3
import argparse
import copy
import json
import os

# FLAT TIMING CASES
# A two-register top around one two-register lane, small enough to time in seconds. Each case
# breaks one input and names the verdict line that must report it.
BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"

LANE_NETLIST = f"""module tiny_lane (clk, link_in, link_out);
  input clk;
  input link_in;
  output link_out;
  wire lane_clk;
  wire link_buffered;
  wire first_q;
  wire last_q;
  {BUFFER} lane_clock (.A(clk), .Y(lane_clk));
  {BUFFER} link_buffer (.A(link_in), .Y(link_buffered));
  {FLOP} first (.CLK(lane_clk), .D(link_buffered), .QN(first_q));
  {FLOP} last (.CLK(lane_clk), .D(first_q), .QN(last_q));
  {BUFFER} out_buffer (.A(last_q), .Y(link_out));
endmodule
"""

LANE_NETS = [
    ("clk", [("P", "clk", "I"), ("I", "lane_clock:A", "I")]),
    ("lane_clk", [("I", "lane_clock:Y", "O"), ("I", "first:CLK", "I"), ("I", "last:CLK", "I")]),
    ("link_in", [("P", "link_in", "I"), ("I", "link_buffer:A", "I")]),
    ("link_buffered", [("I", "link_buffer:Y", "O"), ("I", "first:D", "I")]),
    ("first_q", [("I", "first:QN", "O"), ("I", "last:D", "I")]),
    ("last_q", [("I", "last:QN", "O"), ("I", "out_buffer:A", "I")]),
    ("link_out", [("I", "out_buffer:Y", "O"), ("P", "link_out", "O")]),
]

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
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
"""


def top_netlist(delay_stages):
    lines = ["module tiny_top (clk, data_in, data_out);", "  input clk;", "  input data_in;", "  output data_out;",
             "  wire top_clk;", "  wire slice_q;", "  wire lane_out;"]
    lane_clock = "clk"
    for stage in range(delay_stages):
        lines.append(f"  wire lane_clk_{stage};")
    lines.append(f"  {BUFFER} top_clock (.A(clk), .Y(top_clk));")
    for stage in range(delay_stages):
        lines.append(f"  {BUFFER} lane_delay_{stage} (.A({lane_clock}), .Y(lane_clk_{stage}));")
        lane_clock = f"lane_clk_{stage}"
    lines += [f"  {FLOP} slice (.CLK(top_clk), .D(data_in), .QN(slice_q));",
              f"  tiny_lane u_lane0 (.clk({lane_clock}), .link_in(slice_q), .link_out(lane_out));",
              f"  {FLOP} receive (.CLK(top_clk), .D(lane_out), .QN(data_out));",
              "endmodule", ""]
    return "\n".join(lines)


def top_nets(delay_stages):
    clock_loads = [("I", "top_clock:A", "I")]
    nets = []
    lane_clock = None
    for stage in range(delay_stages):
        source = "clk" if stage == 0 else f"lane_clk_{stage - 1}"
        if stage == 0:
            clock_loads.append(("I", "lane_delay_0:A", "I"))
        else:
            nets.append((source, [("I", f"lane_delay_{stage - 1}:Y", "O"), ("I", f"lane_delay_{stage}:A", "I")]))
        lane_clock = f"lane_clk_{stage}"
    if delay_stages:
        nets.append((lane_clock, [("I", f"lane_delay_{delay_stages - 1}:Y", "O"), ("I", "u_lane0:clk", "I")]))
    else:
        clock_loads.append(("I", "u_lane0:clk", "I"))
    nets.insert(0, ("clk", [("P", "clk", "I")] + clock_loads))
    nets += [
        ("top_clk", [("I", "top_clock:Y", "O"), ("I", "slice:CLK", "I"), ("I", "receive:CLK", "I")]),
        ("data_in", [("P", "data_in", "I"), ("I", "slice:D", "I")]),
        ("slice_q", [("I", "slice:QN", "O"), ("I", "u_lane0:link_in", "I")]),
        ("lane_out", [("I", "u_lane0:link_out", "O"), ("I", "receive:D", "I")]),
        ("data_out", [("I", "receive:QN", "O"), ("P", "data_out", "O")]),
    ]
    return nets


def spef(design, ports, nets):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "selftest"', '*PROGRAM "selftest"',
             '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports]
    for name, connections in nets:
        lines += ["", f"*D_NET {name} {0.5 * len(connections):.1f}", "*CONN"]
        lines += [f"*{kind} {node} {direction}" for kind, node, direction in connections]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.5" for index, (_, node, _) in enumerate(connections, 1)]
        lines.append("*RES")
        driver = next(node for kind, node, direction in connections
                      if (kind, direction) in (("P", "I"), ("I", "O")))
        others = [node for _, node, _ in connections if node != driver]
        lines += [f"{index} {driver} {node} 0.05" for index, node in enumerate(others, 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


FLAT_CASES = [
    # name, expected verdict (a line prefix, or PASS), lane clock delay stages, budget, period, hold, lane SDC extra
    ("good", "PASS", 0, 550, 1000, 8, ""),
    ("budget_cut", "FAIL budget: u_lane0 top_in", 0, 20, 1000, 8, ""),
    ("late_lane_clock", "FAIL clock_arrival: u_lane0", 4, 550, 1000, 8, ""),
    ("short_period", "FAIL setup", 0, 550, 60, 8, ""),
    ("hold_margin", "FAIL hold", 0, 550, 1000, 500, ""),
    ("unparsed_lane_sdc", "ERROR", 0, 550, 1000, 8, "set_unknown_constraint 1 [get_ports link_in]\n"),
]


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def flat_cases(out):
    listing = []
    for name, expected, stages, budget, period, hold, extra in FLAT_CASES:
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, "lane.v"), LANE_NETLIST)
        write(os.path.join(folder, "top.v"), top_netlist(stages))
        write(os.path.join(folder, "lane.spef"),
              spef("tiny_lane", [("clk", "I"), ("link_in", "I"), ("link_out", "O")], LANE_NETS))
        write(os.path.join(folder, "top.spef"),
              spef("tiny_top", [("clk", "I"), ("data_in", "I"), ("data_out", "O")], top_nets(stages)))
        write(os.path.join(folder, "lane.sdc"), LANE_SDC.format(budget=budget, extra=extra))
        write(os.path.join(folder, "top.sdc"), TOP_SDC.format(period=period, hold=hold))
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
    write(os.path.join(folder, "lane.v"), LANE_NETLIST.replace("module tiny_lane", "module other_lane"))
    listing.append("unlinked_lane|ERROR")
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
    layout = commands.add_parser("layout")
    layout.add_argument("--dump", required=True)
    layout.add_argument("--chains", required=True)
    layout.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "flat":
        flat_cases(args.out)
    else:
        layout_cases(args.dump, args.chains, args.out)


if __name__ == "__main__":
    main()
