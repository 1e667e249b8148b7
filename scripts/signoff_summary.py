#!/usr/bin/env python3
"""Sign-off summary of hdmb: signoff_summary.py OUT_DIR [--level b0] [PENDING]"""

import json
import re
import sys
from pathlib import Path


def read(path):
    try:
        return path.read_text(errors="replace")
    except OSError:
        return None


def first(pattern, text, default=""):
    match = re.search(pattern, text, re.MULTILINE)
    return match.group(1).strip() if match else default


def first_failure(text):
    for line in text.splitlines():
        if line.startswith("FAIL"):
            return " ".join(line.split())
    return ""


# Figures by check
# Each returns whether the log shows the check's own pass line, and its key figure. A check passes only
# with exit status 0 and that line, so one that stopped early or printed nothing counts as failed.
def scan(text):
    passed = re.search(r"^scan shift passed on \d+ chains", text, re.MULTILINE) is not None
    lengths = [int(value) for value in re.findall(r"^PASS chain +\d+: (\d+) flops", text, re.MULTILINE)]
    figure = f"{len(lengths)} chains shifted through"
    if lengths:
        figure += f", {min(lengths)} to {max(lengths)} flops each"
    return passed, figure


def xreset(text):
    passed = first(r"^PASS (no control output .*)$", text)
    failures = len(re.findall(r"^FAIL ", text, re.MULTILINE))
    return bool(passed) and not failures, passed or f"{failures} failures"


def vt(text):
    share = re.search(r"^(?:PASS|FAIL) slvt_share (\d+) standard cells: .*SLVT \d+ \(([0-9.]+%)\), limit ([0-9.]+%)",
                      text, re.MULTILINE)
    figure = f"SLVT {share.group(2)} of {share.group(1)} cells, limit {share.group(3)}" if share else ""
    return re.search(r"^PASS slvt_share", text, re.MULTILINE) is not None, figure


def spares(text):
    missed = len(re.findall(r"^FAIL square", text, re.MULTILINE))
    squares = first(r"^spares: .* in (\d+) squares", text, "?")
    lowest = first(r"^spares: .*lowest share ([0-9.]+% in square \S+)", text)
    figure = f"{missed} of {squares} squares under 1.5%, lowest {lowest}" if lowest else ""
    return "spare-cell checks passed" in text, figure


def floorplan(text):
    utilization = first(r"^(?:PASS|FAIL) +utilization +([0-9.]+%)", text)
    die = first(r"^(?:PASS|FAIL) +outline +die (\S+ x \S+ um)", text)
    pins = first(r"^(?:PASS|FAIL) +pins +(\d+ north, \d+ west)", text)
    parts = [f"utilization {utilization}" if utilization else "", f"die {die}" if die else "",
             f"pins {pins}" if pins else ""]
    return "floorplan checks passed on" in text, ", ".join(part for part in parts if part)


def clocks(text):
    modes = {mode: first(rf"^clocks {mode}: (.*)$", text) for mode in ("func", "shift")}
    passed = all(line.startswith("PASS") for line in modes.values())
    states = ", ".join(f"{mode} {line.split()[0].rstrip(',') if line else 'missing'}" for mode, line in modes.items())
    core = first(r"at ss (core_clk [^;]*)", modes["func"])
    figure = f"{states}; at ss in func {core}" if core else states
    if "parasitics estimated" in text:
        figure += ", estimated parasitics"
    elif "parasitics read from the SPEF" in text:
        figure += ", SPEF parasitics"
    return passed, figure


def clocked(text):
    modes = {mode: re.search(rf"^clocked (PASS|FAIL) {mode}: (\d+) of (\d+) registers", text, re.MULTILINE)
             for mode in ("func", "shift")}
    passed = all(match and match.group(1) == "PASS" for match in modes.values())
    parts = []
    for mode, match in modes.items():
        if not match:
            parts.append(f"{mode} missing")
        elif match.group(1) == "PASS":
            parts.append(f"{mode} {match.group(2)} of {match.group(3)} registers clocked")
        else:
            parts.append(f"{mode} {match.group(2)} of {match.group(3)} registers without a clock")
    return passed, ", ".join(parts)


def macro_gaps(text):
    counts = re.search(r"^macro_gaps: (\d+) M4 end gaps under \d+ nm, (\d+) of them inside one of (\d+) macros, (\d+) elsewhere",
                       text, re.MULTILINE)
    figure = (f"{counts.group(4)} M4 end gaps under the rule outside the SRAM abstracts, {counts.group(2)} inside them"
              if counts else "")
    return re.search(r"^macro_gaps: PASS", text, re.MULTILINE) is not None, figure


