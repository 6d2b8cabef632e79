# ---------------------------------------------------------------------------
# drop_outputs.py : netlist copy with output ports turned into wires
# ---------------------------------------------------------------------------
"""Usage: drop_outputs.py NETLIST COPY TOP PORT [PORT ...]"""

import re
import sys


def drop_outputs(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit("drop_outputs: no module %s" % top)
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit("drop_outputs: %s is not a port of %s" % (port, top))
    kept = [name for name in names if name not in ports]
    text = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]

    # The declaration becomes a wire, so that the nets keep their drivers.
    body_end = text.index("endmodule", start.end())
    body = text[start.end():body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(lambda match: "%swire%s%s;" % (match.group(1), match.group(2), port), body)
        if count != 1:
            raise SystemExit("drop_outputs: %d output declarations of %s" % (count, port))
    return text[:start.end()] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, copy, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    text = drop_outputs(text, top, ports)
    with open(copy, "w") as handle:
        handle.write(text)
    print("drop_outputs: %s written without %s" % (copy, ", ".join(ports)))


if __name__ == "__main__":
    main()
