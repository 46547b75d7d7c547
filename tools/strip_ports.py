#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"{args.netlist}: no module {args.top} with a port list")
    ports = [name.strip() for name in found.group(2).split(",")]

    # each output leaves the port list and stays as a wire, so its drivers need no change
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body_start = found.end()
        body_end = text.find("endmodule", body_start)
        body = text[body_start:body_end]
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port} in {args.top}")
        text = text[:body_start] + body + text[body_end:]

    text = text[:found.start(2)] + ", ".join(ports) + text[found.end(2):]
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