def spare_count(text):
    counts = re.findall(r"^(change\d+): (\d+) spare cells \(\d+ listed\), at most \d+: (\S+)$", text, re.MULTILINE)
    passed = len(counts) == 2 and all(status == "ok" for _, _, status in counts)
    return passed, ", ".join(f"{change} {count} spares" for change, count, _ in counts)


def xor(text):
    frozen = re.findall(r"^(\S+ \d+/\d+) +FAIL +([0-9.]+) +(\d+)", text, re.MULTILINE)
    changed = len(re.findall(r"^\S+ \d+/\d+ +changed ", text, re.MULTILINE))
    if frozen:
        figure = ", ".join(f"{layer} differs by {area} um2 in {shapes} shapes" for layer, area, shapes in frozen)
    else:
        figure = f"no difference at or below M1, {changed} layers above it changed"
    return re.search(r"^layout_xor: no difference at or below M1$", text, re.MULTILINE) is not None, figure


CHECKS = {"scan": scan, "xreset": xreset, "vt": vt, "spares": spares, "floorplan": floorplan, "clocks": clocks,
          "clocked": clocked, "macro_gaps": macro_gaps}
# B0 keeps A0's cells in place, so its own checks are the spare count, the spare density without the
# taken spares, the XOR, and the scan and clock checks on its layout. Their rows in signoff/pending
# carry the prefix b0_.
CHECKS_B0 = {"spare_count": spare_count, "spares": spares, "xor": xor, "scan": scan, "clocks": clocks,
             "clocked": clocked, "macro_gaps": macro_gaps}


def pending_keys(path):
    keys = []
    for line in (read(path) or "").splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def verdict_of(out):
    # The last line of the run and report.json must agree, and the exit status must fit them.
    log = read(out / "signoff.log") or ""
    status = (read(out / "signoff.status") or "").strip()
    from_log = first(r"^SIGNOFF (\w+)", "\n".join(log.splitlines()[-3:]))
    report = read(out / "report.json")
    from_report = ""
    if report:
        try:
            from_report = json.loads(report).get("verdict", "")
        except ValueError:
            from_report = ""
    if not from_log and not from_report:
        return "ERROR", f"no verdict found (exit status {status or 'missing'})"
    if from_log and from_report and from_log != from_report:
        return "ERROR", f"the log says {from_log} and report.json {from_report}"
    verdict = from_log or from_report
    if verdict in ("PASS", "OPEN", "PARTIAL") and status != "0":
        return "ERROR", f"SIGNOFF {verdict} with exit status {status or 'missing'}"
    return verdict, f"SIGNOFF {verdict} (exit status {status})"


def main():
    arguments = sys.argv[1:]
    prefix = ""
    checks = CHECKS
    if "--level" in arguments:
        index = arguments.index("--level")
        if arguments[index + 1:index + 2] != ["b0"]:
            sys.stdout.write("signoff_summary: --level takes b0\n")
            return 1
        prefix = "b0_"
        checks = CHECKS_B0
        del arguments[index:index + 2]
    out = Path(arguments[0])
    pending = pending_keys(Path(arguments[1] if len(arguments) > 1 else "signoff/pending"))
    lines = []
    blocking = []
    listed = []

    for name, figures in checks.items():
        key = prefix + name
        text = read(out / "checks" / f"{name}.log")
        status = (read(out / "checks" / f"{name}.status") or "").strip()
        if text is None or status == "":
            passed, figure = False, "did not run, no log or exit status"
        else:
            shows_pass, figure = figures(text)
            passed = status == "0" and shows_pass
            if not passed:
                reason = first_failure(text) or (f"exit status {status}" if status != "0" else "no pass line in the log")
                figure = f"{reason}; {figure}" if figure else reason
        held = key in pending
        if not passed and held:
            listed.append(key)
            figure += " (listed in signoff/pending)"
        elif not passed:
            blocking.append(key)
        elif held:
            figure += " (passes, so its row in signoff/pending can go)"
        lines.append(f"{key:10} {'PASS' if passed else 'FAIL'}  {figure}")

    verdict, text = verdict_of(out)
    lines.append(f"{'signoff':10} {verdict:4}  {text}")

    # A full run never ends PARTIAL, so that verdict blocks like FAIL and ERROR.
    if verdict not in ("PASS", "OPEN") or blocking:
        result = "FAIL"
    elif verdict == "OPEN" or listed:
        result = "OPEN"
    else:
        result = "PASS"
    reasons = []
    if verdict not in ("PASS", "OPEN"):
        reasons.append(f"signoff {verdict}")
    if blocking:
        reasons.append("own checks failed: " + ", ".join(blocking))
    if listed:
        reasons.append("pending: " + ", ".join(listed))
    lines.append(f"{'result':10} {result:4}  {'; '.join(reasons) if reasons else 'every check passed'}")

    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
