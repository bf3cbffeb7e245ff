#!/usr/bin/env python3
"""Copy a DEF without one spare group's cells, ties and tie nets."""

import re
import sys

STATEMENT = re.compile(r"^\s*-\s+(\S+)")


def main():
    source, target, group = sys.argv[1:4]
    prefix = f"spare_{group}_"
    section = None
    skipping = False
    dropped = {"COMPONENTS": 0, "NETS": 0}
    lines = []
    with open(source) as layout:
        for line in layout:
            words = line.split()
            if words and words[0] in dropped and len(words) > 1 and words[1].isdigit():
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section and not skipping:
                match = STATEMENT.match(line)
                if match and match.group(1).startswith(prefix):
                    dropped[section] += 1
                    skipping = True
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            lines.append(line)
    if not dropped["COMPONENTS"]:
        print(f"drop_spare_group: no cell of group {group} in {source}")
        return 1

    # correct the section counts
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in dropped and len(words) > 1 and words[1].isdigit():
            lines[index] = f"{words[0]} {int(words[1]) - dropped[words[0]]} ;\n"
    with open(target, "w") as layout:
        layout.writelines(lines)
    print(f"drop_spare_group: took out {dropped['COMPONENTS']} cells and {dropped['NETS']} nets of group {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
