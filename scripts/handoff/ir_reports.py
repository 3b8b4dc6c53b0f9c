#!/usr/bin/env python3
"""IR-drop reports of a sign-off run"""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import shutil
import sys


def fail(message):
    print(f"handoff: ir: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path)
parser.add_argument("level")
parser.add_argument("odb", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

# Read the run's report
report_path = args.run / "report.json"
if not report_path.is_file():
    fail(f"no sign-off run at {args.run} (no report.json)")
try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path}: {error}")
if report.get("top") != args.level:
    fail(f"{args.run} is a run of {report.get('top')}, not {args.level}")
checks = report.get("checks", {})
ir = checks.get("ir")
if not ir or not ir.get("items"):
    fail(f"{args.run} has no ir check with items")
items = {item["name"]: item for item in ir["items"]}
for rail in ("VDD", "VSS"):
    if f"drop/{rail}" not in items:
        fail(f"{args.run} has no drop/{rail} item")
    log = args.run / "ir" / f"{rail}.log"
    if not log.is_file() or "Worstcase IR drop" not in log.read_text():
        fail(f"no IR report {log}")

# Check that the run judged the database handed off
digest = sha256(args.odb)
judged = [path for path in report.get("inputs", {}) if path.endswith("/6_final.odb") and f"/{args.level}/" in path]
if not judged:
    fail(f"{args.run} lists no 6_final.odb of {args.level} among its inputs")
if report["inputs"][judged[0]] != digest:
    fail(f"{args.run} judged another {judged[0]} (sha256 {report['inputs'][judged[0]][:16]}), "
         f"not {args.odb} (sha256 {digest[:16]})")

# Check that the rows count with their own power at the top
notes = checks.get("power", {}).get("notes", [])
if args.level == "sps_top":
    if not any(re.search(r"each sps_row counts with the .* of its own run", note) for note in notes):
        fail(f"{args.run} does not count the rows with their own power: {notes}")

# Copy the reports and summarize the check
args.out.mkdir(parents=True, exist_ok=True)
for rail in ("VDD", "VSS"):
    shutil.copyfile(args.run / "ir" / f"{rail}.log", args.out / f"{rail}.log")
date = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
lines = [
    f"IR drop of {args.level} from the sign-off run {args.run}",
    f"Run report   {report_path}, {date:%Y-%m-%d %H:%M} UTC, verdict {report.get('verdict')}",
    f"Database     {judged[0]}, sha256 {digest[:16]}",
    f"Check ir     {ir.get('status')}",
]
for name in ("drop/VDD", "drop/VSS"):
    lines.append(f"  {name:9} {items[name]['status']:5} {items[name]['text']}")
for note in ir.get("notes", []):
    lines.append(f"  note: {note}")
power = checks.get("power", {})
total = next((item for item in power.get("items", []) if item["name"] == "total"), None)
if total:
    lines.append(f"Check power  {power.get('status')}, {total['text']}")
for note in notes:
    lines.append(f"  note: {note}")
(args.out / "ir.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: ir: {args.level} from {args.run}: " + ", ".join(f"{name} {items[name]['text'].split(' (')[0]}" for name in ("drop/VDD", "drop/VSS")))
