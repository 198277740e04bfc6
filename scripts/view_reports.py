# ----------------------------------------------------------------------------
# view_reports.py    Reader of the hand-off views' timing reports
# ----------------------------------------------------------------------------

from pathlib import Path

COLUMNS = ("kind", "name", "side", "check", "value")


def number(text):
    return None if text == "none" else float(text)


def read_report(path, slack=True):
    """Slacks by interface and by port, clock arrivals, reference
    registers, the clock insertion of the bounded ports and their paths
    register by register in one timing report.
    A line that does not parse is an error, and so is a report without a
    slack row unless slack is False."""
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise ValueError(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    report = {"slack": {}, "credit": {}, "pin": {}, "insertion": {}, "reference": {}, "register": {},
              "bounded": {}, "port": {}, "path": {}, "group": {}, "arrival": {}, "slew": {}}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(COLUMNS) or words[0] not in report:
            raise ValueError(f"{path}: cannot read '{line}'")
        kind, name, side, check, value = words
        try:
            if kind in ("slack", "credit", "pin"):
                report[kind][(name, side, check)] = number(value)
            elif kind == "register":
                report["register"][name] = value
            elif kind == "bounded":
                report["bounded"].setdefault(name, {})[side] = (check, float(value))
            elif kind == "port":
                report["port"][(name, side)] = number(value)
            elif kind == "path":
                report["path"].setdefault((name, side), {})[check] = float(value)
            elif kind == "group":
                report["group"][name] = (side, check, int(value))
            elif kind in ("arrival", "slew"):
                report[kind][(name, side, check)] = float(value)
            else:
                report[kind].setdefault(name, {})[side] = float(value)
        except ValueError:
            raise ValueError(f"{path}: cannot read '{line}'")
    if slack and not report["slack"]:
        raise ValueError(f"{path} holds no slack")
    return report
