"""Runs the model on a vector file and prints its alerts"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import vectors as vx  # noqa: E402
from model.scenario import Scenario, ScenarioError  # noqa: E402


def play(path, verbose=True, trace=False, log=print):
    """Rebuilds the file from its inputs; returns the scenario and the mismatches."""
    records = vx.read_file(path)
    name = os.path.splitext(os.path.basename(path))[0]
    s = Scenario(name, verbose=verbose, log=log)
    if trace:
        s.sys.engine.log = []
    scrub_marks = set(vx.get(word, "mark_lo") for word, _ in records
                      if vx.get(word, "op") == vx.OP_FIGURE and vx.get(word, "byte1") == vx.FIG_SCRUB)
    shown = 0
    for word, comment in records:
        op = vx.get(word, "op")
        flags = vx.get(word, "flags")
        byte1 = vx.get(word, "byte1")
        count = vx.get(word, "count")
        src, dst = vx.get(word, "src"), vx.get(word, "dst")
        valid = flags & vx.F_HDR_VALID
        ready = bool(flags & vx.F_ALERT_READY)
        if op == vx.OP_RESET_BOTH:
            s.reset_both(count, byte1, valid, src, dst, vx.get(word, "ring_delay"))
        elif op == vx.OP_RESET_CORE:
            s.reset_core(count, byte1, valid, src, dst)
        elif op == vx.OP_CYCLE:
            s.cycle(valid, src, dst, ready, byte1)
            if byte1 in scrub_marks:
                s.scrub_mark(byte1)
        elif op == vx.OP_RUN:
            if byte1:
                s.run(count, src, dst, byte1, ready)
            else:
                for _ in range(count):
                    s.cycle(valid, src, dst, ready)
        elif op == vx.OP_IDLE:
            s.idle(count)
        elif op == vx.OP_HOLD:
            s.hold(valid, src, dst, ready)
        elif op == vx.OP_RING_WRITE:
            s.ring_write(byte1, vx.get(word, "addr"), vx.get(word, "data"),
                         wait=bool(flags & vx.R_WAIT), preset=bool(flags & vx.R_PRESET))
        elif op == vx.OP_RING_CHECK:
            s.ring_check(byte1, vx.get(word, "addr"), None, vx.get(word, "mask"),
                         bool(flags & vx.R_SAMPLE), vx.get(word, "data"), bool(flags & vx.R_PRESET))
        elif op == vx.OP_RING_POLL:
            s.ring_poll(byte1, vx.get(word, "addr"), vx.get(word, "expect"), vx.get(word, "mask"),
                        bool(flags & vx.R_SAMPLE), vx.get(word, "limit"))
        elif op == vx.OP_RESET_RING:
            s.reset_ring(count, byte1)
        elif op == vx.OP_SWEEP:
            s.sweep(byte1, vx.get(word, "sweep_node"), vx.get(word, "addr"), vx.get(word, "data"),
                    vx.get(word, "sweep_count"))
        elif op == vx.OP_FIGURE:
            name_code = flags
            if byte1 == vx.FIG_LATENCY:
                s.figure_latency(vx.FIGURE_NAMES[name_code], vx.get(word, "mark_lo"),
                                 vx.get(word, "mark_hi"))
            elif byte1 == vx.FIG_SCRUB:
                s.figure_scrub(vx.get(word, "mark_lo"))
            elif byte1 == vx.FIG_RATE_BASE:
                s.rate_base()
            elif byte1 == vx.FIG_RATE:
                s.rate(vx.get(word, "fig_count"), vx.FIGURE_NAMES[name_code])
            else:
                raise ScenarioError("unknown figure kind %d" % byte1)
        elif op == vx.OP_SECTION:
            text = comment or ""
            prefix = "section %d: " % vx.get(word, "section")
            s.section(vx.get(word, "section"), text[len(prefix):] if text.startswith(prefix) else text)
        elif op == vx.OP_END:
            s.end()
            break
        else:
            raise ScenarioError("unknown opcode %#x" % op)
        if trace and s.sys.engine.log:
            for edge, text in s.sys.engine.log:
                log("    edge %d %s" % (edge, text))
            s.sys.engine.log = []
    # Compare the rebuilt records with the file's
    mismatches = []
    rebuilt = [word for word, _ in s.lines]
    given = [word for word, _ in records]
    if len(rebuilt) != len(given):
        mismatches.append("record count %d in the file, %d rebuilt" % (len(given), len(rebuilt)))
    for number, (want, got) in enumerate(zip(given, rebuilt)):
        if want != got:
            mismatches.append("record %d\n  file:  %s\n  model: %s"
                              % (number, vx.describe(want), vx.describe(got)))
            shown += 1
            if shown >= 10:
                break
    return s, mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="vector files")
    parser.add_argument("--quiet", action="store_true", help="do not print each alert")
    parser.add_argument("--trace", action="store_true",
                        help="print reports reaching the top, table drops, epoch changes")
    args = parser.parse_args(argv)
    failed = 0
    for path in args.files:
        print("playing %s" % path, flush=True)
        try:
            s, mismatches = play(path, verbose=not args.quiet, trace=args.trace)
        except (ScenarioError, ValueError, OSError) as error:
            print("FAIL %s: %s" % (path, error))
            failed += 1
            continue
        for name, value in s.figures:
            print("FIGURE %s %s" % (name, value))
        print("  %d records, %d cycles, %d alerts" % (s.records, s.cycles, len(s.alert_log)))
        if mismatches:
            failed += 1
            print("FAIL %s: the model differs from the file" % path)
            for text in mismatches:
                print("  " + text)
        else:
            print("  every record agrees with the model")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
