#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True)
    parser.add_argument("--register", required=True)
    options = parser.parse_args()

    with open(options.file) as source:
        lines = source.readlines()

    # the register's line in the first reset branch that assigns it
    assignment = re.compile(r"^\s*" + re.escape(options.register) + r"\s*<=")
    for start, line in enumerate(lines):
        if not re.match(r"^\s*if \(!rst_n\) begin\s*$", line):
            continue
        depth = 0
        closed = False
        for index in range(start, len(lines)):
            for keyword in re.findall(r"\b(begin|end)\b", lines[index]):
                depth += 1 if keyword == "begin" else -1
                closed = closed or depth == 0
            if closed:
                break
            if assignment.match(lines[index]):
                removed = lines.pop(index)
                with open(options.file, "w") as output:
                    output.writelines(lines)
                print(f"reset fault: dropped '{removed.strip()}' from the reset branch at line {start + 1} of {options.file}")
                return
    sys.exit(f"reset fault: no reset of {options.register} found in {options.file}")


if __name__ == "__main__":
    main()
