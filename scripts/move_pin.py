#!/usr/bin/env python3
"""Copy a flat netlist with one pin of one instance moved onto a new, undriven net.

A bad input for the project's checks: python3 scripts/move_pin.py NETLIST INSTANCE PIN > OUT
"""

import re
import sys

NET = "moved_pin_net"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    path, instance, pin = sys.argv[1:]
    text = open(path).read()

    # instance statement, its name escaped or not
    name = re.escape(instance)
    statement = re.compile(r"^\s*\S+\s+(?:\\%s\s|%s\b)[^;]*;" % (name, name), re.MULTILINE | re.DOTALL)
    found = statement.search(text)
    if not found:
        sys.exit("%s: no instance %s" % (path, instance))
    body = found.group(0)
    moved, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), ".%s(%s)" % (pin, NET), body)
    if count != 1:
        sys.exit("%s: instance %s has %d connections of %s" % (path, instance, count, pin))
    text = text[:found.start()] + moved + text[found.end():]

    # the new net, declared in the module that holds the instance
    module = text.rfind("module ", 0, found.start())
    if module < 0:
        sys.exit("%s: no module around %s" % (path, instance))
    ports_end = text.index(");", module) + 2
    text = text[:ports_end] + "\n  wire %s;" % NET + text[ports_end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
