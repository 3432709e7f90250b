#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports; what drove them drives an inner wire instead."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header_end = text.index(";") + 1
header, body = text[:header_end], text[header_end:]
for port in ports:
    name = re.escape(port)
    header = re.sub(r"\s*,\s*%s\b|\b%s\s*,\s*" % (name, name), "", header, count=1)
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % name, r"\1wire\2 %s_cut;" % port, body, count=1, flags=re.M)
    if not count:
        sys.exit("cut_ports: no output %s in %s" % (port, source))
    body = re.sub(r"(?<![\w\\$])%s(?![\w$])" % name, "%s_cut" % port, body)

open(target, "w").write(header + body)
