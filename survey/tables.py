import csv
import math
import statistics
from pathlib import Path


class SurveyError(Exception):
    pass


def read_table(path, columns):
    """Rows of a tab-separated file with a header line, after any '#' lines."""
    path = Path(path)
    if not path.is_file():
        raise SurveyError(f"{path} does not exist")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not lines or any(column not in (rows[0] if rows else lines[0].split("\t")) for column in columns):
        raise SurveyError(f"{path}: header lacks one of {', '.join(columns)}")
    if not rows:
        raise SurveyError(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(row[column] is None for column in columns):
            raise SurveyError(f"{path} row {number}: wrong number of fields")
    return rows


def number(text, path, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise SurveyError(f"{path}: can't read {what} '{text}'") from None
    if math.isnan(value):
        raise SurveyError(f"{path}: {what} is not a number")
    return value


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        raise SurveyError("percentile of no values")
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    return {
        "count": len(values),
        "mean": statistics.fmean(values),
        "stdev": statistics.stdev(values) if len(values) > 1 else 0.0,
        "min": min(values),
        "p10": percentile(values, 0.10),
        "p50": percentile(values, 0.50),
        "p90": percentile(values, 0.90),
        "p99": percentile(values, 0.99),
        "max": max(values),
    }


def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signoff_slacks(path, side):
    """Endpoint slack in ps from a sign-off timing table (sta.tsv), for 'max' or 'min'."""
    path = Path(path)
    if not path.is_file():
        raise SurveyError(f"{path} does not exist")
    slacks = {}
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SurveyError(f"{path} line {number_}: can't parse slack line")
            slack = number(fields[4], path, "slack") * 1000.0
            pin = fields[5]
            if pin not in slacks or slack < slacks[pin][0]:
                slacks[pin] = (slack, fields[6])
    if not slacks:
        raise SurveyError(f"{path}: no {side} slack lines")
    return slacks


def signoff_sink_clocks(path):
    """Clock of each register clock pin from a sign-off timing table's sink lines."""
    clocks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise SurveyError(f"{path}: can't parse sink line '{line.strip()[:80]}'")
                clocks[fields[2]] = fields[1]
    if not clocks:
        raise SurveyError(f"{path}: no sink lines")
    return clocks
