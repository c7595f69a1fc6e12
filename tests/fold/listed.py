# -----------------------------------------------------------------------------
# listed.py
# Listed changes of the bench, cases and model
# -----------------------------------------------------------------------------

import fnmatch
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

# Compared folders, and files that no checkout holds
FOLDERS = ("tb", "model", "tests/cases")
SKIPPED_PARTS = ("__pycache__",)
SKIPPED_SUFFIXES = (".pyc",)

# A rule may allow new bad copies for checks, nothing else
RULE_FOLDER = "tests/cases"
RULE_SUFFIXES = (".patch", ".sed", ".tcl", ".py")

# Reasons of a hunk, and the further reasons of a rule
HUNK_REASONS = ("power controls", "sweeps", "survivors", "repairs")
RULE_REASONS = HUNK_REASONS + ("proofs", "comparison")
REASON = re.compile(r"reason: ([a-z ]+), \S")
HEADER = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")

# The diff is pinned to one algorithm and one context, and reads no user or
# system setting, so that a listed hunk reads the same in every clone.
DIFF = ["diff", "--no-index", "--no-color", "--no-ext-diff", "--no-textconv", "--text", "--no-renames",
        "--diff-algorithm=myers", "--no-indent-heuristic", "--unified=3", "--inter-hunk-context=0"]
DIFF_ENVIRONMENT = dict(os.environ, GIT_CONFIG_GLOBAL=os.devnull, GIT_CONFIG_NOSYSTEM="1")


class ListError(Exception):
    pass


@dataclass
class Hunk:
    path: str
    old_path: str
    new_path: str
    old_start: int
    old_count: int
    new_start: int
    new_count: int
    body: list
    reasons: list = field(default_factory=list)
    line: int = 0

    def key(self):
        return (self.path, self.old_path, self.new_path, self.old_start, self.old_count, self.new_start,
                self.new_count, tuple(self.body))

    def header(self):
        return f"@@ -{self.old_start},{self.old_count} +{self.new_start},{self.new_count} @@"

    def name(self):
        return f"{self.path} {self.header()}"


@dataclass
class Rule:
    pattern: str
    reasons: list
    line: int
    matched: list = field(default_factory=list)


def read_exact(path):
    """A file's text with its line ends as written."""
    with open(path, newline="") as stream:
        return stream.read()


def split_lines(text):
    """Lines with their newlines, split at newlines alone."""
    parts = text.split("\n")
    lines = [part + "\n" for part in parts[:-1]]
    if parts[-1]:
        lines.append(parts[-1])
    return lines


def hunk_lines(body):
    """Old and new lines of a hunk body, each with its newline unless a
    marker says that the file ends without one."""
    old, new = [], []
    previous = None
    for line in body:
        if line.startswith("\\"):
            if previous in (" ", "-"):
                old[-1] = old[-1][:-1]
            if previous in (" ", "+"):
                new[-1] = new[-1][:-1]
            continue
        text = line[1:] + "\n"
        if line[0] in " -":
            old.append(text)
        if line[0] in " +":
            new.append(text)
        previous = line[0]
    return old, new


def parse_hunks(text, path, old_path, new_path, start_line=1):
    """The hunks of one file's diff body, from its first @@ line on."""
    lines = [line.rstrip("\n") for line in split_lines(text)]
    hunks = []
    index = 0
    while index < len(lines):
        found = HEADER.match(lines[index])
        if not found:
            raise ListError(f"line {start_line + index}: '{lines[index]}' where a hunk was expected")
        hunk, index = read_hunk(lines, index, found, path, old_path, new_path, start_line)
        hunks.append(hunk)
    return hunks


def read_hunk(lines, index, found, path, old_path, new_path, start_line):
    old_start, old_count, new_start, new_count = found.groups()
    old_count = 1 if old_count is None else int(old_count)
    new_count = 1 if new_count is None else int(new_count)
    hunk = Hunk(path, old_path, new_path, int(old_start), old_count, int(new_start), new_count, [],
                line=start_line + index)
    index += 1
    old_left, new_left = old_count, new_count
    while old_left or new_left or (index < len(lines) and lines[index].startswith("\\")):
        if index >= len(lines):
            raise ListError(f"line {hunk.line}: {hunk.header()} ends early")
        line = lines[index]
        if line == "":
            line = " "
        kind = line[0]
        if kind == " " and old_left and new_left:
            old_left -= 1
            new_left -= 1
        elif kind == "-" and old_left:
            old_left -= 1
        elif kind == "+" and new_left:
            new_left -= 1
        elif kind != "\\":
            raise ListError(f"line {start_line + index}: '{line}' does not fit {hunk.header()}")
        hunk.body.append(line)
        index += 1
    return hunk, index


