#!/usr/bin/env python3
import argparse
import bisect
import difflib
import re
import subprocess
import sys
from pathlib import Path

LABEL = "CHECK tb_tests"
BLOCKS = {"task": "endtask", "function": "endfunction", "class": "endclass", "covergroup": "endgroup",
          "property": "endproperty", "sequence": "endsequence", "clocking": "endclocking"}
PROCESSES = {"initial", "final", "always", "always_ff", "always_comb", "always_latch"}
OPENERS = {"begin": "end", "fork": "join"}
CLOSERS = {"end": "begin", "join": "fork", "join_any": "fork", "join_none": "fork"}

# Words that only stand at the top level; met inside a block, they mean that
# the block was never closed.
TOP_LEVEL = set(BLOCKS) | set(BLOCKS.values()) | PROCESSES | {"module", "endmodule", "package", "endpackage"}

# The stream and ctrl runs of release 3.0 go on to a body of release 3.1,
# and the packet run to the body of a ring frame cut by bypass. Their blocks
# call the restart and the body after their own task.
FOLDED = {"stream": "test_tdmlanes", "packet": "test_bypasscut", "ctrl": "test_ctlcount"}
RESTART = "restart_run"
CALL_LINE = re.compile(r"\s*\w+\s*(\(\s*\))?\s*;\s*")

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
    def __init__(self, kind, name, start, end, text, line, code):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = end
        self.text = text
        self.line = line
        self.code = code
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
            spans.append((kind, name, token.start, self.code[end - 1].end, self.code[index:end]))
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
                loose.append(["comment", None, comment.start, comment.end, []])

        result = []
        for kind, name, start, end, code in sorted(found + loose, key=lambda span: span[2]):
            line_start = self.line_starts[self.line(start) - 1]
            if not self.text[line_start:start].strip():
                start = line_start
            text = self.text[start:end]
            if kind in ("initial", "always"):
                name = self.process_name(text)
            elif kind == "comment" or name is None:
                name = text.strip().splitlines()[0].strip()
            result.append(Item(kind, name, start, end, text, self.line(start), code))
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
    elif len(current_names) > len(names):
        added = current_names[len(names):]
        problems.append(f"run {'names' if len(added) > 1 else 'name'} {' '.join(added)} appended, and the list "
                        f"keeps release 3.0's {len(names)}, the most that sign-off takes from the design")
    if current_size != len(current_names):
        problems.append(f"array size {current_size} for {len(current_names)} names")
    rest = current.text[:current_match.start()] + match.group(0) + current.text[current_match.end():]
    if rest != reference.text:
        problems.append("the block around the list changed")
    return problems


# RELEASE FILE
def release_text(commit, path):
    try:
        result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    except OSError as error:
        raise CannotRun(f"git: {error}")
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise CannotRun(f"{path} of commit {commit} cannot be read, and the check needs the full history "
                        f"({message[-1] if message else 'git exit ' + str(result.returncode)})")
    return result.stdout.decode()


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


def names_item_of(items, where):
    lists = [item for item in items if item.kind == "initial" and NAMES_LIST.search(item.text)]
    if len(lists) != 1:
        raise CannotRun(f"{where} has {len(lists)} run name lists, not one")
    return lists[0]


# A 3.0 run's block with the restart and its body after its own task, one
# call to a line, or None for any other item
def folded_text(item):
    if item.kind != "initial":
        return None
    found, reason = guarded_run(item)
    if reason or found[0] not in FOLDED:
        return None
    lines = item.text.splitlines(keepends=True)
    own = next((index for index, line in enumerate(lines) if line.strip() == f"test_{found[0]}();"), None)
    if own is None:
        return None
    indent = lines[own][:len(lines[own]) - len(lines[own].lstrip())]
    calls = [f"{indent}{RESTART}();\n", f"{indent}{FOLDED[found[0]]}();\n"]
    return "".join(lines[:own + 1] + calls + lines[own + 1:])


