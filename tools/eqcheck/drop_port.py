#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--port":
        sys.exit("usage: drop_port.py NETLIST OUT --port NAME [NAME ...]")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[4:]
    text = open(source).read()

    # Take each name out of the module header's port list
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {source}")
    ports = header.group(1)
    for name in names:
        ports, count = re.subn(rf"\s*,\s*\\?{re.escape(name)}\b(?=\s*(,|$))|\\?{re.escape(name)}\b\s*,\s*", "", ports)
        if not count:
            sys.exit(f"drop_port: {name} is not a port of {source}")
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # Declare each one as a wire instead
    for name in names:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?\[[^\]]*\])?\s+\\?{re.escape(name)}\s*;", rf"wire\1 {name};", text)
        if not count:
            sys.exit(f"drop_port: no output declaration of {name} in {source}")
    open(target, "w").write(text)
    print(f"drop_port: {', '.join(names)} turned into wires in {target}")


if __name__ == "__main__":
    main()
