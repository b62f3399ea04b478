#!/usr/bin/env python3
"""Summary of a release run: one line that says whether every level passed.

A level passes when its whole sign-off run ends with SIGNOFF PASS; OPEN
leaves it open, and FAIL, ERROR, PARTIAL or a log without a verdict fail
it. Each step passes when its exit code, read from STEP.rc beside its log,
is 0. Each flat timing summary passes when its setup and hold slacks are
at least 0 ps; one of shift mode also needs every scan flop's SI pin
timed for hold (scan_si_untimed 0). A missing log, exit code, summary or
field fails.
"""

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b\s*(\S*)")
FLAT = re.compile(r"mode (\S+) corner (\S+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+)")
SCAN_SI = re.compile(r"scan_si (\d+) scan_si_untimed (\d+)")


def pair(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"expected NAME=PATH, got {text}")
    return name, path


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            return stream.read()
    except OSError:
        return None


def step_result(name, log):
    """(passed, text) of a step from the exit code beside its log."""
    rc_path = os.path.splitext(log)[0] + ".rc"
    if read_text(log) is None:
        return False, f"{name}: no log"
    code = read_text(rc_path)
    if code is None or not code.strip().lstrip("-").isdigit():
        return False, f"{name}: no exit code"
    if int(code) != 0:
        return False, f"{name}: exit code {int(code)}"
    return True, f"{name}: ok"


def signoff_result(level, log):
    """(verdict, text) of a level from the last verdict line of its log."""
    text = read_text(log)
    if text is None:
        return "FAIL (no sign-off log)", f"{level}: no sign-off log {log}"
    verdicts = [VERDICT.match(line) for line in text.splitlines()]
    verdicts = [match for match in verdicts if match]
    if not verdicts:
        return "FAIL (no verdict)", f"{level}: no verdict in {log}"
    verdict, name = verdicts[-1].group(1), verdicts[-1].group(2).rstrip(":")
    if name != level:
        return "FAIL (verdict of another level)", f"{level}: the verdict in {log} names {name or 'no level'}"
    return verdict, f"{level}: SIGNOFF {verdict}"


def flat_result(path):
    """(passed, text) of one flat timing summary."""
    text = read_text(path)
    if text is None:
        return False, f"flat {path}: missing"
    match = FLAT.search(text)
    if not match:
        return False, f"flat {path}: no slacks"
    mode, corner, setup, _, hold = match.groups()
    try:
        setup, hold = float(setup), float(hold)
    except ValueError:
        return False, f"flat {path}: slacks unreadable"
    source = "hand-off" if "handoff" in path else "sign-off"
    label = f"flat {source} {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps"
    if mode != "shift":
        return setup >= 0 and hold >= 0, label
    scan = SCAN_SI.search(text)
    if not scan:
        return False, f"flat {path}: no count of untimed scan data pins"
    scan_pins, untimed = int(scan.group(1)), int(scan.group(2))
    label += f", {untimed} of {scan_pins} scan data pins untimed"
    return setup >= 0 and hold >= 0 and untimed == 0 and scan_pins > 0, label


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", default="", help="the run's name")
    parser.add_argument("--commit-file", help="file with the commit, from git rev-parse HEAD")
    parser.add_argument("--worktree-file", help="file with git status of tracked files at the start")
    parser.add_argument("--step", type=pair, action="append", default=[], help="STEP=LOG; the exit code is in STEP.rc")
    parser.add_argument("--signoff", type=pair, action="append", default=[], help="LEVEL=LOG of its sign-off run")
    parser.add_argument("--flat", action="append", default=[], help="a flat timing summary")
    args = parser.parse_args()

    if not args.signoff:
        print("release: FAIL: no level given", flush=True)
        return 1

    failed = []
    for name, log in args.step:
        passed, text = step_result(name, log)
        print(f"release: step {text}", flush=True)
        if not passed:
            failed.append(text)

    levels = []
    every_level_passed = True
    for level, log in args.signoff:
        verdict, text = signoff_result(level, log)
        print(f"release: level {text}", flush=True)
        levels.append(f"{level} {verdict}")
        if verdict != "PASS":
            every_level_passed = False

    for path in args.flat:
        passed, text = flat_result(path)
        print(f"release: {text}{'' if passed else ' (miss)'}", flush=True)
        if not passed:
            failed.append(text)

    commit = (read_text(args.commit_file) or "unknown").strip()[:7] if args.commit_file else "unknown"
    worktree = read_text(args.worktree_file) if args.worktree_file else None
    checkout = "unknown checkout" if worktree is None else ("clean checkout" if not worktree.strip()
                                                             else "modified checkout")
    origin = f"run {args.run or 'unnamed'}, commit {commit}, {checkout}"
    if every_level_passed and not failed:
        print(f"release: PASS: every level signed off ({', '.join(levels)}) and every step and check passed; {origin}",
              flush=True)
        return 0
    checks = f"{len(failed)} steps or checks failed: {'; '.join(failed)}" if failed else "every step and check passed"
    print(f"release: NOT PASSED: {', '.join(levels)}; {checks}; {origin}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
