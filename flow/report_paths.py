"""Paths in reports, written from the repository root."""

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# build/ is a link out of the checkout, so its target is matched as well
BASES = [
    (ROOT, ""),
    (os.path.realpath(os.path.join(ROOT, "build")), "build"),
    (os.path.realpath(ROOT), ""),
    (FLOW_HOME.rstrip("/"), "$FLOW_HOME"),
]

ABSOLUTE = re.compile(r"(?<![\w.\]])/[^\s,;()'\"]+")


def from_root(path):
    """A path from the repository root; one outside it is kept as given."""
    full = os.path.abspath(str(path))
    for candidate in (full, os.path.realpath(full)):
        for base, shown in BASES:
            if candidate == base or candidate.startswith(base + os.sep):
                rest = os.path.relpath(candidate, base)
                if not shown:
                    return rest
                return shown if rest == "." else shown + "/" + rest
    return str(path)


def shorten(text):
    """Every absolute path in a line of text, from the repository root."""
    return ABSOLUTE.sub(lambda match: from_root(match.group(0)), text)
