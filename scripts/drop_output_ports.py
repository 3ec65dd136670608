#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_output_ports: no output {port} in {source}")
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_output_ports: {port} is not in the port list of {source}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
open(target, "w").write(text)
