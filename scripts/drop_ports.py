import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("usage: drop_ports.py PORT... < netlist.v > copy.v")
    text = sys.stdin.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header, count = re.subn(r",?\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(name), "", header)
        if not count:
            sys.exit(f"drop_ports.py: no port {name} in the module header")
        body, declared = re.subn(r"^\s*output\s*(\[[^\]]*\])?\s*%s\s*;\s*\n" % re.escape(name), "", body, flags=re.M)
        if declared != 1:
            sys.exit(f"drop_ports.py: no output declaration of {name}")
        body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*\n" % re.escape(name), "", body, flags=re.M)
        if re.search(r"\b%s\b" % re.escape(name), body):
            sys.exit(f"drop_ports.py: {name} is still used in the netlist")
    header = re.sub(r"\(\s*,", "(", header)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
