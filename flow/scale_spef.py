#!/usr/bin/env python3
"""Copy a SPEF file with every capacitance multiplied by one factor."""

import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                words = line.split()
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
            elif section == "*CAP":
                words = line.split()
                if len(words) in (3, 4):
                    words[-1] = f"{float(words[-1]) * factor:.6g}"
                    line = " ".join(words) + "\n"
            writer.write(line)


if __name__ == "__main__":
    main()
