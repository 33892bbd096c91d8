# ==========================================================================
# corrupt_bsdl.py : BSDL copy with two cells swapped or a wrong code
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bsdl", required=True, help="BSDL file to copy")
parser.add_argument("--out", required=True, help="BSDL file to write")
parser.add_argument("--mode", choices=("swap", "opcode"), default="swap")
parser.add_argument("--cells", default="25,26", help="two cell numbers whose ports are exchanged")
parser.add_argument("--instruction", default="EXTEST", help="instruction given a code of its own")
parser.add_argument("--code", default="0111", help="code that the instruction is given")
arguments = parser.parse_args()

with open(arguments.bsdl) as handle:
    text = handle.read()

if arguments.mode == "swap":
    first, second = (int(number) for number in arguments.cells.split(","))
    entry = r'"%d\s*\((\w+), ([^,]+),'
    matches = [re.search(entry % number, text) for number in (first, second)]
    if None in matches:
        sys.exit("corrupt_bsdl: cells %d and %d not both found" % (first, second))
    ports = [match.group(2) for match in matches]
    spans = [(match.start(2), match.end(2), port) for match, port in zip(matches, reversed(ports))]
    for start, end, port in sorted(spans, reverse=True):
        text = text[:start] + port + text[end:]
    print("corrupt_bsdl: cell %d now on %s, cell %d on %s" % (first, ports[1], second, ports[0]))
else:
    pattern = re.compile(r'("%s\s*\()([01]{4})(\))' % re.escape(arguments.instruction))
    if len(pattern.findall(text)) != 1:
        sys.exit("corrupt_bsdl: %s has no single code" % arguments.instruction)
    text = pattern.sub(lambda match: match.group(1) + arguments.code + match.group(3), text)
    print("corrupt_bsdl: %s given %s" % (arguments.instruction, arguments.code))

with open(arguments.out, "w") as handle:
    handle.write(text)
