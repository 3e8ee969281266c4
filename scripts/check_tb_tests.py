#!/usr/bin/env python3
import argparse
import bisect
import difflib
import io
import re
import subprocess
import sys
import tarfile
import tempfile
from pathlib import Path

LABEL = "CHECK tb_tests"
CLASSES = ["task", "function", "initial", "always", "declaration", "comment"]
BLOCKS = {"task": "endtask", "function": "endfunction", "class": "endclass", "covergroup": "endgroup",
          "property": "endproperty", "sequence": "endsequence", "clocking": "endclocking"}
PROCESSES = {"initial", "final", "always", "always_ff", "always_comb", "always_latch"}
OPENERS = {"begin": "end", "fork": "join"}
CLOSERS = {"end": "begin", "join": "fork", "join_any": "fork", "join_none": "fork"}

# Words that only stand at the top level; met inside a block, they mean that
# the block was never closed.
TOP_LEVEL = set(BLOCKS) | set(BLOCKS.values()) | PROCESSES | {"module", "endmodule", "package", "endpackage"}

NAMES_LIST = re.compile(r"string\s+names\s*\[\s*(\d+)\s*\]\s*=\s*'\{([^{}]*)\}\s*;")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
      | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+
      | \d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?(?:fs|ps|ns|us|ms|s)?)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*|\\\S+|`[A-Za-z_]\w*)
  | (?P<symbol>'\{|\S)
""", re.X | re.S)


class CannotRun(Exception):
    pass


class Token:
    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


class Item:
    def __init__(self, kind, name, start, end, text, line):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = end
        self.text = text
        self.line = line
        self.key = (kind, text)
        self.names = None

    def title(self):
        if self.kind in ("task", "function", "declaration"):
            return f"{self.kind} {self.name}"
        if self.kind == "comment":
            return f"comment '{self.name}'"
        return f"{self.kind} block '{self.name}'"


# PARSING
class Parser:
    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.line_starts = [0] + [m.end() for m in re.finditer(r"\n", text)]
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            token = Token(kind, match.group(), match.start(), match.end())
            if kind == "symbol" and token.text == "\"":
                self.fail(token, "a string is not closed on its line")
            if kind == "symbol" and token.text == "/" and text.startswith("*", token.end):
                self.fail(token, "a block comment is never closed")
            self.tokens.append(token)
        self.code = [token for token in self.tokens if token.kind != "comment"]

    def line(self, offset):
        return bisect.bisect_right(self.line_starts, offset)

    def fail(self, token, text):
        raise CannotRun(f"{self.where} line {self.line(token.start)}: {text}")

    def word(self, index):
        return self.code[index].text if index < len(self.code) else None

    def need(self, index, opener):
        if index >= len(self.code):
            self.fail(self.code[-1], f"the file ends where \"{opener}\" was expected")

    # Index after the bracket group that opens at index
    def group(self, index):
        self.need(index, "(")
        pairs = {"(": ")", "[": "]", "{": "}", "'{": "}"}
        if self.word(index) not in pairs:
            self.fail(self.code[index], f"\"(\" expected, found \"{self.word(index)}\"")
        stack = []
        while index < len(self.code):
            token = self.code[index]
            if token.text in pairs:
                stack.append((pairs[token.text], token))
            elif token.text in (")", "]", "}"):
                if not stack or stack[-1][0] != token.text:
                    self.fail(token, f"\"{token.text}\" does not close the bracket before it")
                stack.pop()
                if not stack:
                    return index + 1
            index += 1
        self.fail(stack[-1][1], f"\"{stack[-1][1].text}\" is never closed")

    # Index after the ';' that ends a simple statement or declaration
    def to_semicolon(self, index, first, allowed=()):
        depth = 0
        while index < len(self.code):
            token = self.code[index]
            if token.text in ("(", "[", "{", "'{"):
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
                if depth < 0:
                    self.fail(token, f"\"{token.text}\" closes nothing")
            elif depth == 0 and token.text == ";":
                return index + 1
            elif token.text in TOP_LEVEL | set(OPENERS) | set(CLOSERS) and token.text not in allowed:
                self.fail(token, f"\"{token.text}\" inside the statement that starts at line "
                                 f"{self.line(first.start)}, which has no \";\"")
            index += 1
        self.fail(first, "the statement that starts here has no \";\"")

    # Index after the end or join that closes the begin or fork at index
    def block_end(self, index, owner):
        stack = []
        while index < len(self.code):
            token = self.code[index]
            if token.text in OPENERS:
                stack.append(token)
            elif token.text in CLOSERS:
                if not stack or stack[-1].text != CLOSERS[token.text]:
                    self.fail(token, f"\"{token.text}\" closes no \"{CLOSERS[token.text]}\" in {owner}")
                stack.pop()
                if not stack:
                    index += 1
                    if self.word(index) == ":":
                        index += 2
                    return index
            elif token.text in TOP_LEVEL:
                self.fail(token, f"\"{token.text}\" inside {owner}, whose \"{stack[-1].text}\" at line "
                                 f"{self.line(stack[-1].start)} is never closed")
            index += 1
        self.fail(stack[-1], f"\"{stack[-1].text}\" of {owner} is never closed")

    def statement(self, index, owner):
        self.need(index, "a statement")
        while self.word(index) in ("@", "#"):
            index += 1
            self.need(index, "a delay or event")
            if self.word(index) == "(":
                index = self.group(index)
            else:
                index += 1
            if self.word(index) == ";":
                return index + 1
        self.need(index, "a statement")
        word = self.word(index)
        if word in ("unique", "unique0", "priority"):
            index += 1
            word = self.word(index)
        if word in OPENERS:
            return self.block_end(index, owner)
        if word == "if":
            index = self.statement(self.group(index + 1), owner)
            if self.word(index) == "else":
                index = self.statement(index + 1, owner)
            return index
        if word in ("case", "casez", "casex"):
            return self.keyword_end(index, "endcase", owner)
        if word in ("for", "foreach", "while", "repeat"):
            return self.statement(self.group(index + 1), owner)
        if word == "forever":
            return self.statement(index + 1, owner)
        if word == "wait" and self.word(index + 1) == "(":
            return self.statement(self.group(index + 1), owner)
        if word == "do":
            index = self.statement(index + 1, owner)
            if self.word(index) != "while":
                self.fail(self.code[min(index, len(self.code) - 1)], f"\"while\" expected after the do of {owner}")
            return self.to_semicolon(index + 1, self.code[index])
        return self.to_semicolon(index, self.code[index])

    # Index after the end word that closes the opening word at index
    def keyword_end(self, index, end_word, owner):
        first = self.code[index]
        stack = []
        while index < len(self.code):
            token = self.code[index]
            if token.text == first.text:
                stack.append(token)
            elif token.text == end_word:
                stack.pop()
                if not stack:
                    index += 1
                    if self.word(index) == ":":
                        index += 2
                    return index
            elif token.text in TOP_LEVEL and token is not first:
                self.fail(token, f"\"{token.text}\" inside {owner}, which has no \"{end_word}\"")
            index += 1
        self.fail(first, f"{owner} has no \"{end_word}\"")

    # Index after the task or function at index, with its begin and end paired
    def routine_end(self, index, owner):
        first = self.code[index]
        end_word = BLOCKS[first.text]
        stack = []
        index += 1
        while index < len(self.code):
            token = self.code[index]
            if token.text in OPENERS:
                stack.append(token)
            elif token.text in CLOSERS:
                if not stack or stack[-1].text != CLOSERS[token.text]:
                    self.fail(token, f"\"{token.text}\" closes no \"{CLOSERS[token.text]}\" in {owner}")
                stack.pop()
            elif token.text == end_word:
                if stack:
                    self.fail(stack[-1], f"\"{stack[-1].text}\" of {owner} is never closed")
                index += 1
                if self.word(index) == ":":
                    index += 2
                return index
            elif token.text in TOP_LEVEL:
                self.fail(token, f"\"{token.text}\" inside {owner}, which has no \"{end_word}\"")
            index += 1
        self.fail(first, f"{owner} has no \"{end_word}\"")

    def routine_name(self, index):
        name = None
        while index < len(self.code) and self.word(index) not in ("(", ";"):
            if self.code[index].kind == "word":
                name = self.code[index].text
            index += 1
        return name

    def declared_name(self, first, last):
        name = None
        depth = 0
        for token in self.code[first:last]:
            if token.text in ("(", "[", "{", "'{"):
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and token.text in ("=", ";"):
                break
            elif depth == 0 and token.kind == "word":
                name = token.text
        return name

    def items(self):
        spans = []
        index = 0
        while index < len(self.code):
            token = self.code[index]
            word = token.text
            if word in BLOCKS:
                name = self.routine_name(index + 1)
                kind = word if word in ("task", "function") else "declaration"
                end = self.routine_end(index, f"{word} {name}")
            elif word in PROCESSES:
                kind = "initial" if word == "initial" else "always"
                end = self.statement(index + 1, f"the {word} block at line {self.line(token.start)}")
                name = None
            elif token.kind == "word" and word.startswith("`"):
                kind = "declaration"
                name = word
                end = index + 1
                while end < len(self.code) and self.line(self.code[end].start) == self.line(token.start):
                    end += 1
            elif token.kind == "word":
                kind = "declaration"
                allowed = ("task", "function") if word in ("import", "export") else ()
                end = self.to_semicolon(index, token, allowed)
                name = self.declared_name(index + 1 if word == "typedef" else index, end)
            else:
                self.fail(token, f"\"{word}\" cannot start an item at the top level")
            spans.append((kind, name, token.start, self.code[end - 1].end))
            index = end

        # A comment that follows an item on its last line belongs to it; the
        # others form items of their own, one per run of adjacent lines.
        comments = [token for token in self.tokens if token.kind == "comment"]
        starts = [span[2] for span in spans]
        found = [list(span) for span in spans]
        loose = []
        for comment in comments:
            position = bisect.bisect_right(starts, comment.start) - 1
            if position >= 0 and comment.start < found[position][3]:
                continue
            if position >= 0 and self.line(comment.start) == self.line(found[position][3] - 1) \
                    and not self.text[found[position][3]:comment.start].strip():
                found[position][3] = comment.end
                continue
            if loose and self.line(comment.start) == self.line(loose[-1][3]) + 1 \
                    and not self.text[loose[-1][3]:comment.start].strip():
                loose[-1][3] = comment.end
            else:
                loose.append(["comment", None, comment.start, comment.end])

        result = []
        for kind, name, start, end in sorted(found + loose, key=lambda span: span[2]):
            line_start = self.line_starts[self.line(start) - 1]
            if not self.text[line_start:start].strip():
                start = line_start
            text = self.text[start:end]
            if kind in ("initial", "always"):
                name = self.process_name(text)
            elif kind == "comment" or name is None:
                name = text.strip().splitlines()[0].strip()
            result.append(Item(kind, name, start, end, text, self.line(start)))
        return result

    # A process is named by its first line, or for a bare "initial begin" by
    # the first line of its body that is not a delay.
    @staticmethod
    def process_name(text):
        lines = [line.strip() for line in text.strip().splitlines()]
        if len(lines) > 1 and re.fullmatch(r"initial\s+begin", lines[0]):
            for line in lines[1:]:
                if line and not re.fullmatch(r"#\S+;", line):
                    return line[:100]
        return lines[0][:100]


