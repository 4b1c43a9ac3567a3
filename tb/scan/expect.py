import argparse
import re
import sys

from mutate import read_case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    name = arguments.case.rsplit("/", 1)[-1]
    text = open(arguments.log).read()
    results = {int(chain): line for line, chain in re.findall(r"^(SCAN \S+ chain (\d+) .*)$", text, re.M)}
    level = case.get("level", "channel")
    problems = []
    if arguments.status == 0 or f"scan-sim {level}: FAIL" not in text:
        problems.append(f"the run passed (status {arguments.status})")
    if "chain" in case:
        faulty = int(case["chain"])
        chains = 96 if level == "top" else 8
        if len(results) != chains:
            problems.append(f"{len(results)} chain results, not {chains}")
        for chain, line in sorted(results.items()):
            if (chain == faulty) != line.endswith("FAIL"):
                problems.append(line)
    elif results:
        problems.append("chains were simulated without a netlist")

    if "chain" in case:
        shown = results.get(int(case["chain"]))
    else:
        shown = next((line for line in text.splitlines() if "No such file" in line), "")
    if problems:
        print(f"FAIL {name}: {'; '.join(problems)}")
        sys.exit(1)
    print(f"PASS {name}: fails as it must ({shown})")


if __name__ == "__main__":
    main()
