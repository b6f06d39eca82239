"""The simulator's own reports that the project's checks read."""

import re

# One line for each annotated SDF
SDF_SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<type_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, "
    r"(?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+);.*"
    r"coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<none>\d+) not, (?P<default_rows>\d+) path rows at default\)",
    re.M)

# Lines that speak of an SDF at all, so that a changed summary is seen rather than missed
SDF_LINES = re.compile(r"^.*(\[sdf\]|\bsdf\b|\.sdf\b).*$", re.M | re.I)


def sdf_summaries(text):
    """Each SDF summary of a log as a dict of its counts (integers) and its file, corner and scope."""
    found = []
    for match in SDF_SUMMARY.finditer(text):
        fields = match.groupdict()
        found.append({key: value if key in ("file", "corner", "scope") else int(value)
                      for key, value in fields.items()})
    return found


def sdf_lines(text):
    """The log's lines about SDF, for the check's report."""
    return [match.group(0) for match in SDF_LINES.finditer(text)]