def parse(text, where):
    if not text.strip():
        raise CannotRun(f"{where} is empty")
    items = Parser(text, where).items()
    if not items:
        raise CannotRun(f"{where} holds no task, function, process or declaration")
    return items


# RUN NAME LIST
def read_names(item):
    match = NAMES_LIST.search(item.text)
    if not match:
        return None
    entries = [entry.strip() for entry in match.group(2).split(",")]
    names = []
    for entry in entries:
        quoted = re.fullmatch(r"\"([^\"]*)\"", entry)
        if not quoted:
            return None
        names.append(quoted.group(1))
    return int(match.group(1)), names, match


def names_problems(reference, current):
    size, names, match = reference.names
    current_size, current_names, current_match = current.names
    problems = []
    removed = [name for name in names if name not in current_names]
    if removed:
        problems.append(f"run {'names' if len(removed) > 1 else 'name'} {' '.join(removed)} removed")
    elif current_names[:len(names)] != names:
        problems.append(f"the {len(names)} run names are no longer first and in order ({' '.join(current_names)})")
    else:
        added = current_names[len(names):]
        for name in dict.fromkeys(added):
            if name in names or added.count(name) > 1:
                problems.append(f"run name {name} appended again")
    if current_size != len(current_names):
        problems.append(f"array size {current_size} for {len(current_names)} names")
    rest = current.text[:current_match.start()] + match.group(0) + current.text[current_match.end():]
    if rest != reference.text:
        problems.append("the block around the list changed")
    return problems


