# usage: clock_spacing_bad_def.py DEF CHANGED_NETS OFFSET OUT_DEF
# The first changed net with a straight M2 segment gives the segment. It is moved to run beside the
# nearest M2 segment of a clock net with a non-default rule that is at least as long, OFFSET DEF units
# above it, centre to centre.

import re
import sys

SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) M2 )\( (\d+) (\d+) \) \( (\d+) \* \)(\s*;?\s*)$")
NET_START = re.compile(r"^\s*- (\S+)")


def statements(path):
    """Yield (first line number, lines) of each net statement, and None for the lines outside."""
    inside = False
    current = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle):
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                yield number, [line], False
                continue
            if line.startswith("END NETS"):
                inside = False
                yield number, [line], False
                continue
            if not current:
                start = number
            current.append(line)
            if line.rstrip().endswith(";"):
                yield start, current, True
                current = []


def main():
    def_path, nets_path, offset, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    with open(nets_path) as handle:
        changed = [name for name in handle.read().split() if name]

    # the segment to move, and the clock segments
    moved = None
    clocks = []
    for start, lines, is_net in statements(def_path):
        if not is_net:
            continue
        name = NET_START.match(lines[0]).group(1)
        text = "".join(lines)
        if name in changed and (moved is None or changed.index(name) < changed.index(moved[0])):
            for index, line in enumerate(lines):
                found = SEGMENT.match(line)
                if found:
                    x1, y, x2 = (int(v) for v in found.group(2, 3, 4))
                    moved = (name, start + index, min(x1, x2), max(x1, x2), y)
                    break
        elif "+ USE CLOCK" in text and "+ NONDEFAULTRULE" in text:
            for line in lines:
                found = SEGMENT.match(line)
                if found:
                    x1, y, x2 = (int(v) for v in found.group(2, 3, 4))
                    clocks.append((name, min(x1, x2), max(x1, x2), y))
    if moved is None:
        sys.exit("no changed net has a straight M2 segment")
    name, line_number, low, high, y = moved
    length = high - low
    fitting = [c for c in clocks if c[2] - c[1] >= length]
    if not fitting:
        sys.exit(f"no M2 segment of a clock net with a non-default rule is {length} units long")
    centre = ((low + high) / 2, y)
    clock = min(fitting, key=lambda c: (abs((c[1] + c[2]) / 2 - centre[0]) + abs(c[3] - centre[1]), c[0]))
    clock_name, clock_low, clock_high, clock_y = clock
    new_low = clock_low
    new_y = clock_y + offset

    # the copy, with that one line changed
    with open(def_path) as source, open(out_path, "w") as out:
        for number, line in enumerate(source):
            if number == line_number:
                found = SEGMENT.match(line)
                line = f"{found.group(1)}( {new_low} {new_y} ) ( {new_low + length} * ){found.group(5)}"
            out.write(line)
    print(f"moved {name} M2 ( {low} {y} ) ( {high} * ) to ( {new_low} {new_y} ) ( {new_low + length} * ), "
          f"{offset} units above clock net {clock_name} M2 ( {clock_low} {clock_y} ) ( {clock_high} * )")
    print(f"moved net {name} beside clock net {clock_name}")


if __name__ == "__main__":
    main()
