"""Copy a flat netlist with some output ports turned into inner wires, for
eqcheck: lec_ports.py NETLIST COPY PORT..."""
import re
import sys


def main():
    source, copy, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r'^module\s+\w+\s*\((.*?)\);', text, re.S | re.M)
    if header is None:
        sys.exit(f'{source}: no module header')
    names = [name.strip() for name in header.group(1).split(',')]

    for port in ports:
        if port not in names:
            sys.exit(f'{source}: no port {port}')
        names.remove(port)

    start, end = header.span(1)
    text = text[:start] + ',\n    '.join(names) + text[end:]

    for port in ports:
        declaration = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
        text, count = re.subn(declaration, rf'\1wire\2{port};', text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f'{source}: no output declaration of {port}')

    with open(copy, 'w') as netlist:
        netlist.write(text)


if __name__ == '__main__':
    main()