# Why a 3.0 run's block that only gained calls is not a folded block, or None
# where it changed in some other way
def run_change(item, other):
    old, old_reason = guarded_run(item)
    new, new_reason = guarded_run(other)
    if old_reason or new_reason or old[0] != new[0]:
        return None
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(
            None, item.text.splitlines(), other.text.splitlines(), autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        if tag != "insert" or not all(CALL_LINE.fullmatch(line) for line in other.text.splitlines()[new_start:new_end]):
            return None
    name, calls = new
    if name not in FOLDED:
        gained = [call for call in calls if call not in old[1]] or calls
        return (f"run {name} gains the calls {', '.join(gained)}, and only the "
                f"{listed(FOLDED, 'and')} runs go on to a body after a restart")
    expected = old[1][:-1] + [RESTART, FOLDED[name]] + old[1][-1:]
    if calls == expected:
        return None
    return f"run {name} calls {', '.join(calls)}, and may only call {', '.join(expected)} in that order"


# Each item of the release must come back unchanged and in order, a folded
# run's block with its two calls; the current items left over between them
# are the additions.
def match_items(reference, current, names_item, current_names_item, list_problems):
    problems = []
    added = []
    replaced = set()
    folds = {}
    position = 0
    for item in reference:
        where = f"{item.title()} (line {item.line} of the release file)"
        if item is names_item:
            if current_names_item not in current[position:]:
                problems.append(f"{where} is missing or out of order")
                continue
            found = current.index(current_names_item, position)
            if list_problems:
                problems.append(f"{where}: {', '.join(list_problems)}")
        else:
            keys = [item.key]
            folded = folded_text(item)
            if folded is not None:
                keys.append((item.kind, folded))
            found = next((index for index in range(position, len(current)) if current[index].key in keys), None)
            if found is None:
                same = [other for other in current if other.kind == item.kind and other.name == item.name]
                if any(other.key in keys for other in current):
                    problems.append(f"{where} is out of order")
                elif same:
                    replaced.add(id(same[0]))
                    change = run_change(item, same[0]) or first_difference(item.text, same[0].text)
                    problems.append(f"{where} changed: {change}")
                else:
                    problems.append(f"{where} is missing")
                continue
            if current[found].key != item.key:
                name = guarded_run(item)[0][0]
                folds[name] = current[found]
        added += current[position:found]
        position = found + 1
    added += current[position:]
    return problems, [item for item in added if item is not current_names_item and id(item) not in replaced], folds


def missing_lines(reference_text, current_text, names_line, current_names_line):
    lines = current_text.splitlines()
    if current_names_line is not None:
        lines = [names_line if line == current_names_line else line for line in lines]
    position = 0
    for number, line in enumerate(reference_text.splitlines(), 1):
        while position < len(lines) and lines[position] != line:
            position += 1
        if position == len(lines):
            return number, line
        position += 1
    return None


# RUN BLOCKS
# A run's block waits a fixed delay and then, under a guard on its name, only
# calls routines; a variable declared in it would be static and set up in
# every run. Gives the name and the calls, or the reason it is no such block.
def guarded_run(item):
    code = [token.text for token in item.code]
    index = 1
    body_end = len(code)
    if index < len(code) and code[index] == "begin":
        if code[-1] != "end":
            return None, "its begin is not closed at its end"
        index += 1
        body_end -= 1
    while index + 2 < body_end and code[index] == "#" and item.code[index + 1].kind == "number" \
            and code[index + 2] == ";":
        index += 3
    # The tokens of == are two symbols
    guard = code[index:index + 7]
    if len(guard) < 7 or guard[:5] != ["if", "(", "test_name", "=", "="] \
            or item.code[index + 5].kind != "string" or guard[6] != ")":
        return None, "it does not start with a guard of the form if (test_name == \"NAME\") after its delays"
    name = guard[5][1:-1]
    index += 7
    if "else" in code[index:body_end]:
        return name, "its guard has an else branch, which would act in every other run"
    calls = []
    block = index < body_end and code[index] == "begin"
    if block:
        if code[body_end - 1] != "end":
            return name, "its guarded begin is not closed at the end of the block"
        index += 1
        last = body_end - 1
    else:
        last = body_end
    while index < last:
        if item.code[index].kind != "word":
            return name, f"its guarded body holds \"{code[index]}\" where a call was expected"
        if index + 1 < last and code[index + 1] == ";":
            calls.append(code[index])
            index += 2
        elif index + 3 < last + 1 and code[index + 1:index + 4] == ["(", ")", ";"]:
            calls.append(code[index])
            index += 4
        else:
            return name, f"its guarded body holds more than calls without arguments, from \"{code[index]}\""
        if not block and index < last:
            return name, "it goes on after its guarded statement"
    if not calls:
        return name, "its guarded body calls nothing"
    return (name, calls), None


# ADDED ITEMS
def listed(names, word):
    names = list(names)
    return f"{', '.join(names[:-1])} {word} {names[-1]}"


def macro_in(item):
    return next((token.text for token in item.code if token.kind == "word" and token.text.startswith("`")), None)


def judge_additions(added, reference, folds):
    problems = []
    known = {item.name for item in reference if item.kind in ("task", "function")}
    ours = {RESTART} | set(FOLDED.values())
    tasks = {}
    added_tasks = {item.name for item in added if item.kind == "task"}
    for item in added:
        where = f"line {item.line}"
        macro = macro_in(item)
        if item.kind == "comment":
            continue
        if item.kind == "declaration" and item.name and item.name.startswith("`"):
            problems.append(("macro", f"added macro at {where}: {item.text.strip().splitlines()[0]}"))
        elif item.kind == "declaration":
            problems.append(("declaration", f"added declaration {item.name} at {where} outside an added task: "
                                            f"{item.text.strip().splitlines()[0]}"))
        elif item.kind == "function":
            problems.append(("declaration", f"added function {item.name} at {where}; only the restart and the "
                                            f"bodies' tasks may be added"))
        elif macro:
            problems.append(("macro", f"added macro {macro} inside {item.title()} at {where}"))
        elif item.kind == "task":
            words = [token.text for token in item.code]
            if item.name in known or item.name in tasks:
                problems.append(("task", f"added task {item.name} at {where} takes the name of another routine"))
            elif item.name not in ours:
                problems.append(("task", f"added task {item.name} at {where} is none of {', '.join(sorted(ours))}, "
                                         f"the only tasks that the file may add"))
            elif len(words) < 2 or words[1] != "automatic" or "static" in words:
                problems.append(("task", f"added task {item.name} at {where} is not automatic throughout, "
                                         f"so its variables would be set up in every run"))
            elif "log" in words:
                problems.append(("task", f"added task {item.name} at {where} names log, the run's error record, "
                                         f"which only fail() and the verdict may touch"))
            elif (ours - {item.name}) & set(words):
                problems.append(("task", f"added task {item.name} at {where} calls "
                                         f"{' '.join(sorted((ours - {item.name}) & set(words)))}, which only the "
                                         f"blocks of the {listed(FOLDED, 'and')} runs may call"))
            else:
                tasks[item.name] = item
        else:
            problems.append(("process", f"added process at {where} ('{item.name}'); a further body goes "
                                        f"into the {listed(FOLDED, 'or')} run's block, and no process may be added"))

    folded_calls = ({RESTART} if folds else set()) | {FOLDED[name] for name in folds}
    for name, item in tasks.items():
        if name not in folded_calls:
            problems.append(("task", f"added task {name} at line {item.line} is called by no folded run's block"))
    for name in sorted(folded_calls):
        if name not in added_tasks:
            problems.append(("task", f"a folded run calls {name}, which is no added task of the file"))
    return problems, tasks


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise CannotRun(message)


def main():
    parser = Arguments()
    parser.add_argument("--commit", required=True, help="the release commit")
    parser.add_argument("--reference", default="tb/rnc_tb_tests.svh", help="the file's path in the commit")
    parser.add_argument("--file", help="the file under check")
    parser.add_argument("--save-reference", help="where to write the release file")
    args = parser.parse_args()
    if not args.file and not args.save_reference:
        raise CannotRun("neither --file nor --save-reference is given")
    if args.file and not Path(args.file).is_file():
        raise CannotRun(f"{args.file} is missing")

    release = f"{args.reference} of {args.commit}"
    reference_text = release_text(args.commit, args.reference)
    reference = parse(reference_text, release)
    names_item = names_item_of(reference, release)
    names_item.names = read_names(names_item)
    if names_item.names is None or names_item.names[0] != len(names_item.names[1]):
        raise CannotRun(f"the run name list of {release} cannot be read: {names_item.name}")
    names_item.name = f"string names [{names_item.names[0]}]"
    if args.save_reference:
        Path(args.save_reference).parent.mkdir(parents=True, exist_ok=True)
        Path(args.save_reference).write_text(reference_text)
        print(f"{LABEL} reference: {release}, {len(reference)} items and {len(names_item.names[1])} runs, "
              f"written to {args.save_reference}")
        if not args.file:
            return 0

    current_text = Path(args.file).read_text()
    current = parse(current_text, args.file)
    lists = [item for item in current if item.kind == "initial" and NAMES_LIST.search(item.text)]
    current_names_item = None
    list_problems = ["no run name list is left"]
    if lists:
        current_names_item = lists[0]
        current_names_item.names = read_names(current_names_item)
        if current_names_item.names is None:
            list_problems = ["the list cannot be read"]
        else:
            list_problems = names_problems(names_item, current_names_item)
        if len(lists) > 1:
            list_problems.append(f"{len(lists)} run name lists")

    problems = []
    changed, added, folds = match_items(reference, current, names_item, current_names_item, list_problems)
    problems += [("release", text) for text in changed]
    if not changed and not list_problems:
        reference_line = names_item.text[names_item.names[2].start():].splitlines()[0]
        names_line = next(line for line in reference_text.splitlines() if line.endswith(reference_line))
        current_line = next(line for line in current_text.splitlines()
                            if NAMES_LIST.search(line) and line.strip().startswith("string names"))
        missing = missing_lines(reference_text, current_text, names_line, current_line)
        if missing:
            problems.append(("release", f"line {missing[0]} of the release file (\"{missing[1].strip()}\") "
                                        f"is missing or out of order"))
    added_problems, tasks = judge_additions(added, reference, folds)
    problems += added_problems

    for kind, text in problems:
        print(f"{LABEL} {kind} FAIL: {text}")
    if problems:
        kinds = sorted({kind for kind, text in problems})
        print(f"{LABEL} FAIL: {len(problems)} {'problems' if len(problems) > 1 else 'problem'} "
              f"({', '.join(kinds)}) in {args.file} against {release}")
        return 1
    comments = sum(1 for item in added if item.kind == "comment")
    folded_runs = ", ".join(f"{name} to {FOLDED[name]} (line {item.line})" for name, item in folds.items()) or "none"
    print(f"{LABEL} PASS: {len(reference) - len(folds)} items and {len(reference_text.splitlines())} lines of "
          f"{release} unchanged and in order with its {len(names_item.names[1])} run names, "
          f"runs going on after a restart: {folded_runs}, with {len(tasks)} added "
          f"{'tasks' if len(tasks) != 1 else 'task'} and {comments} comment {'blocks' if comments != 1 else 'block'}")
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
