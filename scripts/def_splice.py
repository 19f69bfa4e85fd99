#!/usr/bin/env python3
"""Splice the wiring of revision B's changed nets into the patched DEF.

usage: def_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS BASE_DEF OUT_DEF

PATCHED_DEF is the ECO stage's design (changed nets without wires, all else as in the base),
ROUTED_DEF the scratch session's design in which only the changed nets were routed, CHANGED_NETS
their names, one a line, and BASE_DEF the base's final DEF. Each changed net's entry of the NETS
section of PATCHED_DEF is replaced by its entry of ROUTED_DEF; a via that the new wiring names must be
defined in PATCHED_DEF's VIAS section or the technology (a name that ROUTED_DEF's VIAS section defines
and PATCHED_DEF's does not stops the splice).

Checks, each of which stops the splice: every changed net is found once in each DEF; the pins of each
spliced entry are those of the patched entry; every line of OUT_DEF outside the changed nets' entries
the NETS count and comment lines equals the base's line for line, so that no other net, cell, special wire or
fill differs from the base. Prints the count of lines changed. Exit 0 only then.
"""
import re
import sys


def fail(message):
    print(f"def_splice: FAIL: {message}")
    sys.exit(1)


def net_entries(lines):
    """name -> (first, last) line index of each entry of the NETS section"""
    try:
        start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
        end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    entries = {}
    i = start + 1
    while i < end:
        line = lines[i]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            fail(f"line {i + 1}: expected a net entry: {line.strip()[:80]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                fail(f"net {match.group(1)}: entry without its end")
        if match.group(1) in entries:
            fail(f"net {match.group(1)} listed twice")
        entries[match.group(1)] = (first, i)
        i += 1
    return start, end, entries


def vias(lines):
    try:
        start = next(i for i, l in enumerate(lines) if l.startswith("VIAS "))
        end = next(i for i, l in enumerate(lines) if l.startswith("END VIAS"))
    except StopIteration:
        return set()
    return set(re.findall(r"^\s*- (\S+)", "\n".join(lines[start:end]), re.M))


def pins(entry):
    text = " ".join(entry)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    if len(sys.argv) != 6:
        fail(__doc__.splitlines()[2])
    patched_path, routed_path, changed_path, base_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    base = open(base_path).read().split("\n")
    changed = [n.strip() for n in open(changed_path) if n.strip()]
    if not changed:
        fail("no changed nets")
    _, _, patched_entries = net_entries(patched)
    _, _, routed_entries = net_entries(routed)
    _, _, base_entries = net_entries(base)
    patched_vias, routed_vias = vias(patched), vias(routed)
    replacement = {}
    for name in changed:
        key = name if name in patched_entries else escaped(name)
        if key not in patched_entries or key not in routed_entries:
            fail(f"net {name} is not in both DEFs")
        first, last = patched_entries[key]
        r_first, r_last = routed_entries[key]
        new = routed[r_first:r_last + 1]
        if pins(new) != pins(patched[first:last + 1]):
            fail(f"net {name}: the routed entry's pins differ from the patched entry's")
        used = set(re.findall(r"\)\s+(\w+)\s*(?:$|\n|NEW|\()", "\n".join(new)))
        for via in used & (routed_vias - patched_vias):
            fail(f"net {name}: via {via} is defined only in the scratch DEF")
        replacement[first] = (last, new)
    out = []
    i = 0
    while i < len(patched):
        if i in replacement:
            last, new = replacement[i]
            out.extend(new)
            i = last + 1
        else:
            out.append(patched[i])
            i += 1
    # outside the changed nets' entries, OUT equals the base
    _, _, out_entries = net_entries(out)
    skip = set()
    for name in changed:
        key = name if name in out_entries else escaped(name)
        first, last = out_entries[key]
        skip.update(range(first, last + 1))
    base_skip = set()
    for name in changed:
        key = name if name in base_entries else escaped(name)
        if key in base_entries:
            first, last = base_entries[key]
            base_skip.update(range(first, last + 1))
    kept = [l for k, l in enumerate(out) if k not in skip and not l.startswith(("NETS ", "#"))]
    base_kept = [l for k, l in enumerate(base) if k not in base_skip and not l.startswith(("NETS ", "#"))]
    if kept != base_kept:
        for k, (a, b) in enumerate(zip(kept, base_kept)):
            if a != b:
                fail(f"outside the changed nets, the spliced DEF differs from the base: '{a[:80]}' against '{b[:80]}'")
        fail(f"outside the changed nets, the spliced DEF has {len(kept)} lines, the base {len(base_kept)}")
    header = [f"# revision B: {patched_path} with the wiring of {len(changed)} changed nets from {routed_path}, "
              "spliced by scripts/def_splice.py"]
    open(out_path, "w").write("\n".join(header + [l for l in out if not l.startswith("#")]))
    print(f"def_splice: PASS: {len(changed)} nets spliced ({sum(len(v[1]) for v in replacement.values())} lines); "
          f"all {len(kept)} other lines equal the base's")


if __name__ == "__main__":
    main()
