#!/usr/bin/env python3
"""Write simulation wrappers that give the kit's RVT cell models the other threshold flavours."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"error: {path}: {match.group(1)} has no direction for {missing}")
            cells[match.group(1)] = [(port, directions[port]) for port in ports]
    return cells


def wrapper(base, flavour, ports, delay):
    # A clocked cell's data outputs get the delay, its gated clock output does not
    clocked = any(port == "CLK" for port, _ in ports)
    delayed = {port for port, direction in ports
               if delay and clocked and direction == "output" and port in ("Q", "QN")}
    lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    for port in sorted(delayed):
        lines.append(f"  wire {port}_cell;")
    connections = ", ".join(f".{port}({port}_cell)" if port in delayed else f".{port}({port})"
                            for port, _ in ports)
    lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
    for port in sorted(delayed):
        lines.append(f"  assign #({delay}) {port} = {port}_cell;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="kit model files that define the _R cells")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--output-delay", type=int, default=0,
                        help="delay in ps on the Q and QN outputs of clocked cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.models)
    if not cells:
        sys.exit("error: no _R cell found in " + " ".join(args.models))

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for flavour in args.flavours:
            for base in sorted(cells):
                handle.write(wrapper(base, flavour, cells[base], args.output_delay) + "\n")
    print(f"{len(cells)} cells for flavours {' '.join(args.flavours)} in {args.output}")


if __name__ == "__main__":
    main()
