import argparse
import pathlib
import re
import sys

from chains import read_record


def read_case(path):
    case = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, value = line.split(None, 1)
            case[key] = value.strip()
    return case


def statement(text, name):
    """Span of one instance statement, found by its name."""
    pattern = r"^ *\w+ +" + (re.escape("\\" + name) + " " if re.search(r"[^\w]", name) else re.escape(name))
    match = re.search(pattern + r" *\(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"mutate: no instance {name}")
    return match.span()


def connect(text, name, pin, net):
    """Text with one pin of an instance moved to another net; returns the old net too."""
    start, end = statement(text, name)
    body = text[start:end]
    found = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not found:
        sys.exit(f"mutate: {name} has no pin {pin}")
    body = body[:found.start(1)] + net + body[found.end(1):]
    return text[:start] + body + text[end:], found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    fault = case["fault"]
    output = pathlib.Path(arguments.out)
    output.unlink(missing_ok=True)
    if fault == "netlist-missing":
        print(f"mutate: {fault}, no netlist written")
        return

    text = pathlib.Path(arguments.netlist).read_text()
    chain = read_record(arguments.record)[int(case["chain"])]
    position = int(case["position"])
    flop = chain[position]
    if fault == "swap-scan-inputs":
        # the flop takes its own output back in, and the next one is fed past it
        following = chain[position + 1]
        text, first = connect(text, flop, "SI", "PLACEHOLDER")
        text, second = connect(text, following, "SI", first)
        text, _ = connect(text, flop, "SI", second)
        detail = f"{flop} and {following} swap scan inputs"
    elif fault == "scan-enable-low":
        text, _ = connect(text, flop, "SE", "1'b0")
        detail = f"{flop} has SE tied low"
    elif fault == "clock-low":
        text, _ = connect(text, flop, "CLK", "1'b0")
        detail = f"{flop} has CLK tied low"
    else:
        sys.exit(f"mutate: unknown fault {fault}")
    output.write_text(text)
    print(f"mutate: chain {case['chain']} position {position}: {detail}")


if __name__ == "__main__":
    main()
