"""The report of one of the project's checks: its lines, its verdict and its settings.

Every line said is printed and kept; finish() adds the verdict, writes the
lines to WORK/report.txt and exits 1 if any line was a failure.
"""
import os
import re
import subprocess
import sys
from pathlib import Path


class Report:
    def __init__(self, title, work):
        self.title = title
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.failed = False
        self.scope = ""

    def say(self, text, failure=False):
        self.failed |= failure
        self.lines.append(text)
        print(text, flush=True)

    def finish(self):
        self.say(f"{self.title} {'FAIL' if self.failed else 'PASS'}{self.scope}")
        (self.work / "report.txt").write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failed else 0)

    def verdict(self, label, problems, summary, shown=12):
        """FAIL LABEL with its problems (the first SHOWN printed, all kept in
        the report), or PASS LABEL: SUMMARY when there are none."""
        if problems:
            self.say(f"FAIL {label}: {len(problems)} problem(s)", True)
            for problem in problems[:shown]:
                self.say(f"    {problem}")
            if len(problems) > shown:
                print(f"    and {len(problems) - shown} more in {self.work / 'report.txt'}", flush=True)
                self.lines.extend(f"    {problem}" for problem in problems[shown:])
        else:
            self.say(f"PASS {label}: {summary}")

    def stop(self, text):
        self.say(f"FAIL {text}", True)
        self.finish()

    def setting(self, name):
        value = os.environ.get(name, "")
        if not value:
            self.stop(f"settings: {name} is not set")
        return value


def run_session(command, environment, log, table, marker, reason_pattern, seconds):
    """Runs one tool session with its output in LOG.

    Returns the empty string when the session exited 0, printed MARKER and
    wrote TABLE; otherwise why not: a time-out, or the last line of the log
    that matches REASON_PATTERN, or the exit status.
    """
    table.unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return f"no result after {seconds} s ({log})"
    text = log.read_text(errors="replace")
    if status != 0 or marker not in text or not table.is_file():
        reasons = [line for line in text.splitlines() if re.search(reason_pattern, line)]
        return (reasons[-1] if reasons else f"exit status {status}") + f" ({log})"
    return ""
