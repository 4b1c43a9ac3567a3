"""The Gray pointer spread report as tables, one per level and corner, from make gray-spread's logs.

usage: gray_table.py TITLE NOTE LOG... > runs/gray-spread.rst
"""

import re
import sys

ROW = re.compile(r"^(\S+_gray)\s+(\d+) bits\s+arrival\s+([\d.]+) to\s+([\d.]+)\s+spread\s+([\d.]+) of (\d+)\s+"
                 r"source to first stage\s+([\d.]+) of (\d+)\s+(\w+)$")
NAME = re.compile(r"/(\w+)_(func|shift)_(SS|TT|FF)\.log$")


def main(title, note, logs):
    out = [title, "=" * len(title), "", note, "",
           "The tables are written by ``scripts/gray_table.py`` from the logs of ``make gray-spread``.", ""]
    for path in logs:
        match = NAME.search(path)
        if not match:
            sys.exit(f"gray_table: {path} is no gray-spread log")
        level, mode, corner = match.groups()
        rows, verdict = [], None
        with open(path) as stream:
            for line in stream:
                line = line.rstrip("\n")
                found = ROW.match(line)
                if found:
                    rows.append(found.groups())
                elif line.startswith("gray spread "):
                    verdict = line
        if not rows or verdict is None:
            sys.exit(f"gray_table: {path} holds no bus rows or no verdict")
        heading = f"{level}, {corner}"
        out += [heading, "-" * len(heading), "", ".. list-table::", "   :header-rows: 1", "",
                "   * - pointer bus", "     - bits", "     - arrival at the first stage (ps)",
                "     - spread (ps)", "     - source to first stage (ps)", "     - result"]
        for bus, bits, early, late, spread, spread_limit, delay, delay_limit, result in rows:
            out += [f"   * - ``{bus}``", f"     - {bits}", f"     - {early} to {late}",
                    f"     - {spread} of {spread_limit}", f"     - {delay} of {delay_limit}", f"     - {result}"]
        out += ["", f"``{verdict}``", ""]
    print("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
