"""Readers for the hold reports, which stop the calling script on a bad input."""
import json
import os
import sys

ps = 1e12
target = 10.0
# Hold buffer delay at each scene, to find the scene that needs more buffers
buffer_delay = {"ff": 12.0, "ss": 23.0}

check_keys = ("startpoint", "endpoint", "source_clock", "target_clock", "source_path", "data_arrival_time",
              "required_time", "slack")
point_keys = ("instance", "cell", "pin", "arrival")


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        fail(f"{path} is empty")
    return text


def load_checks(path):
    """Path checks of one report_checks -format json file."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not a complete JSON report ({error})")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not checks:
        fail(f"{path} holds no path checks")
    for index, check in enumerate(checks):
        missing = [key for key in check_keys if key not in check]
        points = check.get("source_path", []) + check.get("source_clock_path", []) + check.get("target_clock_path", [])
        if not check.get("source_path"):
            missing.append("source_path points")
        for point in points:
            missing += [f"{key} of a point" for key in point_keys if key not in point]
        if missing:
            fail(f"{path}: check {index} ({check.get('endpoint', 'no endpoint')}) lacks {', '.join(sorted(set(missing)))}")
    return checks


def load_table(path, columns):
    """Rows of a tab-separated file with a header, as dicts."""
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path} is truncated (no newline at its end)")
    lines = text.rstrip("\n").split("\n")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    if len(lines) < 2:
        fail(f"{path} has no rows")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(row, field, path):
    try:
        return float(row[field])
    except ValueError:
        fail(f"{path}: {field} of {row.get('end', '?')} is not a number ({row[field]!r})")


def release_timing(prefix):
    """Timing of release 1.1 at each endpoint and scene, any hold buffers on its data path taken out."""
    timing = {}
    for scene in ("ff", "ss"):
        for check in load_checks(f"{prefix}.hold_{scene}.json"):
            source = check["source_path"]
            launch_points = check.get("source_clock_path", [])
            capture_points = check.get("target_clock_path", [])
            launch = (launch_points[-1] if launch_points else source[0])["arrival"] * ps
            capture = capture_points[-1]["arrival"] * ps if capture_points else 0.0
            crpr = check.get("crpr", 0.0) * ps
            # Each hold buffer from its input to the pin after its output
            removed = 0.0
            for index, point in enumerate(source):
                if point["instance"].startswith("hold") and point["pin"].endswith("/A"):
                    following = source[min(index + 2, len(source) - 1)]
                    removed += (following["arrival"] - point["arrival"]) * ps
            data = check["data_arrival_time"] * ps - launch - removed
            timing.setdefault(check["endpoint"].replace("\\", ""), {})[scene] = dict(
                slack=check["slack"] * ps - removed, data=data, skew=capture + crpr - launch, removed=removed,
                start=check["startpoint"].replace("\\", ""))
    return timing
