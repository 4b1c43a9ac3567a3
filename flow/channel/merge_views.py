"""One timing view a corner from the two modes' views: the functional one with the shift one's arcs added.

usage: merge_views.py FUNC.lib SHIFT.lib OUT.lib
"""

import re
import sys


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def groups(self, prefix):
        return [item for item in self.items if isinstance(item, Group) and item.head.startswith(prefix)]

    def lines(self, depth):
        out = ["  " * depth + self.head + " {"]
        for item in self.items:
            out.extend(item.lines(depth + 1) if isinstance(item, Group) else [item])
        out.append("  " * depth + "}")
        return out


def parse(path):
    root = Group("")
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            bare = text.strip()
            if bare.endswith("{") and not bare.startswith('"'):
                group = Group(bare[:-1].rstrip())
                stack[-1].items.append(group)
                stack.append(group)
            elif bare == "}":
                if len(stack) == 1:
                    sys.exit(f"merge_views: {path}:{number}: unbalanced brace")
                stack.pop()
            elif "{" in bare or "}" in bare:
                sys.exit(f"merge_views: {path}:{number}: unparsed line: {bare}")
            else:
                stack[-1].items.append(text)
    if len(stack) != 1:
        sys.exit(f"merge_views: {path}: {len(stack) - 1} groups left open")
    return root


def attribute(line):
    match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*:", line)
    return match.group(1) if match else None


def key(timing):
    fields = {attribute(item): item.split(":", 1)[1].strip() for item in timing.items
              if isinstance(item, str) and attribute(item) in ("related_pin", "timing_type", "timing_sense", "sdf_cond")}
    return tuple(sorted(fields.items()))


def library(root, path):
    found = root.groups("library")
    if len(found) != 1:
        sys.exit(f"merge_views: {path}: {len(found)} library groups")
    return found[0]


def pins(cell):
    found = {}
    for item in cell.groups("pin("):
        found[item.head] = item
    for bus in cell.groups("bus("):
        for item in bus.groups("pin("):
            found[item.head] = item
    return found


def main(func_path, shift_path, out_path):
    func = library(parse(func_path), func_path)
    with open(shift_path) as stream:
        renamed = re.sub(r"\btemplate_(\d+)\b", r"shift_template_\1", stream.read())
    with open(out_path, "w") as stream:
        stream.write(renamed)
    shift = library(parse(out_path), shift_path)

    def template(item):
        return isinstance(item, Group) and item.head.split("(")[0].strip().endswith("_template")

    templates = [group for group in shift.items if template(group)]
    last = max(index for index, item in enumerate(func.items) if template(item))
    func.items[last + 1:last + 1] = templates

    func_cells, shift_cells = func.groups("cell"), shift.groups("cell")
    if len(func_cells) != 1 or len(shift_cells) != 1:
        sys.exit("merge_views: each view must hold one cell")
    func_pins, shift_pins = pins(func_cells[0]), pins(shift_cells[0])
    if set(func_pins) != set(shift_pins):
        sys.exit(f"merge_views: the views' pins differ: {sorted(set(func_pins) ^ set(shift_pins))}")

    added = 0
    for name, pin in shift_pins.items():
        target = func_pins[name]
        have = {attribute(item) for item in target.items if isinstance(item, str)}
        first_group = next((index for index, item in enumerate(target.items) if isinstance(item, Group)), len(target.items))
        extra = [item for item in pin.items if isinstance(item, str) and attribute(item) and attribute(item) not in have]
        target.items[first_group:first_group] = extra
        timed = {key(group) for group in target.groups("timing(")}
        for group in pin.groups("timing("):
            if key(group) not in timed:
                target.items.append(group)
                added += 1

    header = []
    with open(func_path) as stream:
        for line in stream:
            if line.lstrip().startswith("library"):
                break
            header.append(line.rstrip("\n"))
    with open(out_path, "w") as stream:
        stream.write("\n".join(header + ["/* merged by flow/channel/merge_views.py from the functional and shift views */"]
                               + func.lines(0)) + "\n")
    print(f"merge_views: {added} shift-mode timing groups added to {func_path}, written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
