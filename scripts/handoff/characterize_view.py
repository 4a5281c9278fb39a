#!/usr/bin/env python3
"""Hand-off timing views of one level at one corner, from write_timing_model's view and the level's own
arrivals (scripts/handoff/characterize.tcl).

usage: characterize_view.py VIEW TABLE MAX_VIEW MIN_VIEW

Every clock-to-output arc of VIEW gets, at each load of its tables, the routed level's arrival and
transition at that output with that load: the latest ones in MAX_VIEW and the earliest ones in MIN_VIEW,
whose library is named after VIEW's with '_min' added. Output pins get a capacitance of 0, since STA adds
an output's own capacitance to the load that its tables are read at, and the tables already hold the
level's wire to the pin. Input pins, setup and hold arcs and the clock tree paths stay as VIEW has them.
"""
import math
import re
import sys

EDGES = {
    "max": {"cell_rise": 0, "cell_fall": 1, "rise_transition": 4, "fall_transition": 5},
    "min": {"cell_rise": 2, "cell_fall": 3, "rise_transition": 6, "fall_transition": 7},
}


def read_table(path):
    """{port: {load: [8 figures]}} from characterize.tcl's table."""
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10:
                sys.exit(f"{path}:{number}: {len(fields)} fields, not 10")
            load, port = fields[0], fields[1]
            figures.setdefault(port, {})[float(load)] = fields[2:]
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def table_values(figures, port, loads, column):
    values = []
    for load in loads:
        row = figures.get(port, {}).get(load)
        if row is None:
            sys.exit(f"no figures for output {port} at {load} fF")
        value = float(row[column])
        if not math.isfinite(value) or abs(value) > 1e6:
            sys.exit(f"output {port} has no finite figure {column} at {load} fF")
        values.append(f"{value:.5f}")
    return ",".join(values)


def characterize(text, figures, kind):
    """VIEW's text with the clock-to-output arcs of every output from the figures of one kind."""
    done = set()

    def pin(match):
        name, body = match.group(1), match.group(2)
        if "direction : output;" not in body or "timing_type : rising_edge;" not in body:
            return match.group(0)
        if name not in figures:
            sys.exit(f"output {name} has a clock-to-output arc and no figures")
        body, count = re.subn(r"(\n\s*capacitance : )[-\d.eE+]+;", r"\g<1>0.0000;", body, count=1)
        if count != 1:
            sys.exit(f"output {name} has no capacitance")

        def table(table_match):
            group, index = table_match.group(1), table_match.group(3)
            loads = [float(value) for value in index.split(",")]
            values = table_values(figures, name, loads, EDGES[kind][group])
            return table_match.group(0)[: table_match.start(4) - table_match.start(0)] + values + '")'

        body, count = re.subn(
            r"(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)",
            table, body)
        if count != 4:
            sys.exit(f"output {name}: {count} clock-to-output tables, not 4")
        done.add(name)
        return f'pin("{name}") {{{body}'

    text = re.sub(r'pin\("([^"]+)"\) \{(.*?\n    \})', pin, text, flags=re.S)
    arcs = len(re.findall(r"timing_type : rising_edge;", text))
    if len(done) != arcs:
        sys.exit(f"{len(done)} outputs characterized, {arcs} clock-to-output arcs")
    return text, len(done)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    view, table, max_view, min_view = sys.argv[1:]
    text = open(view).read()
    figures = read_table(table)
    match = re.search(r"^library \((\w+)\) \{", text, flags=re.M)
    if not match:
        sys.exit(f"{view}: no library")
    library = match.group(1)
    for kind, path in (("max", max_view), ("min", min_view)):
        out, outputs = characterize(text, figures, kind)
        name = library if kind == "max" else f"{library}_min"
        edges = "latest" if kind == "max" else "earliest"
        out = out.replace(match.group(0), f"library ({name}) {{", 1)
        note = (f"written by scripts/handoff/characterize_view.py: clock-to-output arcs with the routed level's "
                f"{edges} arrivals at each load, nominal (no on-chip-variation derate)")
        out, comments = re.subn(r'(\n\s*comment\s*: )"[^"]*";', lambda comment: f'{comment.group(1)}"{note}";', out, count=1)
        if comments != 1:
            sys.exit(f"{view}: no comment attribute")
        with open(path, "w") as file:
            file.write(out)
        print(f"characterize_view: {path}: library {name}, {outputs} outputs with their {edges} arrivals")


main()
