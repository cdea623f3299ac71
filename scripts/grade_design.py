#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json.

design_GRADE.json (for example design_900.json) is generated: it equals
design.json but for the clk period, which comes from the grade table in
constraints/grade.sdc, and the functional constraints, which are the
grade's constraints/func_GRADE.sdc. Run from the repository root:

    python3 scripts/grade_design.py 900          write design_900.json
    python3 scripts/grade_design.py 900 --check  fail if it differs
"""
import json
import re
import sys


def grade_period_ps(grade):
    text = open("constraints/grade.sdc").read()
    table = re.search(r"^set ofmt_grades \{\n(.*?)^\}", text, re.S | re.M)
    if not table:
        sys.exit("grade_design: FAIL, no grade table in constraints/grade.sdc")
    for line in table.group(1).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == grade:
            return int(fields[1])
    sys.exit(f"grade_design: FAIL, grade {grade} is not in constraints/grade.sdc")


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [a for a in args if a != "--check"]
    if len(args) != 1 or args[0] == "800":
        sys.exit("usage: grade_design.py GRADE [--check] (GRADE other than 800)")
    grade = args[0]
    design = json.load(open("design.json"))
    clocks = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: FAIL, design.json has no single clk clock")
    period_ns = grade_period_ps(grade) / 1000.0
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    sdc = f"constraints/func_{grade}.sdc"
    design["flow"]["sdc"] = [sdc if s == "constraints/func.sdc" else s for s in design["flow"]["sdc"]]
    if sdc not in design["flow"]["sdc"]:
        sys.exit("grade_design: FAIL, design.json's flow does not read constraints/func.sdc")
    text = json.dumps(design, indent=2) + "\n"
    out = f"design_{grade}.json"
    if check:
        try:
            old = open(out).read()
        except OSError:
            old = None
        if old != text:
            sys.exit(f"grade_design: FAIL, {out} differs from what scripts/grade_design.py writes")
        print(f"grade_design: PASS, {out} is up to date")
        return
    open(out, "w").write(text)
    print(f"grade_design: wrote {out}")


if __name__ == "__main__":
    main()
