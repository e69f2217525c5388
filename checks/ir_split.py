# Static IR split between the levels

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


def share_of(limits_file):
    with open(limits_file, "rb") as stream:
        limits = tomllib.load(stream)
    return float(limits["limits"]["ir_drop_pct"])


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read a level's drop from its sign-off report
# The worst drop is the figure ir_drop_pct; each rail's drop is the number
# that opens the text of the IR check's item drop/RAIL.
def read_level(name, report_file, root):
    problems = []
    if not report_file.is_file():
        return None, [f"{name}: no sign-off report at {report_file}"]
    with open(report_file) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        reason = "listed as not run" if "ir" in report.get("not_run", []) else "absent"
        return None, [f"{name}: the report's IR check is {reason} ({report_file})"]
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        return None, [f"{name}: the report's IR check has no ir_drop_pct figure"]
    rails = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and number:
            rails[match.group(1)] = float(number.group(1))
    for path, digest in report.get("inputs", {}).items():
        current = root / path
        if path.endswith(".def") and current.is_file() and file_hash(current) != digest:
            problems.append(f"{name}: the report was run on another {path} than the one in the build")
    level = {
        "status": ir.get("status", "unknown"),
        "worst": float(figure),
        "rails": rails,
        "verdict": report.get("verdict", "unknown"),
    }
    return level, problems


def main():
    parser = argparse.ArgumentParser(description="IR split between slice and top")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--slice-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--slice-limits", type=Path, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--total", type=float, required=True)
    options = parser.parse_args()

    checks = 0
    failures = 0

    def check(passed, message):
        nonlocal checks, failures
        checks += 1
        print(f"  {'ok  ' if passed else 'FAIL'}  {message}")
        if not passed:
            failures += 1

    shares = {"slice": share_of(options.slice_limits), "top": share_of(options.top_limits)}
    print(f"ir-split: shares slice {shares['slice']}%, top {shares['top']}%, per rail at most {options.total}%")
    check(shares["slice"] + shares["top"] <= options.total,
          f"shares add up to {shares['slice'] + shares['top']:.2f}%, at most {options.total}%")

    levels = {}
    for name, report_file in (("slice", options.slice_report), ("top", options.top_report)):
        print(f"ir-split: {name} from {report_file}")
        level, problems = read_level(name, report_file, options.root)
        for problem in problems:
            check(False, problem)
        if level is None:
            continue
        rails = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(level["rails"].items()))
        print(f"        IR check {level['status']}, worst {level['worst']:.3f}%"
              f"{', ' + rails if rails else ', no drop per rail'}, report verdict {level['verdict']}")
        check(level["worst"] <= shares[name],
              f"{name} drop {level['worst']:.3f}%, within its share of {shares[name]}%")
        levels[name] = level

    # Add the drops rail by rail
    # A level that gives no drop per rail counts with its worst drop on each.
    if len(levels) == 2:
        rails = sorted(set(levels["slice"]["rails"]) | set(levels["top"]["rails"])) or ["worst"]
        for rail in rails:
            parts = [levels[name]["rails"].get(rail, levels[name]["worst"]) for name in ("slice", "top")]
            check(sum(parts) <= options.total,
                  f"{rail}: slice {parts[0]:.3f}% + top {parts[1]:.3f}% = {sum(parts):.3f}%, at most {options.total}%")
    else:
        check(False, "the sum needs the figures of both levels")

    if failures == 0:
        print(f"ir-split: PASS ({checks} checks)")
        return 0
    print(f"ir-split: FAIL ({failures} of {checks} checks)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