# RELEASE 1.2 FILE
def git(arguments, what):
    try:
        result = subprocess.run(["git"] + arguments, capture_output=True)
    except OSError as error:
        raise CannotRun(f"git: {error}")
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise CannotRun(f"{what} ({message[-1] if message else 'git exit ' + str(result.returncode)})")
    return result.stdout


def rebuild_reference(commit, patches, path):
    git(["rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
        f"commit {commit} is not in this clone, which needs the full history")
    texts = []
    touched = {path}
    for patch in patches:
        text = git(["show", f"{commit}:{patch}"], f"{patch} is not in commit {commit}")
        if not text.strip():
            raise CannotRun(f"{patch} of commit {commit} is empty")
        texts.append((patch, text))
        for line in text.decode(errors="replace").splitlines():
            header = re.match(r"(?:---|\+\+\+) (?:[ab]/)?(\S+)", line)
            if header and header.group(1) != "/dev/null":
                touched.add(header.group(1))
    present = git(["ls-tree", "-r", "--name-only", commit, "--"] + sorted(touched),
                  f"cannot list the files of commit {commit}").decode().split()
    if path not in present:
        raise CannotRun(f"{path} is not in commit {commit}")

    with tempfile.TemporaryDirectory(prefix="tb_tests_") as folder:
        archive = git(["archive", "--format=tar", commit, "--"] + present, f"cannot extract commit {commit}")
        with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
            if hasattr(tarfile, "data_filter"):
                tar.extractall(folder, filter="data")
            else:
                tar.extractall(folder)
        for patch, text in texts:
            patch_file = Path(folder, ".patch")
            patch_file.write_bytes(text)
            try:
                result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                         "--reject-file=-", "-d", folder, "-i", str(patch_file)],
                                        capture_output=True, text=True)
            except OSError as error:
                raise CannotRun(f"patch: {error}")
            if result.returncode != 0:
                output = " ".join((result.stdout + result.stderr).split())
                raise CannotRun(f"{patch} of commit {commit} does not apply: {output[:300]}")
        return Path(folder, path).read_text()


