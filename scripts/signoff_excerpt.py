#!/usr/bin/env python3
# Sign-off report excerpts
import json
import re
import sys
from pathlib import Path

USAGE = "usage: signoff_excerpt.py SIGNOFF_DIR OUT_DIR RUN_NAME"


def worst_path(report):
    """Return the path block of a timing report with the least slack."""
    text = report.read_text()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not blocks:
        sys.exit(f"signoff_excerpt: no path in {report}")
    best, best_slack = None, None
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit(f"signoff_excerpt: a path without slack in {report}")
        slack = float(match.group(1))
        if best_slack is None or slack < best_slack:
            best, best_slack = block, slack
    return best.rstrip() + "\n"


def main(argv):
    if len(argv) != 3:
        sys.exit(USAGE)
    source, target, run = Path(argv[0]), Path(argv[1]), argv[2]
    target.mkdir(parents=True, exist_ok=True)
    header = f"Excerpt of run {run}, written by scripts/signoff_excerpt.py from the sign-off command's reports\n\n"

    # Write the verdict, figures and every item
    report = json.loads((source / "report.json").read_text())
    lines = [header.rstrip(), "", f"verdict: {report['verdict']}", "", "figures:"]
    for name, value in sorted(report["figures"].items()):
        lines.append(f"  {name} = {value:.6g}" if isinstance(value, float) else f"  {name} = {value}")
    lines += ["", "checks:"]
    for name, check in report["checks"].items():
        if not isinstance(check, dict):
            lines.append(f"  {name}: {check}")
            continue
        lines.append(f"  {name}: {check.get('status')}")
        for item in check.get("items", []):
            lines.append(f"    {item.get('status')}  {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
    (target / "report.txt").write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {target / 'report.txt'}")

    # Write the worst setup and hold path of each corner
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for side in ("setup", "hold"):
                path = source / "timing" / mode / corner / f"{side}.rpt"
                if not path.is_file():
                    sys.exit(f"signoff_excerpt: {path} is missing")
                out = target / f"{side}_{mode}_{corner}.txt"
                out.write_text(header + worst_path(path))
    print(f"signoff_excerpt: worst paths in {target}")


if __name__ == "__main__":
    main(sys.argv[1:])
