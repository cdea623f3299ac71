#!/usr/bin/env python3
# ============================================================================
# release_table.py : before-and-after table of two builds for a run record
# ============================================================================
"""Usage: release_table.py BEFORE_CENSUS.tsv BEFORE_REPORT.json AFTER_CENSUS.tsv AFTER_REPORT.json

The census tables are those of make hold-census and the reports sign-off's
report.json. The table is printed as reStructuredText."""

import json
import sys


def census(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"release_table: FAIL, {path} line {number} not parsed")
            figures[fields[0]] = fields[1]
    return figures


def report(path):
    with open(path) as stream:
        return json.load(stream)["figures"]


ROWS = [
    ("Hold buffers", "census", "hold_buffers", "{:,.0f}"),
    ("Hold buffer area (um2)", "census", "hold_buffer_area_um2", "{:,.1f}"),
    ("From the tree, mode func", "census", "hold_buffers_stage_tree", "{:,.0f}"),
    ("From the tree, mode shift", "census", "hold_buffers_stage_shift", "{:,.0f}"),
    ("From global routing", "census", "hold_buffers_stage_global_route", "{:,.0f}"),
    ("From the routed layout", "census", "hold_buffers_stage_route", "{:,.0f}"),
    ("Ending on SI only", "census", "end_si_only", "{:,.0f}"),
    ("Ending on SI and logic", "census", "end_si_mixed", "{:,.0f}"),
    ("Ending on D of a scan flop", "census", "end_d", "{:,.0f}"),
    ("Ending on other logic", "census", "end_logic", "{:,.0f}"),
    ("Ending on macro pins", "census", "end_macro", "{:,.0f}"),
    ("Scan hops within one leaf", "census", "hops_same", "{:,.0f}"),
    ("Scan hops between sibling leaves", "census", "hops_sibling", "{:,.0f}"),
    ("Scan hops between branches", "census", "hops_other", "{:,.0f}"),
    ("Scan and tester input delay cells", "census", ("delay_cells_scan_in_delay", "delay_cells_tester_in_delay"), "{:,.0f}"),
    ("Placed cells", "report", "placed_cells", "{:,.0f}"),
    ("Cell area (um2)", "report", "cell_area_um2", "{:,.1f}"),
    ("Setup, func, SS (ps)", "report", "setup_slack_func_SS_ns", "ps"),
    ("Setup, shift, SS (ps)", "report", "setup_slack_shift_SS_ns", "ps"),
    ("Hold, func, SS (ps)", "report", "hold_slack_func_SS_ns", "ps"),
    ("Hold, func, TT (ps)", "report", "hold_slack_func_TT_ns", "ps"),
    ("Hold, func, FF (ps)", "report", "hold_slack_func_FF_ns", "ps"),
    ("Hold, shift, SS (ps)", "report", "hold_slack_shift_SS_ns", "ps"),
    ("Hold, shift, TT (ps)", "report", "hold_slack_shift_TT_ns", "ps"),
    ("Hold, shift, FF (ps)", "report", "hold_slack_shift_FF_ns", "ps"),
    ("Power (mW)", "report", "power_mw", "{:.2f}"),
    ("Macros (mW)", "report", "macro_power_mw", "{:.2f}"),
    ("Clock (mW)", "report", "clock_power_mw", "{:.2f}"),
    ("Sequential (mW)", "report", "sequential_power_mw", "{:.2f}"),
    ("Combinational (mW)", "report", "combinational_power_mw", "{:.2f}"),
    ("Leakage (mW)", "report", "leakage_power_mw", "{:.2f}"),
]


def value(sources, kind, key, form):
    figures = sources[kind]
    keys = key if isinstance(key, tuple) else (key,)
    for name in keys:
        if name not in figures:
            sys.exit(f"release_table: FAIL, no figure {name}")
    number = sum(float(figures[name]) for name in keys)
    if form == "ps":
        return f"{number * 1000:+.1f}"
    return form.format(number)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before = {"census": census(sys.argv[1]), "report": report(sys.argv[2])}
    after = {"census": census(sys.argv[3]), "report": report(sys.argv[4])}
    rows = [(label, value(before, kind, key, form), value(after, kind, key, form))
            for label, kind, key, form in ROWS]
    widths = [max(len(row[column]) for row in rows + [("Figure", "Before", "After")]) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(("Figure", "Before", "After"), widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
