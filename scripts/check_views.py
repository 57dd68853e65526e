#!/usr/bin/env python3
"""Check the hand-off LEF and Liberty of racc as an integrator reads them, against the plan and the flat layout."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from flat_timing import lane_instances, liberty  # noqa: E402

KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = ("north", "south", "east", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Problem(Exception):
    pass


def read(path):
    with open(path, errors="replace") as text:
        return text.read()


def section(text, heading):
    """Lines of the section under heading, up to the next heading of any level."""
    lines = text.splitlines()
    underline = re.compile(r"^([-=~^])\1{2,}$")
    for index, line in enumerate(lines[:-1]):
        if line.strip() == heading and underline.match(lines[index + 1].strip()):
            body = []
            for later, following in enumerate(lines[index + 2:], index + 2):
                if later + 1 < len(lines) and following.strip() and underline.match(lines[later + 1].strip()):
                    break
                body.append(following)
            return body
    raise Problem(f"no section '{heading}'")


def list_table(lines, where):
    """Rows of the first list-table in lines, each a list of cell texts."""
    start = next((index for index, line in enumerate(lines) if line.strip() == ".. list-table::"), None)
    if start is None:
        raise Problem(f"no list-table in {where}")
    rows = []
    row_indent = None
    for line in lines[start + 1:]:
        if not line.strip():
            continue
        indent = len(line) - len(line.lstrip())
        text = line.strip()
        if indent == 0:
            break
        if text.startswith(":"):
            continue
        if text.startswith("* -") or text == "*":
            row_indent = indent
            rows.append([text[3:].strip()])
        elif row_indent is not None and indent == row_indent + 2 and (text == "-" or text.startswith("- ")):
            rows[-1].append(text[2:].strip())
        elif rows and indent > row_indent + 2:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
        else:
            raise Problem(f"unparsed line in the list-table of {where}: {line.strip()}")
    if not rows:
        raise Problem(f"empty list-table in {where}")
    return rows


def expected_sides(plan):
    """[(name patterns, allowed sides)] from the plan's pin table."""
    rows = list_table(section(plan, "Routing and pins"), "plan, Routing and pins")
    if [cell.lower() for cell in rows[0]] != ["port", "edge"]:
        raise Problem(f"plan, Routing and pins: table header {rows[0]}, expected port and edge")
    table = []
    for ports, edge in (row for row in rows[1:]):
        names = re.findall(r"``([^`]+)``", ports)
        if not names:
            raise Problem(f"plan, Routing and pins: no port name in '{ports}'")
        place = edge.split(",")[0].strip()
        corner = re.fullmatch(r"(north|south)(east|west) corner", place)
        if corner:
            allowed = set(corner.groups())
        elif place in SIDES:
            allowed = {place}
        else:
            raise Problem(f"plan, Routing and pins: unparsed edge '{edge}'")
        table.append((names, allowed))
    return table


def asynchronous_ports(interface):
    rows = list_table(section(interface, "Top ports"), "interface, Top ports")
    if [cell.lower() for cell in rows[0][:4]] != ["port", "width", "dir", "clock"]:
        raise Problem(f"interface, Top ports: table header {rows[0]}")
    names = [name for row in rows[1:] if row[3] == "async" for name in re.findall(r"``([^`]+)``", row[0])]
    if not names:
        raise Problem("interface, Top ports: no asynchronous port")
    return names


def pin_layers(pins_tcl):
    """Layer of the north and south pins and of the west and east pins, from the pin script."""
    layers = {}
    for proc, sides in (("spread_horizontal", ("north", "south")), ("spread_vertical", ("west", "east"))):
        body = re.search(r"^proc " + proc + r" \{.*?^\}$", pins_tcl, re.S | re.M)
        found = set(re.findall(r"-layer (\w+)", body.group(0))) if body else set()
        if len(found) != 1:
            raise Problem(f"pins.tcl: proc {proc} places pins on {sorted(found) or 'no layer'}")
        layer = found.pop()
        for side in sides:
            layers[side] = layer
    return layers


def supply_layer(plan):
    text = " ".join(section(plan, "Power grid and IR drop"))
    text = re.sub(r"\s+", " ", text)
    found = re.findall(r"pad-sized feeds of [0-9 .x]+um on (M\d+)", text)
    if len(found) != 1:
        raise Problem("plan, Power grid and IR drop: no single layer for the pad-sized feeds")
    return found[0]


def margin_ps(integration):
    text = re.sub(r"\s+", " ", " ".join(section(integration, "View check")))
    found = re.findall(r"[Tt]he margin is (\d+(?:\.\d+)?) ps", text)
    if len(found) != 1:
        raise Problem("integration notes, View check: no single 'the margin is N ps'")
    return float(found[0])