# COMPARISON
def first_difference(old, new):
    old_lines = old.splitlines()
    new_lines = new.splitlines()
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(
            None, old_lines, new_lines, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        if tag == "delete":
            return f"its line {old_start + 1} \"{old_lines[old_start].strip()}\" is deleted"
        if tag == "insert":
            return f"\"{new_lines[new_start].strip()}\" is added after its line {old_start}"
        return f"its line {old_start + 1} \"{old_lines[old_start].strip()}\" is now \"{new_lines[new_start].strip()}\""
    return "only its spacing differs"


def compare(reference, current):
    lists = [item for item in reference if item.kind == "initial" and NAMES_LIST.search(item.text)]
    if len(lists) != 1:
        raise CannotRun(f"release 1.2's file has {len(lists)} run name lists, not one")
    names_item = lists[0]
    names_item.names = read_names(names_item)
    if names_item.names is None or names_item.names[0] != len(names_item.names[1]):
        raise CannotRun(f"release 1.2's run name list cannot be read: {names_item.name}")
    names_item.key = ("names", None)
    names_item.name = f"string names [{names_item.names[0]}]"
    list_problems = {}
    for item in current:
        if item.kind == "initial" and NAMES_LIST.search(item.text):
            item.names = read_names(item)
            if item.names is None:
                list_problems[id(item)] = ["the list cannot be read"]
                continue
            list_problems[id(item)] = names_problems(names_item, item)
            if not list_problems[id(item)]:
                item.key = ("names", None)

    violations = []
    replaced = set(list_problems)
    reference_keys = {item.key for item in reference}
    current_keys = [item.key for item in current]
    matcher = difflib.SequenceMatcher(None, [item.key for item in reference], current_keys, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        unmatched = [item for item in current[new_start:new_end] if item.key not in reference_keys]
        for item in reference[old_start:old_end]:
            where = f"{item.title()} (1.2 line {item.line})"
            if item.key in current_keys:
                violations.append((item, f"{where} is out of order"))
                continue
            if item is names_item:
                lists = [other for other in current if id(other) in list_problems]
                if lists:
                    violations.append((item, f"{where}: {', '.join(list_problems[id(lists[0])])}"))
                else:
                    violations.append((item, f"{where} is missing"))
                continue
            same = [other for other in unmatched if other.kind == item.kind and other.name == item.name] or \
                   [other for other in current if other.kind == item.kind and other.name == item.name
                    and other.key not in reference_keys]
            if same:
                replaced.add(id(same[0]))
                violations.append((item, f"{where} changed: {first_difference(item.text, same[0].text)}"))
            else:
                violations.append((item, f"{where} is missing"))
    added = [item for item in current if item.key not in reference_keys and id(item) not in replaced]
    return names_item, violations, added


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise CannotRun(message)


def main():
    parser = Arguments()
    parser.add_argument("--commit", required=True, help="the release commit")
    parser.add_argument("--patch", action="append", default=[], help="a patch in the commit's tree, in order")
    parser.add_argument("--reference", default="tb/rnc_tb_tests.svh", help="the file's path in the commit")
    parser.add_argument("--file", help="the file under check")
    parser.add_argument("--save-reference", help="where to write the rebuilt release file")
    args = parser.parse_args()
    if not args.file and not args.save_reference:
        raise CannotRun("neither --file nor --save-reference is given")
    if args.file and not Path(args.file).is_file():
        raise CannotRun(f"{args.file} is missing")

    reference_text = rebuild_reference(args.commit, args.patch, args.reference)
    reference = parse(reference_text, f"release 1.2's {args.reference}")
    if args.save_reference:
        Path(args.save_reference).parent.mkdir(parents=True, exist_ok=True)
        Path(args.save_reference).write_text(reference_text)
        print(f"{LABEL} reference: {args.reference} of {args.commit} with {', '.join(args.patch) or 'no patch'}, "
              f"{len(reference)} items, written to {args.save_reference}")
        if not args.file:
            return 0

    current = parse(Path(args.file).read_text(), args.file)
    names_item, violations, added = compare(reference, current)

    for kind in CLASSES:
        total = [item for item in reference if item.kind == kind]
        failed = [text for item, text in violations if item.kind == kind]
        new = [item for item in added if item.kind == kind]
        if not total and not new:
            continue
        for text in failed:
            print(f"{LABEL} {kind} FAIL: {text}")
        summary = f"{len(total) - len(failed)} of {len(total)} from release 1.2 unchanged"
        if kind == "initial" and not any(item is names_item for item, text in violations):
            current_names = next(item.names[1] for item in current if item.key == ("names", None))
            appended = current_names[len(names_item.names[1]):]
            summary += f", run names {len(names_item.names[1])} of {len(names_item.names[1])} kept"
            summary += f" and {' '.join(appended)} appended" if appended else " and none appended"
        if new:
            listed = [item.name if kind in ("task", "function") else f"line {item.line} '{item.name}'" for item in new]
            summary += f", {len(new)} added ({', '.join(listed)})"
        print(f"{LABEL} {kind} {'FAIL' if failed else 'PASS'}: {summary}")

    if violations:
        listed = ", ".join(item.title() for item, text in violations[:4])
        more = f" and {len(violations) - 4} more" if len(violations) > 4 else ""
        print(f"{LABEL} FAIL: {len(violations)} of release 1.2's {len(reference)} items changed, missing or moved "
              f"in {args.file}: {listed}{more}")
        return 1
    print(f"{LABEL} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"{LABEL} FAIL: cannot run: {problem}")
        sys.exit(1)
    # A fault of the script itself must read as a check that could not run,
    # never as a failure that a bad case expects.
    except Exception as problem:
        print(f"{LABEL} FAIL: cannot run: {type(problem).__name__}: {problem}")
        sys.exit(1)
