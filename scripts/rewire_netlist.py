#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rewire_netlist.py
# Faulty netlist copies for the checks' own tests
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Rules, one a line ('#' starts a comment):
#   exchange NET_A NET_B    pins on NET_A move to NET_B and the other way
#   reconnect NET_A NET_B   pins on NET_A move to NET_B
# Only instance pin connections change; declarations and ports stay.


def read_rules(path):
    rules = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("exchange", "reconnect"):
                sys.exit(f"{path}:{number}: expected 'exchange A B' or 'reconnect A B'")
            rules.append(tuple(words))
    if not rules:
        sys.exit(f"{path}: no rule")
    return rules


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with some pin connections moved.")
    parser.add_argument("netlist")
    parser.add_argument("rules")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist, errors="replace") as text:
        netlist = text.read()

    for kind, first, second in read_rules(options.rules):
        names = {first: second} if kind == "reconnect" else {first: second, second: first}
        pattern = re.compile(r"(\.\w+\s*\(\s*)(" + "|".join(re.escape(name) for name in names) + r")(\s*\))")
        moved = {name: 0 for name in names}

        def move(found):
            moved[found[2]] += 1
            return found[1] + names[found[2]] + found[3]

        netlist = pattern.sub(move, netlist)
        for name, count in moved.items():
            if count == 0:
                sys.exit(f"{options.netlist}: no pin on net {name}")
        print(f"{kind} {first} {second}: " + ", ".join(f"{count} pins moved off {name}" for name, count in moved.items()))

    with open(options.output, "w") as text:
        text.write(netlist)


if __name__ == "__main__":
    main()
