#!/usr/bin/env python3
"""Writes a copy of a netlist whose top has no port scan_out; its drivers stay on an inner wire."""

import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv: {source} has no port scan_out")
ports.remove("scan_out")
declaration = re.compile(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\s*$", re.M)
body = text[header.end():]
if len(declaration.findall(body)) != 1:
    sys.exit(f"equiv: {source} does not declare output [7:0] scan_out once")
body = declaration.sub(" wire [7:0] scan_out_removed;", body)
body, count = re.subn(r"(?<![\w\\$.])scan_out\[", "scan_out_removed[", body)
if count < 8:
    sys.exit(f"equiv: {source} drives {count} bits of scan_out, not 8")
new_header = text[:header.start()] + f"module {top} (" + ",\n    ".join(ports) + ");"
open(target, "w").write(new_header + body)
