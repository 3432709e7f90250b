"""Report timing figures from the edge probe's logs (tests/report_timing/run.sh).

Each argument is RUN@LOG. A run must end in BENCH PASS, with no ERROR or FATAL
line (the simulator's form of $error, $fatal and a failed assertion). From every run it
prints the cycles between first words of reports whose first passes follow
each other (first pass words 19,456 edges apart), and the cycles from a
report's last estimate beat to its first word where its first pass started
within 20 edges of that beat, and for every report the cycles from its first
pass word to its first word. From a run with the report stream held it prints,
for each edge E that takes a report's last word while the next report waits
with its bank full, the first pass word's edge and the curve reads' edges
counted from E. A run fails when it has none of these figures, or when its
counts of last beats, first passes and reports differ (a report cut by a
reset or dropped), since its reports cannot then be paired."""
import re
import sys

TONE_ISSUE = 4 * 256 * 19


def events(path):
    text = open(path).read()
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise SystemExit(f"{path}: the run did not end in BENCH PASS")
    # the bench's checkers report a wrong word by $error and still end in BENCH PASS
    errors = [line for line in lines if re.match(r"(ERROR|FATAL)\b", line)]
    if errors:
        raise SystemExit(f"{path}: {len(errors)} error lines, the first: {errors[0]}")
    found = {}
    for line in lines:
        match = re.match(r"EDGE (\d+) (\w+)$", line)
        if match:
            found.setdefault(match.group(2), []).append(int(match.group(1)))
    return found


def main(arguments):
    if not arguments:
        raise SystemExit("usage: figures.py RUN@LOG ...")
    failed = False
    for argument in arguments:
        run, _, path = argument.rpartition("@")
        found = events(path)
        beats = found.get("est_last", [])
        passes = found.get("first_pass_word", [])
        offers = [edge + 1 for edge in found.get("word0_offered", [])]
        taken = found.get("last_word_taken", [])
        reads = set(found.get("curve_read", []))
        figures = 0
        print(f"{run}: {len(beats)} last beats, {len(passes)} first passes, {len(offers)} reports offered")
        if not (len(beats) == len(passes) == len(offers)):
            print(f"  FAIL: the counts differ, so reports cannot be paired (a report was cut or dropped)")
            failed = True
            continue
        count = min(len(passes), len(offers))
        for k in range(1, count):
            if passes[k] - passes[k - 1] == TONE_ISSUE:
                print(f"  reports {k - 1} and {k}: first passes {TONE_ISSUE} apart, first words {offers[k] - offers[k - 1]} apart")
                figures += 1
        for k in range(count):
            print(f"  report {k}: first word offered {offers[k] - passes[k]} cycles after its first pass word")
        for k in range(min(len(beats), count)):
            if 0 <= passes[k] - beats[k] <= 20:
                print(f"  report {k}: first word offered {offers[k] - beats[k]} cycles after its last beat")
                figures += 1
        if run.startswith("test=held"):
            for edge in taken:
                following = [p - edge for p in passes if 0 < p - edge <= 40]
                window = sorted(r - edge for r in reads if 0 < r - edge <= 40)
                if following and window:
                    print(f"  last word taken at E={edge}: first pass word at E+{following[0]}, "
                          f"curve reads in the cycles ending at E+{window[0]} to E+{window[-1]} ({len(window)} cycles)")
                    figures += 1
        if figures == 0:
            print(f"  FAIL: no figure in {run}")
            failed = True
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
