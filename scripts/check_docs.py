#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_docs.py  Parse the documents as reStructuredText
# ----------------------------------------------------------------------------
import io
import sys

import docutils.core


def check(path):
    stream = io.StringIO()
    with open(path) as handle:
        text = handle.read()
    docutils.core.publish_doctree(text, source_path=path,
                                  settings_overrides={"warning_stream": stream, "report_level": 2,
                                                      "halt_level": 5})
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main(paths):
    if not paths:
        print("check_docs: no documents given")
        return 1
    faults = 0
    for path in paths:
        messages = check(path)
        faults += len(messages)
        for message in messages:
            print("check_docs: %s" % message)
    print("check_docs: %d documents, %d messages" % (len(paths), faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
