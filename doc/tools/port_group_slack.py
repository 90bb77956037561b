#!/usr/bin/env python3
"""Worst sign-off slack of each station port group, for the budget table.

Reads the slack rows of sign-off's own timing tables
(TIMING_DIR/MODE/CORNER/sta.tsv, columns: slack, clock, kind, -, slack in ns,
endpoint, startpoint) and prints, for each mode and corner, the worst slack
of each kind in each port group. With --top the table is the fabric's, and a
group is matched on the station pins (u_station_*/PIN) rather than on ports.
The station port budget table in doc/specification.rst was filled from this
script's output; it writes no file.

usage: port_group_slack.py [--top] build/signoff/LEVEL/timing
"""
import collections
import re
import sys

GROUPS = [
    ("eng_in", r"^(eng_req_valid|eng_req_data|eng_rsp_ready)"),
    ("eng_out", r"^(eng_req_ready|eng_rsp_valid|eng_rsp_data|eng_wake)"),
    ("lane_in", r"^(eb_in|wb_in)"),
    ("lane_out", r"^(eb_out|wb_out)"),
    ("desc_in", r"^desc_in"),
    ("desc_out", r"^desc_out"),
    ("ctl_in", r"^(rst_n|scan_en|scan_in)"),
    ("scan_out", r"^scan_out"),
]


def match(group, pattern, end, start, top):
    if not top:
        if "/" not in end and re.match(pattern, end):
            return end
        if start and "/" not in start and re.match(pattern, start):
            return start
        return None
    inside = re.match(r"^u_station_\w+/(.*)$", end)
    if inside and group.endswith("_in") and re.match(pattern, inside.group(1)):
        return end
    inside = re.match(r"^u_station_\w+/(.*)$", start)
    if inside and group.endswith("_out") and re.match(pattern, inside.group(1)):
        return start + " -> " + end
    return None


def main():
    args = sys.argv[1:]
    top = "--top" in args
    args = [a for a in args if a != "--top"]
    if len(args) != 1:
        sys.exit(__doc__)
    root = args[0]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            rows = 0
            worst = collections.defaultdict(dict)
            with open(f"{root}/{mode}/{corner}/sta.tsv") as handle:
                for line in handle:
                    if not line.startswith("slack\t"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 6:
                        sys.exit(f"{mode}/{corner}: unparsed slack row: {line.strip()}")
                    rows += 1
                    kind, slack, end = fields[2], float(fields[4]), fields[5]
                    start = fields[6] if len(fields) > 6 else ""
                    for group, pattern in GROUPS:
                        name = match(group, pattern, end, start, top)
                        if name and (kind not in worst[group] or slack < worst[group][kind][0]):
                            worst[group][kind] = (slack, name)
            if rows == 0:
                sys.exit(f"{mode}/{corner}: no slack rows")
            for group, _ in GROUPS:
                figures = " | ".join(f"{kind}={value[0] * 1000:.1f} ({value[1]})"
                                     for kind, value in sorted(worst[group].items()))
                print(mode, corner, group, figures or "no path")


if __name__ == "__main__":
    main()
