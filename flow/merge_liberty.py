#!/usr/bin/env python3
# ============================================================================
# merge_liberty.py
# One Liberty file per corner and threshold flavor
# ============================================================================

import argparse
import gzip
import re
import sys

TEMPLATE = re.compile(r"^  (lu_table_template|power_lut_template) \((\w+)\) \{")
CELL = re.compile(r"^  cell \(")


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def split_library(lines):
    start = next(index for index, line in enumerate(lines) if CELL.match(line))
    end = max(index for index, line in enumerate(lines) if line.startswith("}"))
    return lines[:start], lines[start:end]


def templates(header):
    found = {}
    index = 0
    while index < len(header):
        match = TEMPLATE.match(header[index])
        if match:
            stop = index
            while header[stop] != "  }":
                stop += 1
            found[match.group(2)] = header[index:stop + 1]
            index = stop
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    header = None
    known = {}
    extra = []
    cells = []
    for path in arguments.libraries:
        own_header, own_cells = split_library(read_lines(path))
        if header is None:
            header = own_header
            known = templates(own_header)
        else:
            for name, group in templates(own_header).items():
                if name not in known:
                    known[name] = group
                    extra.extend(group)
        cells.extend(own_cells)

    header = [re.sub(r"^library \(\w+\)", f"library ({arguments.name})", line) for line in header]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + extra + cells + ["}", ""]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
