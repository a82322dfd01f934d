#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top} with a port list of names")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"drop_ports: module {top} has no end")

    names = [name.strip() for name in match.group(1).split(",")]
    if any(re.match(r"(input|output|inout)\b", name) for name in names):
        sys.exit(f"drop_ports: module {top} declares its ports in the header")
    body = text[match.end():end]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {count} output declarations of {port} in {top}")

    ports_text = ",\n    ".join(names)
    return text[:match.start(1)] + ports_text + text[match.end(1):match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        text = netlist.read()
    sys.stdout.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
