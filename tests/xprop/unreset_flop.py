#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one flop that no reset reaches")
    parser.add_argument("netlist")
    parser.add_argument("flop", help="part of the flop's instance name, such as u_readout.result_valid")
    parser.add_argument("output")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # CELL STATEMENT
    pattern = re.compile(r"^([ \t]*)(\w+)[ \t]+(\\\S*" + re.escape(args.flop) + r"\S*)[ \t]*\((.*?)\);",
                         re.M | re.S)
    found = [match for match in pattern.finditer(text) if "DFF" in match.group(2) or "SDF" in match.group(2)]
    if len(found) != 1:
        sys.exit(f"unreset_flop: {len(found)} flops match {args.flop}, expected exactly 1")
    match = found[0]
    pins = match.group(4)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    state = re.search(r"\.QN\(([^()]*)\)", pins)
    if not data or not state:
        sys.exit(f"unreset_flop: {match.group(3)} has no D and QN pins")

    # HOLD LOOP
    # D takes the flop's own state through an inverter, so the flop keeps whatever it powers up
    # with, just as an unreset control flop does while its link is idle.
    held = "xprop_unreset_d"
    pins = pins[:data.start(1)] + held + pins[data.end(1):]
    indent = match.group(1)
    loop = (f"{indent}wire {held};\n"
            f"{indent}{args.inverter} xprop_unreset_inverter (.A({state.group(1).strip()}), .Y({held}));\n")
    statement = f"{indent}{match.group(2)} {match.group(3)} ({pins});"
    text = text[:match.start()] + loop + statement + text[match.end():]

    with open(args.output, "w") as output:
        output.write(text)
    print(f"unreset_flop: {match.group(3).strip()} ({match.group(2)}) D {data.group(1).strip()} -> "
          f"~QN {state.group(1).strip()}")


if __name__ == "__main__":
    main()
