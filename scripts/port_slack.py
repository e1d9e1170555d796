"""Worst port-to-register slack of each port group, from a sign-off run.

Reads the endpoint tables (sta.tsv) that signoff writes for each mode and
corner under build/signoff/NAME/timing/MODE/CORNER, and prints, for each
group of ports of the integration notes, the worst setup slack at SS and the
worst hold slack at FF of the paths that start at an input of the group or
end at an output of it. Sign-off lists the worst path of each endpoint, so
an input's figure is that of the endpoints whose worst path starts at it.

    python3 scripts/port_slack.py build/signoff/bbe

It fails on a missing table, a table without slack rows, a slack row that it
cannot read, or a group that no row reaches.
"""

import re
import sys
from pathlib import Path

# Group name and the pattern of its ports, in the order of the notes
GROUPS = [
    ("trap_data", r"trap_data\[\d+\]"),
    ("trap_valid", r"trap_valid"),
    ("trap_ready", r"trap_ready"),
    ("cov_ready", r"cov_ready"),
    ("cov_valid, cov_data, cov_last", r"cov_valid|cov_data\[\d+\]|cov_last"),
    ("cfg_ inputs", r"cfg_req|cfg_write|cfg_addr\[\d+\]|cfg_wdata\[\d+\]"),
    ("cfg_ack, cfg_rdata", r"cfg_ack|cfg_rdata\[\d+\]"),
    ("scan_in, scan_out", r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en"),
    ("rst_core_n, rst_cfg_n", r"rst_core_n|rst_cfg_n"),
]


def read_rows(table):
    """The slack rows of one table as (kind, slack in ps, endpoint, startpoint)."""
    if not table.is_file():
        raise SystemExit(f"FAIL port slack: {table} is missing")
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise SystemExit(f"FAIL port slack: {table}:{number} is not a slack row of 7 fields")
        try:
            slack_ps = float(fields[4]) * 1000.0
        except ValueError:
            raise SystemExit(f"FAIL port slack: {table}:{number} has no slack figure")
        rows.append((fields[2], slack_ps, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"FAIL port slack: {table} has no slack row")
    return rows


def worst(rows, kinds, pattern):
    """Worst slack of the rows of the given kinds that start or end at a port of the pattern."""
    port = re.compile(rf"^(?:{pattern})$")
    found = [slack for kind, slack, end, start in rows
             if kind in kinds and (port.match(start) or port.match(end))]
    return min(found) if found else None


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: port_slack.py build/signoff/NAME")
    timing = Path(sys.argv[1]) / "timing"
    tables = {(mode, corner): read_rows(timing / mode / corner / "sta.tsv")
              for mode in ("func", "shift") for corner in ("SS", "FF")}
    setup_kinds = {"setup", "output setup"}
    hold_kinds = {"hold", "output hold"}
    print(f"{'ports':32} {'func setup SS':>14} {'func hold FF':>14} {'shift setup SS':>15} {'shift hold FF':>14}")
    failed = False
    for name, pattern in GROUPS:
        figures = [worst(tables["func", "SS"], setup_kinds, pattern),
                   worst(tables["func", "FF"], hold_kinds, pattern),
                   worst(tables["shift", "SS"], setup_kinds, pattern),
                   worst(tables["shift", "FF"], hold_kinds, pattern)]
        if all(figure is None for figure in figures):
            print(f"FAIL port slack: no path reaches {name}")
            failed = True
            continue
        cells = ["-" if figure is None else f"{figure:+.1f} ps" for figure in figures]
        print(f"{name:32} {cells[0]:>14} {cells[1]:>14} {cells[2]:>15} {cells[3]:>14}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
