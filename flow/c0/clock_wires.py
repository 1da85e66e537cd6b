"""usage: clock_wires.py DESIGN_DEF RELEASED_DEF OUTPUT_DEF"""
import re
import sys


def statements(lines):
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(';'):
            yield ''.join(current)
            current = []
    if current:
        raise SystemExit('clock_wires: a net statement has no end')


def section(text, name):
    start = re.search(r'^%s \d+ ;\n' % name, text, re.M)
    end = re.search(r'^END %s\n' % name, text, re.M)
    if not start or not end:
        raise SystemExit('clock_wires: no %s section' % name)
    return start.end(), end.start()


def net_name(statement):
    return statement.split()[1]


def connections(statement):
    head = statement.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


# Every net that the released DEF routes as a clock takes the released
# statement, wiring included. Both statements must connect the same pins.
def main(design_path, released_path, output_path):
    design = open(design_path).read()
    released = open(released_path).read()
    begin, end = section(released, 'NETS')
    clocks = {}
    for statement in statements(released[begin:end].splitlines(keepends=True)):
        if '+ USE CLOCK' in statement:
            clocks[net_name(statement)] = statement
    begin, end = section(design, 'NETS')
    nets = []
    taken = 0
    for statement in statements(design[begin:end].splitlines(keepends=True)):
        name = net_name(statement)
        if name in clocks:
            if connections(statement) != connections(clocks[name]):
                raise SystemExit('clock_wires: %s connects other pins than in %s' % (name, released_path))
            statement = clocks.pop(name)
            taken += 1
        nets.append(statement)
    if clocks:
        raise SystemExit('clock_wires: %d released clock nets are missing, such as %s'
                         % (len(clocks), sorted(clocks)[0]))
    with open(output_path, 'w') as output:
        output.write(design[:begin])
        output.writelines(nets)
        output.write(design[end:])
    print('clock_wires: %d clock nets take their released wiring' % taken)


if __name__ == '__main__':
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