def strip_prefix(path):
    if path == "/dev/null":
        return path
    if path[:2] in ("a/", "b/"):
        return path[2:]
    raise ListError(f"path '{path}' has no a/ or b/ prefix")


def read_list(path):
    """Rules and hunks of a list, each with its reasons. Raises ListError on
    a line that is not understood."""
    lines = [line.rstrip("\n") for line in split_lines(read_exact(path))]
    rules, hunks = [], []
    reasons = []
    old_path = new_path = current = None
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        if line.startswith("#") or not line.strip():
            index += 1
        elif line.startswith("  ") and reasons and lines[index - 1].startswith(("reason:", "  ")):
            reasons[-1] += " " + line.strip()
            index += 1
        elif line.startswith("reason:"):
            found = REASON.match(line)
            if not found or found.group(1) not in RULE_REASONS:
                raise ListError(f"line {number}: a reason starts with one of {', '.join(RULE_REASONS)} "
                                "and a comma")
            reasons.append(line[len("reason: "):])
            index += 1
        elif line.startswith("new "):
            rules.append(Rule(line[len("new "):].strip(), reasons, number))
            reasons = []
            index += 1
        elif line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                raise ListError(f"line {number}: '---' without '+++'")
            old_path = strip_prefix(line[4:].split("\t")[0])
            new_path = strip_prefix(lines[index + 1][4:].split("\t")[0])
            current = new_path if new_path != "/dev/null" else old_path
            if "/dev/null" not in (old_path, new_path) and old_path != new_path:
                raise ListError(f"line {number}: a file renamed ({old_path} to {new_path})")
            index += 2
        elif HEADER.match(line):
            if current is None:
                raise ListError(f"line {number}: a hunk before its file's '---' and '+++' lines")
            hunk, index = read_hunk(lines, index, HEADER.match(line), current, old_path, new_path, 1)
            hunk.reasons = reasons
            reasons = []
            hunks.append(hunk)
        else:
            raise ListError(f"line {number}: '{line}' is not understood")
    if reasons:
        raise ListError("the last reason has no hunk or rule after it")
    return rules, hunks


def compared_files(root, skip=()):
    """Relative paths of every compared file under root."""
    root = Path(root)
    found = set()
    for folder in FOLDERS:
        base = root / folder
        if not base.is_dir():
            continue
        for path in base.rglob("*"):
            if not path.is_file():
                continue
            relative = path.relative_to(root).as_posix()
            if any(part in SKIPPED_PARTS for part in path.relative_to(root).parts):
                continue
            if relative.endswith(SKIPPED_SUFFIXES) or relative in skip:
                continue
            found.add(relative)
    return found


def diff_file(old, new, path):
    """Hunks that take file old to file new (either may be missing)."""
    old_name = str(old) if old is not None else "/dev/null"
    new_name = str(new) if new is not None else "/dev/null"
    result = subprocess.run(["git", *DIFF, old_name, new_name], capture_output=True, env=DIFF_ENVIRONMENT)
    if result.returncode not in (0, 1):
        raise ListError(f"git diff of {path} failed: {result.stderr.decode(errors='replace').strip()}")
    text = result.stdout.decode()
    if result.returncode == 0:
        return []
    first = text.find("\n@@ ")
    if first < 0:
        raise ListError(f"git diff of {path} gave no hunk: {text[:200]}")
    old_path = "/dev/null" if old is None else path
    new_path = "/dev/null" if new is None else path
    return parse_hunks(text[first + 1:], path, old_path, new_path)


def rule_problem(rule):
    folder, _, name = rule.pattern.rpartition("/")
    if folder != RULE_FOLDER or not name:
        return f"rule 'new {rule.pattern}' lies outside {RULE_FOLDER}/"
    if not name.endswith(RULE_SUFFIXES):
        return f"rule 'new {rule.pattern}' may allow only {', '.join(RULE_SUFFIXES)} files"
    if fnmatch.fnmatchcase("gen_cases.py", name):
        return f"rule 'new {rule.pattern}' covers the generator"
    return None


def apply_hunks(text, hunks, reverse=False):
    """The text with the hunks applied (or taken back), each exactly at its
    line. Raises ListError where a hunk's lines are not found."""
    lines = split_lines(text)
    offset = 0
    for hunk in sorted(hunks, key=lambda item: item.new_start if reverse else item.old_start):
        old, new = hunk_lines(hunk.body)
        if reverse:
            old, new = new, old
            start, count = hunk.new_start, hunk.new_count
        else:
            start, count = hunk.old_start, hunk.old_count
        first = (start - 1 if count else start) + offset
        if lines[first:first + len(old)] != old:
            raise ListError(f"{hunk.name()} does not match the text at line {start}")
        lines[first:first + len(old)] = new
        offset += len(new) - len(old)
    return "".join(lines)
