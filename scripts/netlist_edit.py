# =============================================================================
# netlist_edit.py
# Instance lookup and pin edits in a flat netlist
# =============================================================================

import fnmatch
import re

INSTANCE = re.compile(
    r"^[ \t]*(?P<cell>[A-Za-z_][\w$]*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\);",
    re.MULTILINE | re.DOTALL)

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain_name(name):
    """Instance name as OpenDB and the chain file spell it."""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()

    # -------------------------------------------------------------------------
    # Lookup
    # -------------------------------------------------------------------------

    def instances(self):
        for match in INSTANCE.finditer(self.text):
            if match.group("cell") in KEYWORDS:
                continue
            yield match

    def names(self):
        """Plain name to the spelling used in the netlist, for every instance."""
        table = {}
        for match in self.instances():
            table[plain_name(match.group("name"))] = (match.group("name"), match.group("cell"))
        return table

    def find(self, pattern):
        return [match for match in self.instances()
                if fnmatch.fnmatchcase(plain_name(match.group("name")), pattern)]

    def find_one(self, pattern):
        found = self.find(pattern)
        if len(found) != 1:
            raise SystemExit(f"{self.path}: {len(found)} instances match {pattern}, expected one")
        return found[0]

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    @staticmethod
    def pin_span(match, pin):
        """Start and end in the file of the connection text of a pin."""
        body_start = match.start("body")
        body = match.group("body")
        opening = re.search(r"\.%s\s*\(" % re.escape(pin), body)
        if not opening:
            raise SystemExit(f"instance {plain_name(match.group('name'))} has no pin {pin}")
        depth = 1
        position = opening.end()
        while depth:
            if position >= len(body):
                raise SystemExit(f"unbalanced pin {pin} of {plain_name(match.group('name'))}")
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
            position += 1
        return body_start + opening.end(), body_start + position - 1

    def pin(self, match, pin):
        start, end = self.pin_span(match, pin)
        return self.text[start:end]

    def connect(self, pattern, pin, connection):
        """Reconnects a pin of the one instance matching pattern."""
        match = self.find_one(pattern)
        start, end = self.pin_span(match, pin)
        self.text = self.text[:start] + connection + self.text[end:]

    def write(self, path, note):
        with open(path, "w") as handle:
            handle.write(f"// {note}\n")
            handle.write(self.text)
