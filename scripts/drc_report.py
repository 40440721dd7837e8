# Reader of the detailed router's marker report
#
# Every marker is a type line, a sources line and a box line. Any other
# line is an error, so that a changed format is never read as no markers.

import re

type_line = re.compile(r"^violation type: (\S.*)$")
sources_line = re.compile(r"^\s+srcs:(.*)$")
box_line = re.compile(r"^\s+bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)$")


class ReportError(Exception):
    pass


def read_markers(report):
    """Return the markers of a report as dicts of rule, sources, box and layer."""
    markers = []
    current = None
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = type_line.match(line)
            if match and current is None:
                current = {"rule": match.group(1), "sources": []}
                continue
            match = sources_line.match(line)
            if match and current is not None:
                current["sources"] = match.group(1).split()
                continue
            match = box_line.match(line)
            if match and current is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                current["box"] = (x0, y0, x1, y1)
                current["layer"] = match.group(5)
                markers.append(current)
                current = None
                continue
            raise ReportError(f"line {number} of {report} not understood: {line!r}")
    if current is not None:
        raise ReportError(f"{report} ends inside a marker")
    return markers
