"""usage: same_abstract.py LEF LEF"""
import re
import sys


# Outline, site and pins of a macro, by pin name; obstructions are left out.
def abstract(path):
    text = open(path).read()
    text = re.sub(r'^\s*OBS\b.*?^\s*END\s*$', '', text, flags=re.M | re.S)
    pins = dict(re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', text, flags=re.M | re.S))
    rest = re.sub(r'^\s*PIN (\S+)\n.*?^\s*END \1\s*$\n?', '', text, flags=re.M | re.S)
    return rest, pins


if len(sys.argv) != 3:
    raise SystemExit(__doc__)
first_rest, first_pins = abstract(sys.argv[1])
second_rest, second_pins = abstract(sys.argv[2])
faults = [name for name in sorted(set(first_pins) | set(second_pins)) if first_pins.get(name) != second_pins.get(name)]
if first_rest != second_rest:
    faults.append('outline or site')
if not first_pins:
    faults.append('no pins read')
if faults:
    raise SystemExit('same_abstract: %s and %s differ in %d items, such as %s'
                     % (sys.argv[1], sys.argv[2], len(faults), ', '.join(faults[:3])))
print('same_abstract: %d pins, outline and site equal' % len(first_pins))
