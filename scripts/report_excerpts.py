# ==============================================================================
# report_excerpts.py           Short excerpts of a pass's reports, for runs/
# ==============================================================================
# Run from the project's root after `make signoff`:
#   python3 scripts/report_excerpts.py OUT.txt
# It reads the sign-off report (build/signoff/full/report.json), the worst
# paths of sign-off's timing reports and the flow's global-route report, and
# writes the verdict, every check's status and failing items, the DRC and
# LVS items, the path of least slack in the setup report of aged and the
# hold report of shift at ss (each report also holds the recovery or
# removal paths), and the global-route congestion table. A missing input stops it with an error.

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF = os.path.join(ROOT, "build", "signoff", "full")
FLOW_REPORTS = os.path.join(ROOT, "build", "flow", "reports", "sky130hd", "sawatch_dpu", "base")
FLOW_LOGS = os.path.join(ROOT, "build", "flow", "logs", "sky130hd", "sawatch_dpu", "base")


def fail(message):
    sys.exit("report_excerpts: " + message)


def read(path):
    if not os.path.exists(path):
        fail("missing " + os.path.relpath(path, ROOT))
    with open(path) as handle:
        return handle.read()


def worst_path(path, lines=60):
    """The path of least slack in an OpenSTA report, from its Startpoint
    line to its slack line."""
    text = read(path)
    paths = []
    for chunk in text.split("Startpoint:")[1:]:
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
        if not found:
            fail("a path without a slack line in " + os.path.relpath(path, ROOT))
        end = chunk.find("\n", found.end())
        paths.append((float(found.group(1)), "Startpoint:" + chunk[:end if end >= 0 else len(chunk)]))
    if not paths:
        fail("no path in " + os.path.relpath(path, ROOT))
    block = min(paths, key=lambda entry: entry[0])[1].splitlines()
    if len(block) > lines:
        block = block[:8] + ["    ... %d lines left out ..." % (len(block) - lines + 8)] + block[-(lines - 8):]
    return "\n".join(block)


def congestion():
    log = read(os.path.join(FLOW_LOGS, "5_1_grt.log"))
    found = re.findall(r"(\[INFO GRT-0096\] Final congestion report:\n(?:.*\n){1,14})", log)
    if not found:
        fail("no final congestion report in 5_1_grt.log")
    return found[-1].rstrip()


def main():
    if len(sys.argv) != 2:
        fail("usage: report_excerpts.py OUT.txt")
    report = json.loads(read(os.path.join(SIGNOFF, "report.json")))
    out = []
    out.append("Excerpts of the sign-off run and the flow reports, written by scripts/report_excerpts.py")
    out.append("")
    out.append("Verdict: %s" % report.get("verdict"))
    out.append("")
    out.append("Checks")
    for name, check in report["checks"].items():
        out.append("  %-12s %-5s %s" % (name, check.get("status"), "%.0f s" % check["seconds"] if "seconds" in check else ""))
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                out.append("      %s %s: %s" % (item.get("status"), item.get("name"), item.get("text", "")[:300]))
    for name in ("drc", "lvs"):
        out.append("")
        out.append("%s items" % name.upper())
        for item in report["checks"][name].get("items", []):
            out.append("  %s %s: %s" % (item.get("status"), item.get("name"), item.get("text", "")))
    out.append("")
    out.append("Worst setup path, aged, ss_100C_1v60 (build/signoff/full/timing/aged/ss_100C_1v60/setup.rpt)")
    out.append(worst_path(os.path.join(SIGNOFF, "timing", "aged", "ss_100C_1v60", "setup.rpt")))
    out.append("")
    out.append("Worst hold path, shift, ss_100C_1v60 (build/signoff/full/timing/shift/ss_100C_1v60/hold.rpt)")
    out.append(worst_path(os.path.join(SIGNOFF, "timing", "shift", "ss_100C_1v60", "hold.rpt")))
    out.append("")
    out.append("Global route congestion (build/flow/logs/.../5_1_grt.log)")
    out.append(congestion())
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("report_excerpts: wrote " + sys.argv[1])


if __name__ == "__main__":
    main()
