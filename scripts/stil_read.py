#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stil_read.py   Syntax and semantic read of STIL pattern files
# ----------------------------------------------------------------------------
#
#   stil_read.py FILE...
#
# Each file is read by a STIL parser of its own (the Semi-ATE STIL package),
# first for syntax, then for the semantics that it checks: block order,
# signals, groups and procedures referred to before they are defined. The
# parser does not check waveform characters or vector lengths; the pattern
# check's gate simulation covers those.

import contextlib
import io
import sys

try:
    from Semi_ATE.STIL.parsers.STILParser import STILParser
except ImportError as error:
    print("stil_read: FAIL no STIL parser (%s)" % error)
    sys.exit(1)


def read(path):
    parser = STILParser(path)
    messages = io.StringIO()
    with contextlib.redirect_stdout(messages):
        parser.parse_syntax()
        if parser.err_line == -1:
            parser.parse_semantic()
    if parser.err_line != -1:
        lines = [line.strip() for line in (parser.err_msg or messages.getvalue()).splitlines() if line.strip()]
        reason = lines[-1] if lines else "no message"
        print("stil_read: FAIL %s at line %d: %s" % (path, parser.err_line, reason[:300]))
        return False
    print("stil_read: PASS %s" % path)
    return True


if len(sys.argv) < 2:
    print("stil_read: FAIL usage: stil_read.py FILE...")
    sys.exit(1)
results = [read(path) for path in sys.argv[1:]]
sys.exit(0 if all(results) else 1)
