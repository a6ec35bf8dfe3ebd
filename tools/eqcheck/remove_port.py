"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"\bmodule\s+\w+\s*\(([^;]*)\)\s*;", text)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: the top has no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
