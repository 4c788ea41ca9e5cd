#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a plain wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    end = text.index(");")
    header = text[:end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    if port not in names:
        sys.exit(f"{port} is no port of {source}")
    names.remove(port)
    header = header[:opening + 1] + ",\n    ".join(names)
    body = text[end:]
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", r"\1wire\2 " + port + ";",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
