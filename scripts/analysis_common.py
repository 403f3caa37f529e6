import os
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def run_session(pnr, script, log, threads, env=None):
    """Runs one session of the layout tool on a Tcl script; returns False, with the log's tail printed, on failure."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, FLOW_THREADS=str(threads), **(env or {}))
    with open(log, "w") as out:
        status = subprocess.run([*shlex.split(pnr), "-exit", os.path.join(SCRIPTS, script)], stdout=out,
                                stderr=subprocess.STDOUT, env=environment, stdin=subprocess.DEVNULL).returncode
    if status:
        lines = open(log).read().splitlines()
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        print("\n".join(errors[-5:] + lines[-5:]), file=sys.stderr)
        print(f"{script} failed (log {log})", file=sys.stderr)
    return status == 0


def read_figures(path):
    """{name: value} of a file of 'name value' lines; values stay text unless they read as numbers."""
    figures = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            value = words[1].strip()
            try:
                value = float(value)
            except ValueError:
                pass
            figures[words[0]] = value
    return figures


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [[str(cell) for cell in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def write_report(path, title, sections, failures):
    """Writes the report and prints it; the verdict line closes it."""
    verdict = "FAIL" if failures else "PASS"
    lines = [title, "=" * len(title), ""]
    for section in sections:
        lines += [section, ""]
    if failures:
        lines += ["Failed:", ""] + [f"- {failure}" for failure in failures] + [""]
    lines.append(f"{verdict}: {title}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0
