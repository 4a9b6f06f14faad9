"""Copy a structural netlist with output ports turned into plain wires, for the equivalence check."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [item.strip() for item in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {port} is no port of {source}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")
open(target, "w").write(text)
