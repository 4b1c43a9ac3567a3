"""Run the timing checks on their test cases, each of which must pass or fail for its stated reason."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def verdict(log):
    if not log.exists():
        return "no report"
    lines = [line for line in log.read_text().splitlines() if re.search(r": (PASS|FAIL \()", line)]
    if not lines:
        return "no verdict"
    found = re.search(r": (PASS|FAIL \(([a-z]+))", lines[-1])
    return "pass" if found.group(1) == "PASS" else found.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, type=Path)
    parser.add_argument("--script", required=True)
    parser.add_argument("--tool", required=True, help="the router's command line, without the script")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--generator", help="a script that writes each case's design into its folder")
    parser.add_argument("--set", action="append", default=[], help="VAR=VALUE for every case")
    arguments = parser.parse_args()

    base = dict(setting.split("=", 1) for setting in arguments.set)
    wrong = 0
    count = 0
    for line in arguments.cases.read_text().splitlines():
        words = shlex.split(line, comments=True)
        if not words:
            continue
        name, expected, options = words[0], words[1], words[2:]
        folder = arguments.work / name
        folder.mkdir(parents=True, exist_ok=True)
        settings = dict(base)
        if arguments.generator:
            subprocess.run([sys.executable, arguments.generator, "--out", str(folder)] + options, check=True)
        else:
            settings.update(option.split("=", 1) for option in options)
        settings = {key: value.replace("{case}", str(folder)) for key, value in settings.items()}
        settings["FLAT_REPORT"] = str(folder / "report.log")
        with open(folder / "tool.log", "w") as output:
            status = subprocess.run(
                shlex.split(arguments.tool) + [arguments.script],
                env={**os.environ, **settings},
                stdout=output,
                stderr=subprocess.STDOUT,
            ).returncode
        found = verdict(folder / "report.log")
        if (found == "pass") != (status == 0):
            found = f"{found} with exit status {status}"
        count += 1
        if found == expected:
            print(f"case {name}: {found}, as expected")
        else:
            wrong += 1
            print(f"case {name}: {found}, where {expected} was expected (see {folder})")

    print(f"{count - wrong} of {count} cases as expected")
    return 1 if wrong or not count else 0


if __name__ == "__main__":
    sys.exit(main())
