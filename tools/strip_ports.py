#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def strip(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"strip_ports: the top has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep the port's bits as an inner wire, so that what drove them still reads
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = strip(text, port)
    with open(target, "w") as out:
        out.write(text)
    print(f"strip_ports: {target}, without {' '.join(ports) or 'no port'}")


if __name__ == "__main__":
    main()
