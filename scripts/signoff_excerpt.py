#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a short excerpt of a sign-off run's report.json.")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--label", required=True, help="what the run was, for the excerpt's heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    lines = [f"# Excerpt of the sign-off report of {report.get('name', '?')}: {args.label}",
             "# Written by scripts/signoff_excerpt.py from the run's report.json; do not edit.",
             f"version {report.get('version', '?')}, verdict {verdict}", ""]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{check.get('status', '?').upper():5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", None):
                lines.append(f"      {item.get('status')} {item.get('name')}: {item.get('text', '')}")
        # A check that had nothing to judge gives its reason, so that it cannot be taken for a skipped one.
        if check.get("status") == "n/a":
            notes = check.get("notes") or []
            if not notes:
                print(f"signoff_excerpt: {name} is N/A without a reason in {args.report}", file=sys.stderr)
                return 1
            for note in notes:
                lines.append(f"      reason: {note}")
    lines.append("")
    figures = []
    for name, check in checks.items():
        for figure, entry in check.get("figures", {}).items():
            value = entry.get("value") if isinstance(entry, dict) else entry
            figures.append(f"{figure}={value:.6g}" if isinstance(value, float) else f"{figure}={value}")
    lines.append("figures: " + " ".join(figures))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
