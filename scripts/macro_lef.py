#!/usr/bin/env python3
import sys
from pathlib import Path

# Each input pin of the macro gets a gate area, so that the router counts the
# antenna ratio of the nets into it.
GATE_AREA = 0.06


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = []
    for line in Path(source).read_text().splitlines():
        lines.append(line)
        if line.split() == ["DIRECTION", "INPUT", ";"]:
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
    Path(target).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