def module_ports(netlist, module):
    """[(direction, msb, lsb or None, name)] from the module's port declarations."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(r"\s*module\s+" + re.escape(module) + r"\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((direction, msb, lsb, name))
            elif re.match(r"\s*(wire|endmodule)\b", line) or (ports and re.match(r"\s*\w+\s+\S+\s*\(", line)):
                break
    if not ports:
        raise Problem(f"no port declarations of module {module} in {netlist}")
    return ports


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def wrapper(ports):
    lines = ["module racc_wrapper (" + ", ".join(name for _, _, _, name in ports) + ");"]
    for direction, msb, lsb, name in ports:
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, _, name in ports)
    lines += [f"  racc u_racc ({connections});", "endmodule", ""]
    return "\n".join(lines)


def tcl_word(text):
    return "{" + str(text) + "}"


def run_session(command, script, log, timeout, marker):
    started = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command + [script], stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Problem(f"{script} timed out after {timeout} s")
    output = read(log).splitlines()
    if status != 0 or marker not in output:
        errors = [line for line in output if re.match(r"(Error|\[ERROR)", line)]
        raise Problem(f"{os.path.basename(script)} stopped (exit {status}): " + (errors[-1] if errors else "see " + log))
    return output, time.time() - started


def slack(text):
    return None if text == "none" else float(text)


def figures(output, period, where):
    """{port: (direction, late figure, early figure)}, None where no path is timed."""
    found = {}
    for line in output:
        if not line.startswith("PORT "):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("input", "output"):
            raise Problem(f"{where}: unparsed line: {line}")
        try:
            late, early = slack(fields[3]), slack(fields[4])
        except ValueError:
            raise Problem(f"{where}: unparsed line: {line}")
        # Input: setup and hold at the pin. Output: latest and earliest clock to output.
        if fields[2] == "input":
            found[fields[1]] = ("input", None if late is None else period - late, None if early is None else -early)
        else:
            found[fields[1]] = ("output", None if late is None else period - late, early)
    if not found:
        raise Problem(f"{where}: no port figures")
    return found


def check_geometry(output, sides, layers, supply, netlist_bits, problems):
    dbu = next((int(line.split()[1]) for line in output if line.startswith("DBU ")), None)
    size = next((line.split()[1:] for line in output if line.startswith("SIZE ")), None)
    if dbu is None or size is None:
        problems.append("LEF: no size of macro racc")
        return
    width, height = (int(value) for value in size)
    pins = {}
    obstructions = set()
    for line in output:
        fields = line.split()
        if line.startswith("PIN ") and len(fields) == 9:
            pins.setdefault(fields[1], {"use": fields[2], "boxes": []})["boxes"].append(
                (fields[4], *(int(value) for value in fields[5:])))
        elif line.startswith("OBS ") and len(fields) == 6:
            obstructions.add(fields[1])
        elif line.startswith(("PIN ", "OBS ")):
            problems.append(f"LEF: unparsed line: {line}")
    print(f"check_views: LEF racc {width / dbu:.3f} x {height / dbu:.3f} um, {len(pins)} pins, "
          f"obstructions on {' '.join(sorted(obstructions)) or 'no layer'}")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES.values()}
    for name in sorted(set(netlist_bits) - set(signal)):
        problems.append(f"LEF: no pin {name}, which the netlist has")
    for name in sorted(set(signal) - set(netlist_bits)):
        problems.append(f"LEF: pin {name} is not a port of the netlist")

    matched = set()
    wrong = 0
    for name, pin in sorted(signal.items()):
        base = name.split("[")[0]
        rows = [(patterns, allowed) for patterns, allowed in sides if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        allowed = set().union(*(row[1] for row in rows)) if rows else set()
        for patterns, _ in rows:
            matched.update(pattern for pattern in patterns if fnmatch.fnmatchcase(base, pattern))
        if not rows:
            problems.append(f"LEF: pin {name} has no row in the plan's pin table")
            continue
        if len({frozenset(row[1]) for row in rows}) > 1:
            problems.append(f"plan: pin {name} matches rows with different edges")
            continue
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            touched = {side for side, edge in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if edge}
            if not touched:
                problems.append(f"LEF: pin {name} on {layer} does not reach the boundary")
                wrong += 1
            elif not touched <= allowed:
                problems.append(f"LEF: pin {name} is on the {'/'.join(sorted(touched))} edge, the plan puts it on the {'/'.join(sorted(allowed))} edge")
                wrong += 1
            elif any(layers[side] != layer for side in touched):
                problems.append(f"LEF: pin {name} is on {layer}, the pin script puts {'/'.join(sorted(touched))} pins on {layers[min(touched)]}")
                wrong += 1
    for patterns, _ in sides:
        for pattern in patterns:
            if pattern not in matched:
                problems.append(f"plan: port {pattern} of the pin table is not in the LEF")
    print(f"check_views: {len(signal)} signal pins against the plan's edges and the pin script's layers, {wrong} wrong")

    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if not pin or pin["use"] != use:
            problems.append(f"LEF: no {use} pin {net}")
            continue
        off = sorted({box[0] for box in pin["boxes"]} - {supply})
        if off:
            problems.append(f"LEF: supply pin {net} has shapes on {' '.join(off)}, the plan feeds it on {supply}")
        print(f"check_views: {net} {len(pin['boxes'])} shapes on {supply}")
    for layer in sorted({box[0] for pin in pins.values() for box in pin["boxes"]}):
        if layer not in obstructions:
            problems.append(f"LEF: no obstruction on {layer}, which carries pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder of racc")
    parser.add_argument("--lane-handoff", required=True, help="hand-off folder of racc_lane")
    parser.add_argument("--root", default=os.path.dirname(HERE), help="repository with doc/ and flow/")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=sorted(KIT_CORNERS))
    parser.add_argument("--period", type=float, default=941.0, help="clk period in ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    os.makedirs(args.build, exist_ok=True)
    problems = []

    def handoff(name):
        return os.path.join(args.handoff, name)

    def lane(name):
        return os.path.join(args.lane_handoff, name)

    docs = {name: os.path.join(args.root, path) for name, path in
            (("plan", "doc/plan.rst"), ("interface", "doc/interface.rst"), ("integration", "doc/integration.rst"),
             ("pins", "flow/racc/pins.tcl"))}
    tech_lef = os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef")
    lib_dir = os.path.join(args.platform, "lib/NLDM")
    needed = list(docs.values()) + [tech_lef, handoff("racc.lef"), handoff("racc.v"), lane("racc_lane.v")]
    for corner in args.corners:
        needed += [handoff(f"racc_{corner}.lib"), handoff(f"racc_{corner}.spef"), lane(f"racc_lane_{corner}.spef")]
        needed += liberty(lib_dir, KIT_CORNERS[corner])
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing {path}")
        print(f"check_views: FAIL ({len(missing)} problems)")
        return 1

    try:
        plan, interface = read(docs["plan"]), read(docs["interface"])
        sides = expected_sides(plan)
        layers = pin_layers(read(docs["pins"]))
        supply = supply_layer(plan)
        asynchronous = asynchronous_ports(interface)
        margin = margin_ps(read(docs["integration"]))
        ports = module_ports(handoff("racc.v"), "racc")
        lanes = lane_instances(handoff("racc.v"), "racc_lane")
        if not lanes:
            raise Problem(f"no racc_lane instance in {handoff('racc.v')}")
    except Problem as problem:
        print(f"FAIL {problem}")
        print("check_views: FAIL (1 problem)")
        return 1
    print(f"check_views: margin {margin:g} ps, {len(sides)} rows of edges, pins on {layers['north']} (north, south) "
          f"and {layers['west']} (west, east), supply on {supply}, asynchronous {' '.join(asynchronous)}")

    bits = port_bits(ports)
    wrapper_path = os.path.join(args.build, "racc_wrapper.v")
    with open(wrapper_path, "w") as out:
        out.write(wrapper(ports))

    settings = {"period": args.period, "load": args.load, "async": " ".join(asynchronous)}
    check_tcl = os.path.join(HERE, "check_views.tcl")
    summary = []
    for number, corner in enumerate(args.corners):
        folder = os.path.join(args.build, corner)
        os.makedirs(folder, exist_ok=True)
        lib = handoff(f"racc_{corner}.lib")

        # Liberty pins against the netlist's ports
        lib_pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', read(lib), re.M)) - set(SUPPLIES)
        for name in sorted(set(bits) ^ lib_pins):
            problems.append(f"{corner}: {'Liberty has no pin' if name in bits else 'Liberty pin is not a port:'} {name}")

        sessions = {}
        view_lines = [f"read_lef {tcl_word(tech_lef)}", f"read_lef {tcl_word(handoff('racc.lef'))}",
                      f"read_liberty {tcl_word(lib)}", f"read_verilog {tcl_word(wrapper_path)}", "link_design racc_wrapper"]
        flat_lines = [f"read_liberty {tcl_word(path)}" for path in liberty(lib_dir, KIT_CORNERS[corner])]
        flat_lines += [f"read_verilog {tcl_word(lane('racc_lane.v'))}", f"read_verilog {tcl_word(handoff('racc.v'))}",
                       "link_design racc", f"read_spef {tcl_word(handoff(f'racc_{corner}.spef'))}"]
        flat_lines += [f"read_spef -path {tcl_word(instance)} {tcl_word(lane(f'racc_lane_{corner}.spef'))}" for instance in lanes]
        for kind, lines, command in (("view", view_lines, ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]),
                                     ("flat", flat_lines, ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"])):
            values = dict(settings, corner=corner, kind=kind, geometry=int(kind == "view" and number == 0))
            lines = lines + [""] + [f"set view({key}) {tcl_word(value)}" for key, value in values.items()]
            script = os.path.join(folder, f"{kind}.tcl")
            with open(script, "w") as out:
                out.write("\n".join(lines + ["", f"source {tcl_word(check_tcl)}", ""]))
            try:
                output, seconds = run_session(command, script, os.path.join(folder, f"{kind}.log"), args.timeout, f"DONE {corner} {kind}")
            except Problem as problem:
                problems.append(f"{corner}: {problem}")
                break
            problems += [f"{corner} {kind}: {line[5:]}" for line in output if line.startswith("FAIL ")]
            # The kit's own Liberty warns of timing groups on output pins (1212), which we leave.
            problems += [f"{corner} {kind}: {line}" for line in output
                         if re.match(r"(Warning|\[WARNING)", line) and not re.search(r"\b(STA-)?1212\b", line)]
            if values["geometry"]:
                check_geometry(output, sides, layers, supply, bits, problems)
            try:
                sessions[kind] = figures(output, args.period, f"{corner} {kind}")
            except Problem as problem:
                problems.append(str(problem))
                break
            print(f"check_views: {corner} {kind} session {seconds:.0f} s")
        if len(sessions) < 2:
            summary.append(f"{corner}: FAIL, a session stopped")
            continue

        # Liberty against flat, port by port
        view, flat = sessions["view"], sessions["flat"]
        worst = {}
        misses = []
        early_gap = None
        for name in sorted(set(view) | set(flat)):
            if name not in view or name not in flat:
                misses.append(f"port {name} is in one session only")
                continue
            direction = view[name][0]
            kinds = ("setup", "hold") if direction == "input" else ("clock to output", None)
            for kind, model, actual in zip(kinds, view[name][1:], flat[name][1:]):
                if kind is None:
                    if model is not None and actual is not None and (early_gap is None or model - actual > early_gap[0]):
                        early_gap = (model - actual, name, model, actual)
                    continue
                if (model is None) != (actual is None):
                    misses.append(f"{kind} at {name}: {'no arc' if model is None else 'an arc'} in the Liberty, "
                                  f"{'no timed path' if actual is None else 'a timed path'} in the flat layout")
                    continue
                if model is None:
                    continue
                difference = model - actual
                if kind not in worst or abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, name, model, actual)
                if abs(difference) > margin:
                    misses.append(f"{kind} at {name} is {model:.1f} ps in the Liberty and {actual:.1f} ps flat "
                                  f"({difference:+.1f} ps, margin {margin:g} ps)")
        for kind, (difference, name, model, actual) in sorted(worst.items()):
            print(f"check_views: {corner}: {kind}, largest difference {difference:+.1f} ps at {name} "
                  f"(Liberty {model:.1f} ps, flat {actual:.1f} ps)")

        # A Liberty arc carries one clock to output, so its earliest is the late path's. Where another
        # path reaches the port sooner, a hold check on the chip side reads that much too late.
        if early_gap:
            gap, name, model, actual = early_gap
            print(f"check_views: {corner}: NOTE earliest clock to output is {actual:.1f} ps flat at {name} "
                  f"and {model:.1f} ps in the Liberty, which the view cannot carry ({gap:+.1f} ps)")
        for line in misses[:20]:
            print(f"FAIL {corner}: {line}")
        if len(misses) > 20:
            print(f"FAIL {corner}: {len(misses) - 20} more")
        problems += [f"{corner}: {len(misses)} port figures differ"] if misses else []
        summary.append(f"{corner}: {'PASS' if not misses else 'FAIL'}, {len(view)} ports, {len(misses)} outside the margin")

    for line in problems:
        if not re.search(r"port figures differ$", line):
            print(f"FAIL {line}")
    print("\n".join(f"check_views: {line}" for line in summary))
    with open(os.path.join(args.build, "summary.txt"), "w") as out:
        out.write("\n".join(summary + problems) + "\n")
    if problems:
        print(f"check_views: FAIL ({len(problems)} problems)")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
